# the nets that the change of revision 2 routes, which its sign-off exempts from the frozen layers; the
# fill that its cells replace is not listed, since the frozen placement does not count fill; written
# by flow/pochard_cde/check_change2.py from the change's lists
[frozen]
except = [
  "_013015_",
  "_017581_",
  "_021296_",
  "_022564_",
  "_023921_",
  "_024909_",
  "_025642_",
  "_025995_",
  "_026167_",
  "_027218_",
  "_027537_",
  "_028665_",
  "_030196_",
  "clknet_2_1_0_clk_trunk_14345",
  "clknet_2_2_0_clk_trunk_14345",
  "net100",
  "net11",
  "net123",
  "net18",
  "net202",
  "net220",
  "net221",
  "net241",
  "net249",
  "net4401",
  "net7",
  "net7370",
  "net94",
  "u_datapath.u_phase_bank0.ram_clk",
  "u_datapath.u_phase_bank1.ram_clk",
  "u_datapath.u_phase_bank2.ram_clk",
  "u_datapath.u_phase_bank3.ram_clk",
  "u_datapath.u_spectrum_bank0.ram_clk",
  "u_datapath.u_spectrum_bank1.ram_clk",
  "u_datapath.u_spectrum_bank2.ram_clk",
  "u_datapath.u_spectrum_bank3.ram_clk",
  "u_datapath.u_spectrum_bank4.ram_clk",
  "u_datapath.u_spectrum_bank5.ram_clk",
  "u_datapath.u_spectrum_bank6.ram_clk",
  "u_datapath.u_spectrum_bank7.ram_clk",
  "u_datapath_u_phase_bank0_u_ram_clock4346",
  "u_datapath_u_phase_bank0_u_ram_clock_branch_output",
  "u_datapath_u_phase_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank1_u_ram_clock4348",
  "u_datapath_u_phase_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank2_u_ram_clock4350",
  "u_datapath_u_phase_bank2_u_ram_clock_branch_output",
  "u_datapath_u_phase_bank2_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank3_u_ram_clock4352",
  "u_datapath_u_phase_bank3_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank0_u_ram_clock4354",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank0_u_ram_clock_feed4355",
  "u_datapath_u_spectrum_bank1_u_ram_clock4356",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank1_u_ram_clock_feed4357",
  "u_datapath_u_spectrum_bank2_u_ram_clock4358",
  "u_datapath_u_spectrum_bank3_u_ram_clock4360",
  "u_datapath_u_spectrum_bank3_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank3_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank4_u_ram_clock4362",
  "u_datapath_u_spectrum_bank4_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank4_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank5_u_ram_clock4364",
  "u_datapath_u_spectrum_bank5_u_ram_clock_feed4365",
  "u_datapath_u_spectrum_bank6_u_ram_clock4366",
  "u_datapath_u_spectrum_bank6_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank7_u_ram_clock4368",
  "u_datapath_u_spectrum_bank7_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank7_u_ram_clock_feed4369",
  "u_search.u_figure_memory.read_clk",
  "u_search.u_figure_memory.write_clk",
  "u_search_u_figure_memory_u_ram_clock4370",
  "u_search_u_figure_memory_u_ram_clock_delay_output_0",
  "u_search_u_figure_memory_u_ram_clock_delay_output_1",
]
