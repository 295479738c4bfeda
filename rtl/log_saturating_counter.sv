module log_saturating_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             increment,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  // a clear in the same cycle as an increment leaves one
  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (clear)
      count <= WIDTH'(increment);
    else if (increment && !(&count))
      count <= count + 1'b1;
  end

endmodule
