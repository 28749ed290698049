set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# the clock port behind a net, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [[driving_pin $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$net getName] comes from $master [$inst getName]"
    }
  }
}

# position along a Hilbert curve over the core, so that neighbours on the curve are neighbours on the die
proc curve_index {inst} {
  global core
  set side 1024
  set box [$inst getBBox]
  set x [expr {min($side - 1, max(0, int(($side * (([$box xMin] + [$box xMax]) / 2 - [$core xMin])) / [$core dx])))}]
  set y [expr {min($side - 1, max(0, int(($side * (([$box yMin] + [$box yMax]) / 2 - [$core yMin])) / [$core dy])))}]
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops([clock_root [[$inst findITerm CLK] getNet]]) $inst
  }
}
if {[lsort [array names flops]] ne {clk pclk}} {
  error "scan flops on clocks [array names flops], expected clk and pclk"
}

# a synchronizer's first stage goes straight before its second, so that it neither ends a chain
# nor feeds a scan input other than its own second stage; a stage of a bus of synchronizers has its bit's bracket
# escaped in the database's name
foreach domain {clk pclk} {
  set ordered {}
  foreach inst $flops($domain) {
    set name [$inst getName]
    if {[regexp {(^|[./])stage2(\\?[\[$_.]|$)} $name]} continue
    if {[regsub {(^|[./])stage1(\\?[\[$_.]|$)} $name {\1stage2\2} second]} {
      set partner [$block findInst $second]
      if {$partner eq "NULL"} {
        error "synchronizer stage $name has no second stage $second"
      }
      lappend ordered [list [curve_index $inst] $inst $partner]
    } else {
      lappend ordered [list [curve_index $inst] $inst]
    }
  }
  set units($domain) [lsort -integer -index 0 $ordered]
}

# chains 0 to 14 share the clk flops in runs along the curve, chain 15 takes the pclk flops
set total [llength $flops(clk)]
set chain 0
set members {}
set count 0
foreach unit $units(clk) {
  if {$count >= round(($chain + 1) * $total / double($clk_chains)) && $chain < $clk_chains - 1} {
    set chain_flops($chain) $members
    set members {}
    incr chain
  }
  lappend members {*}[lrange $unit 1 end]
  incr count [expr {[llength $unit] - 1}]
}
set chain_flops($chain) $members
set chain_flops($clk_chains) {}
foreach unit $units(pclk) {
  lappend chain_flops($clk_chains) {*}[lrange $unit 1 end]
}

# stitch
# SI takes the QN of the flop before, so the data inverts at every stage of a chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] scan_net_[$inst getId]]
  }

  # the chain end takes the place of the tie on scan_out, which may stand behind a port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [driving_pin [$port getNet]]
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [$port getNet]
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  } else {
    set input [input_pin $inst]
    set tie [[driving_pin [$input getNet]] getInst]
    while {[regexp {^(BUF|HB)} [[$tie getMaster] getName]]} {
      set tie [[driving_pin [[input_pin $tie] getNet]] getInst]
    }
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a tie"
    }
    $input connect $previous
  }
  puts "scan chain $chain: [llength $chain_flops($chain)] flops"
}

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[output_pin $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
