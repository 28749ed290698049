set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# a scratch session from the DEF of the change, in which the router may touch only the nets that the change touched;
# the clocks are loaded at one corner so that the global router puts the changed clock nets on the clock layers, as
# the layout's own route did, since a long feed routed on M4 and M5 came 10 ps later than revision 1's
set corners $report_corner
read_timing_libraries
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $env(PNR_DIR)/change_unrouted.def
set block [ord::get_db_block]
set file [open $env(PNR_DIR)/change_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# every other net is held as special wiring with its own shapes, which the router neither rips up nor moves; the
# wire type and dont_touch do not stop it from moving a routed neighbour
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, [dict size $changed] to route"

set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
global_route -verbose
set_thread_count $threads
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $env(PNR_DIR)/change_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
set markers [detailed_route_num_drvs]
puts "router violations $markers"
write_def $env(PNR_DIR)/change_routed_scratch.def
if {$markers > 0} {
  error "the change's routing left $markers router violations"
}
