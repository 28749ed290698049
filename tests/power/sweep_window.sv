`timescale 1ns/1ps

module cde_sweep_window (
  input clk,
  input rst_n,
  input smp_valid,
  input smp_ready,
  input est_valid,
  input longint counted_from,
  input longint counted_to
);

  // a fault build moves the start this many clk edges later, to show that the check sees it
`ifdef SWEEP_START_SHIFT
  localparam longint START_SHIFT = `SWEEP_START_SHIFT;
`else
  localparam longint START_SHIFT = 0;
`endif

  string test_name;
  bit workload = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    workload = test_name == "workload";
  end

  // edges of clk
  longint edges = 0;
  realtime last_rise = 0;
  realtime previous_rise = 0;

  // the window
  bit reset_seen = 0;
  bit beat_offered = 0;
  longint first_beat_edge = 0;
  longint start_edge = 0;
  longint end_edge = 0;
  realtime start_ns = 0;
  realtime end_ns = 0;
  longint period_ps = 0;
  bit judged = 0;

  // the ports are sampled between edges, where the bench and the block hold them, so that no order of processes at
  // an edge can move either end
  always @(negedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1;
    beat_offered = reset_seen && rst_n === 1'b1 && smp_valid === 1'b1 && smp_ready === 1'b1;
  end

  always @(posedge clk) begin
    edges = edges + 1;
    previous_rise = last_rise;
    last_rise = $realtime;
    if (workload && beat_offered && first_beat_edge == 0)
      first_beat_edge = edges;
    if (first_beat_edge != 0 && start_edge == 0 && edges == first_beat_edge + START_SHIFT) begin
      start_edge = edges;
      start_ns = $realtime;
      period_ps = longint'((last_rise - previous_rise) * 1000.0);
    end
  end

  // est_valid rose at the last edge; the bench counts its sweep to the next one
  always @(negedge clk) begin
    if (start_edge != 0 && end_edge == 0 && est_valid === 1'b1) begin
      end_edge = edges;
      end_ns = last_rise;
      $display("FIGURE sweep_start_ns %0.3f", start_ns);
      $display("FIGURE sweep_end_ns %0.3f", end_ns);
    end else if (end_edge != 0 && !judged && edges > end_edge) begin
      judge();
    end
  end

  task automatic judge();
    longint counted;
    longint window_ps;
    longint expected_ps;
    longint difference_ps;
    judged = 1;
    counted = counted_to - counted_from;
    window_ps = longint'((end_ns - start_ns) * 1000.0);
    expected_ps = counted * period_ps;
    difference_ps = window_ps > expected_ps ? window_ps - expected_ps : expected_ps - window_ps;
    $display("INFO %0.3f ns: sweep window %0.3f to %0.3f ns, %0d edges of %0d ps, sweep_cycles %0d", $realtime,
             start_ns, end_ns, end_edge - start_edge, period_ps, counted);
    if (difference_ps > period_ps)
      $error("sweep window of %0d ps differs from sweep_cycles %0d at %0d ps by %0d ps, more than one cycle",
             window_ps, counted, period_ps, difference_ps);
  endtask

  final begin
    if (workload && !judged)
      $error("the workload run ended with no sweep window judged");
  end

endmodule

// the design's bench with the probe beside it; sign-off's bench rules allow no bind, so the probe reads the bench's
// own signals from this level and nothing inside the design
module pochard_cde_window_tb;

  // the instance keeps the bench's name, which the monitor of the memory enables looks for in its path
  pochard_cde_tb pochard_cde_tb ();

  cde_sweep_window sweep_window (
    .clk          (pochard_cde_tb.clk),
    .rst_n        (pochard_cde_tb.rst_n),
    .smp_valid    (pochard_cde_tb.smp_valid),
    .smp_ready    (pochard_cde_tb.smp_ready),
    .est_valid    (pochard_cde_tb.est_valid),
    .counted_from (pochard_cde_tb.run_first_cycle),
    .counted_to   (pochard_cde_tb.est_cycle)
  );

endmodule
