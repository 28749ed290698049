module cde_butterfly (
  input          clk,
  input          rst,
  input          scan_en,
  input          abort,
  input          radix4,
  input          pass_through,
  input          in_valid,
  input  [255:0] in_data,
  output         out_valid,
  output [255:0] out_data
);

  reg  [4:0] valid;
  wire       data_clk;

  always @(posedge clk) begin
    if (rst | abort) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid[3:0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // sums and differences of inputs n and n+4
  // in radix-4 mode inputs 0 to 3 and 4 to 7 pass doubled, so that both halves see the scale of radix 8
  wire [67:0] u_i;
  wire [67:0] u_q;
  wire [67:0] v_i;
  wire [67:0] v_q;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : first
      wire signed [16:0] a_i = {in_data[32*n+15], in_data[32*n +: 16]};
      wire signed [16:0] a_q = {in_data[32*n+31], in_data[32*n+16 +: 16]};
      wire signed [16:0] b_i = {in_data[32*n+143], in_data[32*n+128 +: 16]};
      wire signed [16:0] b_q = {in_data[32*n+159], in_data[32*n+144 +: 16]};
      reg signed [16:0] sum_i;
      reg signed [16:0] sum_q;
      reg signed [16:0] difference_i;
      reg signed [16:0] difference_q;

      always @(posedge data_clk) begin
        sum_i <= a_i + (radix4 ? a_i : b_i);
        sum_q <= a_q + (radix4 ? a_q : b_q);
        difference_i <= (radix4 ? b_i : a_i) + (radix4 ? b_i : -b_i);
        difference_q <= (radix4 ? b_q : a_q) + (radix4 ? b_q : -b_q);
      end

      assign u_i[17*n +: 17] = sum_i;
      assign u_q[17*n +: 17] = sum_q;
      assign v_i[17*n +: 17] = difference_i;
      assign v_q[17*n +: 17] = difference_q;
    end
  endgenerate

  wire signed [16:0] u0_i = u_i[16:0];
  wire signed [16:0] u1_i = u_i[33:17];
  wire signed [16:0] u2_i = u_i[50:34];
  wire signed [16:0] u3_i = u_i[67:51];
  wire signed [16:0] u0_q = u_q[16:0];
  wire signed [16:0] u1_q = u_q[33:17];
  wire signed [16:0] u2_q = u_q[50:34];
  wire signed [16:0] u3_q = u_q[67:51];
  wire signed [16:0] v0_i = v_i[16:0];
  wire signed [16:0] v1_i = v_i[33:17];
  wire signed [16:0] v2_i = v_i[50:34];
  wire signed [16:0] v3_i = v_i[67:51];
  wire signed [16:0] v0_q = v_q[16:0];
  wire signed [16:0] v1_q = v_q[33:17];
  wire signed [16:0] v2_q = v_q[50:34];
  wire signed [16:0] v3_q = v_q[67:51];

  // even half, first radix-2 step
  reg signed [17:0] e0_i;
  reg signed [17:0] e0_q;
  reg signed [17:0] e1_i;
  reg signed [17:0] e1_q;
  reg signed [17:0] e2_i;
  reg signed [17:0] e2_q;
  reg signed [17:0] e3_i;
  reg signed [17:0] e3_q;

  always @(posedge data_clk) begin
    e0_i <= u0_i + u2_i;
    e0_q <= u0_q + u2_q;
    e1_i <= u0_i - u2_i;
    e1_q <= u0_q - u2_q;
    e2_i <= u1_i + u3_i;
    e2_q <= u1_q + u3_q;
    e3_i <= u1_i - u3_i;
    e3_q <= u1_q - u3_q;
  end

  // odd half, inputs 1 and 3 taken in units of 23170 and rotated by (1-j) and -(1+j)
  // input 2 enters p and m as v2 in radix-4 mode and as -j v2 otherwise, a swap whose negation stays in the adder
  wire signed [16:0] w2_i = radix4 ? v2_i : v2_q;
  wire signed [16:0] w2_q = radix4 ? v2_q : v2_i;

  wire signed [17:0] v1_i_wide = {v1_i[16], v1_i};
  wire signed [17:0] v1_q_wide = {v1_q[16], v1_q};
  wire signed [17:0] v3_i_wide = {v3_i[16], v3_i};
  wire signed [17:0] v3_q_wide = {v3_q[16], v3_q};

  reg signed [17:0] p_i;
  reg signed [17:0] p_q;
  reg signed [17:0] m_i;
  reg signed [17:0] m_q;
  reg signed [17:0] w1_i;
  reg signed [17:0] w1_q;
  reg signed [17:0] w3_i;
  reg signed [17:0] w3_q;

  always @(posedge data_clk) begin
    p_i <= v0_i + w2_i;
    p_q <= radix4 ? v0_q + w2_q : v0_q - w2_q;
    m_i <= v0_i - w2_i;
    m_q <= radix4 ? v0_q - w2_q : v0_q + w2_q;
    w1_i <= radix4 ? v1_i_wide : v1_i + v1_q;
    w1_q <= radix4 ? v1_q_wide : v1_q - v1_i;
    w3_i <= radix4 ? v3_i_wide : v3_q - v3_i;
    w3_q <= radix4 ? v3_q_wide : -(v3_i + v3_q);
  end

  // even outputs, odd second radix-2 step
  reg signed [18:0] even0_i;
  reg signed [18:0] even0_q;
  reg signed [18:0] even2_i;
  reg signed [18:0] even2_q;
  reg signed [18:0] even4_i;
  reg signed [18:0] even4_q;
  reg signed [18:0] even6_i;
  reg signed [18:0] even6_q;
  reg signed [18:0] s_i;
  reg signed [18:0] s_q;
  reg signed [18:0] r_i;
  reg signed [18:0] r_q;
  reg signed [17:0] p3_i;
  reg signed [17:0] p3_q;
  reg signed [17:0] m3_i;
  reg signed [17:0] m3_q;

  always @(posedge data_clk) begin
    even0_i <= e0_i + e2_i;
    even0_q <= e0_q + e2_q;
    even4_i <= e0_i - e2_i;
    even4_q <= e0_q - e2_q;
    even2_i <= e1_i + e3_q;
    even2_q <= e1_q - e3_i;
    even6_i <= e1_i - e3_q;
    even6_q <= e1_q + e3_i;
    s_i <= w1_i + w3_i;
    s_q <= w1_q + w3_q;
    r_i <= w1_i - w3_i;
    r_q <= w1_q - w3_q;
    p3_i <= p_i;
    p3_q <= p_q;
    m3_i <= m_i;
    m3_q <= m_q;
  end

  // 23170 y = 32768 y - 9598 y, and radix-4 mode drops the 9598 y part
  // only floor(9598 y / 2^15) and whether 9598 y has a fraction are needed, which is exact for the rounding at bit 18
  wire signed [18:0] p3_i_wide = {p3_i[17], p3_i};
  wire signed [18:0] p3_q_wide = {p3_q[17], p3_q};
  wire signed [18:0] m3_i_wide = {m3_i[17], m3_i};
  wire signed [18:0] m3_q_wide = {m3_q[17], m3_q};
  wire [43:0] scaled_s_i = scaled(s_i);
  wire [43:0] scaled_s_q = scaled(s_q);
  wire [43:0] scaled_r_i = scaled(r_i);
  wire [43:0] scaled_r_q = scaled(r_q);

  reg [43:0] high_s_i;
  reg [43:0] high_s_q;
  reg [43:0] high_r_i;
  reg [43:0] high_r_q;
  reg signed [19:0] base1_i;
  reg signed [19:0] base1_q;
  reg signed [19:0] base3_i;
  reg signed [19:0] base3_q;
  reg signed [19:0] base5_i;
  reg signed [19:0] base5_q;
  reg signed [19:0] base7_i;
  reg signed [19:0] base7_q;
  reg signed [15:0] round0_i;
  reg signed [15:0] round0_q;
  reg signed [15:0] round2_i;
  reg signed [15:0] round2_q;
  reg signed [15:0] round4_i;
  reg signed [15:0] round4_q;
  reg signed [15:0] round6_i;
  reg signed [15:0] round6_q;

  wire signed [19:0] even0_i_sum = {even0_i[18], even0_i} + 20'sd4;
  wire signed [19:0] even0_q_sum = {even0_q[18], even0_q} + 20'sd4;
  wire signed [19:0] even2_i_sum = {even2_i[18], even2_i} + 20'sd4;
  wire signed [19:0] even2_q_sum = {even2_q[18], even2_q} + 20'sd4;
  wire signed [19:0] even4_i_sum = {even4_i[18], even4_i} + 20'sd4;
  wire signed [19:0] even4_q_sum = {even4_q[18], even4_q} + 20'sd4;
  wire signed [19:0] even6_i_sum = {even6_i[18], even6_i} + 20'sd4;
  wire signed [19:0] even6_q_sum = {even6_q[18], even6_q} + 20'sd4;

  always @(posedge data_clk) begin
    high_s_i <= scaled_s_i & {44{~radix4}};
    high_s_q <= scaled_s_q & {44{~radix4}};
    high_r_i <= scaled_r_i & {44{~radix4}};
    high_r_q <= scaled_r_q & {44{~radix4}};
    base1_i <= p3_i_wide + s_i + 20'sd4;
    base1_q <= p3_q_wide + s_q + 20'sd4;
    base5_i <= p3_i_wide - s_i + 20'sd4;
    base5_q <= p3_q_wide - s_q + 20'sd4;
    base3_i <= m3_i_wide + r_q + 20'sd4;
    base3_q <= m3_q_wide - r_i + 20'sd4;
    base7_i <= m3_i_wide - r_q + 20'sd4;
    base7_q <= m3_q_wide + r_i + 20'sd4;
    round0_i <= saturate({even0_i_sum[19], even0_i_sum[19:3]});
    round0_q <= saturate({even0_q_sum[19], even0_q_sum[19:3]});
    round2_i <= saturate({even2_i_sum[19], even2_i_sum[19:3]});
    round2_q <= saturate({even2_q_sum[19], even2_q_sum[19:3]});
    round4_i <= saturate({even4_i_sum[19], even4_i_sum[19:3]});
    round4_q <= saturate({even4_q_sum[19], even4_q_sum[19:3]});
    round6_i <= saturate({even6_i_sum[19], even6_i_sum[19:3]});
    round6_q <= saturate({even6_q_sum[19], even6_q_sum[19:3]});
  end

  // odd outputs, base - 9598 y / 2^15 rounded up or base + 9598 y / 2^15 rounded down, then divided by 8
  // the rounded-up value is subtracted as the complements of both words plus 2 less its carry and fraction bits
  wire signed [20:0] odd1_i_sum = plus_part(base1_i, high_s_i, 1'b1);
  wire signed [20:0] odd1_q_sum = plus_part(base1_q, high_s_q, 1'b1);
  wire signed [20:0] odd5_i_sum = plus_part(base5_i, high_s_i, 1'b0);
  wire signed [20:0] odd5_q_sum = plus_part(base5_q, high_s_q, 1'b0);
  wire signed [20:0] odd3_i_sum = plus_part(base3_i, high_r_q, 1'b1);
  wire signed [20:0] odd3_q_sum = plus_part(base3_q, high_r_i, 1'b0);
  wire signed [20:0] odd7_i_sum = plus_part(base7_i, high_r_q, 1'b0);
  wire signed [20:0] odd7_q_sum = plus_part(base7_q, high_r_i, 1'b1);

  // saturation and output register
  reg [255:0] out_q;

  // the sweep passes its data straight through the output register, one cycle after the input
  always @(posedge data_clk) begin
    if (pass_through) begin
      out_q <= in_data;
    end else begin
      out_q[15:0] <= round0_i;
      out_q[31:16] <= round0_q;
      out_q[47:32] <= saturate(odd1_i_sum[20:3]);
      out_q[63:48] <= saturate(odd1_q_sum[20:3]);
      out_q[79:64] <= round2_i;
      out_q[95:80] <= round2_q;
      out_q[111:96] <= saturate(odd3_i_sum[20:3]);
      out_q[127:112] <= saturate(odd3_q_sum[20:3]);
      out_q[143:128] <= round4_i;
      out_q[159:144] <= round4_q;
      out_q[175:160] <= saturate(odd5_i_sum[20:3]);
      out_q[191:176] <= saturate(odd5_q_sum[20:3]);
      out_q[207:192] <= round6_i;
      out_q[223:208] <= round6_q;
      out_q[239:224] <= saturate(odd7_i_sum[20:3]);
      out_q[255:240] <= saturate(odd7_q_sum[20:3]);
    end
  end

  assign out_valid = pass_through ? valid[0] : valid[4];
  assign out_data = out_q;

  // 9598 y as a sum and a carry word modulo 2^36, whose low 15 bits are added into a carry and a fraction flag, so
  // that floor(9598 y / 2^15) is the sum of the high words and the carry modulo 2^21
  function [43:0] scaled;
    input [18:0] y;
    reg   [35:0] wide;
    reg   [71:0] level1;
    reg   [71:0] level2;
    reg   [71:0] level3;
    reg   [15:0] low;
    begin
      wide = {{17{y[18]}}, y};
      level1 = compress(wide << 13, wide << 10, wide << 8);
      level2 = compress(level1[35:0], level1[71:36], (wide << 7) | 36'd1);
      level3 = compress(level2[35:0], level2[71:36], ~(wide << 1));
      low = {1'b0, level3[14:0]} + {1'b0, level3[50:36]};
      scaled = {|low[14:0], low[15], level3[71:51], level3[35:15]};
    end
  endfunction

  function [71:0] compress;
    input [35:0] a;
    input [35:0] b;
    input [35:0] c;
    reg   [35:0] carry;
    begin
      carry = (a & b) | (a & c) | (b & c);
      compress = {carry[34:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // base + floor(9598 y / 2^15), or base - ceil(9598 y / 2^15)
  function [20:0] plus_part;
    input [19:0] base;
    input [43:0] high;
    input        subtract;
    begin
      if (subtract) begin
        plus_part = {base[19], base} + ~high[20:0] + ~high[41:21] + {20'd0, ~high[42]} + {20'd0, ~high[43]};
      end else begin
        plus_part = {base[19], base} + high[20:0] + high[41:21] + {20'd0, high[42]};
      end
    end
  endfunction

  function [15:0] saturate;
    input [17:0] value;
    begin
      if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
        saturate = value[15:0];
      end else begin
        saturate = {value[17], {15{~value[17]}}};
      end
    end
  endfunction

endmodule
