module northing_buffer
  import northing_ecc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 clk_buffer,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 r3_host_valid,
  input  logic                 r4_valid,
  input  logic                 r4_scrub,
  input  logic [TAG_BITS-1:0]  r4_tag,
  input  logic [DATA_BITS-1:0] r4_data,
  input  line_class_t          r4_class,
  output logic                 s2m_rsp_valid,
  input  logic                 s2m_rsp_ready,
  output logic [TAG_BITS-1:0]  s2m_rsp_tag,
  output logic [DATA_BITS-1:0] s2m_rsp_data,
  output logic                 s2m_rsp_poison,
  output logic                 dram_rd_credit,
  output logic [2:0]           clock_request
);

  localparam int POINTER_BITS = $clog2(BUFFER_LINES);

  typedef struct packed {
    logic                 poison;
    logic [TAG_BITS-1:0]  tag;
    logic [DATA_BITS-1:0] data;
  } response_t;

  // lines leaving R4
  logic      host_line;
  logic      scrub_line;
  response_t r4_response;

  assign host_line = r4_valid && !r4_scrub;
  assign scrub_line = r4_valid && r4_scrub;
  assign r4_response.poison = (r4_class == CLASS_UNCORRECTABLE) || (r4_class == CLASS_POISON);
  assign r4_response.tag = r4_tag;
  assign r4_response.data = r4_data;

  // queue and output stage state, always-on clock
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  read_in_flight;
  logic                  head_valid;
  logic                  second_valid;

  logic queue_empty;
  logic stage_busy;
  logic read_free;
  logic read_on_pop;
  logic queue_read;
  logic bypass;
  logic queue_write;
  logic pop;

  assign queue_empty = write_pointer == read_pointer;
  assign pop = head_valid && s2m_rsp_ready;

  // bypass only when no older line is queued or being read
  assign bypass = host_line && queue_empty && !read_in_flight && !second_valid;
  assign queue_write = host_line && !bypass;

  // read ahead while the output stage has room for the word when it arrives.
  // With two of head, second and read in flight taken, the read waits for a pop,
  // and s2m_rsp_ready reaches the macro read enables through this one gate.
  assign stage_busy = (head_valid && second_valid) || (head_valid && read_in_flight) || (second_valid && read_in_flight);
  assign read_free = !queue_empty && !stage_busy;
  assign read_on_pop = !queue_empty && stage_busy;
  assign queue_read = read_free || (read_on_pop && s2m_rsp_ready);

  // SRAM queue
  response_t queue_response;

  buffer_queue_memory #(
    .POINTER_BITS (POINTER_BITS)
  ) u_queue (
    .clk          (clk_buffer),
    .write_enable (queue_write),
    .write_addr   (write_pointer[POINTER_BITS-1:0]),
    .write_data   (r4_response.data),
    .write_tag    (r4_response.tag),
    .write_poison (r4_response.poison),
    .read_enable  (queue_read),
    .read_addr    (read_pointer[POINTER_BITS-1:0]),
    .read_data    (queue_response.data),
    .read_tag     (queue_response.tag),
    .read_poison  (queue_response.poison)
  );

  // two-entry output stage, the head on the port
  response_t incoming;
  response_t head;
  response_t second;
  logic      incoming_valid;
  logic      head_load;
  logic      second_load;

  assign incoming_valid = bypass || read_in_flight;
  assign incoming = read_in_flight ? queue_response : r4_response;
  assign head_load = (pop && (second_valid || incoming_valid)) || (!head_valid && incoming_valid);
  assign second_load = incoming_valid && (pop || !second_valid);

  // each entry has a leaf gate under clk_buffer, so that s2m_rsp_ready reaches two
  // gate enables instead of the selects of 1,058 hold muxes
  logic clk_head;
  logic clk_second;

  clock_gate u_head_gate (
    .clk         (clk_buffer),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (clk_head)
  );

  clock_gate u_second_gate (
    .clk         (clk_buffer),
    .enable      (second_load),
    .test_enable (test_mode),
    .gated_clk   (clk_second)
  );

  always_ff @(posedge clk_head)
    head <= second_valid ? second : incoming;

  always_ff @(posedge clk_second)
    second <= incoming;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_in_flight <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (queue_write)
        write_pointer <= write_pointer + 1'b1;
      if (queue_read)
        read_pointer <= read_pointer + 1'b1;
      read_in_flight <= queue_read;
      head_valid <= second_valid || incoming_valid || (head_valid && !pop);
      if (pop)
        second_valid <= second_valid && incoming_valid;
      else
        second_valid <= second_valid || (head_valid && incoming_valid);
    end
  end

  assign s2m_rsp_valid = head_valid;
  assign s2m_rsp_tag = head.tag;
  assign s2m_rsp_data = head.data;
  assign s2m_rsp_poison = head.poison;

  // credit return
  buffer_credit_return u_credit (
    .clk               (core_clk),
    .reset             (core_reset),
    .response_accepted (pop),
    .scrub_retired     (scrub_line),
    .credit            (dram_rd_credit)
  );

  // clk_buffer requests, each opening the edge after next
  // [0] R4 holds a host line next cycle
  // [1] the second entry may hold a line next cycle, so a pop can move it to the head
  //     (a pop that leaves the stage empty loads nothing and needs no edge)
  // [2] the queue may hold a line next cycle, so a read or its arrival can follow
  assign clock_request[0] = r3_host_valid;
  assign clock_request[1] = second_valid || (head_valid && incoming_valid);
  assign clock_request[2] = !queue_empty || queue_write;

endmodule
