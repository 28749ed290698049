set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# SDFH and SDFL have QN only. A flop with QN keeps its pins, and one with Q takes an inverter at D,
# so that its QN gives the old Q.
set inverters 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge negated size flavour]} {
    error "$master [$inst getName] has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin of $master"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  if {$negated eq "N"} {
    [$scan findITerm D] connect $data
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] scan_data_inverter_$inverters]
    set inverted [odb::dbNet_create $block scan_data_inverted_$inverters]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted
    [$scan findITerm D] connect $inverted
    incr inverters
  }
}
global_connect
puts "scan twins: [llength $flops] flops, $inverters with an inverter at D"
