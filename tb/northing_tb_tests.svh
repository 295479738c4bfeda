  // line address: rank in 33:30, subchannel in bit 0
  function automatic logic [ADDR_BITS-1:0] line_address(input int sub, input int rank, input int index);
    return {4'(rank), 29'(index), 1'(sub)};
  endfunction

  function automatic logic [11:0] counter_address(input int sub, input int rank, input int device);
    return REG_DEVICE_ERRORS + 12'(16 * (sub * ranks + rank) + device);
  endfunction

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(core_sampled);
  endtask

  // resets start a quarter period after a rising edge, so exactly the stated number of edges see them
  task automatic core_reset_pulse(input int edges = 32);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(edges * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int edges = 8);
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    #(edges * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic ref_reset_pulse(input int edges = 8);
    @(posedge ref_clk);
    #(ref_period / 4.0);
    ref_rst_n = 1'b0;
    #(edges * ref_period);
    ref_rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_over();
    while (!core_rst_n || core_high_edges < 12 || core_reset_possible_in_ring())
      @(core_sampled);
  endtask

  task automatic wait_ring_reset_over();
    while (!ring_rst_n || ring_high_edges < 6)
      @(ring_sampled);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #(10.0 * ref_period);
    ref_rst_n = 1'b1;
    #(2.0 * ring_period + 1.3);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    #(4.0 * ring_period);
    wait_core_reset_over();
    wait_ring_reset_over();
  endtask

  // the design's size comes from ID[7:0]
  task automatic read_ranks();
    logic [31:0] value;
    ring_check_reads = 1'b0;
    reg_read(REG_ID, value);
    ring_check_reads = 1'b1;
    if (value[31:8] != 24'h4e4543 || value[7:0] < 4 || value[7:0] > 12)
      fail($sformatf("ID reads %h, expected 4e4543 and RANKS of 4 to 12", value));
    else
      ranks = int'(value[7:0]);
  endtask

  task automatic scrub_configure(input logic [ADDR_BITS-1:0] start, input logic [ADDR_BITS-1:0] last, input int interval);
    reg_write(REG_START_LO, start[31:0]);
    reg_write(REG_START_HI, {30'd0, start[33:32]});
    reg_write(REG_END_LO, last[31:0]);
    reg_write(REG_END_HI, {30'd0, last[33:32]});
    reg_write(REG_INTERVAL, 32'(interval));
  endtask

  task automatic scrub_on();
    reg_write(REG_CONTROL, 32'd1);
  endtask

  task automatic scrub_off();
    reg_write(REG_CONTROL, 32'd0);
  endtask

  task automatic store_line(input logic [ADDR_BITS-1:0] addr, input logic [DATA_BITS-1:0] data, input bit poison = 1'b0);
    memory[addr] = encode_line(data, poison);
  endtask

  // log read-out through the registers, compared with the model entry by entry
  task automatic drain_log(input int limit = 32);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int count;
    reg_read(REG_LOG_STATUS, status);
    count = int'(status[5:0]);
    for (int entry = 0; entry < count && entry < limit; entry++) begin
      reg_read(REG_LOG_HEAD_LO, low);
      reg_read(REG_LOG_HEAD_HI, high);
      if (log_entries.size() != 0 && {high[13:0], low} != log_entries[0])
        fail($sformatf("log entry %0d is %h, expected %h", entry, {high[13:0], low}, log_entries[0]));
      reg_write(REG_LOG_POP, $urandom());
    end
    reg_check(REG_LOG_STATUS);
  endtask

  // empties the log without comparing, after a check that may have left the model behind
  task automatic flush_log_unchecked();
    logic [31:0] status;
    ring_check_reads = 1'b0;
    reg_read(REG_LOG_STATUS, status);
    for (int entry = 0; entry < int'(status[5:0]); entry++)
      reg_write(REG_LOG_POP, 0);
    log_entries.delete();
    ring_check_reads = 1'b1;
  endtask

  task automatic check_all_counters();
    for (int sub = 0; sub < SUBCHANNELS; sub++)
      for (int rank = 0; rank < ranks; rank++)
        for (int device = 0; device < 16; device++)
          reg_check(counter_address(sub, rank, device));
  endtask

  task automatic check_totals();
    reg_check(REG_CORRECTED_LINES);
    reg_check(REG_UNCORRECTABLE_LINES);
    reg_check(REG_POISON_LINES);
    reg_check(REG_LOG_STATUS);
  endtask

  task automatic check_idle_outputs(input int cycles);
    repeat (cycles) begin
      @(core_sampled);
      if (s2m_rsp_valid || dram_wr_valid || dram_scrub_valid || dram_rd_credit)
        fail("engine output active with no traffic");
      if (!m2s_wr_ready)
        fail("m2s_wr_ready low with no traffic");
    end
  endtask

  // workload
  task automatic test_workload();
    logic [ADDR_BITS-1:0] addresses[$];
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] raw;
    longint start;
    longint length;
    longint lowest;
    longint writebacks_before;
    longint low_before;
    longint accepts_before;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    real gbytes;

    for (int index = 0; index < 512; index++) begin
      addr = line_address(index % 2, (index / 2) % ranks, 16 + 3 * index);
      addresses.push_back(addr);
      host_write(addr, random_data(), index % 37 == 5);
    end
    wait_quiet();

    // one line each way in every cycle
    length = 2000;
    start = cycle;
    for (int index = 0; index < 2400; index++) begin
      host_write(line_address(index % 2, (index / 4) % ranks, 4096 + index), random_data(), index % 53 == 7);
      addr = addresses[$urandom_range(511)];
      raw = read_line(addr);
      if (index % 23 == 4)
        raw = fail_device(raw, $urandom_range(9), $urandom_range(3));
      push_host_return(addr, raw, start + 2 + index);
    end
    wait_until_cycle(start + 150);
    window_on = 1'b1;
    load_start = $realtime;
    wait_cycles(int'(length));
    window_on = 1'b0;
    load_end = $realtime;
    lowest = window_writes_in;
    if (window_writes_out < lowest)
      lowest = window_writes_out;
    if (window_returns < lowest)
      lowest = window_returns;
    if (window_responses < lowest)
      lowest = window_responses;
    if (window_writes_in != length || window_writes_out != length)
      fail($sformatf("write path moved %0d host lines and %0d DRAM writes in %0d cycles, expected one a cycle",
                     window_writes_in, window_writes_out, length));
    if (window_returns != length || window_responses != length)
      fail($sformatf("read path took %0d returns and gave %0d responses in %0d cycles, expected one a cycle",
                     window_returns, window_responses, length));
    gbytes = 64.0 * real'(lowest) / (real'(length) * core_period);
    $display("FIGURE gbytes_per_s %0.3f", gbytes);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    wait_quiet();

    // full-rate host writes with scrub write-backs taking one slot each
    for (int index = 0; index < 16; index++)
      set_fault(line_address(1, 2, 9000 + index), index % 10, FAULT_INVERT);
    scrub_configure(line_address(1, 2, 9000), line_address(1, 2, 9015), 1);
    scrub_on();
    wait_cycles(100);
    writebacks_before = writeback_writes;
    low_before = ready_low_edges;
    accepts_before = host_accepts;
    for (int index = 0; index < 1500; index++)
      host_write(line_address(0, 3, 20000 + index), random_data());
    wait_cycles(1600);
    note($sformatf("scrub on: %0d host lines and %0d write-backs, m2s_wr_ready low in %0d cycles",
                   host_accepts - accepts_before, writeback_writes - writebacks_before, ready_low_edges - low_before));
    if (ready_low_edges - low_before > writeback_writes - writebacks_before + 1)
      fail("m2s_wr_ready dropped more often than scrub write-backs were inserted");
    scrub_off();
    wait_quiet();
    clear_faults();

    // idle: clocks running, no traffic, scrub off
    wait_cycles(50);
    idle_start = $realtime;
    check_idle_outputs(1500);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // device faults, decoder and encoder vectors
  logic [1163:0] decoder_vectors [0:1023];
  logic [1155:0] encoder_vectors [0:255];

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
    bit                   poison;
    int                   device;
    int                   mode;
  } fault_case_t;

  task automatic test_errors();
    fault_case_t cases[$];
    fault_case_t entry;
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] raw;
    logic [LINE_BITS-1:0] expected_line;
    decoded_t decoded;
    int index;
    int intent;
    int vector_count;
    int first;
    int second;
    int codeword;
    logic [7:0] error_value;

    // one failed device, every device and fault kind, clean and poisoned lines
    index = 0;
    for (int device = 0; device < DEVICES; device++) begin
      cases.delete();
      for (int mode = 0; mode < 4; mode++)
        for (int kind = 0; kind < 6; kind++) begin
          entry.addr = line_address(index % 2, (index / 2) % 16, 1000 + index);
          entry.data = kind % 3 == 0 ? random_data() : (kind % 3 == 1 ? '0 : '1);
          entry.poison = kind >= 3;
          entry.device = device;
          entry.mode = mode;
          cases.push_back(entry);
          host_write(entry.addr, entry.data, entry.poison);
          index++;
        end
      wait_quiet();
      foreach (cases[number]) begin
        entry = cases[number];
        set_fault(entry.addr, entry.device, entry.mode);
        if (entry.poison)
          intent = INTENT_POISON;
        else if (entry.data == '0 || entry.data == '1)
          intent = entry.mode == FAULT_RANDOM ? INTENT_NONE : INTENT_CORRECT;
        else
          intent = INTENT_NONE;
        host_read(entry.addr, 0, intent, entry.data);
      end
      wait_quiet();
      if (device % 3 == 2)
        drain_log();
    end
    check_totals();

    // two failed devices
    for (int number = 0; number < 60; number++) begin
      addr = line_address(number % 2, number % 8, 3000 + number);
      host_write(addr, random_data(), number % 4 == 3);
      first = $urandom_range(9);
      second = (first + 1 + $urandom_range(8)) % 10;
      set_two_faults(addr, first, $urandom_range(3), second, $urandom_range(3));
    end
    wait_quiet();
    for (int number = 0; number < 60; number++)
      host_read(line_address(number % 2, number % 8, 3000 + number), $urandom_range(3));
    wait_quiet();
    drain_log();

    // symbol errors placed by hand
    for (int number = 0; number < 80; number++) begin
      addr = line_address(number % 2, number % 8, 4000 + number);
      raw = read_line(addr);
      first = $urandom_range(9);
      codeword = $urandom_range(7);
      error_value = 8'($urandom_range(255, 1));
      put_symbol(raw, codeword, first, get_symbol(raw, codeword, first) ^ error_value);
      case (number % 4)
        1: put_symbol(raw, (codeword + 3) % 8, first, get_symbol(raw, (codeword + 3) % 8, first) ^ 8'($urandom_range(255, 1)));
        2: put_symbol(raw, codeword, (first + 4) % 10, get_symbol(raw, codeword, (first + 4) % 10) ^ 8'($urandom_range(255, 1)));
        3: put_symbol(raw, (codeword + 5) % 8, (first + 7) % 10,
                      get_symbol(raw, (codeword + 5) % 8, (first + 7) % 10) ^ 8'($urandom_range(255, 1)));
        default: ;
      endcase
      push_host_return(addr, raw, cycle + number / 2, number % 4 < 2 ? INTENT_CORRECT : (number % 4 == 3 ? INTENT_UNCORRECTABLE : INTENT_NONE),
                       line_data(read_line(addr)));
    end
    wait_quiet();
    drain_log();

    // reference model vectors
    foreach (decoder_vectors[number])
      decoder_vectors[number] = '1;
    foreach (encoder_vectors[number])
      encoder_vectors[number] = '1;
    $readmemh("tests/cases/decoder_vectors.hex", decoder_vectors);
    $readmemh("tests/cases/encoder_vectors.hex", encoder_vectors);
    vector_count = 0;
    for (int number = 0; number < 1024 && decoder_vectors[number][523:520] != 4'hf; number++) begin
      raw = decoder_vectors[number][1163:524];
      decoded = decode_line(raw);
      if (decoded.line_class != decoder_vectors[number][521:520] || decoded.device != decoder_vectors[number][519:516]
          || decoded.error_codewords != decoder_vectors[number][515:512] || decoded.data != decoder_vectors[number][511:0])
        fail($sformatf("decoder vector %0d: bench decoder gives %s device %0d codewords %0d, the model %0d/%0d/%0d", number,
                       class_name(decoded.line_class), decoded.device, decoded.error_codewords,
                       decoder_vectors[number][523:520], decoder_vectors[number][519:516], decoder_vectors[number][515:512]));
      push_host_return(line_address(number % 2, (number / 2) % 16, 6000 + number), raw, cycle + number / 3);
      vector_count++;
      if (number % 48 == 47) begin
        wait_quiet();
        drain_log();
      end
    end
    if (vector_count < 100)
      fail($sformatf("only %0d decoder vectors read from tests/cases", vector_count));
    wait_quiet();
    drain_log();
    index = 0;
    for (int number = 0; number < 256 && encoder_vectors[number][1155:1152] != 4'hf; number++) begin
      expected_line = encode_line(encoder_vectors[number][1151:640], encoder_vectors[number][1152]);
      if (expected_line != encoder_vectors[number][639:0])
        fail($sformatf("encoder vector %0d: bench encoder disagrees with the model", number));
      host_write(line_address(1, 5, 7000 + number), encoder_vectors[number][1151:640], encoder_vectors[number][1152]);
      index++;
    end
    if (index < 20)
      fail($sformatf("only %0d encoder vectors read from tests/cases", index));
    wait_quiet();
    note($sformatf("%0d decoder and %0d encoder vectors applied", vector_count, index));
    check_totals();
    check_all_counters();
  endtask

  // host stalls, buffer drain, backpressure
  task automatic test_drain();
    longint accepted_before;
    longint accepts_before;

    // 64 lines in flight, then a drain at one line per cycle
    rsp_ready_mode = READY_NEVER;
    for (int index = 0; index < 80; index++)
      host_read(line_address(index % 2, index % 8, 100 + index));
    while (credits != 0)
      @(core_sampled);
    host_return_hold = 1'b1;
    wait_cycles(40);
    if (credits_returned != 0)
      fail("credits returned while the host accepted nothing");
    if (!s2m_rsp_valid)
      fail("no response offered with 64 lines buffered");
    accepted_before = responses_accepted;
    rsp_ready_mode = READY_ALWAYS;
    for (int step = 1; step <= 64; step++) begin
      @(core_sampled);
      if (responses_accepted != accepted_before + step) begin
        fail($sformatf("buffer drain paused at line %0d after the host released its stall", step));
        break;
      end
    end
    host_return_hold = 1'b0;
    wait_quiet();

    // stall with returns still arriving, then the backlog must move at one line per cycle
    rsp_ready_mode = READY_NEVER;
    for (int index = 0; index < 700; index++)
      host_read(line_address(index % 2, index % 8, 300 + index), 0);
    while (credits != 0)
      @(core_sampled);
    wait_cycles(10);
    rsp_ready_mode = READY_ALWAYS;
    @(core_sampled);
    accepted_before = responses_accepted;
    for (int step = 1; step <= 400; step++) begin
      @(core_sampled);
      if (responses_accepted != accepted_before + step) begin
        fail($sformatf("backlog drain with returns arriving paused at cycle %0d after release", step));
        break;
      end
    end
    wait_quiet();

    // random stalls on every port
    rsp_ready_mode = READY_RANDOM;
    rsp_stall_percent = 35;
    dram_wr_ready_mode = READY_RANDOM;
    dram_wr_stall_percent = 40;
    host_gap_percent = 20;
    for (int index = 0; index < 1500; index++) begin
      host_write(line_address(index % 2, index % 8, 2000 + index), random_data(), index % 11 == 3);
      host_read(line_address(index % 2, index % 8, 2000 + ((index * 7) % 1500)), index + $urandom_range(3));
    end
    wait_quiet(40000);

    // write backpressure: at most W1, W2 and six FIFO entries
    host_gap_percent = 0;
    dram_wr_ready_mode = READY_NEVER;
    wait_cycles(2);
    accepts_before = host_accepts;
    for (int index = 0; index < 40; index++)
      host_write(line_address(1, 1, 5000 + index), random_data());
    wait_cycles(80);
    if (host_accepts - accepts_before > 8)
      fail($sformatf("%0d host lines accepted with dram_wr_ready held low", host_accepts - accepts_before));
    if (host_accepts - accepts_before < 5)
      fail($sformatf("only %0d host lines accepted into an empty write path before backpressure", host_accepts - accepts_before));
    dram_wr_ready_mode = READY_ALWAYS;
    wait_quiet();

    // alternating ready on both ports
    dram_wr_ready_mode = READY_ALTERNATE;
    rsp_ready_mode = READY_ALTERNATE;
    for (int index = 0; index < 300; index++) begin
      host_write(line_address(0, 6, 6000 + index), random_data());
      host_read(line_address(0, 6, 6000 + index), index);
    end
    wait_quiet();
    dram_wr_ready_mode = READY_ALWAYS;
    rsp_ready_mode = READY_ALWAYS;
    check_totals();
  endtask

  // host writes against a scrub read-modify-write of the same line
  task automatic wait_scrub_raised();
    int waited;
    waited = 0;
    while (!(dram_scrub_valid && scrub_request_pending)) begin
      @(core_sampled);
      waited++;
      if (waited == 2000) begin
        fail("scrubber raised no read");
        return;
      end
    end
  endtask

  task automatic wait_writes_settled();
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(core_sampled);
      waited++;
      busy = host_writes.size() != 0 || host_presenting || expected_writes.size() != 0 || scrub_returns.size() != 0
             || line_events.size() != 0;
      foreach (scrub_records[id])
        if (record_unfinished(scrub_records[id]))
          busy = 1'b1;
    end while (busy && waited < 3000);
    if (busy)
      fail("scrub read-modify-write did not settle");
  endtask

  task automatic test_scrub_race();
    logic [ADDR_BITS-1:0] line;
    logic [DATA_BITS-1:0] data;
    longint issue;

    line = line_address(0, 2, 29'h155);
    set_fault(line, 6, FAULT_INVERT);
    scrub_latency_min = 6;
    scrub_latency_max = 6;
    scrub_ready_mode = READY_AT;
    scrub_configure(line, line, 1);
    scrub_on();

    // one host write at each offset from the scrub read, host otherwise idle
    for (int offset = -8; offset <= 40; offset++) begin
      wait_scrub_raised();
      issue = cycle + 3;
      scrub_accept_cycle = issue;
      data = random_data();
      host_write(line, data, 1'b0, issue + offset);
      wait_until_cycle(issue + 2);
      wait_writes_settled();
      if (memory[line] != encode_line(data, 1'b0))
        fail($sformatf("line holds older data after a host write at offset %0d from the scrub read", offset));
    end

    // the write to the line at each place in a full-rate stream that forces the write-back at its wait bound
    for (int position = 0; position <= 32; position++) begin
      wait_scrub_raised();
      issue = cycle + 3;
      scrub_accept_cycle = issue;
      for (int index = 0; index < 44; index++) begin
        if (index == position) begin
          data = random_data();
          host_write(line, data, 1'b0, issue + 4);
        end else
          host_write(line_address(1, 2, 29'h4000 + index), random_data(), 1'b0, issue + 4);
      end
      wait_until_cycle(issue + 2);
      wait_writes_settled();
      if (memory[line] != encode_line(data, 1'b0))
        fail($sformatf("line holds older data after a host write at stream position %0d", position));
    end

    // a host write still in the egress FIFO when the scrub read is issued
    for (int hold = -3; hold <= 4; hold++) begin
      wait_scrub_raised();
      issue = cycle + 24;
      scrub_accept_cycle = issue;
      dram_wr_ready_mode = READY_NEVER;
      data = random_data();
      host_write(line, data, 1'b0, issue - 12);
      wait_until_cycle(issue + hold - 1);
      dram_wr_ready_mode = READY_ALWAYS;
      wait_until_cycle(issue + 2);
      wait_writes_settled();
      if (memory[line] != encode_line(data, 1'b0))
        fail($sformatf("line holds older data after a host write held in the FIFO until %0d cycles from the scrub read", hold));
    end

    scrub_ready_mode = READY_ALWAYS;
    scrub_off();
    wait_quiet();
    reg_check(REG_SCRUB_STATUS);
    note($sformatf("%0d scrub reads, %0d write-backs, cancels between %0d and %0d", scrub_issues, writeback_writes,
                   scrub_cancels_min, scrub_cancels_max));
    clear_faults();
    check_totals();
  endtask

  // scrub write-back at its wait bound
  function automatic bit record_returned(input int id);
    if (!scrub_records.exists(id))
      return 1'b0;
    return scrub_records[id].returned;
  endfunction

  function automatic bit record_written(input int id);
    if (!scrub_records.exists(id))
      return 1'b0;
    return scrub_records[id].written;
  endfunction

  task automatic test_wait_bound();
    logic [ADDR_BITS-1:0] base;
    int idle_latency;
    int latency;
    int measured;
    longint stream_start;
    longint stream_end;
    longint low_before;
    longint writebacks_before;
    longint return_cycle;
    longint gap_cycle;
    int seen_id;
    int gap_latency;

    base = line_address(1, 3, 29'h2000);
    for (int index = 0; index < 8; index++)
      set_fault(base + 34'(index), index, FAULT_INVERT);
    scrub_latency_min = 5;
    scrub_latency_max = 5;
    scrub_configure(base, base + 34'd7, 2);
    pacing_check = 1'b1;
    scrub_on();

    // host idle: write-back granted at once
    wait_cycles(600);
    idle_latency = -1;
    measured = 0;
    foreach (scrub_records[id])
      if (scrub_records[id].written) begin
        latency = int'(scrub_records[id].written_cycle - scrub_records[id].return_cycle);
        if (idle_latency < 0)
          idle_latency = latency;
        else if (latency != idle_latency)
          fail($sformatf("idle write-back latency %0d, earlier %0d", latency, idle_latency));
        measured++;
      end
    if (measured < 4)
      fail($sformatf("only %0d scrub write-backs with the host idle", measured));
    note($sformatf("write-back at the DRAM port %0d cycles after its return with the host idle", idle_latency));

    // host writing in every cycle: the write-back waits SCRUB_WAIT_BOUND cycles
    seen_id = next_record_id;
    low_before = ready_low_edges;
    writebacks_before = writeback_writes;
    for (int index = 0; index < 3000; index++)
      host_write(line_address(0, 4, 30000 + index), random_data());
    wait_cycles(30);
    stream_start = cycle;
    wait_cycles(2800);
    stream_end = cycle;
    measured = 0;
    foreach (scrub_records[id])
      if (id >= seen_id && scrub_records[id].written && scrub_records[id].return_cycle > stream_start
          && scrub_records[id].written_cycle < stream_end) begin
        latency = int'(scrub_records[id].written_cycle - scrub_records[id].return_cycle);
        if (latency != idle_latency + SCRUB_WAIT_BOUND)
          fail($sformatf("write-back during a full-rate host stream %0d cycles after its return, expected %0d + %0d",
                         latency, idle_latency, SCRUB_WAIT_BOUND));
        measured++;
      end
    if (measured < 20)
      fail($sformatf("only %0d write-backs measured in the host stream", measured));
    if (ready_low_edges - low_before != writeback_writes - writebacks_before)
      fail($sformatf("m2s_wr_ready low in %0d cycles for %0d write-backs in a full-rate stream",
                     ready_low_edges - low_before, writeback_writes - writebacks_before));
    note($sformatf("%0d write-backs at the wait bound, m2s_wr_ready low in %0d cycles", measured, ready_low_edges - low_before));
    wait_quiet();

    // a one-cycle gap in the stream takes the write-back
    gap_latency = -1;
    for (int trial = 0; trial < 10; trial++) begin
      for (int index = 0; index < 120; index++)
        host_write(line_address(0, 5, 40000 + 120 * trial + index), random_data());
      seen_id = next_record_id;
      while (!record_returned(seen_id))
        @(core_sampled);
      return_cycle = scrub_records[seen_id].return_cycle;
      gap_cycle = return_cycle + 9 + trial;
      wait_until_cycle(gap_cycle - 1);
      host_write_pause = 1'b1;
      @(core_sampled);
      host_write_pause = 1'b0;
      if (m2s_wr_valid)
        fail("bench: gap not placed");
      low_before = ready_low_edges;
      @(core_sampled);
      if (m2s_wr_ready)
        fail($sformatf("m2s_wr_ready high in the cycle after a host gap %0d cycles after a scrub return", 9 + trial));
      @(core_sampled);
      if (!m2s_wr_ready)
        fail("m2s_wr_ready low for more than one cycle for a write-back");
      wait_quiet();
      if (!record_written(seen_id))
        fail("scrub write-back not written after a host gap");
      else if (gap_latency < 0)
        gap_latency = int'(scrub_records[seen_id].written_cycle - gap_cycle);
      else if (scrub_records[seen_id].written_cycle - gap_cycle != gap_latency)
        fail($sformatf("write-back %0d cycles after a host gap, earlier %0d", scrub_records[seen_id].written_cycle - gap_cycle,
                       gap_latency));
    end

    // random write backpressure with the stream and scrubbing
    pacing_check = 1'b0;
    dram_wr_ready_mode = READY_RANDOM;
    dram_wr_stall_percent = 30;
    for (int index = 0; index < 1500; index++)
      host_write(line_address(0, 6, 50000 + index), random_data());
    wait_cycles(2500);
    dram_wr_ready_mode = READY_ALWAYS;
    scrub_off();
    wait_quiet();
    clear_faults();
    reg_check(REG_SCRUB_STATUS);
  endtask

  // register ring
  task automatic test_ring();
    logic [11:0] unused_addresses[$];
    logic [11:0] read_write[$];
    logic [31:0] masks[$];
    logic [31:0] value;
    int outcome;
    int replies_before;
    int busy_before;
    logic [3:0] home_node;

    reg_expect(REG_ID, {24'h4e4543, 8'(ranks)});
    read_write = '{REG_CONTROL, REG_START_LO, REG_START_HI, REG_END_LO, REG_END_HI, REG_INTERVAL};
    masks = '{32'h1, 32'hffffffff, 32'h3, 32'hffffffff, 32'h3, 32'hffff};
    unused_addresses = '{12'h00a, 12'h00b, 12'h00f, 12'h015, 12'h016, 12'h017, 12'h01b, 12'h01f, 12'h020, 12'h0ff,
                         12'h10a, 12'h10f, 12'h17c, 12'h18b, 12'h1ff, 12'h200, 12'h2a5, 12'h7ff, 12'h800, 12'hfff};
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_START_LO, 0);
    reg_expect(REG_START_HI, 0);
    reg_expect(REG_END_LO, 0);
    reg_expect(REG_END_HI, 0);
    reg_expect(REG_INTERVAL, 0);
    reg_expect(REG_POSITION_LO, 0);
    reg_expect(REG_POSITION_HI, 0);
    reg_expect(REG_SCRUB_STATUS, 0);
    reg_expect(REG_LOG_STATUS, 0);
    reg_expect(REG_LOG_HEAD_LO, 0);
    reg_expect(REG_LOG_HEAD_HI, 0);
    reg_expect(REG_LOG_POP, 0);
    reg_expect(REG_LOG_DROPPED_CLEAR, 0);
    reg_expect(REG_CORRECTED_LINES, 0);
    reg_expect(REG_UNCORRECTABLE_LINES, 0);
    reg_expect(REG_POISON_LINES, 0);
    foreach (unused_addresses[index])
      reg_expect(unused_addresses[index], 0);

    // read-write registers keep only their bits
    foreach (read_write[index]) begin
      if (read_write[index] == REG_CONTROL)
        continue;
      reg_write(read_write[index], 32'hffffffff);
      reg_expect(read_write[index], masks[index]);
      value = $urandom();
      reg_write(read_write[index], value);
      reg_expect(read_write[index], value & masks[index]);
    end
    reg_write(REG_CONTROL, 32'hfffffffe);
    reg_expect(REG_CONTROL, 0);

    // read-only and unused addresses ignore writes
    reg_write(REG_ID, 32'hffffffff);
    reg_write(REG_POSITION_LO, 32'hffffffff);
    reg_write(REG_POSITION_HI, 32'hffffffff);
    reg_write(REG_SCRUB_STATUS, 32'hffffffff);
    reg_write(REG_LOG_STATUS, 32'hffffffff);
    reg_write(REG_LOG_HEAD_LO, 32'hffffffff);
    reg_write(REG_LOG_HEAD_HI, 32'hffffffff);
    foreach (unused_addresses[index])
      reg_write(unused_addresses[index], 32'hffffffff);
    reg_expect(REG_ID, {24'h4e4543, 8'(ranks)});
    reg_check(REG_POSITION_LO);
    reg_check(REG_SCRUB_STATUS);
    reg_check(REG_LOG_STATUS);
    foreach (read_write[index])
      reg_check(read_write[index]);
    foreach (unused_addresses[index])
      reg_expect(unused_addresses[index], 0);

    // counters and totals clear on any write
    for (int index = 0; index < 12; index++) begin
      set_fault(line_address(index % 2, index % 8, 700 + index), index % 10, FAULT_INVERT);
      host_read(line_address(index % 2, index % 8, 700 + index), index);
      set_two_faults(line_address(0, 1, 800 + index), 1, FAULT_INVERT, 7, FAULT_STUCK1);
      host_read(line_address(0, 1, 800 + index), index);
      push_host_return(line_address(1, 1, 900 + index), encode_line(random_data(), 1'b1), cycle + index);
    end
    wait_quiet();
    check_totals();
    for (int index = 0; index < 12; index++) begin
      reg_check(counter_address(index % 2, index % 8, index % 10));
      reg_write(counter_address(index % 2, index % 8, index % 10), $urandom());
      reg_check(counter_address(index % 2, index % 8, index % 10));
    end
    reg_write(REG_CORRECTED_LINES, $urandom());
    reg_write(REG_UNCORRECTABLE_LINES, $urandom());
    reg_write(REG_POISON_LINES, $urandom());
    check_totals();
    drain_log();

    // a request while one is pending is answered busy in place
    wait_ring_idle();
    replies_before = ring_replies;
    busy_before = int'(ring_busy_replies);
    ring_tx.push_back('{1'b1, request_flit(1'b0, REG_ID, 0)});
    ring_tx.push_back('{1'b1, request_flit(1'b0, REG_CONTROL, 0)});
    ring_tx.push_back('{1'b1, request_flit(1'b1, REG_INTERVAL, 32'h1234)});
    ring_tx.push_back('{1'b0, '0});
    ring_tx.push_back('{1'b1, request_flit(1'b0, REG_START_LO, 0)});
    while (ring_replies == replies_before)
      @(ring_sampled);
    if (int'(ring_busy_replies) - busy_before != 3)
      fail($sformatf("%0d busy replies to three requests during a pending access", int'(ring_busy_replies) - busy_before));
    reg_check(REG_INTERVAL);

    // forwarding under load, replies in free slots
    ring_background_percent = 70;
    for (int index = 0; index < 20; index++) begin
      reg_check(read_write[index % 6]);
      reg_write(REG_INTERVAL, $urandom());
    end
    ring_background_percent = 0;

    // a full ring holds the reply until the first empty slot
    wait_ring_idle();
    replies_before = ring_replies;
    ring_tx.push_back('{1'b1, request_flit(1'b0, REG_START_LO, 0)});
    for (int index = 0; index < 30; index++)
      ring_tx.push_back('{1'b1, background_flit()});
    while (ring_replies == replies_before)
      @(ring_sampled);

    // the core in reset: error replies in place, and a pending access ends with an error
    wait_ring_idle();
    replies_before = ring_replies;
    ring_tx.push_back('{1'b1, request_flit(1'b0, REG_INTERVAL, 0)});
    for (int index = 0; index < 12; index++)
      ring_tx.push_back('{1'b1, background_flit()});
    repeat (2) @(ring_sampled);
    core_rst_n = 1'b0;
    while (ring_replies == replies_before)
      @(ring_sampled);
    if (ring_reply_kind != KIND_ERROR)
      fail("access pending when the core entered reset did not end with an error reply");
    for (int index = 0; index < 4; index++) begin
      ring_access(index % 2, REG_CONTROL, 1, outcome, value);
      if (outcome != OUTCOME_ERROR)
        fail($sformatf("ring access with the core in reset ended with outcome %0d", outcome));
    end
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    ring_access(1'b0, REG_INTERVAL, 0, outcome, value, 1'b1);
    if (outcome != OUTCOME_ACCEPTED || value != 0)
      fail("first register read after the core reset failed or did not read the reset value");
    wait_core_reset_over();
    foreach (read_write[index])
      reg_expect(read_write[index], 0);

    // a core reset that starts and ends while the reply waits for a slot still ends the access with an error
    wait_ring_idle();
    replies_before = ring_replies;
    ring_tx.push_back('{1'b1, request_flit(1'b0, REG_ID, 0)});
    for (int index = 0; index < 30; index++)
      ring_tx.push_back('{1'b1, background_flit()});
    repeat (10) @(ring_sampled);
    core_reset_pulse(32);
    while (ring_replies == replies_before)
      @(ring_sampled);
    if (ring_reply_kind != KIND_ERROR)
      fail("access pending through a core reset did not end with an error reply");
    wait_core_reset_over();

    // another node id, strapped during a ring reset
    home_node = ring_node_id;
    wait_ring_idle();
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    #(4.0 * ring_period);
    ring_node_id = home_node + 4'd6;
    #(4.0 * ring_period);
    ring_rst_n = 1'b1;
    wait_ring_reset_over();
    ring_tx.push_back('{1'b1, {home_node, KIND_READ, 13'd0, REG_ID, 32'd0}});
    ring_tx.push_back('{1'b1, {home_node, KIND_WRITE, 13'd0, REG_INTERVAL, 32'd7}});
    reg_expect(REG_ID, {24'h4e4543, 8'(ranks)});
    reg_write(REG_INTERVAL, 32'h55);
    reg_expect(REG_INTERVAL, 32'h55);
    wait_ring_idle();
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    #(4.0 * ring_period);
    ring_node_id = home_node;
    #(4.0 * ring_period);
    ring_rst_n = 1'b1;
    wait_ring_reset_over();
    reg_expect(REG_INTERVAL, 32'h55);
    note($sformatf("%0d flits forwarded, %0d busy and %0d error replies", ring_forwarded, ring_busy_replies, ring_error_replies));
  endtask

  // error log and counters
  task automatic corrected_lines(input int sub, input int rank, input int device, input int count, input int first_index);
    logic [ADDR_BITS-1:0] addr;
    for (int index = 0; index < count; index++) begin
      addr = line_address(sub, rank, first_index + index);
      set_fault(addr, device, FAULT_INVERT);
      host_read(addr, index);
    end
  endtask

  task automatic uncorrectable_lines(input int count, input int first_index, input int sub = 0);
    logic [ADDR_BITS-1:0] addr;
    for (int index = 0; index < count; index++) begin
      addr = line_address(sub, index % 8, first_index + index);
      set_two_faults(addr, 2, FAULT_INVERT, 5, FAULT_STUCK1);
      host_read(addr, index);
    end
  endtask

  // a long stream of one decoded line, without the per-line decoder
  task automatic stream_lines(input logic [LINE_BITS-1:0] raw, input int count, input int sub, input int rank,
                              input int first_index);
    return_t item;
    decoded_t decoded;
    longint start;
    decoded = decode_line(raw);
    start = cycle + 1;
    for (int index = 0; index < count; index++) begin
      item.due = start + index;
      item.tag = 16'(index);
      item.scrub = 1'b0;
      item.addr = line_address(sub, rank, first_index + index);
      item.raw = raw;
      item.record_id = -1;
      item.intent = INTENT_NONE;
      item.expect_data = '0;
      item.has_decode = 1'b1;
      item.decode = decoded;
      host_returns.push_back(item);
    end
  endtask

  task automatic test_log();
    logic [31:0] value;
    logic [31:0] status_before;
    logic [LINE_BITS-1:0] corrected_raw;
    logic [LINE_BITS-1:0] uncorrectable_raw;
    longint stream_end;
    bit used [logic [8:0]];
    int chosen;
    int sub;
    int rank;
    int device;

    reg_expect(REG_LOG_HEAD_LO, 0);
    reg_expect(REG_LOG_HEAD_HI, 0);
    reg_write(REG_LOG_POP, 1);
    reg_expect(REG_LOG_STATUS, 0);

    // one failed device: only the first corrected line of its counter is logged
    corrected_lines(0, 0, 4, 40, 100);
    wait_quiet();
    reg_expect(REG_LOG_STATUS, 1);
    reg_expect(counter_address(0, 0, 4), 40);
    reg_expect(counter_address(1, 0, 4), 0);

    // fifteen more counters fill the corrected share of the log, subchannels kept apart
    used.delete();
    used[{1'b0, 4'd0, 4'd4}] = 1'b1;
    used[{1'b1, 4'd2, 4'd3}] = 1'b1;
    chosen = 0;
    for (int candidate = 0; chosen < 15 && candidate < 2 * ranks * 10; candidate++) begin
      sub = (candidate + 1) % 2;
      rank = (candidate / 2) % ranks;
      device = (candidate / (2 * ranks) + 3 * rank + 4) % 10;
      if (used.exists({1'(sub), 4'(rank), 4'(device)}))
        continue;
      used[{1'(sub), 4'(rank), 4'(device)}] = 1'b1;
      corrected_lines(sub, rank, device, 2, 200 + 10 * chosen);
      chosen++;
    end
    wait_quiet();
    reg_expect(REG_LOG_STATUS, 16);
    corrected_lines(1, 5, 7, 1, 400);
    corrected_lines(0, 9, 3, 3, 410);
    wait_quiet();
    reg_check(REG_LOG_STATUS);

    // later uncorrectable lines still find room, up to 32 entries
    uncorrectable_lines(20, 500);
    wait_quiet();
    corrected_lines(0, 6, 9, 1, 600);
    wait_quiet();
    reg_expect(REG_LOG_STATUS, {16'd9, 16'd32});
    check_totals();
    check_all_counters();
    drain_log();
    reg_expect(REG_LOG_STATUS, {16'd9, 16'd0});

    // ranks beyond RANKS are not counted and are logged every time
    corrected_lines(1, 9, 2, 5, 700);
    corrected_lines(0, 15, 6, 2, 720);
    wait_quiet();
    reg_expect(REG_LOG_STATUS, {16'd9, 16'd7});
    reg_expect(counter_address(1, 1, 2), 0);
    drain_log();

    // clearing a counter logs its next corrected line again, and leaves every other counter as it was
    corrected_lines(0, 0, 6, 2, 780);
    wait_quiet();
    drain_log();
    reg_write(counter_address(0, 0, 4), 0);
    reg_expect(counter_address(0, 0, 4), 0);
    reg_expect(counter_address(0, 0, 6), 2);
    check_all_counters();
    corrected_lines(0, 0, 4, 3, 800);
    wait_quiet();
    reg_expect(REG_LOG_STATUS, {16'd9, 16'd1});
    reg_expect(counter_address(0, 0, 4), 3);

    // dropped count clear, and the dropped flag of the next entry
    reg_write(REG_LOG_DROPPED_CLEAR, 0);
    reg_expect(REG_LOG_STATUS, {16'd0, 16'd1});
    uncorrectable_lines(2, 850);
    wait_quiet();
    drain_log();
    uncorrectable_lines(34, 900);
    wait_quiet();
    reg_write(REG_LOG_DROPPED_CLEAR, 0);
    reg_write(REG_LOG_POP, 0);
    uncorrectable_lines(1, 950);
    wait_quiet();
    reg_check(REG_LOG_STATUS);
    drain_log();

    // totals clear
    reg_write(REG_CORRECTED_LINES, 1);
    reg_write(REG_UNCORRECTABLE_LINES, 1);
    reg_write(REG_POISON_LINES, 1);
    check_totals();

    corrected_raw = fail_device(encode_line(random_data(), 1'b0), 3, FAULT_INVERT);
    uncorrectable_raw = fail_device(fail_device(encode_line(random_data(), 1'b0), 1, FAULT_INVERT), 8, FAULT_STUCK0);

    // counter clear in the same cycle as an increment acts as the clear, then the line: that line
    // finds the counter zero and is logged, the counter ends at 1 and the later lines stay unlogged
    stream_lines(corrected_raw, 4, 1, 2, 1000);
    wait_quiet();
    wait_cycles(16);
    reg_read(REG_LOG_STATUS, status_before);
    stream_lines(corrected_raw, 160, 1, 2, 1100);
    wait_cycles(30);
    counter_clear_in_stream = 1'b1;
    reg_write(counter_address(1, 2, 3), 0);
    counter_clear_in_stream = 1'b0;
    stream_end = host_returns.size() == 0 ? cycle : host_returns[$].due;
    if (cycle + 8 > stream_end)
      fail("bench: the counter clear landed after the line stream");
    wait_quiet();
    ring_check_reads = 1'b0;
    reg_expect(REG_LOG_STATUS, status_before + 32'd1);
    reg_read(counter_address(1, 2, 3), value);
    ring_check_reads = 1'b1;
    if (value == 0 || value > 160)
      fail($sformatf("counter cleared during a stream of corrected lines reads %0d", value));
    device_errors[1][2][3] = value;
    flush_log_unchecked();

    // a pop in the same cycle as a push: both happen
    reg_write(REG_LOG_DROPPED_CLEAR, 0);
    stream_lines(uncorrectable_raw, 60, 0, 1, 1300);
    wait_cycles(12);
    reg_write(REG_LOG_POP, 0);
    wait_quiet();
    ring_check_reads = 1'b0;
    reg_read(REG_LOG_STATUS, value);
    if (value != {16'd27, 16'd32})
      fail($sformatf("after a pop during a 60-line uncorrectable stream LOG_STATUS reads %h, expected 27 dropped and 32 entries", value));
    log_entries.delete();
    for (int index = 0; index < 32; index++) begin
      logic [31:0] low;
      logic [31:0] high;
      reg_read(REG_LOG_HEAD_LO, low);
      reg_read(REG_LOG_HEAD_HI, high);
      if (index < 31 && {high[13:0], low[31:12]} != line_address(0, 1, 1301 + index))
        fail($sformatf("log entry %0d holds line %h after a pop during a stream", index, {high[13:0], low[31:12]}));
      if (index == 31 && ({high[13:0], low[31:12]} < line_address(0, 1, 1332) || {high[13:0], low[31:12]} > line_address(0, 1, 1359)))
        fail($sformatf("last log entry holds line %h", {high[13:0], low[31:12]}));
      reg_write(REG_LOG_POP, 0);
    end
    ring_check_reads = 1'b1;
    log_entries.delete();
    log_dropped_model = 27;
    reg_write(REG_LOG_DROPPED_CLEAR, 0);
    reg_expect(REG_LOG_STATUS, 0);

    // saturation of a device counter and of the dropped count
    reg_write(counter_address(0, 3, 3), 0);
    stream_lines(corrected_raw, 65540, 0, 3, 20000);
    wait_quiet(80000);
    reg_expect(counter_address(0, 3, 3), 32'hffff);
    drain_log();
    corrected_lines(0, 3, 3, 1, 100000);
    wait_quiet();
    reg_expect(REG_LOG_STATUS, 0);

    // a second counter, on the other subchannel
    stream_lines(fail_device(encode_line(random_data(), 1'b0), 4, FAULT_INVERT), 65540, 1, 2, 200000);
    wait_quiet(80000);
    reg_expect(counter_address(1, 2, 4), 32'hffff);
    drain_log();
    corrected_lines(1, 2, 4, 1, 300000);
    wait_quiet();
    reg_expect(REG_LOG_STATUS, 0);
    reg_expect(counter_address(1, 2, 4), 32'hffff);
    uncorrectable_lines(32, 110000);
    stream_lines(uncorrectable_raw, 65540, 1, 4, 120000);
    wait_quiet(80000);
    reg_expect(REG_LOG_STATUS, {16'hffff, 16'd32});
    check_totals();
  endtask

  // resets
  task automatic background_traffic(input int lines, input int region);
    for (int index = 0; index < lines; index++) begin
      host_write(line_address(index % 2, index % 8, region + index), random_data(), index % 13 == 1);
      host_read(line_address(index % 2, index % 8, region + ((index * 5) % lines)), index);
    end
  endtask

  bit register_poller_on = 1'b0;
  int          forked_outcome = 0;
  logic [31:0] forked_value = '0;
  bit          forked_done = 1'b0;


  task automatic register_poller();
    int outcome;
    logic [31:0] value;
    while (register_poller_on) begin
      ring_access($urandom_range(1), $urandom_range(1) ? REG_INTERVAL : REG_START_LO, $urandom(), outcome, value);
      repeat ($urandom_range(3)) @(ring_sampled);
    end
  endtask

  task automatic restore_scrub(input logic [ADDR_BITS-1:0] start, input int interval);
    scrub_configure(start, start + 34'd31, interval);
    scrub_on();
  endtask

  task automatic test_resets();
    logic [ADDR_BITS-1:0] scrub_start;

    scrub_start = line_address(0, 7, 29'h7000);
    restore_scrub(scrub_start, 1);

    // core reset alone in mid-traffic, then a return and a host write in the first cycle after
    for (int trial = 0; trial < 6; trial++) begin
      background_traffic(300, 10000 + 1000 * trial);
      rsp_ready_mode = trial % 2 == 0 ? READY_ALWAYS : READY_RANDOM;
      rsp_stall_percent = 30;
      register_poller_on = 1'b1;
      fork
        register_poller();
      join_none
      wait_cycles(100 + 37 * trial);
      core_reset_pulse(32);
      while (core_high_edges != 8)
        @(core_sampled);
      push_host_return(line_address(1, 2, 500 + trial), read_line(line_address(1, 2, 500 + trial)), cycle + 1);
      host_write(line_address(0, 2, 600 + trial), random_data());
      register_poller_on = 1'b0;
      wait_ring_idle();
      rsp_ready_mode = READY_ALWAYS;
      wait_quiet();
      restore_scrub(scrub_start, 1);
    end
    scrub_off();
    wait_quiet();

    // core reset with the buffer full and reads outstanding past the reset; stale returns in reset are ignored
    rsp_ready_mode = READY_NEVER;
    for (int index = 0; index < 100; index++)
      host_read(line_address(0, 4, 800 + index), index < 64 ? 0 : 40);
    while (credits != 0)
      @(core_sampled);
    wait_cycles(20);
    stale_returns_in_reset = 1'b1;
    core_reset_pulse(32);
    while (core_high_edges != 8)
      @(core_sampled);
    stale_returns_in_reset = 1'b0;
    wait_cycles(60);
    rsp_ready_mode = READY_ALWAYS;
    wait_cycles(20);
    if (responses_accepted != 0 && s2m_rsp_valid)
      fail("stale response after the core reset");
    for (int index = 0; index < 64; index++)
      host_read(line_address(1, 4, 900 + index), 0);
    wait_quiet();

    // ring reset alone in mid-traffic; a request in the first ring cycle after it ends
    for (int trial = 0; trial < 4; trial++) begin
      background_traffic(200, 30000 + 1000 * trial);
      ring_background_percent = 40;
      fork
        begin
          ring_access(1'b0, REG_LOG_STATUS, 0, forked_outcome, forked_value);
        end
      join_none
      repeat (trial + 1) @(ring_sampled);
      ring_reset_pulse(8);
      while (ring_high_edges != 4)
        @(ring_sampled);
      ring_tx.push_front('{1'b1, request_flit(1'b0, REG_ID, 0)});
      ring_background_percent = 0;
      wait_ring_reset_over();
      wait_ring_idle();
      reg_expect(REG_ID, {24'h4e4543, 8'(ranks)});
      wait_quiet();
    end

    // ref reset alone with scrubbing paced
    restore_scrub(scrub_start, 2);
    pacing_check = 1'b1;
    for (int trial = 0; trial < 3; trial++) begin
      background_traffic(200, 40000 + 1000 * trial);
      wait_cycles(300 + 50 * trial);
      ref_reset_pulse(8);
      wait_cycles(700);
      wait_quiet();
    end
    if (scrub_raises < 20)
      fail($sformatf("only %0d scrub reads around the ref resets", scrub_raises));
    pacing_check = 1'b0;
    scrub_off();
    wait_quiet();

    // the pacing reset ends at the fourth or fifth ref_clk edge after release, so with an interval of 1
    // the first read after it comes with the fifth or sixth edge
    restore_scrub(scrub_start, 1);
    for (int trial = 0; trial < 2; trial++) begin
      longint release_edge;
      longint raises_before;
      wait_cycles(200 + 90 * trial);
      ref_reset_pulse(8);
      release_edge = ref_edges;
      raises_before = scrub_raises;
      while (scrub_raises == raises_before && ref_edges - release_edge < 12)
        @(core_sampled);
      if (ref_edges - release_edge < 5 || ref_edges - release_edge > 6)
        fail($sformatf("first scrub read after a ref reset came after ref_clk edge %0d from release, expected 5 or 6",
                       ref_edges - release_edge));
    end
    scrub_off();
    wait_quiet();

    // all resets together from a random point, with every count and the log holding something
    corrected_lines(0, 3, 2, 3, 70000);
    corrected_lines(1, 7, 9, 2, 70100);
    uncorrectable_lines(40, 70200, 1);
    for (int index = 0; index < 5; index++)
      push_host_return(line_address(0, 5, 70300 + index), encode_line(random_data(), 1'b1), cycle + index);
    wait_quiet();
    scrub_configure(scrub_start, scrub_start + 34'd3, 0);
    scrub_on();
    wait_cycles(700);
    reg_check(REG_SCRUB_STATUS);
    reg_check(REG_LOG_STATUS);
    restore_scrub(scrub_start, 1);
    background_traffic(300, 50000);
    register_poller_on = 1'b1;
    fork
      register_poller();
    join_none
    wait_cycles(150 + $urandom_range(200));
    register_poller_on = 1'b0;
    fork
      core_reset_pulse(32);
      ring_reset_pulse(8);
      ref_reset_pulse(8);
    join
    wait_core_reset_over();
    wait_ring_reset_over();
    wait_ring_idle();
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_START_LO, 0);
    reg_expect(REG_END_LO, 0);
    reg_expect(REG_INTERVAL, 0);
    reg_expect(REG_POSITION_LO, 0);
    reg_expect(REG_SCRUB_STATUS, 0);
    reg_expect(REG_LOG_STATUS, 0);
    reg_expect(REG_CORRECTED_LINES, 0);
    reg_expect(REG_UNCORRECTABLE_LINES, 0);
    reg_expect(REG_POISON_LINES, 0);
    reg_expect(REG_END_HI, 0);
    reg_expect(REG_START_HI, 0);
    reg_expect(REG_POSITION_HI, 0);
    reg_expect(REG_LOG_HEAD_LO, 0);
    check_all_counters();
    background_traffic(200, 60000);
    wait_quiet();
    restore_scrub(scrub_start, 1);
    wait_cycles(400);
    scrub_off();
    wait_quiet();
  endtask

  // resets in each cycle of a crossing
  task automatic test_phases();
    logic [ADDR_BITS-1:0] scrub_start;
    logic [31:0] value;
    logic [31:0] status;
    int entries;
    int requests_before;

    // core reset at each core cycle of a ring access
    for (int offset = 0; offset < 48; offset++) begin
      reg_write(REG_INTERVAL, 32'h100 + offset);
      wait_ring_idle();
      requests_before = ring_requests_seen;
      fork
        ring_access(offset % 2, REG_INTERVAL, 32'h200 + offset, forked_outcome, forked_value);
      join_none
      while (ring_requests_seen == requests_before)
        @(ring_sampled);
      #(ring_period / 4.0);
      repeat (offset) @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      #(32.0 * core_period);
      core_rst_n = 1'b1;
      wait_core_reset_over();
      wait_ring_idle();
      #(4.0 * ring_period);
      reg_expect(REG_INTERVAL, 0);
    end

    // ring reset at each ring cycle of an access: a log pop must happen once at most
    uncorrectable_lines(24, 2000);
    wait_quiet();
    for (int offset = 0; offset < 12; offset++) begin
      wait_ring_idle();
      requests_before = ring_requests_seen;
      forked_done = 1'b0;
      fork
        begin
          ring_access(1'b1, offset % 3 == 2 ? REG_START_LO : REG_LOG_POP, 32'h5a5a0000 + offset, forked_outcome, forked_value);
          forked_done = 1'b1;
        end
      join_none
      while (ring_requests_seen == requests_before)
        @(ring_sampled);
      #(ring_period / 4.0);
      repeat (offset) @(posedge ring_clk);
      #(ring_period / 4.0);
      ring_rst_n = 1'b0;
      #(8.0 * ring_period);
      ring_rst_n = 1'b1;
      while (ring_high_edges != 4)
        @(ring_sampled);
      ring_tx.push_front('{1'b1, request_flit(1'b0, REG_ID, 0)});
      while (!forked_done)
        @(ring_sampled);
      wait_ring_reset_over();
      wait_ring_idle();
      entries = log_entries.size();
      ring_check_reads = 1'b0;
      reg_read(REG_LOG_STATUS, status);
      if (offset % 3 == 2) begin
        reg_read(REG_START_LO, value);
        if (int'(status[5:0]) != entries)
          fail($sformatf("log count %0d after a ring reset during another write, expected %0d", status[5:0], entries));
        if (value != mirror_start[31:0] && value != 32'h5a5a0000 + offset)
          fail($sformatf("SCRUB_START_LO reads %h after a ring reset during its write", value));
        mirror_start[31:0] = value;
      end else if (forked_outcome == OUTCOME_ACCEPTED) begin
        if (int'(status[5:0]) != entries)
          fail($sformatf("log count %0d after a pop that was answered, expected %0d", status[5:0], entries));
      end else begin
        if (int'(status[5:0]) != entries && int'(status[5:0]) != entries - 1)
          fail($sformatf("log count %0d after a ring reset during a pop, expected %0d or %0d", status[5:0], entries, entries - 1));
        if (int'(status[5:0]) == entries - 1)
          void'(log_entries.pop_front());
      end
      ring_check_reads = 1'b1;
    end
    drain_log();

    // ref reset at each core cycle of a Gray count step, scrub paced every two ticks
    scrub_start = line_address(1, 6, 29'h6000);
    scrub_configure(scrub_start, scrub_start + 34'd63, 2);
    scrub_on();
    pacing_check = 1'b1;
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge ref_clk);
      #(core_period / 4.0);
      repeat (offset) @(posedge core_clk);
      #(core_period / 4.0);
      ref_rst_n = 1'b0;
      #(8.0 * ref_period);
      ref_rst_n = 1'b1;
      #(5.0 * ref_period);
    end
    if (scrub_raises < 30)
      fail($sformatf("only %0d scrub reads during the ref reset sweep", scrub_raises));

    // core reset at each core cycle of a Gray count step
    for (int offset = 0; offset < 40; offset += 2) begin
      @(posedge ref_clk);
      #(core_period / 4.0);
      repeat (offset) @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      #(32.0 * core_period);
      core_rst_n = 1'b1;
      wait_core_reset_over();
      wait_ring_idle();
      scrub_configure(scrub_start, scrub_start + 34'd63, 2);
      scrub_on();
      #(6.0 * ref_period);
    end
    pacing_check = 1'b0;
    scrub_off();
    wait_quiet();
  endtask

  // pacing against ref_clk with core_clk slowed
  task automatic test_pace_slow();
    logic [ADDR_BITS-1:0] scrub_start;
    real periods [0:2];
    int intervals [0:2];
    int counts [0:2][0:2];
    realtime window_start;
    realtime window_end;
    realtime gap;
    realtime previous;
    int count;
    int expected;

    periods = '{1.0, 4.0, 10.0};
    intervals = '{0, 1, 3};
    scrub_start = line_address(0, 5, 29'h5000);
    scrub_latency_min = 2;
    scrub_latency_max = 5;
    pacing_check = 1'b1;
    for (int speed = 0; speed < 3; speed++) begin
      core_period = periods[speed];
      wait_cycles(20);
      background_traffic(100, 1000 * (speed + 1));
      wait_quiet();
      for (int choice = 0; choice < 3; choice++) begin
        // at 10 ns two slots and the read turnaround cannot keep up with a read every tick
        if (speed == 2 && intervals[choice] < 3) begin
          counts[speed][choice] = counts[0][choice];
          continue;
        end
        scrub_configure(scrub_start, scrub_start + 34'd255, intervals[choice]);
        scrub_on();
        #(4.0 * ref_period);
        window_start = $realtime;
        #(36.0 * ref_period);
        window_end = $realtime;
        scrub_off();
        wait_quiet();
        count = 0;
        previous = -1.0;
        expected = 36 / (intervals[choice] == 0 ? 1 : intervals[choice]);
        foreach (scrub_raise_times[index])
          if (scrub_raise_times[index] >= window_start && scrub_raise_times[index] < window_end) begin
            count++;
            if (previous >= 0.0) begin
              gap = scrub_raise_times[index] - previous;
              if (gap > (intervals[choice] == 0 ? 1 : intervals[choice]) * ref_period + 10.0 * core_period + 0.01)
                fail($sformatf("scrub reads %0.1f ns apart with interval %0d and core_clk at %0.1f ns", gap,
                               intervals[choice], core_period));
            end
            previous = scrub_raise_times[index];
          end
        counts[speed][choice] = count;
        if (count < expected - 1 || count > expected + 1)
          fail($sformatf("%0d scrub reads in 36 ref_clk ticks with interval %0d and core_clk at %0.1f ns, expected %0d",
                         count, intervals[choice], core_period, expected));
        note($sformatf("core_clk %0.1f ns, interval %0d: %0d scrub reads in 36 ref ticks", core_period, intervals[choice], count));
        scrub_raise_times.delete();
      end
    end
    for (int choice = 0; choice < 3; choice++)
      if (counts[2][choice] - counts[0][choice] > 1 || counts[0][choice] - counts[2][choice] > 1
          || counts[1][choice] - counts[0][choice] > 1 || counts[0][choice] - counts[1][choice] > 1)
        fail($sformatf("scrub rate with interval %0d changes with core_clk: %0d, %0d, %0d reads", intervals[choice],
                       counts[0][choice], counts[1][choice], counts[2][choice]));
    pacing_check = 1'b0;
    core_period = 4.0;
    background_traffic(200, 9000);
    wait_quiet();
    core_period = 1.0;
    wait_cycles(20);
  endtask

  // one-line window, so every read is a pass; with a host write to the line every third cycle
  // every corrected read is also a dropped write-back
  task automatic scrub_line_until(input logic [ADDR_BITS-1:0] line, input bit write_line, input int passes_target,
                                  input int cancels_target);
    int remaining;
    longint limit;
    remaining = passes_target - scrub_passes_model;
    if (cancels_target - scrub_cancels_min > remaining)
      remaining = cancels_target - scrub_cancels_min;
    limit = cycle + 1000 + 6 * remaining;
    scrub_on();
    while (scrub_passes_model < passes_target || scrub_cancels_min < cancels_target) begin
      @(core_sampled);
      if (write_line && cycle % 3 == 0)
        host_write(line, random_data());

      // finished records are dropped as the run goes, the per-cycle checks walk all of them
      if (cycle % 64 == 0)
        prune_records(64);
      if (cycle > limit) begin
        fail($sformatf("scrub counts reached %0d passes and %0d cancels, not %0d and %0d, by cycle %0d",
                       scrub_passes_model, scrub_cancels_min, passes_target, cancels_target, limit));
        break;
      end
    end
    scrub_off();
    wait_quiet();
  endtask

  // SCRUB_STATUS with the scrubber stopped, both counts held at 16'hffff
  task automatic check_scrub_status_saturated();
    logic [31:0] value;
    logic [15:0] passes;
    logic [15:0] cancels_low;
    logic [15:0] cancels_high;
    passes = scrub_passes_model > 65535 ? 16'hffff : 16'(scrub_passes_model);
    cancels_low = scrub_cancels_min > 65535 ? 16'hffff : 16'(scrub_cancels_min);
    cancels_high = scrub_cancels_max > 65535 ? 16'hffff : 16'(scrub_cancels_max);
    ring_check_reads = 1'b0;
    reg_read(REG_SCRUB_STATUS, value);
    ring_check_reads = 1'b1;
    if (value[15:0] != passes || value[31:16] < cancels_low || value[31:16] > cancels_high)
      fail($sformatf("SCRUB_STATUS reads %h after %0d passes and %0d to %0d cancels, expected passes %h and cancels %h to %h",
                     value, scrub_passes_model, scrub_cancels_min, scrub_cancels_max, passes, cancels_low, cancels_high));
    else
      note($sformatf("SCRUB_STATUS %h after %0d passes and %0d to %0d cancels", value, scrub_passes_model,
                     scrub_cancels_min, scrub_cancels_max));
  endtask

  // patrol scrub
  task automatic test_scrub();
    logic [ADDR_BITS-1:0] base;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
    longint writebacks_before;
    longint issues_before;
    longint repeats_before;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int passes_target;
    real ref_saved;

    // 24 lines: clean, corrected, uncorrectable, poisoned and poisoned on a failed device
    base = line_address(0, 1, 29'h3000);
    for (int index = 0; index < 24; index++) begin
      addr = base + 34'(index);
      data = random_data();
      case (index % 6)
        1: memory[addr] = fail_device(encode_line(data, 1'b0), index % 10, index % 4);
        2: memory[addr] = fail_device(fail_device(encode_line(data, 1'b0), 0, FAULT_INVERT), 9, FAULT_STUCK1);
        3: memory[addr] = encode_line(data, 1'b1);
        4: memory[addr] = fail_device(encode_line(data, 1'b1), index % 10, FAULT_INVERT);
        5: memory[addr] = fail_device(encode_line(data, 1'b0), 8, FAULT_RANDOM);
        default: memory[addr] = encode_line(data, 1'b0);
      endcase
    end
    scrub_latency_min = 3;
    scrub_latency_max = 30;
    scrub_configure(base, base + 34'd23, 1);
    scrub_on();
    while (scrub_passes_model < 1)
      @(core_sampled);
    wait_cycles(400);
    reg_check(REG_SCRUB_STATUS);
    reg_check(REG_POSITION_LO);
    drain_log();

    // second pass: everything was repaired or poisoned, so nothing is written
    writebacks_before = writeback_writes;
    passes_target = scrub_passes_model + 1;
    while (scrub_passes_model < passes_target)
      @(core_sampled);
    wait_cycles(200);
    if (writeback_writes != writebacks_before)
      fail($sformatf("%0d scrub write-backs in a pass over repaired lines", writeback_writes - writebacks_before));
    scrub_off();
    wait_quiet();
    reg_check(REG_POSITION_LO);
    reg_check(REG_POSITION_HI);
    reg_check(REG_SCRUB_STATUS);
    check_totals();

    // a range across the 32-bit boundary, with stalls on every port and host writes into it
    base = 34'h0_ffff_fff6;
    for (int index = 0; index < 20; index++)
      set_fault(base + 34'(index), (index * 3) % 10, index % 4);
    scrub_configure(base, base + 34'd19, 1);
    scrub_ready_mode = READY_RANDOM;
    scrub_stall_percent = 50;
    dram_wr_ready_mode = READY_RANDOM;
    dram_wr_stall_percent = 30;
    host_gap_percent = 30;
    scrub_on();
    for (int index = 0; index < 1200; index++) begin
      if (index % 10 == 3)
        host_write(base + 34'($urandom_range(19)), random_data());
      else
        host_write(line_address(1, 3, 8000 + index), random_data());
    end
    wait_cycles(3000);
    reg_check(REG_POSITION_LO);
    reg_check(REG_POSITION_HI);
    scrub_off();
    wait_quiet(20000);
    reg_check(REG_SCRUB_STATUS);
    reg_check(REG_POSITION_HI);

    // scrub returns that match no outstanding read are decoded and logged but write nothing
    for (int index = 0; index < 4; index++) begin
      return_t item;
      item.due = cycle + index;
      item.tag = 16'($urandom());
      item.scrub = 1'b1;
      item.addr = line_address(1, 2, 29'h3300 + index);
      item.raw = fail_device(encode_line(random_data(), 1'b0), index, FAULT_INVERT);
      item.record_id = -1;
      item.intent = INTENT_NONE;
      item.expect_data = '0;
      item.has_decode = 1'b0;
      scrub_returns.push_back(item);
    end
    wait_quiet();
    drain_log();

    // slow returns: never more than two reads outstanding
    scrub_ready_mode = READY_ALWAYS;
    dram_wr_ready_mode = READY_ALWAYS;
    host_gap_percent = 0;
    scrub_latency_min = 60;
    scrub_latency_max = 90;
    scrub_on();
    wait_cycles(1500);
    scrub_off();
    wait_quiet();

    // a range of one line with slow returns: both slots hold that line, the older read takes the
    // first return and every read is written back after its own return
    addr = line_address(1, 1, 29'h3400);
    set_fault(addr, 6, FAULT_INVERT);
    scrub_configure(addr, addr, 1);
    issues_before = scrub_issues;
    repeats_before = scrub_line_repeats;
    writebacks_before = writeback_writes;
    reg_read(REG_SCRUB_STATUS, status_before);
    scrub_on();
    wait_cycles(1500);
    scrub_off();
    wait_quiet();
    if (scrub_line_repeats == repeats_before)
      fail("bench: no second scrub read of the single line while the first was outstanding");
    if (scrub_issues - issues_before < 20)
      fail($sformatf("only %0d scrub reads of a single-line range in 1500 cycles", scrub_issues - issues_before));
    reg_read(REG_SCRUB_STATUS, status_after);
    if (writeback_writes - writebacks_before + status_after[31:16] - status_before[31:16] != scrub_issues - issues_before)
      fail($sformatf("%0d write-backs and %0d cancels for %0d scrub reads of one corrected line",
                     writeback_writes - writebacks_before, status_after[31:16] - status_before[31:16],
                     scrub_issues - issues_before));
    scrub_configure(base, base + 34'd19, 1);

    // enable restarts the walk at scrub_start
    scrub_latency_min = 3;
    scrub_latency_max = 8;
    scrub_on();
    wait_cycles(200);
    scrub_off();
    wait_quiet();
    reg_check(REG_POSITION_LO);
    scrub_on();
    wait_cycles(300);
    scrub_off();
    wait_quiet();
    clear_faults();
    drain_log();
    check_totals();
    note($sformatf("%0d scrub reads, %0d write-backs, cancels between %0d and %0d", scrub_issues, writeback_writes,
                   scrub_cancels_min, scrub_cancels_max));

    // pass and cancel counts saturate at 16 bits
    // ref_clk runs at a quarter of core_clk, the fastest allowed, to keep the 65,536 reads short
    addr = line_address(0, 2, 29'h3500);
    set_fault(addr, 5, FAULT_INVERT);
    scrub_latency_min = 2;
    scrub_latency_max = 2;
    ref_saved = ref_period;
    ref_period = 4.0 * core_period + 0.02;
    scrub_configure(addr, addr, 0);
    scrub_line_until(addr, 1'b1, 65300, 0);
    check_scrub_status_saturated();

    // the line read clean, so only the pass count moves
    faults.delete(addr);
    scrub_line_until(addr, 1'b0, 65540, 0);
    if (scrub_cancels_max >= 65535)
      fail("bench: the cancel count is at its limit before the clean passes");
    check_scrub_status_saturated();

    set_fault(addr, 5, FAULT_INVERT);
    scrub_line_until(addr, 1'b1, 0, 65540);
    check_scrub_status_saturated();
    scrub_line_until(addr, 1'b1, 0, scrub_cancels_min + 100);
    check_scrub_status_saturated();
    ref_period = ref_saved;
    clear_faults();
    drain_log();
    check_totals();
    note($sformatf("saturation: %0d scrub reads, %0d passes, %0d cancels", scrub_issues, scrub_passes_model,
                   scrub_cancels_min));
  endtask

  // everything at once
  task automatic test_random();
    logic [ADDR_BITS-1:0] scrub_start;
    logic [ADDR_BITS-1:0] addr;
    int outcome;
    logic [31:0] value;
    scrub_start = line_address(1, 0, 29'h1000);
    for (int index = 0; index < 48; index += 3)
      set_fault(scrub_start + 34'(index), $urandom_range(9), $urandom_range(3));
    for (int round = 0; round < 6; round++) begin
      rsp_ready_mode = READY_RANDOM;
      rsp_stall_percent = $urandom_range(50);
      dram_wr_ready_mode = READY_RANDOM;
      dram_wr_stall_percent = $urandom_range(50);
      scrub_ready_mode = READY_RANDOM;
      scrub_stall_percent = $urandom_range(50);
      host_gap_percent = $urandom_range(40);
      ring_background_percent = $urandom_range(50);
      scrub_configure(scrub_start, scrub_start + 34'd47, $urandom_range(2));
      scrub_on();
      for (int index = 0; index < 600; index++) begin
        addr = $urandom_range(9) == 0 ? scrub_start + 34'($urandom_range(47)) : line_address(index % 2, $urandom_range(15), 20000 * round + index);
        host_write(addr, random_data(), $urandom_range(15) == 0);
        addr = line_address(index % 2, $urandom_range(15), 20000 * round + $urandom_range(600));
        if ($urandom_range(7) == 0)
          push_host_return(addr, fail_device(read_line(addr), $urandom_range(9), $urandom_range(3)), cycle + index + $urandom_range(5));
        else
          host_read(addr, index + $urandom_range(5));
      end
      register_poller_on = 1'b1;
      fork
        register_poller();
      join_none
      wait_cycles(400 + $urandom_range(400));
      case (round % 3)
        0: core_reset_pulse(32);
        1: ring_reset_pulse(8);
        default: ref_reset_pulse(8);
      endcase
      register_poller_on = 1'b0;
      wait_core_reset_over();
      wait_ring_reset_over();
      wait_ring_idle();
      ring_background_percent = 0;
      scrub_off();
      rsp_ready_mode = READY_ALWAYS;
      dram_wr_ready_mode = READY_ALWAYS;
      scrub_ready_mode = READY_ALWAYS;
      host_gap_percent = 0;
      wait_quiet(40000);
      drain_log();
      check_totals();
    end
  endtask

  // run
  real watchdog_ns = 200000.0;

  task automatic finish_test();
    wait_ring_idle();
    wait_quiet(40000, "final traffic");
    check_writebacks_done();
    if (max_empty_latency >= 0)
      $display("FIGURE empty_read_latency_cycles %0d", max_empty_latency);
    finished = 1;
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real period_argument;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = test_name.len() * 7919 + 17;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    void'($urandom(seed));
    trace_log = $test$plusargs("trace_log");
    trace_ring = $test$plusargs("trace_ring");
    trace_scrub = $test$plusargs("trace_scrub");
    ring_period = 10.0 + 0.001 * $urandom_range(40);
    ref_period = 40.0 + 0.001 * $urandom_range(90);
    ring_phase = 0.1 * $urandom_range(99);
    ref_phase = 0.1 * $urandom_range(399);
    ring_node_id = 4'($urandom_range(15));
    check_signature_package();
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "log":      watchdog_ns = 400000.0;
      "scrub":    watchdog_ns = 400000.0;
      "phases":   watchdog_ns = 300000.0;
      default:    watchdog_ns = 200000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        if (!finished) begin
          finished = 1;
          $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
          $finish;
        end
      end
    join_none
    note($sformatf("test %s seed %0d core_clk %0.3f ns ring_clk %0.3f ns ref_clk %0.3f ns node %0d", test_name, seed,
                   core_period, ring_period, ref_period, ring_node_id));
    power_on();
    read_ranks();
    case (test_name)
      "workload": test_workload();
      "errors":   test_errors();
      "drain":    test_drain();
      "scrub_race": test_scrub_race();
      "wait_bound": test_wait_bound();
      "ring":     test_ring();
      "log":      test_log();
      "resets":   test_resets();
      "phases":   test_phases();
      "pace_slow": test_pace_slow();
      "scrub":    test_scrub();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end
