--- a/tb/pochard_cde_tb.sv
+++ b/tb/pochard_cde_tb.sv
@@ -98,6 +98,7 @@
   localparam int BLOCK_DISPERSED = 2;
   localparam int BLOCK_IMPULSE = 3;
   localparam int BLOCK_DIGIT_TONES = 4;
+  localparam int BLOCK_ZERO = 5;
 
   // phase tables
   localparam int TABLE_RANDOM = 0;
@@ -341,13 +342,19 @@
   bit run_first_seen;
   longint run_first_cycle;
   longint est_cycle;
+  realtime est_time;
   int est_count;
+  int silent_count;
+  int unseen_ends = 0;
+  longint block_end_cycle;
+  realtime block_end_time;
   bit est_valid_previous;
   bit [15:0] held_index;
   bit [39:0] held_figure;
 
   bit [15:0] expected_index;
   bit [39:0] expected_figure;
+  bit expected_signalled;
   figure_table_t expected_figures;
   int expected_count;
 
@@ -358,6 +365,7 @@
 
   bit done_credit;
   bit done_previous;
+  bit clear_open = 0;
   bit start_pending;
   realtime start_window_end;
   bit [15:0] result_index_mirror;
@@ -643,6 +651,19 @@
     end
   end
 
+  function automatic void close_run();
+    run_open = 0;
+    last_est_index = expected_index;
+    last_est_figure = expected_figure;
+    memory_figures = expected_figures;
+    memory_count = expected_count;
+    done_credit = 1;
+  endfunction
+
+  function automatic bit result_pending();
+    return run_open && capture_state == CAPTURE_IDLE && blocks_pending == 0;
+  endfunction
+
   // clk domain monitor
   always @(posedge clk) begin : clk_monitor
     bit transfer;
@@ -711,6 +732,8 @@
             capture_beats = capture_beats + 1;
             plan_access(clk_cycle + BEAT_WRITE_EDGE, 1, 1, SPECTRUM_S0, 1, "capture writes");
             if (capture_beats == 256) begin
+              block_end_cycle = clk_cycle;
+              block_end_time = $realtime;
               plan_block(clk_cycle, blocks_pending == armed_blocks, armed_count);
               blocks_pending = blocks_pending - 1;
               gap_left = gap_length;
@@ -733,19 +756,26 @@
           if (est_index !== expected_index || est_figure !== expected_figure)
             fail($sformatf("estimate %0d figure %0d, model %0d figure %0d", $signed(est_index), est_figure,
                            $signed(expected_index), expected_figure));
-          run_open = 0;
-          last_est_index = expected_index;
-          last_est_figure = expected_figure;
-          memory_figures = expected_figures;
-          memory_count = expected_count;
-          done_credit = 1;
+          if (!expected_signalled)
+            fail("est_valid for a run whose result figure is 0");
+          close_run();
         end
         est_count = est_count + 1;
         est_cycle = clk_cycle;
+        est_time = $realtime;
       end else if (est_index !== held_index || est_figure !== held_figure) begin
-        if (core_reset_edges == 0 || est_index != 0 || est_figure != 0)
+
+        // a run whose result figure is 0 ends with no est_valid
+        if (result_pending() && !expected_signalled && rst_n === 1'b1 && est_index === expected_index
+            && est_figure === expected_figure) begin
+          close_run();
+          silent_count = silent_count + 1;
+          est_cycle = clk_cycle;
+          est_time = $realtime;
+        end else if (core_reset_edges == 0 || est_index != 0 || est_figure != 0) begin
           fail($sformatf("estimate changed from %0d/%0d to %0d/%0d without est_valid", $signed(held_index),
                          held_figure, $signed(est_index), est_figure));
+        end
       end
     end
     est_valid_previous = est_valid === 1'b1;
@@ -771,22 +801,58 @@
           fail("APB access completed while prst_n is in effect");
       end
       if (done && !done_previous) begin
+
+        // a result of figure 0 that equals the estimate already held shows its end only on done
+        if (!done_credit && result_pending() && !expected_signalled && held_index === expected_index
+            && held_figure === expected_figure) begin
+          close_run();
+          silent_count = silent_count + 1;
+          unseen_ends = unseen_ends + 1;
+        end
         if (!done_credit)
           fail("done rose with no run ended");
         done_credit = 0;
         result_index_mirror = last_est_index;
         result_figure_mirror = last_est_figure;
       end
-      if (!done && done_previous && !start_pending && $realtime > start_window_end && apb_reset_edges == 0)
-        fail("done fell with no START and no prst_n");
+      if (!done && done_previous && !start_pending && !clear_open && $realtime > start_window_end
+          && apb_reset_edges == 0)
+        fail("done fell with no START, no clearing write to STATUS and no prst_n");
     end
     done_previous = done === 1'b1;
   end
 
+  // done just after each pclk edge, which the master's drive does not yet follow
+  realtime pclk_rise_time = 0;
+  realtime done_rise_time = -1;
+  realtime done_fall_time = -1;
+  bit done_after_edge = 0;
+
+  always @(posedge pclk) begin : done_edges
+    realtime edge_time;
+    edge_time = $realtime;
+    pclk_rise_time = edge_time;
+    #(PCLK_DRIVE / 2);
+    if (done === 1'b1 && !done_after_edge)
+      done_rise_time = edge_time;
+    if (done !== 1'b1 && done_after_edge)
+      done_fall_time = edge_time;
+    done_after_edge = done === 1'b1;
+  end
+
+  function automatic realtime next_pclk_edge(realtime after);
+    return pclk_rise_time + ($floor((after - pclk_rise_time) / PCLK_PERIOD) + 1.0) * PCLK_PERIOD;
+  endfunction
+
   // APB master
   bit done_at_completion;
   int last_waits;
 
+  // writes to STATUS, with done just before the setup phase ends and just after
+  bit done_before_setup;
+  bit done_after_setup;
+  realtime setup_end_time;
+
   task automatic apb_idle();
     apb_psel = 0;
     apb_penable = 0;
@@ -811,9 +877,13 @@
 
   initial begin
     int waits;
+    bit status_write;
+    bit clearing;
     apb_go = 0;
     forever begin
       wait (apb_go);
+      status_write = apb_request_write && apb_request_address[11:2] == STATUS[11:2];
+      clearing = status_write && apb_request_data[1];
       apb_response_data = 0;
       apb_response_outcome = ACCESS_DROPPED;
       waits = 0;
@@ -824,8 +894,12 @@
         apb_pwrite = apb_request_write;
         apb_paddr = apb_request_address;
         apb_pwdata = apb_request_write ? apb_request_data : random32();
+        done_before_setup = done === 1'b1;
+        clear_open = clearing;
         @(posedge pclk);
+        setup_end_time = $realtime;
         #PCLK_DRIVE;
+        done_after_setup = done === 1'b1;
         if (prst_n === 1'b1) begin
           apb_penable = 1;
           forever begin
@@ -861,6 +935,14 @@
           && !(apb_request_address[11:2] == FIGURE_LO[11:2] && !apb_request_write)
           && !(apb_request_address[11:2] == CONTROL[11:2] && apb_request_write && apb_request_data[1:0] != 0))
         fail($sformatf("access to local register %03h took %0d wait states", apb_request_address, waits));
+      if (status_write && apb_response_outcome == ACCESS_OK && done_before_setup) begin
+        if (clearing && (done_after_setup || done_at_completion))
+          fail($sformatf("write of %08h to STATUS left done high after the edge that ended its setup phase",
+                         apb_request_data));
+        if (!clearing && !(done_after_setup && done_at_completion))
+          fail($sformatf("write of %08h to STATUS cleared done", apb_request_data));
+      end
+      clear_open = 0;
       window_end(apb_request_write, apb_request_address, apb_request_data, apb_response_outcome);
       last_waits = waits;
       apb_go = 0;
@@ -1126,6 +1208,7 @@
       end
       BLOCK_DISPERSED: make_dispersed(parameter_value);
       BLOCK_IMPULSE: ;
+      BLOCK_ZERO: ;
       BLOCK_DIGIT_TONES: make_digit_tones(parameter_value, 250);
       default: begin
         for (int m = 0; m < 2048; m++) begin
@@ -1188,6 +1271,7 @@
         int'(config_count), expected_figures, best_index, best_figure);
     expected_index = best_index[15:0];
     expected_figure = best_figure[39:0];
+    expected_signalled = result_signalled(best_figure);
     expected_count = int'(config_count);
     model_busy = 0;
   end
@@ -1277,7 +1361,7 @@
       @(posedge clk);
     seen = !run_open;
     if (!seen) begin
-      fail("no est_valid for the run");
+      fail("the run gave neither est_valid nor, for a result figure of 0, its estimate");
       disarm_run();
     end
   endtask
@@ -2270,6 +2354,511 @@
     complete_run(1, "tones with odd digits");
   endtask
 
+  // revision 1 runs share one phase table
+  bit table_loaded = 0;
+  longint shape_offset [int];
+
+  task automatic revision_bring_up();
+    bring_up();
+    if (!table_loaded)
+      load_table(TABLE_RANDOM);
+    table_loaded = 1;
+  endtask
+
+  function automatic int shape_key(int count, int blocks);
+    return 2 * count + (blocks > 1 ? 1 : 0);
+  endfunction
+
+  // write to STATUS, with done expected just after the edge that ends the setup phase and at completion
+  task automatic done_write(input bit [31:0] data, input bit expected, input string what);
+    bit [31:0] ignored;
+    int outcome;
+    apb_access(1, STATUS, data, ignored, outcome);
+    if (outcome != ACCESS_OK)
+      fail($sformatf("%s: write of %08h to STATUS ended %s", what, data, outcome_name(outcome)));
+    if (last_waits != 0)
+      fail($sformatf("%s: write of %08h to STATUS took %0d wait states", what, data, last_waits));
+    if (done_after_setup !== expected || done_at_completion !== expected)
+      fail($sformatf("%s: write of %08h to STATUS, done %b after its setup phase and %b at completion, expected %b",
+                     what, data, done_after_setup, done_at_completion, expected));
+  endtask
+
+  // a run on the configuration in place, and the cycles from its last block to its est_valid
+  task automatic timed_run(input int blocks, input string what);
+    longint offset;
+    longint limit;
+    for (int b = 0; b < blocks; b++)
+      queue_new_block(b % 2 == 0 ? BLOCK_NOISE : BLOCK_QUIET, 0, random_range(0, 3), 0);
+    complete_run(1, what);
+    if (!expected_signalled)
+      fail({"bench: the model gives a figure of 0 for ", what});
+    offset = est_cycle - block_end_cycle;
+    limit = 1123 + 256 * int'(config_count) + (blocks > 1 ? 3 : 0);
+    if (offset > limit)
+      fail($sformatf("%s: est_valid %0d cycles after the last beat, later than the schedule's %0d", what, offset,
+                     limit));
+    shape_offset[shape_key(int'(config_count), int'(config_blocks))] = offset;
+  endtask
+
+  task automatic zero_run(input int start, input int step, input int count, input int blocks, input string what);
+    int lowest;
+    int key;
+    int estimates_before;
+    int silent_before;
+    int unseen_before;
+    bit visible;
+    configure(start, step, count, blocks);
+    for (int b = 0; b < blocks; b++)
+      queue_new_block(BLOCK_ZERO, 0, random_range(0, 3), 0);
+    lowest = candidate_index(start, step, 0);
+    for (int n = 1; n < count; n++)
+      if (candidate_index(start, step, n) < lowest)
+        lowest = candidate_index(start, step, n);
+    estimates_before = est_count;
+    silent_before = silent_count;
+    unseen_before = unseen_ends;
+    start_run();
+    if (expected_figure != 0 || expected_signalled || expected_index !== lowest[15:0])
+      fail($sformatf("bench: %s: the model gives %0d figure %0d, the lowest index is %0d", what,
+                     $signed(expected_index), expected_figure, lowest));
+    visible = est_index !== expected_index || est_figure !== expected_figure;
+    finish_run(1, what);
+    if (est_count != estimates_before)
+      fail($sformatf("%s: est_valid given for a result figure of 0", what));
+    if (silent_count != silent_before + 1)
+      fail($sformatf("%s: the run's end was not seen", what));
+    if (est_index !== lowest[15:0] || est_figure !== 0)
+      fail($sformatf("%s: estimate %0d figure %0d, expected %0d figure 0", what, $signed(est_index), est_figure,
+                     lowest));
+    key = shape_key(count, blocks);
+    if (visible && shape_offset.exists(key) && est_cycle - block_end_cycle != shape_offset[key])
+      fail($sformatf("%s: the estimate changed %0d cycles after the last block, where est_valid came after %0d",
+                     what, est_cycle - block_end_cycle, shape_offset[key]));
+    if (!visible && unseen_ends != unseen_before + 1)
+      fail($sformatf("bench: %s: a result equal to the estimate held was not closed by done", what));
+    if (visible)
+      note($sformatf("%s: estimate %0d figure 0, changed in the cycle of est_valid", what, lowest));
+    else
+      note($sformatf("%s: estimate %0d figure 0, equal to the estimate already held", what, lowest));
+  endtask
+
+  // blocks of zeros, and near them
+  task automatic test_zero_figure();
+    int position;
+    int estimates_before;
+    int amplitude;
+    int amplitudes [4];
+    int signalled;
+    int withheld;
+    amplitudes = '{1, 64, 256, 511};
+    revision_bring_up();
+
+    // lowest index at the last candidate
+    configure(random_range(-500, 500), random_range(1, 9), 4, 1);
+    timed_run(1, "run of four candidates");
+    zero_run(5, -3, 4, 1, "zeros at indexes 5 to -4");
+    configure(random_range(-500, 500), random_range(-9, 9), 4, 1);
+    timed_run(1, "run after the zeros");
+
+    // two blocks, lowest index at candidate 0
+    configure(random_range(-500, 500), random_range(-9, 9), 3, 2);
+    timed_run(2, "run of three candidates over two blocks");
+    zero_run(-100, 7, 3, 2, "zeros over two blocks at indexes -100 to -86");
+
+    // signed order of the extremes
+    configure(random_range(-500, 500), random_range(-9, 9), 2, 1);
+    timed_run(1, "run of two candidates");
+    zero_run(32767, -32768, 2, 1, "zeros at indexes 32767 and -1");
+    zero_run(32767, -32768, 2, 1, "zeros again at indexes 32767 and -1");
+    zero_run(-32768, 32767, 2, 1, "zeros at indexes -32768 and -1");
+    zero_run(0, 0, 2, 1, "zeros at index 0 twice");
+    zero_run(random_range(-30000, 30000), 0, 1, 1, "zeros at one candidate");
+
+    // one sample, which the transform rounds away when it is small
+    configure(random_range(-500, 500), random_range(-9, 9), 2, 1);
+    signalled = 0;
+    withheld = 0;
+    for (int i = 0; i < 4; i++) begin
+      amplitude = amplitudes[i];
+      new_block(BLOCK_ZERO, 0);
+      position = random_below(2048);
+      if (random32() [0])
+        block_i[position] = random32() [0] ? amplitude : -amplitude;
+      else
+        block_q[position] = random32() [0] ? amplitude : -amplitude;
+      queue_block(random_range(0, 3), 0);
+      estimates_before = est_count;
+      complete_run(1, $sformatf("one sample of magnitude %0d", amplitude));
+      if (est_count != estimates_before && !expected_signalled)
+        fail($sformatf("one sample of magnitude %0d: est_valid given for a result figure of 0", amplitude));
+      if (est_count == estimates_before && expected_signalled)
+        fail($sformatf("one sample of magnitude %0d: no est_valid for a result figure of %0d", amplitude,
+                       last_est_figure));
+      signalled += expected_signalled;
+      withheld += !expected_signalled;
+    end
+    if (signalled == 0 || withheld == 0)
+      fail("bench: the single samples do not give figures both of 0 and above 0");
+    configure(random_range(-500, 500), random_range(-9, 9), 2, 1);
+    timed_run(1, "last run");
+  endtask
+
+  // STATUS bit 1, write 1 to clear
+  task automatic test_status_clear();
+    bit [31:0] kept [4];
+    bit [11:0] elsewhere [13];
+    bit [31:0] word;
+    bit [15:0] index_before;
+    bit [39:0] figure_before;
+    int writes;
+    int reads;
+    longint stop_cycle;
+    kept = '{32'h0000_0000, 32'h0000_0001, 32'h0000_0004, 32'hFFFF_FFFD};
+    elsewhere = '{CAND_START, CAND_STEP, CAND_COUNT, BLOCK_COUNT, RESULT_INDEX, RESULT_FIGURE_LO, RESULT_FIGURE_HI,
+                  PHASE_INDEX, FIGURE_INDEX, FIGURE_HI, 12'h038, 12'h044, 12'h084};
+    revision_bring_up();
+    done_write(32'h0000_0002, 0, "clearing write after bring-up");
+    done_write(32'hFFFF_FFFF, 0, "all ones after bring-up");
+    status_check(0, "STATUS after writes with DONE clear");
+
+    configure(random_range(-500, 500), random_range(-9, 9), 3, 1);
+    queue_new_block(BLOCK_NOISE, 0, 0, 0);
+    complete_run(1, "run before the writes");
+
+    // bit 1 clear
+    for (int i = 0; i < 4; i++) begin
+      done_write(kept[i], 1, $sformatf("write of %08h", kept[i]));
+      status_check(DONE_BIT, $sformatf("STATUS after a write of %08h", kept[i]));
+    end
+    for (int i = 0; i < 4; i++) begin
+      word = random32() & 32'hFFFF_FFFD;
+      done_write(word, 1, "random word with bit 1 clear");
+    end
+    status_check(DONE_BIT, "STATUS after random words with bit 1 clear");
+
+    // bit 1 set at other addresses
+    for (int i = 0; i < 13; i++) begin
+      reg_write(elsewhere[i], 32'hFFFF_FFFF);
+      if (done !== 1'b1)
+        fail($sformatf("write of FFFFFFFF to %03h cleared done", elsewhere[i]));
+    end
+    configure(int'($signed(config_start)), int'($signed(config_step)), 3, 1);
+    reg_write(PHASE_INDEX, 0);
+    reg_write(FIGURE_INDEX, 0);
+    status_check(DONE_BIT, "STATUS after writes elsewhere");
+
+    // bit 1 set
+    index_before = est_index;
+    figure_before = est_figure;
+    done_write(32'h0000_0002, 0, "clearing write");
+    status_check(0, "STATUS after the clearing write");
+    check_results("after the clearing write");
+    if (est_index !== index_before || est_figure !== figure_before)
+      fail("clearing write changed the estimate");
+    done_write(32'h0000_0002, 0, "clearing write with DONE clear");
+    status_check(0, "STATUS after a second clearing write");
+    reg_check(CAND_COUNT, 3, "CAND_COUNT after the clearing writes");
+
+    queue_new_block(BLOCK_QUIET, 0, 1, 0);
+    complete_run(1, "run after the clearing write");
+    done_write(32'hFFFF_FFFF, 0, "all ones");
+    status_check(0, "STATUS after all ones");
+    check_results("after all ones");
+    for (int i = 0; i < 3; i++) begin
+      queue_new_block(BLOCK_NOISE, 0, 0, 0);
+      complete_run(0, "run before a random word");
+      word = random32() | 32'h0000_0002;
+      done_write(word, 0, "random word with bit 1 set");
+      status_check(0, "STATUS after a random word with bit 1 set");
+    end
+
+    // writes while BUSY, from the capture to the sweep
+    source_always_valid = 0;
+    source_valid_percent = 60;
+    configure(random_range(-500, 500), random_range(-9, 9), 2, 2);
+    queue_new_block(BLOCK_NOISE, 0, random_range(0, 9), 0);
+    queue_new_block(BLOCK_NOISE, 0, random_range(0, 9), 0);
+    start_run();
+    writes = 0;
+    reads = 0;
+    stop_cycle = -1;
+    while (run_open && (stop_cycle < 0 || clk_cycle < stop_cycle)) begin
+      if (stop_cycle < 0 && result_pending())
+        stop_cycle = block_end_cycle + 900 + 256 * int'(config_count);
+      case (random_below(4))
+        0: done_write(32'h0000_0002, 0, "clearing write while BUSY");
+        1: done_write(32'hFFFF_FFFF, 0, "all ones while BUSY");
+        2: done_write(random32(), 0, "random word while BUSY");
+        default: begin
+          status_check(BUSY_BIT, "STATUS while BUSY");
+          reads++;
+        end
+      endcase
+      writes++;
+    end
+    writes -= reads;
+    source_always_valid = 1;
+    if (!run_open)
+      fail("bench: the run ended before the writes while BUSY stopped");
+    finish_run(1, "run with writes to STATUS while BUSY");
+    note($sformatf("%0d writes to STATUS while BUSY, %0d STATUS reads", writes, reads));
+    if (writes < 20)
+      fail("bench: too few writes while BUSY");
+    done_write(32'h0000_0002, 0, "clearing write after the run");
+    status_check(0, "STATUS after the clearing write");
+    configure(random_range(-500, 500), random_range(-9, 9), 2, 1);
+    queue_new_block(BLOCK_NOISE, 0, 0, 0);
+    complete_run(1, "run after writes while BUSY");
+  endtask
+
+  // clearing writes around the pclk edge at which a run ends
+  task automatic test_clear_race();
+    longint est_offset;
+    realtime low;
+    realtime high;
+    realtime est_predicted;
+    realtime setup_end;
+    realtime rise;
+    realtime started;
+    realtime write_edge;
+    bit done_at_edge;
+    bit done_at_end;
+    bit [31:0] ignored;
+    bit [31:0] word;
+    bit seen;
+    int outcome;
+    int hits;
+    int early_writes;
+    int late_writes;
+    revision_bring_up();
+    configure(random_range(-1000, 1000), random_range(-50, 50), 1, 1);
+
+    // done rises at the first pclk edge after est_valid and a fixed delay, learned from every run
+    queue_new_block(BLOCK_QUIET, 0, 0, 0);
+    started = $realtime;
+    complete_run(0, "timing run");
+    est_offset = est_cycle - block_end_cycle;
+    if (done_rise_time <= started) begin
+      fail("timing run: done did not rise");
+      return;
+    end
+    low = done_rise_time - PCLK_PERIOD - est_time;
+    high = done_rise_time - est_time;
+    note($sformatf("timing run: est_valid %0d cycles after the last beat, done %0.3f ns after est_valid",
+                   est_offset, done_rise_time - est_time));
+
+    hits = 0;
+    early_writes = 0;
+    late_writes = 0;
+    for (int round = 0; round < 4; round++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        queue_new_block(BLOCK_QUIET, 0, random_range(0, 3), 0);
+        pclk_align();
+        #((random32() % 3000) / 1000.0);
+        started = $realtime;
+        start_run();
+        while (run_open && !result_pending())
+          @(posedge clk);
+        est_predicted = block_end_time + est_offset * clk_period;
+        setup_end = next_pclk_edge(est_predicted + (low + high) / 2.0) + offset * PCLK_PERIOD;
+        if (setup_end - PCLK_PERIOD + PCLK_DRIVE < $realtime) begin
+          fail("bench: the last beat came too late to place the clearing write");
+          return;
+        end
+        #(setup_end - PCLK_PERIOD + PCLK_DRIVE - $realtime);
+        case (random_below(3))
+          0: word = 32'h0000_0002;
+          1: word = 32'hFFFF_FFFF;
+          default: word = random32() | 32'h0000_0002;
+        endcase
+        apb_access(1, STATUS, word, ignored, outcome);
+        write_edge = setup_end_time;
+        done_at_edge = done_after_setup;
+        done_at_end = done_at_completion;
+        if (outcome != ACCESS_OK || last_waits != 0)
+          fail($sformatf("clearing write ended %s after %0d wait states", outcome_name(outcome), last_waits));
+        if (write_edge < setup_end - 0.01 || write_edge > setup_end + 0.01)
+          fail("bench: the clearing write missed its edge");
+        wait_estimate(run_limit(), seen);
+        repeat (16) @(posedge pclk);
+        #PCLK_DRIVE;
+        rise = done_rise_time;
+        if (rise <= started) begin
+          fail($sformatf("offset %0d: done did not rise after the run, whose end was lost", offset));
+          continue;
+        end
+
+        // the run end wins at the same edge, the write acts at any other
+        if (rise > write_edge - 0.01 && rise < write_edge + 0.01) begin
+          hits++;
+          if (!done_at_edge || !done_at_end)
+            fail($sformatf("offset %0d: the clearing write cleared DONE at the edge at which the run ended", offset));
+          status_check(DONE_BIT, "STATUS after a run end at the edge of a clearing write");
+          done_write(32'h0000_0002, 0, "clearing write after the one that the run end overrode");
+          status_check(0, "STATUS after the next clearing write");
+        end else if (rise < write_edge) begin
+          late_writes++;
+          if (done_at_edge || done_at_end)
+            fail($sformatf("offset %0d: a clearing write after the run end left done high", offset));
+          status_check(0, "STATUS after a clearing write that followed the run end");
+        end else begin
+          early_writes++;
+          if (done_at_edge || done_at_end)
+            fail($sformatf("offset %0d: done high at a clearing write before the run end", offset));
+          status_check(DONE_BIT, "STATUS after a clearing write that came before the run end");
+        end
+        check_results($sformatf("clearing write at offset %0d", offset));
+
+        // narrow the delay from est_valid to done
+        if (rise - PCLK_PERIOD - est_time > low)
+          low = rise - PCLK_PERIOD - est_time;
+        if (rise - est_time < high)
+          high = rise - est_time;
+        if (low >= high) begin
+          note("bench: the delay from est_valid to done is not one of a fixed edge, learned again");
+          low = rise - PCLK_PERIOD - est_time;
+          high = rise - est_time;
+        end
+      end
+    end
+    note($sformatf("clearing writes: %0d at the edge at which the run ended, %0d before it, %0d after it", hits,
+                   early_writes, late_writes));
+    if (hits == 0)
+      fail("bench: no clearing write met the edge at which its run ended");
+  endtask
+
+  // clearing writes in and after each reset
+  task automatic held_clearing_write(input int which);
+    pclk_align();
+    reset_assert(which);
+    repeat (RESET_SETTLE) @(posedge pclk);
+    #PCLK_DRIVE;
+    apb_psel = 1;
+    apb_pwrite = 1;
+    apb_paddr = STATUS;
+    apb_pwdata = 32'hFFFF_FFFF;
+    apb_penable = 0;
+    @(posedge pclk);
+    #PCLK_DRIVE;
+    apb_penable = 1;
+    repeat (6) @(posedge pclk);
+    #PCLK_DRIVE;
+    apb_idle();
+    #(RESET_LENGTH / 2);
+    reset_release(which);
+    settle_after_reset();
+  endtask
+
+  task automatic test_clear_reset();
+    bit [31:0] ignored;
+    bit [31:0] word;
+    bit [31:0] status;
+    bit keeps;
+    int outcome;
+    int which;
+    realtime lead;
+    revision_bring_up();
+    configure(random_range(-900, 900), random_range(-40, 40), 1, 1);
+
+    // rst_n held
+    queue_new_block(BLOCK_QUIET, 0, 0, 0);
+    complete_run(0, "run before rst_n");
+    pclk_align();
+    reset_assert(CORE);
+    repeat (20) @(posedge pclk);
+    #PCLK_DRIVE;
+    status_check(DONE_BIT | CORE_RESET_BIT, "STATUS in rst_n");
+    done_write(32'h0000_0000, 1, "write of 0 in rst_n");
+    done_write(32'hFFFF_FFFD, 1, "write of FFFFFFFD in rst_n");
+    status_check(DONE_BIT | CORE_RESET_BIT, "STATUS in rst_n after writes with bit 1 clear");
+    done_write(32'h0000_0002, 0, "clearing write in rst_n");
+    status_check(CORE_RESET_BIT, "STATUS in rst_n after the clearing write");
+    reset_release(CORE);
+    settle_after_reset();
+    status_check(0, "STATUS after rst_n");
+
+    // setup phases that end 1 to 13 edges after rst_n falls, which rises again before edge 9
+    for (int edge_count = 1; edge_count <= 13; edge_count++) begin
+      queue_new_block(BLOCK_QUIET, 0, 0, 0);
+      complete_run(0, "run before a pulse of rst_n");
+      keeps = edge_count % 3 == 2;
+      word = keeps ? random32() & 32'hFFFF_FFFD : random32() | 32'h0000_0002;
+      pclk_align();
+      lead = (random32() % 3000) / 1000.0;
+      fork
+        begin
+          #lead;
+          reset_pulse(CORE, RESET_LENGTH);
+        end
+        begin
+          repeat (edge_count - 1) @(posedge pclk);
+          #PCLK_DRIVE;
+          done_write(word, keeps, $sformatf("write %0d edges into a pulse of rst_n", edge_count));
+        end
+      join
+      settle_after_reset();
+      status_check(keeps ? DONE_BIT : 0, $sformatf("STATUS after a write %0d edges into a pulse of rst_n",
+                                                 edge_count));
+      check_results("after a pulse of rst_n");
+    end
+    queue_new_block(BLOCK_QUIET, 0, 0, 0);
+    complete_run(0, "run before a pulse of rst_n");
+    reset_pulse(CORE, RESET_LENGTH);
+    settle_after_reset();
+    status_check(DONE_BIT, "STATUS after rst_n alone");
+
+    // prst_n alone and both resets
+    for (int i = 0; i < 2; i++) begin
+      which = i == 0 ? APB : BOTH;
+      queue_new_block(BLOCK_QUIET, 0, 0, 0);
+      complete_run(0, "run before a held write");
+      held_clearing_write(which);
+      status_check(0, "STATUS after a write held in prst_n");
+      configure(random_range(-900, 900), random_range(-40, 40), 1, 1);
+
+      // first cycle after prst_n
+      queue_new_block(BLOCK_QUIET, 0, 0, 0);
+      complete_run(0, "run before a pulse of prst_n");
+      pclk_align();
+      #((random32() % 3000) / 1000.0);
+      reset_pulse(which, RESET_LENGTH);
+      local_wait_limit = 2;
+      apb_access(1, STATUS, 32'h0000_0002, ignored, outcome);
+      local_wait_limit = 0;
+      if (outcome != ACCESS_OK)
+        fail($sformatf("clearing write in the first cycle after a reset ended %s", outcome_name(outcome)));
+      if (done_at_completion)
+        fail("done high after a reset and a clearing write");
+      reg_read(STATUS, status);
+      if (status[1] || status[0])
+        fail($sformatf("STATUS %08h after a clearing write in the first cycle after a reset", status));
+      settle_after_reset();
+      configure(random_range(-900, 900), random_range(-40, 40), 1, 1);
+      queue_new_block(BLOCK_QUIET, 0, 0, 0);
+      complete_run(0, "run after a pulse of prst_n");
+      done_write(32'h0000_0002, 0, "clearing write after the run");
+    end
+
+    // clearing write as rst_n alone ends
+    queue_new_block(BLOCK_QUIET, 0, 0, 0);
+    complete_run(0, "run before the last pulse of rst_n");
+    pclk_align();
+    #((random32() % 3000) / 1000.0);
+    reset_pulse(CORE, RESET_LENGTH);
+    done_write(32'h0000_0002, 0, "clearing write at the end of rst_n");
+    settle_after_reset();
+    status_check(0, "STATUS after the clearing write at the end of rst_n");
+    queue_new_block(BLOCK_NOISE, 0, 0, 0);
+    complete_run(1, "run after the resets");
+  endtask
+
+  task automatic test_revision();
+    test_zero_figure();
+    test_status_clear();
+    test_clear_race();
+    test_clear_reset();
+  endtask
+
   // run selection and watchdog
   initial begin
     fourier_points = 2048;
@@ -2287,6 +2876,7 @@
     stop_pending = 0;
     run_first_seen = 0;
     est_count = 0;
+    silent_count = 0;
     est_valid_previous = 0;
     done_credit = 0;
     done_previous = 0;
@@ -2333,6 +2923,11 @@
       "reset_both": test_number = 9;
       "tone": test_number = 10;
       "impulse": test_number = 11;
+      "zero_figure": test_number = 12;
+      "status_clear": test_number = 13;
+      "clear_race": test_number = 14;
+      "clear_reset": test_number = 15;
+      "revision": test_number = 16;
       default: fail({"unknown test ", test_name});
     endcase
     wait (test_ended);
@@ -2403,6 +2998,36 @@
     test_ended = 1;
   end
 
+  initial begin
+    wait (test_number == 12);
+    test_zero_figure();
+    test_ended = 1;
+  end
+
+  initial begin
+    wait (test_number == 13);
+    test_status_clear();
+    test_ended = 1;
+  end
+
+  initial begin
+    wait (test_number == 14);
+    test_clear_race();
+    test_ended = 1;
+  end
+
+  initial begin
+    wait (test_number == 15);
+    test_clear_reset();
+    test_ended = 1;
+  end
+
+  initial begin
+    wait (test_number == 16);
+    test_revision();
+    test_ended = 1;
+  end
+
   initial begin
     #2_000_000;
     fail("watchdog: the run took more than 2 ms of simulated time");
