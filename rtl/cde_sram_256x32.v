module cde_sram_256x32 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  reg        enable_q;
  reg        write_q;
  reg [7:0]  address_q;
  reg [31:0] write_data_q;
  reg [31:0] read_data_q;
  wire [31:0] ram_data;

  // channel registers on both sides of the macro
  always @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    read_data_q <= ram_data;
  end

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (ram_data)
  );

  assign read_data = read_data_q;

endmodule
