# run through the flow's run target (RUN_SCRIPT=flow/eco.tcl) on a routed database; not yet a stage of make,
# since its detailed routing has not finished a run (run eco_1)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
# the database is read without 5_route.sdc: its port delays count from registers chosen before extraction, and
# OpenSTA cannot safely replace an input delay that has a reference pin
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# parasitics
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  set spef_slow $::env(ECO_SPEF_DIR)/SS.spef
  set spef_fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  set spef_slow $::env(RESULTS_DIR)/5_route.spef
  set spef_fast $::env(RESULTS_DIR)/5_route.spef
}
# Each corner reads the file itself. One read_spef without -corner moved the hold misses at both corners by 30 to 50
# endpoints against sign-off.
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# Port budgets count from the mean clock arrival, so the constraints are read after the parasitics. Read before them,
# they showed 1,819 hold misses at the fast corner where sign-off saw 219.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  foreach {corner side} {slow max slow min fast min} {
    set worst 0.0
    set count 0
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -slack_max 0] {
      set worst [expr {min($worst, [$end slack])}]
      incr count
    }
    lappend figures [format "%s %s %.1f ps %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {$worst * 1e12}] $count]
  }
  puts "eco $label: [join $figures {, }]"
}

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
puts "eco: [llength $bare_ports] input ports without a buffer: $bare_ports"

remove_fillers
set keys_before [dict create]
foreach net [routed_nets] {
  dict set keys_before [$net getName] [net_key $net]
}
set layouts_before [dict create]
foreach inst [$block getInsts] {
  dict set layouts_before [$inst getName] [layout_of $inst]
}
set cells_before [llength [$block getInsts]]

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

# slew, capacitance and hold
repair_design
eco_report repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report hold

# bounded setup pass, then hold again for what it undid
repair_timing -setup -setup_margin 0 -max_passes 20 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report setup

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

# reroute what changed
set rerouted 0
foreach net [routed_nets] {
  set name [$net getName]
  if {![dict exists $keys_before $name] || [net_key $net] eq [dict get $keys_before $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $rerouted changed nets lose their wires"
global_route -end_incremental

# With every guide kept, the router laid tracks for wired nets too and saw 860,000 violations a quarter into its first
# pass, so nets that keep their wires lose their guides.
foreach net [routed_nets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  }
}

if {[env_var_exists_and_non_empty ROUTE_CORES]} {
  set_thread_count $::env(ROUTE_CORES)
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco: routing violations in $drc_report"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: done"
