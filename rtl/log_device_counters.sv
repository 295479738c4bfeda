module log_device_counters
  import northing_ecc_pkg::*;
#(
  parameter int RANKS = 8,
  parameter int RANK_BITS = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     event_increment,
  input  logic                     event_subchannel,
  input  logic [RANK_BITS-1:0]     event_rank,
  input  logic [3:0]               event_device,
  output logic                     event_counter_zero,
  input  logic [REG_ADDR_BITS-1:0] counter_index,
  input  logic                     counter_clear,
  output logic [COUNTER_BITS-1:0]  counter_value
);

  localparam int GROUPS = SUBCHANNELS * RANKS;
  localparam int COUNTERS = GROUPS * DEVICES;
  localparam int GROUP_BITS = REG_ADDR_BITS - 4;
  localparam int COUNTER_BASE_GROUP = 'h100 >> 4;

  // event decode
  logic [SUBCHANNELS-1:0] event_subchannel_select;
  logic [RANKS-1:0]       event_rank_select;
  logic [DEVICES-1:0]     event_device_select;

  always_comb begin
    for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++)
      event_subchannel_select[subchannel] = event_subchannel == 1'(subchannel);
    for (int rank = 0; rank < RANKS; rank++)
      event_rank_select[rank] = event_rank == RANK_BITS'(rank);
    for (int device = 0; device < DEVICES; device++)
      event_device_select[device] = event_device == 4'(device);
  end

  // register word address decode, 0x100 + 16 * (subchannel * RANKS + rank) + device
  logic [GROUPS-1:0]  index_group_select;
  logic [DEVICES-1:0] index_device_select;

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      index_group_select[group] = counter_index[REG_ADDR_BITS-1:4] == GROUP_BITS'(COUNTER_BASE_GROUP + group);
    for (int device = 0; device < DEVICES; device++)
      index_device_select[device] = counter_index[3:0] == 4'(device);
  end

  // counters
  logic [COUNTERS-1:0]     event_select;
  logic [COUNTERS-1:0]     index_select;
  logic [COUNTERS-1:0]     counter_nonzero;
  logic [COUNTER_BITS-1:0] count [COUNTERS];

  for (genvar subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin : g_subchannel
    for (genvar rank = 0; rank < RANKS; rank++) begin : g_rank
      for (genvar device = 0; device < DEVICES; device++) begin : g_device
        localparam int GROUP = subchannel * RANKS + rank;
        localparam int INDEX = GROUP * DEVICES + device;

        assign event_select[INDEX] = event_subchannel_select[subchannel] && event_rank_select[rank] && event_device_select[device];
        assign index_select[INDEX] = index_group_select[GROUP] && index_device_select[device];

        log_saturating_counter #(
          .WIDTH (COUNTER_BITS)
        ) u_counter (
          .clk       (clk),
          .reset     (reset),
          .increment (event_increment && event_select[INDEX]),
          .clear     (counter_clear && index_select[INDEX]),
          .count     (count[INDEX])
        );

        assign counter_nonzero[INDEX] = |count[INDEX];
      end
    end
  end

  // the event's counter as the log rule sees it, after a clear in the same cycle.
  // A rank beyond RANKS selects no counter and reads as zero.
  assign event_counter_zero = !(|(event_select & counter_nonzero & ~(index_select & {COUNTERS{counter_clear}})));

  // indexed read, zero for offsets without a counter
  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++)
      counter_value = counter_value | (count[index] & {COUNTER_BITS{index_select[index]}});
  end

endmodule
