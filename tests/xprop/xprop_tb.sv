`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_LOW = 0.370;
  localparam realtime CLK_HIGH = 0.371;
  localparam realtime PCLK_HALF = 2.0;
  localparam realtime PCLK_OFFSET = 1.3;
  localparam realtime RESET_NS = 32.0;
  localparam int IDLE_CYCLES = 20;
  localparam int ACCESS_TIMEOUT = 400;

  localparam [11:0] CONTROL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] CAND_START = 12'h008;
  localparam [11:0] BLOCK_COUNT = 12'h014;
  localparam [11:0] RESULT_INDEX = 12'h018;
  localparam [11:0] PHASE_INDEX = 12'h024;
  localparam [11:0] PHASE_DATA = 12'h028;
  localparam [11:0] FIGURE_INDEX = 12'h02C;
  localparam [11:0] FIGURE_LO = 12'h030;
  localparam [11:0] UNUSED = 12'h0F0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic [511:0] tu_in_data = 'x;
  logic tu_in_valid = 1'b0;
  wire [511:0] tu_out_data;
  wire tu_out_valid;
  logic [159:0] smp_data = 'x;
  logic smp_first = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  wire est_valid;
  wire [15:0] est_index;
  wire [39:0] est_figure;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire done;
  wire [15:0] scan_out;

  pochard_cde dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .prst_n       (prst_n),
    .tu_in_data   (tu_in_data),
    .tu_in_valid  (tu_in_valid),
    .tu_out_data  (tu_out_data),
    .tu_out_valid (tu_out_valid),
    .smp_data     (smp_data),
    .smp_first    (smp_first),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_figure   (est_figure),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .done         (done),
    .scan_en      (1'b0),
    .scan_in      (16'hxxxx),
    .scan_out     (scan_out)
  );

  // clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #PCLK_OFFSET;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF pclk = 1'b0;
      #PCLK_HALF;
    end
  end

  // the through bus carries known valids and unknown data
  always @(negedge clk) begin
    tu_in_valid <= $urandom_range(1);
  end

  // samples of each signal, gathered by phase
  string phase = "both resets, in reset";
  string phases [$];
  string keys [$];
  string key_phase [string];
  string key_signal [string];
  int samples [string];
  int misses [string];
  bit clk_armed = 0;
  bit pclk_armed = 0;
  bit bus_armed = 0;
  bit netlist = 0;

  function automatic void record(string signal, bit good);
    string key = {phase, "/", signal};
    if (!samples.exists(key)) begin
      if (!(phase inside {phases})) phases.push_back(phase);
      keys.push_back(key);
      key_phase[key] = phase;
      key_signal[key] = signal;
      samples[key] = 0;
      misses[key] = 0;
    end
    samples[key]++;
    if (!good) misses[key]++;
  endfunction

  always @(posedge clk) begin
    bus_armed <= 1'b1;
  end

  always @(negedge clk) begin
    if (bus_armed) record("tu_out_valid known", !$isunknown(tu_out_valid));
    if (clk_armed) begin
      record("smp_ready known", !$isunknown(smp_ready));
      record("est_valid known", !$isunknown(est_valid));
      record("est_index and est_figure at 0", est_index === 16'd0 && est_figure === 40'd0);
      // in the netlist scan_out is the last flop of each chain, which may be a flop without reset
      if (!netlist) record("scan_out known", !$isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (pclk_armed) begin
      record("apb_pready known", !$isunknown(apb_pready));
      record("apb_pslverr known", !$isunknown(apb_pslverr));
      record("done known", !$isunknown(done));
    end
  end

  // APB, driven between the pclk edges
  function automatic string name_of(logic [11:0] address);
    case (address)
      CONTROL: return "CONTROL";
      STATUS: return "STATUS";
      CAND_START: return "CAND_START";
      BLOCK_COUNT: return "BLOCK_COUNT";
      RESULT_INDEX: return "RESULT_INDEX";
      PHASE_INDEX: return "PHASE_INDEX";
      PHASE_DATA: return "PHASE_DATA";
      FIGURE_INDEX: return "FIGURE_INDEX";
      FIGURE_LO: return "FIGURE_LO";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    record($sformatf("%s %s completed", name_of(address), write ? "write" : "read"), apb_pready === 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refused = 0);
    logic [31:0] read_data;
    logic error;
    apb_access(1, address, data, read_data, error);
    record($sformatf("%s write %s", name_of(address), refused ? "refused" : "accepted"), error === refused);
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;
    apb_access(0, address, 'x, read_data, error);
    record($sformatf("%s read accepted", name_of(address)), error === 1'b0);
  endtask

  task automatic idle(string name);
    phase = name;
    repeat (IDLE_CYCLES) @(negedge pclk);
  endtask

  // a short sequence of local and remote accesses, with a refused start and an aborted run
  task automatic accesses(string name);
    phase = name;
    apb_read(STATUS);
    apb_write(CAND_START, 32'd5);
    apb_read(CAND_START);
    apb_write(PHASE_INDEX, 32'd3);
    apb_write(PHASE_DATA, 32'h1234);
    apb_write(PHASE_INDEX, 32'd3);
    apb_read(PHASE_DATA);
    apb_write(FIGURE_INDEX, 32'd0);
    apb_read(FIGURE_LO);
    apb_read(UNUSED);
    apb_write(BLOCK_COUNT, 32'd0);
    apb_write(CONTROL, 32'd1, 1);
    apb_write(BLOCK_COUNT, 32'd1);
    apb_write(CONTROL, 32'd1);
    repeat (8) @(negedge pclk);
    record("smp_ready high in the run", smp_ready === 1'b1);
    apb_write(CONTROL, 32'd2);
    record("smp_ready low after ABORT", smp_ready === 1'b0);
    apb_read(STATUS);
    apb_read(RESULT_INDEX);
    repeat (IDLE_CYCLES) @(negedge pclk);
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    netlist = $test$plusargs("netlist");

    // both resets from the start, with everything unknown
    #RESET_NS;
    rst_n = 1'b1;
    prst_n = 1'b1;
    clk_armed = 1;
    pclk_armed = 1;
    idle("both resets released, idle");
    accesses("both resets released, APB");

    // rst_n alone, with the pclk domain running
    phase = "rst_n alone, in reset";
    rst_n = 1'b0;
    clk_armed = 0;
    #RESET_NS;
    rst_n = 1'b1;
    clk_armed = 1;
    idle("rst_n alone released, idle");
    accesses("rst_n alone released, APB");

    // prst_n alone, with the clk domain running
    phase = "prst_n alone, in reset";
    prst_n = 1'b0;
    pclk_armed = 0;
    #RESET_NS;
    prst_n = 1'b1;
    pclk_armed = 1;
    idle("prst_n alone released, idle");
    accesses("prst_n alone released, APB");

    foreach (phases[p]) begin
      automatic string problems = "";
      automatic int items = 0;
      automatic int total = 0;
      foreach (keys[k]) begin
        if (key_phase[keys[k]] != phases[p]) continue;
        items++;
        total += samples[keys[k]];
        if (misses[keys[k]] > 0) begin
          problems = {problems, $sformatf(", %s (missed in %0d of %0d samples)", key_signal[keys[k]], misses[keys[k]],
                                          samples[keys[k]])};
        end
      end
      if (problems == "") begin
        passed++;
        $display("pass  %s: %0d items sampled %0d times", phases[p], items, total);
      end else begin
        failed++;
        $display("FAIL  %s: %s", phases[p], problems.substr(2, problems.len() - 1));
      end
    end
    if (failed > 0) $error("%0d checks failed", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
