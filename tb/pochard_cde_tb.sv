`timescale 1ns/1ps

// memory pins as each macro model sees them at a clk edge, published for the testbench
package cde_enable_pkg;

  // spectrum banks 0 to 7, phase banks 8 to 11, figure memory 12
  localparam int MEMORIES = 13;

  bit sampled_read [MEMORIES];
  bit sampled_write [MEMORIES];
  bit sampled_unknown [MEMORIES];
  realtime sampled_time [MEMORIES];
  int monitors [MEMORIES];
  int unplaced_monitors = 0;

  function automatic int digit_after(string path, string name);
    int digit;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        digit = int'(path[i + name.len()]) - int'("0");
        if (digit >= 0 && digit <= 9)
          return digit;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  // the instance path names the memory, in the RTL and in the netlists alike
  function automatic int memory_of_path(string path);
    int bank;
    bank = digit_after(path, "spectrum_bank");
    if (bank >= 0 && bank < 8)
      return bank;
    bank = digit_after(path, "phase_bank");
    if (bank >= 0 && bank < 4)
      return 8 + bank;
    if (contains(path, "figure_memory"))
      return 12;
    return -1;
  endfunction

endpackage


module pochard_cde_tb;

  import cde_model_pkg::*;
  import cde_enable_pkg::*;

  // register map
  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] CAND_START = 12'h008;
  localparam bit [11:0] CAND_STEP = 12'h00C;
  localparam bit [11:0] CAND_COUNT = 12'h010;
  localparam bit [11:0] BLOCK_COUNT = 12'h014;
  localparam bit [11:0] RESULT_INDEX = 12'h018;
  localparam bit [11:0] RESULT_FIGURE_LO = 12'h01C;
  localparam bit [11:0] RESULT_FIGURE_HI = 12'h020;
  localparam bit [11:0] PHASE_INDEX = 12'h024;
  localparam bit [11:0] PHASE_DATA = 12'h028;
  localparam bit [11:0] FIGURE_INDEX = 12'h02C;
  localparam bit [11:0] FIGURE_LO = 12'h030;
  localparam bit [11:0] FIGURE_HI = 12'h034;

  localparam bit [31:0] START_BIT = 32'h1;
  localparam bit [31:0] ABORT_BIT = 32'h2;
  localparam bit [31:0] BUSY_BIT = 32'h1;
  localparam bit [31:0] DONE_BIT = 32'h2;
  localparam bit [31:0] CORE_RESET_BIT = 32'h4;

  // access outcomes
  localparam int ACCESS_OK = 0;
  localparam int ACCESS_ERROR = 1;
  localparam int ACCESS_DROPPED = 2;

  // reset selections
  localparam int CORE = 1;
  localparam int APB = 2;
  localparam int BOTH = 3;

  // sample tap monitor states
  localparam int CAPTURE_IDLE = 0;
  localparam int CAPTURE_SEEK = 1;
  localparam int CAPTURE_TAKE = 2;
  localparam int CAPTURE_GAP = 3;

  // block contents
  localparam int BLOCK_NOISE = 0;
  localparam int BLOCK_QUIET = 1;
  localparam int BLOCK_DISPERSED = 2;
  localparam int BLOCK_IMPULSE = 3;
  localparam int BLOCK_DIGIT_TONES = 4;

  // phase tables
  localparam int TABLE_RANDOM = 0;
  localparam int TABLE_QUADRATIC = 1;
  localparam int TABLE_QUARTERS = 2;
  localparam int TABLE_TONE = 3;

  localparam realtime PCLK_PERIOD = 4.0;
  localparam realtime PCLK_DRIVE = 0.5;
  localparam realtime CLK_DRIVE = 0.1;
  localparam realtime RESET_LENGTH = 32.0;

  // a reset is in effect from the fourth edge of its own clock, after the two synchronizer flops
  localparam int RESET_SETTLE = 4;
  localparam int ACCESS_WAIT_LIMIT = 400;
  localparam int MAX_ERRORS = 20;

  // ports
  reg clk;
  reg pclk;
  reg rst_n;
  reg prst_n;
  reg [511:0] tu_in_data;
  reg tu_in_valid;
  wire [511:0] tu_out_data;
  wire tu_out_valid;
  reg [159:0] smp_data;
  reg smp_first;
  reg smp_valid;
  wire smp_ready;
  wire est_valid;
  wire [15:0] est_index;
  wire [39:0] est_figure;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire done;
  reg scan_en;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  pochard_cde dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .prst_n(prst_n),
    .tu_in_data(tu_in_data),
    .tu_in_valid(tu_in_valid),
    .tu_out_data(tu_out_data),
    .tu_out_valid(tu_out_valid),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .est_valid(est_valid),
    .est_index(est_index),
    .est_figure(est_figure),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .done(done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  realtime clk_period;
  bit clocks_ready = 0;
  int errors = 0;
  int test_number = 0;
  bit test_ended = 0;

  // own generators give every simulator the same test sequence
  bit [63:0] test_random_state;
  bit [63:0] drive_random_state;

  function automatic bit [31:0] random32();
    test_random_state ^= test_random_state << 13;
    test_random_state ^= test_random_state >> 7;
    test_random_state ^= test_random_state << 17;
    return test_random_state[63:32];
  endfunction

  function automatic bit [31:0] drive_random32();
    drive_random_state ^= drive_random_state << 13;
    drive_random_state ^= drive_random_state >> 7;
    drive_random_state ^= drive_random_state << 17;
    return drive_random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  function automatic void note(string message);
    $display("INFO %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // clocks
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

  initial begin
    realtime offset;
    pclk = 0;
    wait (clocks_ready);
    offset = 0.25 + (drive_random32() % 3500) / 1000.0;
    #offset;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2);
      pclk = 0;
      #(PCLK_PERIOD / 2);
    end
  end

  // through bus driver
  bit [511:0] tu_sampled_data;
  bit tu_sampled_valid;
  longint tu_edges;

  task automatic drive_through_bus();
    for (int w = 0; w < 16; w++)
      tu_in_data[32*w +: 32] = drive_random32();
    tu_in_valid = drive_random32() [0];
  endtask

  initial begin
    tu_in_data = 0;
    tu_in_valid = 0;
    wait (clocks_ready);
    drive_through_bus();
    forever begin
      @(posedge clk);
      #CLK_DRIVE;
      drive_through_bus();
    end
  end

  // sample source
  logic [159:0] stream_data [$];
  bit stream_first [$];
  int source_position;
  bit source_always_valid;
  int source_valid_percent;

  task automatic append_junk(int beats);
    logic [159:0] beat;
    for (int t = 0; t < beats; t++) begin
      for (int w = 0; w < 5; w++)
        beat[32*w +: 32] = drive_random32();
      stream_data.push_back(beat);
      stream_first.push_back(0);
    end
  endtask

  task automatic drive_source();
    logic [159:0] beat;
    if (source_position >= stream_data.size())
      append_junk(64);
    if (source_always_valid || int'(drive_random32() % 100) < source_valid_percent) begin
      smp_valid = 1;
      smp_data = stream_data[source_position];
      smp_first = stream_first[source_position];
    end else begin
      for (int w = 0; w < 5; w++)
        beat[32*w +: 32] = drive_random32();
      smp_valid = 0;
      smp_data = beat;
      smp_first = drive_random32() [0];
    end
  endtask

  initial begin
    smp_valid = 0;
    smp_first = 0;
    smp_data = 0;
    wait (clocks_ready);
    forever begin
      @(posedge clk);
      #CLK_DRIVE;
      drive_source();
    end
  end

  // shared scoreboard
  bit checks_on;
  longint clk_cycle;
  int core_reset_edges;
  int apb_reset_edges;
  int capture_state;
  int capture_beats;
  int blocks_pending;
  int gap_left;
  int gap_length;
  bit run_open;
  bit stop_pending;
  bit run_first_seen;
  longint run_first_cycle;
  longint est_cycle;
  int est_count;
  bit est_valid_previous;
  bit [15:0] held_index;
  bit [39:0] held_figure;

  bit [15:0] expected_index;
  bit [39:0] expected_figure;
  figure_table_t expected_figures;
  int expected_count;

  bit [15:0] last_est_index;
  bit [39:0] last_est_figure;
  figure_table_t memory_figures;
  int memory_count;

  bit done_credit;
  bit done_previous;
  bit start_pending;
  realtime start_window_end;
  bit [15:0] result_index_mirror;
  bit [39:0] result_figure_mirror;

  // memory enables
  // each access of the schedule is planned when the edge that fixes it is seen, and every memory's pins must follow
  // the plans at every clk edge. An abort or a reset may cut the plans short but adds no access, and the plans are
  // dropped when the ABORT completes or the reset ends.
  localparam bit [12:0] SPECTRUM_S0 = 13'h000F;
  localparam bit [12:0] SPECTRUM_S1 = 13'h00F0;
  localparam bit [12:0] PHASE_BANKS = 13'h0F00;
  localparam bit [12:0] FIGURE_MEMORY = 13'h1000;

  // edges after a beat's transfer, and after the transfer of a block's 256th beat
  localparam int BEAT_WRITE_EDGE = 3;
  localparam int PASS_READ_EDGE = 5;
  localparam int PASS_WRITE_EDGE = 22;
  localparam int PASS4_WRITE_EDGE = 842;
  localparam int PASS_PERIOD = 274;
  localparam int SWEEP_PHASE_EDGE = 1099;
  localparam int SWEEP_SPECTRUM_EDGE = 1105;
  localparam int FIGURE_EDGE = 1377;
  localparam int CANDIDATE_EDGES = 256;
  localparam int UPDATE_WRITE_DELAY = 3;
  localparam int WINDOW_WRITE_DELAY = 3;

  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_PHASE_READ = 1;
  localparam int WINDOW_PHASE_WRITE = 2;
  localparam int WINDOW_FIGURE_READ = 3;

  typedef struct {
    longint first;
    int count;
    int stride;
    bit [12:0] memories;
    bit write;
    string rule;
  } access_plan_t;

  access_plan_t plans [$];
  bit enables_judged = 0;
  bit enables_bound = 0;
  bit [12:0] stopped = 0;
  bit stop_was_open = 0;
  bit abort_outstanding = 0;
  longint edges_judged = 0;
  longint accesses_matched = 0;
  realtime last_clk_rise = 0;
  int armed_count = 64;
  int armed_blocks = 1;
  bit [10:0] phase_index_mirror = 0;

  // the window access in progress, or one cut by a reset, which may still act until the reset ends
  int window_kind = WINDOW_NONE;
  int window_memory = 0;
  int window_steps = 0;
  longint window_read_edge = 0;
  bit window_cut = 0;

  function automatic string memory_name(int memory);
    if (memory < 8)
      return $sformatf("spectrum bank %0d", memory);
    if (memory < 12)
      return $sformatf("phase bank %0d", memory - 8);
    return "figure memory";
  endfunction

  function automatic void plan_access(longint first, int count, int stride, bit [12:0] memories, bit write,
                                      string rule);
    access_plan_t plan;
    int last;
    last = plans.size() - 1;
    if (last >= 0 && stride == 1 && plans[last].stride == 1 && plans[last].memories == memories
        && plans[last].write == write && plans[last].first + plans[last].count == first && plans[last].rule == rule) begin
      plans[last].count += count;
      return;
    end
    plan.first = first;
    plan.count = count;
    plan.stride = stride;
    plan.memories = memories;
    plan.write = write;
    plan.rule = rule;
    plans.push_back(plan);
  endfunction

  function automatic void plan_block(longint last_beat, bit first_block, int count);
    for (int p = 1; p <= 4; p++) begin
      plan_access(last_beat + PASS_READ_EDGE + PASS_PERIOD * (p - 1), 256, 1, p % 2 == 1 ? SPECTRUM_S0 : SPECTRUM_S1, 0,
                  $sformatf("reads of pass %0d", p));
      plan_access(last_beat + (p == 4 ? PASS4_WRITE_EDGE : PASS_WRITE_EDGE + PASS_PERIOD * (p - 1)), 256, 1,
                  p % 2 == 1 ? SPECTRUM_S1 : SPECTRUM_S0, 1, $sformatf("writes of pass %0d", p));
    end
    plan_access(last_beat + SWEEP_PHASE_EDGE, CANDIDATE_EDGES * count, 1, PHASE_BANKS, 0, "phase reads of the sweep");
    plan_access(last_beat + SWEEP_SPECTRUM_EDGE, CANDIDATE_EDGES * count, 1, SPECTRUM_S0, 0,
                "spectrum reads of the sweep");
    if (first_block) begin
      plan_access(last_beat + FIGURE_EDGE, count, CANDIDATE_EDGES, FIGURE_MEMORY, 1, "figure writes of block 1");
    end else begin
      plan_access(last_beat + FIGURE_EDGE, count, CANDIDATE_EDGES, FIGURE_MEMORY, 0, "figure reads of a later block");
      plan_access(last_beat + FIGURE_EDGE + UPDATE_WRITE_DELAY, count, CANDIDATE_EDGES, FIGURE_MEMORY, 1,
                  "figure writes of a later block");
    end
  endfunction

  function automatic int phase_bank_of_bin(int bin);
    int position;
    position = position_of_bin(bin);
    return 2 * (position[9] ^ position[6] ^ position[3] ^ position[1]) + (position[8] ^ position[5] ^ position[2]);
  endfunction

  function automatic int window_length(int kind);
    return kind == WINDOW_PHASE_WRITE ? 2 : 1;
  endfunction

  // called by the APB master as an access begins and as it ends
  function automatic void window_begin(bit write, bit [11:0] address, bit [31:0] data);
    if (write && address[11:2] == CONTROL[11:2] && data[1])
      abort_outstanding = 1;
    window_kind = WINDOW_NONE;
    if (address[11:2] == PHASE_DATA[11:2]) begin
      window_kind = write ? WINDOW_PHASE_WRITE : WINDOW_PHASE_READ;
      window_memory = 8 + phase_bank_of_bin(int'(phase_index_mirror));
    end else if (address[11:2] == FIGURE_LO[11:2] && !write) begin
      window_kind = WINDOW_FIGURE_READ;
      window_memory = 12;
    end
    window_steps = 0;
    window_cut = rst_n !== 1'b1 || prst_n !== 1'b1;
  endfunction

  function automatic void window_end(bit write, bit [11:0] address, bit [31:0] data, int outcome);
    if (write && address[11:2] == CONTROL[11:2] && data[1])
      abort_outstanding = 0;
    if (outcome == ACCESS_OK && write && address[11:2] == PHASE_INDEX[11:2])
      phase_index_mirror = data[10:0];
    if (outcome == ACCESS_OK && address[11:2] == PHASE_DATA[11:2])
      phase_index_mirror = phase_index_mirror + 11'd1;
    if (window_kind == WINDOW_NONE || !enables_bound)
      return;
    if (outcome == ACCESS_OK) begin
      if (window_steps != window_length(window_kind))
        fail($sformatf("memory enables: %s gave %0d of the %0d accesses of a window access that completed",
                       memory_name(window_memory), window_steps, window_length(window_kind)));
      window_kind = WINDOW_NONE;
    end else if (!window_cut) begin
      if (window_steps != 0)
        fail($sformatf("memory enables: %s was enabled for a window access that was refused",
                       memory_name(window_memory)));
      window_kind = WINDOW_NONE;
    end
  endfunction

  function automatic string enable_context();
    if (rst_n !== 1'b1 || prst_n !== 1'b1)
      return "while a reset is in effect";
    if (window_kind != WINDOW_NONE)
      return "beyond the window access in progress";
    if (plans.size() == 0)
      return "while the core is idle";
    return "outside the schedule";
  endfunction

  function automatic string access_name(bit write);
    string name;
    if (write)
      name = "write";
    else
      name = "read";
    return name;
  endfunction

  // an access that no plan gives must be the next step of the window access
  function automatic void window_access(int memory, bit write);
    if (window_kind != WINDOW_NONE && memory == window_memory && !write && window_steps == 0) begin
      window_steps = 1;
      window_read_edge = clk_cycle;
      accesses_matched++;
    end else if (window_kind == WINDOW_PHASE_WRITE && memory == window_memory && write && window_steps == 1
                 && clk_cycle == window_read_edge + WINDOW_WRITE_DELAY) begin
      window_steps = 2;
      accesses_matched++;
    end else begin
      fail($sformatf("memory enables: %s enabled for %s at edge %0d %s", memory_name(memory), access_name(write),
                     clk_cycle, enable_context()));
    end
  endfunction

  // pins of edge clk_cycle, which the monitors sampled at the rising edge
  always @(negedge clk) begin : enable_checker
    bit [12:0] planned_read;
    bit [12:0] planned_write;
    int planned_by [MEMORIES];
    bit stop_open;
    bit planned;
    bit missing;
    longint offset;

    // the pins are judged once the first reset has acted
    // the monitors are bound by the bench of the memory enables alone, and then one on every memory
    if (!enables_judged && core_reset_edges >= RESET_SETTLE + 2) begin
      enables_judged = 1;
      enables_bound = monitors.sum() + unplaced_monitors > 0;
      if (enables_bound) begin
        for (int m = 0; m < MEMORIES; m++)
          if (monitors[m] != 1)
            fail($sformatf("memory enables: %0d monitors found on %s", monitors[m], memory_name(m)));
        if (unplaced_monitors != 0)
          fail($sformatf("memory enables: %0d monitors on memories of no known instance", unplaced_monitors));
      end
    end

    if (enables_judged && enables_bound) begin
      stop_open = abort_outstanding || rst_n !== 1'b1 || prst_n !== 1'b1;
      if (stop_was_open && !stop_open) begin
        plans.delete();
        stopped = 0;
        if (window_cut)
          window_kind = WINDOW_NONE;
      end
      stop_was_open = stop_open;

      for (int i = plans.size() - 1; i >= 0; i--)
        if (clk_cycle > plans[i].first + longint'(plans[i].count - 1) * plans[i].stride)
          plans.delete(i);
      planned_read = 0;
      planned_write = 0;
      for (int i = 0; i < plans.size(); i++) begin
        offset = clk_cycle - plans[i].first;
        if (offset >= 0 && offset % plans[i].stride == 0) begin
          for (int m = 0; m < MEMORIES; m++) begin
            if (plans[i].memories[m]) begin
              if (planned_read[m] || planned_write[m])
                fail($sformatf("bench: %s and another plan both give %s at edge %0d", plans[i].rule,
                               memory_name(m), clk_cycle));
              planned_read[m] = !plans[i].write;
              planned_write[m] = plans[i].write;
              planned_by[m] = i;
            end
          end
        end
      end

      for (int m = 0; m < MEMORIES; m++) begin
        if (sampled_time[m] != last_clk_rise) begin
          fail($sformatf("memory enables: the monitor of %s missed edge %0d", memory_name(m), clk_cycle));
          continue;
        end
        if (sampled_unknown[m])
          fail($sformatf("memory enables: unknown enable on %s at edge %0d", memory_name(m), clk_cycle));
        planned = planned_read[m] || planned_write[m];
        missing = (planned_read[m] && !sampled_read[m]) || (planned_write[m] && !sampled_write[m]);
        if (missing) begin
          if (stop_open)
            stopped[m] = 1;
          else
            fail($sformatf("memory enables: %s not enabled for %s at edge %0d, which the %s give", memory_name(m),
                           access_name(planned_write[m]), clk_cycle, plans[planned_by[m]].rule));
        end else if (planned && stopped[m]) begin
          fail($sformatf("memory enables: %s enabled at edge %0d by the %s after an abort or reset had stopped it",
                         memory_name(m), clk_cycle, plans[planned_by[m]].rule));
        end else if (planned) begin
          accesses_matched++;
        end
        if (sampled_read[m] && !planned_read[m])
          window_access(m, 0);
        if (sampled_write[m] && !planned_write[m])
          window_access(m, 1);
      end

      // the write of a phase window write follows its read by three edges
      if (window_kind == WINDOW_PHASE_WRITE && window_steps == 1
          && clk_cycle >= window_read_edge + WINDOW_WRITE_DELAY) begin
        if (window_cut)
          window_steps = 3;
        else
          fail($sformatf("memory enables: %s not enabled for write at edge %0d, three edges after the read of a phase write",
                         memory_name(window_memory), clk_cycle));
      end
      edges_judged++;
    end
  end

  // clk domain monitor
  always @(posedge clk) begin : clk_monitor
    bit transfer;
    clk_cycle = clk_cycle + 1;
    last_clk_rise = $realtime;
    if (!rst_n)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;

    // the stage has no reset and is judged from the second edge on
    if (tu_edges > 0 && (tu_out_data !== tu_sampled_data || tu_out_valid !== tu_sampled_valid))
      fail("tu_out differs from tu_in of the previous cycle");
    tu_sampled_data = tu_in_data;
    tu_sampled_valid = tu_in_valid;
    tu_edges = tu_edges + 1;

    transfer = smp_valid === 1'b1 && smp_ready === 1'b1;
    if (transfer)
      source_position = source_position + 1;

    if (checks_on) begin
      if ($isunknown({smp_ready, est_valid, est_index, est_figure}))
        fail("unknown value on smp_ready or the estimate output");

      if (core_reset_edges >= RESET_SETTLE) begin
        if (smp_ready)
          fail("smp_ready high while rst_n is in effect");
        if (est_valid)
          fail("est_valid high while rst_n is in effect");
        if (est_index != 0 || est_figure != 0)
          fail("est_index or est_figure not 0 while rst_n is in effect");
        capture_state = CAPTURE_IDLE;
        blocks_pending = 0;
        run_open = 0;
      end

      // sample tap
      if (transfer && !run_first_seen) begin
        run_first_seen = 1;
        run_first_cycle = clk_cycle;
      end
      case (capture_state)
        CAPTURE_IDLE: begin
          if (smp_ready)
            fail("smp_ready high outside a capture");
        end
        CAPTURE_GAP: begin
          if (smp_ready)
            fail("smp_ready high before the block's sweep can have ended");
          gap_left = gap_left - 1;
          if (gap_left <= 0)
            capture_state = CAPTURE_SEEK;
        end
        CAPTURE_SEEK: begin
          if (transfer && smp_first) begin
            capture_state = CAPTURE_TAKE;
            capture_beats = 1;
            plan_access(clk_cycle + BEAT_WRITE_EDGE, 1, 1, SPECTRUM_S0, 1, "capture writes");
          end
        end
        default: begin
          if (source_always_valid && !transfer && !stop_pending)
            fail("smp_ready low during a capture from a source that is always valid");
          if (transfer) begin
            capture_beats = capture_beats + 1;
            plan_access(clk_cycle + BEAT_WRITE_EDGE, 1, 1, SPECTRUM_S0, 1, "capture writes");
            if (capture_beats == 256) begin
              plan_block(clk_cycle, blocks_pending == armed_blocks, armed_count);
              blocks_pending = blocks_pending - 1;
              gap_left = gap_length;
              capture_state = blocks_pending > 0 ? CAPTURE_GAP : CAPTURE_IDLE;
            end
          end
        end
      endcase

      // estimate output
      if (est_valid) begin
        if (est_valid_previous)
          fail("est_valid high for more than one cycle");
        if (!run_open) begin
          fail("est_valid with no run in progress");
        end else if (capture_state != CAPTURE_IDLE || blocks_pending != 0) begin
          fail($sformatf("est_valid before every block was captured (%0d blocks left)", blocks_pending));
          run_open = 0;
        end else begin
          if (est_index !== expected_index || est_figure !== expected_figure)
            fail($sformatf("estimate %0d figure %0d, model %0d figure %0d", $signed(est_index), est_figure,
                           $signed(expected_index), expected_figure));
          run_open = 0;
          last_est_index = expected_index;
          last_est_figure = expected_figure;
          memory_figures = expected_figures;
          memory_count = expected_count;
          done_credit = 1;
        end
        est_count = est_count + 1;
        est_cycle = clk_cycle;
      end else if (est_index !== held_index || est_figure !== held_figure) begin
        if (core_reset_edges == 0 || est_index != 0 || est_figure != 0)
          fail($sformatf("estimate changed from %0d/%0d to %0d/%0d without est_valid", $signed(held_index),
                         held_figure, $signed(est_index), est_figure));
      end
    end
    est_valid_previous = est_valid === 1'b1;
    held_index = est_index;
    held_figure = est_figure;
  end

  // pclk domain monitor
  always @(posedge pclk) begin : pclk_monitor
    if (!prst_n)
      apb_reset_edges = apb_reset_edges + 1;
    else
      apb_reset_edges = 0;
    if (checks_on) begin
      if ($isunknown(done))
        fail("unknown value on done");
      if (apb_psel && apb_penable && $isunknown(apb_pready))
        fail("unknown value on apb_pready");
      if (apb_reset_edges >= RESET_SETTLE) begin
        if (done)
          fail("done high while prst_n is in effect");
        if (apb_psel && apb_penable && apb_pready)
          fail("APB access completed while prst_n is in effect");
      end
      if (done && !done_previous) begin
        if (!done_credit)
          fail("done rose with no run ended");
        done_credit = 0;
        result_index_mirror = last_est_index;
        result_figure_mirror = last_est_figure;
      end
      if (!done && done_previous && !start_pending && $realtime > start_window_end && apb_reset_edges == 0)
        fail("done fell with no START and no prst_n");
    end
    done_previous = done === 1'b1;
  end

  // APB master
  bit done_at_completion;
  int last_waits;

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = random32() [0];
    apb_paddr = random32() [11:0];
    apb_pwdata = random32();
  endtask

  task automatic pclk_align();
    @(posedge pclk);
    #PCLK_DRIVE;
  endtask

  // the master runs in a process of its own, because the simulator copies a task into every caller
  bit apb_go = 0;
  int local_wait_limit = 0;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit [31:0] apb_response_data;
  int apb_response_outcome;

  initial begin
    int waits;
    apb_go = 0;
    forever begin
      wait (apb_go);
      apb_response_data = 0;
      apb_response_outcome = ACCESS_DROPPED;
      waits = 0;
      window_begin(apb_request_write, apb_request_address, apb_request_data);
      if (prst_n === 1'b1) begin
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_data : random32();
        @(posedge pclk);
        #PCLK_DRIVE;
        if (prst_n === 1'b1) begin
          apb_penable = 1;
          forever begin
            @(posedge pclk);
            if (prst_n !== 1'b1)
              break;
            if (apb_pready === 1'b1) begin
              // window data may be undefined memory, and is compared by the callers
              if ($isunknown(apb_pslverr) || (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata)
                                              && apb_request_address[11:2] != PHASE_DATA[11:2]
                                              && apb_request_address[11:2] != FIGURE_LO[11:2]
                                              && apb_request_address[11:2] != FIGURE_HI[11:2]))
                fail($sformatf("unknown apb_pslverr or apb_prdata at address %03h", apb_request_address));
              apb_response_data = apb_prdata;
              apb_response_outcome = apb_pslverr ? ACCESS_ERROR : ACCESS_OK;
              done_at_completion = done;
              break;
            end
            waits++;
            if (waits > ACCESS_WAIT_LIMIT) begin
              fail($sformatf("APB access to %03h not completed in %0d cycles", apb_request_address,
                             ACCESS_WAIT_LIMIT));
              apb_response_outcome = ACCESS_ERROR;
              break;
            end
          end
          #PCLK_DRIVE;
        end
        apb_idle();
      end
      if (waits > local_wait_limit && apb_response_outcome != ACCESS_DROPPED
          && apb_request_address[11:2] != PHASE_DATA[11:2]
          && !(apb_request_address[11:2] == FIGURE_LO[11:2] && !apb_request_write)
          && !(apb_request_address[11:2] == CONTROL[11:2] && apb_request_write && apb_request_data[1:0] != 0))
        fail($sformatf("access to local register %03h took %0d wait states", apb_request_address, waits));
      window_end(apb_request_write, apb_request_address, apb_request_data, apb_response_outcome);
      last_waits = waits;
      apb_go = 0;
    end
  end

  // starts between pclk edges and returns after the completing edge
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output int outcome);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_go = 1;
    wait (!apb_go);
    read_data = apb_response_data;
    outcome = apb_response_outcome;
  endtask

  function automatic string outcome_name(int outcome);
    return outcome == ACCESS_OK ? "OKAY" : outcome == ACCESS_ERROR ? "PSLVERR" : "dropped";
  endfunction

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    int outcome;
    apb_access(1, address, data, ignored, outcome);
    if (outcome != ACCESS_OK)
      fail($sformatf("write of %08h to %03h ended %s", data, address, outcome_name(outcome)));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    int outcome;
    apb_access(0, address, 0, data, outcome);
    if (outcome != ACCESS_OK)
      fail($sformatf("read of %03h ended %s", address, outcome_name(outcome)));
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  task automatic access_expect(input bit write, input bit [11:0] address, input bit [31:0] data, input int expected,
                               input string what);
    bit [31:0] ignored;
    int outcome;
    apb_access(write, address, data, ignored, outcome);
    if (outcome != expected)
      fail($sformatf("%s: access to %03h ended %s, expected %s", what, address, outcome_name(outcome),
                     outcome_name(expected)));
  endtask

  task automatic status_check(input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(STATUS, data);
    if (data !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h", what, data, expected));
    if (done_at_completion !== data[1])
      fail($sformatf("%s: done port %b while STATUS.DONE is %b", what, done_at_completion, data[1]));
  endtask

  // configuration mirror, as register contents
  bit [15:0] config_start;
  bit [15:0] config_step;
  bit [6:0] config_count;
  bit [4:0] config_blocks;

  task automatic configure(input int start, input int step, input int count, input int blocks);
    config_start = start[15:0];
    config_step = step[15:0];
    config_count = count[6:0];
    config_blocks = blocks[4:0];
    reg_write(CAND_START, {random32() [31:16], config_start});
    reg_write(CAND_STEP, {random32() [31:16], config_step});
    reg_write(CAND_COUNT, {random32() [31:7], config_count});
    reg_write(BLOCK_COUNT, {random32() [31:5], config_blocks});
  endtask

  function automatic void apb_side_reset();
    config_start = 0;
    config_step = 1;
    config_count = 64;
    config_blocks = 1;
    result_index_mirror = 0;
    result_figure_mirror = 0;
    phase_index_mirror = 0;
  endfunction

  // phase table
  vector_t phase_table;

  function automatic int signed_frequency(int bin);
    return bin < 1024 ? bin : bin - 2048;
  endfunction

  function automatic void make_table(int kind);
    int f;
    for (int k = 0; k < 2048; k++) begin
      f = signed_frequency(k);
      case (kind)
        TABLE_QUADRATIC: phase_table[k] = ((f * f + 16) / 32) & 65535;
        TABLE_QUARTERS: phase_table[k] = random_below(4) * 16384;
        default: phase_table[k] = random32() [15:0];
      endcase
    end
    if (kind == TABLE_TONE) begin
      phase_table[512] = 1024;
      phase_table[1536] = 3072;
    end
  endfunction

  task automatic load_table(int kind);
    make_table(kind);
    reg_write(PHASE_INDEX, 0);
    for (int k = 0; k < 2048; k++)
      reg_write(PHASE_DATA, {random32() [31:16], phase_table[k][15:0]});
    reg_check(PHASE_INDEX, 0, "PHASE_INDEX after a whole table");
  endtask

  // block generation
  vector_t block_i;
  vector_t block_q;
  real work_re [2048];
  real work_im [2048];

  function automatic int clip10(int value);
    return value > 511 ? 511 : value < -512 ? -512 : value;
  endfunction

  // sizes held in a variable keep the simulator from unrolling the transform loops
  int fourier_points;

  function automatic void fourier(bit inverse);
    int j;
    int half;
    int bit_value;
    int length;
    real angle;
    real wr;
    real wi;
    real vr;
    real vi;
    real swap;
    j = 0;
    for (int i = 1; i < fourier_points; i++) begin
      bit_value = fourier_points / 2;
      while ((j & bit_value) != 0) begin
        j = j ^ bit_value;
        bit_value = bit_value >> 1;
      end
      j = j | bit_value;
      if (i < j) begin
        swap = work_re[i];
        work_re[i] = work_re[j];
        work_re[j] = swap;
        swap = work_im[i];
        work_im[i] = work_im[j];
        work_im[j] = swap;
      end
    end
    length = 2;
    while (length <= fourier_points) begin
      half = length / 2;
      for (int k = 0; k < half; k++) begin
        angle = (inverse ? 2.0 : -2.0) * 3.14159265358979 * k / length;
        wr = $cos(angle);
        wi = $sin(angle);
        for (int i = 0; i < fourier_points; i += length) begin
          vr = work_re[i+k+half] * wr - work_im[i+k+half] * wi;
          vi = work_re[i+k+half] * wi + work_im[i+k+half] * wr;
          work_re[i+k+half] = work_re[i+k] - vr;
          work_im[i+k+half] = work_im[i+k] - vi;
          work_re[i+k] = work_re[i+k] + vr;
          work_im[i+k] = work_im[i+k] + vi;
        end
      end
      length = length * 2;
    end
  endfunction

  // dispersed QPSK at two samples a symbol
  function automatic void make_dispersed(int applied_index);
    real angle;
    real re;
    real power;
    real scale;
    for (int m = 0; m < 2048; m += 2) begin
      work_re[m] = random32() [0] ? 1.0 : -1.0;
      work_im[m] = random32() [0] ? 1.0 : -1.0;
      work_re[m+1] = work_re[m];
      work_im[m+1] = work_im[m];
    end
    fourier(0);
    for (int k = 0; k < 2048; k++) begin
      angle = -2.0 * 3.14159265358979 * (((applied_index * phase_table[k]) & 65535) / 65536.0);
      re = work_re[k] * $cos(angle) - work_im[k] * $sin(angle);
      work_im[k] = work_re[k] * $sin(angle) + work_im[k] * $cos(angle);
      work_re[k] = re;
    end
    fourier(1);
    power = 0.0;
    for (int m = 0; m < 2048; m++)
      power += work_re[m] * work_re[m] + work_im[m] * work_im[m];
    scale = 200.0 / $sqrt(power / 4096.0);
    for (int m = 0; m < 2048; m++) begin
      block_i[m] = clip10($rtoi(work_re[m] * scale + 1000.5) - 1000);
      block_q[m] = clip10($rtoi(work_im[m] * scale + 1000.5) - 1000);
    end
  endfunction

  // tones at bins 512 and 1536
  function automatic void make_tones(int a_i, int a_q, int b_i, int b_q);
    int sum_i;
    int sum_q;
    int difference_i;
    int difference_q;
    sum_i = a_i + b_i;
    sum_q = a_q + b_q;
    difference_i = a_i - b_i;
    difference_q = a_q - b_q;
    for (int m = 0; m < 2048; m += 4) begin
      block_i[m] = sum_i;
      block_q[m] = sum_q;
      block_i[m+1] = -difference_q;
      block_q[m+1] = difference_i;
      block_i[m+2] = -sum_i;
      block_q[m+2] = -sum_q;
      block_i[m+3] = difference_q;
      block_q[m+3] = -difference_i;
    end
  endfunction

  // tones at bins f and f + 1024
  function automatic void make_digit_tones(int f, int amplitude);
    real angle;
    real re;
    real im;
    for (int m = 0; m < 2048; m++) begin
      angle = 2.0 * 3.14159265358979 * ((f * m) % 2048) / 2048.0;
      re = amplitude * $cos(angle);
      im = amplitude * $sin(angle);
      angle = 2.0 * 3.14159265358979 * (((f + 1024) * m + 2048 * 7 + 300) % 2048) / 2048.0;
      re += amplitude * $cos(angle);
      im += amplitude * $sin(angle);
      block_i[m] = clip10($rtoi(re + 1000.5) - 1000);
      block_q[m] = clip10($rtoi(im + 1000.5) - 1000);
    end
  endfunction

  function automatic void make_block(int kind, int parameter_value);
    for (int m = 0; m < 2048; m++) begin
      block_i[m] = 0;
      block_q[m] = 0;
    end
    case (kind)
      BLOCK_QUIET: begin
        for (int m = 0; m < 2048; m++) begin
          block_i[m] = random_range(-40, 40);
          block_q[m] = random_range(-40, 40);
        end
      end
      BLOCK_DISPERSED: make_dispersed(parameter_value);
      BLOCK_IMPULSE: ;
      BLOCK_DIGIT_TONES: make_digit_tones(parameter_value, 250);
      default: begin
        for (int m = 0; m < 2048; m++) begin
          block_i[m] = random_range(-512, 511);
          block_q[m] = random_range(-512, 511);
        end
      end
    endcase
  endfunction

  // junk beats, then the marked block
  task automatic queue_block(input int junk, input bit random_marks);
    logic [159:0] beat;
    append_junk(junk);
    for (int t = 0; t < 256; t++) begin
      for (int l = 0; l < 8; l++) begin
        beat[20*l +: 10] = block_i[8*t + l][9:0];
        beat[20*l+10 +: 10] = block_q[8*t + l][9:0];
      end
      stream_data.push_back(beat);
      stream_first.push_back(t == 0 ? 1'b1 : random_marks ? random32() [0] : 1'b0);
    end
  endtask

  // block maker
  bit make_busy = 0;
  bit make_request = 0;
  int make_kind;
  int make_parameter;

  always @(make_request) if (make_busy) begin : block_maker
    make_block(make_kind, make_parameter);
    make_busy = 0;
  end

  task automatic new_block(input int kind, input int parameter_value);
    make_kind = kind;
    make_parameter = parameter_value;
    make_busy = 1;
    make_request = !make_request;
    wait (!make_busy);
  endtask

  task automatic queue_new_block(input int kind, input int parameter_value, input int junk, input bit random_marks);
    new_block(kind, parameter_value);
    queue_block(junk, random_marks);
  endtask

  block_set_t predicted_i;
  block_set_t predicted_q;

  // the model runs in a block of its own, because the simulator copies a function into every caller
  bit model_busy = 0;
  bit model_request = 0;

  always @(model_request) if (model_busy) begin : model_server
    int best_index;
    longint best_figure;
    run(int'(config_blocks), predicted_i, predicted_q, phase_table, int'(config_start), int'(config_step),
        int'(config_count), expected_figures, best_index, best_figure);
    expected_index = best_index[15:0];
    expected_figure = best_figure[39:0];
    expected_count = int'(config_count);
    model_busy = 0;
  end

  task automatic predict_run(output bit ready);
    int position;
    logic [159:0] beat;
    ready = 0;
    position = source_position;
    for (int b = 0; b < int'(config_blocks) && b < 16; b++) begin
      while (position < stream_data.size() && !stream_first[position])
        position++;
      if (position + 256 > stream_data.size())
        return;
      for (int t = 0; t < 256; t++) begin
        beat = stream_data[position + t];
        for (int l = 0; l < 8; l++) begin
          predicted_i[b][8*t + l] = sign_extend(int'(beat[20*l +: 10]), 10);
          predicted_q[b][8*t + l] = sign_extend(int'(beat[20*l+10 +: 10]), 10);
        end
      end
      position += 256;
    end
    model_busy = 1;
    model_request = !model_request;
    wait (!model_busy);
    ready = 1;
  endtask

  // run control
  task automatic arm_run();
    stop_pending = 0;
    capture_state = CAPTURE_SEEK;
    capture_beats = 0;
    blocks_pending = int'(config_blocks);
    armed_blocks = int'(config_blocks);
    armed_count = int'(config_count);
    gap_length = 1024 + 256 * int'(config_count);
    run_first_seen = 0;
    run_open = 1;
  endtask

  function automatic void disarm_run();
    capture_state = CAPTURE_IDLE;
    blocks_pending = 0;
    run_open = 0;
  endfunction

  task automatic start_access(output int outcome, input bit arm);
    bit [31:0] ignored;
    bit ready;
    if (arm) begin
      predict_run(ready);
      if (!ready)
        fail("bench: fewer marked blocks queued than the run needs");
      arm_run();
    end
    done_credit = 0;
    start_pending = 1;
    apb_access(1, CONTROL, START_BIT | (random32() & 32'hFFFF_FFFC), ignored, outcome);
    start_pending = 0;
    start_window_end = $realtime + 3 * PCLK_PERIOD;
  endtask

  task automatic start_run();
    int outcome;
    start_access(outcome, 1);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("START ended %s", outcome_name(outcome)));
      disarm_run();
    end
  endtask

  task automatic abort_access(output int outcome);
    bit [31:0] ignored;
    stop_pending = 1;
    apb_access(1, CONTROL, ABORT_BIT | (random32() & 32'hFFFF_FFFC), ignored, outcome);
    if (outcome == ACCESS_OK)
      disarm_run();
  endtask

  task automatic wait_estimate(input int limit_cycles, output bit seen);
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    seen = 0;
    while (run_open && clk_cycle < deadline)
      @(posedge clk);
    seen = !run_open;
    if (!seen) begin
      fail("no est_valid for the run");
      disarm_run();
    end
  endtask

  function automatic int run_limit();
    return int'(config_blocks) * (2200 + 256 * int'(config_count)) * (source_always_valid ? 1 : 4) + 4000;
  endfunction

  task automatic check_results(input string what);
    reg_check(RESULT_INDEX, {16'h0, result_index_mirror}, {what, ": RESULT_INDEX"});
    reg_check(RESULT_FIGURE_LO, result_figure_mirror[31:0], {what, ": RESULT_FIGURE_LO"});
    reg_check(RESULT_FIGURE_HI, {24'h0, result_figure_mirror[39:32]}, {what, ": RESULT_FIGURE_HI"});
  endtask

  task automatic read_figure(input int candidate, output bit [39:0] figure);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(FIGURE_INDEX, candidate);
    reg_read(FIGURE_LO, low);
    reg_read(FIGURE_HI, high);
    if (high[31:8] != 0)
      fail("FIGURE_HI bits 31:8 not 0");
    figure = {high[7:0], low};
  endtask

  task automatic check_figures(input string what);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(FIGURE_INDEX, 0);
    for (int n = 0; n < memory_count; n++) begin
      reg_read(FIGURE_LO, low);
      reg_read(FIGURE_HI, high);
      if ({high, low} !== {24'h0, memory_figures[n][39:0]})
        fail($sformatf("%s: figure of candidate %0d is %0d, model %0d", what, n, {high, low}, memory_figures[n]));
    end
    reg_check(FIGURE_INDEX, memory_count % 64, {what, ": FIGURE_INDEX after the figure reads"});
  endtask

  // end of an armed run
  task automatic finish_run(input bit figures, input string what);
    bit seen;
    int waited;
    wait_estimate(run_limit(), seen);
    if (!seen)
      return;
    waited = 0;
    while (done !== 1'b1 && waited < 40) begin
      @(posedge pclk);
      waited++;
    end
    if (done !== 1'b1)
      fail({what, ": done not set after est_valid"});
    #PCLK_DRIVE;
    status_check(DONE_BIT, {what, ": STATUS after the run"});
    check_results(what);
    if (figures)
      check_figures(what);
  endtask

  task automatic complete_run(input bit figures, input string what);
    start_run();
    finish_run(figures, what);
    note($sformatf("%s: estimate %0d figure %0d", what, $signed(last_est_index), last_est_figure));
  endtask

  // resets
  task automatic reset_assert(int which);
    stop_pending = 1;
    window_cut = 1;
    if (which & CORE)
      rst_n = 0;
    if (which & APB)
      prst_n = 0;
  endtask

  task automatic reset_release(int which);
    if (which & APB) begin
      prst_n = 1;
      apb_side_reset();
      disarm_run();
    end
    if (which & CORE) begin
      rst_n = 1;
      disarm_run();
    end
    done_credit = 0;
  endtask

  task automatic reset_pulse(int which, realtime length);
    reset_assert(which);
    #length;
    reset_release(which);
  endtask

  task automatic settle_after_reset();
    repeat (12) @(posedge pclk);
    #PCLK_DRIVE;
  endtask

  // bring-up from an unknown state
  task automatic bring_up();
    checks_on = 0;
    rst_n = 0;
    prst_n = 0;
    apb_idle();
    #(RESET_LENGTH + 8.0 + (random32() % 4000) / 1000.0);
    if (smp_ready !== 1'b0 || est_valid !== 1'b0 || est_index !== 0 || est_figure !== 0 || done !== 1'b0)
      fail("outputs unknown or not at their reset values at the end of the first reset");
    reset_release(BOTH);
    apb_side_reset();
    repeat (2) @(posedge clk);
    checks_on = 1;
    settle_after_reset();
    if (smp_ready !== 1'b0 || est_valid !== 1'b0 || est_index !== 0 || est_figure !== 0 || done !== 1'b0)
      fail("outputs not at their reset values after bring-up");
    status_check(0, "STATUS after bring-up");
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (clk_cycle < cycle)
      @(posedge clk);
  endtask

  task automatic flush_source();
    while (stream_data.size() > source_position) begin
      void'(stream_data.pop_back());
      void'(stream_first.pop_back());
    end
  endtask

  // workload
  task automatic test_workload();
    int applied;
    longint cycles;
    bring_up();
    load_table(TABLE_QUADRATIC);
    applied = 13;
    configure(-32, 1, 64, 1);
    source_always_valid = 1;
    flush_source();
    queue_new_block(BLOCK_DISPERSED, applied, 0, 0);
    start_run();
    finish_run(1, "workload");
    cycles = est_cycle - run_first_cycle;
    $display("FIGURE sweep_cycles %0d", cycles);
    note($sformatf("workload: estimate %0d figure %0d, dispersion applied %0d", $signed(last_est_index),
                   last_est_figure, applied));
  endtask

  // back-to-back runs and stalls
  task automatic test_blocks();
    bring_up();
    load_table(TABLE_RANDOM);
    configure(-3, 2, 5, 1);
    queue_new_block(BLOCK_NOISE, 0, 3, 0);
    complete_run(1, "first of two runs");
    queue_new_block(BLOCK_QUIET, 0, 0, 0);
    complete_run(1, "second of two runs");

    source_always_valid = 0;
    source_valid_percent = 70;
    configure(100, -7, 3, 3);
    for (int b = 0; b < 3; b++)
      queue_new_block(b == 1 ? BLOCK_QUIET : BLOCK_NOISE, 0, random_range(1, 40), 1);
    complete_run(1, "three blocks with stalls");

    source_valid_percent = 25;
    configure(-20000, 9000, 4, 2);
    for (int b = 0; b < 2; b++)
      queue_new_block(BLOCK_NOISE, 0, random_range(1, 12), 1);
    complete_run(1, "two blocks with a sparse source");
    source_always_valid = 1;
  endtask

  // configuration extremes
  task automatic test_config();
    int refused [16][4];
    int accepted [5][3];
    refused = '{'{0, 1, 0, 1}, '{0, 1, 65, 1}, '{0, 1, 127, 1}, '{0, 1, 4, 0}, '{0, 1, 4, 17}, '{0, 1, 4, 31},
                '{32767, 1, 2, 1}, '{-32768, -1, 2, 1}, '{0, 16384, 3, 1}, '{-32768, -32768, 2, 1},
                '{1, 32767, 2, 1}, '{-1, -32768, 2, 1}, '{0, 32767, 3, 1}, '{0, 21845, 4, 1},
                '{-32000, -100, 64, 1}, '{32000, 13, 64, 1}};
    accepted = '{'{32766, 1, 2}, '{-32767, -1, 2}, '{0, -32768, 2}, '{-32768, 32767, 3}, '{7, 0, 2}};
    bring_up();
    load_table(TABLE_QUARTERS);

    // negative step with ties
    configure(5, -1, 8, 1);
    queue_new_block(BLOCK_NOISE, 0, 2, 0);
    start_run();
    wait_cycles(random_range(50, 1500));
    pclk_align();
    access_expect(1, CONTROL, START_BIT, ACCESS_ERROR, "START while BUSY");
    status_check(BUSY_BIT, "STATUS during a run");
    finish_run(1, "negative step with ties");
    note($sformatf("negative step: estimate %0d figure %0d", $signed(last_est_index), last_est_figure));

    for (int i = 0; i < 16; i++) begin
      configure(refused[i][0], refused[i][1], refused[i][2], refused[i][3]);
      if (start_legal(int'(config_start), int'(config_step), int'(config_count), int'(config_blocks)))
        fail($sformatf("bench: refused case %0d is legal in the model", i));
      access_expect(1, CONTROL, START_BIT, ACCESS_ERROR, $sformatf("START with start %0d step %0d count %0d blocks %0d",
                    refused[i][0], refused[i][1], refused[i][2], refused[i][3]));
      wait_cycles(40);
      pclk_align();
    end
    status_check(DONE_BIT, "STATUS after the refused starts");
    check_results("after the refused starts");

    for (int i = 0; i < 5; i++) begin
      configure(accepted[i][0], accepted[i][1], accepted[i][2], 1);
      if (!start_legal(int'(config_start), int'(config_step), int'(config_count), int'(config_blocks)))
        fail($sformatf("bench: accepted case %0d is illegal in the model", i));
      queue_new_block(BLOCK_NOISE, 0, random_range(0, 5), 0);
      complete_run(1, $sformatf("start %0d step %0d count %0d", accepted[i][0], accepted[i][1], accepted[i][2]));
    end

    configure(-77, 5, 1, 16);
    for (int b = 0; b < 16; b++)
      queue_new_block(random_below(3) == 0 ? BLOCK_QUIET : BLOCK_NOISE, 0, random_range(0, 8), 1);
    complete_run(1, "one candidate, sixteen blocks");
  endtask

  // register map and windows
  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] value;
    bit [39:0] figure;
    bit [11:0] unmapped [8];
    bit [11:0] held [6];
    bit [31:0] masks [6];
    unmapped = '{12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    held = '{CAND_START, CAND_STEP, CAND_COUNT, BLOCK_COUNT, PHASE_INDEX, FIGURE_INDEX};
    masks = '{32'hFFFF, 32'hFFFF, 32'h7F, 32'h1F, 32'h7FF, 32'h3F};
    bring_up();

    // reset values
    reg_check(CONTROL, 0, "CONTROL");
    reg_check(STATUS, 0, "STATUS");
    reg_check(CAND_START, 0, "CAND_START");
    reg_check(CAND_STEP, 1, "CAND_STEP");
    reg_check(CAND_COUNT, 64, "CAND_COUNT");
    reg_check(BLOCK_COUNT, 1, "BLOCK_COUNT");
    reg_check(RESULT_INDEX, 0, "RESULT_INDEX");
    reg_check(RESULT_FIGURE_LO, 0, "RESULT_FIGURE_LO");
    reg_check(RESULT_FIGURE_HI, 0, "RESULT_FIGURE_HI");
    reg_check(PHASE_INDEX, 0, "PHASE_INDEX");
    reg_check(FIGURE_INDEX, 0, "FIGURE_INDEX");
    reg_check(FIGURE_HI, 0, "FIGURE_HI");

    // field widths
    for (int i = 0; i < 6; i++) begin
      reg_write(held[i], 32'hFFFF_FFFF);
      reg_check(held[i], masks[i], $sformatf("all ones written to %03h", held[i]));
    end

    // writes that are ignored
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(RESULT_INDEX, random32());
    reg_write(RESULT_FIGURE_LO, random32());
    reg_write(RESULT_FIGURE_HI, random32());
    reg_write(FIGURE_HI, random32());
    reg_write(FIGURE_LO, random32());
    reg_write(CONTROL, 0);
    for (int i = 0; i < 8; i++) begin
      reg_check(unmapped[i], 0, "unmapped address");
      reg_write(unmapped[i], random32());
    end
    for (int i = 0; i < 6; i++)
      reg_check(held[i], masks[i], $sformatf("%03h after writes elsewhere", held[i]));
    status_check(0, "STATUS after writes to read-only registers");
    check_results("result registers after writes");
    reg_check(FIGURE_HI, 0, "FIGURE_HI after writes");
    reg_check(CONTROL, 0, "CONTROL reads 0");

    // address bits 1:0
    reg_write(CAND_START | 12'h1, 32'h1234);
    reg_check(CAND_START | 12'h3, 32'h1234, "CAND_START through address bits 1:0");
    configure(0, 1, 64, 1);

    // whole phase table
    load_table(TABLE_RANDOM);
    for (int k = 0; k < 2048; k++) begin
      reg_read(PHASE_DATA, data);
      if (data !== {16'h0, phase_table[k][15:0]})
        fail($sformatf("phase of bin %0d read %08h, written %04h", k, data, phase_table[k][15:0]));
    end
    reg_check(PHASE_INDEX, 0, "PHASE_INDEX after reading the table");

    // phase index rules
    value = random32();
    reg_write(PHASE_INDEX, 32'hFFFF_F800 | 2047);
    reg_check(PHASE_INDEX, 2047, "PHASE_INDEX");
    reg_write(PHASE_DATA, value);
    phase_table[2047] = value[15:0];
    reg_check(PHASE_INDEX, 0, "PHASE_INDEX after bin 2047");
    reg_write(PHASE_INDEX, 2047);
    reg_check(PHASE_DATA, {16'h0, value[15:0]}, "phase of bin 2047");
    reg_write(PHASE_INDEX, 1234);
    reg_check(PHASE_DATA, {16'h0, phase_table[1234][15:0]}, "phase of bin 1234");
    reg_check(PHASE_INDEX, 1235, "PHASE_INDEX after a read");

    // figure window
    configure(-1000, 333, 4, 1);
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    complete_run(1, "run for the figure window");
    reg_write(FIGURE_INDEX, 0);
    for (int n = 0; n < 64; n++) begin
      reg_read(FIGURE_LO, data);
      reg_read(FIGURE_HI, value);
      if (value[31:8] != 0)
        fail("FIGURE_HI bits 31:8 not 0");
      if (n < memory_count && {value[7:0], data} !== memory_figures[n][39:0])
        fail($sformatf("figure of candidate %0d is %0d, model %0d", n, {value[7:0], data}, memory_figures[n]));
    end
    reg_check(FIGURE_INDEX, 0, "FIGURE_INDEX after 64 reads");
    reg_write(FIGURE_INDEX, 32'hFFFF_FFC0 | 63);
    reg_check(FIGURE_INDEX, 63, "FIGURE_INDEX");
    reg_read(FIGURE_LO, data);
    reg_check(FIGURE_INDEX, 0, "FIGURE_INDEX after entry 63");
    read_figure(2, figure);
    if (figure !== memory_figures[2][39:0])
      fail("figure of candidate 2");
    reg_write(FIGURE_HI, random32());
    reg_write(FIGURE_LO, random32());
    reg_check(FIGURE_HI, {24'h0, memory_figures[2][39:32]}, "FIGURE_HI after writes to the window");
    reg_check(FIGURE_INDEX, 3, "FIGURE_INDEX after writes to the window");
    read_figure(3, figure);
    if (figure !== memory_figures[3][39:0])
      fail("figure of candidate 3 after writes to the window");

    // refusals while busy
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    reg_write(PHASE_INDEX, 77);
    reg_write(FIGURE_INDEX, 1);
    start_run();
    access_expect(1, PHASE_DATA, random32(), ACCESS_ERROR, "phase write while BUSY");
    access_expect(0, PHASE_DATA, 0, ACCESS_ERROR, "phase read while BUSY");
    access_expect(0, FIGURE_LO, 0, ACCESS_ERROR, "figure read while BUSY");
    access_expect(1, CONTROL, START_BIT, ACCESS_ERROR, "START while BUSY");
    status_check(BUSY_BIT, "STATUS while BUSY");
    reg_check(PHASE_INDEX, 77, "PHASE_INDEX after refused accesses");
    reg_check(FIGURE_INDEX, 1, "FIGURE_INDEX after a refused read");
    reg_check(FIGURE_HI, {24'h0, memory_figures[3][39:32]}, "FIGURE_HI after a refused read");
    reg_check(CAND_COUNT, 4, "CAND_COUNT while BUSY");
    finish_run(1, "run with refused accesses");

    // ABORT and START with ABORT
    pclk_align();
    access_expect(1, CONTROL, ABORT_BIT, ACCESS_OK, "ABORT when idle");
    status_check(DONE_BIT, "STATUS after ABORT when idle");
    access_expect(1, CONTROL, START_BIT | ABORT_BIT, ACCESS_OK, "START with ABORT when idle");
    wait_cycles(400);
    pclk_align();
    status_check(DONE_BIT, "STATUS after START with ABORT when idle");
    check_results("after ABORT when idle");

    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    start_run();
    wait_cycles(random_range(100, 1200));
    pclk_align();
    stop_pending = 1;
    access_expect(1, CONTROL, START_BIT | ABORT_BIT, ACCESS_OK, "START with ABORT while BUSY");
    disarm_run();
    status_check(0, "STATUS after START with ABORT while BUSY");
    wait_cycles(400);
    complete_run(1, "run after START with ABORT");
  endtask

  // refusals in every phase of a run
  task automatic test_busy();
    bit [31:0] data;
    bit [39:0] figure;
    bit [15:0] value;
    bit [15:0] ignored_hi;
    int outcome;
    int bin;
    int kind;
    int refused [5];
    bring_up();
    load_table(TABLE_RANDOM);
    configure(10, -3, 4, 1);
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    complete_run(1, "run before the refusals");

    read_figure(3, figure);
    if (figure !== memory_figures[3][39:0])
      fail("figure of candidate 3 before the refusals");
    ignored_hi = memory_figures[3][39:32];
    reg_write(FIGURE_INDEX, 2);
    bin = random_below(2048);
    reg_write(PHASE_INDEX, bin);

    configure(-6, 2, 3, 2);
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    queue_new_block(BLOCK_QUIET, 0, 4, 0);
    start_run();

    // configuration for the next start
    configure(40, 1, 2, 1);

    for (int i = 0; i < 5; i++)
      refused[i] = 0;
    while (run_open) begin
      kind = random_below(5);
      case (kind)
        0: apb_access(1, PHASE_DATA, random32(), data, outcome);
        1: apb_access(0, PHASE_DATA, 0, data, outcome);
        2: apb_access(0, FIGURE_LO, 0, data, outcome);
        3: apb_access(1, CONTROL, START_BIT, data, outcome);
        default: apb_access(0, STATUS, 0, data, outcome);
      endcase
      if (kind == 4) begin
        if (outcome != ACCESS_OK)
          fail("STATUS read refused during a run");
        else if (run_open && data !== BUSY_BIT)
          fail($sformatf("STATUS %08h during a run", data));
      end else if (outcome == ACCESS_ERROR) begin
        refused[kind]++;
      end else begin
        fail($sformatf("access of kind %0d begun during a run ended %s", kind, outcome_name(outcome)));
      end
    end
    note($sformatf("refused during the run: %0d phase writes, %0d phase reads, %0d figure reads, %0d starts",
                   refused[0], refused[1], refused[2], refused[3]));
    if (refused[0] == 0 || refused[1] == 0 || refused[2] == 0 || refused[3] == 0)
      fail("bench: some kind of access was never tried during the run");

    finish_run(0, "run with refusals in every phase");
    reg_check(PHASE_INDEX, bin, "PHASE_INDEX after the refused accesses");
    reg_check(FIGURE_INDEX, 2, "FIGURE_INDEX after the refused reads");
    reg_check(FIGURE_HI, {24'h0, ignored_hi}, "FIGURE_HI after the refused reads");
    check_figures("run with refusals in every phase");

    // retry after idle
    value = random32() [15:0];
    reg_write(PHASE_INDEX, bin);
    reg_write(PHASE_DATA, value);
    reg_check(PHASE_INDEX, (bin + 1) % 2048, "PHASE_INDEX after the retry");
    phase_table[bin] = value;
    reg_write(PHASE_INDEX, bin);
    reg_check(PHASE_DATA, value, "phase written by the retry");
    reg_write(FIGURE_INDEX, 2);
    reg_check(FIGURE_LO, memory_figures[2][31:0], "figure read after idle");

    queue_new_block(BLOCK_NOISE, 0, 1, 0);
    complete_run(1, "run with the configuration written while busy");
  endtask

  // abort followed at once by START
  task automatic abort_then_start(input longint target, input int lead, input string what);
    int outcome;
    start_run();
    while (!run_first_seen && run_open)
      @(posedge clk);
    wait_until_cycle(run_first_cycle + target - lead);
    pclk_align();
    abort_access(outcome);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("%s: ABORT ended %s", what, outcome_name(outcome)));
      return;
    end
    if (done_at_completion !== (est_cycle > run_first_cycle))
      fail($sformatf("%s: done %b when ABORT completed, run %s", what, done_at_completion,
                     est_cycle > run_first_cycle ? "ended" : "aborted"));
    start_run();
    finish_run(0, what);
  endtask

  task automatic test_abort();
    longint total;
    longint excess;
    longint sweep_start;
    int drain_min;
    int drain_max;
    int drain_mid;
    int lead;
    int outcome;
    longint targets [$];
    string names [$];
    int estimates_before;
    int ended_first;
    ended_first = 0;
    bring_up();
    load_table(TABLE_RANDOM);
    configure(-50, 17, 2, 1);
    flush_source();
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    start_run();
    finish_run(1, "timing run");
    total = est_cycle - run_first_cycle;
    excess = total - 256 - 1024 - 512;
    drain_min = excess > 56 ? int'((excess - 56 + 3) / 4) : 0;
    drain_max = excess / 4 > 40 ? 40 : int'(excess / 4);
    if (excess < 0 || excess > 4 * 40 + 56) begin
      note($sformatf("timing run took %0d cycles, outside the budget of the specification", total));
      drain_min = 0;
      drain_max = 40;
    end
    drain_mid = (drain_min + drain_max) / 2;
    sweep_start = 256 + 4 * (256 + drain_mid);
    note($sformatf("timing run: %0d cycles, pass drains of %0d to %0d cycles", total, drain_min, drain_max));

    pclk_align();
    abort_access(outcome);
    if (outcome != ACCESS_OK)
      fail("ABORT when idle");
    lead = $rtoi((PCLK_PERIOD * 1.5 + (last_waits + 1) * PCLK_PERIOD / 2.0) / clk_period);

    targets.push_back(40);
    names.push_back("capture");
    targets.push_back(200);
    names.push_back("capture");
    for (int p = 1; p <= 4; p++) begin
      targets.push_back(256 + (p - 1) * (256 + drain_mid) + 128);
      names.push_back($sformatf("pass %0d", p));
      for (longint c = 256 + p * 256 + (p - 1) * drain_min - 4; c <= 256 + p * (256 + drain_max) + 4; c += 8) begin
        targets.push_back(c);
        names.push_back($sformatf("pass %0d drain", p));
      end
    end
    targets.push_back(sweep_start + 100);
    names.push_back("sweep");
    targets.push_back(sweep_start + 253);
    names.push_back("sweep, candidate boundary");
    targets.push_back(sweep_start + 259);
    names.push_back("sweep, candidate boundary");
    for (longint c = total - 60; c <= total + 2; c += 8) begin
      targets.push_back(c);
      names.push_back("sweep drain");
    end

    // aborts around the end of the run
    for (longint c = total + 3; c <= total + 40; c += 6) begin
      targets.push_back(c);
      names.push_back("end of the run");
    end

    for (int i = 0; i < targets.size(); i++) begin
      estimates_before = est_count;
      flush_source();
      queue_new_block(BLOCK_NOISE, 0, 0, 0);
      queue_new_block(random_below(2) ? BLOCK_QUIET : BLOCK_NOISE, 0, random_range(0, 3), 0);
      abort_then_start(targets[i], lead, $sformatf("abort in %s at cycle %0d", names[i], targets[i]));
      ended_first += est_count - estimates_before - 1;
    end
    note($sformatf("%0d aborts, each followed at once by START; %0d runs ended before their abort arrived",
                   targets.size(), ended_first));

    // aborts in a stalled capture
    for (int i = 0; i < 2; i++) begin
      source_always_valid = 0;
      source_valid_percent = 50;
      queue_new_block(BLOCK_NOISE, 0, random_range(0, 6), 0);
      queue_new_block(BLOCK_NOISE, 0, random_range(0, 6), 0);
      start_run();
      while (!run_first_seen)
        @(posedge clk);
      wait_cycles(random_range(60, 400));
      pclk_align();
      abort_access(outcome);
      if (outcome != ACCESS_OK)
        fail("ABORT in a stalled capture");
      source_always_valid = random_below(2);
      start_run();
      finish_run(1, "run after an abort in a stalled capture");
    end
    source_always_valid = 1;
  endtask

  // resets
  localparam int CROSS_FIGURE = 0;
  localparam int CROSS_PHASE = 1;
  localparam int CROSS_START = 2;

  task automatic crossing_case(input int which, input int kind, input realtime offset, input string what);
    bit [31:0] data;
    bit [31:0] status;
    int outcome;
    bit done_before;
    int candidate;
    int bin;
    bit [15:0] value;
    bit [39:0] figure;
    pclk_align();
    done_before = done;
    candidate = 0;
    bin = 0;
    value = random32() [15:0];
    case (kind)
      CROSS_FIGURE: begin
        candidate = random_below(memory_count);
        reg_write(FIGURE_INDEX, candidate);
      end
      CROSS_PHASE: begin
        bin = random_below(2048);
        reg_write(PHASE_INDEX, bin);
      end
      default: begin
        if (config_count != 1 || config_blocks != 1)
          configure(random_range(-100, 100), random_range(-100, 100), 1, 1);
        queue_new_block(BLOCK_QUIET, 0, 0, 0);
      end
    endcase
    done_before = done;
    outcome = ACCESS_DROPPED;
    fork
      begin
        if (offset < 0)
          #(-offset);
        case (kind)
          CROSS_FIGURE: apb_access(0, FIGURE_LO, 0, data, outcome);
          CROSS_PHASE: apb_access(1, PHASE_DATA, {random32() [31:16], value}, data, outcome);
          default: start_access(outcome, 1);
        endcase
      end
      begin
        if (offset > 0)
          #offset;
        reset_pulse(which, RESET_LENGTH);
      end
    join
    settle_after_reset();
    if (kind == CROSS_START)
      wait_cycles(100);

    reg_read(STATUS, status);
    if (status[0] || status[2])
      fail($sformatf("%s: STATUS %08h after the reset", what, status));
    if ((which & APB) && status[1])
      fail($sformatf("%s: DONE set after prst_n", what));
    if (which == CORE && status[1] != done_before && !(kind == CROSS_START && !status[1]))
      fail($sformatf("%s: DONE changed from %b by rst_n", what, done_before));
    if (done_at_completion !== status[1])
      fail($sformatf("%s: done port differs from STATUS.DONE", what));
    check_results(what);

    case (kind)
      CROSS_FIGURE: begin
        if (outcome == ACCESS_OK && data !== memory_figures[candidate][31:0])
          fail($sformatf("%s: figure read returned %08h, model %08h", what, data, memory_figures[candidate][31:0]));
        reg_check(FIGURE_INDEX, (which & APB) ? 0 : outcome == ACCESS_OK ? (candidate + 1) % 64 : candidate,
                  {what, ": FIGURE_INDEX"});
        read_figure(candidate, figure);
        if (figure !== memory_figures[candidate][39:0])
          fail($sformatf("%s: figure of candidate %0d read %0d after the reset, model %0d", what, candidate, figure,
                         memory_figures[candidate]));
      end
      CROSS_PHASE: begin
        reg_check(PHASE_INDEX, (which & APB) ? 0 : outcome == ACCESS_OK ? (bin + 1) % 2048 : bin,
                  {what, ": PHASE_INDEX"});
        if (outcome != ACCESS_OK) begin
          reg_write(PHASE_INDEX, bin);
          reg_write(PHASE_DATA, value);
        end
        phase_table[bin] = value;
        reg_write(PHASE_INDEX, bin);
        reg_check(PHASE_DATA, value, {what, ": phase after the reset"});
      end
      default: ;
    endcase
  endtask

  task automatic done_case(input int which, input realtime offset, input string what);
    bit [31:0] status;
    bit seen;
    bit [39:0] figure;
    queue_new_block(BLOCK_QUIET, 0, 0, 0);
    configure(random_range(1, 30000) * (random32() [0] ? 1 : -1), random_range(-100, 100), 1, 1);
    start_run();
    wait_estimate(run_limit(), seen);
    #offset;
    reset_pulse(which, RESET_LENGTH);
    settle_after_reset();
    reg_read(STATUS, status);
    if (status[0] || status[2] || ((which & APB) && status[1]))
      fail($sformatf("%s: STATUS %08h after the reset", what, status));
    if (done_at_completion !== status[1])
      fail($sformatf("%s: done port differs from STATUS.DONE", what));
    check_results(what);
    read_figure(0, figure);
    if (figure !== memory_figures[0][39:0])
      fail($sformatf("%s: figure %0d after the reset, model %0d", what, figure, memory_figures[0]));
  endtask

  task automatic midrun_case(input int which, input int target, input bit stall, input string what);
    int bin;
    bit [15:0] value;
    if (config_count != 2 || config_blocks != 1)
      configure(random_range(-300, 300), random_range(-300, 300), 2, 1);
    source_always_valid = !stall;
    source_valid_percent = 50;
    queue_new_block(BLOCK_NOISE, 0, random_range(0, 4), 0);
    start_run();
    while (!run_first_seen && run_open)
      @(posedge clk);
    wait_until_cycle(run_first_cycle + target);
    reset_pulse(which, RESET_LENGTH);
    source_always_valid = 1;
    settle_after_reset();
    status_check(0, {what, ": STATUS after the reset"});

    // new phases for the next run
    for (int i = 0; i < 8; i++) begin
      bin = random_below(2048);
      value = random32() [15:0];
      reg_write(PHASE_INDEX, bin);
      reg_write(PHASE_DATA, value);
      phase_table[bin] = value;
    end
    configure(random_range(-300, 300), random_range(-300, 300), 2, 1);
    queue_new_block(BLOCK_NOISE, 0, random_range(0, 4), 0);
    complete_run(1, {what, ", next run"});
  endtask

  task automatic held_core_reset(input string what);
    int bin;
    bit done_before;
    bit [15:0] value;
    pclk_align();
    bin = random_below(2048);
    value = random32() [15:0];
    reg_write(PHASE_INDEX, bin);
    reg_write(FIGURE_INDEX, 1);
    done_before = done;
    reset_assert(CORE);
    repeat (20) @(posedge pclk);
    #PCLK_DRIVE;
    status_check((done_before ? DONE_BIT : 0) | CORE_RESET_BIT, {what, ": STATUS in reset"});
    access_expect(1, PHASE_DATA, value, ACCESS_ERROR, {what, ": phase write in reset"});
    access_expect(0, PHASE_DATA, 0, ACCESS_ERROR, {what, ": phase read in reset"});
    access_expect(0, FIGURE_LO, 0, ACCESS_ERROR, {what, ": figure read in reset"});
    access_expect(1, CONTROL, START_BIT, ACCESS_ERROR, {what, ": START in reset"});
    access_expect(1, CONTROL, ABORT_BIT, ACCESS_ERROR, {what, ": ABORT in reset"});
    reg_check(PHASE_INDEX, bin, {what, ": PHASE_INDEX after refusals"});
    reg_check(FIGURE_INDEX, 1, {what, ": FIGURE_INDEX after a refusal"});
    reg_write(CAND_STEP, 5);
    config_step = 5;
    reset_release(CORE);
    settle_after_reset();
    status_check(done_before ? DONE_BIT : 0, {what, ": STATUS after the reset"});
    reg_write(PHASE_DATA, value);
    phase_table[bin] = value;
    reg_check(PHASE_INDEX, (bin + 1) % 2048, {what, ": PHASE_INDEX after the retry"});
    reg_write(PHASE_INDEX, bin);
    reg_check(PHASE_DATA, value, {what, ": phase written by the retry"});
    reg_write(FIGURE_INDEX, 1);
    reg_check(FIGURE_LO, memory_figures[1][31:0], {what, ": figure read after the reset"});
  endtask

  // access held during prst_n
  task automatic held_apb_reset(input int which);
    pclk_align();
    reset_assert(which);
    repeat (RESET_SETTLE) @(posedge pclk);
    #PCLK_DRIVE;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = CAND_COUNT;
    apb_penable = 0;
    @(posedge pclk);
    #PCLK_DRIVE;
    apb_penable = 1;
    repeat (6) @(posedge pclk);
    #PCLK_DRIVE;
    apb_idle();
    #(RESET_LENGTH / 2);
    reset_release(which);
    settle_after_reset();
  endtask

  task automatic first_access(input int which, input string what);
    bit [31:0] data;
    int outcome;
    int tries;
    bit [15:0] value;

    // local register
    pclk_align();
    #((random32() % 3000) / 1000.0);
    reset_pulse(which, RESET_LENGTH);
    value = random32() [15:0];
    local_wait_limit = (which & APB) ? 2 : 0;
    apb_access(1, CAND_START, value, data, outcome);
    local_wait_limit = 0;
    if (outcome != ACCESS_OK)
      fail($sformatf("%s: first write after the reset ended %s", what, outcome_name(outcome)));
    config_start = value;
    reg_check(CAND_START, value, {what, ": CAND_START written in the first cycle"});
    pclk_align();
    #((random32() % 3000) / 1000.0);
    reset_pulse(which, RESET_LENGTH);
    local_wait_limit = (which & APB) ? 2 : 0;
    apb_access(0, CAND_COUNT, 0, data, outcome);
    local_wait_limit = 0;
    if (outcome != ACCESS_OK || data !== {25'h0, config_count})
      fail($sformatf("%s: first read after the reset ended %s with %08h", what, outcome_name(outcome), data));

    // phase write
    settle_after_reset();
    reg_write(PHASE_INDEX, 5);
    #((random32() % 3000) / 1000.0);
    reset_pulse(which, RESET_LENGTH);
    value = random32() [15:0];
    tries = 0;
    do begin
      apb_access(1, PHASE_DATA, value, data, outcome);
      tries++;
    end while (outcome == ACCESS_ERROR && (which & CORE) && tries < 20);
    if (outcome != ACCESS_OK)
      fail($sformatf("%s: first phase write after the reset ended %s", what, outcome_name(outcome)));
    if (tries > 1)
      note($sformatf("%s: first phase write refused %0d times while the clk domain left reset", what, tries - 1));
    phase_table[(which & APB) ? 0 : 5] = value;
    reg_check(PHASE_INDEX, (which & APB) ? 1 : 6, {what, ": PHASE_INDEX after the first phase write"});

    // START, after prst_n with the reset configuration
    settle_after_reset();
    if (!(which & APB))
      configure(random_range(-500, 500), 3, 1, 1);
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    #((random32() % 3000) / 1000.0);
    reset_pulse(which, RESET_LENGTH);
    tries = 0;
    do begin
      start_access(outcome, 1);
      tries++;
      if (outcome != ACCESS_OK)
        disarm_run();
    end while (outcome == ACCESS_ERROR && (which & CORE) && tries < 20);
    if (outcome != ACCESS_OK) begin
      fail($sformatf("%s: first START after the reset ended %s", what, outcome_name(outcome)));
    end else if (which & APB) begin
      while (!run_first_seen && run_open)
        @(posedge clk);
      wait_cycles(random_range(10, 200));
      pclk_align();
      abort_access(outcome);
      if (outcome != ACCESS_OK)
        fail($sformatf("%s: ABORT of the run started in the first cycle ended %s", what, outcome_name(outcome)));
    end else begin
      finish_run(1, {what, ": run started in the first cycle"});
    end
  endtask

  task automatic test_reset(input int which);
    string name;
    int waits_figure;
    int waits_phase;
    int waits_start;
    int outcome;
    realtime window;
    bit [31:0] data;
    name = which == CORE ? "rst_n" : which == APB ? "prst_n" : "both resets";
    bring_up();
    load_table(TABLE_RANDOM);
    configure(-2, 3, 3, 1);
    queue_new_block(BLOCK_NOISE, 0, 0, 0);
    complete_run(1, "run before the resets");

    reg_write(FIGURE_INDEX, 0);
    reg_read(FIGURE_LO, data);
    waits_figure = last_waits;
    reg_write(PHASE_INDEX, 0);
    reg_write(PHASE_DATA, phase_table[0]);
    waits_phase = last_waits;

    // figure reads and phase writes
    window = (waits_figure + 8) * PCLK_PERIOD;
    for (realtime offset = -6.0; offset <= window; offset += 1.9)
      crossing_case(which, CROSS_FIGURE, offset, $sformatf("%s %0.1f ns into a figure read", name, offset));
    window = (waits_phase + 8) * PCLK_PERIOD;
    for (realtime offset = -6.0; offset <= window; offset += 1.9)
      crossing_case(which, CROSS_PHASE, offset, $sformatf("%s %0.1f ns into a phase write", name, offset));

    // starts
    configure(0, 1, 1, 1);
    queue_new_block(BLOCK_QUIET, 0, 0, 0);
    pclk_align();
    start_access(outcome, 1);
    waits_start = last_waits;
    if (outcome != ACCESS_OK)
      fail("START for the latency");
    abort_access(outcome);
    if (outcome != ACCESS_OK)
      fail("ABORT after the latency START");
    window = (waits_start + 8) * PCLK_PERIOD;
    for (realtime offset = -6.0; offset <= window; offset += 1.9)
      crossing_case(which, CROSS_START, offset, $sformatf("%s %0.1f ns into a START", name, offset));
    note($sformatf("crossings took %0d, %0d and %0d wait cycles for a figure read, a phase write and a START",
                   waits_figure, waits_phase, waits_start));

    // end of a run
    for (realtime offset = 0.0; offset <= 12 * PCLK_PERIOD; offset += 2.3)
      done_case(which, offset, $sformatf("%s %0.1f ns after est_valid", name, offset));

    // mid-run
    midrun_case(which, 120, 1, {name, " in a stalled capture"});
    midrun_case(which, 700, 0, {name, " in a pass"});
    midrun_case(which, 1600, 0, {name, " in the sweep"});

    if (which == CORE)
      held_core_reset("rst_n held");
    if (which & APB)
      held_apb_reset(which);

    first_access(which, {"first access after ", name});

    configure(-1234, 99, 5, 2);
    queue_new_block(BLOCK_NOISE, 0, random_range(0, 9), 0);
    queue_new_block(BLOCK_QUIET, 0, random_range(0, 9), 0);
    complete_run(1, "last run");
  endtask

  // saturated tone bins in the model
  bit clip_busy = 0;
  bit clip_request = 0;
  int clipped = 0;

  always @(clip_request) if (clip_busy) begin : clip_counter
    vector_t xi;
    vector_t xq;
    vector_t spectrum_i;
    vector_t spectrum_q;
    int yi;
    int yq;
    format_block(block_i, block_q, xi, xq);
    fft(xi, xq, spectrum_i, spectrum_q);
    for (int d = 0; d < 64; d++) begin
      rotate(spectrum_i[position_of_bin(512)], spectrum_q[position_of_bin(512)], (d * 1024) & 65535, yi, yq);
      clipped += (yi == 2047 || yi == -2048 || yq == 2047 || yq == -2048) ? 1 : 0;
      rotate(spectrum_i[position_of_bin(1536)], spectrum_q[position_of_bin(1536)], (d * 3072) & 65535, yi, yq);
      clipped += (yi == 2047 || yi == -2048 || yq == 2047 || yq == -2048) ? 1 : 0;
    end
    clip_busy = 0;
  end

  // full-scale tones
  task automatic test_tone();
    bring_up();
    load_table(TABLE_TONE);
    configure(0, 1, 64, 2);
    flush_source();
    for (int b = 0; b < 2; b++) begin
      if (b == 0)
        make_tones(440, 440, 71, -71);
      else
        make_tones(60, -60, 450, 450);
      clip_busy = 1;
      clip_request = !clip_request;
      wait (!clip_busy);
      queue_block(0, 0);
    end
    note($sformatf("tones: %0d of 256 rotated tone bins saturate in the model", clipped));
    if (clipped == 0)
      fail("bench: the tones do not reach the saturation of the rotated bins");
    complete_run(1, "tones at bins 512 and 1536");
  endtask

  // impulses and odd-digit tones
  task automatic test_impulse();
    int position;
    int frequencies [4];
    frequencies = '{345, 719, 491, 637};
    bring_up();
    load_table(TABLE_RANDOM);
    configure(-9, 4, 2, 4);
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 4; b++) begin
        new_block(BLOCK_IMPULSE, 0);
        position = 4 * r + b;
        position = (position << 8) | (position << 5) | (position << 2) | (position & 3);
        if (b % 2 == 0)
          block_i[position] = 511;
        else
          block_q[position] = -512;
        if (b == 3)
          block_i[position] = -512;
        queue_block(random_range(0, 3), 0);
      end
      complete_run(1, $sformatf("impulses on inputs %0d to %0d", 4 * r, 4 * r + 3));
    end
    for (int b = 0; b < 4; b++)
      queue_new_block(BLOCK_DIGIT_TONES, frequencies[b], random_range(0, 3), 0);
    complete_run(1, "tones with odd digits");
  endtask

  // run selection and watchdog
  initial begin
    fourier_points = 2048;
    checks_on = 0;
    clk_cycle = 0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    tu_edges = 0;
    source_position = 0;
    source_always_valid = 1;
    source_valid_percent = 100;
    capture_state = CAPTURE_IDLE;
    blocks_pending = 0;
    run_open = 0;
    stop_pending = 0;
    run_first_seen = 0;
    est_count = 0;
    est_valid_previous = 0;
    done_credit = 0;
    done_previous = 0;
    start_pending = 0;
    start_window_end = 0;
    done_at_completion = 0;
    held_index = 0;
    held_figure = 0;
    last_est_index = 0;
    last_est_figure = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    prst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_side_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.741;
    test_random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    drive_random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 29) ^ 64'(seed);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
      void'(drive_random32());
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
    clocks_ready = 1;
    case (test_name)
      "workload": test_number = 1;
      "blocks": test_number = 2;
      "config": test_number = 3;
      "apb": test_number = 4;
      "busy": test_number = 5;
      "abort": test_number = 6;
      "reset_core": test_number = 7;
      "reset_apb": test_number = 8;
      "reset_both": test_number = 9;
      "tone": test_number = 10;
      "impulse": test_number = 11;
      default: fail({"unknown test ", test_name});
    endcase
    wait (test_ended);
    repeat (20) @(posedge pclk);
    if (enables_bound) begin
      note($sformatf("memory enables: %0d edges judged, %0d accesses as scheduled", edges_judged, accesses_matched));
      if (edges_judged == 0)
        fail("memory enables were never judged");
    end else begin
      note("memory enables: not judged, since no monitor is bound");
    end
    finish_bench();
  end

  // one process for each test keeps the simulator's generated functions small

  initial begin
    wait (test_number == 1);
    test_workload();
    test_ended = 1;
  end

  initial begin
    wait (test_number == 2);
    test_blocks();
    test_ended = 1;
  end

  initial begin
    wait (test_number == 3);
    test_config();
    test_ended = 1;
  end

  initial begin
    wait (test_number == 4);
    test_apb();
    test_ended = 1;
  end

  initial begin
    wait (test_number == 5);
    test_busy();
    test_ended = 1;
  end

  initial begin
    wait (test_number == 6);
    test_abort();
    test_ended = 1;
  end

  initial begin
    wait (test_number >= 7 && test_number <= 9);
    test_reset(test_number == 7 ? CORE : test_number == 8 ? APB : BOTH);
    test_ended = 1;
  end

  initial begin
    wait (test_number == 10);
    test_tone();
    test_ended = 1;
  end

  initial begin
    wait (test_number == 11);
    test_impulse();
    test_ended = 1;
  end

  initial begin
    #2_000_000;
    fail("watchdog: the run took more than 2 ms of simulated time");
    finish_bench();
  end

endmodule
