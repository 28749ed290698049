module cde_enable_monitor (
  input clk,
  input read_enable,
  input write_enable
);

  import cde_enable_pkg::*;

  int memory;

  // a memory of another bench's design is left alone
  initial begin
    memory = -1;
    if (contains($sformatf("%m"), "pochard_cde_tb.dut.")) begin
      memory = memory_of_path($sformatf("%m"));
      if (memory < 0)
        unplaced_monitors++;
      else
        monitors[memory]++;
    end
  end

  always @(posedge clk) begin
    if (memory >= 0) begin
      sampled_read[memory] = read_enable === 1'b1;
      sampled_write[memory] = write_enable === 1'b1;
      sampled_unknown[memory] = $isunknown({read_enable, write_enable});
      sampled_time[memory] = $realtime;
    end
  end

endmodule

bind fakeram_256x64 cde_enable_monitor enable_monitor (
  .clk          (clk),
  .read_enable  (ce_in & ~we_in),
  .write_enable (ce_in & we_in)
);

bind fakeram7_256x32 cde_enable_monitor enable_monitor (
  .clk          (clk),
  .read_enable  (ce_in & ~we_in),
  .write_enable (ce_in & we_in)
);

bind fakeregfile_64x64 cde_enable_monitor enable_monitor (
  .clk          (rclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);
