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

  // quarter-wave table, base and slope of each segment
  // the base holds T[i] + 2, which folds the rounding constant 512 of w into the interpolation sum
  function [20:0] quarter_sine;
    input [6:0] index;
    begin
      case (index)
        7'd0: quarter_sine = {13'd2, 8'd201};
        7'd1: quarter_sine = {13'd203, 8'd201};
        7'd2: quarter_sine = {13'd404, 8'd200};
        7'd3: quarter_sine = {13'd604, 8'd201};
        7'd4: quarter_sine = {13'd805, 8'd199};
        7'd5: quarter_sine = {13'd1004, 8'd199};
        7'd6: quarter_sine = {13'd1203, 8'd199};
        7'd7: quarter_sine = {13'd1402, 8'd197};
        7'd8: quarter_sine = {13'd1599, 8'd197};
        7'd9: quarter_sine = {13'd1796, 8'd196};
        7'd10: quarter_sine = {13'd1992, 8'd194};
        7'd11: quarter_sine = {13'd2186, 8'd193};
        7'd12: quarter_sine = {13'd2379, 8'd191};
        7'd13: quarter_sine = {13'd2570, 8'd190};
        7'd14: quarter_sine = {13'd2760, 8'd189};
        7'd15: quarter_sine = {13'd2949, 8'd186};
        7'd16: quarter_sine = {13'd3135, 8'd185};
        7'd17: quarter_sine = {13'd3320, 8'd183};
        7'd18: quarter_sine = {13'd3503, 8'd180};
        7'd19: quarter_sine = {13'd3683, 8'd179};
        7'd20: quarter_sine = {13'd3862, 8'd176};
        7'd21: quarter_sine = {13'd4038, 8'd173};
        7'd22: quarter_sine = {13'd4211, 8'd172};
        7'd23: quarter_sine = {13'd4383, 8'd168};
        7'd24: quarter_sine = {13'd4551, 8'd166};
        7'd25: quarter_sine = {13'd4717, 8'd163};
        7'd26: quarter_sine = {13'd4880, 8'd160};
        7'd27: quarter_sine = {13'd5040, 8'd156};
        7'd28: quarter_sine = {13'd5196, 8'd154};
        7'd29: quarter_sine = {13'd5350, 8'd151};
        7'd30: quarter_sine = {13'd5501, 8'd147};
        7'd31: quarter_sine = {13'd5648, 8'd144};
        7'd32: quarter_sine = {13'd5792, 8'd140};
        7'd33: quarter_sine = {13'd5932, 8'd137};
        7'd34: quarter_sine = {13'd6069, 8'd133};
        7'd35: quarter_sine = {13'd6202, 8'd129};
        7'd36: quarter_sine = {13'd6331, 8'd126};
        7'd37: quarter_sine = {13'd6457, 8'd122};
        7'd38: quarter_sine = {13'd6579, 8'd117};
        7'd39: quarter_sine = {13'd6696, 8'd114};
        7'd40: quarter_sine = {13'd6810, 8'd110};
        7'd41: quarter_sine = {13'd6920, 8'd105};
        7'd42: quarter_sine = {13'd7025, 8'd101};
        7'd43: quarter_sine = {13'd7126, 8'd97};
        7'd44: quarter_sine = {13'd7223, 8'd93};
        7'd45: quarter_sine = {13'd7316, 8'd88};
        7'd46: quarter_sine = {13'd7404, 8'd84};
        7'd47: quarter_sine = {13'd7488, 8'd79};
        7'd48: quarter_sine = {13'd7567, 8'd74};
        7'd49: quarter_sine = {13'd7641, 8'd70};
        7'd50: quarter_sine = {13'd7711, 8'd66};
        7'd51: quarter_sine = {13'd7777, 8'd60};
        7'd52: quarter_sine = {13'd7837, 8'd56};
        7'd53: quarter_sine = {13'd7893, 8'd52};
        7'd54: quarter_sine = {13'd7945, 8'd46};
        7'd55: quarter_sine = {13'd7991, 8'd42};
        7'd56: quarter_sine = {13'd8033, 8'd36};
        7'd57: quarter_sine = {13'd8069, 8'd32};
        7'd58: quarter_sine = {13'd8101, 8'd27};
        7'd59: quarter_sine = {13'd8128, 8'd23};
        7'd60: quarter_sine = {13'd8151, 8'd17};
        7'd61: quarter_sine = {13'd8168, 8'd12};
        7'd62: quarter_sine = {13'd8180, 8'd8};
        7'd63: quarter_sine = {13'd8188, 8'd2};
        default: quarter_sine = {13'd8190, 8'd0};
      endcase
    end
  endfunction

  // clock gate
  reg  [4:1] stage_valid;
  wire       gate_enable;
  wire       gated_clk;

  assign gate_enable = tw_valid | (|stage_valid) | rst;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], tw_valid};
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane

      // stage 1, partial products of the phase
      wire [15:0] unit_phase;
      reg  [15:0] product_low;
      reg  [7:0]  product_high;

      assign unit_phase = tw_b[16*lane+15:16*lane];

      always @(posedge gated_clk) begin
        product_low <= tw_a * {8'd0, unit_phase[7:0]};
        product_high <= tw_a[7:0] * unit_phase[15:8];
      end

      // stage 2, phase modulo 2^16
      reg [15:0] phase;

      always @(posedge gated_clk) begin
        phase <= product_low + {product_high, 8'd0};
      end

      // stage 3, table lookups for w(r) and w(16384 - r)
      wire [5:0]  segment;
      wire [7:0]  fraction;
      wire        fraction_zero;
      wire [20:0] sine_entry;
      wire [20:0] cosine_entry;
      reg  [12:0] sine_base;
      reg  [7:0]  sine_slope;
      reg  [7:0]  sine_fraction;
      reg  [12:0] cosine_base;
      reg  [7:0]  cosine_slope;
      reg  [7:0]  cosine_fraction;
      reg  [1:0]  quadrant_3;
      reg         zero_3;

      assign segment = phase[13:8];
      assign fraction = phase[7:0];
      assign fraction_zero = (fraction == 8'd0);
      assign sine_entry = quarter_sine({1'b0, segment});

      // 16384 - r falls in segment 63 - i with fraction 256 - f, or in segment 64 - i when f is 0
      assign cosine_entry = fraction_zero ? quarter_sine(7'd64 - {1'b0, segment}) : quarter_sine({1'b0, ~segment});

      always @(posedge gated_clk) begin
        sine_base <= sine_entry[20:8];
        sine_slope <= sine_entry[7:0];
        sine_fraction <= fraction;
        cosine_base <= cosine_entry[20:8];
        cosine_slope <= cosine_entry[7:0];
        cosine_fraction <= -fraction;
        quadrant_3 <= phase[15:14];
        zero_3 <= (phase == 16'd0);
      end

      // stage 4, interpolation products
      wire [15:0] sine_product;
      wire [15:0] cosine_product;
      reg  [12:0] sine_base_4;
      reg  [7:0]  sine_step;
      reg  [12:0] cosine_base_4;
      reg  [7:0]  cosine_step;
      reg  [1:0]  quadrant_4;
      reg         zero_4;

      assign sine_product = {8'd0, sine_slope} * {8'd0, sine_fraction};
      assign cosine_product = {8'd0, cosine_slope} * {8'd0, cosine_fraction};

      // the low byte of a product never carries into 256 * base, so only the high byte is kept
      always @(posedge gated_clk) begin
        sine_base_4 <= sine_base;
        sine_step <= sine_product[15:8];
        cosine_base_4 <= cosine_base;
        cosine_step <= cosine_product[15:8];
        quadrant_4 <= quadrant_3;
        zero_4 <= zero_3;
      end

      // stage 5, rounding and quadrant
      wire [12:0] sine_sum;
      wire [12:0] cosine_sum;
      wire [11:0] cos_magnitude;
      wire [11:0] sin_magnitude;
      wire        cos_negative;
      wire        sin_negative;
      reg  [11:0] cos_out;
      reg  [11:0] sin_out;
      reg         zero_out;

      assign sine_sum = sine_base_4 + {5'd0, sine_step};
      assign cosine_sum = cosine_base_4 + {5'd0, cosine_step};
      assign cos_magnitude = quadrant_4[0] ? {1'b0, sine_sum[12:2]} : {1'b0, cosine_sum[12:2]};
      assign sin_magnitude = quadrant_4[0] ? {1'b0, cosine_sum[12:2]} : {1'b0, sine_sum[12:2]};
      assign cos_negative = quadrant_4[1] ^ quadrant_4[0];
      assign sin_negative = quadrant_4[1];

      always @(posedge gated_clk) begin
        cos_out <= cos_negative ? -cos_magnitude : cos_magnitude;
        sin_out <= sin_negative ? -sin_magnitude : sin_magnitude;
        zero_out <= zero_4;
      end

      assign ph_cos[12*lane+11:12*lane] = cos_out;
      assign ph_sin[12*lane+11:12*lane] = sin_out;
      assign ph_zero[lane] = zero_out;

    end
  endgenerate

endmodule
