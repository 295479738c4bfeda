`timescale 1ns/1ps

module northing_ecc_tb;
  import northing_ecc_pkg::*;
  import northing_signature_pkg::*;

  // the design's size, read from ID[7:0] after power-on
  int ranks = 8;

  // clocks, resets and test pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // host
  logic                 m2s_wr_valid = 1'b0;
  logic                 m2s_wr_ready;
  logic [ADDR_BITS-1:0] m2s_wr_addr = '0;
  logic [DATA_BITS-1:0] m2s_wr_data = '0;
  logic                 m2s_wr_poison = 1'b0;
  logic                 s2m_rsp_valid;
  logic                 s2m_rsp_ready = 1'b0;
  logic [TAG_BITS-1:0]  s2m_rsp_tag;
  logic [DATA_BITS-1:0] s2m_rsp_data;
  logic                 s2m_rsp_poison;

  // DRAM controller
  logic                 dram_wr_valid;
  logic                 dram_wr_ready = 1'b0;
  logic [ADDR_BITS-1:0] dram_wr_addr;
  logic [LINE_BITS-1:0] dram_wr_data;
  logic                 dram_rd_valid = 1'b0;
  logic [TAG_BITS-1:0]  dram_rd_tag = '0;
  logic                 dram_rd_scrub = 1'b0;
  logic [ADDR_BITS-1:0] dram_rd_addr = '0;
  logic [LINE_BITS-1:0] dram_rd_data = '0;
  logic                 dram_rd_credit;
  logic                 dram_scrub_valid;
  logic                 dram_scrub_ready = 1'b0;
  logic [ADDR_BITS-1:0] dram_scrub_addr;

  // ring
  logic                 ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic [3:0]           ring_node_id = 4'd5;

  northing_ecc dut (.*);

  `include "northing_tb_code.svh"

  // verdict
  longint cycle = 0;
  int    errors = 0;
  string test_name = "workload";
  int    seed = 1;
  bit    finished = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    if (errors == 40 && !finished) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors in test %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks
  real core_period = 1.0;
  real ring_period = 10.0;
  real ref_period = 40.0;
  real ring_phase = 3.3;
  real ref_phase = 7.7;

  initial begin
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  initial begin
    #(ref_phase);
    forever begin
      ref_clk = 1'b1;
      #(ref_period / 2.0);
      ref_clk = 1'b0;
      #(ref_period / 2.0);
    end
  end

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  `include "northing_tb_core.svh"
  `include "northing_tb_ring.svh"
  `include "northing_tb_tests.svh"

endmodule
