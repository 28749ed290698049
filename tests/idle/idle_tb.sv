`timescale 1ns/1ps

module idle_tb;

  localparam realtime PCLK_HALF = 2.0;
  localparam realtime PCLK_OFFSET = 1.3;
  localparam realtime RESET_NS = 40.0;
  localparam int ACCESS_TIMEOUT = 64;

  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] CAND_START = 12'h008;
  localparam [11:0] CAND_STEP = 12'h00C;
  localparam [11:0] CAND_COUNT = 12'h010;
  localparam [11:0] BLOCK_COUNT = 12'h014;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire done;
  wire [511:0] tu_out_data;
  wire tu_out_valid;
  wire smp_ready;
  wire est_valid;
  wire [15:0] est_index;
  wire [39:0] est_figure;
  wire [15:0] scan_out;

  pochard_cde dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .prst_n       (prst_n),
    .tu_in_data   (512'd0),
    .tu_in_valid  (1'b0),
    .tu_out_data  (tu_out_data),
    .tu_out_valid (tu_out_valid),
    .smp_data     (160'd0),
    .smp_first    (1'b0),
    .smp_valid    (1'b0),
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
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // window and clk period, in ps
  int period_ps = 741;
  int start_cycle = 512;
  int window_cycles = 2000;
  longint window_start;
  longint window_end;

  // clk falls at every multiple of the period
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #PCLK_OFFSET;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF pclk = 1'b0;
      #PCLK_HALF;
    end
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, bit good, string detail = "");
    if (good) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s%s", name, detail == "" ? "" : {": ", detail});
    end
  endfunction

  // APB, driven at the falling pclk edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit good);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    good = apb_pready === 1'b1 && apb_pslverr === 1'b0;
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit good;
    apb_access(1, address, data, read_data, good);
    check($sformatf("write 0x%03h with 0x%08h", address, data), good);
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit good;
    apb_access(0, address, '0, read_data, good);
    check($sformatf("read 0x%03h as 0x%08h", address, expected), good && read_data === expected,
          $sformatf("read 0x%08h", read_data));
  endtask

  // outputs of an idle block, sampled at every falling clk edge of the window
  bit in_window = 0;
  int samples = 0;
  int busy_samples = 0;

  always @(negedge clk) begin
    if (in_window) begin
      samples++;
      if (smp_ready !== 1'b0 || est_valid !== 1'b0 || tu_out_valid !== 1'b0 || done !== 1'b0)
        busy_samples++;
    end
  end

  initial begin
    void'($value$plusargs("start_cycle=%d", start_cycle));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    window_start = longint'(start_cycle) * period_ps + period_ps / 4;
    window_end = window_start + longint'(window_cycles) * period_ps;

    // bring-up, both resets together
    #RESET_NS;
    rst_n = 1'b1;
    prst_n = 1'b1;
    repeat (8) @(negedge pclk);
    apb_read(STATUS, 32'd0);

    // a configuration, written and read back, with no start
    apb_write(CAND_START, 32'h0000_FFE0);
    apb_write(CAND_STEP, 32'd1);
    apb_write(CAND_COUNT, 32'd64);
    apb_write(BLOCK_COUNT, 32'd1);
    apb_read(CAND_START, 32'h0000_FFE0);
    apb_read(CAND_COUNT, 32'd64);
    apb_read(STATUS, 32'd0);
    check("configuration ends before the window", $realtime * 1000.0 < window_start,
          $sformatf("at %0.3f ns", $realtime));

    // the idle window, with both clocks running and every input still
    #((window_start * 1ps) - $realtime);
    in_window = 1;
    $display("idle window from %0.3f ns to %0.3f ns, %0d clk cycles of %0d ps", window_start / 1000.0,
             window_end / 1000.0, window_cycles, period_ps);
    #((window_end - window_start) * 1ps);
    in_window = 0;
    check($sformatf("outputs idle at %0d clk edges", samples), samples == window_cycles && busy_samples == 0,
          $sformatf("%0d samples, %0d not idle", samples, busy_samples));

    if (failed > 0) $error("%0d checks failed", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
