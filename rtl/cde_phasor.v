module cde_phasor (
  input          clk,
  input          rst,
  input          scan_en,
  input          tw_valid,
  input  [15:0]  tw_a,
  input  [127:0] tw_b,
  output [95:0]  ph_cos,
  output [95:0]  ph_sin,
  output [7:0]   ph_zero
);

  // cycles from a request to its result, which cde_bank_ctrl times its requests by
  localparam PHASOR_LATENCY = 7;

  // quarter-wave table, base and slope of each segment
  // the base holds T[i] + 2, which folds the rounding constant 512 of w into the sum
  function [20:0] quarter_sine;
    input [5:0] index;
    begin
      case (index)
        6'd0: quarter_sine = {13'd2, 8'd201};
        6'd1: quarter_sine = {13'd203, 8'd201};
        6'd2: quarter_sine = {13'd404, 8'd200};
        6'd3: quarter_sine = {13'd604, 8'd201};
        6'd4: quarter_sine = {13'd805, 8'd199};
        6'd5: quarter_sine = {13'd1004, 8'd199};
        6'd6: quarter_sine = {13'd1203, 8'd199};
        6'd7: quarter_sine = {13'd1402, 8'd197};
        6'd8: quarter_sine = {13'd1599, 8'd197};
        6'd9: quarter_sine = {13'd1796, 8'd196};
        6'd10: quarter_sine = {13'd1992, 8'd194};
        6'd11: quarter_sine = {13'd2186, 8'd193};
        6'd12: quarter_sine = {13'd2379, 8'd191};
        6'd13: quarter_sine = {13'd2570, 8'd190};
        6'd14: quarter_sine = {13'd2760, 8'd189};
        6'd15: quarter_sine = {13'd2949, 8'd186};
        6'd16: quarter_sine = {13'd3135, 8'd185};
        6'd17: quarter_sine = {13'd3320, 8'd183};
        6'd18: quarter_sine = {13'd3503, 8'd180};
        6'd19: quarter_sine = {13'd3683, 8'd179};
        6'd20: quarter_sine = {13'd3862, 8'd176};
        6'd21: quarter_sine = {13'd4038, 8'd173};
        6'd22: quarter_sine = {13'd4211, 8'd172};
        6'd23: quarter_sine = {13'd4383, 8'd168};
        6'd24: quarter_sine = {13'd4551, 8'd166};
        6'd25: quarter_sine = {13'd4717, 8'd163};
        6'd26: quarter_sine = {13'd4880, 8'd160};
        6'd27: quarter_sine = {13'd5040, 8'd156};
        6'd28: quarter_sine = {13'd5196, 8'd154};
        6'd29: quarter_sine = {13'd5350, 8'd151};
        6'd30: quarter_sine = {13'd5501, 8'd147};
        6'd31: quarter_sine = {13'd5648, 8'd144};
        6'd32: quarter_sine = {13'd5792, 8'd140};
        6'd33: quarter_sine = {13'd5932, 8'd137};
        6'd34: quarter_sine = {13'd6069, 8'd133};
        6'd35: quarter_sine = {13'd6202, 8'd129};
        6'd36: quarter_sine = {13'd6331, 8'd126};
        6'd37: quarter_sine = {13'd6457, 8'd122};
        6'd38: quarter_sine = {13'd6579, 8'd117};
        6'd39: quarter_sine = {13'd6696, 8'd114};
        6'd40: quarter_sine = {13'd6810, 8'd110};
        6'd41: quarter_sine = {13'd6920, 8'd105};
        6'd42: quarter_sine = {13'd7025, 8'd101};
        6'd43: quarter_sine = {13'd7126, 8'd97};
        6'd44: quarter_sine = {13'd7223, 8'd93};
        6'd45: quarter_sine = {13'd7316, 8'd88};
        6'd46: quarter_sine = {13'd7404, 8'd84};
        6'd47: quarter_sine = {13'd7488, 8'd79};
        6'd48: quarter_sine = {13'd7567, 8'd74};
        6'd49: quarter_sine = {13'd7641, 8'd70};
        6'd50: quarter_sine = {13'd7711, 8'd66};
        6'd51: quarter_sine = {13'd7777, 8'd60};
        6'd52: quarter_sine = {13'd7837, 8'd56};
        6'd53: quarter_sine = {13'd7893, 8'd52};
        6'd54: quarter_sine = {13'd7945, 8'd46};
        6'd55: quarter_sine = {13'd7991, 8'd42};
        6'd56: quarter_sine = {13'd8033, 8'd36};
        6'd57: quarter_sine = {13'd8069, 8'd32};
        6'd58: quarter_sine = {13'd8101, 8'd27};
        6'd59: quarter_sine = {13'd8128, 8'd23};
        6'd60: quarter_sine = {13'd8151, 8'd17};
        6'd61: quarter_sine = {13'd8168, 8'd12};
        6'd62: quarter_sine = {13'd8180, 8'd8};
        6'd63: quarter_sine = {13'd8188, 8'd2};
      endcase
    end
  endfunction

  // value times the eight bits of factor modulo 2^16, as a sum and a carry word
  function [31:0] rows_reduce;
    input [15:0] value;
    input [7:0]  factor;
    reg   [127:0] rows;
    reg   [63:0]  level1;
    reg   [63:0]  level2;
    reg   [31:0]  level3;
    integer       j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        rows[16*j +: 16] = (value & {16{factor[j]}}) << j;
      end
      level1[31:0] = compress(rows[15:0], rows[31:16], rows[47:32]);
      level1[63:32] = compress(rows[63:48], rows[79:64], rows[95:80]);
      level2[31:0] = compress(level1[15:0], level1[31:16], level1[47:32]);
      level2[63:32] = compress(level1[63:48], rows[111:96], rows[127:112]);
      level3 = compress(level2[15:0], level2[31:16], level2[47:32]);
      rows_reduce = compress(level3[15:0], level3[31:16], level2[63:48]);
    end
  endfunction

  function [31:0] compress;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    reg   [15:0] carry;
    begin
      carry = (a & b) | (a & c) | (b & c);
      compress = {carry[14:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // clock gate
  reg  [PHASOR_LATENCY-1:1] stage_valid;
  wire                      gate_enable;
  wire                      gated_clk;

  assign gate_enable = tw_valid | (|stage_valid) | rst;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= {(PHASOR_LATENCY-1){1'b0}};
    end else begin
      stage_valid <= {stage_valid[PHASOR_LATENCY-2:1], tw_valid};
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane

      // request register of the lane, since the request comes from across the band, and each lane keeps its own copy
      // of tw_a so that the lanes can stand apart
      reg [15:0] request_a;
      reg [15:0] unit_phase;

      always @(posedge gated_clk) begin
        request_a <= tw_a;
        unit_phase <= tw_b[16*lane+15:16*lane];
      end

      // stage 1, the partial products of the phase reduced to sum and carry words, those of the low byte of the unit
      // phase apart from those of the high byte, which count only in the high byte of the phase
      // a carry word is zero in its five lowest bits, where too few rows meet
      wire [31:0] low_words;
      wire [31:0] high_words;
      reg  [15:0] low_sum;
      reg  [15:5] low_carry;
      reg  [7:0]  high_sum;
      reg  [7:5]  high_carry;

      assign low_words = rows_reduce(request_a, unit_phase[7:0]);
      assign high_words = rows_reduce({request_a[7:0], 8'd0}, unit_phase[15:8]);

      always @(posedge gated_clk) begin
        low_sum <= low_words[15:0];
        low_carry <= low_words[31:21];
        high_sum <= high_words[15:8];
        high_carry <= high_words[31:29];
      end

      // stage 2, phase modulo 2^16, and the table rows of w(r) and w(16384 - r), each steered to the output that
      // takes it in this quadrant
      // w(16384 - r) is segment 63 - i at fraction 256 - f, and a fraction of 256 (f = 0) adds the whole slope
      wire [15:0] phase_sum;
      reg  [1:0]  quadrant;
      reg  [7:0]  phase_fraction;
      reg  [5:0]  sin_segment;
      reg  [5:0]  cos_segment;

      assign phase_sum = low_sum + {low_carry, 5'd0} + {high_sum, 8'd0} + {high_carry, 13'd0};

      always @(posedge gated_clk) begin
        quadrant <= phase_sum[15:14];
        phase_fraction <= phase_sum[7:0];
        sin_segment <= phase_sum[13:8] ^ {6{phase_sum[14]}};
        cos_segment <= phase_sum[13:8] ^ {6{~phase_sum[14]}};
      end

      // stage 3, table lookups
      wire [7:0]  fraction;
      wire        swap;
      wire        fraction_zero;
      wire [20:0] sin_entry;
      wire [20:0] cos_entry;
      reg  [12:0] sin_base;
      reg  [7:0]  sin_slope;
      reg  [7:0]  sin_fraction;
      reg         sin_whole;
      reg         sin_negative;
      reg  [12:0] cos_base;
      reg  [7:0]  cos_slope;
      reg  [7:0]  cos_fraction;
      reg         cos_whole;
      reg         cos_negative;

      assign fraction = phase_fraction;
      assign swap = quadrant[0];
      assign fraction_zero = (fraction == 8'd0);
      assign sin_entry = quarter_sine(sin_segment);
      assign cos_entry = quarter_sine(cos_segment);

      always @(posedge gated_clk) begin
        sin_base <= sin_entry[20:8];
        sin_slope <= sin_entry[7:0];
        sin_fraction <= swap ? -fraction : fraction;
        sin_whole <= swap & fraction_zero;
        sin_negative <= quadrant[1];
        cos_base <= cos_entry[20:8];
        cos_slope <= cos_entry[7:0];
        cos_fraction <= swap ? fraction : -fraction;
        cos_whole <= ~swap & fraction_zero;
        cos_negative <= quadrant[1] ^ quadrant[0];
      end

      // stage 4, interpolation products by the two digits of the fraction, and the base, which takes the whole slope at
      // a fraction of 256
      // a negative output is -floor(v / 1024) = floor((1023 - v) / 1024) of v = 256 * base + product, formed modulo
      // 2^22 as (1025 - 256 * base) + ~product, so the base becomes 4 - base above a low byte of 1 and the products
      // are complemented in stage 5
      wire [12:0] sin_base_whole;
      wire [12:0] cos_base_whole;
      reg  [13:0] sin_base_4;
      reg  [11:0] sin_product_high;
      reg  [11:0] sin_product_low;
      reg         sin_negative_4;
      reg  [13:0] cos_base_4;
      reg  [11:0] cos_product_high;
      reg  [11:0] cos_product_low;
      reg         cos_negative_4;
      reg         zero_4;

      // the phase is zero when it takes the first table row in the first quadrant with no fraction
      wire zero_phase = cos_whole & ~sin_negative & (sin_base == 13'd2);

      assign sin_base_whole = sin_base + {5'd0, sin_slope & {8{sin_whole}}};
      assign cos_base_whole = cos_base + {5'd0, cos_slope & {8{cos_whole}}};

      always @(posedge gated_clk) begin
        sin_base_4 <= sin_negative ? 14'd4 - {1'b0, sin_base_whole} : {1'b0, sin_base_whole};
        sin_product_high <= {4'd0, sin_slope} * {8'd0, sin_fraction[7:4]};
        sin_product_low <= {4'd0, sin_slope} * {8'd0, sin_fraction[3:0]};
        sin_negative_4 <= sin_negative;
        cos_base_4 <= cos_negative ? 14'd4 - {1'b0, cos_base_whole} : {1'b0, cos_base_whole};
        cos_product_high <= {4'd0, cos_slope} * {8'd0, cos_fraction[7:4]};
        cos_product_low <= {4'd0, cos_slope} * {8'd0, cos_fraction[3:0]};
        cos_negative_4 <= cos_negative;
        zero_4 <= zero_phase;
      end

      // stage 5, sum and rounding
      wire [21:0] sin_sum;
      wire [21:0] cos_sum;
      reg  [11:0] sin_result;
      reg  [11:0] cos_result;
      reg         zero_5;

      assign sin_sum = {sin_base_4, 7'd0, sin_negative_4} + ({6'd0, sin_product_high, 4'd0} ^ {22{sin_negative_4}}) +
                       ({10'd0, sin_product_low} ^ {22{sin_negative_4}});
      assign cos_sum = {cos_base_4, 7'd0, cos_negative_4} + ({6'd0, cos_product_high, 4'd0} ^ {22{cos_negative_4}}) +
                       ({10'd0, cos_product_low} ^ {22{cos_negative_4}});

      always @(posedge gated_clk) begin
        sin_result <= sin_sum[21:10];
        cos_result <= cos_sum[21:10];
        zero_5 <= zero_4;
      end

      // stage 6, output register, which takes no logic since the lanes that read it stand across the band
      reg [11:0] cos_out;
      reg [11:0] sin_out;
      reg        zero_out;

      always @(posedge gated_clk) begin
        cos_out <= cos_result;
        sin_out <= sin_result;
        zero_out <= zero_5;
      end

      assign ph_cos[12*lane+11:12*lane] = cos_out;
      assign ph_sin[12*lane+11:12*lane] = sin_out;
      assign ph_zero[lane] = zero_out;

    end
  endgenerate

endmodule
