module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;
  logic reset_stage;

  sync_cell u_release (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (1'b1),
    .q       (released)
  );

  // the synchronizer output falls at any point in the cycle, so two plain
  // flops resample it and every synchronous reset is driven from the last one
  always_ff @(posedge clk) begin
    reset_stage <= !released;
    reset <= reset_stage;
  end

endmodule
