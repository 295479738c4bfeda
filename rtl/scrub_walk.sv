module scrub_walk
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 clk_scrub,
  input  logic                 core_reset,
  input  logic [PACE_BITS-1:0] ticks,
  input  logic                 scrub_enable,
  input  logic [ADDR_BITS-1:0] scrub_start,
  input  logic [ADDR_BITS-1:0] scrub_end,
  input  logic [15:0]          scrub_interval,
  input  logic                 slot_free,
  output logic [ADDR_BITS-1:0] scrub_position,
  output logic [15:0]          scrub_passes,
  output logic                 dram_scrub_valid,
  input  logic                 dram_scrub_ready,
  output logic [ADDR_BITS-1:0] dram_scrub_addr,
  output logic                 launch,
  output logic                 issue,
  output logic                 launch_next,
  output logic                 restart_next
);

  logic        enable_last;
  logic        active;
  logic        restart;
  logic        launch_pending;
  logic        due;
  logic [16:0] tick_count;
  logic [15:0] interval;
  logic        interval_reached;
  logic        wrap;

  assign active = scrub_enable && enable_last;
  assign restart_next = scrub_enable && !enable_last;

  // read pacing in ref_clk ticks
  assign interval_reached = tick_count >= {1'b0, interval};

  // a read is decided one cycle before it is launched, so the walk
  // registers on clk_scrub can request their clock edge in time
  assign launch_next = active && due && !launch_pending && !dram_scrub_valid && slot_free;
  assign launch = launch_pending && scrub_enable;
  assign issue = dram_scrub_valid && dram_scrub_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      enable_last <= 1'b0;
      restart <= 1'b0;
      interval <= 16'd1;
      launch_pending <= 1'b0;
      due <= 1'b0;
      tick_count <= '0;
      dram_scrub_valid <= 1'b0;
    end else begin
      enable_last <= scrub_enable;
      restart <= restart_next;
      // an interval of 0 acts as 1
      interval <= (scrub_interval == 16'd0) ? 16'd1 : scrub_interval;
      launch_pending <= launch_next;
      if (!active) begin
        due <= 1'b0;
        tick_count <= '0;
      end else begin
        due <= (due && !launch_next) || interval_reached;
        if (interval_reached)
          tick_count <= {9'd0, ticks};
        else
          tick_count <= tick_count + {9'd0, ticks};
      end
      if (launch)
        dram_scrub_valid <= 1'b1;
      else if (dram_scrub_ready)
        dram_scrub_valid <= 1'b0;
    end
  end

  // walk
  assign wrap = scrub_position >= scrub_end;

  always_ff @(posedge clk_scrub) begin
    if (core_reset) begin
      scrub_position <= '0;
      scrub_passes <= '0;
    end else if (restart) begin
      scrub_position <= scrub_start;
    end else if (launch) begin
      scrub_position <= wrap ? scrub_start : scrub_position + 1'b1;
      if (wrap && (scrub_passes != 16'hffff))
        scrub_passes <= scrub_passes + 1'b1;
    end
  end

  always_ff @(posedge clk_scrub) begin
    if (launch)
      dram_scrub_addr <= scrub_position;
  end

endmodule
