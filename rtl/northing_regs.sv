module northing_regs
  import northing_ecc_pkg::*;
#(
  parameter int RANKS = 8
) (
  input  logic                     core_clk,
  input  logic                     clk_log,
  input  logic                     core_reset,
  input  logic                     ring_reset_in_core,
  input  logic                     access_request_toggle,
  input  logic                     access_write,
  input  logic [REG_ADDR_BITS-1:0] access_addr,
  input  logic [31:0]              access_wdata,
  output logic                     access_ack_toggle,
  output logic [31:0]              access_rdata,
  output logic                     scrub_enable,
  output logic [ADDR_BITS-1:0]     scrub_start,
  output logic [ADDR_BITS-1:0]     scrub_end,
  output logic [15:0]              scrub_interval,
  input  logic [ADDR_BITS-1:0]     scrub_position,
  input  logic [15:0]              scrub_passes,
  input  logic [15:0]              scrub_cancels,
  output logic                     log_pop,
  output logic                     log_clear_dropped,
  output logic                     log_head_read,
  input  logic [5:0]               log_count,
  input  logic [LOG_BITS-1:0]      log_head,
  input  logic                     log_head_valid,
  input  logic [15:0]              log_dropped,
  output logic [REG_ADDR_BITS-1:0] counter_index,
  output logic                     counter_clear,
  input  logic [COUNTER_BITS-1:0]  counter_value,
  output logic [2:0]               line_total_clear,
  input  logic [31:0]              corrected_lines,
  input  logic [31:0]              uncorrectable_lines,
  input  logic [31:0]              poison_lines,
  output logic                     clock_request
);

  // register map
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ID = 12'h000;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_CONTROL = 12'h001;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_START_LO = 12'h002;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_START_HI = 12'h003;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_END_LO = 12'h004;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_END_HI = 12'h005;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_INTERVAL = 12'h006;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_POSITION_LO = 12'h007;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_POSITION_HI = 12'h008;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SCRUB_STATUS = 12'h009;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LOG_STATUS = 12'h010;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LOG_HEAD_LO = 12'h011;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LOG_HEAD_HI = 12'h012;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LOG_POP = 12'h013;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LOG_DROPPED_CLEAR = 12'h014;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_CORRECTED_LINES = 12'h018;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_UNCORRECTABLE_LINES = 12'h019;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_POISON_LINES = 12'h01a;
  localparam logic [REG_ADDR_BITS-1:0] COUNTER_BASE = 12'h100;
  localparam logic [REG_ADDR_BITS-1:0] COUNTER_LIMIT = REG_ADDR_BITS'(32'h100 + 16 * SUBCHANNELS * RANKS);
  localparam logic [31:0] ID_VALUE = {24'h4e4543, 8'(RANKS)};

  // request receiver on the always-on clock
  logic request_sync;
  logic request_seen;
  logic receiver_hold;
  logic access_start;
  logic access_active;
  logic start;

  sync_cell u_request_sync (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (access_request_toggle),
    .q       (request_sync)
  );

  // while either side is in reset the history follows the synchronizer, so a
  // toggle flipped back by a ring reset is never taken for a request
  assign receiver_hold = core_reset || ring_reset_in_core;
  assign start = !receiver_hold && !access_start && !access_active && request_sync != request_seen;

  always_ff @(posedge core_clk) begin
    if (receiver_hold || start)
      request_seen <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      access_start <= 1'b0;
    else
      access_start <= start;
  end

  // the log gate must be open from the edge that takes the command until the
  // edge that ends the last pulse
  assign clock_request = start || access_start || access_active;

  // access sequence on the log clock
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_COUNTER_WAIT,
    STATE_HEAD_WAIT
  } access_state_t;

  access_state_t            state;
  logic [1:0]               wait_count;
  logic                     command_write;
  logic [REG_ADDR_BITS-1:0] command_addr;
  logic [31:0]              command_wdata;

  assign access_active = state != STATE_IDLE;

  // command taken from the ring node's held request
  always_ff @(posedge clk_log) begin
    if (access_start) begin
      command_write <= access_write;
      command_addr <= access_addr;
      command_wdata <= access_wdata;
    end
  end

  assign counter_index = command_addr;

  // address decode
  logic counter_access;
  logic head_access;
  logic execute_read;
  logic execute_write;

  assign counter_access = command_addr >= COUNTER_BASE && command_addr < COUNTER_LIMIT && command_addr[3:0] < 4'(DEVICES);
  assign head_access = command_addr == ADDR_LOG_HEAD_LO || command_addr == ADDR_LOG_HEAD_HI;
  assign execute_read = state == STATE_EXECUTE && !command_write;
  assign execute_write = state == STATE_EXECUTE && command_write;

  // read value of the plain registers
  logic [31:0] register_value;

  always_comb begin
    case (command_addr)
      ADDR_ID:                  register_value = ID_VALUE;
      ADDR_CONTROL:             register_value = {31'b0, scrub_enable};
      ADDR_SCRUB_START_LO:      register_value = scrub_start[31:0];
      ADDR_SCRUB_START_HI:      register_value = {30'b0, scrub_start[33:32]};
      ADDR_SCRUB_END_LO:        register_value = scrub_end[31:0];
      ADDR_SCRUB_END_HI:        register_value = {30'b0, scrub_end[33:32]};
      ADDR_SCRUB_INTERVAL:      register_value = {16'b0, scrub_interval};
      ADDR_SCRUB_POSITION_LO:   register_value = scrub_position[31:0];
      ADDR_SCRUB_POSITION_HI:   register_value = {30'b0, scrub_position[33:32]};
      ADDR_SCRUB_STATUS:        register_value = {scrub_cancels, scrub_passes};
      ADDR_LOG_STATUS:          register_value = {log_dropped, 10'b0, log_count};
      ADDR_CORRECTED_LINES:     register_value = corrected_lines;
      ADDR_UNCORRECTABLE_LINES: register_value = uncorrectable_lines;
      ADDR_POISON_LINES:        register_value = poison_lines;
      default:                  register_value = 32'b0;
    endcase
  end

  // counter_index changes with the command, so the counter is sampled on the
  // fourth edge after the command is taken
  logic finish;
  logic counter_sample;
  logic head_sample;

  assign counter_sample = state == STATE_COUNTER_WAIT && wait_count == 2'd2;
  assign head_sample = state == STATE_HEAD_WAIT && log_head_valid;
  assign finish = (state == STATE_EXECUTE && !(execute_read && (counter_access || head_access))) || counter_sample || head_sample;

  always_ff @(posedge clk_log) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      wait_count <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start)
            state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          wait_count <= 2'd0;
          if (execute_read && counter_access)
            state <= STATE_COUNTER_WAIT;
          else if (execute_read && head_access)
            state <= STATE_HEAD_WAIT;
          else
            state <= STATE_IDLE;
        end
        STATE_COUNTER_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (counter_sample)
            state <= STATE_IDLE;
        end
        default: begin
          if (head_sample)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk_log) begin
    if (core_reset)
      access_ack_toggle <= 1'b0;
    else if (finish)
      access_ack_toggle <= !access_ack_toggle;
  end

  always_ff @(posedge clk_log) begin
    if (counter_sample)
      access_rdata <= {16'b0, counter_value};
    else if (head_sample)
      access_rdata <= command_addr == ADDR_LOG_HEAD_HI ? {18'b0, log_head[45:32]} : log_head[31:0];
    else if (execute_read)
      access_rdata <= register_value;
  end

  // configuration registers
  always_ff @(posedge clk_log) begin
    if (core_reset) begin
      scrub_enable <= 1'b0;
      scrub_start <= '0;
      scrub_end <= '0;
      scrub_interval <= '0;
    end else if (execute_write) begin
      case (command_addr)
        ADDR_CONTROL:        scrub_enable <= command_wdata[0];
        ADDR_SCRUB_START_LO: scrub_start[31:0] <= command_wdata;
        ADDR_SCRUB_START_HI: scrub_start[33:32] <= command_wdata[1:0];
        ADDR_SCRUB_END_LO:   scrub_end[31:0] <= command_wdata;
        ADDR_SCRUB_END_HI:   scrub_end[33:32] <= command_wdata[1:0];
        ADDR_SCRUB_INTERVAL: scrub_interval <= command_wdata[15:0];
        default:             ;
      endcase
    end
  end

  // one-cycle pulses to the log and counters
  always_ff @(posedge clk_log) begin
    if (core_reset) begin
      log_pop <= 1'b0;
      log_clear_dropped <= 1'b0;
      log_head_read <= 1'b0;
      counter_clear <= 1'b0;
      line_total_clear <= '0;
    end else begin
      log_pop <= execute_write && command_addr == ADDR_LOG_POP;
      log_clear_dropped <= execute_write && command_addr == ADDR_LOG_DROPPED_CLEAR;
      log_head_read <= execute_read && head_access;
      counter_clear <= execute_write && counter_access;
      line_total_clear[0] <= execute_write && command_addr == ADDR_CORRECTED_LINES;
      line_total_clear[1] <= execute_write && command_addr == ADDR_UNCORRECTABLE_LINES;
      line_total_clear[2] <= execute_write && command_addr == ADDR_POISON_LINES;
    end
  end

endmodule
