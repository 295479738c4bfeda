module northing_read
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 clk_read,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 dram_rd_valid,
  input  logic [TAG_BITS-1:0]  dram_rd_tag,
  input  logic                 dram_rd_scrub,
  input  logic [ADDR_BITS-1:0] dram_rd_addr,
  input  logic [LINE_BITS-1:0] dram_rd_data,
  output logic                 r4_valid,
  output logic                 r4_scrub,
  output logic [TAG_BITS-1:0]  r4_tag,
  output logic [ADDR_BITS-1:0] r4_addr,
  output logic [DATA_BITS-1:0] r4_data,
  output line_class_t          r4_class,
  output logic [3:0]           r4_device,
  output logic [3:0]           r4_error_codewords,
  output logic                 r3_host_valid,
  output logic [2:0]           clock_request
);

  localparam logic [63:0] SIGNATURE0 = northing_signature_pkg::SIGNATURE_S0;
  localparam logic [63:0] SIGNATURE1 = northing_signature_pkg::SIGNATURE_S1;

  // valid bits on the always-on clock
  logic r1_load;
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;

  assign r1_load = dram_rd_valid && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r1_valid <= dram_rd_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  // clk_read requests, one cycle ahead of the capture they open
  // [0] a return loads R1 at the next edge, so R2 captures at the edge after
  // [1] R1 holds a line after the next edge, so R3 captures at the edge after
  // [2] R2 holds a line after the next edge, so R4 captures at the edge after
  assign clock_request[0] = r1_load;
  assign clock_request[1] = r1_valid && !core_reset;
  assign clock_request[2] = r2_valid && !core_reset;

  // R1 capture at the east edge
  logic                 r1_clk;
  logic [TAG_BITS-1:0]  r1_tag;
  logic                 r1_scrub;
  logic [ADDR_BITS-1:0] r1_addr;
  logic [LINE_BITS-1:0] r1_line;

  clock_gate u_r1_gate (
    .clk         (core_clk),
    .enable      (r1_load),
    .test_enable (test_mode),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_tag <= dram_rd_tag;
    r1_scrub <= dram_rd_scrub;
    r1_addr <= dram_rd_addr;
    r1_line <= dram_rd_data;
  end

  // R2 syndromes
  logic [CODEWORDS-1:0][7:0] s0;
  logic [CODEWORDS-1:0][7:0] s1;
  logic [DATA_BITS-1:0]      r1_data;

  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_syndrome
    logic [DEVICES-1:0][7:0] symbols;

    for (genvar device = 0; device < DEVICES; device++) begin : g_symbol
      assign symbols[device] = line_symbol(r1_line, codeword, device);
    end

    // data symbols in host byte order
    for (genvar device = 0; device < DATA_DEVICES; device++) begin : g_data
      assign r1_data[8*(DATA_DEVICES*codeword + device) +: 8] = symbols[device];
    end

    rs_syndrome u_syndrome (
      .symbols (symbols),
      .s0      (s0[codeword]),
      .s1      (s1[codeword])
    );
  end

  logic [CODEWORDS-1:0][7:0] r2_s0;
  logic [CODEWORDS-1:0][7:0] r2_s1;
  logic [DATA_BITS-1:0]      r2_data;
  logic [TAG_BITS-1:0]       r2_tag;
  logic                      r2_scrub;
  logic [ADDR_BITS-1:0]      r2_addr;

  always_ff @(posedge clk_read) begin
    r2_s0 <= s0;
    r2_s1 <= s1;
    r2_data <= r1_data;
    r2_tag <= r1_tag;
    r2_scrub <= r1_scrub;
    r2_addr <= r1_addr;
  end

  // R3 position compares
  logic [CODEWORDS-1:0]              zero;
  logic [CODEWORDS-1:0]              covered;
  logic [CODEWORDS-1:0]              poison_covered;
  logic [CODEWORDS-1:0][DEVICES-1:0] locate;
  logic [CODEWORDS-1:0][DEVICES-1:0] poison_locate;

  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_locate
    logic poison_zero;

    rs_locate #(
      .SIGNATURE0 (SIGNATURE0[8*codeword +: 8]),
      .SIGNATURE1 (SIGNATURE1[8*codeword +: 8])
    ) u_locate (
      .s0            (r2_s0[codeword]),
      .s1            (r2_s1[codeword]),
      .zero          (zero[codeword]),
      .locate        (locate[codeword]),
      .poison_zero   (poison_zero),
      .poison_locate (poison_locate[codeword])
    );

    assign covered[codeword] = zero[codeword] || (|locate[codeword]);
    assign poison_covered[codeword] = poison_zero || (|poison_locate[codeword]);
  end

  logic [CODEWORDS-1:0]              r3_zero;
  logic [CODEWORDS-1:0]              r3_covered;
  logic [CODEWORDS-1:0]              r3_poison_covered;
  logic [CODEWORDS-1:0][DEVICES-1:0] r3_locate;
  logic [CODEWORDS-1:0][DEVICES-1:0] r3_poison_locate;
  logic [CODEWORDS-1:0][7:0]         r3_s0;
  logic [DATA_BITS-1:0]              r3_data;
  logic [TAG_BITS-1:0]               r3_tag;
  logic                              r3_scrub;
  logic [ADDR_BITS-1:0]              r3_addr;

  always_ff @(posedge clk_read) begin
    r3_zero <= zero;
    r3_covered <= covered;
    r3_poison_covered <= poison_covered;
    r3_locate <= locate;
    r3_poison_locate <= poison_locate;
    r3_s0 <= r2_s0;
    r3_data <= r2_data;
    r3_tag <= r2_tag;
    r3_scrub <= r2_scrub;
    r3_addr <= r2_addr;
  end

  // R4 line class and correction
  // codewords with a nonzero syndrome, as an adder tree
  logic [3:0][1:0] pair_count;
  logic [1:0][2:0] quad_count;
  logic [3:0]      error_codewords;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_count
    assign pair_count[pair] = 2'(!r3_zero[2*pair]) + 2'(!r3_zero[2*pair + 1]);
  end

  assign quad_count[0] = 3'(pair_count[0]) + 3'(pair_count[1]);
  assign quad_count[1] = 3'(pair_count[2]) + 3'(pair_count[3]);
  assign error_codewords = 4'(quad_count[0]) + 4'(quad_count[1]);

  line_class_t          line_class;
  logic [3:0]           device;
  logic [DATA_BITS-1:0] corrected_data;

  read_classify u_classify (
    .zero           (r3_zero),
    .covered        (r3_covered),
    .poison_covered (r3_poison_covered),
    .locate         (r3_locate),
    .poison_locate  (r3_poison_locate),
    .s0             (r3_s0),
    .data_in        (r3_data),
    .line_class     (line_class),
    .device         (device),
    .data_out       (corrected_data)
  );

  // early sign of a host line for the response buffer's clock gate
  assign r3_host_valid = r3_valid && !r3_scrub;

  always_ff @(posedge clk_read) begin
    r4_data <= corrected_data;
    r4_class <= line_class;
    r4_device <= device;
    r4_error_codewords <= error_codewords;
    r4_tag <= r3_tag;
    r4_scrub <= r3_scrub;
    r4_addr <= r3_addr;
  end

endmodule
