module buffer_queue_memory
  import northing_ecc_pkg::*;
#(
  parameter int POINTER_BITS = 6
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [POINTER_BITS-1:0] write_addr,
  input  logic [DATA_BITS-1:0]    write_data,
  input  logic [TAG_BITS-1:0]     write_tag,
  input  logic                    write_poison,
  input  logic                    read_enable,
  input  logic [POINTER_BITS-1:0] read_addr,
  output logic [DATA_BITS-1:0]    read_data,
  output logic [TAG_BITS-1:0]     read_tag,
  output logic                    read_poison
);

  localparam int WORD_BITS = 64;
  localparam int DATA_WORDS = DATA_BITS / WORD_BITS;
  localparam int STATUS_BITS = TAG_BITS + 1;

  // data words, one macro per 64 bits of the line
  for (genvar word = 0; word < DATA_WORDS; word++) begin : g_data
    sram_64x64_2p u_sram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[WORD_BITS*word +: WORD_BITS]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[WORD_BITS*word +: WORD_BITS])
    );
  end

  // tag and poison
  logic [WORD_BITS-1:0] status_write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // the upper bits of the status word are written as zero and never read
  logic [WORD_BITS-1:0] status_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign status_write_word = {{(WORD_BITS - STATUS_BITS){1'b0}}, write_poison, write_tag};

  sram_64x64_2p u_status_sram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (status_write_word),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (status_read_word)
  );

  assign read_tag = status_read_word[TAG_BITS-1:0];
  assign read_poison = status_read_word[TAG_BITS];

endmodule
