source [file dirname [file normalize [info script]]]/../lib/port_timing.tcl

source $env(BLOCK_SETUP)
set column ${design}_column
set copies {u_copy0 u_copy1}

# net of the column on a port of a copy
# each copy has a clock port of its own, so that the spine's skew between them can be set. Copy 0's through bus
# outputs drive copy 1's inputs, and any other port stays on a wire of its copy.
proc column_net {index port} {
  if {$port eq "clk"} {
    return clk_$index
  }
  if {$port in {pclk scan_en}} {
    return $port
  }
  if {($index == 0 && [string match tu_out_* $port]) || ($index == 1 && [string match tu_in_* $port])} {
    regsub {^tu_(in|out)_} $port tu_ net
    return $net
  }
  return copy${index}_$port
}

proc bits {range name} {
  if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    return [list $name]
  }
  set step [expr {$high >= $low ? -1 : 1}]
  set names {}
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend names $name\[$bit\]
  }
  return $names
}

# top
set ports [netlist_ports $env(NETLIST) $design]
set top_ports {clk_0 clk_1 pclk scan_en}
set wires {}
set connections {}
set joined [dict create]
foreach index {0 1} {
  set pins {}
  foreach port $ports {
    lassign $port direction range name
    set net [column_net $index $name]
    if {$net ni $top_ports && ![dict exists $wires $net]} {
      dict set wires $net $range
    }
    lappend pins .$name\($net\)
    foreach bit [bits $range $name] {
      regsub {^[^\[]+} $bit $net net_bit
      if {$net in $top_ports || [string match tu_* $net]} {
        dict lappend joined $net_bit [list $index $bit]
      }
    }
  }
  lappend connections " $design [lindex $copies $index] ([join $pins {, }]);"
}

set channel [open $env(COLUMN_TOP) w]
puts $channel "module $column ([join $top_ports {, }]);"
foreach port $top_ports {
  puts $channel " input $port;"
}
dict for {net range} $wires {
  puts $channel " wire [string trim "$range $net"];"
}
puts $channel [join $connections \n]
puts $channel endmodule
close $channel

# parasitics of the nets that cross between copies or come from the column's ports
# each copy's SPEF ends such a net at its port, so the two halves are joined at one node here; coupling counts as
# capacitance to ground, as the timer takes it
set wanted [dict create]
dict for {net members} $joined {
  foreach member $members {
    dict set wanted [lindex $member 1] {}
  }
}

set names [dict create]
set sections [dict create]
set units {}
set channel [open $env(SPEF)]
set part header
while {[gets $channel line] >= 0} {
  switch -glob -- $line {
    {\*NAME_MAP} {
      set part map
    }
    {\*PORTS} -
    {\*POWER_NETS*} -
    {\*GROUND_NETS*} {
      set part ports
    }
    {\*D_NET *} {
      set part net
      set section [list $line]
      set port {}
    }
    {\*END} {
      if {$part eq "net" && $port ne ""} {
        dict set sections $port $section
      }
      set part ports
    }
    default {
      if {$part eq "header" && [regexp {^\*[TCRL]_UNIT } $line]} {
        lappend units $line
      } elseif {$part eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
        dict set names $id $name
      } elseif {$part eq "net"} {
        lappend section $line
        if {[regexp {^\*P\s+(\S+)} $line -> name]} {
          if {[dict exists $names $name]} {
            set name [dict get $names $name]
          }
          if {[dict exists $wanted $name]} {
            set port $name
          }
        }
      }
    }
  }
}
close $channel

# name in the column of a node of one copy's half of a net, where the copy's port becomes the joining node
proc node_name {node net net_id join offset prefix} {
  global names
  if {![regexp {^(\*\d+):(.+)$} $node -> id pin]} {
    return $join
  }
  if {$id eq $net_id} {
    return $net:[expr {$offset + $pin}]
  }
  return $prefix[dict get $names $id]:$pin
}

proc own_node {node net_id pins} {
  return [expr {![string match {\**} $node] || [string first $net_id: $node] == 0 || $node in $pins}]
}

set channel [open $env(COLUMN_PARASITICS) w]
puts $channel "*SPEF \"ieee 1481-1999\""
puts $channel "*DESIGN \"$column\""
puts $channel "*DATE \"\"\n*VENDOR \"\""
puts $channel "*PROGRAM \"[file tail [info script]]\"\n*VERSION \"\""
puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel [join $units \n]

dict for {net_name members} $joined {
  set join $net_name
  if {$net_name ni $top_ports} {
    set join $net_name:1
  }
  set total 0.0
  set pins {}
  set capacitance [dict create]
  set resistors {}
  foreach member $members {
    lassign $member index port
    if {![dict exists $sections $port]} {
      error "no parasitics of port $port in $env(SPEF)"
    }
    set prefix [lindex $copies $index]/
    set offset [expr {($index + 1) * 100000}]
    set lines [dict get $sections $port]
    regexp {^\*D_NET\s+(\S+)\s+(\S+)} [lindex $lines 0] -> net_id net_total
    set total [expr {$total + $net_total}]
    set block {}
    set member_pins {}
    foreach line [lrange $lines 1 end] {
      if {[regexp {^\*(CONN|CAP|RES)} $line -> block]} continue
      set fields [regexp -all -inline {\S+} $line]
      switch $block {
        CONN {
          if {[lindex $fields 0] eq "*I"} {
            lappend member_pins [lindex $fields 1]
            set pin [node_name [lindex $fields 1] $net_name $net_id $join $offset $prefix]
            lappend pins "*I $pin [join [lrange $fields 2 end]]"
          }
        }
        CAP {
          set node [lindex $fields 1]
          if {[llength $fields] == 4 && ![own_node $node $net_id $member_pins]} {
            set node [lindex $fields 2]
          }
          set node [node_name $node $net_name $net_id $join $offset $prefix]
          if {![dict exists $capacitance $node]} {
            dict set capacitance $node 0.0
          }
          dict set capacitance $node [expr {[dict get $capacitance $node] + [lindex $fields end]}]
        }
        RES {
          set first [node_name [lindex $fields 1] $net_name $net_id $join $offset $prefix]
          set second [node_name [lindex $fields 2] $net_name $net_id $join $offset $prefix]
          lappend resistors [list $first $second [lindex $fields 3]]
        }
      }
    }
  }
  puts $channel "\n*D_NET $net_name $total\n*CONN"
  if {$net_name in $top_ports} {
    puts $channel "*P $net_name I"
  }
  puts $channel [join $pins \n]
  puts $channel *CAP
  set count 0
  dict for {node value} $capacitance {
    puts $channel "[incr count] $node $value"
  }
  puts $channel *RES
  set count 0
  foreach resistor $resistors {
    puts $channel "[incr count] [join $resistor]"
  }
  puts $channel *END
}
close $channel
