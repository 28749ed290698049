set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# leakage of the final layout at one corner, in a session of its own; leakage needs no activity, so only the
# Liberty's state-averaged figures are summed, cells and macros apart
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
load_constraints $env(SDC)
set cells 0.0
set macros 0.0
set flavours [dict create LVT 0.0 SLVT 0.0 RVT 0.0]
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[string match fake* $ref]} {
    set macros [expr {$macros + $power}]
    continue
  }
  set cells [expr {$cells + $power}]
  switch -glob -- $ref {
    *_ASAP7_75t_SL { dict set flavours SLVT [expr {[dict get $flavours SLVT] + $power}] }
    *_ASAP7_75t_L { dict set flavours LVT [expr {[dict get $flavours LVT] + $power}] }
    *_ASAP7_75t_R { dict set flavours RVT [expr {[dict get $flavours RVT] + $power}] }
  }
}
set report [open $env(REPORT) w]
puts $report [format "corner %s: leakage of the standard cells %.4f mW (LVT %.4f, SLVT %.4f, RVT %.4f), of the macros %.4f mW" \
  $env(CORNER) [expr {$cells * 1e3}] [expr {[dict get $flavours LVT] * 1e3}] [expr {[dict get $flavours SLVT] * 1e3}] \
  [expr {[dict get $flavours RVT] * 1e3}] [expr {$macros * 1e3}]]
close $report
