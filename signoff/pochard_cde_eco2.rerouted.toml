# the nets that the change of revision 2 routes, which its sign-off exempts from the frozen layers; the
# fill that its cells replace is not listed, since the frozen placement does not count fill; written
# by flow/pochard_cde/check_change2.py from the change's lists
[frozen]
except = [
  "_013207_",
  "_014741_",
  "_016219_",
  "_022231_",
  "_024748_",
  "_025754_",
  "_025757_",
  "_026825_",
  "_027866_",
  "_029742_",
  "_029751_",
  "_031366_",
  "_031367_",
  "clknet_2_1_0_clk_trunk_14374",
  "clknet_2_2_0_clk_trunk_14374",
  "net120",
  "net124",
  "net147",
  "net172",
  "net186",
  "net19",
  "net195",
  "net26",
  "net5430",
  "net7784",
  "net90",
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
  "u_datapath_u_phase_bank0_u_ram_clock4375",
  "u_datapath_u_phase_bank0_u_ram_clock_branch_output",
  "u_datapath_u_phase_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank1_u_ram_clock4377",
  "u_datapath_u_phase_bank2_u_ram_clock4379",
  "u_datapath_u_phase_bank2_u_ram_clock_branch_output",
  "u_datapath_u_phase_bank3_u_ram_clock4381",
  "u_datapath_u_phase_bank3_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank0_u_ram_clock4383",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank0_u_ram_clock_feed4384",
  "u_datapath_u_spectrum_bank1_u_ram_clock4385",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank1_u_ram_clock_feed4386",
  "u_datapath_u_spectrum_bank2_u_ram_clock4387",
  "u_datapath_u_spectrum_bank3_u_ram_clock4389",
  "u_datapath_u_spectrum_bank3_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank4_u_ram_clock4391",
  "u_datapath_u_spectrum_bank4_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank5_u_ram_clock4393",
  "u_datapath_u_spectrum_bank5_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank6_u_ram_clock4395",
  "u_datapath_u_spectrum_bank7_u_ram_clock4397",
  "u_datapath_u_spectrum_bank7_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank7_u_ram_clock_feed4398",
  "u_search.u_figure_memory.read_clk",
  "u_search.u_figure_memory.write_clk",
  "u_search_u_figure_memory_u_ram_clock4399",
  "u_search_u_figure_memory_u_ram_clock_delay_output_0",
  "u_search_u_figure_memory_u_ram_clock_delay_output_1",
]
