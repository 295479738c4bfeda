module northing_log
  import northing_ecc_pkg::*;
#(
  parameter int RANKS = 8
) (
  input  logic                     core_clk,
  input  logic                     clk_log,
  input  logic                     core_reset,
  input  logic                     r4_valid,
  input  logic                     r4_scrub,
  input  logic [ADDR_BITS-1:0]     r4_addr,
  input  line_class_t              r4_class,
  input  logic [3:0]               r4_device,
  input  logic [3:0]               r4_error_codewords,
  input  logic                     log_pop,
  input  logic                     log_clear_dropped,
  input  logic                     log_head_read,
  output logic [5:0]               log_count,
  output logic [LOG_BITS-1:0]      log_head,
  output logic                     log_head_valid,
  output logic [15:0]              log_dropped,
  input  logic [REG_ADDR_BITS-1:0] counter_index,
  input  logic                     counter_clear,
  output logic [COUNTER_BITS-1:0]  counter_value,
  input  logic [2:0]               line_total_clear,
  output logic [31:0]              corrected_lines,
  output logic [31:0]              uncorrectable_lines,
  output logic [31:0]              poison_lines,
  output logic [1:0]               clock_request
);

  localparam int POINTER_BITS = $clog2(LOG_ENTRIES);
  localparam int RANK_BITS = ADDR_BITS - RANK_LSB;

  // R4 line, held one cycle on the always-on clock while clk_log opens
  logic                 line_enters;
  logic                 event_valid;
  logic                 event_scrub;
  logic [ADDR_BITS-1:0] event_addr;
  line_class_t          event_class;
  logic [3:0]           event_device;
  logic [3:0]           event_error_codewords;

  assign line_enters = r4_valid && (r4_class != CLASS_CLEAN);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      event_valid <= 1'b0;
    else
      event_valid <= line_enters;
  end

  // held through clean lines, which are most of the traffic
  always_ff @(posedge core_clk) begin
    if (line_enters) begin
      event_scrub <= r4_scrub;
      event_addr <= r4_addr;
      event_class <= r4_class;
      event_device <= r4_device;
      event_error_codewords <= r4_error_codewords;
    end
  end

  // register commands, held one cycle so that they stay in step with the line
  logic                     command_enters;
  logic                     pop_command;
  logic                     clear_dropped_command;
  logic                     head_read_command;
  logic                     counter_clear_command;
  logic [2:0]               total_clear_command;
  logic [REG_ADDR_BITS-1:0] counter_index_held;

  assign command_enters = log_pop || log_clear_dropped || log_head_read || counter_clear || (|line_total_clear);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pop_command <= 1'b0;
      clear_dropped_command <= 1'b0;
      head_read_command <= 1'b0;
      counter_clear_command <= 1'b0;
      total_clear_command <= '0;
    end else begin
      pop_command <= log_pop;
      clear_dropped_command <= log_clear_dropped;
      head_read_command <= log_head_read;
      counter_clear_command <= counter_clear;
      total_clear_command <= line_total_clear;
    end
  end

  always_ff @(posedge core_clk)
    counter_index_held <= counter_index;

  // line class
  logic event_corrected;
  logic event_uncorrectable;
  logic event_poison;

  assign event_corrected = event_valid && (event_class == CLASS_CORRECTED);
  assign event_uncorrectable = event_valid && (event_class == CLASS_UNCORRECTABLE);
  assign event_poison = event_valid && (event_class == CLASS_POISON);

  // device counters
  logic                    event_counter_zero;
  logic [COUNTER_BITS-1:0] indexed_counter;

  log_device_counters #(
    .RANKS     (RANKS),
    .RANK_BITS (RANK_BITS)
  ) u_counters (
    .clk                (clk_log),
    .reset              (core_reset),
    .event_increment    (event_corrected),
    .event_subchannel   (event_addr[SUBCHANNEL_BIT]),
    .event_rank         (event_addr[RANK_LSB +: RANK_BITS]),
    .event_device       (event_device),
    .event_counter_zero (event_counter_zero),
    .counter_index      (counter_index_held),
    .counter_clear      (counter_clear_command),
    .counter_value      (indexed_counter)
  );

  always_ff @(posedge core_clk)
    counter_value <= indexed_counter;

  // log rule, on the entry count before a pop of the same cycle
  logic store_wanted;
  logic store_room;
  logic push;
  logic drop;
  logic pop;

  assign store_wanted = (event_corrected && event_counter_zero) || event_uncorrectable;
  assign store_room = event_corrected ? (log_count < 6'(LOG_CORRECTED_LIMIT)) : (log_count < 6'(LOG_ENTRIES));
  assign push = store_wanted && store_room;
  assign drop = store_wanted && !store_room;
  assign pop = pop_command && (log_count != '0);

  // entry queue
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    dropped_since_entry;
  logic [LOG_BITS-1:0]     entry;

  // a clear of the dropped count in the same cycle as a push comes first
  assign entry = {event_addr, event_class, event_scrub, event_device, event_error_codewords,
                  dropped_since_entry && !clear_dropped_command};

  always_ff @(posedge clk_log) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      log_count <= '0;
      dropped_since_entry <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      log_count <= log_count + 6'(push) - 6'(pop);
      dropped_since_entry <= drop || (dropped_since_entry && !push && !clear_dropped_command);
    end
  end

  logic [LOG_BITS-1:0] head_entry;

  sram_32x46_2p u_entries (
    .clk          (clk_log),
    .write_enable (push),
    .write_addr   (write_pointer),
    .write_data   (entry),
    .read_enable  (head_read_command),
    .read_addr    (read_pointer),
    .read_data    (head_entry)
  );

  // head read, answered two cycles after the request
  logic head_empty;

  always_ff @(posedge clk_log) begin
    if (head_read_command)
      head_empty <= log_count == '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      log_head_valid <= 1'b0;
    else
      log_head_valid <= head_read_command;
  end

  assign log_head = head_empty ? '0 : head_entry;

  // dropped lines and line totals
  log_saturating_counter #(
    .WIDTH (16)
  ) u_dropped (
    .clk       (clk_log),
    .reset     (core_reset),
    .increment (drop),
    .clear     (clear_dropped_command),
    .count     (log_dropped)
  );

  log_saturating_counter #(
    .WIDTH (32)
  ) u_corrected_lines (
    .clk       (clk_log),
    .reset     (core_reset),
    .increment (event_corrected),
    .clear     (total_clear_command[0]),
    .count     (corrected_lines)
  );

  log_saturating_counter #(
    .WIDTH (32)
  ) u_uncorrectable_lines (
    .clk       (clk_log),
    .reset     (core_reset),
    .increment (event_uncorrectable),
    .clear     (total_clear_command[1]),
    .count     (uncorrectable_lines)
  );

  log_saturating_counter #(
    .WIDTH (32)
  ) u_poison_lines (
    .clk       (clk_log),
    .reset     (core_reset),
    .increment (event_poison),
    .clear     (total_clear_command[2]),
    .count     (poison_lines)
  );

  // clk_log requests, each opening the edge after next
  // [0] a line that is not clean enters the event register
  // [1] a register command enters the command register
  assign clock_request[0] = line_enters;
  assign clock_request[1] = command_enters;

endmodule
