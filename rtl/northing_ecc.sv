module northing_ecc
  import northing_ecc_pkg::*;
#(
  parameter int RANKS = 7
) (
  // clocks, resets and test
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ref_clk,
  input  logic                   ref_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // host write request
  input  logic                   m2s_wr_valid,
  output logic                   m2s_wr_ready,
  input  logic [ADDR_BITS-1:0]   m2s_wr_addr,
  input  logic [DATA_BITS-1:0]   m2s_wr_data,
  input  logic                   m2s_wr_poison,

  // host data response
  output logic                   s2m_rsp_valid,
  input  logic                   s2m_rsp_ready,
  output logic [TAG_BITS-1:0]    s2m_rsp_tag,
  output logic [DATA_BITS-1:0]   s2m_rsp_data,
  output logic                   s2m_rsp_poison,

  // DRAM controller write port
  output logic                   dram_wr_valid,
  input  logic                   dram_wr_ready,
  output logic [ADDR_BITS-1:0]   dram_wr_addr,
  output logic [LINE_BITS-1:0]   dram_wr_data,

  // DRAM controller read return
  input  logic                   dram_rd_valid,
  input  logic [TAG_BITS-1:0]    dram_rd_tag,
  input  logic                   dram_rd_scrub,
  input  logic [ADDR_BITS-1:0]   dram_rd_addr,
  input  logic [LINE_BITS-1:0]   dram_rd_data,
  output logic                   dram_rd_credit,

  // patrol scrub read request
  output logic                   dram_scrub_valid,
  input  logic                   dram_scrub_ready,
  output logic [ADDR_BITS-1:0]   dram_scrub_addr,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,
  input  logic [3:0]             ring_node_id
);

  // clocks and resets
  logic clk_write;
  logic clk_read;
  logic clk_buffer;
  logic clk_scrub;
  logic clk_log;
  logic core_reset;
  logic ring_reset;
  logic ref_reset;
  logic ring_reset_in_core;
  logic ref_reset_in_core;
  logic core_reset_in_ring;

  // regional clock requests, next-cycle values
  logic [2:0] write_request;
  logic [2:0] read_request;
  logic [2:0] buffer_request;
  logic [2:0] scrub_request;
  logic [1:0] log_request;
  logic       regs_request;

  // decoded line at R4
  logic                 r4_valid;
  logic                 r4_scrub;
  logic [TAG_BITS-1:0]  r4_tag;
  logic [ADDR_BITS-1:0] r4_addr;
  logic [DATA_BITS-1:0] r4_data;
  line_class_t          r4_class;
  logic [3:0]           r4_device;
  logic [3:0]           r4_error_codewords;
  logic                 r3_host_valid;

  // scrub write-back into the write arbiter
  logic                 writeback_request;
  logic                 writeback_abort;
  logic [ADDR_BITS-1:0] writeback_addr;
  logic [DATA_BITS-1:0] writeback_data;
  logic                 writeback_poison;
  logic                 writeback_taken;

  // write path contents seen by the scrubber
  logic                 w1_host_valid;
  logic [ADDR_BITS-1:0] w1_addr;
  logic                 write_path_match;

  // pacing count, ref_clk domain
  logic [PACE_BITS-1:0] pace_gray;

  // configuration and status
  logic                 scrub_enable;
  logic [ADDR_BITS-1:0] scrub_start;
  logic [ADDR_BITS-1:0] scrub_end;
  logic [15:0]          scrub_interval;
  logic [ADDR_BITS-1:0] scrub_position;
  logic [15:0]          scrub_passes;
  logic [15:0]          scrub_cancels;

  // register access to the log and counters
  logic                      log_pop;
  logic                      log_clear_dropped;
  logic                      log_head_read;
  logic [5:0]                log_count;
  logic [LOG_BITS-1:0]       log_head;
  logic                      log_head_valid;
  logic [15:0]               log_dropped;
  logic [REG_ADDR_BITS-1:0]  counter_index;
  logic                      counter_clear;
  logic [COUNTER_BITS-1:0]   counter_value;
  logic [2:0]                line_total_clear;
  logic [31:0]               corrected_lines;
  logic [31:0]               uncorrectable_lines;
  logic [31:0]               poison_lines;

  // ring to core access crossing
  logic                      access_request_toggle;
  logic                      access_write;
  logic [REG_ADDR_BITS-1:0]  access_addr;
  logic [31:0]               access_wdata;
  logic                      access_ack_toggle;
  logic [31:0]               access_rdata;

  // scan chains are stitched after placement
  assign scan_out = '0;

  northing_clocking u_clock (
    .core_clk,
    .ring_clk,
    .ref_clk,
    .core_rst_n,
    .ring_rst_n,
    .ref_rst_n,
    .test_mode,
    .write_request,
    .read_request,
    .buffer_request,
    .scrub_request,
    .log_request,
    .regs_request,
    .clk_write,
    .clk_read,
    .clk_buffer,
    .clk_scrub,
    .clk_log,
    .core_reset,
    .ring_reset,
    .ref_reset,
    .ring_reset_in_core,
    .ref_reset_in_core,
    .core_reset_in_ring
  );

  northing_write u_write (
    .core_clk,
    .clk_write,
    .core_reset,
    .test_mode,
    .m2s_wr_valid,
    .m2s_wr_ready,
    .m2s_wr_addr,
    .m2s_wr_data,
    .m2s_wr_poison,
    .dram_wr_valid,
    .dram_wr_ready,
    .dram_wr_addr,
    .dram_wr_data,
    .writeback_request,
    .writeback_abort,
    .writeback_addr,
    .writeback_data,
    .writeback_poison,
    .writeback_taken,
    .scrub_issue_addr (dram_scrub_addr),
    .write_path_match,
    .w1_host_valid,
    .w1_addr,
    .clock_request    (write_request)
  );

  northing_read u_read (
    .core_clk,
    .clk_read,
    .core_reset,
    .test_mode,
    .dram_rd_valid,
    .dram_rd_tag,
    .dram_rd_scrub,
    .dram_rd_addr,
    .dram_rd_data,
    .r4_valid,
    .r4_scrub,
    .r4_tag,
    .r4_addr,
    .r4_data,
    .r4_class,
    .r4_device,
    .r4_error_codewords,
    .r3_host_valid,
    .clock_request (read_request)
  );

  northing_buffer u_buffer (
    .core_clk,
    .clk_buffer,
    .core_reset,
    .test_mode,
    .r3_host_valid,
    .r4_valid,
    .r4_scrub,
    .r4_tag,
    .r4_data,
    .r4_class,
    .s2m_rsp_valid,
    .s2m_rsp_ready,
    .s2m_rsp_tag,
    .s2m_rsp_data,
    .s2m_rsp_poison,
    .dram_rd_credit,
    .clock_request (buffer_request)
  );

  northing_scrub u_scrub (
    .core_clk,
    .clk_scrub,
    .core_reset,
    .pace_gray,
    .ref_reset_in_core,
    .scrub_enable,
    .scrub_start,
    .scrub_end,
    .scrub_interval,
    .scrub_position,
    .scrub_passes,
    .scrub_cancels,
    .dram_scrub_valid,
    .dram_scrub_ready,
    .dram_scrub_addr,
    .r4_valid,
    .r4_scrub,
    .r4_addr,
    .r4_data,
    .r4_class,
    .writeback_request,
    .writeback_abort,
    .writeback_addr,
    .writeback_data,
    .writeback_poison,
    .writeback_taken,
    .write_path_match,
    .w1_host_valid,
    .w1_addr,
    .clock_request (scrub_request)
  );

  northing_pace u_pace (
    .ref_clk,
    .ref_reset,
    .pace_gray
  );

  northing_log #(
    .RANKS (RANKS)
  ) u_log (
    .core_clk,
    .clk_log,
    .core_reset,
    .r4_valid,
    .r4_scrub,
    .r4_addr,
    .r4_class,
    .r4_device,
    .r4_error_codewords,
    .log_pop,
    .log_clear_dropped,
    .log_head_read,
    .log_count,
    .log_head,
    .log_head_valid,
    .log_dropped,
    .counter_index,
    .counter_clear,
    .counter_value,
    .line_total_clear,
    .corrected_lines,
    .uncorrectable_lines,
    .poison_lines,
    .clock_request (log_request)
  );

  northing_regs #(
    .RANKS (RANKS)
  ) u_regs (
    .core_clk,
    .clk_log,
    .core_reset,
    .ring_reset_in_core,
    .access_request_toggle,
    .access_write,
    .access_addr,
    .access_wdata,
    .access_ack_toggle,
    .access_rdata,
    .scrub_enable,
    .scrub_start,
    .scrub_end,
    .scrub_interval,
    .scrub_position,
    .scrub_passes,
    .scrub_cancels,
    .log_pop,
    .log_clear_dropped,
    .log_head_read,
    .log_count,
    .log_head,
    .log_head_valid,
    .log_dropped,
    .counter_index,
    .counter_clear,
    .counter_value,
    .line_total_clear,
    .corrected_lines,
    .uncorrectable_lines,
    .poison_lines,
    .clock_request (regs_request)
  );

  northing_ring u_ring (
    .ring_clk,
    .ring_reset,
    .core_reset_in_ring,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .ring_node_id,
    .access_request_toggle,
    .access_write,
    .access_addr,
    .access_wdata,
    .access_ack_toggle,
    .access_rdata
  );

endmodule
