module cde_reset_sync (
  input  clk,
  input  reset_n_in,
  output reset_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = ~stage2;

endmodule
