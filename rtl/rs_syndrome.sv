module rs_syndrome
  import northing_ecc_pkg::*;
(
  input  logic [DEVICES-1:0][7:0] symbols,
  output logic [7:0]              s0,
  output logic [7:0]              s1
);

  // symbol bits feeding bit out_bit of s0
  function automatic logic [8*DEVICES-1:0] s0_mask(input logic [2:0] out_bit);
    logic [8*DEVICES-1:0] mask;
    mask = '0;
    for (int device = 0; device < DEVICES; device++)
      mask[8*device + int'(out_bit)] = 1'b1;
    return mask;
  endfunction

  // symbol bits feeding bit out_bit of s1, bit k of device d weighing alpha^d * 2^k
  function automatic logic [8*DEVICES-1:0] s1_mask(input logic [2:0] out_bit);
    logic [8*DEVICES-1:0] mask;
    logic [7:0] weight;
    for (int device = 0; device < DEVICES; device++) begin
      for (int k = 0; k < 8; k++) begin
        weight = gf_mul(8'(1 << k), gf_alpha_power(device));
        mask[8*device + k] = weight[out_bit];
      end
    end
    return mask;
  endfunction

  // one balanced parity tree per syndrome bit
  for (genvar out_bit = 0; out_bit < 8; out_bit++) begin : g_bit
    localparam logic [8*DEVICES-1:0] S0_MASK = s0_mask(3'(out_bit));
    localparam logic [8*DEVICES-1:0] S1_MASK = s1_mask(3'(out_bit));

    assign s0[out_bit] = ^(symbols & S0_MASK);
    assign s1[out_bit] = ^(symbols & S1_MASK);
  end

endmodule
