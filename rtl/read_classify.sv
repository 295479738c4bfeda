module read_classify
  import northing_ecc_pkg::*;
(
  input  logic [CODEWORDS-1:0]              zero,
  input  logic [CODEWORDS-1:0]              covered,
  input  logic [CODEWORDS-1:0]              poison_covered,
  input  logic [CODEWORDS-1:0][DEVICES-1:0] locate,
  input  logic [CODEWORDS-1:0][DEVICES-1:0] poison_locate,
  input  logic [CODEWORDS-1:0][7:0]         s0,
  input  logic [DATA_BITS-1:0]              data_in,
  output line_class_t                       line_class,
  output logic [3:0]                        device,
  output logic [DATA_BITS-1:0]              data_out
);

  // two or more bits set, as one flat OR of pairwise products
  function automatic logic several(input logic [DEVICES-1:0] hits);
    logic [DEVICES*(DEVICES-1)/2-1:0] pairs;
    int index;
    index = 0;
    for (int low = 0; low < DEVICES; low++) begin
      for (int high = low + 1; high < DEVICES; high++) begin
        pairs[index] = hits[low] & hits[high];
        index++;
      end
    end
    return |pairs;
  endfunction

  // one-hot position to device number
  function automatic logic [3:0] encode(input logic [DEVICES-1:0] hits);
    logic [3:0] number;
    number = 4'h0;
    for (int position = 0; position < DEVICES; position++)
      number = number | (hits[position] ? 4'(position) : 4'h0);
    return number;
  endfunction

  // devices located over the whole line
  logic [DEVICES-1:0] device_hits;
  logic [DEVICES-1:0] poison_hits;

  always_comb begin
    device_hits = '0;
    poison_hits = '0;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      device_hits = device_hits | locate[codeword];
      poison_hits = poison_hits | poison_locate[codeword];
    end
  end

  // line decisions
  logic clean;
  logic poison;
  logic corrected;

  assign clean = &zero;
  assign poison = !clean && (&poison_covered) && !several(poison_hits);
  assign corrected = !clean && !poison && (&covered) && (|device_hits) && !several(device_hits);

  always_comb begin
    if (clean)
      line_class = CLASS_CLEAN;
    else if (poison)
      line_class = CLASS_POISON;
    else if (corrected)
      line_class = CLASS_CORRECTED;
    else
      line_class = CLASS_UNCORRECTABLE;
  end

  always_comb begin
    if (clean)
      device = 4'h0;
    else if (poison)
      device = (|poison_hits) ? encode(poison_hits) : NO_DEVICE;
    else if (corrected)
      device = encode(device_hits);
    else
      device = NO_DEVICE;
  end

  // correction
  // Every codeword of a corrected line that has a nonzero syndrome locates the same device,
  // so each codeword's own locate bit, a flop output, selects the symbol to repair.
  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_codeword
    for (genvar position = 0; position < DATA_DEVICES; position++) begin : g_symbol
      localparam int BYTE = DATA_DEVICES * codeword + position;

      logic repair;

      assign repair = corrected && locate[codeword][position];
      assign data_out[8*BYTE +: 8] = data_in[8*BYTE +: 8] ^ (s0[codeword] & {8{repair}});
    end
  end

endmodule
