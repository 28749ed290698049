# the nets that the change of metal revision 1 routes, which its sign-off exempts from the frozen layers;
# written by flow/pochard_cde/check_change.py from the change's list of nets
[frozen]
except = [
  "_000198_",
  "_000199_",
  "_000328_",
  "_000329_",
  "_000330_",
  "_000331_",
  "_000332_",
  "_000333_",
  "_000334_",
  "_000335_",
  "_000336_",
  "_000337_",
  "_000338_",
  "_000339_",
  "_000340_",
  "_000341_",
  "_000342_",
  "_000343_",
  "_000344_",
  "_000345_",
  "_000346_",
  "_000347_",
  "_000348_",
  "_000349_",
  "_000350_",
  "_000351_",
  "_000352_",
  "_000353_",
  "_000354_",
  "_000355_",
  "_000356_",
  "_000357_",
  "_000358_",
  "_000359_",
  "_000360_",
  "_000361_",
  "_000362_",
  "_000363_",
  "_000364_",
  "_000365_",
  "_000366_",
  "_000367_",
  "_011734_",
  "_011800_",
  "_011809_",
  "_068546_",
  "eco1_done_clear_51",
  "eco1_done_clear_52",
  "eco1_done_clear_53",
  "eco1_done_clear_54",
  "eco1_done_clear_55",
  "eco1_done_clear_56",
  "eco1_done_clear_57",
  "eco1_done_clear_58",
  "eco1_done_clear_59",
  "eco1_done_clear_60",
  "eco1_done_clear_61",
  "eco1_done_clear_62",
  "eco1_done_clear_63",
  "eco1_done_clear_66",
  "eco1_done_clear_67",
  "eco1_done_clear_hop_repeated_64",
  "eco1_done_clear_hop_repeated_65",
  "eco1_done_next_68",
  "eco1_done_rise_49",
  "eco1_done_rise_50",
  "eco1_est_valid_port_repeated_40",
  "eco1_est_valid_port_repeated_41",
  "eco1_est_valid_port_repeated_42",
  "eco1_est_valid_port_repeated_43",
  "eco1_est_valid_port_repeated_44",
  "eco1_est_valid_port_repeated_45",
  "eco1_estimate_port_next_48",
  "eco1_estimate_run_end_repeated_47",
  "eco1_estimate_zero_1",
  "eco1_estimate_zero_10",
  "eco1_estimate_zero_11",
  "eco1_estimate_zero_12",
  "eco1_estimate_zero_13",
  "eco1_estimate_zero_14",
  "eco1_estimate_zero_15",
  "eco1_estimate_zero_16",
  "eco1_estimate_zero_17",
  "eco1_estimate_zero_18",
  "eco1_estimate_zero_19",
  "eco1_estimate_zero_2",
  "eco1_estimate_zero_20",
  "eco1_estimate_zero_21",
  "eco1_estimate_zero_22",
  "eco1_estimate_zero_23",
  "eco1_estimate_zero_24",
  "eco1_estimate_zero_25",
  "eco1_estimate_zero_26",
  "eco1_estimate_zero_27",
  "eco1_estimate_zero_28",
  "eco1_estimate_zero_29",
  "eco1_estimate_zero_3",
  "eco1_estimate_zero_30",
  "eco1_estimate_zero_31",
  "eco1_estimate_zero_32",
  "eco1_estimate_zero_33",
  "eco1_estimate_zero_34",
  "eco1_estimate_zero_35",
  "eco1_estimate_zero_36",
  "eco1_estimate_zero_37",
  "eco1_estimate_zero_38",
  "eco1_estimate_zero_39",
  "eco1_estimate_zero_4",
  "eco1_estimate_zero_5",
  "eco1_estimate_zero_6",
  "eco1_estimate_zero_7",
  "eco1_estimate_zero_8",
  "eco1_estimate_zero_9",
  "est_valid",
  "input_net3499",
  "input_net3500",
  "input_net3501",
  "input_net3502",
  "input_net3503",
  "input_net3504",
  "input_net3505",
  "input_net3506",
  "input_net3507",
  "input_net3508",
  "input_net3510",
  "input_net3518",
  "input_net3527",
  "net4802",
  "scan_net_70267",
  "spare_clk_16_low",
  "spare_clk_18_low",
  "spare_clk_21_low",
  "spare_clk_35_low",
  "spare_clk_42_high",
  "spare_clk_42_low",
  "spare_clk_50_low",
  "spare_clk_53_high",
  "spare_clk_53_low",
  "spare_clk_54_high",
  "spare_clk_54_low",
  "spare_clk_56_high",
  "spare_clk_56_low",
  "spare_clk_62_high",
  "spare_clk_62_low",
  "spare_clk_64_high",
  "spare_clk_64_low",
  "spare_clk_70_high",
  "spare_clk_70_low",
  "spare_clk_76_low",
  "spare_clk_78_high",
  "spare_clk_78_low",
  "spare_pclk_43_high",
  "spare_pclk_43_low",
  "spare_pclk_55_high",
  "spare_pclk_55_low",
  "spare_pclk_57_high",
  "spare_pclk_57_low",
  "spare_pclk_63_high",
  "spare_pclk_63_low",
  "spare_pclk_65_high",
  "spare_pclk_65_low",
]
