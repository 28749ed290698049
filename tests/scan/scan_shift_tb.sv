`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int WINDOW = 64;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[i]) begin
      length = (CHAIN_LENGTH[i] > length) ? CHAIN_LENGTH[i] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + WINDOW;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  // scan_in starts unknown, so that each output stays unknown until the first bit of its pattern arrives
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;

  pochard_cde dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (1'b1),
    .prst_n       (1'b1),
    .tu_in_data   ('0),
    .tu_in_valid  (1'b0),
    .tu_out_data  (),
    .tu_out_valid (),
    .smp_data     ('0),
    .smp_first    (1'b0),
    .smp_valid    (1'b0),
    .smp_ready    (),
    .est_valid    (),
    .est_index    (),
    .est_figure   (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .done         (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks at the shift period, in phase, since no chain changes clock
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  logic stream [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // edges, a walking one, a walking zero, a toggle, then a pseudo-random tail that differs by chain
  function automatic logic pattern(int t, ref logic [15:0] lfsr);
    if (t < 8) return 1'b0;
    if (t < 16) return 1'b1;
    if (t < 24) return t == 19;
    if (t < 32) return t != 27;
    if (t < 40) return t[0];
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    return lfsr[0];
  endfunction

  function automatic string clock_name(int domain);
    return domain == 0 ? "clk  " : domain == 1 ? "pclk " : "mixed";
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      automatic logic [15:0] lfsr = 16'h1 + 16'h9e37 * i;
      for (int t = 0; t < CYCLES; t++) begin
        stream[i][t] = pattern(t, lfsr);
      end
    end

    // shift, sampling each scan_out before the edge that follows
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
        scan_in[i] = stream[i][t];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      automatic int length = CHAIN_LENGTH[i];
      automatic int known = -1;
      automatic int latency = -1;
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      automatic logic invert = CHAIN_INVERTS[i] == 1;
      automatic string problems = "";

      for (int t = 0; t < CYCLES && known < 0; t++) begin
        if (!$isunknown(seen[i][t])) known = t;
      end

      for (int t = length; t < CYCLES; t++) begin
        if (seen[i][t] !== (stream[i][t - length] ^ invert)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = t;
        end
      end

      // where the pattern really comes out, for the report
      for (int delay = 0; delay <= CYCLES - WINDOW && latency < 0; delay++) begin
        automatic bit match = 1;
        for (int t = delay; t < delay + WINDOW; t++) begin
          if (seen[i][t] !== (stream[i][t - delay] ^ invert)) match = 0;
        end
        if (match) latency = delay;
      end

      if (CHAIN_TRACED[i] < 0) begin
        problems = {problems, ", broken in the netlist"};
      end else if (CHAIN_TRACED[i] != length) begin
        problems = {problems, $sformatf(", %0d flops in the netlist", CHAIN_TRACED[i])};
      end
      if (CHAIN_DOMAIN[i] != (i == CHAINS - 1)) begin
        problems = {problems, $sformatf(", on %s", clock_name(CHAIN_DOMAIN[i]))};
      end
      if (known < 0) begin
        problems = {problems, ", output never known"};
      end else if (known != length) begin
        problems = {problems, $sformatf(", output known from cycle %0d", known)};
      end
      if (wrong > 0) begin
        problems = {problems, $sformatf(", %0d of %0d bits wrong from cycle %0d", wrong, CYCLES - length, first_wrong)};
      end
      if (latency < 0) begin
        problems = {problems, ", pattern not seen"};
      end else if (latency != length) begin
        problems = {problems, $sformatf(", pattern seen after %0d cycles", latency)};
      end

      if (problems == "") begin
        passed++;
        $display("pass  chain %2d  %s  %4d flops  %s  %0d bits matched", i, clock_name(CHAIN_DOMAIN[i]), length,
                 invert ? "inverted" : "true    ", CYCLES - length);
      end else begin
        failed++;
        $display("FAIL  chain %2d  %s  %4d flops  %s  %s", i, clock_name(CHAIN_DOMAIN[i]), length,
                 CHAIN_INVERTS[i] < 0 ? "unknown " : invert ? "inverted" : "true    ",
                 problems.substr(2, problems.len() - 1));
      end
    end

    if (failed > 0) $error("%0d scan chains failed to shift", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
