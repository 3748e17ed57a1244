-- scaled copy pipeline: 2-byte words, 2 banks of 6 rows (a 24-byte window), 2 bytes a cycle
const
  WORD : 2;
  BANKS : 2;
  ROWS : 6;
  COPY : 2;
  WINDOW : WORD * BANKS * ROWS;
  ROW_BYTES : WORD * BANKS;
  POSITIONS : 2 * WINDOW;

  -- read in cycle 0, output registered at the end of cycle 3, written by cycle 7
  OUTPUT_STAGES : 3;
  WRITE_BOUND : 4;
  BUFFER_WORDS : 2;
  BYPASS : 9 * COPY + WORD;
  PARTIAL_CYCLES : false;

  RESTART_REACH : ROW_BYTES;

  -- faulty variants, each must give its counterexample
  SHORT_BYPASS : false;
  REUSE_KEPT_ON_WRITE : false;
  REPLAY_WITHOUT_BYPASS : false;
  ONE_READ_ANY_ROW : false;
  STALL_WITHOUT_REUSE : false;

type
  position : 0..POSITIONS-1;
  bank_number : 0..BANKS-1;
  row_number : 0..ROWS-1;
  generation : 0..1;
  tag : 0..2;
  byte_count : 0..COPY;
  stage_number : 1..OUTPUT_STAGES;
  source : 0..WINDOW;
  reach : 0..WINDOW+1;
  age : 0..WRITE_BOUND-1;
  buffer_count : 0..BUFFER_WORDS;
  buffer_slot : 0..BUFFER_WORDS-1;
  bypass_count : 0..BYPASS;
  flight_count : 0..OUTPUT_STAGES * COPY;

  buffered_word : record
    row : row_number;
    gen : generation;
    age : age;
  end;

  reuse_word : record
    valid : boolean;
    row : row_number;
    gen : generation;
  end;

var
  next : position;
  history : 0..WINDOW;
  bypass_bytes : 0..BYPASS;
  replay_left : 0..BYPASS;
  stages : array [stage_number] of byte_count;
  tags : array [bank_number] of array [row_number] of tag;
  buffer_used : array [bank_number] of buffer_count;
  buffer : array [bank_number] of array [buffer_slot] of buffered_word;
  reuse : array [bank_number] of reuse_word;
  held : boolean;
  held_count : byte_count;
  held_source : array [0..1] of reach;
  split : boolean;
  split_source : reach;
  picked : boolean;
  picked_source : source;

-- the short bypass is one byte below the need derived from the stage timing
function bypass_depth() : bypass_count;
begin
  if SHORT_BYPASS then
    return 6 * COPY + WORD - 2;
  end;
  return BYPASS;
end;

function word_bank(at : position) : bank_number;
begin
  return (at / WORD) % BANKS;
end;

function word_row(at : position) : row_number;
begin
  return (at / (WORD * BANKS)) % ROWS;
end;

function word_gen(at : position) : generation;
begin
  return (at / WINDOW) % 2;
end;

function in_flight() : flight_count;
var total : flight_count;
begin
  total := 0;
  for stage : stage_number do
    total := total + stages[stage];
  end;
  return total;
end;

procedure clear_reuse();
begin
  for bank : bank_number do
    reuse[bank].valid := false;
    undefine reuse[bank].row;
    undefine reuse[bank].gen;
  end;
end;

procedure clear_buffers();
begin
  for bank : bank_number do
    buffer_used[bank] := 0;
    undefine buffer[bank];
  end;
end;

procedure start_job();
begin
  next := 0;
  history := 0;
  bypass_bytes := 0;
  replay_left := 0;
  for stage : stage_number do
    stages[stage] := 0;
  end;
  for bank : bank_number do
    for row : row_number do
      tags[bank][row] := 0;
    end;
  end;
  clear_buffers();
  clear_reuse();
  held := false;
  undefine held_count;
  undefine held_source;
  split := false;
  undefine split_source;
  picked := false;
  undefine picked_source;
end;

-- bank-sourced bytes and the reads they need
function needs_bank(offset : source; index : 0..1) : boolean;
var bypass : bypass_count;
begin
  if offset = 0 | offset <= index then
    return false;
  end;
  bypass := bypass_bytes;
  if bypass > bypass_depth() then
    bypass := bypass_depth();
  end;
  if REPLAY_WITHOUT_BYPASS & replay_left > 0 then
    bypass := 0;
  end;
  return offset - index > bypass;
end;

function source_at(offset : reach; index : 0..1) : position;
begin
  return (next + index + POSITIONS - offset) % POSITIONS;
end;

function reuse_hit(at : position) : boolean;
begin
  return reuse[word_bank(at)].valid & reuse[word_bank(at)].row = word_row(at);
end;

procedure check_reuse(at : position);
begin
  if reuse[word_bank(at)].gen != word_gen(at) then
    error "reuse word holds an older write of its row";
  end;
end;

procedure read_bank(at : position);
var bank : bank_number;
begin
  bank := word_bank(at);
  if tags[bank][word_row(at)] != word_gen(at) + 1 then
    error "bank read before the write of its word completed";
  end;
  reuse[bank].valid := true;
  reuse[bank].row := word_row(at);
  reuse[bank].gen := word_gen(at);
end;

function forced(bank : bank_number) : boolean;
begin
  return buffer_used[bank] > 0 & buffer[bank][0].age = WRITE_BOUND - 1;
end;

procedure write_head(bank : bank_number);
var word : buffered_word;
begin
  word := buffer[bank][0];
  tags[bank][word.row] := word.gen + 1;
  if !REUSE_KEPT_ON_WRITE & reuse[bank].valid & reuse[bank].row = word.row then
    reuse[bank].valid := false;
    undefine reuse[bank].row;
    undefine reuse[bank].gen;
  end;
  for slot : buffer_slot do
    if slot + 1 < buffer_used[bank] then
      buffer[bank][slot] := buffer[bank][slot + 1];
    else
      undefine buffer[bank][slot];
    end;
  end;
  buffer_used[bank] := buffer_used[bank] - 1;
end;

-- one engine cycle: reads, write-backs, then the pipeline moves on; a nonzero
-- source is a byte that the schedule sent to the banks
procedure cycle(count : byte_count; source_0 : reach; source_1 : reach; second : boolean);
var
  sources : array [0..1] of reach;
  want : array [0..1] of boolean;
  at : array [0..1] of position;
  read : array [bank_number] of boolean;
  read_row : array [bank_number] of row_number;
  stall : boolean;
  parted : boolean;
  leaving : byte_count;
  first : position;
  out : position;
  bank : bank_number;
  taken : byte_count;
begin
  taken := count;
  sources[0] := source_0;
  sources[1] := source_1;
  for bank : bank_number do
    read[bank] := false;
    undefine read_row[bank];
  end;
  stall := false;

  -- bytes that the banks must serve
  for index : 0..1 do
    want[index] := index < taken & sources[index] > 0;
    if want[index] then
      at[index] := source_at(sources[index], index);
    else
      undefine at[index];
    end;
  end;

  -- two rows of one bank split the cycle before the second match
  parted := second & want[0] & want[1]
    & word_bank(at[0]) = word_bank(at[1])
    & word_row(at[0]) != word_row(at[1])
    & !ONE_READ_ANY_ROW;
  if parted then
    split := true;
    split_source := sources[1];
    sources[1] := 0;
    want[1] := false;
    undefine at[1];
    taken := 1;
  end;

  -- reuse hits, then one read per bank
  for index : 0..1 do
    if want[index] then
      if reuse_hit(at[index]) then
        check_reuse(at[index]);
      else
        bank := word_bank(at[index]);
        if forced(bank) then
          stall := true;
        elsif read[bank] then
          if read_row[bank] != word_row(at[index]) then
            error "byte served from a word of another row";
          end;
        else
          read[bank] := true;
          read_row[bank] := word_row(at[index]);
          read_bank(at[index]);
        end;
      end;
    end;
  end;

  -- a stalled part keeps its reads in the reuse words and repeats; the repeat
  -- splits exactly as this cycle did, so it needs no second flag
  if stall then
    if held then
      error "a part stalled twice";
    end;
    if STALL_WITHOUT_REUSE then
      for bank : bank_number do
        if read[bank] then
          reuse[bank].valid := false;
          undefine reuse[bank].row;
          undefine reuse[bank].gen;
        end;
      end;
    end;
    held := true;
    held_count := taken;
    held_source[0] := sources[0];
    held_source[1] := sources[1];
    taken := 0;
  else
    held := false;
    undefine held_count;
    undefine held_source;
  end;

  -- write-backs: forced ones first, others only on a free port
  for bank : bank_number do
    if forced(bank) then
      write_head(bank);
    elsif !read[bank] & buffer_used[bank] > 0 then
      write_head(bank);
    end;
    for slot : buffer_slot do
      if slot < buffer_used[bank] then
        if buffer[bank][slot].age = WRITE_BOUND - 1 then
          error "buffered word missed its write bound";
        end;
        buffer[bank][slot].age := buffer[bank][slot].age + 1;
      end;
    end;
  end;

  -- output register to the write buffers
  leaving := stages[OUTPUT_STAGES];
  first := (next + POSITIONS - in_flight()) % POSITIONS;
  for index : 0..1 do
    if index < leaving then
      out := (first + index) % POSITIONS;
      if out % WORD = WORD - 1 then
        bank := word_bank(out);
        if buffer_used[bank] = BUFFER_WORDS then
          error "write buffer overflow";
        end;
        buffer[bank][buffer_used[bank]].row := word_row(out);
        buffer[bank][buffer_used[bank]].gen := word_gen(out);
        buffer[bank][buffer_used[bank]].age := 0;
        buffer_used[bank] := buffer_used[bank] + 1;
      end;
    end;
  end;
  for stage : stage_number do
    if stage < OUTPUT_STAGES then
      stages[OUTPUT_STAGES + 1 - stage] := stages[OUTPUT_STAGES - stage];
    end;
  end;
  stages[1] := taken;

  next := (next + taken) % POSITIONS;
  history := history + taken > WINDOW ? WINDOW : history + taken;
  bypass_bytes := bypass_bytes + taken > BYPASS ? BYPASS : bypass_bytes + taken;
  replay_left := replay_left > taken ? replay_left - taken : 0;
end;

-- the second part of a split follows in the next cycle unless the first part
-- stalled, and nothing else can happen in between, so it runs in the same step
procedure second_part();
var part : reach;
begin
  if split & !held then
    part := split_source;
    split := false;
    undefine split_source;
    cycle(1, part, 0, false);
  end;
end;

startstate "job start"
begin
  start_job();
end;

-- a new cycle of one or two bytes, picked one byte at a time to keep the rules few;
-- source 0 stands for a literal byte and for every byte that the bypass or the
-- forwarding serves, since those change no state
ruleset count : 1..COPY; source_0 : source do
  rule "copy cycle, first byte"
    !held & !split & !picked & source_0 <= history
    & (count < COPY -> PARTIAL_CYCLES)
    & (source_0 = 0 | needs_bank(source_0, 0))
  ==>
  begin
    if count = 1 then
      cycle(1, source_0, 0, false);
    else
      picked := true;
      picked_source := source_0;
    end;
  end;
end;

-- the second byte continues the first byte's match at its distance, or starts
-- the second match behind a bank-sourced first match, the only case in which two
-- windows can need the banks; at offset 1 that match forwards the first match's
-- byte, which is taken from the first match's own source
ruleset source_1 : source; second : boolean do
  rule "copy cycle, second byte"
    COPY > 1 & picked & source_1 <= history + 1
    & (source_1 = 0 | needs_bank(source_1, 1) | second & source_1 = 1)
    & (second -> picked_source > 0 & source_1 > 0 & source_1 != picked_source)
    & (!second & picked_source > 0 ->
         source_1 = picked_source | source_1 = 0 & !needs_bank(picked_source, 1))
  ==>
  var forwarded : reach;
  begin
    forwarded := source_1;
    if second & source_1 = 1 then
      forwarded := picked_source + 1;
    end;
    picked := false;
    cycle(2, picked_source, forwarded, second);
    undefine picked_source;
    second_part();
  end;
end;

rule "empty cycle"
  !held & !split & !picked
==>
begin
  cycle(0, 0, 0, false);
end;

rule "held cycle repeats"
  held
==>
begin
  cycle(held_count, held_source[0], held_source[1], false);
  second_part();
end;

-- a parity error restarts from a row-aligned checkpoint behind the output
ruleset back : 0..RESTART_REACH do
  rule "replay from a checkpoint"
    !held & !split & !picked & back <= in_flight() + RESTART_REACH
    & (next + POSITIONS - back) % ROW_BYTES = 0
    & back >= in_flight() & back <= history
  ==>
  var
    restart : position;
    before : 0..WINDOW;
    at : position;
  begin
    restart := (next + POSITIONS - back) % POSITIONS;
    -- a full window stays full, the bytes beyond it being out of reach of any offset
    before := history = WINDOW ? WINDOW : history - back;
    for stage : stage_number do
      stages[stage] := 0;
    end;
    clear_buffers();
    clear_reuse();

    -- the refetch rewrites the window before the restart point
    for bank : bank_number do
      for row : row_number do
        tags[bank][row] := 0;
      end;
    end;
    for distance : 1..WINDOW do
      if distance <= before then
        at := (restart + POSITIONS - distance) % POSITIONS;
        tags[word_bank(at)][word_row(at)] := word_gen(at) + 1;
      end;
    end;

    next := restart;
    history := before;
    bypass_bytes := 0;
    if REPLAY_WITHOUT_BYPASS then
      replay_left := BYPASS;
    end;
  end;
end;

rule "next job"
  !held & !split & !picked
==>
begin
  start_job();
end;
