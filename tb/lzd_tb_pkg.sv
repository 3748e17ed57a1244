package lzd_tb_pkg;

  localparam int WINDOW = 65536;

  // xorshift32, the same stream as the reference model's
  int unsigned generator_state = 32'h1;

  function automatic void generator_seed(int unsigned seed);
    generator_state = (seed == 0) ? 32'h9E3779B9 : seed;
  endfunction

  function automatic int unsigned generator_next();
    int unsigned x;
    x = generator_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    generator_state = x;
    return x;
  endfunction

  function automatic int unsigned generator_uniform(int unsigned low, int unsigned high);
    return low + generator_next() % (high - low + 1);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // the block being built and its output
  byte unsigned block[$];
  byte unsigned expected[$];

  // output position after each sequence, and the most queue tokens that it can take
  int sequence_end[$];
  int sequence_tokens[$];

  function automatic void job_clear();
    block.delete();
    expected.delete();
    sequence_end.delete();
    sequence_tokens.delete();
  endfunction

  // literal runs of up to 1,024 bytes, matches of up to 259, and an end or NOP token
  function automatic int token_bound(int literal_count, int match_length);
    return (literal_count + 1023) / 1024 + (match_length + 258) / 259 + 2;
  endfunction

  function automatic void put_length(int value);
    while (value >= 255) begin
      block.push_back(8'd255);
      value -= 255;
    end
    block.push_back(8'(value));
  endfunction

  // one sequence whose literals are already at the end of literal_pool
  function automatic void put_sequence(ref byte unsigned literal_pool[$], input int match_length,
                                       input int offset);
    int literal_count;
    int literal_nibble;
    int match_nibble;
    int start;

    literal_count = literal_pool.size();
    literal_nibble = minimum(literal_count, 15);
    match_nibble = (match_length == 0) ? 0 : minimum(match_length - 4, 15);
    block.push_back(8'((literal_nibble << 4) | match_nibble));
    if (literal_nibble == 15) begin
      put_length(literal_count - 15);
    end
    foreach (literal_pool[i]) begin
      block.push_back(literal_pool[i]);
      expected.push_back(literal_pool[i]);
    end
    sequence_tokens.push_back(token_bound(literal_count, match_length));
    if (match_length == 0) begin
      sequence_end.push_back(expected.size());
      return;
    end
    block.push_back(8'(offset));
    block.push_back(8'(offset >> 8));
    if (match_nibble == 15) begin
      put_length(match_length - 19);
    end
    start = expected.size() - offset;
    for (int i = 0; i < match_length; i++) begin
      expected.push_back(expected[start + i]);
    end
    sequence_end.push_back(expected.size());
  endfunction

  function automatic void add_sequence(int literal_count, int match_length, int offset);
    byte unsigned literal_pool[$];
    for (int i = 0; i < literal_count; i++) begin
      literal_pool.push_back(8'(generator_next()));
    end
    put_sequence(literal_pool, match_length, offset);
  endfunction

  // literal-only sequence that ends the block
  function automatic void add_end(int literal_count);
    add_sequence(literal_count, 0, 0);
  endfunction

  function automatic void add_text_sequence(string text, int match_length, int offset);
    byte unsigned literal_pool[$];
    for (int i = 0; i < text.len(); i++) begin
      literal_pool.push_back(text[i]);
    end
    put_sequence(literal_pool, match_length, offset);
  endfunction

  // output length after the literals and match of a sequence
  function automatic int produced();
    return expected.size();
  endfunction

  // the 2:1 workload mix, rows of (tenths, literals, match length)
  localparam int MIX_ROWS = 4;
  localparam int MIX_TENTHS [MIX_ROWS] = '{3, 4, 2, 1};
  localparam int MIX_LITERALS [MIX_ROWS] = '{0, 6, 8, 10};
  localparam int MIX_MATCH [MIX_ROWS] = '{16, 8, 8, 14};
  localparam int SEQUENCE_MAX = 24;
  localparam int END_MIN = 5;

  function automatic void add_workload(int unsigned seed, int target);
    byte unsigned literal_pool[$];
    int draw;
    int row;
    int literal_count;
    int match_length;
    int offset;
    int so_far;
    bit short_offset;

    generator_seed(seed);
    while (target - expected.size() >= SEQUENCE_MAX + END_MIN) begin
      literal_pool.delete();
      draw = int'(generator_next() % 10);
      row = 0;
      while (draw >= MIX_TENTHS[row]) begin
        draw -= MIX_TENTHS[row];
        row++;
      end
      literal_count = MIX_LITERALS[row];
      match_length = MIX_MATCH[row];
      // the first sequence needs literals for its match to copy
      if (expected.size() == 0 && literal_count == 0) begin
        literal_count = MIX_LITERALS[1];
        match_length = MIX_MATCH[1];
      end
      for (int i = 0; i < literal_count; i++) begin
        literal_pool.push_back(8'(generator_next()));
      end
      so_far = expected.size() + literal_count;
      short_offset = (generator_next() % 20 < 7) || (so_far < 128);
      if (short_offset) begin
        offset = generator_uniform(1, minimum(127, so_far));
      end else begin
        offset = generator_uniform(128, minimum(WINDOW - 1, so_far));
      end
      put_sequence(literal_pool, match_length, offset);
    end
    add_end(maximum(END_MIN, target - expected.size()));
  endfunction

  // random sequences with long lengths and offsets, for the random run
  function automatic void add_random_sequences(int target);
    int literal_count;
    int match_length;
    int offset;
    int so_far;
    int kind;

    while (expected.size() < target) begin
      kind = generator_next() % 16;
      case (kind)
        0: literal_count = generator_uniform(15, 700);
        1, 2, 3, 4: literal_count = 0;
        default: literal_count = generator_uniform(1, 20);
      endcase
      if (expected.size() == 0 && literal_count == 0) begin
        literal_count = 1;
      end
      case (generator_next() % 8)
        0: match_length = generator_uniform(19, 600);
        1: match_length = 4;
        default: match_length = generator_uniform(4, 40);
      endcase
      so_far = expected.size() + literal_count;
      case (generator_next() % 4)
        0: offset = generator_uniform(1, minimum(16, so_far));
        1: offset = generator_uniform(1, minimum(200, so_far));
        default: offset = generator_uniform(1, minimum(WINDOW - 1, so_far));
      endcase
      add_sequence(literal_count, match_length, offset);
    end
    add_end(generator_uniform(1, 20));
  endfunction

  // literals up to an exact output position
  function automatic void pad_to(int position);
    if (position > expected.size()) begin
      add_sequence(position - expected.size() - 4, 4, 1);
    end
  endfunction

  function automatic int unsigned fnv1a(ref byte unsigned data[$]);
    int unsigned value;
    value = 32'h811C9DC5;
    foreach (data[i]) begin
      value = (value ^ data[i]) * 32'h01000193;
    end
    return value;
  endfunction

endpackage
