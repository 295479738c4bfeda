module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // the stage names are how the scan script and the constraints find synchronizers
  // clear_n is asserted asynchronously and released in the receiving domain
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
