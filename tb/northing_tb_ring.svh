  localparam logic [2:0] KIND_READ = 3'b000;
  localparam logic [2:0] KIND_WRITE = 3'b001;
  localparam logic [2:0] KIND_READ_REPLY = 3'b100;
  localparam logic [2:0] KIND_WRITE_REPLY = 3'b101;
  localparam logic [2:0] KIND_BUSY = 3'b110;
  localparam logic [2:0] KIND_ERROR = 3'b111;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_ACCEPTED = 1;
  localparam int OUTCOME_BUSY = 2;
  localparam int OUTCOME_ERROR = 3;
  localparam int OUTCOME_LOST = 4;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_START_LO = 12'h002;
  localparam logic [11:0] REG_START_HI = 12'h003;
  localparam logic [11:0] REG_END_LO = 12'h004;
  localparam logic [11:0] REG_END_HI = 12'h005;
  localparam logic [11:0] REG_INTERVAL = 12'h006;
  localparam logic [11:0] REG_POSITION_LO = 12'h007;
  localparam logic [11:0] REG_POSITION_HI = 12'h008;
  localparam logic [11:0] REG_SCRUB_STATUS = 12'h009;
  localparam logic [11:0] REG_LOG_STATUS = 12'h010;
  localparam logic [11:0] REG_LOG_HEAD_LO = 12'h011;
  localparam logic [11:0] REG_LOG_HEAD_HI = 12'h012;
  localparam logic [11:0] REG_LOG_POP = 12'h013;
  localparam logic [11:0] REG_LOG_DROPPED_CLEAR = 12'h014;
  localparam logic [11:0] REG_CORRECTED_LINES = 12'h018;
  localparam logic [11:0] REG_UNCORRECTABLE_LINES = 12'h019;
  localparam logic [11:0] REG_POISON_LINES = 12'h01a;
  localparam logic [11:0] REG_DEVICE_ERRORS = 12'h100;

  typedef struct {
    bit                   valid;
    logic [RING_BITS-1:0] data;
  } flit_t;

  flit_t   ring_tx[$];
  flit_t   ring_previous_in = '{1'b0, '0};
  int      ring_background_percent = 0;
  longint  ring_edge = 0;
  int      ring_low_edges = 0;
  int      ring_high_edges = 0;
  int      ring_last_low = 0;
  bit      ring_reset_sure = 1'b1;
  bit      ring_reset_near = 1'b1;
  bit      ring_checking = 1'b0;
  int      ring_flushes = 0;

  bit                       ring_pending = 1'b0;
  logic [RING_BITS-1:0]     ring_pending_request = '0;
  realtime                  ring_accept_time = 0.0;
  int                       ring_accept_flushes = 0;
  int                       ring_resets = 0;
  bit                       ring_check_reads = 1'b1;
  bit                       trace_ring = 1'b0;
  bit                       ring_pending_core_reset = 1'b0;
  bit                       ring_error_required = 1'b0;
  bit                       ring_overdue_reported = 1'b0;
  bit                       ring_collecting = 1'b0;
  logic [REG_ADDR_BITS-1:0] ring_collect_addr = '0;
  logic [31:0]              ring_allowed[$];

  int                   ring_outcomes = 0;
  int                   ring_last_outcome = OUTCOME_NONE;
  int                   ring_replies = 0;
  logic [2:0]           ring_reply_kind = 3'b000;
  logic [31:0]          ring_reply_data = '0;
  int                   ring_requests_seen = 0;
  longint               ring_forwarded = 0;
  longint               ring_busy_replies = 0;
  longint               ring_error_replies = 0;

  event ring_sampled;

  function automatic bit request_to_node(input logic [RING_BITS-1:0] flit);
    return flit[63:60] == ring_node_id && (flit[59:57] == KIND_READ || flit[59:57] == KIND_WRITE);
  endfunction

  // the ring node sees the core's reset two ring_clk edges after it starts and ends
  function automatic bit core_reset_sure_in_ring();
    return !core_rst_n && ($realtime - core_fall_time) > 3.0 * ring_period;
  endfunction

  function automatic bit core_reset_possible_in_ring();
    return !core_rst_n || ($realtime - core_rise_time) < 3.0 * ring_period + 8.0 * core_period;
  endfunction

  always @(negedge ring_rst_n)
    ring_resets++;

  always @(posedge ring_clk) begin
    ring_edge++;
    track_ring_reset();
    if (ring_checking)
      monitor_ring();
    ring_previous_in = '{ring_in_valid, ring_in_data};
    -> ring_sampled;
  end

  always @(negedge ring_clk) begin
    flit_t flit;
    if (ring_tx.size() != 0)
      flit = ring_tx.pop_front();
    else if (ring_background_percent != 0 && $urandom_range(99) < ring_background_percent)
      flit = '{1'b1, background_flit()};
    else
      flit = '{1'b0, {$urandom(), $urandom()}};
    ring_in_valid = flit.valid;
    ring_in_data = flit.data;
  end

  // flits the node must pass on: other nodes, and this node's replies and reserved kinds
  function automatic logic [RING_BITS-1:0] background_flit();
    logic [3:0] node;
    logic [2:0] kind;
    node = 4'($urandom());
    kind = 3'($urandom());
    if (node == ring_node_id && (kind == KIND_READ || kind == KIND_WRITE))
      kind = kind | 3'b100;
    return {node, kind, 13'($urandom()), 12'($urandom()), 32'($urandom())};
  endfunction

  task automatic track_ring_reset();
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges != 0)
        ring_last_low = ring_low_edges;
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
    end
    ring_reset_sure = ring_low_edges >= 5 || (ring_low_edges == 0 && ring_high_edges <= 4 && ring_last_low >= 5);
    ring_reset_near = ring_low_edges != 0 || ring_high_edges <= 8;
    if (ring_low_edges == 5) begin
      ring_checking = 1'b1;
      ring_flush();
    end
  endtask

  task automatic ring_flush();
    ring_flushes++;
    if (trace_ring)
      note($sformatf("ring reset flush, pending %0d request %h", ring_pending, ring_pending_request));
    ring_pending = 1'b0;
    ring_collecting = 1'b0;
  endtask

  task automatic monitor_ring();
    flit_t previous;
    previous = ring_previous_in;
    if (ring_reset_sure) begin
      if (ring_out_valid)
        fail("ring_out_valid high during ring reset");
      return;
    end
    // a core reset that the node has surely seen while the access is pending ends it with an error
    if (ring_pending) begin
      ring_pending_core_reset |= core_reset_possible_in_ring();
      if (core_fall_time > ring_accept_time - 3.0 * ring_period && $realtime - core_fall_time >= 3.0 * ring_period)
        ring_error_required = 1'b1;
    end

    if (previous.valid && !request_to_node(previous.data)) begin
      if (!ring_reset_near && (!ring_out_valid || ring_out_data != previous.data))
        fail($sformatf("flit %h not forwarded unchanged (out valid %0d data %h)", previous.data, ring_out_valid, ring_out_data));
      ring_forwarded++;
    end else if (previous.valid)
      request_outcome(previous.data);
    else if (ring_out_valid)
      ring_reply(ring_out_data);
    else if (ring_pending && !ring_pending_core_reset && !ring_reset_near && !ring_overdue_reported
             && $realtime - ring_accept_time > ((core_period <= 1.0 ? 8.0 : 20.0) + 0.5) * ring_period) begin
      ring_overdue_reported = 1'b1;
      fail($sformatf("no reply to the request %h in an empty slot %0.1f ns after it was accepted", ring_pending_request,
                     $realtime - ring_accept_time));
    end

    // values a read may return are gathered from the cycle the node takes the request
    if (ring_in_valid && request_to_node(ring_in_data) && !ring_pending) begin
      ring_requests_seen++;
      ring_collecting = ring_in_data[59:57] == KIND_READ;
      ring_collect_addr = ring_in_data[43:32];
      ring_allowed.delete();
      if (ring_collecting)
        add_allowed_values();
    end
  endtask

  function automatic bit reply_shape_ok(input logic [RING_BITS-1:0] reply, input logic [RING_BITS-1:0] request);
    return reply[63:60] == ring_node_id && reply[56:44] == '0 && reply[43:32] == request[43:32];
  endfunction

  task automatic request_outcome(input logic [RING_BITS-1:0] request);
    bit sure;
    bit possible;
    logic [2:0] kind;
    sure = core_reset_sure_in_ring();
    possible = core_reset_possible_in_ring();
    kind = ring_out_data[59:57];
    if (ring_reset_near) begin
      if (!ring_out_valid && !ring_pending) begin
        ring_pending = 1'b1;
        ring_pending_request = request;
        ring_accept_time = $realtime;
        ring_accept_flushes = core_flushes;
        ring_pending_core_reset = possible;
        ring_error_required = 1'b0;
        ring_overdue_reported = 1'b0;
        if (request[59:57] == KIND_WRITE)
          register_write_taken(request[43:32], request[31:0]);
      end
      ring_last_outcome = ring_out_valid ? (kind == KIND_BUSY ? OUTCOME_BUSY : OUTCOME_ERROR) : OUTCOME_ACCEPTED;
      ring_outcomes++;
      return;
    end
    if (!ring_out_valid) begin
      if (ring_pending)
        fail($sformatf("request %h taken while another access is pending (expected a busy reply)", request));
      if (sure)
        fail($sformatf("request %h taken while the core is in reset (expected an error reply)", request));
      ring_pending = 1'b1;
      ring_pending_request = request;
      ring_accept_time = $realtime;
      ring_accept_flushes = core_flushes;
      ring_pending_core_reset = possible;
      ring_error_required = 1'b0;
      ring_overdue_reported = 1'b0;
      ring_last_outcome = OUTCOME_ACCEPTED;
      if (request[59:57] == KIND_WRITE)
        register_write_taken(request[43:32], request[31:0]);
    end else begin
      if (!reply_shape_ok(ring_out_data, request) || ring_out_data[31:0] != 32'd0)
        fail($sformatf("request %h replaced by a malformed flit %h", request, ring_out_data));
      if (kind == KIND_BUSY) begin
        ring_busy_replies++;
        if (!ring_pending)
          fail($sformatf("busy reply to %h with no access pending", request));
        if (sure)
          fail($sformatf("busy reply to %h while the core is in reset (error comes first)", request));
        ring_last_outcome = OUTCOME_BUSY;
      end else if (kind == KIND_ERROR) begin
        ring_error_replies++;
        if (!possible)
          fail($sformatf("error reply to %h while the core is out of reset", request));
        ring_last_outcome = OUTCOME_ERROR;
      end else begin
        fail($sformatf("request %h replaced by a flit of kind %b", request, kind));
        ring_last_outcome = OUTCOME_ERROR;
      end
      if (!ring_pending)
        ring_collecting = 1'b0;
    end
    ring_outcomes++;
  endtask

  task automatic ring_reply(input logic [RING_BITS-1:0] reply);
    logic [2:0] kind;
    logic [RING_BITS-1:0] request;
    bit allowed;
    if (!ring_pending) begin
      if (!ring_reset_near)
        fail($sformatf("flit %h sent into an empty slot with no access pending", reply));
      return;
    end
    request = ring_pending_request;
    kind = reply[59:57];
    if (!reply_shape_ok(reply, request))
      fail($sformatf("reply %h does not carry this node, the request's address %h and zero reserved bits", reply,
                     request[43:32]));
    if (kind == KIND_ERROR) begin
      ring_error_replies++;
      if (!ring_pending_core_reset)
        fail($sformatf("error reply to the access %h with the core out of reset", request));
      if (reply[31:0] != 32'd0)
        fail("error reply with nonzero data");
      register_write_refused(request);
    end else if (ring_error_required) begin
      fail($sformatf("reply %h to an access pending through a core reset, expected an error reply", reply));
    end else if (request[59:57] == KIND_WRITE && kind == KIND_WRITE_REPLY) begin
      if (core_reset_sure_in_ring())
        fail("write reply sent while the core is in reset (the access must end with an error reply)");
      if (reply[31:0] != 32'd0)
        fail("write reply with nonzero data");
      // a core reset after the write took effect has cleared it again
      if (core_flushes == ring_accept_flushes)
        register_write_done(request[43:32], request[31:0]);
    end else if (request[59:57] == KIND_READ && kind == KIND_READ_REPLY) begin
      if (core_reset_sure_in_ring())
        fail("read reply sent while the core is in reset (the access must end with an error reply)");
      allowed = 1'b0;
      foreach (ring_allowed[index])
        if (ring_allowed[index] == reply[31:0])
          allowed = 1'b1;
      if (!allowed && ring_check_reads)
        fail($sformatf("register %h read %h, expected %s", request[43:32], reply[31:0], allowed_text()));
    end else
      fail($sformatf("reply of kind %b to the request %h", kind, request));
    if (trace_ring)
      note($sformatf("ring reply %h to request %h", reply, request));
    ring_reply_kind = kind;
    ring_reply_data = reply[31:0];
    ring_replies++;
    ring_pending = 1'b0;
    ring_collecting = 1'b0;
  endtask

  function automatic string allowed_text();
    string text;
    text = "";
    foreach (ring_allowed[index])
      if (index < 6)
        text = {text, $sformatf("%s%h", index == 0 ? "" : " or ", ring_allowed[index])};
    return text;
  endfunction

  // register model
  function automatic logic [31:0] counter_register(input logic [11:0] addr);
    int offset;
    int group;
    int device;
    if (addr < REG_DEVICE_ERRORS)
      return 32'd0;
    offset = int'(addr - REG_DEVICE_ERRORS);
    group = offset / 16;
    device = offset % 16;
    if (group >= SUBCHANNELS * ranks || device >= DEVICES)
      return 32'd0;
    return {16'd0, 16'(device_errors[group / ranks][group % ranks][device])};
  endfunction

  function automatic logic [31:0] model_register(input logic [11:0] addr, input logic [ADDR_BITS-1:0] position,
                                                 input int passes, input int cancels);
    logic [LOG_BITS-1:0] head;
    head = log_entries.size() != 0 ? log_entries[0] : '0;
    case (addr)
      REG_ID:                  return {24'h4e4543, 8'(ranks)};
      REG_CONTROL:             return {31'd0, mirror_enable};
      REG_START_LO:            return mirror_start[31:0];
      REG_START_HI:            return {30'd0, mirror_start[33:32]};
      REG_END_LO:              return mirror_end[31:0];
      REG_END_HI:              return {30'd0, mirror_end[33:32]};
      REG_INTERVAL:            return {16'd0, mirror_interval};
      REG_POSITION_LO:         return position[31:0];
      REG_POSITION_HI:         return {30'd0, position[33:32]};
      REG_SCRUB_STATUS:        return {cancels > 65535 ? 16'hffff : 16'(cancels), passes > 65535 ? 16'hffff : 16'(passes)};
      REG_LOG_STATUS:          return {16'(log_dropped_model), 10'd0, 6'(log_entries.size())};
      REG_LOG_HEAD_LO:         return head[31:0];
      REG_LOG_HEAD_HI:         return {18'd0, head[45:32]};
      REG_CORRECTED_LINES:     return 32'(corrected_total);
      REG_UNCORRECTABLE_LINES: return 32'(uncorrectable_total);
      REG_POISON_LINES:        return 32'(poison_total);
      default:                 return counter_register(addr);
    endcase
  endfunction

  task automatic add_allowed(input logic [31:0] value);
    foreach (ring_allowed[index])
      if (ring_allowed[index] == value)
        return;
    if (ring_allowed.size() < 512)
      ring_allowed.push_back(value);
  endtask

  // a scrub read in flight may or may not have moved the position and the pass count yet
  task automatic add_allowed_values();
    logic [11:0] addr;
    addr = ring_collect_addr;
    if (addr == REG_POSITION_LO || addr == REG_POSITION_HI || addr == REG_SCRUB_STATUS) begin
      for (int cancels = scrub_cancels_min; cancels <= scrub_cancels_max; cancels++) begin
        add_allowed(model_register(addr, scrub_walk_next, scrub_passes_model, cancels));
        if (scrub_request_pending)
          add_allowed(model_register(addr, scrub_pending_addr, scrub_passes_model - int'(scrub_pending_wrapped), cancels));
      end
    end else
      add_allowed(model_register(addr, scrub_walk_next, scrub_passes_model, scrub_cancels_min));
  endtask

  task automatic collect_register_values();
    if (ring_collecting)
      add_allowed_values();
  endtask

  // register side effects
  task automatic register_write_taken(input logic [11:0] addr, input logic [31:0] data);
    if (addr == REG_CONTROL && data[0] != mirror_enable) begin
      scrub_enable_state = 2;
      disabled_read_reported = 1'b0;
      last_scrub_raise = -1.0;
      if (data[0])
        scrub_walk_next = mirror_start;
    end
    if (addr == REG_INTERVAL)
      last_scrub_raise = -1.0;
  endtask

  task automatic register_write_refused(input logic [RING_BITS-1:0] request);
    if (request[59:57] == KIND_WRITE && request[43:32] == REG_CONTROL)
      scrub_enable_state = int'(mirror_enable);
  endtask

  task automatic register_write_done(input logic [11:0] addr, input logic [31:0] data);
    int offset;
    int group;
    int device;
    case (addr)
      REG_CONTROL: begin
        mirror_enable = data[0];
        scrub_enable_state = int'(data[0]);
      end
      REG_START_LO:            mirror_start[31:0] = data;
      REG_START_HI:            mirror_start[33:32] = data[1:0];
      REG_END_LO:              mirror_end[31:0] = data;
      REG_END_HI:              mirror_end[33:32] = data[1:0];
      REG_INTERVAL:            mirror_interval = data[15:0];
      REG_LOG_POP:             if (log_entries.size() != 0) void'(log_entries.pop_front());
      REG_LOG_DROPPED_CLEAR: begin
        log_dropped_model = 0;
        drop_flag = 1'b0;
      end
      REG_CORRECTED_LINES:     corrected_total = counter_clear_in_stream ? 1 : 0;
      REG_UNCORRECTABLE_LINES: uncorrectable_total = counter_clear_in_stream ? 1 : 0;
      REG_POISON_LINES:        poison_total = counter_clear_in_stream ? 1 : 0;
      default:
        if (addr >= REG_DEVICE_ERRORS) begin
          offset = int'(addr - REG_DEVICE_ERRORS);
          group = offset / 16;
          device = offset % 16;
          if (group < SUBCHANNELS * ranks && device < DEVICES)
            device_errors[group / ranks][group % ranks][device] = counter_clear_in_stream ? 1 : 0;
        end
    endcase
  endtask

  // ring master
  task automatic wait_ring_idle(input int limit_ns = 5000);
    realtime start;
    start = $realtime;
    while (ring_pending || ring_tx.size() != 0) begin
      @(ring_sampled);
      if ($realtime - start > limit_ns) begin
        fail("ring access still pending");
        return;
      end
    end
  endtask

  function automatic logic [RING_BITS-1:0] request_flit(input bit write, input logic [11:0] addr, input logic [31:0] data);
    return {ring_node_id, write ? KIND_WRITE : KIND_READ, 13'($urandom()), addr, write ? data : $urandom()};
  endfunction

  task automatic ring_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, output int outcome,
                               output logic [31:0] read_data, input bit retry_error);
    int outcomes_before;
    int replies_before;
    int flushes_before;
    realtime start;
    outcome = OUTCOME_NONE;
    read_data = '0;
    wait_ring_idle();
    while (!ring_rst_n || ring_high_edges < 9)
      @(ring_sampled);
    start = $realtime;
    forever begin
      outcomes_before = ring_outcomes;
      flushes_before = ring_resets;
      ring_tx.push_back('{1'b1, request_flit(write, addr, data)});
      while (ring_outcomes == outcomes_before && ring_resets == flushes_before) begin
        @(ring_sampled);
        if ($realtime - start > 20000.0) begin
          fail($sformatf("ring request to %h never answered", addr));
          outcome = OUTCOME_LOST;
          return;
        end
      end
      if (ring_resets != flushes_before) begin
        outcome = OUTCOME_LOST;
        return;
      end
      if (ring_last_outcome == OUTCOME_ACCEPTED) begin
        replies_before = ring_replies;
        while (ring_replies == replies_before && ring_resets == flushes_before) begin
          @(ring_sampled);
          if ($realtime - start > 20000.0) begin
            fail($sformatf("no reply to the ring access of %h", addr));
            outcome = OUTCOME_LOST;
            return;
          end
        end
        if (ring_resets != flushes_before)
          outcome = OUTCOME_LOST;
        else begin
          outcome = ring_reply_kind == KIND_ERROR ? OUTCOME_ERROR : OUTCOME_ACCEPTED;
          read_data = ring_reply_data;
        end
        return;
      end
      if (!(retry_error && ring_last_outcome == OUTCOME_ERROR)) begin
        outcome = ring_last_outcome;
        return;
      end
    end
  endtask

  // one process makes every ring access, so the access code is built once
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit          retry_error;
  } access_t;

  access_t     access_queue[$];
  int          access_posted = 0;
  int          access_done = 0;
  int          access_outcome_of [int];
  logic [31:0] access_value_of [int];
  event        access_posted_event;
  event        access_done_event;

  initial begin
    access_t request;
    int outcome;
    logic [31:0] value;
    forever begin
      while (access_queue.size() == 0)
        @(access_posted_event);
      request = access_queue.pop_front();
      ring_transfer(request.write, request.addr, request.data, outcome, value, request.retry_error);
      access_outcome_of[access_done] = outcome;
      access_value_of[access_done] = value;
      access_done++;
      -> access_done_event;
    end
  end

  task automatic ring_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output int outcome,
                             output logic [31:0] read_data, input bit retry_error = 1'b0);
    int ticket;
    ticket = access_posted;
    access_posted++;
    access_queue.push_back('{write, addr, data, retry_error});
    -> access_posted_event;
    while (access_done <= ticket)
      @(access_done_event);
    outcome = access_outcome_of[ticket];
    read_data = access_value_of[ticket];
    access_outcome_of.delete(ticket);
    access_value_of.delete(ticket);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int outcome;
    logic [31:0] read_data;
    ring_access(1'b1, addr, data, outcome, read_data);
    if (outcome != OUTCOME_ACCEPTED)
      fail($sformatf("register write of %h to %h ended with outcome %0d", data, addr, outcome));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int outcome;
    ring_access(1'b0, addr, 32'd0, outcome, value);
    if (outcome != OUTCOME_ACCEPTED)
      fail($sformatf("register read of %h ended with outcome %0d", addr, outcome));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask
