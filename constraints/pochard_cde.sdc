# times in ps and loads in fF, the units of the ASAP7 libraries

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pochard_cde.sdc: unknown mode $mode"
}

# speed grade in MHz, 1350 unless named: it sets the functional clk period, from which every clk figure below
# is derived
set grade 1350
if {[info exists ::CDE_GRADE]} {
  set grade $::CDE_GRADE
} elseif {[info exists ::env(CDE_GRADE)]} {
  set grade $::env(CDE_GRADE)
}
set grade_periods {1350 741 1500 667}
if {![dict exists $grade_periods $grade]} {
  error "pochard_cde.sdc: unknown speed grade $grade"
}
set func_period [dict get $grade_periods $grade]

# port budgets on clk, as shares of the functional period rounded down to the ps: 407, 333 and 296 ps at 1,350 MHz,
# 366, 300 and 266 ps at 1,500 MHz. Every mode keeps the functional budgets of its grade.
set through_budget [expr {int(floor(0.55 * $func_period))}]
set sample_budget [expr {int(floor(0.45 * $func_period))}]
set estimate_budget [expr {int(floor(0.40 * $func_period))}]

# clocks
if {$mode eq "func"} {
  set clk_period $func_period
  set pclk_period 4000
} else {
  set clk_period 10000
  set pclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their delays take twice the cells' derate and their setup and hold
# checks grow by the same 10%
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# scan enable, low in func and high in shift
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports {clk pclk}]]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# clk: through bus
set_input_delay {*}$at_clk -max $through_budget [get_ports {tu_in_data[*] tu_in_valid}]
set_input_delay {*}$at_clk -min 0 [get_ports {tu_in_data[*] tu_in_valid}]
set_output_delay {*}$at_clk -max $through_budget [get_ports {tu_out_data[*] tu_out_valid}]
set_output_delay {*}$at_clk -min 0 [get_ports {tu_out_data[*] tu_out_valid}]

# clk: sample tap
set_input_delay {*}$at_clk -max $sample_budget [get_ports {smp_data[*] smp_first smp_valid}]
set_input_delay {*}$at_clk -min 0 [get_ports {smp_data[*] smp_first smp_valid}]
set_output_delay {*}$at_clk -max $sample_budget [get_ports smp_ready]
set_output_delay {*}$at_clk -min 0 [get_ports smp_ready]

# clk: estimate
set_output_delay {*}$at_clk -max $estimate_budget [get_ports {est_valid est_index[*] est_figure[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {est_valid est_index[*] est_figure[*]}]

# pclk: apb and done
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr done}]
set_input_delay {*}$at_pclk -max 2000 $apb_inputs
set_input_delay {*}$at_pclk -min 0 $apb_inputs
set_output_delay {*}$at_pclk -max 2000 $apb_outputs
set_output_delay {*}$at_pclk -min 0 $apb_outputs

# scan chains, 0 to 14 on clk and 15 on pclk
# the ports stay timed in func, where nothing shifts, so that no path from them is left unbounded
if {$mode eq "func"} {
  set scan_budget $sample_budget
} else {
  set scan_budget 5000
}
set clk_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[15]}]]
set clk_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[15]}]]
set_input_delay {*}$at_clk -max $scan_budget $clk_scan_in
set_input_delay {*}$at_clk -min 0 $clk_scan_in
set_output_delay {*}$at_clk -max $scan_budget $clk_scan_out
set_output_delay {*}$at_clk -min 0 $clk_scan_out
set_input_delay {*}$at_pclk -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$at_pclk -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$at_pclk -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$at_pclk -min 0 [get_ports {scan_out[15]}]

# crossings between clk and pclk
# every crossing ends in a two-flop synchronizer or carries data held until the acknowledge, so its paths are bounded
# to one functional clk period, instead of being timed between two unrelated clocks
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $func_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $func_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and prst_n are asynchronous at their pins and reach only their two-flop synchronizers, so they are bounded
# like a crossing and have no hold check
set_max_delay -ignore_clock_latency -from [get_ports {rst_n prst_n}] $func_period
set_false_path -hold -from [get_ports {rst_n prst_n}]
