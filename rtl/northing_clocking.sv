module northing_clocking (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       ref_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       ref_rst_n,
  input  logic       test_mode,
  input  logic [2:0] write_request,
  input  logic [2:0] read_request,
  input  logic [2:0] buffer_request,
  input  logic [2:0] scrub_request,
  input  logic [1:0] log_request,
  input  logic       regs_request,
  output logic       clk_write,
  output logic       clk_read,
  output logic       clk_buffer,
  output logic       clk_scrub,
  output logic       clk_log,
  output logic       core_reset,
  output logic       ring_reset,
  output logic       ref_reset,
  output logic       ring_reset_in_core,
  output logic       ref_reset_in_core,
  output logic       core_reset_in_ring
);

  // reset synchronizers, one per domain
  reset_synchronizer u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_synchronizer u_ring_reset (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  reset_synchronizer u_ref_reset (
    .clk     (ref_clk),
    .reset_n (ref_rst_n),
    .reset   (ref_reset)
  );

  // reset state carried across
  // the raw reset covers the cycles before the synchronous reset rises, and the
  // or cannot glitch because the raw reset is released while the synchronous
  // reset is still high
  logic core_in_reset;
  logic ring_in_reset;
  logic ref_in_reset;

  assign core_in_reset = !core_rst_n || core_reset;
  assign ring_in_reset = !ring_rst_n || ring_reset;
  assign ref_in_reset = !ref_rst_n || ref_reset;

  sync_cell u_core_reset_to_ring (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       (core_in_reset),
    .q       (core_reset_in_ring)
  );

  sync_cell u_ring_reset_to_core (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (ring_in_reset),
    .q       (ring_reset_in_core)
  );

  sync_cell u_ref_reset_to_core (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (ref_in_reset),
    .q       (ref_reset_in_core)
  );

  // request flops, placed beside their gates
  logic [2:0] write_request_q;
  logic [2:0] read_request_q;
  logic [2:0] buffer_request_q;
  logic [2:0] scrub_request_q;
  logic [1:0] log_request_q;
  logic       regs_request_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_request_q <= '0;
      read_request_q <= '0;
      buffer_request_q <= '0;
      scrub_request_q <= '0;
      log_request_q <= '0;
      regs_request_q <= 1'b0;
    end else begin
      write_request_q <= write_request;
      read_request_q <= read_request;
      buffer_request_q <= buffer_request;
      scrub_request_q <= scrub_request;
      log_request_q <= log_request;
      regs_request_q <= regs_request;
    end
  end

  // each gate has its own registered copy of core_reset, so every region sees
  // edges from the second edge after core_reset rises to the first edge after
  // it falls
  logic write_reset_request_q;
  logic read_reset_request_q;
  logic buffer_reset_request_q;
  logic scrub_reset_request_q;
  logic log_reset_request_q;

  always_ff @(posedge core_clk) begin
    write_reset_request_q <= core_reset;
    read_reset_request_q <= core_reset;
    buffer_reset_request_q <= core_reset;
    scrub_reset_request_q <= core_reset;
    log_reset_request_q <= core_reset;
  end

  // regional enables
  logic write_enable;
  logic read_enable;
  logic buffer_enable;
  logic scrub_enable;
  logic log_enable;

  assign write_enable = (|write_request_q) || write_reset_request_q;
  assign read_enable = (|read_request_q) || read_reset_request_q;
  assign buffer_enable = (|buffer_request_q) || buffer_reset_request_q;
  assign scrub_enable = (|scrub_request_q) || scrub_reset_request_q;
  assign log_enable = (|log_request_q) || regs_request_q || log_reset_request_q;

  // regional gates
  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_write)
  );

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_read)
  );

  clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_buffer)
  );

  clock_gate u_scrub_gate (
    .clk         (core_clk),
    .enable      (scrub_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_scrub)
  );

  clock_gate u_log_gate (
    .clk         (core_clk),
    .enable      (log_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_log)
  );

endmodule
