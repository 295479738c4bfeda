module write_egress_fifo
  import northing_ecc_pkg::*;
#(
  parameter int BEHIND_ENTRIES = 5
) (
  input  logic                 core_clk,
  input  logic                 clk_write,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 push_valid,
  input  logic [ADDR_BITS-1:0] push_addr,
  input  logic [LINE_BITS-1:0] push_line,
  output logic                 dram_wr_valid,
  input  logic                 dram_wr_ready,
  output logic [ADDR_BITS-1:0] dram_wr_addr,
  output logic [LINE_BITS-1:0] dram_wr_data,
  output logic [2:0]           occupancy,
  output logic                 behind_busy,
  input  logic [ADDR_BITS-1:0] match_addr,
  output logic                 match
);

  localparam int ENTRY_BITS = ADDR_BITS + LINE_BITS;

  logic                      head_valid;
  logic [ENTRY_BITS-1:0]     head_entry;
  logic [BEHIND_ENTRIES-1:0] behind_valid;
  logic [BEHIND_ENTRIES-1:0] behind_valid_next;
  logic                      behind_any;
  logic [ENTRY_BITS-1:0]     behind_entry [BEHIND_ENTRIES];
  logic [BEHIND_ENTRIES-1:0] read_pointer;
  logic [BEHIND_ENTRIES-1:0] write_pointer;

  logic                  head_free;
  logic                  take_behind;
  logic                  push_to_head;
  logic                  push_to_behind;
  logic [ENTRY_BITS-1:0] behind_head;
  logic [ENTRY_BITS-1:0] head_source;
  logic [BEHIND_ENTRIES-1:0] behind_clear;
  logic [BEHIND_ENTRIES-1:0] behind_set;
  logic                      clk_head;
  logic [BEHIND_ENTRIES-1:0] clk_behind;

  // head moves
  assign head_free = !head_valid || dram_wr_ready;
  assign behind_busy = behind_any;
  assign take_behind = head_free && behind_busy;
  assign push_to_head = head_free && !behind_busy;
  assign push_to_behind = push_valid && !push_to_head;

  // pointers are one-hot, so the read is an and-or over the entries
  always_comb begin
    behind_head = '0;
    for (int index = 0; index < BEHIND_ENTRIES; index++)
      if (read_pointer[index])
        behind_head = behind_head | behind_entry[index];
  end

  assign head_source = behind_busy ? behind_head : {push_addr, push_line};
  assign behind_clear = take_behind ? read_pointer : '0;
  assign behind_set = push_to_behind ? write_pointer : '0;
  assign behind_valid_next = (behind_valid & ~behind_clear) | behind_set;

  // valid bits and pointers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      behind_valid <= '0;
      behind_any <= 1'b0;
      read_pointer <= BEHIND_ENTRIES'(1);
      write_pointer <= BEHIND_ENTRIES'(1);
    end else begin
      head_valid <= !head_free || behind_busy || push_valid;
      behind_valid <= behind_valid_next;
      behind_any <= |behind_valid_next;
      if (take_behind)
        read_pointer <= {read_pointer[BEHIND_ENTRIES-2:0], read_pointer[BEHIND_ENTRIES-1]};
      if (push_to_behind)
        write_pointer <= {write_pointer[BEHIND_ENTRIES-2:0], write_pointer[BEHIND_ENTRIES-1]};
    end
  end

  // storage
  // each entry has its own leaf gate under clk_write, in place of 674 hold muxes.
  // Every line from W2 is written at the write pointer, so the entry enables
  // come from flops and dram_wr_ready reaches only the head's gate. That entry
  // is free because the ingress ready keeps the fifo within six lines, and the
  // write is discarded when the line goes to the head instead.
  clock_gate u_head_gate (
    .clk         (clk_write),
    .enable      (head_free),
    .test_enable (test_mode),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head)
    head_entry <= head_source;

  for (genvar index = 0; index < BEHIND_ENTRIES; index++) begin : g_behind
    clock_gate u_entry_gate (
      .clk         (clk_write),
      .enable      (push_valid && write_pointer[index]),
      .test_enable (test_mode),
      .gated_clk   (clk_behind[index])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge clk_behind[index])
      entry <= {push_addr, push_line};

    assign behind_entry[index] = entry;
  end

  // the head register drives the port with nothing after it
  assign dram_wr_valid = head_valid;
  assign dram_wr_addr = head_entry[ENTRY_BITS-1 -: ADDR_BITS];
  assign dram_wr_data = head_entry[LINE_BITS-1:0];

  always_comb begin
    occupancy = {2'b00, head_valid};
    for (int index = 0; index < BEHIND_ENTRIES; index++)
      occupancy = occupancy + {2'b00, behind_valid[index]};
  end

  // scrub issue collision
  always_comb begin
    match = head_valid && (dram_wr_addr == match_addr);
    for (int index = 0; index < BEHIND_ENTRIES; index++)
      if (behind_valid[index] && (behind_entry[index][ENTRY_BITS-1 -: ADDR_BITS] == match_addr))
        match = 1'b1;
  end

endmodule
