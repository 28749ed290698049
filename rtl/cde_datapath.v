module cde_datapath (
  input          clk,
  input          rst,
  input          scan_en,
  input  [159:0] smp_data,
  input          smp_valid,
  input          smp_first,
  output         smp_ready,
  input          op_start,
  input  [2:0]   op_kind,
  input          abort,
  input  [6:0]   sweep_count,
  input  [15:0]  sweep_start,
  input  [15:0]  sweep_step,
  output         op_done,
  input          pa_req,
  input          pa_write,
  input  [10:0]  pa_bin,
  input  [15:0]  pa_wdata,
  output         pa_done,
  output [15:0]  pa_rdata,
  output         tw_valid,
  output [15:0]  tw_a,
  output [127:0] tw_b,
  input  [95:0]  ph_cos,
  input  [95:0]  ph_sin,
  input  [7:0]   ph_zero,
  output         sw_valid,
  output         sw_last,
  output [191:0] sw_data
);

  wire         beat_valid;
  wire [7:0]   beat_index;
  wire [255:0] beat_words;

  wire         pass_done;
  wire         radix4;
  wire         sweep;

  wire [7:0]   spectrum_enable;
  wire [7:0]   spectrum_write;
  wire [63:0]  spectrum_address;
  wire [255:0] spectrum_write_data;
  wire [511:0] spectrum_read_data;
  wire [3:0]   phase_enable;
  wire [3:0]   phase_write;
  wire [31:0]  phase_address;
  wire [127:0] phase_write_data;
  wire [127:0] phase_read_data;

  wire         in_valid;
  wire         in_last;
  wire         in_final;
  wire [255:0] in_data;
  wire         butterfly_valid;
  wire [255:0] butterfly_data;
  wire         result_valid;
  wire [255:0] result_data;

  cde_capture u_capture (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .abort      (abort),
    .start      (op_start & (op_kind == 3'd0)),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_ready  (smp_ready),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_words (beat_words)
  );

  cde_bank_ctrl u_bank_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .abort               (abort),
    .op_start            (op_start),
    .op_kind             (op_kind),
    .sweep_count         (sweep_count),
    .sweep_start         (sweep_start),
    .sweep_step          (sweep_step),
    .done                (pass_done),
    .radix4              (radix4),
    .sweep               (sweep),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_words          (beat_words),
    .pa_req              (pa_req),
    .pa_write            (pa_write),
    .pa_bin              (pa_bin),
    .pa_wdata            (pa_wdata),
    .pa_done             (pa_done),
    .pa_rdata            (pa_rdata),
    .spectrum_enable     (spectrum_enable),
    .spectrum_write      (spectrum_write),
    .spectrum_address    (spectrum_address),
    .spectrum_write_data (spectrum_write_data),
    .spectrum_read_data  (spectrum_read_data),
    .phase_enable        (phase_enable),
    .phase_write         (phase_write),
    .phase_address       (phase_address),
    .phase_write_data    (phase_write_data),
    .phase_read_data     (phase_read_data),
    .in_valid            (in_valid),
    .in_last             (in_last),
    .in_final            (in_final),
    .in_data             (in_data),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .tw_valid            (tw_valid),
    .tw_a                (tw_a),
    .tw_b                (tw_b)
  );

  // spectrum sets S0 (banks 0 to 3) and S1 (banks 4 to 7)
  cde_sram_256x64 u_spectrum_bank0 (
    .clk        (clk),
    .enable     (spectrum_enable[0]),
    .write      (spectrum_write[0]),
    .address    (spectrum_address[7:0]),
    .write_data (spectrum_write_data[63:0]),
    .read_data  (spectrum_read_data[63:0])
  );

  cde_sram_256x64 u_spectrum_bank1 (
    .clk        (clk),
    .enable     (spectrum_enable[1]),
    .write      (spectrum_write[1]),
    .address    (spectrum_address[15:8]),
    .write_data (spectrum_write_data[127:64]),
    .read_data  (spectrum_read_data[127:64])
  );

  cde_sram_256x64 u_spectrum_bank2 (
    .clk        (clk),
    .enable     (spectrum_enable[2]),
    .write      (spectrum_write[2]),
    .address    (spectrum_address[23:16]),
    .write_data (spectrum_write_data[191:128]),
    .read_data  (spectrum_read_data[191:128])
  );

  cde_sram_256x64 u_spectrum_bank3 (
    .clk        (clk),
    .enable     (spectrum_enable[3]),
    .write      (spectrum_write[3]),
    .address    (spectrum_address[31:24]),
    .write_data (spectrum_write_data[255:192]),
    .read_data  (spectrum_read_data[255:192])
  );

  cde_sram_256x64 u_spectrum_bank4 (
    .clk        (clk),
    .enable     (spectrum_enable[4]),
    .write      (spectrum_write[4]),
    .address    (spectrum_address[39:32]),
    .write_data (spectrum_write_data[63:0]),
    .read_data  (spectrum_read_data[319:256])
  );

  cde_sram_256x64 u_spectrum_bank5 (
    .clk        (clk),
    .enable     (spectrum_enable[5]),
    .write      (spectrum_write[5]),
    .address    (spectrum_address[47:40]),
    .write_data (spectrum_write_data[127:64]),
    .read_data  (spectrum_read_data[383:320])
  );

  cde_sram_256x64 u_spectrum_bank6 (
    .clk        (clk),
    .enable     (spectrum_enable[6]),
    .write      (spectrum_write[6]),
    .address    (spectrum_address[55:48]),
    .write_data (spectrum_write_data[191:128]),
    .read_data  (spectrum_read_data[447:384])
  );

  cde_sram_256x64 u_spectrum_bank7 (
    .clk        (clk),
    .enable     (spectrum_enable[7]),
    .write      (spectrum_write[7]),
    .address    (spectrum_address[63:56]),
    .write_data (spectrum_write_data[255:192]),
    .read_data  (spectrum_read_data[511:448])
  );

  // unit phases, mapped like S0
  cde_sram_256x32 u_phase_bank0 (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .write      (phase_write[0]),
    .address    (phase_address[7:0]),
    .write_data (phase_write_data[31:0]),
    .read_data  (phase_read_data[31:0])
  );

  cde_sram_256x32 u_phase_bank1 (
    .clk        (clk),
    .enable     (phase_enable[1]),
    .write      (phase_write[1]),
    .address    (phase_address[15:8]),
    .write_data (phase_write_data[63:32]),
    .read_data  (phase_read_data[63:32])
  );

  cde_sram_256x32 u_phase_bank2 (
    .clk        (clk),
    .enable     (phase_enable[2]),
    .write      (phase_write[2]),
    .address    (phase_address[23:16]),
    .write_data (phase_write_data[95:64]),
    .read_data  (phase_read_data[95:64])
  );

  cde_sram_256x32 u_phase_bank3 (
    .clk        (clk),
    .enable     (phase_enable[3]),
    .write      (phase_write[3]),
    .address    (phase_address[31:24]),
    .write_data (phase_write_data[127:96]),
    .read_data  (phase_read_data[127:96])
  );

  cde_butterfly u_butterfly (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .abort        (abort),
    .radix4       (radix4),
    .pass_through (sweep),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (butterfly_valid),
    .out_data     (butterfly_data)
  );

  // multipliers, with the sweep's candidate tags following the data through the butterfly output register
  wire         multiply_clk;
  reg          sweep_last;
  reg          sweep_final;

  always @(posedge clk) begin
    if (rst | abort) begin
      sweep_last <= 1'b0;
      sweep_final <= 1'b0;
    end else begin
      sweep_last <= in_valid & in_last;
      sweep_final <= in_valid & in_final;
    end
  end

  reg  [5:1]   multiply_stage;
  reg  [5:1]   multiply_last;
  reg  [5:1]   multiply_final;
  reg          sweep_done;

  always @(posedge clk) begin
    if (rst | abort) begin
      multiply_stage <= 5'd0;
      multiply_last <= 5'd0;
      multiply_final <= 5'd0;
      sweep_done <= 1'b0;
    end else begin
      multiply_stage <= {multiply_stage[4:1], butterfly_valid};
      multiply_last <= {multiply_last[4:1], sweep_last};
      multiply_final <= {multiply_final[4:1], sweep_final};
      sweep_done <= multiply_stage[5] & multiply_final[5];
    end
  end

  cde_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (butterfly_valid | (|multiply_stage[4:1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      cde_cmul u_cmul (
        .clk    (multiply_clk),
        .sweep  (sweep),
        .bypass (ph_zero[l] & ~sweep),
        .x      (butterfly_data[32*l +: 32]),
        .cosine (ph_cos[12*l +: 12]),
        .sine   (ph_sin[12*l +: 12]),
        .y      (result_data[32*l +: 32])
      );

      assign sw_data[24*l +: 12] = result_data[32*l +: 12];
      assign sw_data[24*l+12 +: 12] = result_data[32*l+16 +: 12];
    end
  endgenerate

  assign result_valid = multiply_stage[5] & ~sweep;
  assign sw_valid = multiply_stage[5] & sweep;
  assign sw_last = multiply_last[5];
  assign op_done = pass_done | sweep_done;

endmodule
