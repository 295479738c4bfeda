module write_arbiter
  import northing_ecc_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       m2s_wr_valid,
  output logic       m2s_wr_ready,
  input  logic       writeback_request,
  input  logic       writeback_abort,
  input  logic [3:0] occupancy,
  output logic       host_accept,
  output logic       writeback_grant,
  output logic       writeback_load
);

  localparam int FIFO_ENTRIES = 6;
  localparam int WAIT_BITS = $clog2(SCRUB_WAIT_BOUND + 1);

  logic                 grant_next;
  logic                 ready_next;
  logic [3:0]           committed;
  logic [WAIT_BITS-1:0] wait_count;

  assign host_accept = m2s_wr_valid && m2s_wr_ready;
  assign writeback_load = writeback_grant && writeback_request && !writeback_abort;

  // lines that reach the fifo without another decision, counting an aborted
  // write-back as if it were loaded so the abort compare stays off this path
  assign committed = occupancy + {3'b000, host_accept || writeback_grant};

  // the write-back may use the reserved entry, a host line may not
  assign grant_next = !core_reset && writeback_request && !writeback_grant
                      && (!m2s_wr_valid || (wait_count >= WAIT_BITS'(SCRUB_WAIT_BOUND)))
                      && (committed <= 4'(FIFO_ENTRIES - 1));
  assign ready_next = !core_reset && !grant_next && (committed <= 4'(FIFO_ENTRIES - 2));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      m2s_wr_ready <= 1'b0;
      writeback_grant <= 1'b0;
      wait_count <= '0;
    end else begin
      m2s_wr_ready <= ready_next;
      writeback_grant <= grant_next;
      if (!writeback_request || grant_next)
        wait_count <= '0;
      else if (!writeback_grant && (wait_count < WAIT_BITS'(SCRUB_WAIT_BOUND)))
        wait_count <= wait_count + 1'b1;
    end
  end

endmodule
