module northing_write
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 clk_write,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 m2s_wr_valid,
  output logic                 m2s_wr_ready,
  input  logic [ADDR_BITS-1:0] m2s_wr_addr,
  input  logic [DATA_BITS-1:0] m2s_wr_data,
  input  logic                 m2s_wr_poison,
  output logic                 dram_wr_valid,
  input  logic                 dram_wr_ready,
  output logic [ADDR_BITS-1:0] dram_wr_addr,
  output logic [LINE_BITS-1:0] dram_wr_data,
  input  logic                 writeback_request,
  input  logic                 writeback_abort,
  input  logic [ADDR_BITS-1:0] writeback_addr,
  input  logic [DATA_BITS-1:0] writeback_data,
  input  logic                 writeback_poison,
  output logic                 writeback_taken,
  input  logic [ADDR_BITS-1:0] scrub_issue_addr,
  output logic                 write_path_match,
  output logic                 w1_host_valid,
  output logic [ADDR_BITS-1:0] w1_addr,
  output logic [2:0]           clock_request
);

  logic host_accept;
  logic writeback_grant;
  logic writeback_load;
  logic w1_clk;

  logic                 w1_valid;
  logic [DATA_BITS-1:0] w1_data;
  logic                 w1_poison;

  logic [15:0]          check [CODEWORDS];
  logic [LINE_BITS-1:0] encoded_line;

  logic                 w2_valid;
  logic [ADDR_BITS-1:0] w2_addr;
  logic [LINE_BITS-1:0] w2_line;

  logic [2:0] fifo_occupancy;
  logic [3:0] occupancy;
  logic       behind_busy;
  logic       fifo_match;

  // host/scrub arbiter and ingress ready
  write_arbiter u_arbiter (
    .core_clk,
    .core_reset,
    .m2s_wr_valid,
    .m2s_wr_ready,
    .writeback_request,
    .writeback_abort,
    .occupancy,
    .host_accept,
    .writeback_grant,
    .writeback_load
  );

  assign writeback_taken = writeback_load;

  // W1 capture, leaf gated
  // the gate opens on the grant alone, which keeps the abort compare out of
  // its enable path. An aborted write-back is captured with w1_valid low.
  clock_gate u_w1_gate (
    .clk         (core_clk),
    .enable      (host_accept || writeback_grant),
    .test_enable (test_mode),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    if (writeback_grant) begin
      w1_addr <= writeback_addr;
      w1_data <= writeback_data;
      w1_poison <= writeback_poison;
    end else begin
      w1_addr <= m2s_wr_addr;
      w1_data <= m2s_wr_data;
      w1_poison <= m2s_wr_poison;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      w1_valid <= 1'b0;
      w1_host_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= host_accept || writeback_load;
      w1_host_valid <= host_accept;
      w2_valid <= w1_valid;
    end
  end

  // encoders
  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_encoder
    rs_encoder u_encoder (
      .data  (w1_data[64*codeword +: 64]),
      .check (check[codeword])
    );
  end

  // beat layout, then the poison signature
  always_comb begin
    logic [7:0] symbol;
    encoded_line = '0;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      for (int device = 0; device < DEVICES; device++) begin
        if (device < DATA_DEVICES)
          symbol = w1_data[64*codeword + 8*device +: 8];
        else
          symbol = check[codeword][8*(device-DATA_DEVICES) +: 8];
        encoded_line[BEAT_BITS*(2*codeword) + 4*device +: 4] = symbol[3:0];
        encoded_line[BEAT_BITS*(2*codeword+1) + 4*device +: 4] = symbol[7:4];
      end
    end
    if (w1_poison)
      encoded_line = encoded_line ^ northing_signature_pkg::POISON_MASK;
  end

  // W2 follows W1 on every clk_write edge and never stalls
  always_ff @(posedge clk_write) begin
    w2_addr <= w1_addr;
    w2_line <= encoded_line;
  end

  write_egress_fifo u_fifo (
    .core_clk,
    .clk_write,
    .core_reset,
    .test_mode,
    .push_valid    (w2_valid),
    .push_addr     (w2_addr),
    .push_line     (w2_line),
    .dram_wr_valid,
    .dram_wr_ready,
    .dram_wr_addr,
    .dram_wr_data,
    .occupancy     (fifo_occupancy),
    .behind_busy,
    .match_addr    (scrub_issue_addr),
    .match         (fifo_match)
  );

  assign occupancy = {1'b0, fifo_occupancy} + {3'b000, w1_valid} + {3'b000, w2_valid};

  assign write_path_match = (w1_valid && (w1_addr == scrub_issue_addr))
                            || (w2_valid && (w2_addr == scrub_issue_addr))
                            || fifo_match;

  // regional clock requests, each the state one cycle ahead:
  // [0] W1 holds a line, so W2 captures it
  // [1] W2 holds a line, so the fifo takes it
  // [2] the entries behind the head hold a line, so the head can refill
  assign clock_request[0] = host_accept || writeback_grant;
  assign clock_request[1] = w1_valid;
  assign clock_request[2] = behind_busy || w2_valid;

endmodule
