module pochard_cde #(
  parameter LANES = 8
) (
  input          clk,
  input          pclk,
  input          rst_n,
  input          prst_n,
  // tap-update bus
  input  [511:0] tu_in_data,
  input          tu_in_valid,
  output [511:0] tu_out_data,
  output         tu_out_valid,
  // sample tap
  input  [20*LANES-1:0] smp_data,
  input          smp_first,
  input          smp_valid,
  output         smp_ready,
  // estimate
  output         est_valid,
  output [15:0]  est_index,
  output [39:0]  est_figure,
  // APB
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         done,
  // scan
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // resets
  wire rst;
  wire prst;

  cde_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (rst)
  );

  cde_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .reset_n_in (prst_n),
    .reset_out  (prst)
  );

  // tap-update bus
  cde_through_bus u_through_bus (
    .clk       (clk),
    .in_data   (tu_in_data),
    .in_valid  (tu_in_valid),
    .out_data  (tu_out_data),
    .out_valid (tu_out_valid)
  );

  // datapath
  wire                  abort;
  wire                  op_start;
  wire [2:0]            op_kind;
  wire                  op_done;
  wire [6:0]            sweep_count;
  wire [15:0]           sweep_start;
  wire [15:0]           sweep_step;
  wire                  pa_req;
  wire                  pa_write;
  wire [10:0]           pa_bin;
  wire [15:0]           pa_wdata;
  wire                  pa_done;
  wire [15:0]           pa_rdata;
  wire                  tw_valid;
  wire [15:0]           tw_a;
  wire [16*LANES-1:0]   tw_b;
  wire [12*LANES-1:0]   ph_cos;
  wire [12*LANES-1:0]   ph_sin;
  wire [LANES-1:0]      ph_zero;
  wire                  sw_valid;
  wire                  sw_last;
  wire [24*LANES-1:0]   sw_data;

  cde_datapath u_datapath (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_ready   (smp_ready),
    .op_start    (op_start),
    .op_kind     (op_kind),
    .abort       (abort),
    .sweep_count (sweep_count),
    .sweep_start (sweep_start),
    .sweep_step  (sweep_step),
    .op_done     (op_done),
    .pa_req      (pa_req),
    .pa_write    (pa_write),
    .pa_bin      (pa_bin),
    .pa_wdata    (pa_wdata),
    .pa_done     (pa_done),
    .pa_rdata    (pa_rdata),
    .tw_valid    (tw_valid),
    .tw_a        (tw_a),
    .tw_b        (tw_b),
    .ph_cos      (ph_cos),
    .ph_sin      (ph_sin),
    .ph_zero     (ph_zero),
    .sw_valid    (sw_valid),
    .sw_last     (sw_last),
    .sw_data     (sw_data)
  );

  cde_phasor u_phasor (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .tw_valid (tw_valid),
    .tw_a     (tw_a),
    .tw_b     (tw_b),
    .ph_cos   (ph_cos),
    .ph_sin   (ph_sin),
    .ph_zero  (ph_zero)
  );

  // correlation and search
  wire        fig_valid;
  wire [39:0] fig_value;
  wire        start;
  wire [15:0] cand_start;
  wire [15:0] cand_step;
  wire [6:0]  cand_count;
  wire [4:0]  block_count;
  wire        fig_req;
  wire [5:0]  fig_index;
  wire        fig_done;
  wire [39:0] fig_rdata;

  cde_correlator u_correlator (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .abort     (abort),
    .sw_valid  (sw_valid),
    .sw_last   (sw_last),
    .sw_data   (sw_data),
    .fig_valid (fig_valid),
    .fig_value (fig_value)
  );

  wire [15:0] result_index;
  wire [39:0] result_figure;

  cde_search u_search (
    .clk         (clk),
    .rst         (rst),
    .abort       (abort),
    .start       (start),
    .cand_start  (cand_start),
    .cand_step   (cand_step),
    .cand_count  (cand_count),
    .block_count (block_count),
    .fig_req     (fig_req),
    .fig_index   (fig_index),
    .fig_done    (fig_done),
    .fig_rdata   (fig_rdata),
    .op_start    (op_start),
    .op_kind     (op_kind),
    .op_done     (op_done),
    .sweep_count (sweep_count),
    .sweep_start (sweep_start),
    .sweep_step  (sweep_step),
    .fig_valid   (fig_valid),
    .fig_value   (fig_value),
    .est_valid   (est_valid),
    .est_index   (est_index),
    .est_figure  (est_figure),
    .result_index (result_index),
    .result_figure (result_figure)
  );

  // registers and handshakes
  cde_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .done        (done),
    .start       (start),
    .abort       (abort),
    .cand_start  (cand_start),
    .cand_step   (cand_step),
    .cand_count  (cand_count),
    .block_count (block_count),
    .est_valid   (est_valid),
    .run_index   (result_index),
    .run_figure  (result_figure),
    .fig_req     (fig_req),
    .fig_index   (fig_index),
    .fig_done    (fig_done),
    .fig_rdata   (fig_rdata),
    .pa_req      (pa_req),
    .pa_write    (pa_write),
    .pa_bin      (pa_bin),
    .pa_wdata    (pa_wdata),
    .pa_done     (pa_done),
    .pa_rdata    (pa_rdata)
  );

  // the chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
