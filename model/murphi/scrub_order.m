-- scrub read-modify-write of one line against host writes, one rule per core_clk cycle

const
  BROKEN: false;          -- true ends ownership at the grant instead of the W1 load
  HOST_WRITES: 3;         -- host writes in a run, carrying versions 1..HOST_WRITES
  FIFO_ENTRIES: 6;
  WAIT_BOUND: 2;          -- cycles a write-back waits on host traffic before it is forced in
  RETURN_BOUND: 3;        -- latest return of a scrub read, in cycles after issue
  SCRUB_LINE: 0;

type
  address_t: 0..1;
  version_t: 0..HOST_WRITES;
  fifo_count_t: 0..FIFO_ENTRIES;
  fifo_index_t: 0..FIFO_ENTRIES-1;
  slot_state_t: enum { IDLE, READING, PENDING };

  line_t: record
    valid: boolean;
    scrub: boolean;
    addr: address_t;
    version: version_t;
  end;

var
  -- host port
  m2s_ready: boolean;
  host_valid: boolean;
  host_addr: address_t;
  host_version: version_t;
  writes_sent: 0..HOST_WRITES;

  -- write path
  w1: line_t;
  w2: line_t;
  fifo: array [fifo_index_t] of line_t;
  fifo_count: fifo_count_t;

  -- arbiter
  grant: boolean;
  wait_count: 0..WAIT_BOUND;

  -- scrub slot
  slot: slot_state_t;
  slot_cancelled: boolean;
  slot_version: version_t;
  slot_age: 0..RETURN_BOUND;
  pending_age: 0..WAIT_BOUND+2;

  -- DRAM and reference
  memory: array [address_t] of version_t;
  newest: array [address_t] of version_t;
  last_host_at_dram: version_t;

procedure clear_line(var line: line_t);
begin
  line.valid := false;
  undefine line.scrub;
  undefine line.addr;
  undefine line.version;
end;

function holds_line(line: line_t; addr: address_t): boolean;
begin
  return line.valid & line.addr = addr;
end;

function write_path_match(addr: address_t): boolean;
begin
  if holds_line(w1, addr) | holds_line(w2, addr) then
    return true;
  end;
  for i: fifo_index_t do
    if i < fifo_count & holds_line(fifo[i], addr) then
      return true;
    end;
  end;
  return false;
end;

procedure free_slot();
begin
  slot := IDLE;
  slot_cancelled := false;
  undefine slot_version;
  slot_age := 0;
  pending_age := 0;
end;

procedure dram_write(line: line_t);
begin
  if line.scrub then
    assert line.version = memory[line.addr] "scrub write-back overwrites a newer host write";
  else
    assert line.version > last_host_at_dram "host writes reach DRAM out of acceptance order";
    last_host_at_dram := line.version;
  end;
  memory[line.addr] := line.version;
end;

function quiescent(): boolean;
begin
  return !host_valid & !w1.valid & !w2.valid & fifo_count = 0 & slot = IDLE & !grant;
end;

startstate
begin
  m2s_ready := true;
  host_valid := false;
  undefine host_addr;
  undefine host_version;
  writes_sent := 0;
  clear_line(w1);
  clear_line(w2);
  for i: fifo_index_t do
    clear_line(fifo[i]);
  end;
  fifo_count := 0;
  grant := false;
  wait_count := 0;
  free_slot();
  for a: address_t do
    memory[a] := 0;
    newest[a] := 0;
  end;
  last_host_at_dram := 0;
end;

ruleset new_write: boolean; new_addr: address_t; dram_wr_ready: boolean; scrub_issue: boolean;
        read_return: boolean; needs_writeback: boolean; write_before_read: boolean do
rule "cycle"
  (new_write -> (!host_valid & writes_sent < HOST_WRITES)) &
  (!new_write -> new_addr = 0) &
  (scrub_issue -> slot = IDLE) &
  (read_return -> (slot = READING & slot_age >= 1)) &
  ((slot = READING & slot_age = RETURN_BOUND) -> read_return) &
  (needs_writeback -> read_return) &
  (write_before_read -> (scrub_issue & fifo_count > 0 & dram_wr_ready))
==>
var
  accept: boolean;
  pop: boolean;
  popped: line_t;
  w1_host_match: boolean;
  abort: boolean;
  load_writeback: boolean;
  request: boolean;
  grant_next: boolean;
  w1_next: line_t;
  occupancy: 0..FIFO_ENTRIES+4;
begin
  -- host valid, raised with a new write and held until accepted
  if new_write then
    host_valid := true;
    host_addr := new_addr;
    writes_sent := writes_sent + 1;
    host_version := writes_sent;
  end;
  accept := host_valid & m2s_ready;
  assert !(accept & grant) "host write accepted while the grant holds m2s_wr_ready low";

  -- egress FIFO head
  pop := fifo_count > 0 & dram_wr_ready;
  if pop then
    popped := fifo[0];
  end;

  -- ownership: a host line in W1 cancels, and aborts the load in the cycle after the grant
  w1_host_match := w1.valid & !w1.scrub & w1.addr = SCRUB_LINE;
  request := slot = PENDING & !slot_cancelled;
  abort := grant & request & w1_host_match & !BROKEN;
  if slot != IDLE & w1_host_match & !(BROKEN & grant) then
    slot_cancelled := true;
  end;
  load_writeback := grant & request & !abort;

  -- arbiter, granting one cycle before the load
  grant_next := request & !grant & (!host_valid | wait_count >= WAIT_BOUND);
  if request & !grant & !grant_next & wait_count < WAIT_BOUND then
    wait_count := wait_count + 1;
  elsif !request | grant_next then
    wait_count := 0;
  end;

  -- W1 input
  clear_line(w1_next);
  if accept then
    w1_next.valid := true;
    w1_next.scrub := false;
    w1_next.addr := host_addr;
    w1_next.version := host_version;
    newest[host_addr] := host_version;
    host_valid := false;
    undefine host_addr;
    undefine host_version;
  elsif load_writeback then
    w1_next.valid := true;
    w1_next.scrub := true;
    w1_next.addr := SCRUB_LINE;
    w1_next.version := slot_version;
  end;

  -- DRAM: the controller orders a same-cycle write and scrub read either way
  if pop & write_before_read then
    dram_write(popped);
  end;
  if scrub_issue then
    slot := READING;
    slot_age := 0;
    slot_version := memory[SCRUB_LINE];
    slot_cancelled := write_path_match(SCRUB_LINE);
  end;
  if pop & !write_before_read then
    dram_write(popped);
  end;

  -- m2s_wr_ready for the next cycle: room for the FIFO as it stands, W1, W2,
  -- this cycle's W1 input, an acceptance next cycle and one write-back
  occupancy := fifo_count + 2;
  if w1.valid then occupancy := occupancy + 1; end;
  if w2.valid then occupancy := occupancy + 1; end;
  if w1_next.valid then occupancy := occupancy + 1; end;
  if pop then occupancy := occupancy - 1; end;
  m2s_ready := !grant_next & occupancy <= FIFO_ENTRIES;

  -- FIFO pop and push from W2
  if pop then
    for i: fifo_index_t do
      if i < FIFO_ENTRIES - 1 then
        fifo[i] := fifo[i + 1];
      end;
    end;
    clear_line(fifo[FIFO_ENTRIES - 1]);
    fifo_count := fifo_count - 1;
  end;
  if w2.valid then
    assert fifo_count < FIFO_ENTRIES "egress FIFO overflow";
    fifo[fifo_count] := w2;
    fifo_count := fifo_count + 1;
  end;
  w2 := w1;
  w1 := w1_next;

  -- scrub slot
  if load_writeback then
    free_slot();
  elsif slot = READING & !scrub_issue then
    if read_return then
      if slot_cancelled | !needs_writeback then
        free_slot();
      else
        slot := PENDING;
      end;
    else
      slot_age := slot_age + 1;
    end;
  elsif slot = PENDING & slot_cancelled then
    free_slot();
  elsif slot = PENDING then
    -- observer: a write-back is loaded at most one cycle after its forced grant
    assert pending_age <= WAIT_BOUND "write-back waits past its bound";
    pending_age := pending_age + 1;
  end;
  grant := grant_next;
end;
end;

invariant "data"
  quiescent() -> forall a: address_t do memory[a] = newest[a] end;

liveness "write path drains"
  quiescent();
