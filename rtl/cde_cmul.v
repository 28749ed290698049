module cde_cmul (
  input         clk,
  input         sweep,
  input         bypass,
  input  [31:0] x,
  input  [11:0] cosine,
  input  [11:0] sine,
  output [31:0] y
);

  // the twelve sign weights of -2^17 at weights 4^k sum to 683 * 2^18 modulo 2^29
  localparam [28:0] ROW_WEIGHTS = 29'd683 << 18;

  // a bypassed lane multiplies by 1024 and rounds at bit 10, which returns x exactly
  // a zero phase arrives as cosine 2047 and sine 0, so clearing the low ten bits of the cosine gives 1024
  wire [11:0] cosine_used = {cosine[11:10], cosine[9:0] & {10{~bypass}}};
  wire [11:0] sine_used = sine;

  // data and phasor result, registered beside the lane since both come from across the band, with the cosine and
  // sine as radix-4 digits of negate, one and two
  wire [17:0] cosine_digits;
  wire [17:0] sine_digits;
  reg  [31:0] x_m0;
  reg  [17:0] cosine_code;
  reg  [17:0] sine_code;
  reg         bypass_m0;
  reg         sweep_m0;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : digit
      wire [2:0] cosine_bits = (k == 0) ? {cosine_used[1:0], 1'b0} : cosine_used[2*k+1:2*k-1];
      wire [2:0] sine_bits = (k == 0) ? {sine_used[1:0], 1'b0} : sine_used[2*k+1:2*k-1];

      assign cosine_digits[3*k +: 3] = booth_code(cosine_bits);
      assign sine_digits[3*k +: 3] = booth_code(sine_bits);
    end
  endgenerate

  always @(posedge clk) begin
    x_m0 <= x;
    cosine_code <= cosine_digits;
    sine_code <= sine_digits;
    bypass_m0 <= bypass;
    sweep_m0 <= sweep;
  end

  // partial product rows
  // each row is the one's complement when negative, and the missing 1 is added with the negate bits below
  wire [107:0] ic_rows;
  wire [107:0] qs_rows;
  wire [107:0] is_rows;
  wire [107:0] qc_rows;
  wire [5:0]   ic_negate;
  wire [5:0]   qs_negate;
  wire [5:0]   is_negate;
  wire [5:0]   qc_negate;

  generate
    for (k = 0; k < 6; k = k + 1) begin : row
      wire [2:0] c_code = cosine_code[3*k +: 3];
      wire [2:0] s_code = sine_code[3*k +: 3];
      wire [2:0] s_code_negated = {~s_code[2], s_code[1:0]};

      assign ic_rows[18*k +: 18] = booth_row(x_m0[15:0], c_code);
      assign qs_rows[18*k +: 18] = booth_row(x_m0[31:16], s_code_negated);
      assign is_rows[18*k +: 18] = booth_row(x_m0[15:0], s_code);
      assign qc_rows[18*k +: 18] = booth_row(x_m0[31:16], c_code);
      assign ic_negate[k] = c_code[2];
      assign qs_negate[k] = ~s_code[2];
      assign is_negate[k] = s_code[2];
      assign qc_negate[k] = c_code[2];
    end
  endgenerate

  // the twelve rows of each part reduced to a sum word and two carry words, whose addition waits for the next stage
  // bit 28 of the sum word is always 1 and the carry words are always zero above bit 26 in one and outside bits 27
  // to 8 in the other, so those bits are not kept
  reg [27:0] sum_word_i;
  reg [26:1] carry_word_i;
  reg [27:8] other_carry_i;
  reg [27:0] sum_word_q;
  reg [26:1] carry_word_q;
  reg [27:8] other_carry_q;
  reg        bypass_m1;
  reg        sweep_m1;

  wire [86:0] reduced_i = row_reduce(ic_rows, qs_rows, ic_negate, qs_negate, sweep_m0, bypass_m0);
  wire [86:0] reduced_q = row_reduce(is_rows, qc_rows, is_negate, qc_negate, sweep_m0, bypass_m0);

  always @(posedge clk) begin
    sum_word_i <= reduced_i[27:0];
    carry_word_i <= reduced_i[55:30];
    other_carry_i <= reduced_i[85:66];
    sum_word_q <= reduced_q[27:0];
    carry_word_q <= reduced_q[55:30];
    other_carry_q <= reduced_q[85:66];
    bypass_m1 <= bypass_m0;
    sweep_m1 <= sweep_m0;
  end

  // the three words reduced to two, whose low 15 bits are added here while their high bits wait for the next stage,
  // where bit 28 of the sum word stays 1
  wire [57:0] merged_i = compress({1'b1, sum_word_i}, {2'd0, carry_word_i, 1'b0}, {1'b0, other_carry_i, 8'd0});
  wire [57:0] merged_q = compress({1'b1, sum_word_q}, {2'd0, carry_word_q, 1'b0}, {1'b0, other_carry_q, 8'd0});
  wire [15:0] low_part_i = {1'b0, merged_i[14:0]} + {1'b0, merged_i[43:29]};
  wire [15:0] low_part_q = {1'b0, merged_q[14:0]} + {1'b0, merged_q[43:29]};

  reg [12:0] high_sum_i;
  reg [13:0] high_carry_i;
  reg [4:0]  low_field_i;
  reg        low_carry_i;
  reg [12:0] high_sum_q;
  reg [13:0] high_carry_q;
  reg [4:0]  low_field_q;
  reg        low_carry_q;
  reg        bypass_m2;
  reg        sweep_m2;

  always @(posedge clk) begin
    high_sum_i <= merged_i[27:15];
    high_carry_i <= merged_i[57:44];
    low_field_i <= low_part_i[14:10];
    low_carry_i <= low_part_i[15];
    high_sum_q <= merged_q[27:15];
    high_carry_q <= merged_q[57:44];
    low_field_q <= low_part_q[14:10];
    low_carry_q <= low_part_q[15];
    bypass_m2 <= bypass_m1;
    sweep_m2 <= sweep_m1;
  end

  // bits 28 to 15 of the sum, keeping bits 28 to 26 for the saturation check and bits 26 to 10 for the result
  wire [13:0] high_part_i = {1'b1, high_sum_i} + high_carry_i + {13'd0, low_carry_i};
  wire [13:0] high_part_q = {1'b1, high_sum_q} + high_carry_q + {13'd0, low_carry_q};

  reg [16:0] field_i;
  reg [16:0] field_q;
  reg        negative_i;
  reg        negative_q;
  reg        guard_i;
  reg        guard_q;
  reg        bypass_m3;
  reg        sweep_m3;

  always @(posedge clk) begin
    field_i <= {high_part_i[11:0], low_field_i};
    field_q <= {high_part_q[11:0], low_field_q};
    negative_i <= high_part_i[13];
    negative_q <= high_part_q[13];
    guard_i <= high_part_i[12];
    guard_q <= high_part_q[12];
    bypass_m3 <= bypass_m2;
    sweep_m3 <= sweep_m2;
  end

  // scaling and saturation
  wire overflow_i = (negative_i != guard_i) | (guard_i != field_i[16]);
  wire overflow_q = (negative_q != guard_q) | (guard_q != field_q[16]);
  wire [15:0] limit_i = sweep_m3 ? {{5{negative_i}}, {11{~negative_i}}} : {negative_i, {15{~negative_i}}};
  wire [15:0] limit_q = sweep_m3 ? {{5{negative_q}}, {11{~negative_q}}} : {negative_q, {15{~negative_q}}};
  wire [15:0] scaled_i = sweep_m3 ? {{4{field_i[16]}}, field_i[16:5]} : (bypass_m3 ? field_i[15:0] : field_i[16:1]);
  wire [15:0] scaled_q = sweep_m3 ? {{4{field_q[16]}}, field_q[16:5]} : (bypass_m3 ? field_q[15:0] : field_q[16:1]);

  reg [15:0] y_i;
  reg [15:0] y_q;

  always @(posedge clk) begin
    y_i <= overflow_i ? limit_i : scaled_i;
    y_q <= overflow_q ? limit_q : scaled_q;
  end

  assign y = {y_q, y_i};

  function [2:0] booth_code;
    input [2:0] bits;
    begin
      booth_code[2] = bits[2];
      booth_code[1] = bits[1] ^ bits[0];
      booth_code[0] = (bits == 3'b011) | (bits == 3'b100);
    end
  endfunction

  function [17:0] booth_row;
    input [15:0] value;
    input [2:0]  code;
    reg   [17:0] magnitude;
    begin
      magnitude = ({18{code[1]}} & {value[15], value[15], value}) | ({18{code[0]}} & {value[15], value, 1'b0});
      booth_row = magnitude ^ {18{code[2]}};
    end
  endfunction

  function [57:0] compress;
    input [28:0] a;
    input [28:0] b;
    input [28:0] c;
    reg   [28:0] carry;
    begin
      carry = (a & b) | (a & c) | (b & c);
      compress = {carry[27:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // the sign of each row is inverted and its weight -2^17 taken out, and the weights come back beside the negate bits
  // the rounding constant rides in bits that the rows leave free, 2^14 beside the negate bits for the sweep and 2^9
  // below the last row of each product, once when bypassed and twice otherwise
  function [86:0] row_reduce;
    input [107:0] first_rows;
    input [107:0] second_rows;
    input [5:0]   first_negate;
    input [5:0]   second_negate;
    input         sweep_round;
    input         bypass_round;
    reg   [376:0] operand;
    reg   [231:0] level1;
    reg   [173:0] level2;
    reg   [115:0] level3;
    reg   [57:0]  level4;
    integer       n;
    begin
      for (n = 0; n < 6; n = n + 1) begin
        operand[58*n +: 29] = {11'd0, ~first_rows[18*n+17], first_rows[18*n +: 17]} << (2 * n);
        operand[58*n+29 +: 29] = {11'd0, ~second_rows[18*n+17], second_rows[18*n +: 17]} << (2 * n);
      end
      operand[299] = ~sweep_round;
      operand[328] = ~sweep_round & ~bypass_round;
      operand[376:348] = ROW_WEIGHTS | {14'd0, sweep_round, 14'd0} | negate_word(first_negate, second_negate);
      for (n = 0; n < 4; n = n + 1) begin
        level1[58*n +: 58] = compress(operand[87*n +: 29], operand[87*n+29 +: 29], operand[87*n+58 +: 29]);
      end
      level2[57:0] = compress(level1[28:0], level1[57:29], level1[86:58]);
      level2[115:58] = compress(level1[115:87], level1[144:116], level1[173:145]);
      level2[173:116] = compress(level1[202:174], level1[231:203], operand[376:348]);
      level3[57:0] = compress(level2[28:0], level2[57:29], level2[86:58]);
      level3[115:58] = compress(level2[115:87], level2[144:116], level2[173:145]);
      level4 = compress(level3[28:0], level3[57:29], level3[86:58]);
      row_reduce = {level3[115:87], level4};
    end
  endfunction

  // two negate bits of one weight 4^k sum to at most 2, which fits bits 2k and 2k+1 without a carry
  function [28:0] negate_word;
    input [5:0] first_negate;
    input [5:0] second_negate;
    integer     n;
    begin
      negate_word = 29'd0;
      for (n = 0; n < 6; n = n + 1) begin
        negate_word[2*n] = first_negate[n] ^ second_negate[n];
        negate_word[2*n+1] = first_negate[n] & second_negate[n];
      end
    end
  endfunction

endmodule
