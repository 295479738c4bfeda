module scrub_slots
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 clk_scrub,
  input  logic                 core_reset,
  input  logic                 launch,
  input  logic [ADDR_BITS-1:0] launch_addr,
  input  logic                 issue,
  input  logic                 write_path_match,
  input  logic                 w1_host_valid,
  input  logic [ADDR_BITS-1:0] w1_addr,
  input  logic                 r4_valid,
  input  logic                 r4_scrub,
  input  logic [ADDR_BITS-1:0] r4_addr,
  input  logic [DATA_BITS-1:0] r4_data,
  input  line_class_t          r4_class,
  output logic                 slot_free,
  output logic                 slot_busy,
  output logic                 writeback_request,
  output logic                 writeback_abort,
  output logic [ADDR_BITS-1:0] writeback_addr,
  output logic [DATA_BITS-1:0] writeback_data,
  output logic                 writeback_poison,
  input  logic                 writeback_taken,
  output logic [15:0]          scrub_cancels
);

  localparam int SLOTS = 2;

  typedef enum logic [1:0] {
    SLOT_FREE = 2'b00,
    SLOT_ISSUING = 2'b01,
    SLOT_OUTSTANDING = 2'b10,
    SLOT_PENDING = 2'b11
  } slot_state_t;

  slot_state_t          state [SLOTS];
  logic [SLOTS-1:0]     cancelled;
  logic                 older;
  logic [ADDR_BITS-1:0] slot_addr [SLOTS];
  logic [DATA_BITS-1:0] slot_data [SLOTS];
  logic [SLOTS-1:0]     slot_poison;

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] reserve;
  logic [SLOTS-1:0] issuing;
  logic [SLOTS-1:0] owned;
  logic [SLOTS-1:0] w1_hit;
  logic [SLOTS-1:0] cancel;
  logic [SLOTS-1:0] return_hit;
  logic [SLOTS-1:0] returned;
  logic [SLOTS-1:0] capture;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] dropped;
  logic [SLOTS-1:0] dropped_last;
  logic             presented;
  logic             wants_writeback;
  logic [16:0]      cancels_sum;

  assign wants_writeback = (r4_class == CLASS_CORRECTED) || (r4_class == CLASS_UNCORRECTABLE);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_events
    assign free[slot] = state[slot] == SLOT_FREE;
    assign pending[slot] = state[slot] == SLOT_PENDING;
    assign issuing[slot] = (state[slot] == SLOT_ISSUING) && issue;

    // owned from the issue handshake until the write-back is loaded into W1
    assign owned[slot] = (state[slot] == SLOT_OUTSTANDING) || pending[slot] || issuing[slot];
    assign w1_hit[slot] = w1_host_valid && (w1_addr == slot_addr[slot]);
    assign cancel[slot] = owned[slot] && !cancelled[slot]
                          && (w1_hit[slot] || (issuing[slot] && write_path_match));

    assign return_hit[slot] = r4_valid && r4_scrub && (state[slot] == SLOT_OUTSTANDING)
                              && (r4_addr == slot_addr[slot]);
  end

  // lowest free slot takes the launch
  assign reserve[0] = launch && free[0];
  assign reserve[1] = launch && !free[0];

  // two reads of one line return in issue order, so the older slot takes it
  assign returned[0] = return_hit[0] && (!return_hit[1] || !older);
  assign returned[1] = return_hit[1] && (!return_hit[0] || older);

  // presented write-back
  assign presented = (pending[0] && pending[1]) ? older : pending[1];
  assign writeback_request = |pending;
  assign writeback_addr = slot_addr[presented];
  assign writeback_data = slot_data[presented];
  assign writeback_poison = slot_poison[presented];
  assign writeback_abort = writeback_request && w1_hit[presented];
  assign taken[0] = writeback_taken && !presented;
  assign taken[1] = writeback_taken && presented;

  // a pending slot is never marked cancelled and a returning one is not
  // issuing, so only the W1 compare can drop a write-back in this cycle
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_dropped
    assign dropped[slot] = (pending[slot] && w1_hit[slot])
                           || (returned[slot] && wants_writeback && (cancelled[slot] || w1_hit[slot]));
  end

  assign slot_free = |free;
  assign slot_busy = !(&free) || launch;

  // slot states
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int slot = 0; slot < SLOTS; slot++)
        state[slot] <= SLOT_FREE;
      cancelled <= '0;
      older <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (state[slot])
          SLOT_FREE: begin
            cancelled[slot] <= 1'b0;
            if (reserve[slot])
              state[slot] <= SLOT_ISSUING;
          end
          SLOT_ISSUING: begin
            if (issuing[slot]) begin
              cancelled[slot] <= cancel[slot];
              state[slot] <= SLOT_OUTSTANDING;
            end
          end
          SLOT_OUTSTANDING: begin
            cancelled[slot] <= cancelled[slot] || cancel[slot];
            if (returned[slot]) begin
              if (wants_writeback && !cancelled[slot] && !cancel[slot])
                state[slot] <= SLOT_PENDING;
              else
                state[slot] <= SLOT_FREE;
            end
          end
          SLOT_PENDING: begin
            if (cancel[slot] || taken[slot])
              state[slot] <= SLOT_FREE;
          end
          default: state[slot] <= SLOT_FREE;
        endcase
      end
      if (reserve[0])
        older <= !free[1];
      else if (reserve[1])
        older <= 1'b0;
    end
  end

  // slot contents
  // every outstanding slot takes each scrub return, so the address compare
  // stays off the data enables. Only the matching slot keeps the data.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_capture
    assign capture[slot] = r4_valid && r4_scrub && (state[slot] == SLOT_OUTSTANDING);
  end

  always_ff @(posedge clk_scrub) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reserve[slot])
        slot_addr[slot] <= launch_addr;
      if (capture[slot]) begin
        slot_data[slot] <= r4_data;
        slot_poison[slot] <= r4_class == CLASS_UNCORRECTABLE;
      end
    end
  end

  // dropped write-backs, counted a cycle later to keep the return compare
  // off the adder
  always_ff @(posedge core_clk) begin
    if (core_reset)
      dropped_last <= '0;
    else
      dropped_last <= dropped;
  end

  assign cancels_sum = {1'b0, scrub_cancels} + {16'd0, dropped_last[0]} + {16'd0, dropped_last[1]};

  always_ff @(posedge clk_scrub) begin
    if (core_reset)
      scrub_cancels <= '0;
    else if (cancels_sum[16])
      scrub_cancels <= 16'hffff;
    else
      scrub_cancels <= cancels_sum[15:0];
  end

endmodule
