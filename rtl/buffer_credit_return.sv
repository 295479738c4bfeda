module buffer_credit_return
  import northing_ecc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic response_accepted,
  input  logic scrub_retired,
  output logic credit
);

  localparam int COUNT_BITS = $clog2(READ_CREDITS + 1);

  logic [COUNT_BITS-1:0] pending;
  logic                  credit_next;

  // up to two credits are freed a cycle and one is returned
  assign credit_next = (pending != '0) || response_accepted || scrub_retired;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      credit <= 1'b0;
    end else begin
      pending <= pending + COUNT_BITS'(response_accepted) + COUNT_BITS'(scrub_retired) - COUNT_BITS'(credit_next);
      credit <= credit_next;
    end
  end

endmodule
