# clocks
# the functional clk period of the grade, as the hand-off constraints of the func mode give it
set sdc_file [open $::env(COLUMN_FUNC_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^create_clock -name clk -period ([0-9.]+)} $sdc_text -> clk_period]} {
  error "no clk period in $::env(COLUMN_FUNC_SDC)"
}
puts "column: clk period $clk_period ps from $::env(COLUMN_FUNC_SDC)"

# each copy takes clk on a port of its own, so that the spine's skew can be set between them
create_clock -name clk -period $clk_period [get_ports {clk_0 clk_1}]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
set_propagated_clock [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories, which flat timing alone sees, have a typical view only and take twice the cells' derate
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
if {[llength $memories] > 0} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
  set_timing_derate -early -cell_check 1.10 $memories
  set_timing_derate -late -cell_check 1.10 $memories
}

# func mode
set_case_analysis 0 [get_ports scan_en]
