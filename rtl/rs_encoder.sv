module rs_encoder
  import northing_ecc_pkg::*;
(
  input  logic [8*DATA_DEVICES-1:0] data,
  output logic [15:0]               check
);

  // check symbols p8, p9 solve p8 + p9 = A and p8*a^8 + p9*a^9 = B,
  // with A = sum d_i and B = sum d_i*a^i, so S0 = S1 = 0
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] result;
    result = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++)
      if (gf_mul(value, 8'(candidate)) == 8'h01)
        result = 8'(candidate);
    return result;
  endfunction

  // row b lists the data bits whose XOR gives check bit b
  function automatic logic [16*8*DATA_DEVICES-1:0] check_matrix();
    logic [16*8*DATA_DEVICES-1:0] matrix;
    logic [7:0] scale;
    logic [7:0] unit;
    logic [7:0] sum_plain;
    logic [7:0] sum_weighted;
    logic [7:0] check_low;
    logic [15:0] column;
    matrix = '0;
    scale = gf_inverse(gf_alpha_power(8) ^ gf_alpha_power(9));
    for (int device = 0; device < DATA_DEVICES; device++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        unit = 8'(1 << bit_index);
        sum_plain = unit;
        sum_weighted = gf_mul(unit, gf_alpha_power(device));
        check_low = gf_mul(sum_weighted ^ gf_mul(sum_plain, gf_alpha_power(9)), scale);
        column = {sum_plain ^ check_low, check_low};
        for (int row = 0; row < 16; row++)
          matrix[row*8*DATA_DEVICES + 8*device + bit_index] = column[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [16*8*DATA_DEVICES-1:0] CHECK_MATRIX = check_matrix();

  always_comb begin
    for (int row = 0; row < 16; row++)
      check[row] = ^(data & CHECK_MATRIX[row*8*DATA_DEVICES +: 8*DATA_DEVICES]);
  end

endmodule
