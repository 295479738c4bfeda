-- scrub read-modify-write in two slots against host writes, one rule per core_clk cycle

const
  BROKEN: false;          -- true ends ownership at the grant instead of the W1 load
  SHARED_WAIT: false;     -- true counts one wait for both slots and clears it on every grant
  HOST_WRITES: 2;         -- host writes in a run, carrying versions 1..HOST_WRITES
  OTHER_LINE: 2;          -- the lines below it are scrubbed, this one only written by the host
  SLOTS: 2;
  FIFO_ENTRIES: 6;
  WAIT_BOUND: 3;          -- cycles a write-back waits on host traffic before it is forced in
  RETURN_BOUND: 3;        -- latest return of a scrub read, in cycles after issue
  NO_WRITE: OTHER_LINE+1; -- new_addr in a cycle without a new host write
  NO_READ: OTHER_LINE;    -- scrub_addr in a cycle without a scrub read

type
  address_t: 0..OTHER_LINE;
  scrub_address_t: 0..OTHER_LINE-1;
  version_t: 0..HOST_WRITES;
  fifo_count_t: 0..FIFO_ENTRIES;
  fifo_index_t: 0..FIFO_ENTRIES-1;
  slot_index_t: scalarset(SLOTS);
  wait_t: 0..WAIT_BOUND;
  slot_state_t: enum { IDLE, READING, PENDING };

  line_t: record
    valid: boolean;
    scrub: boolean;
    addr: address_t;
    version: version_t;
  end;

  slot_t: record
    state: slot_state_t;
    cancelled: boolean;
    addr: scrub_address_t;
    version: version_t;
    age: 0..RETURN_BOUND;
    wait: wait_t;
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
  wait_count: wait_t;

  -- scrub slots, the presented one is the slot pending first
  slot: array [slot_index_t] of slot_t;
  presented: slot_index_t;

  -- DRAM and reference
  memory: array [address_t] of version_t;
  newest: array [address_t] of version_t;
  last_host_at_dram: version_t;

  -- observer
  pending_age: array [slot_index_t] of wait_t;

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

function holds_host_line(line: line_t; addr: address_t): boolean;
begin
  return line.valid & !line.scrub & line.addr = addr;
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

procedure free_slot(s: slot_index_t);
begin
  slot[s].state := IDLE;
  slot[s].cancelled := false;
  undefine slot[s].addr;
  undefine slot[s].version;
  slot[s].age := 0;
  slot[s].wait := 0;
  pending_age[s] := 0;
end;

procedure dram_write(line: line_t);
begin
  if line.scrub then
    assert line.version = memory[line.addr] "scrub write-back overwrites a newer host write";
  else
    assert line.version = 0 | line.version > last_host_at_dram "host writes reach DRAM out of acceptance order";
    last_host_at_dram := line.version;
  end;
  memory[line.addr] := line.version;
end;

function quiescent(): boolean;
begin
  return !host_valid & !w1.valid & !w2.valid & fifo_count = 0 & !grant &
         forall s: slot_index_t do slot[s].state = IDLE end;
end;

-- the run can start with older host lines to the other line queued, so that
-- a write-back can reach its bound while the FIFO has no room
ruleset queued: 0..FIFO_ENTRIES-1 do
startstate
begin
  m2s_ready := queued + 2 <= FIFO_ENTRIES;
  host_valid := false;
  undefine host_addr;
  undefine host_version;
  writes_sent := 0;
  clear_line(w1);
  clear_line(w2);
  for i: fifo_index_t do
    clear_line(fifo[i]);
    if i < queued then
      fifo[i].valid := true;
      fifo[i].scrub := false;
      fifo[i].addr := OTHER_LINE;
      fifo[i].version := 0;
    end;
  end;
  fifo_count := queued;
  grant := false;
  wait_count := 0;
  for s: slot_index_t do
    free_slot(s);
  end;
  undefine presented;
  for a: address_t do
    memory[a] := 0;
    newest[a] := 0;
  end;
  last_host_at_dram := 0;
end;
end;

ruleset new_addr: 0..NO_WRITE; dram_wr_ready: boolean; scrub_addr: 0..NO_READ; write_before_read: boolean;
        read_return: boolean; return_slot: slot_index_t; needs_writeback: boolean do
rule "cycle"
  (write_before_read -> scrub_addr != NO_READ) &
  (needs_writeback -> (read_return & !slot[return_slot].cancelled)) &
  (new_addr != NO_WRITE -> (!host_valid & writes_sent < HOST_WRITES)) &
  (scrub_addr != NO_READ -> exists s: slot_index_t do slot[s].state = IDLE end) &
  (read_return -> (slot[return_slot].state = READING & slot[return_slot].age >= 1)) &
  (forall s: slot_index_t do
     (slot[s].state = READING & slot[s].age = RETURN_BOUND) -> (read_return & return_slot = s)
   end) &
  -- the controller returns two reads of one line in issue order
  (read_return -> !(exists s: slot_index_t do
     s != return_slot & slot[s].state = READING & slot[s].addr = slot[return_slot].addr &
     slot[s].age > slot[return_slot].age
   end)) &
  (write_before_read -> (fifo_count > 0 & dram_wr_ready & fifo[0].addr = scrub_addr))
==>
var
  new_write: boolean;
  scrub_issue: boolean;
  accept: boolean;
  pop: boolean;
  popped: line_t;
  abort: boolean;
  load_writeback: boolean;
  request: boolean;
  overdue: boolean;
  committed: 0..FIFO_ENTRIES+4;
  grant_next: boolean;
  issue_slot: slot_index_t;
  w1_next: line_t;
  occupancy: 0..FIFO_ENTRIES+4;
begin
  new_write := new_addr != NO_WRITE;
  scrub_issue := scrub_addr != NO_READ;

  -- free slot for a scrub read, the choice among free slots does not matter
  for s: slot_index_t do
    if slot[s].state = IDLE then
      issue_slot := s;
    end;
  end;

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
  request := !isundefined(presented) & slot[presented].state = PENDING & !slot[presented].cancelled;
  abort := grant & request & holds_host_line(w1, slot[presented].addr) & !BROKEN;
  for s: slot_index_t do
    if slot[s].state != IDLE & holds_host_line(w1, slot[s].addr) &
       !(BROKEN & grant & request & s = presented) then
      slot[s].cancelled := true;
    end;
  end;
  load_writeback := grant & request & !abort;

  -- arbiter, granting one cycle before the load
  if SHARED_WAIT then
    overdue := wait_count >= WAIT_BOUND;
  else
    overdue := request & slot[presented].wait >= WAIT_BOUND;
  end;
  committed := fifo_count;
  if w1.valid then committed := committed + 1; end;
  if w2.valid then committed := committed + 1; end;
  if accept then committed := committed + 1; end;
  if grant & request then committed := committed + 1; end;
  grant_next := request & !grant & committed <= FIFO_ENTRIES - 1 & (!host_valid | overdue);
  if SHARED_WAIT then
    if request & !grant & !grant_next & wait_count < WAIT_BOUND then
      wait_count := wait_count + 1;
    elsif !request | grant_next then
      wait_count := 0;
    end;
  end;

  -- observer: with room and no grant in the cycle before, a write-back that has waited the bound is granted
  for s: slot_index_t do
    assert !(slot[s].state = PENDING & !slot[s].cancelled & pending_age[s] >= WAIT_BOUND &
             !grant & committed <= FIFO_ENTRIES - 1 & !grant_next)
      "write-back granted after its bound";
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
    w1_next.addr := slot[presented].addr;
    w1_next.version := slot[presented].version;
  end;

  -- DRAM: the controller orders a same-cycle write and scrub read either way
  if pop & write_before_read then
    dram_write(popped);
  end;
  if scrub_issue then
    slot[issue_slot].state := READING;
    slot[issue_slot].addr := scrub_addr;
    slot[issue_slot].age := 0;
    slot[issue_slot].version := memory[scrub_addr];
    slot[issue_slot].cancelled := write_path_match(scrub_addr);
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

  -- scrub slots
  for s: slot_index_t do
    if load_writeback & s = presented then
      free_slot(s);
    elsif slot[s].state = READING & !(scrub_issue & s = issue_slot) then
      if read_return & return_slot = s then
        if slot[s].cancelled | !needs_writeback then
          free_slot(s);
        else
          slot[s].state := PENDING;
        end;
      else
        slot[s].age := slot[s].age + 1;
      end;
    elsif slot[s].state = PENDING & slot[s].cancelled then
      free_slot(s);
    elsif slot[s].state = PENDING then
      if !SHARED_WAIT & slot[s].wait < WAIT_BOUND then
        slot[s].wait := slot[s].wait + 1;
      end;
      if pending_age[s] < WAIT_BOUND then
        pending_age[s] := pending_age[s] + 1;
      end;
    end;
  end;

  -- presentation passes to the other slot only when the presented one is no longer pending
  if isundefined(presented) | slot[presented].state != PENDING then
    undefine presented;
    for s: slot_index_t do
      if slot[s].state = PENDING then
        presented := s;
      end;
    end;
  end;
  grant := grant_next;
end;
end;

invariant "data"
  quiescent() -> forall a: address_t do memory[a] = newest[a] end;

liveness "write path drains"
  quiescent();
