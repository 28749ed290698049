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

  reg          capturing;
  reg          collecting;
  reg          offered;
  reg          valid_q;
  reg          first_q;
  reg  [159:0] sample_q;
  reg          aligned;
  reg  [7:0]   beat_count;
  wire         capture_clk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | collecting | offered | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // tap inputs, registered before any logic
  always @(posedge capture_clk) begin
    valid_q <= smp_valid;
    first_q <= smp_first;
    sample_q <= smp_data;
  end

  // a registered beat is taken if ready was offered with it, and beats before the first marked one are dropped
  wire take = offered & valid_q & (aligned | first_q);

  // beats transferred before this cycle are beat_count + take, and the block ends with the 256th
  wire block_end = take & (beat_count == 8'd255);

  // ready falls once the 256th beat is transferred: transfers before this cycle are beat_count + take, and the one in
  // this cycle is judged from the smp_valid pin itself, since the registered copy comes a cycle late; ready stays high
  // from the start of a capture to its 256th transfer, and no 257th beat can be transferred
  wire transfer_now = capturing & smp_valid;
  wire ready_full = ((beat_count == 8'd255) & (take | transfer_now)) | ((beat_count == 8'd254) & take & transfer_now);

  always @(posedge capture_clk) begin
    if (rst | abort) begin
      capturing <= 1'b0;
      collecting <= 1'b0;
      offered <= 1'b0;
      aligned <= 1'b0;
      beat_count <= 8'd0;
    end else begin
      offered <= capturing;
      if (start) begin
        capturing <= 1'b1;
        collecting <= 1'b1;
        aligned <= 1'b0;
        beat_count <= 8'd0;
      end else begin
        capturing <= collecting & ~block_end & ~ready_full;
        if (block_end) begin
          collecting <= 1'b0;
        end
        if (take) begin
          aligned <= 1'b1;
          beat_count <= beat_count + 8'd1;
        end
      end
    end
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
  assign beat_valid = take;
  assign beat_index = beat_count;

endmodule
