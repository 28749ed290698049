module cde_through_bus (
  input              clk,
  input      [511:0] in_data,
  input              in_valid,
  output reg [511:0] out_data,
  output reg         out_valid
);

  // no reset and no enable, so that a reset of this lane never cuts the bus
  always @(posedge clk) begin
    out_data <= in_data;
    out_valid <= in_valid;
  end

endmodule
