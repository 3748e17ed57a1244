-- positions count 32-byte beats, and a checkpoint can end any beat but the last
const
  BEATS : 8;
  INTERVAL : 4;
  QUEUE_MARK : 2;
  FIFO_DEPTH : 2;
  QUEUE_BEATS : 3;
  ERRORS : 2;

  -- faulty variants, each must give its counterexample
  RESTART_FROM_COMMITTED : false;
  PACKER_DROPS_MARK : false;
  REFETCH_BEFORE_DROP : false;
  CONSUMER_EARLY_DROP : false;
  RELEASE_ON_ASSEMBLY : false;
  NO_EARLY_CHECKPOINT : false;

type
  position : 0..BEATS;
  beat_number : 0..BEATS-1;
  error_count : 0..ERRORS;
  fifo_count : 0..FIFO_DEPTH;
  fifo_index : 0..FIFO_DEPTH-1;

  beat_kind : enum { DATA, DROP };
  beat : record
    kind : beat_kind;
    number : beat_number;
    mark : boolean;
    last : boolean;
    good : boolean;
  end;

  read_message : record
    number : beat_number;
    mark : boolean;
    good : boolean;
    parity_ok : boolean;
  end;

  row_state : enum { ROW_GOOD, ROW_WRONG };
  memory_state : enum { MEMORY_OLD, MEMORY_GOOD, MEMORY_WRONG };
  engine_state : enum { ENGINE_RUN, ENGINE_ERROR, ENGINE_REFETCH };
  refetch_state : enum { REFETCH_IDLE, REFETCH_WAIT_DROP, REFETCH_READ };

var
  -- token queues
  queue_written : position;
  queue_released : position;

  -- copy engine
  engine : engine_state;
  engine_next : position;
  engine_restart : position;
  engine_last_mark : position;
  engine_errors : error_count;
  replay_from : position;

  -- bank reads, one in flight
  read_request_full : boolean;
  read_request : read_message;
  read_response_full : boolean;
  read_response : read_message;
  banks : array [beat_number] of row_state;

  -- beat channel into the packer
  channel_full : boolean;
  channel : beat;

  -- packer
  fifo_used : fifo_count;
  fifo : array [fifo_index] of beat;
  packer_mark : position;
  packer_drop : boolean;
  drops_sent : 0..ERRORS;

  -- refetch unit
  refetch : refetch_state;
  refetch_request_full : boolean;
  refetch_request : position;
  refetch_done_full : boolean;
  refetch_position : position;
  refetch_row : position;
  drops_seen : 0..ERRORS;

  -- consumer and its buffer
  consumer_position : position;
  consumer_mark : position;
  memory : array [beat_number] of memory_state;
  pending : array [beat_number] of boolean;
  pending_data : array [beat_number] of memory_state;
  job_done : boolean;

procedure start_job();
begin
  queue_written := 0;
  queue_released := 0;
  engine := ENGINE_RUN;
  engine_next := 0;
  engine_restart := 0;
  engine_last_mark := 0;
  engine_errors := 0;
  undefine replay_from;
  read_request_full := false;
  undefine read_request;
  read_response_full := false;
  undefine read_response;
  for row : beat_number do
    banks[row] := ROW_GOOD;
  end;
  channel_full := false;
  undefine channel;
  fifo_used := 0;
  undefine fifo;
  packer_mark := 0;
  packer_drop := false;
  drops_sent := 0;
  refetch := REFETCH_IDLE;
  refetch_request_full := false;
  undefine refetch_request;
  refetch_done_full := false;
  undefine refetch_position;
  undefine refetch_row;
  drops_seen := 0;
  consumer_position := 0;
  consumer_mark := 0;
  for row : beat_number do
    memory[row] := MEMORY_OLD;
    pending[row] := false;
  end;
  undefine pending_data;
  job_done := false;
end;

-- queue side of release and replay
procedure release(index : position);
begin
  if index < queue_released | index > queue_written then
    error "release outside the held entries";
  end;
  queue_released := index;
end;

procedure replay_queue(index : position);
begin
  if index < queue_released then
    error "replay from entries already released";
  end;
  if index > queue_written then
    error "replay past the written entries";
  end;
end;

procedure pop_fifo();
begin
  for slot : fifo_index do
    if slot < FIFO_DEPTH - 1 then
      if slot + 1 < fifo_used then
        fifo[slot] := fifo[slot + 1];
      else
        undefine fifo[slot];
      end;
    else
      undefine fifo[slot];
    end;
  end;
  fifo_used := fifo_used - 1;
end;

function buffer_value(row : beat_number) : memory_state;
begin
  if pending[row] then
    return pending_data[row];
  end;
  return memory[row];
end;

-- consumer takes the presented beat
procedure consumer_accept();
var head : beat;
begin
  if fifo_used > 0 then
    head := fifo[0];
    pop_fifo();
  else
    head.kind := DROP;
    packer_drop := false;
  end;

  if head.kind = DATA then
    if head.number != consumer_position then
      error "beat delivered twice or a beat lost";
    end;
    pending[head.number] := true;
    pending_data[head.number] := head.good ? MEMORY_GOOD : MEMORY_WRONG;
    consumer_position := consumer_position + 1;
    if head.mark then
      consumer_mark := consumer_position;
      if !RELEASE_ON_ASSEMBLY then
        release(consumer_position);
      end;
      if RESTART_FROM_COMMITTED then
        engine_restart := consumer_position;
      end;
    end;
    if head.last then
      for row : beat_number do
        if buffer_value(row) != MEMORY_GOOD then
          error "final buffer differs from the expected stream";
        end;
      end;
      if consumer_position != BEATS then
        error "job ended short";
      end;
      job_done := true;
    end;
  else
    if isundefined(replay_from) then
      error "drop beat without a replay";
    end;
    if consumer_mark != replay_from then
      error "consumer mark and restart point disagree at the drop";
    end;
    consumer_position := consumer_mark;
    undefine replay_from;
    if drops_sent = ERRORS then
      error "more drop beats than errors";
    end;
    drops_sent := drops_sent + 1;
  end;
end;

function drop_acceptable() : boolean;
begin
  if CONSUMER_EARLY_DROP then
    return true;
  end;
  for row : beat_number do
    if row < consumer_mark & (pending[row] | memory[row] = MEMORY_OLD) then
      return false;
    end;
  end;
  return true;
end;

function consumer_can_accept() : boolean;
begin
  if job_done then
    return false;
  end;
  if fifo_used = 0 then
    return packer_drop & drop_acceptable();
  end;
  return true;
end;

-- a checkpoint is forced after INTERVAL beats, or sooner as the queues fill
function mark_distance() : position;
begin
  if NO_EARLY_CHECKPOINT then
    return INTERVAL;
  end;
  return QUEUE_MARK;
end;

procedure bank_respond(parity_ok : boolean);
begin
  read_response := read_request;
  read_response.parity_ok := parity_ok;
  read_response_full := true;
  read_request_full := false;
  undefine read_request;
end;

startstate "job start"
begin
  start_job();
end;

-- parser fills the queues
rule "parser writes a beat of tokens"
  queue_written < BEATS & queue_written - queue_released < QUEUE_BEATS
==>
begin
  queue_written := queue_written + 1;
end;

-- copy engine issues the history reads of the next beat
ruleset from_bank : boolean; row : beat_number; mark : boolean do
  rule "copy engine reads history"
    engine = ENGINE_RUN & !read_request_full & !read_response_full
    & engine_next < BEATS & engine_next < queue_written
    & (from_bank -> row < engine_restart)
    & (!from_bank -> row = 0)
    & (mark -> engine_next < BEATS - 1)
    & ((!mark & engine_next < BEATS - 1) -> engine_next + 1 - engine_last_mark < mark_distance())
  ==>
  begin
    if engine_next < queue_released then
      error "copy engine reads a released entry";
    end;
    read_request.number := engine_next;
    read_request.mark := mark;
    read_request.good := !from_bank | banks[row] = ROW_GOOD;
    undefine read_request.parity_ok;
    read_request_full := true;
    if mark then
      engine_last_mark := engine_next + 1;
      if RELEASE_ON_ASSEMBLY then
        release(engine_next + 1);
      end;
    end;
    engine_next := engine_next + 1;
  end;
end;

-- bank ports answer with the parity result
rule "bank read passes parity"
  read_request_full & !read_response_full
==>
begin
  bank_respond(true);
end;

rule "bank read fails parity"
  read_request_full & !read_response_full & engine_errors < ERRORS
==>
begin
  engine_errors := engine_errors + 1;
  bank_respond(false);
end;

rule "copy engine assembles a checked beat"
  read_response_full & read_response.parity_ok & !channel_full
==>
begin
  if engine != ENGINE_RUN then
    error "read result while the copy engine is not running";
  end;
  channel.kind := DATA;
  channel.number := read_response.number;
  channel.mark := read_response.mark;
  channel.last := read_response.number = BEATS - 1;
  channel.good := read_response.good;
  channel_full := true;
  read_response_full := false;
  undefine read_response;
end;

rule "copy engine registers a parity error"
  read_response_full & !read_response.parity_ok
==>
begin
  if engine != ENGINE_RUN then
    error "parity error while the copy engine is not running";
  end;
  engine := ENGINE_ERROR;
  read_response_full := false;
  undefine read_response;
end;

-- the registered error steers the queues one cycle later
rule "copy engine starts the replay"
  engine = ENGINE_ERROR
==>
begin
  if channel_full then
    if channel.kind = DROP then
      error "drop beat still waiting at a new error";
    end;
  end;
  replay_queue(engine_restart);
  replay_from := engine_restart;
  channel.kind := DROP;
  undefine channel.number;
  undefine channel.mark;
  channel.last := false;
  channel.good := true;
  channel_full := true;
  if refetch_request_full then
    error "refetch request while one is pending";
  end;
  refetch_request := engine_restart;
  refetch_request_full := true;
  engine_next := engine_restart;
  engine_last_mark := engine_restart;
  engine := ENGINE_REFETCH;
end;

-- beat handshake into the packer
rule "packer takes a data beat"
  channel_full & channel.kind = DATA & fifo_used < FIFO_DEPTH & !packer_drop
  & (engine = ENGINE_ERROR -> (!channel.mark & !channel.last))
==>
begin
  if channel.mark then
    packer_mark := channel.number + 1;
    if !RESTART_FROM_COMMITTED then
      engine_restart := channel.number + 1;
    end;
  end;
  fifo[fifo_used] := channel;
  fifo_used := fifo_used + 1;
  channel_full := false;
  undefine channel;
end;

-- a drop beat is taken at once and presented after the beats that stay
rule "packer takes a drop beat"
  channel_full & channel.kind = DROP
==>
var keep : fifo_count;
begin
  if packer_drop then
    error "second drop beat while one waits";
  end;
  keep := fifo_used;
  for slot : fifo_index do
    if slot > 0 & slot < fifo_used & keep = fifo_used then
      if PACKER_DROPS_MARK | fifo[slot].number >= packer_mark then
        keep := slot;
      end;
    end;
  end;
  for slot : fifo_index do
    if slot >= keep then
      undefine fifo[slot];
    end;
  end;
  fifo_used := keep;
  packer_drop := true;
  channel_full := false;
  undefine channel;
end;

-- consumer with its own pace
rule "consumer accepts the presented beat"
  consumer_can_accept()
==>
begin
  consumer_accept();
end;

ruleset row : beat_number do
  rule "consumer write becomes readable"
    pending[row]
  ==>
  begin
    memory[row] := pending_data[row];
    pending[row] := false;
    undefine pending_data[row];
  end;
end;

-- a marked beat taken on the edge of a parity error
rule "marked beat accepted on the error edge"
  read_request_full & !read_response_full & engine_errors < ERRORS
  & fifo_used > 0 & !job_done & fifo[0].mark
==>
begin
  consumer_accept();
  if engine != ENGINE_RUN then
    error "parity error while the copy engine is not running";
  end;
  engine_errors := engine_errors + 1;
  engine := ENGINE_ERROR;
  read_request_full := false;
  undefine read_request;
end;

-- refetch unit
rule "refetch takes the request"
  refetch_request_full
==>
begin
  if refetch != REFETCH_IDLE then
    error "refetch request while the refetch unit is busy";
  end;
  refetch_position := refetch_request;
  refetch_row := 0;
  refetch_request_full := false;
  undefine refetch_request;
  if REFETCH_BEFORE_DROP then
    refetch := REFETCH_READ;
  else
    refetch := REFETCH_WAIT_DROP;
  end;
end;

rule "refetch sees the drop beat accepted"
  refetch = REFETCH_WAIT_DROP & drops_sent != drops_seen
==>
begin
  if drops_sent - drops_seen > 1 then
    error "two drop beats for one refetch";
  end;
  drops_seen := drops_seen + 1;
  refetch := REFETCH_READ;
end;

rule "refetch reloads a row"
  refetch = REFETCH_READ & refetch_row < refetch_position
==>
begin
  banks[refetch_row] := memory[refetch_row] = MEMORY_GOOD ? ROW_GOOD : ROW_WRONG;
  refetch_row := refetch_row + 1;
end;

rule "refetch finishes"
  refetch = REFETCH_READ & refetch_row = refetch_position
  & (REFETCH_BEFORE_DROP -> drops_sent != drops_seen)
==>
begin
  if REFETCH_BEFORE_DROP then
    drops_seen := drops_seen + 1;
  end;
  if refetch_done_full then
    error "second refetch done";
  end;
  refetch_done_full := true;
  refetch := REFETCH_IDLE;
  undefine refetch_position;
  undefine refetch_row;
end;

rule "copy engine takes refetch done"
  refetch_done_full
==>
begin
  if engine != ENGINE_REFETCH then
    error "refetch done while the copy engine does not wait for it";
  end;
  refetch_done_full := false;
  engine := ENGINE_RUN;
end;

-- the next job starts from a clean state
rule "next job"
  job_done
==>
begin
  if channel_full | fifo_used != 0 | packer_drop | read_request_full | read_response_full then
    error "beats or reads left over at the end of the job";
  end;
  if refetch != REFETCH_IDLE | refetch_request_full | refetch_done_full then
    error "refetch left busy at the end of the job";
  end;
  start_job();
end;

invariant "packer holds beats in order"
  fifo_used = FIFO_DEPTH -> fifo[1].number = fifo[0].number + 1;

invariant "entries released only after their mark is accepted"
  queue_released <= consumer_mark;

liveness "every job ends"
  job_done;
