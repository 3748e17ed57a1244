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
  NO_DEFERRAL : false;
  BUSY_IGNORED : false;
  WAIT_ISSUES_READS : false;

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
  read_bound : 0..BYPASS;
  replay_left : 0..BYPASS;
  stages : array [stage_number] of byte_count;
  tags : array [bank_number] of array [row_number] of tag;
  buffer_used : array [bank_number] of buffer_count;
  buffer : array [bank_number] of array [buffer_slot] of buffered_word;
  reuse : array [bank_number] of reuse_word;
  held : boolean;
  held_count : byte_count;
  held_source : array [0..1] of reach;
  picked : boolean;
  picked_source : source;

-- the short bypass is one byte below the configured depth
function bypass_depth() : bypass_count;
begin
  if SHORT_BYPASS then
    return BYPASS - 1;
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
  read_bound := 0;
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
  picked := false;
  undefine picked_source;
end;

-- bytes that the banks serve
function needs_bank(offset : reach; index : 0..1) : boolean;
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

-- the schedule's view, one cycle late on the bypass fill, so it errs towards the banks
function may_read(offset : reach; index : 0..1) : boolean;
begin
  return offset > index & offset - index > read_bound;
end;

function from_banks(offset : reach; index : 0..1) : boolean;
begin
  return may_read(offset, index) | needs_bank(offset, index);
end;

function source_at(offset : reach; index : 0..1) : position;
begin
  return (next + index + POSITIONS - offset) % POSITIONS;
end;

-- one-byte windows span one bank each, and rows are not compared
function deferred(first : source; second : source) : boolean;
begin
  if NO_DEFERRAL then
    return false;
  end;
  return may_read(first, 0) & may_read(second, 1)
    & word_bank(source_at(first, 0)) = word_bank(source_at(second, 1));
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

-- busy: the oldest word is in its last cycle and must be written now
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
-- source is a match byte at that offset
procedure cycle(count : byte_count; source_0 : reach; source_1 : reach);
var
  sources : array [0..1] of reach;
  want : array [0..1] of boolean;
  at : array [0..1] of position;
  read : array [bank_number] of boolean;
  read_row : array [bank_number] of row_number;
  wait : boolean;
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

  -- bytes that the banks must serve
  for index : 0..1 do
    want[index] := index < taken & needs_bank(sources[index], index);
    if want[index] then
      at[index] := source_at(sources[index], index);
    else
      undefine at[index];
    end;
  end;

  -- busy holds the whole cycle, a reuse hit included
  wait := false;
  for index : 0..1 do
    if want[index] & !BUSY_IGNORED then
      if forced(word_bank(at[index])) then
        wait := true;
      end;
    end;
  end;

  -- reuse hits, then one read per bank
  for index : 0..1 do
    if want[index] then
      bank := word_bank(at[index]);
    end;
    if want[index] & (!wait | WAIT_ISSUES_READS & !forced(bank)) then
      if reuse_hit(at[index]) then
        check_reuse(at[index]);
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

  -- a waiting cycle repeats with the same bytes; a byte that needs no bank is
  -- kept as source 0
  if wait then
    if held then
      error "a cycle waited twice";
    end;
    held := true;
    held_count := taken;
    for index : 0..1 do
      held_source[index] := want[index] ? sources[index] : 0;
    end;
    taken := 0;
  else
    held := false;
    undefine held_count;
    undefine held_source;
  end;

  -- write-backs on every port that takes no copy read
  for bank : bank_number do
    if !read[bank] & buffer_used[bank] > 0 then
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

  read_bound := bypass_bytes > bypass_depth() ? bypass_depth() : bypass_bytes;
  history := history + taken > WINDOW ? WINDOW : history + taken;
  bypass_bytes := bypass_bytes + taken > BYPASS ? BYPASS : bypass_bytes + taken;
  replay_left := replay_left > taken ? replay_left - taken : 0;
  next := (next + taken) % POSITIONS;
end;

startstate "job start"
begin
  start_job();
end;

-- a new cycle of one or two bytes, picked one byte at a time to keep the rules few;
-- source 0 stands for a literal byte and for every byte that the schedule takes
-- from the bypass or the forwarding
ruleset count : 1..COPY; source_0 : source do
  rule "copy cycle, first byte"
    !held & !picked & source_0 <= history
    & (count < COPY -> PARTIAL_CYCLES)
    & (source_0 = 0 & count = 1 | from_banks(source_0, 0))
  ==>
  begin
    if count = 1 then
      cycle(1, source_0, 0);
    else
      picked := true;
      picked_source := source_0;
    end;
  end;
end;

-- the second byte continues the first byte's match at its distance, or starts
-- the second match behind a first match that may read the banks; at offset 1
-- that match forwards the first match's byte, which is taken from the first
-- match's own source, and a deferred match leaves a one-byte cycle
ruleset source_1 : source; second : boolean do
  rule "copy cycle, second byte"
    COPY > 1 & picked & source_1 <= history + 1
    & (source_1 = 0 | from_banks(source_1, 1) | second & source_1 = 1)
    & (second -> picked_source > 0 & source_1 > 0 & source_1 != picked_source)
    & (!second -> source_1 = picked_source | source_1 = 0)
  ==>
  var forwarded : reach;
  begin
    forwarded := source_1;
    if second & source_1 = 1 then
      forwarded := picked_source + 1;
    end;
    picked := false;
    if second & deferred(picked_source, source_1) then
      cycle(1, picked_source, 0);
    else
      cycle(2, picked_source, forwarded);
    end;
    undefine picked_source;
  end;
end;

-- a first byte that needs no bank leaves the second byte free, in one step
ruleset source_1 : source do
  rule "copy cycle after a literal or bypass byte"
    COPY > 1 & !held & !picked & source_1 <= history + 1
    & (source_1 = 0 | from_banks(source_1, 1))
  ==>
  begin
    cycle(2, 0, source_1);
  end;
end;

rule "empty cycle"
  !held & !picked
==>
begin
  cycle(0, 0, 0);
end;

rule "held cycle repeats"
  held
==>
begin
  cycle(held_count, held_source[0], held_source[1]);
end;

-- a parity error restarts from a row-aligned checkpoint behind the output; the
-- restart point becomes position 0, which is allowed because every row is
-- rewritten from it, and it merges the states of replays at different rows
ruleset back : 0..RESTART_REACH do
  rule "replay from a checkpoint"
    !held & !picked & back <= in_flight() + RESTART_REACH
    & (next + POSITIONS - back) % ROW_BYTES = 0
    & back >= in_flight() & back <= history
  ==>
  var
    before : 0..WINDOW;
    at : position;
  begin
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
        at := POSITIONS - distance;
        tags[word_bank(at)][word_row(at)] := word_gen(at) + 1;
      end;
    end;

    next := 0;
    history := before;
    bypass_bytes := 0;
    read_bound := 0;
    if REPLAY_WITHOUT_BYPASS then
      replay_left := BYPASS;
    end;
  end;
end;

rule "next job"
  !held & !picked
==>
begin
  start_job();
end;
