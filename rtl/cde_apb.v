module cde_apb (
  input             pclk,
  input             prst,
  input             clk,
  input             rst,
  // APB
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  output     [31:0] apb_prdata,
  output            apb_pready,
  output            apb_pslverr,
  output            done,
  // clk domain
  output            start,
  output            abort,
  output     [15:0] cand_start,
  output     [15:0] cand_step,
  output     [6:0]  cand_count,
  output     [4:0]  block_count,
  input             est_valid,
  input      [15:0] run_index,
  input      [39:0] run_figure,
  output            fig_req,
  output     [5:0]  fig_index,
  input             fig_done,
  input      [39:0] fig_rdata,
  output            pa_req,
  output            pa_write,
  output     [10:0] pa_bin,
  output     [15:0] pa_wdata,
  input             pa_done,
  input      [15:0] pa_rdata
);

  localparam [9:0] ADDRESS_CONTROL = 10'h00;
  localparam [9:0] ADDRESS_STATUS = 10'h01;
  localparam [9:0] ADDRESS_CAND_START = 10'h02;
  localparam [9:0] ADDRESS_CAND_STEP = 10'h03;
  localparam [9:0] ADDRESS_CAND_COUNT = 10'h04;
  localparam [9:0] ADDRESS_BLOCK_COUNT = 10'h05;
  localparam [9:0] ADDRESS_RESULT_INDEX = 10'h06;
  localparam [9:0] ADDRESS_RESULT_FIGURE_LO = 10'h07;
  localparam [9:0] ADDRESS_RESULT_FIGURE_HI = 10'h08;
  localparam [9:0] ADDRESS_PHASE_INDEX = 10'h09;
  localparam [9:0] ADDRESS_PHASE_DATA = 10'h0A;
  localparam [9:0] ADDRESS_FIGURE_INDEX = 10'h0B;
  localparam [9:0] ADDRESS_FIGURE_LO = 10'h0C;
  localparam [9:0] ADDRESS_FIGURE_HI = 10'h0D;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_WAIT = 2'd1;
  localparam [1:0] STATE_READY = 2'd2;

  localparam [1:0] KIND_START = 2'd0;
  localparam [1:0] KIND_ABORT = 2'd1;
  localparam [1:0] KIND_ACCESS = 2'd2;

  // registers
  reg [15:0] start_register;
  reg [15:0] step_register;
  reg [6:0]  count_register;
  reg [4:0]  blocks_register;
  reg [15:0] result_index;
  reg [39:0] result_figure;
  reg [10:0] phase_index;
  reg [5:0]  figure_index;
  reg [7:0]  figure_high;
  reg        busy;
  reg        run_done;

  // handshakes
  reg        start_req;
  reg        abort_req;
  reg        access_req;
  reg        access_figure;
  reg        access_write;
  reg [15:0] phase_write_data;
  reg        done_ack;
  wire       start_ack;
  wire       abort_ack;
  wire       access_ack;
  wire [39:0] access_response;
  wire       done_req;
  wire       core_reset;
  wire [3:0] acknowledge_sync;

  cde_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (pclk),
    .data_in  (rst),
    .data_out (core_reset)
  );

  cde_sync #(.WIDTH(4)) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  ({done_req, access_ack, abort_ack, start_ack}),
    .data_out (acknowledge_sync)
  );

  cde_apb_clk_side u_clk_side (
    .clk                (clk),
    .rst                (rst),
    .pclk_reset         (prst),
    .start_request      (start_req),
    .abort_request      (abort_req),
    .access_request     (access_req),
    .access_figure      (access_figure),
    .access_write       (access_write),
    .phase_index        (phase_index),
    .phase_write_data   (phase_write_data),
    .figure_index       (figure_index),
    .start_acknowledge  (start_ack),
    .abort_acknowledge  (abort_ack),
    .access_acknowledge (access_ack),
    .access_response    (access_response),
    .done_request       (done_req),
    .done_acknowledge   (done_ack),
    .start              (start),
    .abort              (abort),
    .est_valid          (est_valid),
    .fig_req            (fig_req),
    .fig_index          (fig_index),
    .fig_done           (fig_done),
    .fig_rdata          (fig_rdata),
    .pa_req             (pa_req),
    .pa_write           (pa_write),
    .pa_bin             (pa_bin),
    .pa_wdata           (pa_wdata),
    .pa_done            (pa_done),
    .pa_rdata           (pa_rdata)
  );

  // decode
  wire [9:0]  word;
  wire        control_start;
  wire        control_abort;
  wire signed [22:0] start_signed;
  wire signed [15:0] step_signed;
  wire signed [6:0]  step_multiple;
  wire signed [22:0] last_index;
  wire        start_legal;
  wire        window_refused;
  reg  [31:0] local_read;
  reg         local_error;
  reg         remote;
  reg  [1:0]  remote_kind;

  assign word = apb_paddr[11:2];
  assign control_start = apb_pwrite & (word == ADDRESS_CONTROL) & apb_pwdata[0] & ~apb_pwdata[1];
  assign control_abort = apb_pwrite & (word == ADDRESS_CONTROL) & apb_pwdata[1];
  assign start_signed = {{7{start_register[15]}}, start_register};
  assign step_signed = step_register;
  assign step_multiple = {1'b0, count_register[5:0] - 6'd1};
  assign last_index = start_signed + step_signed * step_multiple;
  assign start_legal = (count_register >= 7'd1) & (count_register <= 7'd64) & (blocks_register >= 5'd1) &
                       (blocks_register <= 5'd16) & ((&last_index[22:15]) | ~(|last_index[22:15]));
  assign window_refused = busy | core_reset;

  always @(*) begin
    local_read = 32'd0;
    local_error = 1'b0;
    remote = 1'b0;
    remote_kind = KIND_ACCESS;
    case (word)
      ADDRESS_CONTROL: begin
        if (control_abort) begin
          local_error = core_reset;
          remote = ~core_reset;
          remote_kind = KIND_ABORT;
        end else if (control_start) begin
          local_error = busy | core_reset | ~start_legal;
          remote = ~local_error;
          remote_kind = KIND_START;
        end
      end
      ADDRESS_STATUS: local_read = {29'd0, core_reset, run_done, busy};
      ADDRESS_CAND_START: local_read = {16'd0, start_register};
      ADDRESS_CAND_STEP: local_read = {16'd0, step_register};
      ADDRESS_CAND_COUNT: local_read = {25'd0, count_register};
      ADDRESS_BLOCK_COUNT: local_read = {27'd0, blocks_register};
      ADDRESS_RESULT_INDEX: local_read = {16'd0, result_index};
      ADDRESS_RESULT_FIGURE_LO: local_read = result_figure[31:0];
      ADDRESS_RESULT_FIGURE_HI: local_read = {24'd0, result_figure[39:32]};
      ADDRESS_PHASE_INDEX: local_read = {21'd0, phase_index};
      ADDRESS_PHASE_DATA: begin
        local_error = window_refused;
        remote = ~window_refused;
      end
      ADDRESS_FIGURE_INDEX: local_read = {26'd0, figure_index};
      ADDRESS_FIGURE_LO: begin
        local_error = ~apb_pwrite & window_refused;
        remote = ~apb_pwrite & ~window_refused;
      end
      ADDRESS_FIGURE_HI: local_read = {24'd0, figure_high};
      default: local_read = 32'd0;
    endcase
  end

  // access state, decoded in the setup phase so that the outputs come from flops
  reg [1:0]  state;
  reg [1:0]  kind;
  reg        ready;
  reg        error;
  reg [31:0] read_data;
  wire       decode;
  wire       local_write;
  wire [2:0] channel_ack;
  wire       kind_ack;
  wire       kind_idle;

  assign decode = (state == STATE_IDLE) & apb_psel;
  assign local_write = decode & apb_pwrite & ~remote & ~local_error;
  assign channel_ack = acknowledge_sync[2:0];
  assign kind_ack = (kind == KIND_START) ? channel_ack[0] : (kind == KIND_ABORT) ? channel_ack[1] : channel_ack[2];
  assign kind_idle = ~kind_ack & ~start_req & ~abort_req & ~access_req;

  always @(posedge pclk) begin
    if (prst) begin
      state <= STATE_IDLE;
      kind <= KIND_START;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
      start_req <= 1'b0;
      abort_req <= 1'b0;
      access_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (decode) begin
            kind <= remote_kind;
            if (remote) begin
              state <= STATE_WAIT;
            end else begin
              state <= STATE_READY;
              ready <= 1'b1;
              error <= local_error;
              read_data <= apb_pwrite ? 32'd0 : local_read;
            end
          end
        end
        STATE_WAIT: begin
          if (core_reset) begin
            start_req <= 1'b0;
            abort_req <= 1'b0;
            access_req <= 1'b0;
            state <= STATE_READY;
            ready <= 1'b1;
            error <= 1'b1;
          end else if (kind_ack & (start_req | abort_req | access_req)) begin
            start_req <= 1'b0;
            abort_req <= 1'b0;
            access_req <= 1'b0;
            state <= STATE_READY;
            ready <= 1'b1;
            if (access_figure & ~access_write) begin
              read_data <= access_response[31:0];
            end else if (~access_write) begin
              read_data <= {16'd0, access_response[15:0]};
            end
          end else if (kind_idle) begin
            start_req <= (kind == KIND_START);
            abort_req <= (kind == KIND_ABORT);
            access_req <= (kind == KIND_ACCESS);
          end
        end
        default: begin
          if (apb_penable) begin
            state <= STATE_IDLE;
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
          end
        end
      endcase
    end
  end

  // access payload, held with the request
  always @(posedge pclk) begin
    if (decode & remote) begin
      access_figure <= (word == ADDRESS_FIGURE_LO);
      access_write <= apb_pwrite;
      phase_write_data <= apb_pwdata[15:0];
    end
  end

  // completion of a window access without error
  wire window_complete;

  assign window_complete = (state == STATE_WAIT) & ~core_reset & (kind == KIND_ACCESS) & access_req & kind_ack;

  // registers
  always @(posedge pclk) begin
    if (prst) begin
      start_register <= 16'd0;
      step_register <= 16'd1;
      count_register <= 7'd64;
      blocks_register <= 5'd1;
      phase_index <= 11'd0;
      figure_index <= 6'd0;
      figure_high <= 8'd0;
    end else begin
      if (local_write) begin
        case (word)
          ADDRESS_CAND_START: start_register <= apb_pwdata[15:0];
          ADDRESS_CAND_STEP: step_register <= apb_pwdata[15:0];
          ADDRESS_CAND_COUNT: count_register <= apb_pwdata[6:0];
          ADDRESS_BLOCK_COUNT: blocks_register <= apb_pwdata[4:0];
          ADDRESS_PHASE_INDEX: phase_index <= apb_pwdata[10:0];
          ADDRESS_FIGURE_INDEX: figure_index <= apb_pwdata[5:0];
          default: begin
          end
        endcase
      end
      if (window_complete & ~access_figure) begin
        phase_index <= phase_index + 11'd1;
      end
      if (window_complete & access_figure) begin
        figure_index <= figure_index + 6'd1;
        figure_high <= access_response[39:32];
      end
    end
  end

  // status and result
  wire done_rise;

  assign done_rise = acknowledge_sync[3] & ~done_ack & ~core_reset;

  always @(posedge pclk) begin
    if (prst | core_reset) begin
      done_ack <= 1'b0;
    end else if (done_rise) begin
      done_ack <= 1'b1;
    end else if (!acknowledge_sync[3]) begin
      done_ack <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      busy <= 1'b0;
      run_done <= 1'b0;
      result_index <= 16'd0;
      result_figure <= 40'd0;
    end else begin
      if (decode & remote & (remote_kind == KIND_START)) begin
        busy <= 1'b1;
        run_done <= 1'b0;
      end
      if ((state == STATE_WAIT) & (kind == KIND_ABORT) & abort_req & kind_ack & ~core_reset) begin
        busy <= 1'b0;
      end
      if (done_rise) begin
        busy <= 1'b0;
        run_done <= 1'b1;
        result_index <= run_index;
        result_figure <= run_figure;
      end
      if (core_reset) begin
        busy <= 1'b0;
      end
    end
  end

  assign apb_prdata = read_data;
  assign apb_pready = ready;
  assign apb_pslverr = error;
  assign done = run_done;
  assign cand_start = start_register;
  assign cand_step = step_register;
  assign cand_count = count_register;
  assign block_count = blocks_register;

endmodule
