  // GF(2^8) over 0x11D, tables as constants so that the coding functions stay pure
  function automatic logic [4095:0] gf_exp_table();
    logic [4095:0] table_bits;
    logic [7:0] value;
    value = 8'h01;
    for (int exponent = 0; exponent < 512; exponent++) begin
      table_bits[8*exponent +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    return table_bits;
  endfunction

  function automatic logic [2047:0] gf_log_table();
    logic [2047:0] table_bits;
    logic [7:0] value;
    table_bits = '0;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_bits[8*value +: 8] = 8'(exponent);
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    return table_bits;
  endfunction

  localparam logic [4095:0] GF_EXP = gf_exp_table();
  localparam logic [2047:0] GF_LOG = gf_log_table();

  localparam int FAULT_RANDOM = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_INVERT = 3;

  typedef struct {
    logic [1:0]           line_class;
    logic [3:0]           device;
    logic [3:0]           error_codewords;
    logic [DATA_BITS-1:0] data;
    bit                   poison;
  } decoded_t;

  function automatic logic [7:0] gmul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00)
      return 8'h00;
    return GF_EXP[8*(int'(GF_LOG[8*a +: 8]) + int'(GF_LOG[8*b +: 8])) +: 8];
  endfunction

  function automatic logic [7:0] alpha(input int exponent);
    return GF_EXP[8*exponent +: 8];
  endfunction

  // 1 / (alpha^8 + alpha^9)
  function automatic logic [7:0] check_divisor_inverse();
    logic [7:0] divisor;
    divisor = GF_EXP[8*8 +: 8] ^ GF_EXP[8*9 +: 8];
    return GF_EXP[8*(255 - int'(GF_LOG[8*divisor +: 8])) +: 8];
  endfunction

  function automatic logic [7:0] get_symbol(input logic [LINE_BITS-1:0] line, input int codeword, input int device);
    return {line[BEAT_BITS*(2*codeword+1) + 4*device +: 4], line[BEAT_BITS*(2*codeword) + 4*device +: 4]};
  endfunction

  function automatic void put_symbol(ref logic [LINE_BITS-1:0] line, input int codeword, input int device,
                                     input logic [7:0] symbol);
    line[BEAT_BITS*(2*codeword) + 4*device +: 4] = symbol[3:0];
    line[BEAT_BITS*(2*codeword+1) + 4*device +: 4] = symbol[7:4];
  endfunction

  function automatic logic [LINE_BITS-1:0] encode_line(input logic [DATA_BITS-1:0] data, input bit poison);
    /* verilator no_inline_task */
    logic [LINE_BITS-1:0] line;
    logic [7:0] symbol;
    logic [7:0] sum;
    logic [7:0] weighted;
    logic [7:0] check9;
    line = '0;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      sum = 8'h00;
      weighted = 8'h00;
      for (int device = 0; device < DATA_DEVICES; device++) begin
        symbol = data[64*codeword + 8*device +: 8];
        sum ^= symbol;
        weighted ^= gmul(symbol, alpha(device));
        put_symbol(line, codeword, device, symbol);
      end
      check9 = gmul(weighted ^ gmul(sum, alpha(8)), check_divisor_inverse());
      put_symbol(line, codeword, 8, sum ^ check9);
      put_symbol(line, codeword, 9, check9);
    end
    if (poison)
      line ^= POISON_MASK;
    return line;
  endfunction

  function automatic logic [DATA_BITS-1:0] line_data(input logic [LINE_BITS-1:0] line);
    /* verilator no_inline_task */
    logic [DATA_BITS-1:0] data;
    for (int codeword = 0; codeword < CODEWORDS; codeword++)
      for (int device = 0; device < DATA_DEVICES; device++)
        data[64*codeword + 8*device +: 8] = get_symbol(line, codeword, device);
    return data;
  endfunction

  function automatic int lowest_device(input logic [9:0] mask);
    for (int device = 0; device < DEVICES; device++)
      if (mask[device])
        return device;
    return 15;
  endfunction

  function automatic decoded_t decode_line(input logic [LINE_BITS-1:0] line);
    /* verilator no_inline_task */
    decoded_t result;
    logic [7:0] s0 [0:7];
    logic [7:0] s1 [0:7];
    logic [9:0] locate [0:7];
    logic [9:0] locate_any;
    logic [9:0] poison_locate_any;
    logic [7:0] symbol;
    logic [7:0] p0;
    logic [7:0] p1;
    logic [9:0] poison_locate;
    bit all_zero;
    bit poison_ok;
    bit correct_ok;
    int located;

    all_zero = 1;
    poison_ok = 1;
    correct_ok = 1;
    locate_any = '0;
    poison_locate_any = '0;
    result.error_codewords = 4'd0;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      s0[codeword] = 8'h00;
      s1[codeword] = 8'h00;
      for (int device = 0; device < DEVICES; device++) begin
        symbol = get_symbol(line, codeword, device);
        s0[codeword] ^= symbol;
        s1[codeword] ^= gmul(symbol, alpha(device));
      end
      p0 = s0[codeword] ^ SIGNATURE_S0[8*codeword +: 8];
      p1 = s1[codeword] ^ SIGNATURE_S1[8*codeword +: 8];
      for (int device = 0; device < DEVICES; device++) begin
        locate[codeword][device] = s0[codeword] != 8'h00 && s1[codeword] == gmul(alpha(device), s0[codeword]);
        poison_locate[device] = p0 != 8'h00 && p1 == gmul(alpha(device), p0);
      end
      if (s0[codeword] != 8'h00 || s1[codeword] != 8'h00) begin
        all_zero = 0;
        result.error_codewords++;
        if (locate[codeword] == '0)
          correct_ok = 0;
      end
      if ((p0 != 8'h00 || p1 != 8'h00) && poison_locate == '0)
        poison_ok = 0;
      locate_any |= locate[codeword];
      poison_locate_any |= poison_locate;
    end

    result.data = line_data(line);
    if (all_zero) begin
      result.line_class = CLASS_CLEAN;
      result.device = 4'd0;
    end else if (poison_ok && $countones(poison_locate_any) <= 1) begin
      result.line_class = CLASS_POISON;
      result.device = 4'(lowest_device(poison_locate_any));
    end else if (correct_ok && $countones(locate_any) == 1) begin
      result.line_class = CLASS_CORRECTED;
      located = lowest_device(locate_any);
      result.device = 4'(located);
      if (located < DATA_DEVICES)
        for (int codeword = 0; codeword < CODEWORDS; codeword++)
          if (locate[codeword] != '0)
            result.data[64*codeword + 8*located +: 8] ^= s0[codeword];
    end else begin
      result.line_class = CLASS_UNCORRECTABLE;
      result.device = 4'hf;
    end
    result.poison = result.line_class == CLASS_POISON || result.line_class == CLASS_UNCORRECTABLE;
    return result;
  endfunction

  function automatic logic [LINE_BITS-1:0] fail_device(input logic [LINE_BITS-1:0] line, input int device, input int mode);
    /* verilator no_inline_task */
    logic [3:0] nibble;
    for (int beat = 0; beat < 16; beat++) begin
      nibble = line[BEAT_BITS*beat + 4*device +: 4];
      case (mode)
        FAULT_RANDOM: nibble = 4'($urandom_range(15));
        FAULT_STUCK0: nibble = 4'h0;
        FAULT_STUCK1: nibble = 4'hf;
        default:      nibble = ~nibble;
      endcase
      line[BEAT_BITS*beat + 4*device +: 4] = nibble;
    end
    return line;
  endfunction

  function automatic logic [DATA_BITS-1:0] random_data();
    /* verilator no_inline_task */
    logic [DATA_BITS-1:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom();
    return data;
  endfunction

  function automatic logic [DATA_BITS-1:0] default_data(input logic [ADDR_BITS-1:0] addr);
    /* verilator no_inline_task */
    logic [DATA_BITS-1:0] data;
    logic [31:0] mixed;
    mixed = addr[31:0] * 32'h9e3779b1 ^ {30'd0, addr[33:32]} * 32'h7f4a7c15;
    for (int word = 0; word < 16; word++) begin
      mixed = mixed ^ (mixed << 13);
      mixed = mixed ^ (mixed >> 17);
      mixed = mixed ^ (mixed << 5);
      data[32*word +: 32] = mixed;
    end
    return data;
  endfunction

  function automatic string class_name(input logic [1:0] line_class);
    case (line_class)
      CLASS_CLEAN:         return "clean";
      CLASS_CORRECTED:     return "corrected";
      CLASS_UNCORRECTABLE: return "uncorrectable";
      default:             return "poison";
    endcase
  endfunction

  // the signature constants must be the syndromes of the poison mask
  task automatic check_signature_package();
    logic [7:0] symbol;
    logic [7:0] s0;
    logic [7:0] s1;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      s0 = 8'h00;
      s1 = 8'h00;
      for (int device = 0; device < DEVICES; device++) begin
        symbol = get_symbol(POISON_MASK, codeword, device);
        s0 ^= symbol;
        s1 ^= gmul(symbol, alpha(device));
      end
      if (s0 != SIGNATURE_S0[8*codeword +: 8] || s1 != SIGNATURE_S1[8*codeword +: 8])
        fail($sformatf("signature package: codeword %0d syndromes %h/%h, package gives %h/%h", codeword, s0, s1,
                       SIGNATURE_S0[8*codeword +: 8], SIGNATURE_S1[8*codeword +: 8]));
    end
    if (decode_line(encode_line('0, 1'b1)).line_class != CLASS_POISON || decode_line(encode_line('1, 1'b0)).line_class != CLASS_CLEAN)
      fail("bench encoder and decoder disagree");
  endtask
