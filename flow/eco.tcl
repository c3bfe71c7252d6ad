source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
file delete $::eco_report_file

# The database is read without its SDC: the port delays there count from registers chosen before extraction, and
# OpenSTA cannot safely replace an input delay that has a reference pin.
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets that this stage makes or changes are estimated on M5, as the tree was built (flow/clock_tree.tcl). The
# platform's clock wire is 51 ohm/um, M5's 19: with the platform's value, a repeater halfway along an extracted
# 169 um clock wire of full_5's routed database was judged to make the latest port registers 17 ps later, and with
# M5's it took the worst port register from 21.0 to 12.4 ps beyond this stage's limit (probes, runs/eco_6.rst).
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
# The placement estimate first: the estimator that later times the nets changed here is set up by it alone (a net
# estimated without it crashed the session), and the extraction's parasitics then replace it on every net they have.
estimate_parasitics -placement
eco_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_parasitics_baseline
set_dont_use $::env(DONT_USE_CELLS)
eco_step "read and extraction"

proc routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# the kit's vt flavours differ only in implants, so a vt swap keeps the cell's layout and its wires
proc layout_of {inst} {
  regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] {} name
  return $name
}

# pins of a net, with each instance's layout and place, so that a resized or moved cell changes the key
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [layout_of $inst] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

eco_report before

# input ports reaching a cell other than a buffer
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
eco_note "[llength $bare_ports] input ports without a buffer: $bare_ports"

remove_fillers
set keys_before [dict create]
foreach net [routed_nets] {
  dict set keys_before [$net getName] [net_key $net]
}
set layouts_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set layouts_before [$inst getName] [layout_of $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# port buffers
# buffer_ports skips inputs under case analysis, so each bare port gets its buffer by insert_buffer
set index 0
foreach port $bare_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
    -location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  incr index
}

# Output buffers stay where placement put them. Run full_6 moved the 13 that stood over 100 um from their pins
# (eleven scan_out buffers, two rsp_data) to the pins, for the timing model's scan_out[0]: after routing the long
# wires ahead of them left 20 pins over the slew limit and scan_out[1] 54.7 ps short at SS in mode func.

# registers on port paths clocked too far ahead of the mean get buffers at their clock pins, ahead of hold repair
source [file join [file dirname [info script]] eco_clock.tcl]
eco_report "clock offsets, unrouted nets estimated"
eco_step "clock offsets"

# slew, capacitance and hold
repair_design
eco_note "[eco_estimate_changed] changed nets estimated"
eco_report "repair_design, unrouted nets estimated"

# repair_design judges a routed net by its own layer estimate and passes over long wires laid on thin layers, so each
# net still over the limit gets a buffer halfway between its driver and its loads
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $slew_report] {
  set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $slew_nets} {
    lappend slew_nets $net
  }
}
set index 0
foreach net $slew_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    } else {
      lappend loads [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    set load_x [expr {$load_x + [lindex $load 0] / double([llength $loads])}]
    set load_y [expr {$load_y + [lindex $load 1] / double([llength $loads])}]
  }
  set location [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  incr index
}
repair_design
eco_note "[eco_estimate_changed] changed nets estimated"
eco_report "slew buffers on $index nets, unrouted nets estimated"
eco_step repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_note "[eco_estimate_changed] changed nets estimated"
eco_report "hold repair, unrouted nets estimated"
eco_step "hold repair"

# bounded setup pass, then hold again for what it undid. A margin of 15 ps was tried for the difference between
# estimated and routed nets: repair_timing then stopped with GRT-0703 (no routing segment at a pin) on the routed
# cts_7h, so the repair aims at zero, as in the trial that passed. At zero it stopped the same way in its first
# iteration on the routed full_4 (RTL of a5efe38): a removed buffer merges two nets, and the incremental global
# router then finds no segment of the merged route at the pin that moved. Buffer removal is left out for that.
repair_timing -setup -setup_margin 0 -max_passes 20 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_note "[eco_estimate_changed] changed nets estimated"
eco_report "setup repair, unrouted nets estimated"
eco_step "setup repair"

# legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $layouts_before $name]
      && [dict get $layouts_before $name] eq [layout_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
eco_step "detailed placement"

# cells changed
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $layouts_before $name] ne [layout_of $inst]} {
    incr resized
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
eco_note "cells: $added added, $removed removed, $resized resized, $swapped swapped to another vt"

# reroute what changed
set new_nets 0
set changed_nets 0
foreach net [routed_nets] {
  set name [$net getName]
  if {![dict exists $keys_before $name]} {
    incr new_nets
    continue
  }
  if {[net_key $net] eq [dict get $keys_before $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed_nets
}
eco_note "nets to route: $new_nets new, $changed_nets changed"
global_route -end_incremental

# Every net is then routed again in detail from its guide: the global route keeps the guides of the nets that did
# not change and lays new ones for the rest. With the old wires kept, the router's sessions outgrew the machine: held
# as fixed special wires, 73 violations stayed from the sixth pass on and the session reached 46 GB at 14 threads;
# as ordinary wires, the first pass took 25 GB at 6 threads a tenth of the way in (run full_3). A route from guides
# alone is the route stage's own task, which took 1 h 22 min and 33 GB at 14 threads on the same database.
set stripped 0
foreach net [routed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
set unguided 0
foreach net [routed_nets] {
  if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unguided
  }
}
eco_note "wires removed from $stripped nets; $unguided nets with pins and no guide"
if {$unguided > 0} {
  error "eco: $unguided nets have no global route guide"
}
eco_step "global route"

write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
