  // port modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_AT = 4;

  // what the bench's own decoder must find, as a cross-check of the bench and the signature
  localparam int INTENT_NONE = 0;
  localparam int INTENT_CORRECT = 1;
  localparam int INTENT_POISON = 2;
  localparam int INTENT_UNCORRECTABLE = 3;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
    bit                   poison;
    longint               not_before;
  } host_write_t;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] line;
    longint               accept_cycle;
  } expected_write_t;

  typedef struct {
    longint               due;
    logic [TAG_BITS-1:0]  tag;
    bit                   scrub;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] raw;
    int                   record_id;
    int                   intent;
    logic [DATA_BITS-1:0] expect_data;
    bit                   has_decode;
    decoded_t             decode;
  } return_t;

  typedef struct {
    logic [TAG_BITS-1:0]  tag;
    logic [DATA_BITS-1:0] data;
    bit                   poison;
    longint               return_cycle;
    longint               first_valid;
    bit                   empty_buffer;
    bit                   strict;
    longint               stall_mark;
  } expected_response_t;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    longint               issue_cycle;
    bit                   returned;
    longint               return_cycle;
    logic [1:0]           line_class;
    bit                   needs_writeback;
    logic [LINE_BITS-1:0] writeback_line;
    bit                   must_cancel;
    bit                   maybe_cancel;
    bit                   counted_cancel;
    bit                   written;
    longint               written_cycle;
    longint               host_after_return;
  } scrub_record_t;

  typedef struct {
    longint               due;
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           line_class;
    logic [3:0]           device;
    logic [3:0]           error_codewords;
    bit                   scrub;
  } line_event_t;

  typedef struct {
    int count;
    int first_device;
    int first_mode;
    int second_device;
    int second_mode;
  } fault_t;

  // core domain reset tracking, counted in sampled rising edges
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_last_low = 0;
  bit  core_reset_sure = 1'b1;
  bit  core_reset_near = 1'b1;
  bit  core_checking = 1'b0;
  int  core_flushes = 0;

  // host write side
  host_write_t     host_writes[$];
  host_write_t     host_current;
  bit              host_presenting = 1'b0;
  int              host_gap_percent = 0;
  bit              host_write_pause = 1'b0;
  longint          host_accepts = 0;
  expected_write_t expected_writes[$];
  longint          dram_writes = 0;
  longint          writeback_writes = 0;
  longint          last_writeback_cycle = -100;
  longint          ready_low_edges = 0;
  longint          write_rise_cycle = -1;
  logic [ADDR_BITS-1:0] write_rise_addr = '0;

  // DRAM memory and faults
  logic [LINE_BITS-1:0] memory [logic [ADDR_BITS-1:0]];
  fault_t               faults [logic [ADDR_BITS-1:0]];

  // read returns
  return_t         host_returns[$];
  return_t         scrub_returns[$];
  return_t         presented_return;
  bit              return_presented = 1'b0;
  bit              host_return_hold = 1'b0;
  bit              stale_returns_in_reset = 1'b0;
  int              credits = READ_CREDITS;
  int              credits_freed = 0;
  int              credits_returned = 0;
  int              credit_wait = 0;
  longint          scrub_credit_frees[$];
  bit              host_accept_now = 1'b0;
  logic [TAG_BITS-1:0] next_tag = 16'h0100;
  longint          returns_seen = 0;
  int              scrub_latency_min = 4;
  int              scrub_latency_max = 12;

  // responses
  expected_response_t expected_responses[$];
  int              rsp_ready_mode = READY_ALWAYS;
  int              rsp_stall_percent = 0;
  longint          rsp_stall_count = 0;
  bit              rsp_stream_clean = 1'b0;
  int              rsp_ready_streak = 0;
  int              max_empty_latency = -1;
  longint          responses_accepted = 0;
  bit              overdue_reported = 1'b0;

  // DRAM write and scrub request ports
  int              dram_wr_ready_mode = READY_ALWAYS;
  int              dram_wr_stall_percent = 0;
  int              dram_wr_ready_streak = 0;
  int              scrub_ready_mode = READY_ALWAYS;
  int              scrub_stall_percent = 0;
  longint          scrub_accept_cycle = -1;

  // scrubber model
  scrub_record_t   scrub_records [int];
  int              next_record_id = 0;
  int              snapshot_ids[$];
  int              scrub_enable_state = 0;
  logic [ADDR_BITS-1:0] scrub_walk_next = '0;
  int              scrub_passes_model = 0;
  int              scrub_cancels_min = 0;
  int              scrub_cancels_max = 0;
  bit              scrub_request_pending = 1'b0;
  logic [ADDR_BITS-1:0] scrub_pending_addr = '0;
  bit              scrub_pending_wrapped = 1'b0;
  realtime         last_scrub_raise = -1.0;
  realtime         last_ref_edge = 0.0;
  realtime         scrub_raise_times[$];
  bit              pacing_check = 1'b0;
  bit              disabled_read_reported = 1'b0;
  longint          scrub_raises = 0;
  longint          scrub_issues = 0;
  longint          scrub_line_repeats = 0;
  longint          ref_edges = 0;

  // configuration mirrors
  logic                 mirror_enable = 1'b0;
  logic [ADDR_BITS-1:0] mirror_start = '0;
  logic [ADDR_BITS-1:0] mirror_end = '0;
  logic [15:0]          mirror_interval = '0;

  // log and counter model
  int unsigned          device_errors [0:1][0:15][0:9];
  longint               corrected_total = 0;
  longint               uncorrectable_total = 0;
  longint               poison_total = 0;
  logic [LOG_BITS-1:0]  log_entries[$];
  int                   log_dropped_model = 0;
  bit                   drop_flag = 1'b0;
  line_event_t          line_events[$];
  bit                   counter_clear_in_stream = 1'b0;

  // measurement window
  bit                   window_on = 1'b0;
  longint               window_writes_in = 0;
  longint               window_writes_out = 0;
  longint               window_returns = 0;
  longint               window_responses = 0;

  // previous edge
  bit                   previous_wr_valid = 1'b0;
  bit                   previous_wr_ready = 1'b0;
  logic [ADDR_BITS-1:0] previous_wr_addr = '0;
  logic [LINE_BITS-1:0] previous_wr_data = '0;
  bit                   previous_rsp_valid = 1'b0;
  bit                   previous_rsp_ready = 1'b0;
  logic [TAG_BITS-1:0]  previous_rsp_tag = '0;
  logic [DATA_BITS-1:0] previous_rsp_data = '0;
  bit                   previous_rsp_poison = 1'b0;
  bit                   previous_scrub_valid = 1'b0;
  bit                   previous_scrub_ready = 1'b0;
  logic [ADDR_BITS-1:0] previous_scrub_addr = '0;

  bit trace_log = 1'b0;
  bit trace_scrub = 1'b0;

  event core_sampled;

  always @(posedge ref_clk) begin
    last_ref_edge = $realtime;
    ref_edges++;
  end

  // sampling edge
  always @(posedge core_clk) begin
    cycle++;
    track_core_reset();
    if (core_checking) begin
      check_reset_outputs();
      monitor_credit();
      monitor_response();
      monitor_host_write();
      monitor_scrub_port();
      monitor_dram_write();
      take_scrub_snapshots();
      monitor_return();
      process_line_events();
      account_credits();
      check_write_ready();
      collect_register_values();
    end
    remember_core_outputs();
    -> core_sampled;
  end

  // driving edge
  always @(negedge core_clk) begin
    drive_host_write();
    drive_response_ready();
    drive_dram_write_ready();
    drive_scrub_ready();
    drive_return();
  end

  task automatic track_core_reset();
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges != 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    core_reset_sure = core_low_edges >= 5 || (core_low_edges == 0 && core_high_edges <= 4 && core_last_low >= 5);
    core_reset_near = core_low_edges != 0 || core_high_edges <= 8;
    if (core_low_edges == 5) begin
      core_checking = 1'b1;
      core_flush();
    end
  endtask

  // the engine is reset, the controller drops what it owes and restarts at 64 credits
  task automatic core_flush();
    core_flushes++;
    expected_writes.delete();
    expected_responses.delete();
    host_returns.delete();
    scrub_returns.delete();
    scrub_records.delete();
    snapshot_ids.delete();
    line_events.delete();
    scrub_credit_frees.delete();
    return_presented = 1'b0;
    scrub_enable_state = 0;
    scrub_walk_next = '0;
    scrub_passes_model = 0;
    scrub_cancels_min = 0;
    scrub_cancels_max = 0;
    scrub_request_pending = 1'b0;
    last_scrub_raise = -1.0;
    mirror_enable = 1'b0;
    mirror_start = '0;
    mirror_end = '0;
    mirror_interval = '0;
    reset_log_model();
    overdue_reported = 1'b0;
  endtask

  task automatic reset_log_model();
    for (int sub = 0; sub < 2; sub++)
      for (int rank = 0; rank < 16; rank++)
        for (int device = 0; device < DEVICES; device++)
          device_errors[sub][rank][device] = 0;
    corrected_total = 0;
    uncorrectable_total = 0;
    poison_total = 0;
    log_entries.delete();
    log_dropped_model = 0;
    drop_flag = 1'b0;
  endtask

  task automatic check_reset_outputs();
    if (core_reset_sure) begin
      if (m2s_wr_ready)
        fail($sformatf("m2s_wr_ready high during core reset (edges low %0d high %0d last %0d)", core_low_edges, core_high_edges, core_last_low));
      if (s2m_rsp_valid)
        fail("s2m_rsp_valid high during core reset");
      if (dram_wr_valid)
        fail("dram_wr_valid high during core reset");
      if (dram_rd_credit)
        fail("dram_rd_credit high during core reset");
      if (dram_scrub_valid)
        fail("dram_scrub_valid high during core reset");
    end
    if (core_last_low >= 5 && core_high_edges == 8 && !m2s_wr_ready)
      fail("m2s_wr_ready still low four cycles after the core reset ended");
  endtask

  // credits: a pulse must follow a freed credit and never exceed what was freed
  task automatic monitor_credit();
    if (core_low_edges != 0) begin
      credits = READ_CREDITS;
      credits_freed = 0;
      credits_returned = 0;
      credit_wait = 0;
      scrub_credit_frees.delete();
      return;
    end
    if (dram_rd_credit) begin
      credits_returned++;
      credits++;
      if (credits > READ_CREDITS)
        fail("dram_rd_credit pulse would give the controller more than 64 credits");
      if (credits_returned > credits_freed)
        fail($sformatf("dram_rd_credit pulse number %0d with only %0d credits freed", credits_returned, credits_freed));
    end
    if (credits_freed > credits_returned && !dram_rd_credit) begin
      credit_wait++;
      if (credit_wait == 5)
        fail($sformatf("%0d freed credits not returned for five cycles", credits_freed - credits_returned));
    end else
      credit_wait = 0;
  endtask

  task automatic account_credits();
    if (core_low_edges == 0) begin
      if (host_accept_now)
        credits_freed++;
      while (scrub_credit_frees.size() != 0 && scrub_credit_frees[0] <= cycle) begin
        credits_freed++;
        void'(scrub_credit_frees.pop_front());
      end
    end
    host_accept_now = 1'b0;
  endtask

  function automatic string data_difference(input logic [DATA_BITS-1:0] got, input logic [DATA_BITS-1:0] expected);
    for (int byte_index = 0; byte_index < 64; byte_index++)
      if (got[8*byte_index +: 8] != expected[8*byte_index +: 8])
        return $sformatf("byte %0d is %h, expected %h", byte_index, got[8*byte_index +: 8], expected[8*byte_index +: 8]);
    return "no difference";
  endfunction

  task automatic monitor_response();
    expected_response_t head;
    longint latency;
    if (!core_reset_near && previous_rsp_valid && !previous_rsp_ready) begin
      if (!s2m_rsp_valid)
        fail("s2m_rsp_valid dropped before s2m_rsp_ready");
      else if (s2m_rsp_tag != previous_rsp_tag || s2m_rsp_data != previous_rsp_data || s2m_rsp_poison != previous_rsp_poison)
        fail("s2m response changed while waiting for s2m_rsp_ready");
    end
    if (!s2m_rsp_ready) begin
      rsp_stall_count++;
      rsp_stream_clean = 1'b0;
      rsp_ready_streak = 0;
    end else
      rsp_ready_streak++;

    if (s2m_rsp_valid && !core_reset_sure) begin
      if (expected_responses.size() == 0) begin
        if (core_low_edges == 0)
          fail($sformatf("s2m response with tag %h and no read return outstanding", s2m_rsp_tag));
      end else begin
        if (expected_responses[0].first_valid < 0) begin
          expected_responses[0].first_valid = cycle;
          latency = cycle - expected_responses[0].return_cycle;
          if (latency < 5)
            fail($sformatf("response with tag %h valid %0d cycles after its return, the read path takes 5",
                           expected_responses[0].tag, latency));
          if (expected_responses[0].empty_buffer && !core_reset_near) begin
            if (latency > max_empty_latency)
              max_empty_latency = int'(latency);
            if (latency != 5)
              fail($sformatf("return into an empty buffer answered after %0d cycles, expected 5", latency));
          end else if (expected_responses[0].strict && expected_responses[0].stall_mark == rsp_stall_count && latency != 5)
            fail($sformatf("with the host always ready a response came %0d cycles after its return, expected 5", latency));
        end
        if (s2m_rsp_ready) begin
          head = expected_responses.pop_front();
          responses_accepted++;
          host_accept_now = 1'b1;
          if (window_on)
            window_responses++;
          if (s2m_rsp_tag != head.tag)
            fail($sformatf("response tag %h, expected %h (responses leave in return order)", s2m_rsp_tag, head.tag));
          else if (s2m_rsp_poison != head.poison)
            fail($sformatf("response tag %h poison %0d, expected %0d", head.tag, s2m_rsp_poison, head.poison));
          else if (s2m_rsp_data != head.data)
            fail($sformatf("response tag %h data: %s", head.tag, data_difference(s2m_rsp_data, head.data)));
        end
      end
    end
    if (!s2m_rsp_valid && s2m_rsp_ready && previous_rsp_ready && !core_reset_near && expected_responses.size() != 0
        && expected_responses[0].return_cycle + 7 <= cycle)
      fail($sformatf("no response in a cycle with s2m_rsp_ready high although tag %h returned %0d cycles ago",
                     expected_responses[0].tag, cycle - expected_responses[0].return_cycle));
    if (expected_responses.size() == 0 && s2m_rsp_ready)
      rsp_stream_clean = 1'b1;
    if (expected_responses.size() != 0 && !overdue_reported && !core_reset_near && rsp_ready_streak > 80
        && cycle > expected_responses[0].return_cycle + 80) begin
      overdue_reported = 1'b1;
      fail($sformatf("response with tag %h overdue: returned at cycle %0d, host ready for 80 cycles",
                     expected_responses[0].tag, expected_responses[0].return_cycle));
    end
  endtask

  task automatic monitor_host_write();
    if (m2s_wr_valid && m2s_wr_ready) begin
      host_presenting = 1'b0;
      host_accepts++;
      if (window_on)
        window_writes_in++;
      if (expected_writes.size() == 0 && !dram_wr_valid && !writeback_possible() && !core_reset_near) begin
        write_rise_cycle = cycle + 3;
        write_rise_addr = m2s_wr_addr;
      end
      expected_writes.push_back('{m2s_wr_addr, encode_line(m2s_wr_data, m2s_wr_poison), cycle});
      foreach (scrub_records[id])
        if (scrub_records[id].addr == m2s_wr_addr && scrub_records[id].returned && scrub_records[id].host_after_return < 0)
          scrub_records[id].host_after_return = cycle;
    end
    if (!m2s_wr_ready)
      ready_low_edges++;
    if (!core_reset_near && expected_writes.size() > 8)
      fail($sformatf("%0d host lines accepted and not yet written; W1, W2 and six FIFO entries hold eight", expected_writes.size()));
  endtask

  function automatic bit record_unfinished(input scrub_record_t record);
    if (!record.returned)
      return 1'b1;
    return record.needs_writeback && !record.written && !record.must_cancel && !record.maybe_cancel;
  endfunction

  task automatic check_write_ready();
    bit scrub_quiet;
    dram_wr_ready_streak = dram_wr_ready ? dram_wr_ready_streak + 1 : 0;
    scrub_quiet = scrub_enable_state == 0 && !scrub_request_pending && cycle > last_writeback_cycle + 8;
    foreach (scrub_records[id])
      if (record_unfinished(scrub_records[id]))
        scrub_quiet = 1'b0;
    if (!core_reset_near && core_high_edges > 16 && dram_wr_ready_streak >= 16 && scrub_quiet && !m2s_wr_ready)
      fail("m2s_wr_ready low with the write path drained and no scrub write-back pending");
  endtask

  task automatic monitor_scrub_port();
    bit raised;
    if (!core_reset_near && previous_scrub_valid && !previous_scrub_ready) begin
      if (!dram_scrub_valid)
        fail("dram_scrub_valid dropped before dram_scrub_ready");
      else if (dram_scrub_addr != previous_scrub_addr)
        fail("dram_scrub_addr changed while waiting for dram_scrub_ready");
    end
    raised = dram_scrub_valid && (!previous_scrub_valid || previous_scrub_ready);
    if (trace_scrub && (raised || (dram_scrub_valid && dram_scrub_ready)))
      note($sformatf("scrub port: %s %h", raised ? "raised" : "accepted", dram_scrub_addr));
    if (trace_scrub && dram_scrub_valid && dram_scrub_ready && raised)
      note("scrub port: accepted in the same cycle");
    if (raised && !core_reset_sure)
      scrub_raised(dram_scrub_addr);
    if (dram_scrub_valid && dram_scrub_ready && !core_reset_sure)
      scrub_handshake(dram_scrub_addr);
  endtask

  task automatic scrub_raised(input logic [ADDR_BITS-1:0] addr);
    realtime now;
    realtime gap;
    int interval;
    scrub_raises++;
    if (scrub_enable_state == 0 && !disabled_read_reported) begin
      disabled_read_reported = 1'b1;
      fail($sformatf("scrub read of %h requested while scrub_enable is clear", addr));
    end
    if (addr != scrub_walk_next) begin
      if (scrub_enable_state != 0)
        fail($sformatf("scrub read of %h, the walk expects %h", addr, scrub_walk_next));
      scrub_walk_next = addr;
    end
    scrub_request_pending = 1'b1;
    scrub_pending_addr = scrub_walk_next;
    scrub_pending_wrapped = scrub_walk_next >= mirror_end;
    if (scrub_walk_next >= mirror_end) begin
      scrub_walk_next = mirror_start;
      scrub_passes_model++;
    end else
      scrub_walk_next = scrub_walk_next + 1;

    now = $realtime;
    interval = mirror_interval == 0 ? 1 : int'(mirror_interval);
    if (pacing_check && now - last_ref_edge > 10.0 * core_period + 0.01)
      fail($sformatf("scrub read raised %0.1f ns after the last ref_clk edge, more than ten core_clk cycles",
                     now - last_ref_edge));
    if (pacing_check && last_scrub_raise >= 0.0) begin
      gap = now - last_scrub_raise;
      if (gap < interval * ref_period - 10.0 * core_period - 0.01)
        fail($sformatf("scrub reads %0.1f ns apart with an interval of %0d ref_clk ticks", gap, interval));
    end
    last_scrub_raise = now;
    scrub_raise_times.push_back(now);
  endtask

  task automatic scrub_handshake(input logic [ADDR_BITS-1:0] addr);
    int outstanding;
    scrub_record_t record;
    outstanding = 0;
    scrub_request_pending = 1'b0;
    scrub_issues++;
    foreach (scrub_records[id]) begin
      if (!scrub_records[id].returned)
        outstanding++;
      if (!scrub_records[id].returned && scrub_records[id].addr == addr)
        scrub_line_repeats++;
    end
    if (outstanding >= 2)
      fail($sformatf("scrub read of %h issued with two reads outstanding", addr));
    record.addr = addr;
    record.issue_cycle = cycle;
    record.returned = 1'b0;
    record.return_cycle = -1;
    record.line_class = CLASS_CLEAN;
    record.needs_writeback = 1'b0;
    record.writeback_line = '0;
    record.must_cancel = 1'b0;
    record.maybe_cancel = 1'b0;
    record.counted_cancel = 1'b0;
    record.written = 1'b0;
    record.written_cycle = -1;
    record.host_after_return = -1;
    scrub_records[next_record_id] = record;
    snapshot_ids.push_back(next_record_id);
    next_record_id++;
  endtask

  function automatic logic [LINE_BITS-1:0] read_line(input logic [ADDR_BITS-1:0] addr);
    logic [LINE_BITS-1:0] line;
    // an associative read inside ?: would create the entry in Verilator
    if (memory.exists(addr))
      line = memory[addr];
    else
      line = encode_line(default_data(addr), 1'b0);
    if (faults.exists(addr)) begin
      if (faults[addr].count >= 1)
        line = fail_device(line, faults[addr].first_device, faults[addr].first_mode);
      if (faults[addr].count >= 2)
        line = fail_device(line, faults[addr].second_device, faults[addr].second_mode);
    end
    return line;
  endfunction

  task automatic take_scrub_snapshots();
    return_t item;
    while (snapshot_ids.size() != 0) begin
      item.record_id = snapshot_ids.pop_front();
      item.due = cycle + $urandom_range(scrub_latency_max, scrub_latency_min);
      item.tag = 16'($urandom());
      item.scrub = 1'b1;
      item.addr = scrub_records[item.record_id].addr;
      item.raw = read_line(item.addr);
      item.intent = INTENT_NONE;
      item.expect_data = '0;
      item.has_decode = 1'b0;
      scrub_returns.push_back(item);
    end
  endtask

  // only dropped write-backs count; a write-back that was in the path at the read may or may not cancel it
  task automatic count_cancel(input int id);
    if (scrub_records[id].counted_cancel || !scrub_records[id].returned || !scrub_records[id].needs_writeback)
      return;
    if (scrub_records[id].must_cancel || scrub_records[id].maybe_cancel) begin
      scrub_records[id].counted_cancel = 1'b1;
      scrub_cancels_max++;
      if (scrub_records[id].must_cancel)
        scrub_cancels_min++;
    end
  endtask

  function automatic bit writeback_possible();
    foreach (scrub_records[id])
      if (scrub_records[id].returned && scrub_records[id].needs_writeback && !scrub_records[id].written)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic monitor_dram_write();
    if (cycle == write_rise_cycle && !core_reset_near && (!dram_wr_valid || dram_wr_addr != write_rise_addr))
      fail($sformatf("host line %h into an empty write path not on dram_wr_ three cycles after its transfer", write_rise_addr));
    if (!core_reset_near && previous_wr_valid && !previous_wr_ready) begin
      if (!dram_wr_valid)
        fail("dram_wr_valid dropped before dram_wr_ready");
      else if (dram_wr_addr != previous_wr_addr || dram_wr_data != previous_wr_data)
        fail("dram_wr_addr or dram_wr_data changed while waiting for dram_wr_ready");
    end
    if (dram_wr_valid && !core_reset_near && expected_writes.size() == 0 && !writeback_possible())
      fail($sformatf("dram_wr_valid high for line %h with no host line or scrub write-back pending", dram_wr_addr));
    if (dram_wr_valid && dram_wr_ready && !core_reset_sure)
      dram_write_seen(dram_wr_addr, dram_wr_data);
  endtask

  task automatic dram_write_seen(input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] line);
    int found;
    bit blocked;
    memory[addr] = line;
    dram_writes++;
    if (window_on)
      window_writes_out++;

    if (expected_writes.size() != 0 && expected_writes[0].addr == addr && expected_writes[0].line == line) begin
      void'(expected_writes.pop_front());
      foreach (scrub_records[id])
        if (scrub_records[id].addr == addr && !scrub_records[id].written && !scrub_records[id].must_cancel) begin
          scrub_records[id].must_cancel = 1'b1;
          count_cancel(id);
        end
      return;
    end

    // scrub write-backs leave oldest first
    found = -1;
    blocked = 1'b0;
    foreach (scrub_records[id]) begin
      if (found < 0 && !blocked && scrub_records[id].returned && scrub_records[id].needs_writeback
          && !scrub_records[id].written && !scrub_records[id].must_cancel) begin
        if (scrub_records[id].addr == addr && scrub_records[id].writeback_line == line)
          found = id;
        else if (!scrub_records[id].maybe_cancel)
          blocked = 1'b1;
      end
    end
    if (found >= 0) begin
      scrub_records[found].written = 1'b1;
      scrub_records[found].written_cycle = cycle;
      writeback_writes++;
      last_writeback_cycle = cycle;
      foreach (scrub_records[id])
        if (id != found && scrub_records[id].addr == addr && !scrub_records[id].written && !scrub_records[id].must_cancel) begin
          scrub_records[id].maybe_cancel = 1'b1;
          count_cancel(id);
        end
      return;
    end

    foreach (scrub_records[id])
      if (scrub_records[id].addr == addr && scrub_records[id].must_cancel && scrub_records[id].needs_writeback
          && scrub_records[id].writeback_line == line) begin
        fail($sformatf("stale scrub write-back of line %h (read issued at cycle %0d) written after a newer host write",
                       addr, scrub_records[id].issue_cycle));
        return;
      end
    if (expected_writes.size() != 0 && expected_writes[0].addr == addr) begin
      fail($sformatf("DRAM write of line %h has the wrong data (host line accepted at cycle %0d)", addr,
                     expected_writes[0].accept_cycle));
      void'(expected_writes.pop_front());
    end else if (expected_writes.size() != 0)
      fail($sformatf("unexpected DRAM write of line %h; the next host line is %h, accepted at cycle %0d", addr,
                     expected_writes[0].addr, expected_writes[0].accept_cycle));
    else
      fail($sformatf("unexpected DRAM write of line %h with no host line or scrub write-back pending", addr));
  endtask

  task automatic monitor_return();
    return_t item;
    if (!return_presented)
      return;
    return_presented = 1'b0;
    item = presented_return;
    line_returned(item);
  endtask

  task automatic line_returned(input return_t item);
    decoded_t decoded;
    decoded = item.has_decode ? item.decode : decode_line(item.raw);
    check_intent(item, decoded);
    returns_seen++;
    if (window_on)
      window_returns++;
    if (!item.scrub)
      expected_responses.push_back('{item.tag, decoded.data, decoded.poison, cycle, -1,
                                     expected_responses.size() == 0 && !core_reset_near, rsp_stream_clean, rsp_stall_count});
    else begin
      if (scrub_records.exists(item.record_id)) begin
        scrub_records[item.record_id].returned = 1'b1;
        scrub_records[item.record_id].return_cycle = cycle;
        scrub_records[item.record_id].line_class = decoded.line_class;
        scrub_records[item.record_id].needs_writeback = decoded.line_class == CLASS_CORRECTED
                                                        || decoded.line_class == CLASS_UNCORRECTABLE;
        scrub_records[item.record_id].writeback_line = encode_line(decoded.data, decoded.line_class == CLASS_UNCORRECTABLE);
        count_cancel(item.record_id);
      end
      scrub_credit_frees.push_back(cycle + 4);
    end
    line_events.push_back('{cycle + 4, item.addr, decoded.line_class, decoded.device, decoded.error_codewords, item.scrub});
  endtask

  task automatic check_intent(input return_t item, input decoded_t decoded);
    case (item.intent)
      INTENT_CORRECT:
        if (decoded.poison || decoded.data != item.expect_data)
          fail($sformatf("bench decoder: line %h with one failed device decodes as %s (%0d codewords), not corrected", item.addr,
                         class_name(decoded.line_class), decoded.error_codewords));
      INTENT_POISON:
        if (decoded.line_class != CLASS_POISON)
          fail($sformatf("bench decoder: poisoned line %h with one failed device decodes as %s", item.addr,
                         class_name(decoded.line_class)));
      INTENT_UNCORRECTABLE:
        if (decoded.line_class != CLASS_UNCORRECTABLE)
          fail($sformatf("bench decoder: line %h decodes as %s, expected uncorrectable", item.addr,
                         class_name(decoded.line_class)));
      default: ;
    endcase
  endtask

  task automatic process_line_events();
    while (line_events.size() != 0 && line_events[0].due <= cycle)
      log_model_line(line_events.pop_front());
  endtask

  task automatic log_model_line(input line_event_t line);
    int sub;
    int rank;
    bit counted;
    bit store;
    bit drop;
    sub = int'(line.addr[SUBCHANNEL_BIT]);
    rank = int'(line.addr[ADDR_BITS-1:RANK_LSB]);
    counted = rank < ranks;
    store = 1'b0;
    drop = 1'b0;
    case (line.line_class)
      CLASS_CORRECTED: begin
        if (!counted || device_errors[sub][rank][line.device] == 0) begin
          if (log_entries.size() < LOG_CORRECTED_LIMIT)
            store = 1'b1;
          else
            drop = 1'b1;
        end
        if (counted && device_errors[sub][rank][line.device] != 32'hffff)
          device_errors[sub][rank][line.device]++;
        if (corrected_total != 64'hffffffff)
          corrected_total++;
      end
      CLASS_UNCORRECTABLE: begin
        if (log_entries.size() < LOG_ENTRIES)
          store = 1'b1;
        else
          drop = 1'b1;
        if (uncorrectable_total != 64'hffffffff)
          uncorrectable_total++;
      end
      CLASS_POISON:
        if (poison_total != 64'hffffffff)
          poison_total++;
      default: ;
    endcase
    if (store) begin
      log_entries.push_back({line.addr, line.line_class, line.scrub, line.device, line.error_codewords, drop_flag});
      drop_flag = 1'b0;
    end
    if (trace_log && (store || drop))
      note($sformatf("log model: line %h %s device %0d %s, %0d entries, %0d dropped", line.addr, class_name(line.line_class),
                     line.device, store ? "stored" : "dropped", log_entries.size(), log_dropped_model + int'(drop)));
    if (drop) begin
      if (log_dropped_model != 65535)
        log_dropped_model++;
      drop_flag = 1'b1;
    end
  endtask

  task automatic remember_core_outputs();
    previous_wr_valid = dram_wr_valid;
    previous_wr_ready = dram_wr_ready;
    previous_wr_addr = dram_wr_addr;
    previous_wr_data = dram_wr_data;
    previous_rsp_valid = s2m_rsp_valid;
    previous_rsp_ready = s2m_rsp_ready;
    previous_rsp_tag = s2m_rsp_tag;
    previous_rsp_data = s2m_rsp_data;
    previous_rsp_poison = s2m_rsp_poison;
    previous_scrub_valid = dram_scrub_valid;
    previous_scrub_ready = dram_scrub_ready;
    previous_scrub_addr = dram_scrub_addr;
  endtask

  function automatic bit ready_from_mode(input int mode, input int stall_percent);
    case (mode)
      READY_ALWAYS:    return 1'b1;
      READY_NEVER:     return 1'b0;
      READY_RANDOM:    return $urandom_range(99) >= stall_percent;
      READY_ALTERNATE: return cycle[0];
      default:         return 1'b0;
    endcase
  endfunction

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < 20; word++)
      line[32*word +: 32] = $urandom();
    return line;
  endfunction

  task automatic drive_host_write();
    if (!host_presenting && !host_write_pause && host_writes.size() != 0 && host_writes[0].not_before <= cycle + 1
        && (host_gap_percent == 0 || $urandom_range(99) >= host_gap_percent)) begin
      host_current = host_writes.pop_front();
      host_presenting = 1'b1;
    end
    if (host_presenting) begin
      m2s_wr_valid = 1'b1;
      m2s_wr_addr = host_current.addr;
      m2s_wr_data = host_current.data;
      m2s_wr_poison = host_current.poison;
    end else begin
      m2s_wr_valid = 1'b0;
      m2s_wr_addr = {$urandom(), $urandom()};
      m2s_wr_data = random_data();
      m2s_wr_poison = 1'($urandom());
    end
  endtask

  task automatic drive_response_ready();
    s2m_rsp_ready = ready_from_mode(rsp_ready_mode, rsp_stall_percent);
  endtask

  task automatic drive_dram_write_ready();
    dram_wr_ready = ready_from_mode(dram_wr_ready_mode, dram_wr_stall_percent);
  endtask

  task automatic drive_scrub_ready();
    if (scrub_ready_mode == READY_AT)
      dram_scrub_ready = cycle + 1 == scrub_accept_cycle;
    else
      dram_scrub_ready = ready_from_mode(scrub_ready_mode, scrub_stall_percent);
  endtask

  // no return while core_rst_n is low or in the eight cycles after it rises
  task automatic drive_return();
    bit take_scrub;
    bit take_host;
    return_t item;
    return_presented = 1'b0;
    if (core_rst_n && core_high_edges >= 8 && credits > 0) begin
      take_scrub = scrub_returns.size() != 0 && scrub_returns[0].due <= cycle + 1;
      take_host = !take_scrub && !host_return_hold && host_returns.size() != 0 && host_returns[0].due <= cycle + 1;
      if (take_scrub)
        item = scrub_returns.pop_front();
      else if (take_host)
        item = host_returns.pop_front();
      if (take_scrub || take_host) begin
        credits--;
        presented_return = item;
        return_presented = 1'b1;
        dram_rd_valid = 1'b1;
        dram_rd_tag = item.tag;
        dram_rd_scrub = item.scrub;
        dram_rd_addr = item.addr;
        dram_rd_data = item.raw;
      end
    end
    if (!return_presented) begin
      dram_rd_valid = stale_returns_in_reset && ((!core_rst_n && core_low_edges >= 4)
                                                 || (core_rst_n && core_last_low >= 5 && core_high_edges <= 2));
      dram_rd_tag = 16'($urandom());
      dram_rd_scrub = 1'($urandom());
      dram_rd_addr = {$urandom(), $urandom()};
      dram_rd_data = random_line();
    end
  endtask

  // test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic host_write(input logic [ADDR_BITS-1:0] addr, input logic [DATA_BITS-1:0] data, input bit poison = 1'b0,
                            input longint not_before = 0);
    host_writes.push_back('{addr, data, poison, not_before});
  endtask

  task automatic push_host_return(input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] raw, input longint due,
                                  input int intent = INTENT_NONE, input logic [DATA_BITS-1:0] expect_data = '0);
    return_t item;
    item.due = due;
    item.tag = next_tag;
    next_tag = next_tag + 16'd1;
    item.scrub = 1'b0;
    item.addr = addr;
    item.raw = raw;
    item.record_id = -1;
    item.intent = intent;
    item.expect_data = expect_data;
    item.has_decode = 1'b0;
    host_returns.push_back(item);
  endtask

  task automatic host_read(input logic [ADDR_BITS-1:0] addr, input int latency = 0, input int intent = INTENT_NONE,
                           input logic [DATA_BITS-1:0] expect_data = '0);
    push_host_return(addr, read_line(addr), cycle + latency, intent, expect_data);
  endtask

  task automatic set_fault(input logic [ADDR_BITS-1:0] addr, input int device, input int mode);
    faults[addr] = '{1, device, mode, 0, 0};
  endtask

  task automatic set_two_faults(input logic [ADDR_BITS-1:0] addr, input int first_device, input int first_mode,
                                input int second_device, input int second_mode);
    faults[addr] = '{2, first_device, first_mode, second_device, second_mode};
  endtask

  task automatic clear_faults();
    faults.delete();
  endtask

  function automatic bit core_quiet();
    if (host_writes.size() != 0 || host_presenting || expected_writes.size() != 0)
      return 1'b0;
    if (host_returns.size() != 0 || scrub_returns.size() != 0 || return_presented || expected_responses.size() != 0)
      return 1'b0;
    if (line_events.size() != 0 || snapshot_ids.size() != 0 || scrub_request_pending)
      return 1'b0;
    if (credits != READ_CREDITS || credits_freed != credits_returned)
      return 1'b0;
    foreach (scrub_records[id])
      if (record_unfinished(scrub_records[id]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit = 20000, input string what = "traffic");
    int waited;
    waited = 0;
    while (!core_quiet()) begin
      @(core_sampled);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s did not finish in %0d cycles: %0d host lines to send, %0d to write, %0d returns queued, %0d responses due, credits %0d",
                       what, limit, host_writes.size() + host_presenting, expected_writes.size(),
                       host_returns.size() + scrub_returns.size(), expected_responses.size(), credits));
        return;
      end
    end
    wait_cycles(4);
    prune_records();
  endtask

  task automatic prune_records(input int age = 3000);
    int stale[$];
    foreach (scrub_records[id])
      if (!record_unfinished(scrub_records[id]) && scrub_records[id].issue_cycle + age < cycle)
        stale.push_back(id);
    foreach (stale[index])
      scrub_records.delete(stale[index]);
  endtask

  task automatic check_writebacks_done();
    foreach (scrub_records[id])
      if (record_unfinished(scrub_records[id]))
        fail($sformatf("scrub read of %h at cycle %0d: write-back never written and not cancelled",
                       scrub_records[id].addr, scrub_records[id].issue_cycle));
  endtask
