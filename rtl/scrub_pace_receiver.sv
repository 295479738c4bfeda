module scrub_pace_receiver
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 ref_reset_in_core,
  input  logic [PACE_BITS-1:0] pace_gray,
  output logic [PACE_BITS-1:0] ticks
);

  logic [PACE_BITS-1:0] gray_sync;
  logic [PACE_BITS-1:0] gray_binary;
  logic [PACE_BITS-1:0] count_now;
  logic [PACE_BITS-1:0] count_last;

  // data synchronizers are never cleared, the reload below handles reset
  for (genvar index = 0; index < PACE_BITS; index++) begin : g_sync
    sync_cell u_sync (
      .clk     (core_clk),
      .clear_n (1'b1),
      .d       (pace_gray[index]),
      .q       (gray_sync[index])
    );
  end

  // gray to binary
  always_comb begin
    gray_binary[PACE_BITS-1] = gray_sync[PACE_BITS-1];
    for (int index = PACE_BITS - 2; index >= 0; index--)
      gray_binary[index] = gray_binary[index+1] ^ gray_sync[index];
  end

  always_ff @(posedge core_clk)
    count_now <= gray_binary;

  // while either side is in reset the history follows the count and no
  // ticks are reported, so a counter reset cannot look like a burst of ticks
  always_ff @(posedge core_clk) begin
    count_last <= count_now;
    if (core_reset || ref_reset_in_core)
      ticks <= '0;
    else
      ticks <= count_now - count_last;
  end

endmodule
