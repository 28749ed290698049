module cde_cmul (
  input         clk,
  input         sweep,
  input         bypass,
  input  [31:0] x,
  input  [11:0] cosine,
  input  [11:0] sine,
  output [31:0] y
);

  // a bypassed lane multiplies by 1024 and rounds at bit 10, which returns x exactly
  // a zero phase arrives as cosine 2047 and sine 0, so clearing the low ten bits of the cosine gives 1024
  wire [11:0] cosine_used = {cosine[11:10], cosine[9:0] & {10{~bypass}}};
  wire [11:0] sine_used = sine;

  // radix-4 digits of cosine and sine, as negate, one and two
  wire [17:0] cosine_code;
  wire [17:0] sine_code;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : digit
      wire [2:0] cosine_bits = (k == 0) ? {cosine_used[1:0], 1'b0} : cosine_used[2*k+1:2*k-1];
      wire [2:0] sine_bits = (k == 0) ? {sine_used[1:0], 1'b0} : sine_used[2*k+1:2*k-1];

      assign cosine_code[3*k +: 3] = booth_code(cosine_bits);
      assign sine_code[3*k +: 3] = booth_code(sine_bits);
    end
  endgenerate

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

      assign ic_rows[18*k +: 18] = booth_row(x[15:0], c_code);
      assign qs_rows[18*k +: 18] = booth_row(x[31:16], s_code_negated);
      assign is_rows[18*k +: 18] = booth_row(x[15:0], s_code);
      assign qc_rows[18*k +: 18] = booth_row(x[31:16], c_code);
      assign ic_negate[k] = c_code[2];
      assign qs_negate[k] = ~s_code[2];
      assign is_negate[k] = s_code[2];
      assign qc_negate[k] = c_code[2];
    end
  endgenerate

  // digits 0 to 2 and 3 to 5, each summed to 23 bits
  reg signed [22:0] low_i;
  reg signed [22:0] high_i;
  reg signed [22:0] low_q;
  reg signed [22:0] high_q;
  reg               bypass_m1;

  always @(posedge clk) begin
    low_i <= row_sum(ic_rows[53:0], qs_rows[53:0], ic_negate[2:0], qs_negate[2:0]);
    high_i <= row_sum(ic_rows[107:54], qs_rows[107:54], ic_negate[5:3], qs_negate[5:3]);
    low_q <= row_sum(is_rows[53:0], qc_rows[53:0], is_negate[2:0], qc_negate[2:0]);
    high_q <= row_sum(is_rows[107:54], qc_rows[107:54], is_negate[5:3], qc_negate[5:3]);
    bypass_m1 <= bypass;
  end

  // sums with the rounding constant
  wire signed [28:0] low_i_wide = {{6{low_i[22]}}, low_i};
  wire signed [28:0] low_q_wide = {{6{low_q[22]}}, low_q};
  wire signed [28:0] high_i_wide = {high_i, 6'd0};
  wire signed [28:0] high_q_wide = {high_q, 6'd0};
  wire signed [28:0] round_constant = sweep ? 29'sd16384 : (bypass_m1 ? 29'sd512 : 29'sd1024);
  wire signed [28:0] sum_i = low_i_wide + high_i_wide + round_constant;
  wire signed [28:0] sum_q = low_q_wide + high_q_wide + round_constant;

  reg [18:0] field_i;
  reg [18:0] field_q;
  reg        bypass_m2;

  always @(posedge clk) begin
    field_i <= sum_i[28:10];
    field_q <= sum_q[28:10];
    bypass_m2 <= bypass_m1;
  end

  // scaling and saturation
  wire overflow_i = (field_i[18] != field_i[17]) | (field_i[17] != field_i[16]);
  wire overflow_q = (field_q[18] != field_q[17]) | (field_q[17] != field_q[16]);
  wire [15:0] limit_i = sweep ? {{5{field_i[18]}}, {11{~field_i[18]}}} : {field_i[18], {15{~field_i[18]}}};
  wire [15:0] limit_q = sweep ? {{5{field_q[18]}}, {11{~field_q[18]}}} : {field_q[18], {15{~field_q[18]}}};
  wire [15:0] scaled_i = sweep ? {{4{field_i[16]}}, field_i[16:5]} : (bypass_m2 ? field_i[15:0] : field_i[16:1]);
  wire [15:0] scaled_q = sweep ? {{4{field_q[16]}}, field_q[16:5]} : (bypass_m2 ? field_q[15:0] : field_q[16:1]);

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

  function [22:0] row_sum;
    input [53:0] first_rows;
    input [53:0] second_rows;
    input [2:0]  first_negate;
    input [2:0]  second_negate;
    reg   [22:0] first0;
    reg   [22:0] first1;
    reg   [22:0] first2;
    reg   [22:0] second0;
    reg   [22:0] second1;
    reg   [22:0] second2;
    begin
      first0 = {{5{first_rows[17]}}, first_rows[17:0]};
      first1 = {{3{first_rows[35]}}, first_rows[35:18], 2'd0};
      first2 = {first_rows[53], first_rows[53:36], 4'd0};
      second0 = {{5{second_rows[17]}}, second_rows[17:0]};
      second1 = {{3{second_rows[35]}}, second_rows[35:18], 2'd0};
      second2 = {second_rows[53], second_rows[53:36], 4'd0};
      row_sum = first0 + first1 + first2 + second0 + second1 + second2
              + {18'd0, first_negate[2], 1'b0, first_negate[1], 1'b0, first_negate[0]}
              + {18'd0, second_negate[2], 1'b0, second_negate[1], 1'b0, second_negate[0]};
    end
  endfunction

endmodule
