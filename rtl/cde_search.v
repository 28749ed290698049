module cde_search (
  input             clk,
  input             rst,
  input             abort,
  // run request
  input             start,
  input      [15:0] cand_start,
  input      [15:0] cand_step,
  input      [6:0]  cand_count,
  input      [4:0]  block_count,
  // figure window
  input             fig_req,
  input      [5:0]  fig_index,
  output            fig_done,
  output     [39:0] fig_rdata,
  // datapath operations
  output            op_start,
  output     [2:0]  op_kind,
  input             op_done,
  output     [6:0]  sweep_count,
  output     [15:0] sweep_start,
  output     [15:0] sweep_step,
  // correlator
  input             fig_valid,
  input      [39:0] fig_value,
  // estimate
  output            est_valid,
  output     [15:0] est_index,
  output     [39:0] est_figure,
  // result for the pclk side
  output     [15:0] result_index,
  output     [39:0] result_figure
);

  localparam [2:0]  OP_CAPTURE = 3'd0;
  localparam [2:0]  OP_SWEEP = 3'd5;
  localparam [39:0] FIGURE_LIMIT = 40'hFF_FFFF_FFFF;

  // configuration of the run
  reg [15:0] run_start;
  reg [15:0] run_step;
  reg [6:0]  run_count;
  reg [4:0]  run_blocks;

  // sequencer
  reg        running;
  reg        operation_start;
  reg [2:0]  operation;
  reg        sweep_finished;
  reg [3:0]  block;
  reg [6:0]  candidate;
  reg [15:0] candidate_index;
  wire       first_block;
  wire       last_block;
  wire       block_finished;

  assign first_block = (block == 4'd0);
  assign last_block = ({1'b0, block} == run_blocks - 5'd1);
  assign block_finished = sweep_finished & (candidate == run_count);

  // figure memory ports, registered on both sides of the macro
  reg         memory_read;
  reg  [5:0]  memory_read_address;
  reg         memory_write;
  reg  [5:0]  memory_write_address;
  reg  [39:0] memory_write_data;
  wire [63:0] memory_read_word;
  reg  [39:0] memory_read_data;

  cde_rf_64x64 u_figure_memory (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (memory_read_word),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    ({24'd0, memory_write_data})
  );

  always @(posedge clk) begin
    memory_read_data <= memory_read_word[39:0];
  end

  // read data is registered two cycles after the read is issued
  reg [2:0] update_stage;
  reg [1:0] window_stage;
  reg       window_done;

  // best candidate of the last block
  reg [15:0] best_index;
  reg [39:0] best_figure;
  wire       better;

  assign better = (candidate == 7'd0) | (memory_write_data > best_figure) |
                  ((memory_write_data == best_figure) & ($signed(candidate_index) < $signed(best_index)));

  // stored figure plus block figure, limited
  wire [40:0] figure_sum;

  assign figure_sum = {1'b0, memory_read_data} + {1'b0, fig_value};

  // sequencer
  always @(posedge clk) begin
    if (rst | abort) begin
      running <= 1'b0;
      operation_start <= 1'b0;
      operation <= OP_CAPTURE;
      sweep_finished <= 1'b0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        operation_start <= 1'b1;
        operation <= OP_CAPTURE;
        block <= 4'd0;
      end
    end else begin
      operation_start <= 1'b0;
      if (op_done) begin
        if (operation == OP_SWEEP) begin
          sweep_finished <= 1'b1;
        end else begin
          operation <= operation + 3'd1;
          operation_start <= 1'b1;
        end
      end
      if (block_finished) begin
        sweep_finished <= 1'b0;
        if (last_block) begin
          running <= 1'b0;
        end else begin
          block <= block + 4'd1;
          operation <= OP_CAPTURE;
          operation_start <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start & !running) begin
      run_start <= cand_start;
      run_step <= cand_step;
      run_count <= cand_count;
      run_blocks <= block_count;
    end
  end

  // figure memory update, one candidate every 256 cycles
  always @(posedge clk) begin
    if (rst | abort) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      update_stage <= 3'd0;
      window_stage <= 2'd0;
      window_done <= 1'b0;
    end else begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      update_stage <= {update_stage[1:0], 1'b0};
      window_stage <= {window_stage[0], 1'b0};
      window_done <= window_stage[1];
      if (running) begin
        if (fig_valid) begin
          if (first_block) begin
            memory_write <= 1'b1;
            memory_write_address <= candidate[5:0];
            memory_write_data <= fig_value;
          end else begin
            memory_read <= 1'b1;
            memory_read_address <= candidate[5:0];
            update_stage[0] <= 1'b1;
          end
        end
        if (update_stage[2]) begin
          memory_write <= 1'b1;
          memory_write_address <= candidate[5:0];
          memory_write_data <= figure_sum[40] ? FIGURE_LIMIT : figure_sum[39:0];
        end
      end else if (fig_req) begin
        memory_read <= 1'b1;
        memory_read_address <= fig_index;
        window_stage[0] <= 1'b1;
      end
    end
  end

  // candidate count, index and best, advanced as each figure is written
  always @(posedge clk) begin
    if (start & !running) begin
      candidate <= 7'd0;
      candidate_index <= cand_start;
    end else if (block_finished) begin
      candidate <= 7'd0;
      candidate_index <= run_start;
    end else if (memory_write) begin
      candidate <= candidate + 7'd1;
      candidate_index <= candidate_index + run_step;
    end
  end

  always @(posedge clk) begin
    if (running & memory_write & last_block & better) begin
      best_index <= candidate_index;
      best_figure <= memory_write_data;
    end
  end

  // estimate
  reg        estimate_valid;
  reg [15:0] estimate_index;
  reg [39:0] estimate_figure;

  always @(posedge clk) begin
    if (rst) begin
      estimate_valid <= 1'b0;
      estimate_index <= 16'd0;
      estimate_figure <= 40'd0;
    end else begin
      estimate_valid <= 1'b0;
      if (running & !abort & block_finished & last_block) begin
        estimate_valid <= 1'b1;
        estimate_index <= best_index;
        estimate_figure <= best_figure;
      end
    end
  end

  // result held for the pclk side
  // these have no reset, so that a clk reset while the end of a run crosses cannot hand zeros to the result registers
  reg [15:0] held_index;
  reg [39:0] held_figure;

  always @(posedge clk) begin
    if (running & !abort & block_finished & last_block) begin
      held_index <= best_index;
      held_figure <= best_figure;
    end
  end

  assign op_start = operation_start;
  assign op_kind = operation;
  assign sweep_count = run_count;
  assign sweep_start = run_start;
  assign sweep_step = run_step;
  assign fig_done = window_done;
  assign fig_rdata = memory_read_data;
  assign est_valid = estimate_valid;
  assign est_index = estimate_index;
  assign est_figure = estimate_figure;
  assign result_index = held_index;
  assign result_figure = held_figure;

endmodule
