module northing_scrub
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 clk_scrub,
  input  logic                 core_reset,
  input  logic [PACE_BITS-1:0] pace_gray,
  input  logic                 ref_reset_in_core,
  input  logic                 scrub_enable,
  input  logic [ADDR_BITS-1:0] scrub_start,
  input  logic [ADDR_BITS-1:0] scrub_end,
  input  logic [15:0]          scrub_interval,
  output logic [ADDR_BITS-1:0] scrub_position,
  output logic [15:0]          scrub_passes,
  output logic [15:0]          scrub_cancels,
  output logic                 dram_scrub_valid,
  input  logic                 dram_scrub_ready,
  output logic [ADDR_BITS-1:0] dram_scrub_addr,
  input  logic                 r4_valid,
  input  logic                 r4_scrub,
  input  logic [ADDR_BITS-1:0] r4_addr,
  input  logic [DATA_BITS-1:0] r4_data,
  input  line_class_t          r4_class,
  output logic                 writeback_request,
  output logic                 writeback_abort,
  output logic [ADDR_BITS-1:0] writeback_addr,
  output logic [DATA_BITS-1:0] writeback_data,
  output logic                 writeback_poison,
  input  logic                 writeback_taken,
  input  logic                 write_path_match,
  input  logic                 w1_host_valid,
  input  logic [ADDR_BITS-1:0] w1_addr,
  output logic [2:0]           clock_request
);

  logic [PACE_BITS-1:0] ticks;
  logic                 slot_free;
  logic                 slot_busy;
  logic                 launch;
  logic                 issue;
  logic                 launch_next;
  logic                 restart_next;

  scrub_pace_receiver u_pace_receiver (
    .core_clk,
    .core_reset,
    .ref_reset_in_core,
    .pace_gray,
    .ticks
  );

  scrub_walk u_walk (
    .core_clk,
    .clk_scrub,
    .core_reset,
    .ticks,
    .scrub_enable,
    .scrub_start,
    .scrub_end,
    .scrub_interval,
    .slot_free,
    .scrub_position,
    .scrub_passes,
    .dram_scrub_valid,
    .dram_scrub_ready,
    .dram_scrub_addr,
    .launch,
    .issue,
    .launch_next,
    .restart_next
  );

  scrub_slots u_slots (
    .core_clk,
    .clk_scrub,
    .core_reset,
    .launch,
    .launch_addr (scrub_position),
    .issue,
    .write_path_match,
    .w1_host_valid,
    .w1_addr,
    .r4_valid,
    .r4_scrub,
    .r4_addr,
    .r4_data,
    .r4_class,
    .slot_free,
    .slot_busy,
    .writeback_request,
    .writeback_abort,
    .writeback_addr,
    .writeback_data,
    .writeback_poison,
    .writeback_taken,
    .scrub_cancels
  );

  // regional clock requests, each the state one cycle ahead:
  // [0] a read launches, so the walk and a slot address load
  // [1] the walk restarts at scrub_start
  // [2] a slot is in use, so returns, write-backs and cancels can land
  assign clock_request[0] = launch_next;
  assign clock_request[1] = restart_next;
  assign clock_request[2] = slot_busy;

endmodule
