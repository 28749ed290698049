module cde_correlator (
  input          clk,
  input          rst,
  input          scan_en,
  input          abort,
  input          sw_valid,
  input          sw_last,
  input  [191:0] sw_data,
  output         fig_valid,
  output [39:0]  fig_value
);

  localparam [39:0] FIGURE_LIMIT = 40'hFF_FFFF_FFFF;

  reg         input_valid;
  reg         input_last;
  reg [191:0] input_data;
  reg         product_valid;
  reg         product_last;
  reg         pair_valid;
  reg         pair_last;
  reg         sum_valid;
  reg         sum_last;
  reg         candidate_first;
  reg         total_final;
  reg         magnitude_valid;
  reg         figure_valid;

  // clock gate
  wire gate_enable;
  wire gated_clk;

  assign gate_enable = sw_valid | input_valid | product_valid | pair_valid | sum_valid | total_final | magnitude_valid |
                       figure_valid | abort | rst;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and candidate boundary through the pipeline
  always @(posedge gated_clk) begin
    if (rst | abort) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      total_final <= 1'b0;
      magnitude_valid <= 1'b0;
      figure_valid <= 1'b0;
    end else begin
      input_valid <= sw_valid;
      product_valid <= input_valid;
      pair_valid <= product_valid;
      sum_valid <= pair_valid;
      total_final <= sum_valid & sum_last;
      magnitude_valid <= total_final;
      figure_valid <= magnitude_valid;
    end
  end

  always @(posedge gated_clk) begin
    input_last <= sw_last;
    product_last <= input_last;
    pair_last <= product_last;
    sum_last <= pair_last;
  end

  // input register
  always @(posedge gated_clk) begin
    input_data <= sw_data;
  end

  // conjugate products of the pairs (0,2) (1,3) (4,6) (5,7), with the factors of the upper lane split at bit 6
  // each part is kept as a sum and a carry word of its rows, which are positive since their sign weights are taken
  // out, so that only the sum of the four products resolves carries and adds the weights back
  wire [135:0] real_low_all;
  wire [135:0] real_high_all;
  wire [135:0] imag_low_all;
  wire [135:0] imag_high_all;

  genvar pair;

  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      localparam LOW = (pair % 2) + 4 * (pair / 2);
      localparam HIGH = LOW + 2;

      wire [11:0] low_i;
      wire [11:0] low_q;
      wire [11:0] high_i;
      wire [11:0] high_q;
      reg  [33:0] real_low;
      reg  [33:0] real_high;
      reg  [33:0] imag_low;
      reg  [33:0] imag_high;

      assign low_i = input_data[24*LOW+11:24*LOW];
      assign low_q = input_data[24*LOW+23:24*LOW+12];
      assign high_i = input_data[24*HIGH+11:24*HIGH];
      assign high_q = input_data[24*HIGH+23:24*HIGH+12];

      always @(posedge gated_clk) begin
        real_low <= part_rows(low_i, high_i[5:0], 1'b0, low_q, high_q[5:0], 1'b0, 1'b0);
        real_high <= part_rows(low_i, high_i[11:6], 1'b0, low_q, high_q[11:6], 1'b0, 1'b1);
        imag_low <= part_rows(low_q, high_i[5:0], 1'b0, low_i, high_q[5:0], 1'b1, 1'b0);
        imag_high <= part_rows(low_q, high_i[11:6], 1'b0, low_i, high_q[11:6], 1'b1, 1'b1);
      end

      assign real_low_all[34*pair+33:34*pair] = real_low;
      assign real_high_all[34*pair+33:34*pair] = real_high;
      assign imag_low_all[34*pair+33:34*pair] = imag_low;
      assign imag_high_all[34*pair+33:34*pair] = imag_high;
    end
  endgenerate

  // rows of first * first_factor + second * second_factor, each product negated where asked, with signed 12-bit
  // values and 6-bit factors that are signed for the high part and unsigned for the low one
  // a negated row is complemented, and each row's sign is inverted, which leaves it below 2^12 before its shift
  // the result is bits 17 to 0 of the sum word and 18 to 3 of the carry word, the others being always zero
  function [33:0] part_rows;
    input [11:0] first;
    input [5:0]  first_factor;
    input        first_negated;
    input [11:0] second;
    input [5:0]  second_factor;
    input        second_negated;
    input        high;
    reg   [227:0] operand;
    reg   [11:0]  row;
    reg   [151:0] level1;
    reg   [113:0] level2;
    reg   [75:0]  level3;
    reg   [37:0]  level4;
    reg   [37:0]  result;
    integer       j;
    begin
      for (j = 0; j < 6; j = j + 1) begin
        row = ({12{first_factor[j]}} & first) ^ {12{first_negated ^ (high & (j == 5))}};
        operand[19*j +: 19] = {7'd0, ~row[11], row[10:0]} << j;
        row = ({12{second_factor[j]}} & second) ^ {12{second_negated ^ (high & (j == 5))}};
        operand[19*j+114 +: 19] = {7'd0, ~row[11], row[10:0]} << j;
      end
      for (j = 0; j < 4; j = j + 1) begin
        level1[38*j +: 38] = compress(operand[57*j +: 19], operand[57*j+19 +: 19], operand[57*j+38 +: 19]);
      end
      level2[37:0] = compress(level1[18:0], level1[37:19], level1[56:38]);
      level2[75:38] = compress(level1[75:57], level1[94:76], level1[113:95]);
      level2[113:76] = level1[151:114];
      level3[37:0] = compress(level2[18:0], level2[37:19], level2[56:38]);
      level3[75:38] = compress(level2[75:57], level2[94:76], level2[113:95]);
      level4 = compress(level3[18:0], level3[37:19], level3[56:38]);
      result = compress(level4[18:0], level4[37:19], level3[75:57]);
      part_rows = {result[37:22], result[17:0]};
    end
  endfunction

  // what part_rows leaves out, -2^11 for each row at its shift and 1 for each complemented row, modulo 2^27
  function [26:0] part_weights;
    input first_negated;
    input second_negated;
    input high;
    integer j;
    begin
      part_weights = 27'd0;
      for (j = 0; j < 6; j = j + 1) begin
        part_weights = part_weights - (27'd4096 << j) + ({26'd0, first_negated ^ (high & (j == 5))} << j) +
                       ({26'd0, second_negated ^ (high & (j == 5))} << j);
      end
    end
  endfunction

  function [37:0] compress;
    input [18:0] a;
    input [18:0] b;
    input [18:0] c;
    reg   [18:0] carry;
    begin
      carry = (a & b) | (a & c) | (b & c);
      compress = {carry[17:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // eight words of 19 bits and one more of 21 bits reduced to a sum and a carry word, modulo 2^21
  function [41:0] words_reduce;
    input [135:0] parts;
    input [20:0]  extra;
    reg   [188:0] words;
    reg   [125:0] level1;
    reg   [83:0]  level2;
    reg   [41:0]  level3;
    integer       n;
    begin
      for (n = 0; n < 4; n = n + 1) begin
        words[42*n +: 42] = {2'd0, parts[34*n+18 +: 16], 3'd0, 3'd0, parts[34*n +: 18]};
      end
      words[188:168] = extra;
      for (n = 0; n < 3; n = n + 1) begin
        level1[42*n +: 42] = compress_wide(words[63*n +: 21], words[63*n+21 +: 21], words[63*n+42 +: 21]);
      end
      level2[41:0] = compress_wide(level1[20:0], level1[41:21], level1[62:42]);
      level2[83:42] = compress_wide(level1[83:63], level1[104:84], level1[125:105]);
      level3 = compress_wide(level2[20:0], level2[41:21], level2[62:42]);
      words_reduce = compress_wide(level3[20:0], level3[41:21], level2[83:63]);
    end
  endfunction

  function [53:0] compress_sum;
    input [26:0] a;
    input [26:0] b;
    input [26:0] c;
    reg   [26:0] carry;
    begin
      carry = (a & b) | (a & c) | (b & c);
      compress_sum = {carry[25:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  function [41:0] compress_wide;
    input [20:0] a;
    input [20:0] b;
    input [20:0] c;
    reg   [20:0] carry;
    begin
      carry = (a & b) | (a & c) | (b & c);
      compress_wide = {carry[19:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // sums over the pairs, low and high parts apart as sum and carry words, in which carry bit 1 is always zero
  wire [41:0] real_low_reduced;
  wire [41:0] real_high_reduced;
  wire [41:0] imag_low_reduced;
  wire [41:0] imag_high_reduced;

  // the weights of all rows, of which the high parts carry all but the six lowest bits
  wire [26:0] real_weights = 27'd4 * (part_weights(1'b0, 1'b0, 1'b0) + (part_weights(1'b0, 1'b0, 1'b1) << 6));
  wire [26:0] imag_weights = 27'd4 * (part_weights(1'b0, 1'b1, 1'b0) + (part_weights(1'b0, 1'b1, 1'b1) << 6));

  assign real_low_reduced = words_reduce(real_low_all, 21'd0);
  assign real_high_reduced = words_reduce(real_high_all, real_weights[26:6]);
  assign imag_low_reduced = words_reduce(imag_low_all, 21'd0);
  assign imag_high_reduced = words_reduce(imag_high_all, imag_weights[26:6]);

  // the low and high parts joined into a sum and a carry word modulo 2^27
  wire [53:0] real_joined = compress_sum({6'd0, real_low_reduced[20:0]}, {6'd0, real_low_reduced[41:23], 2'd0},
                                         {real_high_reduced[20:0], real_weights[5:0]});
  wire [53:0] imag_joined = compress_sum({6'd0, imag_low_reduced[20:0]}, {6'd0, imag_low_reduced[41:23], 2'd0},
                                         {imag_high_reduced[20:0], imag_weights[5:0]});
  wire [53:0] real_words = compress_sum(real_joined[26:0], real_joined[53:27], {real_high_reduced[41:23], 8'd0});
  wire [53:0] imag_words = compress_sum(imag_joined[26:0], imag_joined[53:27], {imag_high_reduced[41:23], 8'd0});
  reg  [26:0] real_sum_word;
  reg  [26:1] real_carry_word;
  reg  [26:0] imag_sum_word;
  reg  [26:1] imag_carry_word;

  always @(posedge gated_clk) begin
    real_sum_word <= real_words[26:0];
    real_carry_word <= real_words[53:28];
    imag_sum_word <= imag_words[26:0];
    imag_carry_word <= imag_words[53:28];
  end

  // sum of the four conjugate products
  reg  signed [26:0] sum_real;
  reg  signed [26:0] sum_imag;

  always @(posedge gated_clk) begin
    sum_real <= real_sum_word + {real_carry_word, 1'b0};
    sum_imag <= imag_sum_word + {imag_carry_word, 1'b0};
  end

  // saturating accumulators, cleared by the first sum of each candidate
  reg  signed [39:0] total_real;
  reg  signed [39:0] total_imag;
  wire signed [40:0] next_real;
  wire signed [40:0] next_imag;
  wire [39:0]        base_real;
  wire [39:0]        base_imag;

  assign base_real = candidate_first ? 40'd0 : total_real;
  assign base_imag = candidate_first ? 40'd0 : total_imag;
  assign next_real = {base_real[39], base_real} + {{14{sum_real[26]}}, sum_real};
  assign next_imag = {base_imag[39], base_imag} + {{14{sum_imag[26]}}, sum_imag};

  always @(posedge gated_clk) begin
    if (sum_valid) begin
      if (next_real[40] != next_real[39]) begin
        total_real <= {next_real[40], {39{~next_real[40]}}};
      end else begin
        total_real <= next_real[39:0];
      end
      if (next_imag[40] != next_imag[39]) begin
        total_imag <= {next_imag[40], {39{~next_imag[40]}}};
      end else begin
        total_imag <= next_imag[39:0];
      end
    end
  end

  always @(posedge gated_clk) begin
    if (rst | abort) begin
      candidate_first <= 1'b1;
    end else if (sum_valid) begin
      candidate_first <= sum_last;
    end
  end

  // figure, |R| + |J| as the ones' complements plus the two signs, added in halves of 20 bits over two stages
  wire [38:0] complement_real;
  wire [38:0] complement_imag;
  reg  [21:0] figure_low;
  reg  [18:0] high_real;
  reg  [18:0] high_imag;
  wire [20:0] figure_high;
  reg  [39:0] figure;

  assign complement_real = total_real[38:0] ^ {39{total_real[39]}};
  assign complement_imag = total_imag[38:0] ^ {39{total_imag[39]}};

  // the low sum carries up to 2 into the high one
  always @(posedge gated_clk) begin
    if (total_final) begin
      figure_low <= {2'd0, complement_real[19:0]} + {2'd0, complement_imag[19:0]} + {21'd0, total_real[39]} +
                    {21'd0, total_imag[39]};
      high_real <= complement_real[38:20];
      high_imag <= complement_imag[38:20];
    end
  end

  assign figure_high = {2'd0, high_real} + {2'd0, high_imag} + {19'd0, figure_low[21:20]};

  always @(posedge gated_clk) begin
    if (magnitude_valid) begin
      figure <= figure_high[20] ? FIGURE_LIMIT : {figure_high[19:0], figure_low[19:0]};
    end
  end

  assign fig_valid = figure_valid;
  assign fig_value = figure;

endmodule
