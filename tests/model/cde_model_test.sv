module cde_model_test;
  import cde_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // figures of the two-block run, from a separate implementation of the number formats
  localparam longint EXPECTED_FIGURES [9] = '{76838, 98377, 81947, 183925, 101258, 99673, 38287, 80549, 123697};
  localparam int EXPECTED_INDEX = -25;
  localparam longint EXPECTED_FIGURE = 183925;

  int passed = 0;
  int failed = 0;
  int unsigned state = 1;

  real dft_cos [POINTS];
  real dft_sin [POINTS];

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // linear congruential source, so that every simulator sees the same numbers
  function automatic int next_sample();
    state = state * 32'd1664525 + 32'd1013904223;
    return int'(state >> 22);
  endfunction

  function automatic int next_phase();
    state = state * 32'd1664525 + 32'd1013904223;
    return int'(state >> 16);
  endfunction

  // passes 1 to 3 whose output for this bin has a twiddle
  function automatic int twiddled_passes(int bin);
    return int'((bin & 7) != 0) + int'(((bin >> 3) & 7) != 0) + int'(((bin >> 6) & 7) != 0);
  endfunction

  // fft against a direct dft, with the twiddle gain of each bin's path
  function automatic void check_fft(input vector_t xi, input vector_t xq, input string name);
    vector_t yi;
    vector_t yq;
    real gain;
    real magnitude;
    real tolerance;
    real ref_i;
    real ref_q;
    real error;
    real worst;
    int angle;
    int position;
    fft(xi, xq, yi, yq);
    magnitude = 0.0;
    for (int m = 0; m < POINTS; m++)
      magnitude += $sqrt(real'(xi[m]) ** 2 + real'(xq[m]) ** 2);
    magnitude = magnitude / POINTS;
    tolerance = 2.0 + magnitude / 1024.0;
    worst = 0.0;
    for (int bin = 0; bin < POINTS; bin++) begin
      ref_i = 0.0;
      ref_q = 0.0;
      angle = 0;
      for (int m = 0; m < POINTS; m++) begin
        ref_i += xi[m] * dft_cos[angle] + xq[m] * dft_sin[angle];
        ref_q += xq[m] * dft_cos[angle] - xi[m] * dft_sin[angle];
        angle = (angle + bin) & (POINTS - 1);
      end
      position = position_of_bin(bin);
      gain = (2047.0 / 2048.0) ** twiddled_passes(bin) / POINTS;
      error = $sqrt((yi[position] - gain * ref_i) ** 2 + (yq[position] - gain * ref_q) ** 2);
      if (error > worst)
        worst = error;
    end
    $display("fft %s: largest error %.2f LSB, tolerance %.2f LSB", name, worst, tolerance);
    check(worst <= tolerance, {"fft ", name});
  endfunction

  function automatic void make_tone(input real frequency, input int amplitude, output vector_t xi, output vector_t xq);
    for (int m = 0; m < POINTS; m++) begin
      xi[m] = 64 * $rtoi($floor(amplitude * $cos(2.0 * PI * frequency * m / POINTS) + 0.5));
      xq[m] = 64 * $rtoi($floor(amplitude * $sin(2.0 * PI * frequency * m / POINTS) + 0.5));
    end
  endfunction

  function automatic void clear(output vector_t xi, output vector_t xq);
    for (int m = 0; m < POINTS; m++) begin
      xi[m] = 0;
      xq[m] = 0;
    end
  endfunction

  localparam int HALF_POINTS = POINTS / 2;

  int pair_errors = 0;

  // bin k must sit two lanes below bin k + 1024, on lane 0, 1, 4 or 5
  function automatic void check_pair(int low, int high);
    if (high != low + 2 || (low & 2) != 0)
      pair_errors++;
  endfunction

  // figure from rotate() by bins, summed by cycle
  function automatic longint reference_figure(input vector_t spectrum_i, input vector_t spectrum_q,
                                              input vector_t unit_phase, input int index);
    int yi [POINTS];
    int yq [POINTS];
    longint cycle_r [CYCLES];
    longint cycle_j [CYCLES];
    int position;
    int partner;
    int t;
    longint r;
    longint j;
    longint figure;
    for (int bin = 0; bin < POINTS; bin++) begin
      position = position_of_bin(bin);
      rotate(spectrum_i[position], spectrum_q[position], (index * unit_phase[bin]) & 65535, yi[bin], yq[bin]);
    end
    for (int n = 0; n < CYCLES; n++) begin
      cycle_r[n] = 0;
      cycle_j[n] = 0;
    end
    for (int bin = 0; bin < HALF_POINTS; bin++) begin
      partner = bin + HALF_POINTS;
      position = position_of_bin(bin);
      check_pair(position, position_of_bin(partner));
      t = position / LANES;
      cycle_r[t] += yi[bin] * yi[partner] + yq[bin] * yq[partner];
      cycle_j[t] += yq[bin] * yi[partner] - yi[bin] * yq[partner];
    end
    r = 0;
    j = 0;
    for (int n = 0; n < CYCLES; n++) begin
      r = saturate(r + cycle_r[n], 40);
      j = saturate(j + cycle_j[n], 40);
    end
    figure = (r < 0 ? -r : r) + (j < 0 ? -j : j);
    return figure > FIGURE_MAX ? FIGURE_MAX : figure;
  endfunction

  initial begin
    vector_t xi;
    vector_t xq;
    vector_t yi;
    vector_t yq;
    vector_t unit_phase;
    block_set_t sample_i;
    block_set_t sample_q;
    figure_table_t figure;
    int lane_i [LANES];
    int lane_q [LANES];
    logic [159:0] beat;
    int c;
    int s;
    int value;
    int best_index;
    longint best_figure;
    longint raw;
    real error;
    real worst;
    int worst_phase;
    bit same;

    for (int m = 0; m < POINTS; m++) begin
      dft_cos[m] = $cos(2.0 * PI * m / POINTS);
      dft_sin[m] = $sin(2.0 * PI * m / POINTS);
    end

    // quarter-wave table
    same = 1;
    for (int i = 0; i <= 64; i++)
      if (QUARTER_WAVE[i] != $rtoi($floor(8188.0 * $sin(PI * i / 128.0) + 0.5)))
        same = 0;
    check(same, "quarter-wave table");

    // cos/sin map over all phases
    worst = 0.0;
    worst_phase = 0;
    for (int p = 0; p < 65536; p++) begin
      cos_sin(p, c, s);
      error = c - 2047.0 * $cos(2.0 * PI * p / 65536.0);
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_phase = p;
      end
      error = s - 2047.0 * $sin(2.0 * PI * p / 65536.0);
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_phase = p;
      end
    end
    $display("cos/sin map: largest error %.4f LSB at phase %0d", worst, worst_phase);
    check(worst <= 1.0, "cos/sin map within 1 LSB");
    cos_sin(0, c, s);
    check(c == 2047 && s == 0, "cos/sin of phase 0");
    cos_sin(16384, c, s);
    check(c == 0 && s == 2047, "cos/sin of phase 16384");
    cos_sin(32768, c, s);
    check(c == -2047 && s == 0, "cos/sin of phase 32768");
    cos_sin(49152, c, s);
    check(c == 0 && s == -2047, "cos/sin of phase 49152");

    // bin and position map
    same = 1;
    for (int bin = 0; bin < POINTS; bin++)
      if (bin_of_position(position_of_bin(bin)) != bin)
        same = 0;
    check(same, "bin and position map");
    check(position_of_bin(1) == 256 && position_of_bin(8) == 32 && position_of_bin(64) == 4
          && position_of_bin(512) == 1 && position_of_bin(2047) == 2047, "bin positions");

    // capture format
    check(capture_value(511) == 32704 && capture_value(512) == -32768 && capture_value(1023) == -64
          && capture_value(-1) == -64, "capture values");
    for (int l = 0; l < LANES; l++) begin
      beat[20*l +: 10] = 10'(l * 100 + 11);
      beat[20*l+10 +: 10] = 10'(-l * 70 - 5);
    end
    format_beat(beat, lane_i, lane_q);
    same = 1;
    for (int l = 0; l < LANES; l++)
      if (lane_i[l] != (l * 100 + 11 - (l * 100 + 11 >= 512 ? 1024 : 0)) * 64 || lane_q[l] != (-l * 70 - 5) * 64)
        same = 0;
    check(same, "beat format");

    // worked number of pass 1
    clear(xi, xq);
    xi[256] = 32704;
    radix8_pass(1, xi, xq, yi, yq);
    check(yi[256] == 2891 && yq[256] == -2891, "impulse of 32704 on input 1 gives 2891 on output 1");
    clear(xi, xq);
    xi[3 + 256] = 32704;
    radix8_pass(1, xi, xq, yi, yq);
    twiddle(2891, -2891, twiddle_phase(1, 3, 1), c, s);
    check(twiddle_phase(1, 3, 1) == 65440 && yi[3 + 256] == c && yq[3 + 256] == s, "twiddle of group 3 output 1");
    check(twiddle_phase(2, 0, 5) == 0 && twiddle_phase(3, 3, 7) == ((-21 * 2048) & 65535), "twiddle phases");

    // worked number of the rotation
    cos_sin(8192, c, s);
    check(c == 1448 && s == 1448, "cos/sin of phase 8192");
    raw = round_shift(longint'(32192) * s + longint'(32192) * c, 15);
    check(raw == 2845, "bin 512 at phase 8192 gives a raw Q of 2845");
    rotate(32192, 32192, 8192, c, s);
    check(c == 0 && s == 2047, "bin 512 at phase 8192 saturates Q to 2047");
    for (int m = 0; m < POINTS; m++) begin
      value = m & 3;
      xi[m] = 64 * (value == 0 || value == 3 ? 503 : -503);
      xq[m] = 64 * (value < 2 ? 503 : -503);
    end
    fft(xi, xq, yi, yq);
    check(yi[position_of_bin(512)] == 32192 && yq[position_of_bin(512)] == 32192, "legal block gives bin 512 of 32192(1+j)");

    // fft against the dft
    for (int m = 0; m < POINTS; m++) begin
      xi[m] = capture_value(next_sample());
      xq[m] = capture_value(next_sample());
    end
    check_fft(xi, xq, "random samples");
    make_tone(37.0, 511, xi, xq);
    check_fft(xi, xq, "tone at bin 37");
    make_tone(-1000.0, 511, xi, xq);
    check_fft(xi, xq, "tone at bin 1048");
    make_tone(-3.0, 511, xi, xq);
    check_fft(xi, xq, "tone at bin 2045");
    make_tone(300.3, 511, xi, xq);
    check_fft(xi, xq, "tone between bins");
    clear(xi, xq);
    xi[5] = 32704;
    xq[5] = -32768;
    check_fft(xi, xq, "impulse at sample 5");
    clear(xi, xq);
    xi[1234] = -20480;
    check_fft(xi, xq, "impulse at sample 1234");

    // block figure against rotate() by bins
    for (int m = 0; m < POINTS; m++) begin
      xi[m] = capture_value(next_sample());
      xq[m] = capture_value(next_sample());
      unit_phase[m] = next_phase();
    end
    fft(xi, xq, yi, yq);
    same = 1;
    for (int n = 0; n < 8; n++) begin
      value = n * 4681 - 16384;
      if (block_figure(yi, yq, unit_phase, value) != reference_figure(yi, yq, unit_phase, value))
        same = 0;
    end
    check(same && pair_errors == 0, "block figure");

    // running figure limit
    check(add_figure(64'hff_ffff_fffa, 5) == 64'hff_ffff_ffff && add_figure(64'hff_ffff_fffa, 6) == 64'hff_ffff_ffff
          && add_figure(64'h7f_ffff_ffff, 64'h80_0000_0000) == 64'hff_ffff_ffff && add_figure(100, 23) == 123,
          "running figure limit");

    // tie rule
    for (int n = 0; n < CANDIDATES; n++)
      figure[n] = 10;
    figure[1] = 20;
    figure[3] = 20;
    best_candidate(figure, 5, -3, 4, best_index, best_figure);
    check(best_index == -4 && best_figure == 20, "tie with a negative step");
    best_candidate(figure, -10, 7, 4, best_index, best_figure);
    check(best_index == -3 && best_figure == 20, "tie with a positive step");
    best_candidate(figure, 'hfff0, 'h0002, 1, best_index, best_figure);
    check(best_index == -16 && best_figure == 10, "single candidate");
    figure[2] = 21;
    best_candidate(figure, 5, -3, 4, best_index, best_figure);
    check(best_index == -1 && best_figure == 21, "highest figure");

    // start legality
    check(start_legal(0, 1, 64, 1), "default configuration");
    check(!start_legal(0, 1, 0, 1) && !start_legal(0, 1, 65, 1), "candidate count range");
    check(!start_legal(0, 1, 64, 0) && !start_legal(0, 1, 64, 17) && start_legal(0, 1, 64, 16), "block count range");
    check(start_legal(32704, 1, 64, 1) && !start_legal(32705, 1, 64, 1), "last index at the top");
    check(start_legal('h8000, 'hffff, 1, 1) && !start_legal('h8000, 'hffff, 2, 1), "last index at the bottom");
    check(start_legal(-32768, 1040, 64, 1) && !start_legal(-32768, 1041, 64, 1), "last index with a large step");

    // two-block run against the parts
    for (int block = 0; block < 2; block++)
      for (int m = 0; m < POINTS; m++) begin
        sample_i[block][m] = next_sample();
        sample_q[block][m] = next_sample();
      end
    run(2, sample_i, sample_q, unit_phase, -100, 25, 9, figure, best_index, best_figure);
    same = 1;
    for (int n = 0; n < 9; n++) begin
      format_block(sample_i[0], sample_q[0], xi, xq);
      fft(xi, xq, yi, yq);
      raw = reference_figure(yi, yq, unit_phase, -100 + 25 * n);
      format_block(sample_i[1], sample_q[1], xi, xq);
      fft(xi, xq, yi, yq);
      raw += reference_figure(yi, yq, unit_phase, -100 + 25 * n);
      if (figure[n] != raw || figure[n] != EXPECTED_FIGURES[n])
        same = 0;
    end
    check(same, "run figures");
    $display("run: best index %0d, figure %0d", best_index, best_figure);
    check(best_index == EXPECTED_INDEX && best_figure == EXPECTED_FIGURE, "run best candidate");

    if (failed != 0)
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
