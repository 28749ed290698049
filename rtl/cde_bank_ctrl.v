module cde_bank_ctrl (
  input          clk,
  input          rst,
  input          scan_en,
  input          abort,
  input          op_start,
  input  [2:0]   op_kind,
  input  [6:0]   sweep_count,
  input  [15:0]  sweep_start,
  input  [15:0]  sweep_step,
  output         done,
  output         radix4,
  output         sweep,
  input          beat_valid,
  input  [7:0]   beat_index,
  input  [255:0] beat_words,
  input          pa_req,
  input          pa_write,
  input  [10:0]  pa_bin,
  input  [15:0]  pa_wdata,
  output         pa_done,
  output [15:0]  pa_rdata,
  output [7:0]   spectrum_enable,
  output [7:0]   spectrum_write,
  output [63:0]  spectrum_address,
  output [255:0] spectrum_write_data,
  input  [511:0] spectrum_read_data,
  output [3:0]   phase_enable,
  output [3:0]   phase_write,
  output [31:0]  phase_address,
  output [127:0] phase_write_data,
  input  [127:0] phase_read_data,
  output         in_valid,
  output         in_last,
  output         in_final,
  output [255:0] in_data,
  input          result_valid,
  input  [255:0] result_data,
  output         tw_valid,
  output [15:0]  tw_a,
  output [127:0] tw_b
);

  localparam KIND_CAPTURE = 3'd0;
  localparam KIND_PASS1 = 3'd1;
  localparam KIND_PASS2 = 3'd2;
  localparam KIND_PASS3 = 3'd3;
  localparam KIND_PASS4 = 3'd4;
  localparam KIND_SWEEP = 3'd5;

  // twiddle timing
  // cde_phasor answers a request PHASOR_LATENCY cycles later, and the answer meets its data as that leaves the
  // butterfly, so a pass asks PASS_LEAD cycles before its group enters the butterfly, which takes five cycles, and the
  // sweep reads its phases SWEEP_LEAD cycles ahead of its spectrum words, which pass the butterfly in one
  localparam PHASOR_LATENCY = 7;
  localparam PASS_LEAD = PHASOR_LATENCY - 5;
  localparam SWEEP_LEAD = PHASOR_LATENCY - 1;

  // operation kind, decoded once because the mode flags fan out across the lanes
  reg capture;
  reg pass1;
  reg pass2;
  reg pass3;
  reg pass4;
  reg twiddle_pass;
  reg sweep_q;

  always @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      pass1 <= 1'b0;
      pass2 <= 1'b0;
      pass3 <= 1'b0;
      pass4 <= 1'b0;
      twiddle_pass <= 1'b0;
      sweep_q <= 1'b0;
    end else if (op_start) begin
      capture <= (op_kind == KIND_CAPTURE);
      pass1 <= (op_kind == KIND_PASS1);
      pass2 <= (op_kind == KIND_PASS2);
      pass3 <= (op_kind == KIND_PASS3);
      pass4 <= (op_kind == KIND_PASS4);
      twiddle_pass <= (op_kind == KIND_PASS1) | (op_kind == KIND_PASS2) | (op_kind == KIND_PASS3);
      sweep_q <= (op_kind == KIND_SWEEP);
    end
  end

  assign radix4 = pass4;
  assign sweep = sweep_q;

  wire read_set0 = pass1 | pass3 | sweep;
  wire read_set1 = pass2 | pass4;
  wire write_set1 = pass1 | pass3;

  // pass read counter
  reg       pass_reading;
  reg [7:0] read_count;

  wire pass_start = op_start & (op_kind != KIND_CAPTURE) & (op_kind != KIND_SWEEP);
  wire sweep_start_pulse = op_start & (op_kind == KIND_SWEEP);

  // sweep phase counter, ahead of the spectrum reads
  reg        phase_reading;
  reg [7:0]  phase_count;
  reg [6:0]  candidates_left;
  reg [15:0] candidate_index;
  reg [SWEEP_LEAD:1] phase_valid;
  reg [SWEEP_LEAD:1] phase_final;
  reg [3:1]  phase_last;
  reg [1:0]  phase_select1;
  reg [1:0]  phase_select2;
  reg [1:0]  phase_select3;

  wire phase_last0 = (phase_count == 8'd255);
  wire phase_final0 = phase_last0 & (candidates_left == 7'd1);
  wire [1:0] phase_select0 = {phase_count[6] ^ phase_count[3] ^ phase_count[0], phase_count[5] ^ phase_count[2]};

  always @(posedge clk) begin
    if (rst | abort) begin
      phase_reading <= 1'b0;
    end else if (sweep_start_pulse) begin
      phase_reading <= 1'b1;
    end else if (phase_final0) begin
      phase_reading <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      phase_count <= 8'd0;
      candidates_left <= 7'd0;
    end else if (sweep_start_pulse) begin
      phase_count <= 8'd0;
      candidates_left <= sweep_count;
    end else if (phase_reading) begin
      phase_count <= phase_count + 8'd1;
      if (phase_last0) begin
        candidates_left <= candidates_left - 7'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | abort) begin
      phase_valid <= {SWEEP_LEAD{1'b0}};
      phase_final <= {SWEEP_LEAD{1'b0}};
      phase_last <= 3'd0;
    end else begin
      phase_valid <= {phase_valid[SWEEP_LEAD-1:1], phase_reading};
      phase_final <= {phase_final[SWEEP_LEAD-1:1], phase_reading & phase_final0};
      phase_last <= {phase_last[2:1], phase_reading & phase_last0};
    end
  end

  always @(posedge clk) begin
    phase_select1 <= phase_select0;
    phase_select2 <= phase_select1;
    phase_select3 <= phase_select2;
  end

  // spectrum reads
  wire read_issue = pass_reading | (sweep & phase_valid[SWEEP_LEAD]);

  always @(posedge clk) begin
    if (rst | abort) begin
      pass_reading <= 1'b0;
    end else if (pass_start) begin
      pass_reading <= 1'b1;
    end else if (read_count == 8'd255) begin
      pass_reading <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_count <= 8'd0;
    end else if (op_start) begin
      read_count <= 8'd0;
    end else if (read_issue) begin
      read_count <= read_count + 8'd1;
    end
  end

  // bank of slot 0, from position bits 9, 6, 3, 1 and 8, 5, 2
  wire [1:0] read_select = {read_count[6] ^ read_count[3] ^ (twiddle_pass ? read_count[1] : read_count[0]), read_count[5] ^ read_count[2]};

  reg [3:1] read_valid;
  reg [3:1] read_half;
  reg [3:1] read_last;
  reg [3:1] read_final;
  reg [1:0] read_select1;
  reg [1:0] read_select2;
  reg [1:0] read_select3;

  always @(posedge clk) begin
    if (rst | abort) begin
      read_valid <= 3'd0;
      read_last <= 3'd0;
      read_final <= 3'd0;
    end else begin
      read_valid <= {read_valid[2:1], read_issue};
      read_last <= {read_last[2:1], read_issue & sweep & (read_count == 8'd255)};
      read_final <= {read_final[2:1], read_issue & sweep & phase_final[SWEEP_LEAD]};
    end
  end

  always @(posedge clk) begin
    read_half <= {read_half[2:1], read_count[0]};
    read_select1 <= read_select;
    read_select2 <= read_select1;
    read_select3 <= read_select2;
  end

  // read crossbar, slot j from bank j ^ select
  wire [255:0] read_set_data = read_set1 ? spectrum_read_data[511:256] : spectrum_read_data[255:0];
  wire [255:0] read_words;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : read_slot
      wire [1:0] bank = j[1:0] ^ read_select3;
      assign read_words[64*j +: 64] = read_set_data[64*bank +: 64];
    end
  endgenerate

  // outside passes 1 to 3 slot j holds word {j[0], j[1]}, because bank bit 1 follows position bit 1
  wire [255:0] read_lanes = {read_words[255:192], read_words[127:64], read_words[191:128], read_words[63:0]};

  // read reorder buffer and butterfly input
  // passes 1 to 3 deliver words n = 0 to 3 and then n = 4 to 7 of groups b (low halves) and b+1 (high halves)
  reg          second_pending;
  reg          in_valid_q;
  reg          in_last_q;
  reg          in_final_q;
  reg  [255:0] first_words;
  reg  [127:0] second_halves;
  reg  [255:0] in_q;
  wire         read_clk;

  wire first_group = read_valid[3] & read_half[3] & twiddle_pass;

  always @(posedge clk) begin
    if (rst | abort) begin
      second_pending <= 1'b0;
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
      in_final_q <= 1'b0;
    end else begin
      second_pending <= first_group;
      in_valid_q <= twiddle_pass ? (first_group | second_pending) : read_valid[3];
      in_last_q <= read_valid[3] & read_last[3];
      in_final_q <= read_valid[3] & read_final[3];
    end
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : reorder
      wire [31:0] lane_low = second_pending ? second_halves[32*j +: 32] : (twiddle_pass ? first_words[64*j +: 32] : read_lanes[32*j +: 32]);
      wire [31:0] lane_high = second_pending ? first_words[64*j+32 +: 32] : (twiddle_pass ? read_words[64*j +: 32] : read_lanes[32*j+128 +: 32]);

      always @(posedge read_clk) begin
        in_q[32*j +: 32] <= lane_low;
        in_q[32*j+128 +: 32] <= lane_high;
        first_words[64*j +: 64] <= read_words[64*j +: 64];
        second_halves[32*j +: 32] <= first_words[64*j+32 +: 32];
      end
    end
  endgenerate

  assign in_valid = in_valid_q;
  assign in_last = in_last_q;
  assign in_final = in_final_q;
  assign in_data = in_q;

  // twiddle requests, from the group index in passes and from the phase banks in the sweep
  reg  [7:0]   group_count;
  reg          tw_valid_q;
  reg  [15:0]  tw_a_q;
  reg  [127:0] tw_b_q;
  wire [127:0] phase_words;
  wire [1:0]   phase_select = phase_select3;

  generate
    for (j = 0; j < 4; j = j + 1) begin : phase_slot
      wire [1:0] bank = j[1:0] ^ phase_select;
      assign phase_words[32*j +: 32] = phase_read_data[32*bank +: 32];
    end
  endgenerate

  wire [15:0] pass_angle = pass1 ? {3'd0, group_count, 5'd0} : (pass2 ? {3'd0, group_count[4:0], 8'd0} : (pass3 ? {3'd0, group_count[1:0], 11'd0} : 16'd0));

  // a pass requests its twiddles PASS_LEAD cycles before the group enters the butterfly input register, taken from the
  // same read pipeline that later forms first_group and second_pending
  // pass 4 asks for phase 0 on every lane, so that the multipliers pass its results unchanged
  wire group_next = (twiddle_pass & read_valid[3-PASS_LEAD] & read_half[3-PASS_LEAD]) |
                    (twiddle_pass & read_valid[4-PASS_LEAD] & read_half[4-PASS_LEAD]) |
                    (pass4 & read_valid[3-PASS_LEAD]);

  always @(posedge clk) begin
    if (rst) begin
      group_count <= 8'd0;
    end else if (op_start) begin
      group_count <= 8'd0;
    end else if (group_next) begin
      group_count <= group_count + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | abort) begin
      tw_valid_q <= 1'b0;
    end else begin
      tw_valid_q <= sweep ? phase_valid[3] : group_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      candidate_index <= 16'd0;
    end else if (sweep_start_pulse) begin
      candidate_index <= sweep_start;
    end else if (phase_valid[3] & phase_last[3]) begin
      candidate_index <= candidate_index + sweep_step;
    end
  end

  always @(posedge read_clk) begin
    tw_a_q <= sweep ? candidate_index : 16'd0 - pass_angle;
    tw_b_q <= sweep ? {phase_words[127:96], phase_words[63:32], phase_words[95:64], phase_words[31:0]} : {16'd7, 16'd6, 16'd5, 16'd4, 16'd3, 16'd2, 16'd1, 16'd0};
  end

  assign tw_valid = tw_valid_q;
  assign tw_a = tw_a_q;
  assign tw_b = tw_b_q;

  cde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|read_valid) | second_pending | phase_valid[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // write side, passes 1 to 3 write words k = 0 to 3 when group b+1 arrives and k = 4 to 7 in the next cycle
  reg          result_parity;
  reg          second_write;
  reg  [7:0]   write_count;
  reg  [255:0] result_previous;
  reg  [127:0] result_held;
  wire         write_clk;
  wire         port_clk;

  wire first_write = result_valid & result_parity & twiddle_pass;
  wire pass_write = first_write | second_write | (result_valid & pass4);
  wire write_issue = pass_write | (capture & beat_valid);
  wire [7:0] write_position = capture ? beat_index : write_count;

  always @(posedge clk) begin
    if (rst | abort) begin
      second_write <= 1'b0;
    end else begin
      second_write <= first_write;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      result_parity <= 1'b0;
      write_count <= 8'd0;
    end else if (op_start) begin
      result_parity <= 1'b0;
      write_count <= 8'd0;
    end else begin
      if (result_valid & twiddle_pass) begin
        result_parity <= ~result_parity;
      end
      if (pass_write) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  always @(posedge write_clk) begin
    result_previous <= result_data;
    result_held <= result_previous[255:128];
  end

  cde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (result_valid | second_write | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // slots outside passes 1 to 3 hold words 0, 2, 1, 3, and pass 4 puts outputs 0, 2, 4, 6 on positions 8t to 8t+3
  // and 1, 3, 5, 7 on 8t+4 to 8t+7
  wire [255:0] pass4_words = {result_data[255:224], result_data[191:160], result_data[223:192], result_data[159:128],
                              result_data[127:96], result_data[63:32], result_data[95:64], result_data[31:0]};
  wire [255:0] capture_words = {beat_words[255:192], beat_words[127:64], beat_words[191:128], beat_words[63:0]};
  wire [255:0] slot_words;

  generate
    for (j = 0; j < 4; j = j + 1) begin : write_slot
      wire [63:0] twiddle_word = second_write ? {result_previous[32*j+128 +: 32], result_held[32*j +: 32]} : {result_data[32*j +: 32], result_previous[32*j +: 32]};
      assign slot_words[64*j +: 64] = capture ? capture_words[64*j +: 64] : (pass4 ? pass4_words[64*j +: 64] : twiddle_word);
    end
  endgenerate

  wire [1:0] write_select = {write_position[6] ^ write_position[3] ^ (twiddle_pass ? write_position[1] : write_position[0]), write_position[5] ^ write_position[2]};

  // bank ports
  // writes leave through a register in the band, since their data comes from the lanes or capture and the banks sit
  // in the macro rows
  wire read_enable0 = read_issue & ~read_set1 & ~abort;
  wire read_enable1 = read_issue & read_set1 & ~abort;
  reg  write_enable0;
  reg  write_enable1;

  always @(posedge clk) begin
    if (rst | abort) begin
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_enable0 <= write_issue & ~write_set1;
      write_enable1 <= write_issue & write_set1;
    end
  end

  cde_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (write_issue | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  generate
    for (j = 0; j < 4; j = j + 1) begin : bank_port
      wire [1:0] read_source = j[1:0] ^ read_select;
      wire [1:0] write_source = j[1:0] ^ write_select;
      wire [7:0] read_address = slot_address(pass1, pass2, pass3, read_count, read_source);
      reg  [7:0]  write_address;
      reg  [63:0] write_word;

      always @(posedge port_clk) begin
        write_address <= slot_address(pass1, pass2, pass3, write_position, write_source);
        write_word <= slot_words[64*write_source +: 64];
      end

      assign spectrum_enable[j] = read_enable0 | (write_enable0 & ~abort);
      assign spectrum_enable[j+4] = read_enable1 | (write_enable1 & ~abort);
      assign spectrum_write[j] = write_enable0 & ~abort;
      assign spectrum_write[j+4] = write_enable1 & ~abort;
      assign spectrum_address[8*j +: 8] = read_set0 ? read_address : write_address;
      assign spectrum_address[8*j+32 +: 8] = read_set1 ? read_address : write_address;
      assign spectrum_write_data[64*j +: 64] = write_word;
    end
  endgenerate

  function [7:0] slot_address;
    input       first;
    input       second;
    input       third;
    input [7:0] count;
    input [1:0] slot;
    begin
      if (first) begin
        slot_address = {count[0], slot, count[7:3]};
      end else if (second) begin
        slot_address = {count[7:5], count[0], slot, count[4:3]};
      end else if (third) begin
        slot_address = {count[7:2], count[0], slot[1]};
      end else begin
        slot_address = count;
      end
    end
  endfunction

  // operation done, after the last write of a capture or a pass was issued
  reg done_q;

  always @(posedge clk) begin
    if (rst | abort) begin
      done_q <= 1'b0;
    end else begin
      done_q <= write_issue & (write_position == 8'd255);
    end
  end

  assign done = done_q;

  // phase window, a read or a read-modify-write of one word while idle
  wire [10:0] pa_position = {pa_bin[2:0], pa_bin[5:3], pa_bin[8:6], pa_bin[10:9]};

  reg        pa_busy;
  reg [1:0]  pa_step;
  reg        pa_done_q;
  reg        pa_is_write;
  reg [1:0]  pa_bank;
  reg [7:0]  pa_address;
  reg        pa_half;
  reg [15:0] pa_data;
  reg [15:0] pa_rdata_q;

  wire [31:0] pa_word = phase_read_data[32*pa_bank +: 32];
  wire        pa_finish = pa_busy & (pa_step == 2'd3);

  always @(posedge clk) begin
    if (rst | abort) begin
      pa_busy <= 1'b0;
      pa_step <= 2'd0;
      pa_done_q <= 1'b0;
    end else begin
      pa_done_q <= pa_finish;
      if (pa_req) begin
        pa_busy <= 1'b1;
        pa_step <= 2'd0;
      end else if (pa_finish) begin
        pa_busy <= 1'b0;
      end else if (pa_busy) begin
        pa_step <= pa_step + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (pa_req) begin
      pa_is_write <= pa_write;
      pa_bank <= {pa_position[9] ^ pa_position[6] ^ pa_position[3] ^ pa_position[1], pa_position[8] ^ pa_position[5] ^ pa_position[2]};
      pa_address <= pa_position[10:3];
      pa_half <= pa_position[0];
      pa_data <= pa_wdata;
    end
  end

  always @(posedge clk) begin
    if (pa_finish & ~pa_is_write) begin
      pa_rdata_q <= pa_half ? pa_word[31:16] : pa_word[15:0];
    end
  end

  assign pa_done = pa_done_q;
  assign pa_rdata = pa_rdata_q;

  // phase bank ports
  wire pa_read_issue = pa_busy & (pa_step == 2'd0) & ~abort;
  wire pa_write_issue = pa_finish & pa_is_write & ~abort;
  wire sweep_phase_issue = phase_reading & ~abort;

  generate
    for (j = 0; j < 4; j = j + 1) begin : phase_port
      wire [31:0] own_word = phase_read_data[32*j +: 32];
      wire        selected = (pa_bank == j[1:0]);

      assign phase_enable[j] = sweep_phase_issue | ((pa_read_issue | pa_write_issue) & selected);
      assign phase_write[j] = pa_write_issue & selected;
      assign phase_address[8*j +: 8] = phase_reading ? phase_count : pa_address;
      assign phase_write_data[32*j +: 32] = pa_half ? {pa_data, own_word[15:0]} : {own_word[31:16], pa_data};
    end
  endgenerate

endmodule
