module cde_apb_clk_side (
  input             clk,
  input             rst,
  // from the pclk side, held until acknowledged
  input             pclk_reset,
  input             start_request,
  input             abort_request,
  input             access_request,
  input             access_figure,
  input             access_write,
  input      [10:0] phase_index,
  input      [15:0] phase_write_data,
  input      [5:0]  figure_index,
  output            start_acknowledge,
  output            abort_acknowledge,
  output            access_acknowledge,
  output     [39:0] access_response,
  // run end, held until acknowledged
  output            done_request,
  input             done_acknowledge,
  // run control
  output            start,
  output            abort,
  input             est_valid,
  // figure window
  output            fig_req,
  output     [5:0]  fig_index,
  input             fig_done,
  input      [39:0] fig_rdata,
  // phase window
  output            pa_req,
  output            pa_write,
  output     [10:0] pa_bin,
  output     [15:0] pa_wdata,
  input             pa_done,
  input      [15:0] pa_rdata
);

  // synchronizers
  wire       peer_reset;
  wire [2:0] request_sync;
  wire       done_acknowledge_sync;

  cde_sync #(.WIDTH(1)) u_pclk_reset_sync (
    .clk      (clk),
    .data_in  (pclk_reset),
    .data_out (peer_reset)
  );

  cde_sync #(.WIDTH(3)) u_request_sync (
    .clk      (clk),
    .data_in  ({access_request, abort_request, start_request}),
    .data_out (request_sync)
  );

  cde_sync #(.WIDTH(1)) u_done_acknowledge_sync (
    .clk      (clk),
    .data_in  (done_acknowledge),
    .data_out (done_acknowledge_sync)
  );

  // handshake flops, held at zero while either domain is in reset
  wire hold;
  reg  start_ack;
  reg  abort_ack;
  reg  access_ack;
  reg  access_active;
  reg  access_issue;
  reg  done_req;
  wire start_rise;
  wire abort_rise;
  wire access_rise;

  assign hold = rst | peer_reset;
  assign start_rise = request_sync[0] & ~start_ack & ~hold;
  assign abort_rise = request_sync[1] & ~abort_ack & ~hold;
  assign access_rise = request_sync[2] & ~access_ack & ~access_active & ~hold;

  always @(posedge clk) begin
    if (hold) begin
      start_ack <= 1'b0;
      abort_ack <= 1'b0;
    end else begin
      start_ack <= request_sync[0];
      abort_ack <= request_sync[1];
    end
  end

  // phase and figure accesses
  reg        payload_figure;
  reg        payload_write;
  reg [10:0] payload_bin;
  reg [15:0] payload_data;
  reg [5:0]  payload_figure_index;
  reg [39:0] response;

  always @(posedge clk) begin
    if (access_rise) begin
      payload_figure <= access_figure;
      payload_write <= access_write;
      payload_bin <= phase_index;
      payload_data <= phase_write_data;
      payload_figure_index <= figure_index;
    end
  end

  always @(posedge clk) begin
    if (hold) begin
      access_ack <= 1'b0;
      access_active <= 1'b0;
      access_issue <= 1'b0;
    end else begin
      access_issue <= access_rise;
      if (access_rise) begin
        access_active <= 1'b1;
      end else if (access_active & (pa_done | fig_done)) begin
        access_active <= 1'b0;
        access_ack <= 1'b1;
      end else if (!request_sync[2]) begin
        access_ack <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (access_active & fig_done) begin
      response <= fig_rdata;
    end else if (access_active & pa_done) begin
      response <= {24'd0, pa_rdata};
    end
  end

  // run end
  always @(posedge clk) begin
    if (hold) begin
      done_req <= 1'b0;
    end else if (est_valid) begin
      done_req <= 1'b1;
    end else if (done_acknowledge_sync) begin
      done_req <= 1'b0;
    end
  end

  // the synchronized pclk reset acts as a held abort
  assign start = start_rise;
  assign abort = abort_rise | peer_reset;
  assign fig_req = access_issue & payload_figure;
  assign fig_index = payload_figure_index;
  assign pa_req = access_issue & ~payload_figure;
  assign pa_write = payload_write;
  assign pa_bin = payload_bin;
  assign pa_wdata = payload_data;
  assign start_acknowledge = start_ack;
  assign abort_acknowledge = abort_ack;
  assign access_acknowledge = access_ack;
  assign access_response = response;
  assign done_request = done_req;

endmodule
