# the nets that the change of revision 2 routes and the fill that it removes where its gates and new
# buffers stand, which its sign-off exempts from the frozen layers and placement; written by
# flow/pochard_cde/check_change2.py from the change's lists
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
  "u_datapath_u_phase_bank1_u_ram_clock4202",
  "u_datapath_u_phase_bank1_u_ram_clock_branch_output",
  "u_datapath_u_phase_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_phase_bank2_u_ram_clock4204",
  "u_datapath_u_phase_bank3_u_ram_clock4206",
  "u_datapath_u_spectrum_bank0_u_ram_clock4208",
  "u_datapath_u_spectrum_bank0_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank1_u_ram_clock4210",
  "u_datapath_u_spectrum_bank1_u_ram_clock_delay_output_0",
  "u_datapath_u_spectrum_bank2_u_ram_clock4212",
  "u_datapath_u_spectrum_bank2_u_ram_clock_delay_output_0",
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
  "FILLER_161_1269",
  "FILLER_161_1291",
  "FILLER_161_1313",
  "FILLER_161_1696",
  "FILLER_161_1718",
  "FILLER_161_1740",
  "FILLER_161_1754",
  "FILLER_161_1758",
  "FILLER_162_1917",
  "FILLER_162_1939",
  "FILLER_162_1961",
  "FILLER_163_1080",
  "FILLER_163_2360",
  "FILLER_163_2382",
  "FILLER_163_2404",
  "FILLER_163_2410",
  "FILLER_163_2412",
  "FILLER_163_2573",
  "FILLER_164_1054",
  "FILLER_164_1076",
  "FILLER_164_1098",
  "FILLER_164_2378",
  "FILLER_164_2538",
  "FILLER_164_2560",
  "FILLER_164_2582",
  "FILLER_231_695",
  "FILLER_231_709",
  "FILLER_231_713",
  "FILLER_270_2400",
  "FILLER_270_2414",
  "FILLER_270_2420",
  "FILLER_273_2410",
  "FILLER_537_3100",
  "FILLER_538_3071",
  "FILLER_538_3093",
  "FILLER_538_3115",
  "FILLER_539_3074",
  "FILLER_539_3096",
  "FILLER_540_3068",
  "FILLER_540_3090",
  "FILLER_540_3112",
  "FILLER_544_1760",
  "FILLER_544_1782",
  "FILLER_544_1870",
  "FILLER_545_1760",
  "FILLER_545_1782",
  "FILLER_545_1804",
  "FILLER_545_1848",
  "FILLER_545_1870",
  "FILLER_545_1892",
  "FILLER_545_1902",
  "FILLER_546_1106",
  "FILLER_546_1128",
  "FILLER_546_1150",
  "FILLER_546_1194",
  "FILLER_546_1216",
  "FILLER_546_1238",
  "FILLER_546_1248",
  "FILLER_546_2414",
  "FILLER_546_2436",
  "FILLER_546_2458",
  "FILLER_546_2502",
  "FILLER_546_2524",
  "FILLER_546_2546",
  "FILLER_546_2556",
  "FILLER_547_1111",
  "FILLER_547_1133",
  "FILLER_547_1221",
  "FILLER_547_2419",
  "FILLER_547_2441",
  "FILLER_547_2507",
  "FILLER_547_2529",
]
