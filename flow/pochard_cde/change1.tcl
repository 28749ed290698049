set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/change_lib.tcl

read_db $env(BASE_DIR)/6_final.odb
set block [ord::get_db_block]
set nets_before [signal_net_pins]
read_spare_groups
hold_spares 0
set change_dir $env(PNR_DIR)

# change A: est_valid from a spare port register whose next state is estimate_valid's, gated by a zero detect of
# best_figure, the value that loads estimate_figure at the same edge; the register holds the complement, since the
# spare scan flop has QN only
set estimate_flop [find_instance {u_search.estimate_valid$_DFF_P_}]
set run_end_next [[$estimate_flop findITerm D] getNet]

# the next state at its own gate: where repair carried it through buffers or pairs of inverters to an
# estimate_valid placed beside the pins, the change taps it before them, beside the detect in the east
while 1 {
  set driver [[driving_pin $run_end_next] getInst]
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    set run_end_next [[$driver findITerm A] getNet]
    continue
  }
  if {[string match INV* $master]} {
    set first [[driving_pin [[$driver findITerm A] getNet]] getInst]
    if {[string match INV* [[$first getMaster] getName]]} {
      set run_end_next [[$first findITerm A] getNet]
      continue
    }
  }
  break
}
puts "change 1: estimate_valid's next state taken at [[[driving_pin $run_end_next] getInst] getName]"
set figure_bits {}
for {set bit 0} {$bit < 40} {incr bit} {
  set flop [find_instance "u_search.best_figure\[$bit\]\$_DFFE_PP_"]
  lappend figure_bits [signal [[$flop findITerm QN] getNet] p]
}
set port_net [[$block findBTerm est_valid] getNet]
set port_pin [bterm_point est_valid]

set preferred_clock clk

# zero detect beside the best_figure flops, each bit's QN high for a zero bit, so the tree is an AND of the QNs
set all_zero [clustered_and_tree $figure_bits estimate_zero n]
set detect_point [lrange $all_zero 2 3]

# the port register in the clk group nearest the detect's result, the last input of its next state to settle; the
# die's width lies on the port path, which has the budget for it, and the port is driven through repeaters from the
# register's QN
set port_flop [take_spare sdf {*}$detect_point clk]
note_use $port_flop "est_valid port register (complement)"
set port_state [[$port_flop findITerm QN] getNet]
set port_drive [repeat_toward $port_state {*}$port_pin est_valid_port]

# a port register within one repeat of the pin drives the port through the nearest spare BUFx4f, since its QN is
# too weak for the port's load
if {$port_drive eq $port_state} {
  set drive [take_spare buf {*}[instance_point $port_flop]]
  [$drive findITerm A] disconnect
  [$drive findITerm A] connect $port_state
  set port_drive [new_net est_valid_port_repeated]
  [$drive findITerm Y] connect $port_drive
  note_use $drive [$port_drive getName]
}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    note_disconnected $iterm
    $iterm disconnect
  }
}
set last_repeater [driving_pin $port_drive]
$last_repeater disconnect
odb::dbNet_destroy $port_drive
$last_repeater connect $port_net
set used_spares [lreplace $used_spares end end [lreplace [lindex $used_spares end] 3 3 est_valid]]

# next state: NAND of estimate_valid's next state, repeated to the detect, and the detect's nonzero output, beside
# the detect's result
set run_end [repeat_signal [signal $run_end_next p] {*}$detect_point estimate_run_end]
set port_next [and_tree [list $run_end [flip $all_zero]] estimate_port_next n $detect_point]
buffered_connect [lindex $port_next 0] [$port_flop findITerm D] estimate_port_next

# change B: a write of 1 to STATUS bit 1 clears DONE unless the run end sets it at the same edge; the write is
# decoded as the setup phase of a local write to word 1, as the other local registers are
set preferred_clock pclk
set done_flop [find_instance {u_apb.run_done$_DFFE_PP_}]
set done_next [[$done_flop findITerm D] getNet]
set state_bits {}
foreach bit {0 1} {
  lappend state_bits [signal [[[find_instance "u_apb.state\[$bit\]\$_DFFE_PP_"] findITerm QN] getNet] p]
}
set write_literals [concat $state_bits [list [port_signal apb_psel p] [port_signal apb_pwrite p] \
  [port_signal apb_pwdata\[1\] p] [port_signal apb_paddr\[2\] p]]]
for {set bit 3} {$bit < 12} {incr bit} {
  lappend write_literals [port_signal apb_paddr\[$bit\] n]
}

# done_rise: the acknowledge seen, not yet acknowledged, and the clk domain out of reset
set acknowledge [find_instance {u_apb.u_acknowledge_sync.stage2[3]$_DFF_P_}]
set done_acknowledged [find_instance {u_apb.done_ack$_DFFE_PP_}]
set core_reset [find_instance {u_apb.u_core_reset_sync.stage2$_DFF_P_}]
set rise_literals [list [signal [[$acknowledge findITerm QN] getNet] n] \
  [signal [[$done_acknowledged findITerm QN] getNet] p] [signal [[$core_reset findITerm QN] getNet] p]]
set done_rise [and_tree $rise_literals done_rise n]

set clear [and_tree [concat $write_literals [list [flip $done_rise]]] done_clear n]
set done_gated [and_tree [list [signal $done_next p] [flip $clear]] done_next p]
buffered_connect [lindex $done_gated 0] [$done_flop findITerm D] done_next_gated

# the ties that the used spares leave, and the nets whose pins changed, which alone are routed again
cut_ties
hold_spares 1
set changed [changed_nets $nets_before]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_change_lists $change_dir $changed
write_def $change_dir/change_unrouted.def
puts "change 1: [llength $::used_spares] spares used, [llength $changed] nets to route"
