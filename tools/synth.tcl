lassign $argv out_dir hierarchy
set sources [lrange $argv 2 end]
set top pochard_cde
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 4

# libraries, slow corner
# lvt first, since the first library sets the units and lvt is the base flavour
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
foreach memory $memories {
  lappend libraries $platform/lib/NLDM/$memory.lib
}
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# cells
# flip-flops are DFFHQNx1 to x3 only, which layout swaps for their SDFH scan twins, and the platform's xp and x1p
# sizes are barred as in layout; clock gates come only from the RTL, since none are inferred
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# every register keeps its name and polarity, so that the register-by-register checks of the netlist pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# the block is built flat; the run by module keeps every module's border only to count cells and paths by module
if {$hierarchy eq "modules"} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top $sources
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# estimate of the layout
# port budgets count from the registers' mean clock arrival, so the estimated clock tree must not be added to port
# paths; a late derate 5% above the layout's leaves room for what placement and the tree lose, and SLVT cells are
# priced up to keep room under the 28% limit for repair in layout
set_clock_latency 0 [get_clocks {clk pclk}]
set_timing_derate -late 1.10

# 40 ps more setup uncertainty on clk than layout's, since adders built to meet the estimate by a few ps lost up to
# 120 ps after placement on the wires at their ends
set_clock_uncertainty -setup 62 [get_clocks clk]
set_layout_estimate -figures {leak_price 0.1}

synthesize -effort high -stages $out_dir/stages

# results
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
report_results > $out_dir/$top.results.txt
report_design_area >> $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
report_checks -path_count 2000 -format end > $out_dir/$top.endpoints.txt

# flavour share
set counts [dict create LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total [expr [join [dict values $counts] +]]
set summary [open $out_dir/$top.flavours.txt w]
dict for {flavour count} $counts {
  puts $summary [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $summary
