package cde_model_pkg;

  localparam int POINTS = 2048;
  localparam int LANES = 8;
  localparam int CYCLES = POINTS / LANES;
  localparam int CANDIDATES = 64;
  localparam int BLOCKS = 16;
  localparam longint FIGURE_MAX = (longint'(1) << 40) - 1;

  typedef int vector_t [POINTS];
  typedef int block_set_t [BLOCKS][POINTS];
  typedef longint figure_table_t [CANDIDATES];

  // radix-8 constants, Q8(m) = I + jQ
  localparam int RADIX8_I [8] = '{32768, 23170, 0, -23170, -32768, -23170, 0, 23170};
  localparam int RADIX8_Q [8] = '{0, -23170, -32768, -23170, 0, 23170, 32768, 23170};

  // quarter-wave table
  localparam int QUARTER_WAVE [65] = '{
       0,  201,  402,  602,  803, 1002, 1201, 1400, 1597, 1794, 1990, 2184, 2377,
    2568, 2758, 2947, 3133, 3318, 3501, 3681, 3860, 4036, 4209, 4381, 4549, 4715,
    4878, 5038, 5194, 5348, 5499, 5646, 5790, 5930, 6067, 6200, 6329, 6455, 6577,
    6694, 6808, 6918, 7023, 7124, 7221, 7314, 7402, 7486, 7565, 7639, 7709, 7775,
    7835, 7891, 7943, 7989, 8031, 8067, 8099, 8126, 8149, 8166, 8178, 8186, 8188
  };

  // arithmetic
  function automatic longint round_shift(longint x, int s);
    return (x + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic longint saturate(longint x, int w);
    longint high;
    longint low;
    high = (longint'(1) << (w - 1)) - 1;
    low = -(longint'(1) << (w - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic int sign_extend(int x, int w);
    int shift;
    shift = 32 - w;
    return (x <<< shift) >>> shift;
  endfunction

  // capture
  function automatic int capture_value(int sample);
    return sign_extend(sample, 10) * 64;
  endfunction

  function automatic void format_beat(input logic [159:0] data, output int xi [LANES], output int xq [LANES]);
    for (int l = 0; l < LANES; l++) begin
      xi[l] = capture_value(int'(data[20*l +: 10]));
      xq[l] = capture_value(int'(data[20*l+10 +: 10]));
    end
  endfunction

  function automatic void format_block(input vector_t sample_i, input vector_t sample_q,
                                       output vector_t xi, output vector_t xq);
    for (int m = 0; m < POINTS; m++) begin
      xi[m] = capture_value(sample_i[m]);
      xq[m] = capture_value(sample_q[m]);
    end
  endfunction

  // bin and position
  function automatic int position_of_bin(int bin);
    int d1;
    int d2;
    int d3;
    int d4;
    d1 = bin & 7;
    d2 = (bin >> 3) & 7;
    d3 = (bin >> 6) & 7;
    d4 = (bin >> 9) & 3;
    return 256 * d1 + 32 * d2 + 4 * d3 + d4;
  endfunction

  function automatic int bin_of_position(int position);
    int d1;
    int d2;
    int d3;
    int d4;
    d1 = (position >> 8) & 7;
    d2 = (position >> 5) & 7;
    d3 = (position >> 2) & 7;
    d4 = position & 3;
    return d1 + 8 * d2 + 64 * d3 + 512 * d4;
  endfunction

  // phase to cos/sin
  function automatic int quarter_sine(int r);
    int i;
    int f;
    int v;
    i = r >> 8;
    f = r & 255;
    if (i < 64)
      v = 256 * QUARTER_WAVE[i] + (QUARTER_WAVE[i+1] - QUARTER_WAVE[i]) * f;
    else
      v = 256 * QUARTER_WAVE[64];
    return (v + 512) >>> 10;
  endfunction

  function automatic void cos_sin(input int phase, output int c, output int s);
    int q;
    int r;
    q = (phase >> 14) & 3;
    r = phase & 16383;
    case (q)
      0: begin c = quarter_sine(16384 - r); s = quarter_sine(r); end
      1: begin c = -quarter_sine(r); s = quarter_sine(16384 - r); end
      2: begin c = -quarter_sine(16384 - r); s = -quarter_sine(r); end
      default: begin c = quarter_sine(r); s = -quarter_sine(16384 - r); end
    endcase
  endfunction

  // complex multiplies
  function automatic void twiddle(input int xi, input int xq, input int phase, output int yi, output int yq);
    int c;
    int s;
    cos_sin(phase, c, s);
    yi = int'(saturate(round_shift(longint'(xi) * c - longint'(xq) * s, 11), 16));
    yq = int'(saturate(round_shift(longint'(xi) * s + longint'(xq) * c, 11), 16));
  endfunction

  function automatic void rotate(input int xi, input int xq, input int phase, output int yi, output int yq);
    int c;
    int s;
    cos_sin(phase, c, s);
    yi = int'(saturate(round_shift(longint'(xi) * c - longint'(xq) * s, 15), 12));
    yq = int'(saturate(round_shift(longint'(xi) * s + longint'(xq) * c, 15), 12));
  endfunction

  // the sweep looks the map up, since computing it for every bin made runs several times slower
  int cos_table [65536];
  int sin_table [65536];
  bit table_ready = 0;

  function automatic void fill_table();
    if (!table_ready) begin
      for (int p = 0; p < 65536; p++)
        cos_sin(p, cos_table[p], sin_table[p]);
      table_ready = 1;
    end
  endfunction

  // transform passes
  function automatic int twiddle_phase(int pass, int b, int k);
    int size;
    size = 8 * (POINTS >> (3 * pass));
    return (-(b * k) * (65536 / size)) & 65535;
  endfunction

  function automatic void radix8_pass(input int pass, input vector_t xi, input vector_t xq,
                                      output vector_t yi, output vector_t yq);
    int span;
    int size;
    int g;
    int m;
    int xk_i;
    int xk_q;
    int phase;
    longint ai;
    longint aq;
    span = POINTS >> (3 * pass);
    size = 8 * span;
    for (int c = 0; c < POINTS / size; c++) begin
      for (int b = 0; b < span; b++) begin
        g = c * size + b;
        for (int k = 0; k < 8; k++) begin
          ai = 0;
          aq = 0;
          for (int n = 0; n < 8; n++) begin
            m = (n * k) & 7;
            ai += longint'(xi[g + n*span]) * RADIX8_I[m] - longint'(xq[g + n*span]) * RADIX8_Q[m];
            aq += longint'(xi[g + n*span]) * RADIX8_Q[m] + longint'(xq[g + n*span]) * RADIX8_I[m];
          end
          xk_i = int'(saturate(round_shift(ai, 18), 16));
          xk_q = int'(saturate(round_shift(aq, 18), 16));
          phase = twiddle_phase(pass, b, k);
          if (phase == 0) begin
            yi[g + k*span] = xk_i;
            yq[g + k*span] = xk_q;
          end else begin
            twiddle(xk_i, xk_q, phase, yi[g + k*span], yq[g + k*span]);
          end
        end
      end
    end
  endfunction

  function automatic void radix4_pass(input vector_t xi, input vector_t xq, output vector_t yi, output vector_t yq);
    longint ai;
    longint aq;
    longint part_i;
    longint part_q;
    for (int base = 0; base < POINTS; base += 4) begin
      for (int k = 0; k < 4; k++) begin
        ai = 0;
        aq = 0;
        for (int n = 0; n < 4; n++) begin
          part_i = longint'(xi[base + n]);
          part_q = longint'(xq[base + n]);
          case ((n * k) & 3)
            0: begin ai += part_i; aq += part_q; end
            1: begin ai += part_q; aq -= part_i; end
            2: begin ai -= part_i; aq -= part_q; end
            default: begin ai -= part_q; aq += part_i; end
          endcase
        end
        yi[base + k] = int'(saturate(round_shift(ai, 2), 16));
        yq[base + k] = int'(saturate(round_shift(aq, 2), 16));
      end
    end
  endfunction

  // samples by position in, spectrum by position out
  function automatic void fft(input vector_t xi, input vector_t xq, output vector_t yi, output vector_t yq);
    vector_t ai;
    vector_t aq;
    vector_t bi;
    vector_t bq;
    radix8_pass(1, xi, xq, ai, aq);
    radix8_pass(2, ai, aq, bi, bq);
    radix8_pass(3, bi, bq, ai, aq);
    radix4_pass(ai, aq, yi, yq);
  endfunction

  // candidates
  function automatic int candidate_index(int start, int step, int n);
    return sign_extend(start + n * step, 16);
  endfunction

  function automatic longint block_figure(input vector_t spectrum_i, input vector_t spectrum_q,
                                          input vector_t unit_phase, input int index);
    int yi [LANES];
    int yq [LANES];
    int position;
    int phase;
    int c;
    int s;
    int value;
    int low;
    int sum_r;
    int sum_j;
    longint r;
    longint j;
    longint figure;
    fill_table();
    r = 0;
    j = 0;
    for (int t = 0; t < CYCLES; t++) begin

      // rotate, as rotate() does
      for (int l = 0; l < LANES; l++) begin
        position = LANES * t + l;
        phase = (index * unit_phase[bin_of_position(position)]) & 65535;
        c = cos_table[phase];
        s = sin_table[phase];
        value = (spectrum_i[position] * c - spectrum_q[position] * s + 16384) >>> 15;
        yi[l] = value > 2047 ? 2047 : value < -2048 ? -2048 : value;
        value = (spectrum_i[position] * s + spectrum_q[position] * c + 16384) >>> 15;
        yq[l] = value > 2047 ? 2047 : value < -2048 ? -2048 : value;
      end

      // four conjugate products
      sum_r = 0;
      sum_j = 0;
      for (int pair = 0; pair < 4; pair++) begin
        low = (pair & 1) + 4 * (pair >> 1);
        sum_r += yi[low] * yi[low + 2] + yq[low] * yq[low + 2];
        sum_j += yq[low] * yi[low + 2] - yi[low] * yq[low + 2];
      end

      r = saturate(r + longint'(sum_r), 40);
      j = saturate(j + longint'(sum_j), 40);
    end
    figure = (r < 0 ? -r : r) + (j < 0 ? -j : j);
    return figure > FIGURE_MAX ? FIGURE_MAX : figure;
  endfunction

  function automatic longint add_figure(longint total, longint figure);
    longint sum;
    sum = total + figure;
    return sum > FIGURE_MAX ? FIGURE_MAX : sum;
  endfunction

  // block figures of candidates 0 to count - 1, others 0
  function automatic void sweep(input vector_t spectrum_i, input vector_t spectrum_q, input vector_t unit_phase,
                                input int start, input int step, input int count, output figure_table_t figure);
    for (int n = 0; n < CANDIDATES; n++)
      figure[n] = n < count ? block_figure(spectrum_i, spectrum_q, unit_phase, candidate_index(start, step, n)) : 0;
  endfunction

  // highest figure, ties to the lowest signed index
  function automatic void best_candidate(input figure_table_t figure, input int start, input int step, input int count,
                                         output int best_index, output longint best_figure);
    int index;
    best_index = candidate_index(start, step, 0);
    best_figure = figure[0];
    for (int n = 1; n < count; n++) begin
      index = candidate_index(start, step, n);
      if (figure[n] > best_figure || (figure[n] == best_figure && index < best_index)) begin
        best_index = index;
        best_figure = figure[n];
      end
    end
  endfunction

  // register field values, start and step as 16-bit two's complement
  function automatic bit start_legal(int start, int step, int count, int blocks);
    int last;
    if (count < 1 || count > CANDIDATES)
      return 0;
    if (blocks < 1 || blocks > BLOCKS)
      return 0;
    last = sign_extend(start, 16) + (count - 1) * sign_extend(step, 16);
    return last >= -32768 && last <= 32767;
  endfunction

  // whole run, samples as 10-bit I/Q by sample index, unit phase by bin
  function automatic void run(input int blocks, input block_set_t sample_i, input block_set_t sample_q,
                              input vector_t unit_phase, input int start, input int step, input int count,
                              output figure_table_t figure, output int best_index, output longint best_figure);
    vector_t xi;
    vector_t xq;
    vector_t spectrum_i;
    vector_t spectrum_q;
    figure_table_t block_figures;
    for (int n = 0; n < CANDIDATES; n++)
      figure[n] = 0;
    for (int block = 0; block < blocks; block++) begin
      format_block(sample_i[block], sample_q[block], xi, xq);
      fft(xi, xq, spectrum_i, spectrum_q);
      sweep(spectrum_i, spectrum_q, unit_phase, start, step, count, block_figures);
      for (int n = 0; n < count; n++)
        figure[n] = block == 0 ? block_figures[n] : add_figure(figure[n], block_figures[n]);
    end
    best_candidate(figure, start, step, count, best_index, best_figure);
  endfunction

endpackage
