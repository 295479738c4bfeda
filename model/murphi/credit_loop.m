-- read-return credit loop and response buffer across a core reset, one rule per core_clk cycle

const
  BROKEN: false;          -- true lets the controller keep reads issued before a reset
  STALE_CHECK: true;      -- false leaves the consequence of a stale return to the other checks
  CREDITS: 3;
  QUEUE_ENTRIES: CREDITS;
  STAGES: 2;              -- read path registers between capture and the buffer
  ID_MOD: 4;              -- host lines are numbered in return order, modulo this
  READ_SLOTS: CREDITS+1;  -- controller read table, one spare for a stale read

type
  credit_t: 0..CREDITS;
  read_index_t: 0..READ_SLOTS-1;
  stage_index_t: 0..STAGES-1;
  queue_index_t: 0..QUEUE_ENTRIES-1;
  queue_count_t: 0..QUEUE_ENTRIES;
  id_t: 0..ID_MOD-1;

  read_t: record
    valid: boolean;
    scrub: boolean;
    stale: boolean;
  end;

  line_t: record
    valid: boolean;
    scrub: boolean;
    id: id_t;
  end;

var
  -- DRAM controller
  controller_credits: credit_t;
  reads: array [read_index_t] of read_t;

  -- read path
  stage: array [stage_index_t] of line_t;

  -- response buffer: SRAM queue, read in flight, two-entry output stage
  queue: array [queue_index_t] of line_t;
  queue_count: queue_count_t;
  read_in_flight: boolean;
  flight: line_t;
  head: line_t;
  second: line_t;

  -- credit return
  freed: credit_t;
  credit_pulse: boolean;

  -- observer
  next_return_id: id_t;
  next_response_id: id_t;

procedure clear_line(var line: line_t);
begin
  line.valid := false;
  undefine line.scrub;
  undefine line.id;
end;

procedure clear_read(var read: read_t);
begin
  read.valid := false;
  undefine read.scrub;
  undefine read.stale;
end;

procedure clear_engine();
begin
  for s: stage_index_t do clear_line(stage[s]); end;
  for q: queue_index_t do clear_line(queue[q]); end;
  queue_count := 0;
  read_in_flight := false;
  clear_line(flight);
  clear_line(head);
  clear_line(second);
  freed := 0;
  credit_pulse := false;
  next_return_id := 0;
  next_response_id := 0;
end;

function reads_in_flight(): 0..READ_SLOTS;
var count: 0..READ_SLOTS;
begin
  count := 0;
  for r: read_index_t do
    if reads[r].valid & !reads[r].stale then count := count + 1; end;
  end;
  return count;
end;

function host_lines_held(): 0..CREDITS+4;
var count: 0..CREDITS+4;
begin
  count := queue_count;
  if read_in_flight then count := count + 1; end;
  if head.valid then count := count + 1; end;
  if second.valid then count := count + 1; end;
  return count;
end;

function lines_in_read_path(): 0..STAGES;
var count: 0..STAGES;
begin
  count := 0;
  for s: stage_index_t do
    if stage[s].valid then count := count + 1; end;
  end;
  return count;
end;

function idle(): boolean;
begin
  return forall r: read_index_t do !reads[r].valid end & lines_in_read_path() = 0 & host_lines_held() = 0
         & freed = 0 & !credit_pulse;
end;

startstate
begin
  controller_credits := CREDITS;
  for r: read_index_t do clear_read(reads[r]); end;
  clear_engine();
end;

-- core reset: the engine clears, the controller's count returns to CREDITS and its reads
-- issued before the reset are dropped
rule "core reset"
  true
==>
begin
  clear_engine();
  controller_credits := CREDITS;
  for r: read_index_t do
    if BROKEN & reads[r].valid then
      reads[r].stale := true;
    else
      clear_read(reads[r]);
    end;
  end;
end;

ruleset issue: boolean; issue_scrub: boolean; returning: read_index_t; do_return: boolean;
        s2m_ready: boolean do
rule "cycle"
  (issue -> controller_credits > 0) &
  (!issue -> !issue_scrub) &
  (do_return -> reads[returning].valid) &
  (!do_return -> returning = 0)
==>
var
  captured: line_t;
  leaving: line_t;
  host_line: boolean;
  scrub_line: boolean;
  pop: boolean;
  queue_empty: boolean;
  bypass: boolean;
  queue_write: boolean;
  stage_busy: boolean;
  queue_read: boolean;
  incoming_valid: boolean;
  incoming: line_t;
  returned: credit_t;
  free_slot: 0..READ_SLOTS;
begin
  -- controller: return one read, then issue one with a credit
  clear_line(captured);
  if do_return then
    assert !(STALE_CHECK & reads[returning].stale) "read issued before the reset returns after it";
    captured.valid := true;
    captured.scrub := reads[returning].scrub;
    if !captured.scrub then
      captured.id := next_return_id;
      next_return_id := (next_return_id + 1) % ID_MOD;
    end;
    clear_read(reads[returning]);
  end;
  if credit_pulse then
    assert controller_credits < CREDITS "controller holds more credits than exist";
    controller_credits := controller_credits + 1;
  end;
  if issue then
    free_slot := READ_SLOTS;
    for r: read_index_t do
      if !reads[r].valid & free_slot = READ_SLOTS then free_slot := r; end;
    end;
    assert free_slot < READ_SLOTS "controller read table full";
    controller_credits := controller_credits - 1;
    reads[free_slot].valid := true;
    reads[free_slot].scrub := issue_scrub;
    reads[free_slot].stale := false;
  end;

  -- read path, never stalled
  leaving := stage[STAGES - 1];
  for s: stage_index_t do
    if s = STAGES - 1 then
    else
      stage[STAGES - 1 - s] := stage[STAGES - 2 - s];
    end;
  end;
  stage[0] := captured;
  host_line := leaving.valid & !leaving.scrub;
  scrub_line := leaving.valid & leaving.scrub;

  -- response buffer, on the state at the start of the cycle
  pop := head.valid & s2m_ready;
  queue_empty := queue_count = 0;
  bypass := host_line & queue_empty & !read_in_flight & !second.valid;
  queue_write := host_line & !bypass;
  stage_busy := (head.valid & second.valid) | (head.valid & read_in_flight) | (second.valid & read_in_flight);
  queue_read := !queue_empty & (!stage_busy | s2m_ready);
  incoming_valid := bypass | read_in_flight;
  if read_in_flight then
    incoming := flight;
  elsif bypass then
    incoming := leaving;
  else
    clear_line(incoming);
  end;

  if pop then
    assert head.id = next_response_id "response out of return order, lost or duplicated";
    next_response_id := (next_response_id + 1) % ID_MOD;
  end;

  -- output stage
  if pop then
    if second.valid then
      head := second;
      second := incoming;
    else
      head := incoming;
      clear_line(second);
    end;
  elsif !head.valid then
    head := incoming;
  elsif incoming_valid then
    assert !second.valid "output stage overrun";
    second := incoming;
  end;

  -- SRAM queue: read one entry ahead, write behind
  read_in_flight := queue_read;
  if queue_read then
    flight := queue[0];
    for q: queue_index_t do
      if q < QUEUE_ENTRIES - 1 then queue[q] := queue[q + 1]; end;
    end;
    clear_line(queue[QUEUE_ENTRIES - 1]);
    queue_count := queue_count - 1;
  else
    clear_line(flight);
  end;
  if queue_write then
    assert queue_count < QUEUE_ENTRIES "response buffer overflow";
    queue[queue_count] := leaving;
    queue_count := queue_count + 1;
  end;

  -- credit return: accepted host responses and scrub lines leaving decode
  returned := freed;
  if pop then returned := returned + 1; end;
  if scrub_line then returned := returned + 1; end;
  credit_pulse := returned > 0;
  if returned > 0 then returned := returned - 1; end;
  freed := returned;
end;
end;

invariant "credits are conserved"
  controller_credits + reads_in_flight() + lines_in_read_path() + host_lines_held() + freed
    + (credit_pulse ? 1 : 0) = CREDITS;

liveness "every credit comes home"
  idle() & controller_credits = CREDITS;
