# port budgets follow the built tree, so the constraints are read before the balancing, which judges slack, and
# again after it, since the mean arrival moves
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew and fanout after the tree, ahead of the balancing, which reads the enables' slack; the copied clock gates
# share their enables
repair_design_helper

# leaf buffers for the clock-pin slew, ahead of the balancing, which evens out the level that they add
source [file join [file dirname [info script]] clock_leaves.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_restitch.tcl]

# every input port drives a buffer: the scan stitch leaves each scan input on its first flop's pin, and repair left
# scan_in[6] and scan_in[7] that way in run full_1
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] eq "CLOCK"} continue
  if {[[$bterm getNet] getITermCount] > 0 && [port_buffer $bterm] eq ""} {
    set pin_box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$bterm getName]] \
      -location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]] \
      -buffer_name port_buffer -net_name port_net
    puts "post_cts: buffer added on input [$bterm getName]"
  }
}

# slew of the restitched scan links and the new port buffers, which the first pass never saw; in run cts_5 the wire
# from scan_in[1] to its chain's first flop came out of global routing with 122 ps of setup time at the flop
estimate_parasitics -placement
repair_design_helper

# setup, then hold at both corners, as the last change before routing
estimate_parasitics -placement
repair_timing_helper

detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
