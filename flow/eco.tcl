# ECO on the routed database: port buffers, slew and hold repair with sign-off's parasitics of each corner, then
# routing of what changed.
# Not yet a stage of make: it has not completed a run.
# Run through the flow's 'run' target, which gives it the flow's variables; reads 5_route.odb, writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] setup.tcl]

# port budgets follow the built tree, as after the clock tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# a first trial extracted its own parasitics once for both corners, saw 4,213 hold endpoints where sign-off saw 219,
# and inserted 10,425 buffers, so the ECO reads sign-off's extraction for each corner
proc eco_parasitics {} {
  foreach {corner file} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$file.spef
    if {![file exists $spef]} {
      error "eco: no parasitics $spef; run sign-off on the routed database first"
    }
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco %s: setup wns %.1f ps, tns %.1f ps, %d endpoints; hold wns %.1f ps, %d endpoints" $label \
    $setup_wns $setup_tns [sta::endpoint_violation_count max] $hold_wns [sta::endpoint_violation_count min]]
}

eco_parasitics
eco_report before

set block [ord::get_db_block]

# input ports that reach a cell other than a buffer; repair after the tree removed the port buffer of some scan inputs
set bare_ports {}
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports [get_full_name $port]
      break
    }
  }
}
puts "eco: [llength $bare_ports] input ports without a buffer: $bare_ports"

remove_fillers

# pins of every signal net before the edits
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $pins]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set index 0
foreach port $bare_ports {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
    -location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  incr index
}
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires; new nets have none
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[lsort $pins] ne [dict get $pins_before $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted changed nets lose their wires"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# new wires have no sign-off parasitics yet, so this is an estimate
estimate_parasitics -global_routing
eco_report after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: done"
