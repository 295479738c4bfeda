package northing_ecc_pkg;

  // line and code geometry
  localparam int DEVICES = 10;
  localparam int DATA_DEVICES = 8;
  localparam int CODEWORDS = 8;
  localparam int BEAT_BITS = 40;
  localparam int LINE_BITS = 640;
  localparam int DATA_BITS = 512;
  localparam int ADDR_BITS = 34;
  localparam int TAG_BITS = 16;

  // response buffer and credits
  localparam int BUFFER_LINES = 64;
  localparam int READ_CREDITS = 64;

  // error log and counters
  localparam int LOG_ENTRIES = 32;
  localparam int LOG_CORRECTED_LIMIT = 16;
  localparam int LOG_BITS = 46;
  localparam int SUBCHANNELS = 2;
  localparam int SUBCHANNEL_BIT = 0;
  localparam int RANK_LSB = 30;
  localparam int COUNTER_BITS = 16;

  // scrubber
  localparam int SCRUB_WAIT_BOUND = 16;
  localparam int PACE_BITS = 8;

  // register ring
  localparam int RING_BITS = 64;
  localparam int REG_ADDR_BITS = 12;

  // scan
  localparam int SCAN_CHAINS = 18;

  // line class
  typedef enum logic [1:0] {
    CLASS_CLEAN = 2'b00,
    CLASS_CORRECTED = 2'b01,
    CLASS_UNCORRECTABLE = 2'b10,
    CLASS_POISON = 2'b11
  } line_class_t;

  localparam logic [3:0] NO_DEVICE = 4'hf;

  // GF(2^8), field polynomial x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // symbol of device d in codeword j: low nibble from beat 2j, high nibble from beat 2j+1
  function automatic logic [7:0] line_symbol(input logic [LINE_BITS-1:0] line, input int codeword, input int device);
    return {line[BEAT_BITS*(2*codeword+1) + 4*device +: 4], line[BEAT_BITS*(2*codeword) + 4*device +: 4]};
  endfunction

endpackage
