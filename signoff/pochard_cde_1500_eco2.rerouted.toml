# the nets that the change of revision 2 routes, which its sign-off exempts from the frozen layers; the
# fill that its cells replace is not listed, since the frozen placement does not count fill; written
# by flow/pochard_cde/check_change2.py from the change's lists
[frozen]
except = [
  "_014430_",
  "_016625_",
  "_016626_",
  "_019099_",
  "_021668_",
  "_023466_",
  "_025307_",
  "_026267_",
  "_030265_",
  "_030269_",
  "_030765_",
  "_032720_",
  "_035976_",
  "_037765_",
  "clknet_2_1_0_clk_trunk_14199",
  "clknet_2_3_0_clk_trunk_14199",
  "net106",
  "net136",
  "net142",
  "net170",
  "net171",
  "net191",
  "net226",
  "net238",
  "net40",
  "net4284",
  "net54",
  "net7",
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
  "u_datapath_u_phase_bank0_u_ram_clock4200",
  "u_datapath_u_phase_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank0_u_ram_clock_delay_output_1",
  "u_datapath_u_phase_bank0_u_ram_clock_feed4201",
  "u_datapath_u_phase_bank1_u_ram_clock4202",
  "u_datapath_u_phase_bank1_u_ram_clock_branch_output",
  "u_datapath_u_phase_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank2_u_ram_clock4204",
  "u_datapath_u_phase_bank3_u_ram_clock4206",
  "u_datapath_u_spectrum_bank0_u_ram_clock4208",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank0_u_ram_clock_feed4209",
  "u_datapath_u_spectrum_bank1_u_ram_clock4210",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank1_u_ram_clock_feed4211",
  "u_datapath_u_spectrum_bank2_u_ram_clock4212",
  "u_datapath_u_spectrum_bank2_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank2_u_ram_clock_delay_output_1",
  "u_datapath_u_spectrum_bank2_u_ram_clock_feed4213",
  "u_datapath_u_spectrum_bank3_u_ram_clock4214",
  "u_datapath_u_spectrum_bank3_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank3_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank4_u_ram_clock4216",
  "u_datapath_u_spectrum_bank4_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank5_u_ram_clock4218",
  "u_datapath_u_spectrum_bank5_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank6_u_ram_clock4220",
  "u_datapath_u_spectrum_bank6_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank7_u_ram_clock4222",
  "u_datapath_u_spectrum_bank7_u_ram_clock_delay_output_0",
  "u_search.u_figure_memory.read_clk",
  "u_search.u_figure_memory.write_clk",
  "u_search_u_figure_memory_u_ram_clock4224",
  "u_search_u_figure_memory_u_ram_clock_delay_output_0",
  "u_search_u_figure_memory_u_ram_clock_delay_output_1",
  "u_search_u_figure_memory_u_ram_clock_split_delay_output_0",
  "u_search_u_figure_memory_u_ram_clock_split_delay_output_1",
]
