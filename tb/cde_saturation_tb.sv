`timescale 1ns/1ps

module cde_saturation_tb;

  import cde_model_pkg::*;

  localparam longint ACCUMULATOR_HIGH = (longint'(1) << 39) - 1;
  localparam longint ACCUMULATOR_LOW = -(longint'(1) << 39);
  localparam longint FIGURE_HALF = longint'(1) << 39;
  localparam longint FIGURE_SIXTEENTH = longint'(1) << 36;

  // the figure leaves the correlator seven falling edges after the last sum is driven
  localparam int FIGURE_LATENCY = 7;
  localparam int HANDSHAKE_LIMIT = 2000;
  localparam int WATCHDOG_CYCLES = 1_500_000;
  localparam int MAX_ERRORS = 20;

  // lane patterns, with their sums of R and J for one cycle
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_REAL_UP = 1;
  localparam int PATTERN_REAL_DOWN = 2;
  localparam int PATTERN_IMAG_UP = 3;
  localparam int PATTERN_IMAG_DOWN = 4;

  // ports of both units
  reg          clk;
  reg          rst;
  reg          sw_valid;
  reg          sw_last;
  reg  [191:0] sw_data;
  wire         correlator_fig_valid;
  wire [39:0]  correlator_fig_value;
  reg          start;
  reg  [15:0]  cand_start;
  reg  [15:0]  cand_step;
  reg  [6:0]   cand_count;
  reg  [4:0]   block_count;
  reg          fig_req;
  reg  [5:0]   fig_index;
  wire         fig_done;
  wire [39:0]  fig_rdata;
  wire         op_start;
  wire [2:0]   op_kind;
  reg          op_done;
  wire [6:0]   sweep_count;
  wire [15:0]  sweep_start;
  wire [15:0]  sweep_step;
  reg          search_fig_valid;
  reg  [39:0]  search_fig_value;
  wire         est_valid;
  wire [15:0]  est_index;
  wire [39:0]  est_figure;
  wire [15:0]  result_index;
  wire [39:0]  result_figure;

  cde_correlator u_correlator (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .abort     (1'b0),
    .sw_valid  (sw_valid),
    .sw_last   (sw_last),
    .sw_data   (sw_data),
    .fig_valid (correlator_fig_valid),
    .fig_value (correlator_fig_value)
  );

  cde_search u_search (
    .clk           (clk),
    .rst           (rst),
    .abort         (1'b0),
    .start         (start),
    .cand_start    (cand_start),
    .cand_step     (cand_step),
    .cand_count    (cand_count),
    .block_count   (block_count),
    .fig_req       (fig_req),
    .fig_index     (fig_index),
    .fig_done      (fig_done),
    .fig_rdata     (fig_rdata),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_done       (op_done),
    .sweep_count   (sweep_count),
    .sweep_start   (sweep_start),
    .sweep_step    (sweep_step),
    .fig_valid     (search_fig_valid),
    .fig_value     (search_fig_value),
    .est_valid     (est_valid),
    .est_index     (est_index),
    .est_figure    (est_figure),
    .result_index  (result_index),
    .result_figure (result_figure)
  );

  // run settings and reporting
  int seed;
  realtime clk_period;
  bit clocks_ready = 0;
  int errors = 0;
  int cycle = 0;
  bit reset_done = 0;
  bit correlator_finished = 0;
  bit search_finished = 0;
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint random_figure(longint low, longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({random32(), random32()} % 64'(span));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  function automatic void note(string message);
    $display("INFO cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // clock and cycle count, inputs change and outputs are read at the falling edge
  initial begin
    realtime high;
    realtime low;
    clk = 0;
    wait (clocks_ready);
    high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    low = clk_period - high;
    forever begin
      #low clk = 1;
      #high clk = 0;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // correlator lanes
  function automatic bit [191:0] pack_lanes(int lane_i [LANES], int lane_q [LANES]);
    bit [191:0] data;
    for (int l = 0; l < LANES; l++) begin
      data[24*l +: 12] = 12'(lane_i[l]);
      data[24*l+12 +: 12] = 12'(lane_q[l]);
    end
    return data;
  endfunction

  function automatic void unpack_lanes(input bit [191:0] data, output int lane_i [LANES], output int lane_q [LANES]);
    for (int l = 0; l < LANES; l++) begin
      lane_i[l] = sign_extend(int'(data[24*l +: 12]), 12);
      lane_q[l] = sign_extend(int'(data[24*l+12 +: 12]), 12);
    end
  endfunction

  // the four conjugate products of one cycle, lanes l and l + 2
  function automatic void cycle_sums(input bit [191:0] data, output longint sum_r, output longint sum_j);
    int lane_i [LANES];
    int lane_q [LANES];
    int low;
    unpack_lanes(data, lane_i, lane_q);
    sum_r = 0;
    sum_j = 0;
    for (int pair = 0; pair < 4; pair++) begin
      low = (pair & 1) + 4 * (pair >> 1);
      sum_r += longint'(lane_i[low] * lane_i[low + 2] + lane_q[low] * lane_q[low + 2]);
      sum_j += longint'(lane_q[low] * lane_i[low + 2] - lane_i[low] * lane_q[low + 2]);
    end
  endfunction

  // R +33,554,432, R -33,538,048, J +33,538,052 and J -33,538,052, the other sum 0
  function automatic bit [191:0] pattern_lanes(int pattern);
    int lane_i [LANES];
    int lane_q [LANES];
    int low_i;
    int low_q;
    int high_i;
    int high_q;
    case (pattern)
      PATTERN_REAL_UP: begin low_i = -2048; low_q = -2048; high_i = -2048; high_q = -2048; end
      PATTERN_REAL_DOWN: begin low_i = -2048; low_q = -2048; high_i = 2047; high_q = 2047; end
      PATTERN_IMAG_UP: begin low_i = 2047; low_q = -2048; high_i = -2048; high_q = -2047; end
      PATTERN_IMAG_DOWN: begin low_i = -2048; low_q = 2047; high_i = -2047; high_q = -2048; end
      default: begin
        for (int l = 0; l < LANES; l++) begin
          lane_i[l] = random_range(-2048, 2047);
          lane_q[l] = random_range(-2048, 2047);
        end
        return pack_lanes(lane_i, lane_q);
      end
    endcase
    for (int l = 0; l < LANES; l++) begin
      lane_i[l] = (l & 2) != 0 ? high_i : low_i;
      lane_q[l] = (l & 2) != 0 ? high_q : low_q;
    end
    return pack_lanes(lane_i, lane_q);
  endfunction

  // expected figures of the correlator, with the falling edge at which each must appear
  longint expected_figure [$];
  int expected_cycle [$];
  longint model_r = 0;
  longint model_j = 0;
  int candidates_sent = 0;
  int candidates_checked = 0;
  int real_high_hits = 0;
  int real_low_hits = 0;
  int imag_high_hits = 0;
  int imag_low_hits = 0;
  int figure_limit_hits = 0;

  task automatic send_cycle(input bit [191:0] data, input bit last);
    longint sum_r;
    longint sum_j;
    longint figure;
    cycle_sums(data, sum_r, sum_j);
    if (model_r + sum_r > ACCUMULATOR_HIGH)
      real_high_hits++;
    if (model_r + sum_r < ACCUMULATOR_LOW)
      real_low_hits++;
    if (model_j + sum_j > ACCUMULATOR_HIGH)
      imag_high_hits++;
    if (model_j + sum_j < ACCUMULATOR_LOW)
      imag_low_hits++;
    model_r = saturate(model_r + sum_r, 40);
    model_j = saturate(model_j + sum_j, 40);
    sw_valid <= 1'b1;
    sw_last <= last;
    sw_data <= data;
    if (last) begin
      figure = add_figure(model_r < 0 ? -model_r : model_r, model_j < 0 ? -model_j : model_j);
      if (figure == FIGURE_MAX && (model_r < 0 ? -model_r : model_r) + (model_j < 0 ? -model_j : model_j) > FIGURE_MAX)
        figure_limit_hits++;
      expected_figure.push_back(figure);
      expected_cycle.push_back(cycle + FIGURE_LATENCY);
      candidates_sent++;
      model_r = 0;
      model_j = 0;
    end
    @(negedge clk);
    sw_valid <= 1'b0;
    sw_last <= 1'b0;
  endtask

  task automatic send_pattern(int pattern, int cycles, bit last);
    for (int n = 0; n < cycles; n++)
      send_cycle(pattern_lanes(pattern), last && n == cycles - 1);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // one block's candidate from the model's rotation, checked against the model's block figure too
  task automatic send_rotated_block(int index);
    vector_t spectrum_i;
    vector_t spectrum_q;
    vector_t unit_phase;
    int lane_i [LANES];
    int lane_q [LANES];
    int position;
    longint figure;
    for (int m = 0; m < POINTS; m++) begin
      spectrum_i[m] = random_range(-32768, 32767);
      spectrum_q[m] = random_range(-32768, 32767);
      unit_phase[m] = random_range(0, 65535);
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        position = LANES * t + l;
        rotate(spectrum_i[position], spectrum_q[position], (index * unit_phase[bin_of_position(position)]) & 65535,
               lane_i[l], lane_q[l]);
      end
      send_cycle(pack_lanes(lane_i, lane_q), t == CYCLES - 1);
    end
    figure = block_figure(spectrum_i, spectrum_q, unit_phase, index);
    if (expected_figure[$] != figure)
      fail($sformatf("bench sums give %0d where the model's block figure is %0d", expected_figure[$], figure));
  endtask

  // drive to a limit, then wander around it with mixed patterns and random lanes
  task automatic send_wandering(int first_pattern, int second_pattern, int approach);
    int pattern;
    for (int n = 0; n < approach; n++)
      send_cycle(pattern_lanes((n & 1) != 0 && second_pattern != PATTERN_RANDOM ? second_pattern : first_pattern), 0);
    for (int phase = 0; phase < 10; phase++) begin
      pattern = random_range(PATTERN_RANDOM, PATTERN_IMAG_DOWN);
      repeat (random_range(100, 1500)) begin
        if (random_range(0, 63) == 0)
          idle(random_range(1, 3));
        send_cycle(pattern_lanes(random_range(0, 2) == 0 ? PATTERN_RANDOM : pattern), 0);
      end
    end
    send_cycle(pattern_lanes(first_pattern), 1);
  endtask

  task automatic correlator_sequence();
    note("correlator: one block of rotated bins, and single-cycle candidates");
    send_rotated_block(random_range(-32768, 32767));
    idle(3);
    send_pattern(PATTERN_REAL_UP, 1, 1);
    send_pattern(PATTERN_REAL_DOWN, 1, 1);
    send_pattern(PATTERN_IMAG_DOWN, 1, 1);
    send_rotated_block(random_range(-32768, 32767));

    // R reaches 2^39 exactly, one past its limit, stays there, then comes off by two cycles
    note("correlator: R at its positive limit");
    send_pattern(PATTERN_REAL_UP, 16384 + 64, 0);
    send_pattern(PATTERN_REAL_DOWN, 2, 1);

    note("correlator: R 2^25 below its positive limit");
    send_pattern(PATTERN_REAL_UP, 16383, 1);

    // 16,392 cycles leave R 131,072 above its negative limit, so the next one passes it
    note("correlator: R at its negative limit");
    send_pattern(PATTERN_REAL_DOWN, 16392, 0);
    send_pattern(PATTERN_REAL_DOWN, 41, 0);
    send_pattern(PATTERN_REAL_UP, 3, 1);
    idle(5);

    note("correlator: J at its positive and negative limits");
    send_pattern(PATTERN_IMAG_UP, 16400, 0);
    send_pattern(PATTERN_IMAG_DOWN, 1, 1);
    send_pattern(PATTERN_IMAG_DOWN, 16400, 0);
    send_pattern(PATTERN_IMAG_UP, 5, 1);

    // |R| + |J| of 2^40, 2^40 - 1, 2^40 - 2 and 2^40 - 1
    note("correlator: the figure at its limit");
    send_pattern(PATTERN_REAL_DOWN, 16400, 0);
    send_pattern(PATTERN_IMAG_DOWN, 16400, 1);
    send_pattern(PATTERN_REAL_DOWN, 16400, 0);
    send_pattern(PATTERN_IMAG_UP, 16400, 1);
    send_pattern(PATTERN_REAL_UP, 16400, 0);
    send_pattern(PATTERN_IMAG_UP, 16400, 1);
    idle(2);
    send_pattern(PATTERN_REAL_UP, 16400, 0);
    send_pattern(PATTERN_IMAG_DOWN, 16400, 1);

    note("correlator: random lanes around each limit");
    send_wandering(PATTERN_REAL_UP, PATTERN_RANDOM, 16000);
    send_wandering(PATTERN_REAL_DOWN, PATTERN_RANDOM, 16000);
    idle(4);
    send_wandering(PATTERN_IMAG_UP, PATTERN_RANDOM, 16000);
    send_wandering(PATTERN_IMAG_DOWN, PATTERN_REAL_DOWN, 32000);
    idle(FIGURE_LATENCY + 4);
  endtask

  // correlator output, against the expected figures and their cycles
  bit [39:0] figure_held;
  bit figure_seen = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (correlator_fig_valid) begin
        if (expected_cycle.size() == 0) begin
          fail("correlator figure with no candidate ended");
        end else begin
          if (expected_cycle[0] != cycle)
            fail($sformatf("correlator figure at cycle %0d, expected at %0d", cycle, expected_cycle[0]));
          if (longint'(correlator_fig_value) != expected_figure[0])
            fail($sformatf("correlator figure %0d, model %0d", correlator_fig_value, expected_figure[0]));
          void'(expected_cycle.pop_front());
          void'(expected_figure.pop_front());
          candidates_checked++;
        end
        figure_held = correlator_fig_value;
        figure_seen = 1;
      end else begin
        if (expected_cycle.size() != 0 && expected_cycle[0] <= cycle) begin
          fail($sformatf("correlator figure missing at cycle %0d", expected_cycle[0]));
          void'(expected_cycle.pop_front());
          void'(expected_figure.pop_front());
        end
        if (figure_seen && correlator_fig_value != figure_held)
          fail("correlator figure changed without fig_valid");
      end
    end
  end

  // search: the model's running figures and best candidate for a run whose block figures are given
  longint block_figures [BLOCKS][CANDIDATES];
  figure_table_t model_table;
  int model_index;
  longint model_figure;
  bit estimate_expected = 0;
  int estimates_seen = 0;
  int search_runs = 0;
  int stored_limit_hits = 0;
  int stored_exact_hits = 0;
  int limit_ties = 0;
  bit [15:0] estimate_index_held = 0;
  bit [39:0] estimate_figure_held = 0;

  task automatic wait_operation(int kind);
    int waited;
    waited = 0;
    while (!op_start) begin
      @(negedge clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("no op_start for operation %0d", kind));
        return;
      end
    end
    if (op_kind != 3'(kind))
      fail($sformatf("op_kind %0d, expected %0d", op_kind, kind));
  endtask

  task automatic pulse_done();
    op_done <= 1'b1;
    @(negedge clk);
    op_done <= 1'b0;
  endtask

  task automatic pulse_figure(longint figure);
    search_fig_valid <= 1'b1;
    search_fig_value <= 40'(figure);
    @(negedge clk);
    search_fig_valid <= 1'b0;
  endtask

  task automatic search_run(string label, int start_value, int step_value, int count, int blocks);
    longint sum;
    int limit_count;
    int waited;
    bit early_done;
    int gap;
    int done_offset;
    if (!start_legal(start_value, step_value, count, blocks))
      fail({"illegal start in the bench: ", label});
    search_runs++;

    // model
    for (int n = 0; n < CANDIDATES; n++)
      model_table[n] = 0;
    for (int b = 0; b < blocks; b++) begin
      for (int n = 0; n < count; n++) begin
        if (b == 0) begin
          model_table[n] = block_figures[b][n];
        end else begin
          sum = model_table[n] + block_figures[b][n];
          if (sum > FIGURE_MAX)
            stored_limit_hits++;
          if (sum == FIGURE_MAX)
            stored_exact_hits++;
          model_table[n] = add_figure(model_table[n], block_figures[b][n]);
        end
      end
    end
    best_candidate(model_table, start_value, step_value, count, model_index, model_figure);
    limit_count = 0;
    for (int n = 0; n < count; n++)
      if (model_table[n] == model_figure)
        limit_count++;
    if (model_figure == FIGURE_MAX && limit_count > 1)
      limit_ties++;
    note($sformatf("search: %s, start %0d step %0d, %0d candidates, %0d blocks, best %0d of figure %0d (%0d equal)",
                   label, start_value, step_value, count, blocks, model_index, model_figure, limit_count));

    // start
    cand_start <= 16'(start_value);
    cand_step <= 16'(step_value);
    cand_count <= 7'(count);
    block_count <= 5'(blocks);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    cand_start <= 16'(random32());
    cand_step <= 16'(random32());
    cand_count <= 7'(random32());
    block_count <= 5'(random32());

    for (int b = 0; b < blocks; b++) begin
      for (int kind = 0; kind < 5; kind++) begin
        wait_operation(kind);
        idle(random_range(1, 6));
        pulse_done();
      end
      wait_operation(5);
      if (sweep_count != 7'(count) || sweep_start != 16'(start_value) || sweep_step != 16'(step_value))
        fail("sweep configuration differs from the start");

      // a figure takes five cycles to be added and written, and the sweep may end before its last figure
      early_done = random_range(0, 1) != 0;
      for (int n = 0; n < count; n++) begin
        gap = random_range(5, 14);
        if (n == count - 1 && early_done) begin
          done_offset = random_range(0, gap - 1);
          idle(done_offset);
          pulse_done();
          idle(gap - done_offset - 1);
        end else begin
          idle(gap);
        end
        if (b == blocks - 1 && n == count - 1)
          estimate_expected = 1;
        pulse_figure(block_figures[b][n]);
      end
      if (!early_done) begin
        idle(random_range(0, 8));
        pulse_done();
      end
    end

    // estimate, then every running figure through the window
    waited = 0;
    while (estimate_expected) begin
      @(negedge clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail({"no estimate for ", label});
        estimate_expected = 0;
      end
    end
    if (result_index != 16'(model_index) || longint'(result_figure) != model_figure)
      fail($sformatf("result %0d of figure %0d, model %0d of figure %0d", $signed(result_index), result_figure,
                     model_index, model_figure));
    for (int n = 0; n < count; n++) begin
      idle(random_range(0, 2));
      fig_req <= 1'b1;
      fig_index <= 6'(n);
      @(negedge clk);
      fig_req <= 1'b0;
      fig_index <= 6'(random32());
      waited = 0;
      while (!fig_done && waited <= HANDSHAKE_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (!fig_done)
        fail($sformatf("no fig_done for candidate %0d", n));
      else if (longint'(fig_rdata) != model_table[n])
        fail($sformatf("%s: running figure %0d is %0d, model %0d", label, n, fig_rdata, model_table[n]));
    end
    idle(random_range(1, 10));
  endtask

  // estimate output, one pulse for each run, held between runs
  always @(negedge clk) begin
    if (!rst) begin
      if (est_valid) begin
        estimates_seen++;
        if (!estimate_expected)
          fail("est_valid with no run ending");
        else if (est_index != 16'(model_index) || longint'(est_figure) != model_figure)
          fail($sformatf("estimate %0d of figure %0d, model %0d of figure %0d", $signed(est_index), est_figure,
                         model_index, model_figure));
        estimate_expected = 0;
        estimate_index_held = est_index;
        estimate_figure_held = est_figure;
      end else if (est_index != estimate_index_held || est_figure != estimate_figure_held) begin
        fail("estimate changed without est_valid");
      end
    end
  end

  function automatic void clear_figures();
    for (int b = 0; b < BLOCKS; b++)
      for (int n = 0; n < CANDIDATES; n++)
        block_figures[b][n] = 0;
  endfunction

  // a total of the given size split over the blocks, each part a legal figure
  function automatic void split_total(int n, int blocks, longint total);
    longint left;
    longint part;
    left = total;
    for (int b = 0; b < blocks; b++) begin
      if (b == blocks - 1) begin
        part = left;
      end else begin
        part = random_figure(0, left / longint'(blocks - b) * 2);
        if (left - part > FIGURE_MAX * longint'(blocks - b - 1))
          part = left - FIGURE_MAX * longint'(blocks - b - 1);
      end
      if (part > FIGURE_MAX)
        part = FIGURE_MAX;
      if (part < 0)
        part = 0;
      block_figures[b][n] = part;
      left -= part;
    end
  endfunction

  task automatic random_search_run(string label);
    int count;
    int blocks;
    int start_value;
    int step_value;
    int source;
    int kind;
    count = random_range(0, 3) == 0 ? random_range(1, 4) : random_range(5, 64);
    blocks = random_range(0, 3) == 0 ? random_range(1, 3) : random_range(4, 16);
    do begin
      start_value = random_range(-32768, 32767);
      step_value = random_range(0, 3) == 0 ? random_range(-3, 3) : random_range(-1040, 1040);
    end while (!start_legal(start_value, step_value, count, blocks));
    clear_figures();
    for (int n = 0; n < count; n++) begin
      kind = random_range(0, 4);
      for (int b = 0; b < blocks; b++) begin
        case (kind)
          0: block_figures[b][n] = random_figure(FIGURE_MAX - (longint'(1) << random_range(0, 38)), FIGURE_MAX);
          1: block_figures[b][n] = random_figure(0, FIGURE_MAX);
          2: block_figures[b][n] = random_figure(0, FIGURE_MAX / longint'(blocks));
          default: block_figures[b][n] = 0;
        endcase
      end
      if (kind >= 3)
        split_total(n, blocks, blocks == 1 ? FIGURE_MAX : FIGURE_MAX + longint'(random_range(-2, 2)));
    end

    // copies of another candidate's figures make ties
    for (int n = 1; n < count; n++) begin
      if (random_range(0, 3) == 0) begin
        source = random_range(0, n - 1);
        for (int b = 0; b < blocks; b++)
          block_figures[b][n] = block_figures[b][source];
      end
    end
    search_run(label, start_value, step_value, count, blocks);
  endtask

  task automatic search_sequence();
    longint designed [8][3];

    // a negative step: ties at the limit go to the last candidate with it
    designed = '{'{FIGURE_MAX, 1, 0}, '{FIGURE_MAX - 1, 1, 0}, '{FIGURE_HALF, FIGURE_HALF, 5},
                 '{FIGURE_HALF - 1, FIGURE_HALF, 0}, '{FIGURE_MAX, FIGURE_MAX, FIGURE_MAX}, '{FIGURE_MAX - 2, 1, 1},
                 '{FIGURE_MAX - 2, 1, 0}, '{FIGURE_HALF / 2, FIGURE_HALF / 2, FIGURE_HALF - 1}};
    clear_figures();
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 3; b++)
        block_figures[b][n] = designed[n][b];
    search_run("limits reached by one, exactly and far over", 100, -3, 8, 3);
    block_figures[2][7] = FIGURE_HALF - 2;
    search_run("the same with the last candidate 1 below", 100, -3, 8, 3);

    // sixteen blocks of 2^36 reach the limit exactly at the last, positive step
    clear_figures();
    for (int n = 0; n < CANDIDATES; n++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        case (n % 4)
          0: block_figures[b][n] = n < 4 ? FIGURE_SIXTEENTH - 1 : FIGURE_SIXTEENTH;
          1: block_figures[b][n] = b == n % BLOCKS ? FIGURE_SIXTEENTH - 1 : FIGURE_SIXTEENTH;
          2: block_figures[b][n] = FIGURE_SIXTEENTH - 1;
          default: block_figures[b][n] = random_figure(FIGURE_SIXTEENTH, FIGURE_MAX);
        endcase
      end
    end
    search_run("sixteen blocks up to the limit", -32768, 1040, 64, 16);

    clear_figures();
    block_figures[0][0] = FIGURE_MAX;
    block_figures[1][0] = FIGURE_MAX;
    block_figures[0][1] = FIGURE_MAX;
    block_figures[1][1] = FIGURE_MAX;
    search_run("two candidates at the top index, both over", 32767, -1, 2, 2);
    search_run("the same index three times", -5, 0, 2, 2);
    search_run("one block at the limit", 0, 1, 2, 1);

    for (int r = 0; r < 6; r++)
      random_search_run($sformatf("random run %0d", r));
  endtask

  // one process for each unit, since the simulator does not split a fork across its generated files
  initial begin
    wait (reset_done);
    correlator_sequence();
    correlator_finished = 1;
  end

  initial begin
    wait (reset_done);
    search_sequence();
    search_finished = 1;
  end

  // run, watchdog and summary
  initial begin
    rst = 1;
    sw_valid = 0;
    sw_last = 0;
    sw_data = 0;
    start = 0;
    cand_start = 0;
    cand_step = 0;
    cand_count = 0;
    block_count = 0;
    fig_req = 0;
    fig_index = 0;
    op_done = 0;
    search_fig_valid = 0;
    search_fig_value = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.741;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 23) ^ 64'(seed);
    for (int i = 0; i < 8; i++)
      void'(random32());
    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period));
    clocks_ready = 1;
    repeat (6) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    reset_done = 1;
    wait (correlator_finished && search_finished);
    if (candidates_checked != candidates_sent || expected_cycle.size() != 0)
      fail($sformatf("%0d correlator figures checked of %0d", candidates_checked, candidates_sent));
    if (real_high_hits == 0 || real_low_hits == 0 || imag_high_hits == 0 || imag_low_hits == 0 || figure_limit_hits == 0)
      fail("a correlator limit was not reached");
    if (estimates_seen != search_runs)
      fail($sformatf("%0d estimates for %0d runs", estimates_seen, search_runs));
    if (stored_limit_hits == 0 || stored_exact_hits == 0 || limit_ties == 0)
      fail("a running figure limit was not reached");
    note($sformatf("correlator: %0d figures, limits passed R+ %0d R- %0d J+ %0d J- %0d times, figure limit %0d times",
                   candidates_checked, real_high_hits, real_low_hits, imag_high_hits, imag_low_hits,
                   figure_limit_hits));
    note($sformatf("search: %0d estimates, running figure over the limit %0d times and exactly at it %0d times, %0d runs tied at it",
                   estimates_seen, stored_limit_hits, stored_exact_hits, limit_ties));
    finish_bench();
  end

  initial begin
    wait (clocks_ready);
    wait (cycle >= WATCHDOG_CYCLES);
    fail("watchdog: the run took more than 1,500,000 cycles");
    finish_bench();
  end

endmodule
