module northing_ring
  import northing_ecc_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_reset,
  input  logic                     core_reset_in_ring,
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,
  input  logic [3:0]               ring_node_id,
  output logic                     access_request_toggle,
  output logic                     access_write,
  output logic [REG_ADDR_BITS-1:0] access_addr,
  output logic [31:0]              access_wdata,
  input  logic                     access_ack_toggle,
  input  logic [31:0]              access_rdata
);

  // flit kinds
  localparam logic [2:0] KIND_WRITE_REQUEST = 3'b001;
  localparam logic [2:0] KIND_READ_REPLY = 3'b100;
  localparam logic [2:0] KIND_WRITE_REPLY = 3'b101;
  localparam logic [2:0] KIND_BUSY_REPLY = 3'b110;
  localparam logic [2:0] KIND_ERROR_REPLY = 3'b111;

  // incoming flit
  logic [3:0]               incoming_node;
  logic [2:0]               incoming_kind;
  logic [REG_ADDR_BITS-1:0] incoming_addr;
  logic                     incoming_request;

  assign incoming_node = ring_in_data[63:60];
  assign incoming_kind = ring_in_data[59:57];
  assign incoming_addr = ring_in_data[43:32];
  assign incoming_request = ring_in_valid && incoming_node == ring_node_id && incoming_kind[2:1] == 2'b00;

  // acknowledge from the core
  // the history follows the synchronizer in every cycle, so it is reloaded
  // while the core is in reset and while nothing is pending, and a change
  // counts only while an access waits for it
  logic ack_sync;
  logic ack_seen;
  logic ack_changed;

  sync_cell u_ack_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       (access_ack_toggle),
    .q       (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ack_seen <= 1'b0;
    else
      ack_seen <= ack_sync;
  end

  assign ack_changed = ack_sync != ack_seen;

  // access state
  // pending runs from acceptance until the reply is sent, waiting until the
  // core's acknowledge or its reset ends the access
  logic pending;
  logic waiting;
  logic reply_error;
  logic accept;
  logic send_reply;

  assign accept = incoming_request && !core_reset_in_ring && !pending;
  assign send_reply = pending && !waiting && !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      reply_error <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
      waiting <= 1'b1;
      reply_error <= 1'b0;
    end else if (waiting) begin
      if (core_reset_in_ring) begin
        waiting <= 1'b0;
        reply_error <= 1'b1;
      end else if (ack_changed) begin
        waiting <= 1'b0;
      end
    end else if (pending) begin
      if (send_reply)
        pending <= 1'b0;
      if (core_reset_in_ring)
        reply_error <= 1'b1;
    end
  end

  // request held toward the core
  // write, address and data stay stable from acceptance until the core's
  // acknowledge; the data register then takes the read value for the reply
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      access_request_toggle <= 1'b0;
    else if (accept)
      access_request_toggle <= !access_request_toggle;
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write <= incoming_kind == KIND_WRITE_REQUEST;
      access_addr <= incoming_addr;
      access_wdata <= ring_in_data[31:0];
    end else if (waiting && !core_reset_in_ring && ack_changed && !access_write) begin
      access_wdata <= access_rdata;
    end
  end

  // reply flit
  logic                 reply_to_error;
  logic [2:0]           reply_kind;
  logic [RING_BITS-1:0] reply_flit;

  assign reply_to_error = reply_error || core_reset_in_ring;

  always_comb begin
    if (reply_to_error)
      reply_kind = KIND_ERROR_REPLY;
    else if (access_write)
      reply_kind = KIND_WRITE_REPLY;
    else
      reply_kind = KIND_READ_REPLY;
  end

  assign reply_flit = {ring_node_id, reply_kind, 13'b0, access_addr, reply_kind == KIND_READ_REPLY ? access_wdata : 32'b0};

  // output slot
  logic                 out_valid_next;
  logic [RING_BITS-1:0] out_data_next;

  always_comb begin
    out_valid_next = ring_in_valid;
    out_data_next = ring_in_data;
    if (incoming_request) begin
      if (core_reset_in_ring)
        out_data_next = {ring_node_id, KIND_ERROR_REPLY, 13'b0, incoming_addr, 32'b0};
      else if (pending)
        out_data_next = {ring_node_id, KIND_BUSY_REPLY, 13'b0, incoming_addr, 32'b0};
      else
        out_valid_next = 1'b0;
    end else if (send_reply) begin
      out_valid_next = 1'b1;
      out_data_next = reply_flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= out_valid_next;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_data_next;
  end

endmodule
