module cde_capture (
  input          clk,
  input          rst,
  input          scan_en,
  input          abort,
  input          start,
  input  [159:0] smp_data,
  input          smp_valid,
  input          smp_first,
  output         smp_ready,
  output         beat_valid,
  output [7:0]   beat_index,
  output [255:0] beat_words
);

  reg         capturing;
  reg         aligned;
  reg  [7:0]  beat_count;
  reg         beat_valid_q;
  reg  [7:0]  beat_index_q;
  reg  [159:0] sample_q;
  wire        capture_clk;

  // beats before the first marked one are taken and dropped
  wire accept = capturing & smp_valid & (aligned | smp_first);
  wire last_beat = accept & (beat_count == 8'd255);

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | capturing | beat_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (rst | abort) begin
      capturing <= 1'b0;
      aligned <= 1'b0;
      beat_count <= 8'd0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      if (start) begin
        capturing <= 1'b1;
        aligned <= 1'b0;
        beat_count <= 8'd0;
      end else begin
        if (last_beat) begin
          capturing <= 1'b0;
        end
        if (accept) begin
          aligned <= 1'b1;
          beat_count <= beat_count + 8'd1;
        end
      end
    end
  end

  always @(posedge capture_clk) begin
    sample_q <= smp_data;
    beat_index_q <= beat_count;
  end

  // sample times 64
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      assign beat_words[32*l +: 16] = {sample_q[20*l +: 10], 6'd0};
      assign beat_words[32*l+16 +: 16] = {sample_q[20*l+10 +: 10], 6'd0};
    end
  endgenerate

  assign smp_ready = capturing;
  assign beat_valid = beat_valid_q;
  assign beat_index = beat_index_q;

endmodule
