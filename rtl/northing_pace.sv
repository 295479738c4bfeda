module northing_pace
  import northing_ecc_pkg::*;
(
  input  logic                 ref_clk,
  input  logic                 ref_reset,
  output logic [PACE_BITS-1:0] pace_gray
);

  // the count is kept in Gray code only, so the bus comes straight from its flops
  logic [PACE_BITS-1:0] count;
  logic [PACE_BITS-1:0] count_next;

  always_comb begin
    count[PACE_BITS-1] = pace_gray[PACE_BITS-1];
    for (int index = PACE_BITS - 2; index >= 0; index--)
      count[index] = count[index+1] ^ pace_gray[index];
  end

  assign count_next = count + 1'b1;

  always_ff @(posedge ref_clk) begin
    if (ref_reset)
      pace_gray <= '0;
    else
      pace_gray <= count_next ^ (count_next >> 1);
  end

endmodule
