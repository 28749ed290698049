# the nets that the change of revision 2 routes and the fill that it removes where its gates and new
# buffers stand, which its sign-off exempts from the frozen layers and placement; written by
# flow/pochard_cde/check_change2.py from the change's lists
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
  "u_datapath_u_phase_bank2_u_ram_clock_feed4380",
  "u_datapath_u_phase_bank3_u_ram_clock4381",
  "u_datapath_u_phase_bank3_u_ram_clock_branch_output",
  "u_datapath_u_spectrum_bank0_u_ram_clock4383",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank1_u_ram_clock4385",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_0",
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
  "FILLER_136_2519",
  "FILLER_136_2529",
  "FILLER_136_2531",
  "FILLER_139_2498",
  "FILLER_139_2520",
  "FILLER_139_2542",
  "FILLER_139_2556",
  "FILLER_162_1284",
  "FILLER_164_1261",
  "FILLER_164_1283",
  "FILLER_164_1305",
  "FILLER_164_2336",
  "FILLER_164_2358",
  "FILLER_164_2380",
  "FILLER_165_1041",
  "FILLER_165_1063",
  "FILLER_165_1085",
  "FILLER_165_1099",
  "FILLER_166_1056",
  "FILLER_170_1879",
  "FILLER_170_1901",
  "FILLER_170_1923",
  "FILLER_171_1710",
  "FILLER_171_1732",
  "FILLER_171_1754",
  "FILLER_265_2268",
  "FILLER_265_2290",
  "FILLER_282_1233",
  "FILLER_537_3068",
  "FILLER_537_3090",
  "FILLER_538_3071",
  "FILLER_538_3093",
  "FILLER_538_3115",
  "FILLER_539_3068",
  "FILLER_539_3090",
  "FILLER_539_3112",
  "FILLER_540_3074",
  "FILLER_544_1106",
  "FILLER_544_1128",
  "FILLER_544_1760",
  "FILLER_544_1782",
  "FILLER_545_1106",
  "FILLER_545_1128",
  "FILLER_545_1150",
  "FILLER_545_1760",
  "FILLER_545_1782",
  "FILLER_545_1804",
  "FILLER_545_1848",
  "FILLER_545_1870",
  "FILLER_545_1892",
  "FILLER_545_1902",
  "FILLER_546_1197",
  "FILLER_546_1219",
  "FILLER_546_1241",
  "FILLER_546_1247",
  "FILLER_546_2414",
  "FILLER_546_2436",
  "FILLER_546_2458",
  "FILLER_546_2502",
  "FILLER_546_2524",
  "FILLER_546_2546",
  "FILLER_546_2556",
  "FILLER_547_1206",
  "FILLER_547_1228",
  "FILLER_547_2508",
  "FILLER_547_2530",
]
