module rs_locate
  import northing_ecc_pkg::*;
#(
  parameter logic [7:0] SIGNATURE0 = 8'h00,
  parameter logic [7:0] SIGNATURE1 = 8'h00
) (
  input  logic [7:0]         s0,
  input  logic [7:0]         s1,
  output logic               zero,
  output logic [DEVICES-1:0] locate,
  output logic               poison_zero,
  output logic [DEVICES-1:0] poison_locate
);

  // bits of s0 feeding bit out_bit of s0 * weight
  function automatic logic [7:0] product_mask(input logic [7:0] weight, input logic [2:0] out_bit);
    logic [7:0] mask;
    logic [7:0] column;
    for (int k = 0; k < 8; k++) begin
      column = gf_mul(8'(1 << k), weight);
      mask[k] = column[out_bit];
    end
    return mask;
  endfunction

  logic s0_nonzero;
  logic poison_s0_nonzero;

  assign s0_nonzero = |s0;
  assign poison_s0_nonzero = |(s0 ^ SIGNATURE0);
  assign zero = ~|{s0, s1};
  assign poison_zero = ~|{s0 ^ SIGNATURE0, s1 ^ SIGNATURE1};

  // position compares
  // The syndrome less the signature's locates position i when s1 ^ alpha^i*s0 equals
  // SIGNATURE1 ^ alpha^i*SIGNATURE0, so both compares share one difference per position.
  for (genvar position = 0; position < DEVICES; position++) begin : g_position
    localparam logic [7:0] WEIGHT = gf_alpha_power(position);
    localparam logic [7:0] POISON_TARGET = SIGNATURE1 ^ gf_mul(SIGNATURE0, WEIGHT);

    logic [7:0] difference;

    for (genvar out_bit = 0; out_bit < 8; out_bit++) begin : g_bit
      localparam logic [7:0] MASK = product_mask(WEIGHT, 3'(out_bit));

      assign difference[out_bit] = s1[out_bit] ^ (^(s0 & MASK));
    end

    assign locate[position] = s0_nonzero && (difference == 8'h00);
    assign poison_locate[position] = poison_s0_nonzero && (difference == POISON_TARGET);
  end

endmodule
