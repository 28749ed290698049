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
  wire [75:0] real_low_all;
  wire [75:0] real_high_all;
  wire [75:0] imag_low_all;
  wire [75:0] imag_high_all;

  genvar pair;

  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      localparam LOW = (pair % 2) + 4 * (pair / 2);
      localparam HIGH = LOW + 2;

      wire signed [11:0] low_i;
      wire signed [11:0] low_q;
      wire [11:0]        high_i;
      wire [11:0]        high_q;
      wire signed [6:0]  high_i_low;
      wire signed [6:0]  high_q_low;
      wire signed [5:0]  high_i_high;
      wire signed [5:0]  high_q_high;
      reg  signed [18:0] real_low;
      reg  signed [18:0] real_high;
      reg  signed [18:0] imag_low;
      reg  signed [18:0] imag_high;

      assign low_i = input_data[24*LOW+11:24*LOW];
      assign low_q = input_data[24*LOW+23:24*LOW+12];
      assign high_i = input_data[24*HIGH+11:24*HIGH];
      assign high_q = input_data[24*HIGH+23:24*HIGH+12];
      assign high_i_low = {1'b0, high_i[5:0]};
      assign high_q_low = {1'b0, high_q[5:0]};
      assign high_i_high = high_i[11:6];
      assign high_q_high = high_q[11:6];

      always @(posedge gated_clk) begin
        real_low <= low_i * high_i_low + low_q * high_q_low;
        real_high <= low_i * high_i_high + low_q * high_q_high;
        imag_low <= low_q * high_i_low - low_i * high_q_low;
        imag_high <= low_q * high_i_high - low_i * high_q_high;
      end

      assign real_low_all[19*pair+18:19*pair] = real_low;
      assign real_high_all[19*pair+18:19*pair] = real_high;
      assign imag_low_all[19*pair+18:19*pair] = imag_low;
      assign imag_high_all[19*pair+18:19*pair] = imag_high;
    end
  endgenerate

  // sums over the pairs, low and high parts apart
  reg  signed [20:0] real_low_sum;
  reg  signed [20:0] real_high_sum;
  reg  signed [20:0] imag_low_sum;
  reg  signed [20:0] imag_high_sum;

  function signed [20:0] pair_sum;
    input [75:0] parts;
    begin
      pair_sum = {{2{parts[18]}}, parts[18:0]} + {{2{parts[37]}}, parts[37:19]} + {{2{parts[56]}}, parts[56:38]} +
                 {{2{parts[75]}}, parts[75:57]};
    end
  endfunction

  always @(posedge gated_clk) begin
    real_low_sum <= pair_sum(real_low_all);
    real_high_sum <= pair_sum(real_high_all);
    imag_low_sum <= pair_sum(imag_low_all);
    imag_high_sum <= pair_sum(imag_high_all);
  end

  // sum of the four conjugate products
  reg signed [26:0] sum_real;
  reg signed [26:0] sum_imag;

  always @(posedge gated_clk) begin
    sum_real <= {{6{real_low_sum[20]}}, real_low_sum} + {real_high_sum, 6'd0};
    sum_imag <= {{6{imag_low_sum[20]}}, imag_low_sum} + {imag_high_sum, 6'd0};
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

  // figure, |R| + |J| as the ones' complements plus the two signs
  reg  [38:0] magnitude_real;
  reg  [38:0] magnitude_imag;
  reg         negative_real;
  reg         negative_imag;
  wire [40:0] figure_sum;
  reg  [39:0] figure;

  always @(posedge gated_clk) begin
    if (total_final) begin
      magnitude_real <= total_real[38:0] ^ {39{total_real[39]}};
      magnitude_imag <= total_imag[38:0] ^ {39{total_imag[39]}};
      negative_real <= total_real[39];
      negative_imag <= total_imag[39];
    end
  end

  assign figure_sum = {2'd0, magnitude_real} + {2'd0, magnitude_imag} + {40'd0, negative_real} + {40'd0, negative_imag};

  always @(posedge gated_clk) begin
    if (magnitude_valid) begin
      figure <= figure_sum[40] ? FIGURE_LIMIT : figure_sum[39:0];
    end
  end

  assign fig_valid = figure_valid;
  assign fig_value = figure;

endmodule
