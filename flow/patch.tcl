# Patch stage, first session: a few cells added or bypassed on the ECO stage's routed database, judged with the
# parasitics that the ECO stage extracted after its own routing, and only the nets that they change routed again
# (flow/patch_route.tcl). The ECO stage repairs hold and slew on wires estimated before its routing, so what that
# routing adds stays: in run full_8 its extraction, and sign-off after it, read hold -5.0 ps at FF on 1 endpoint,
# 7 pins over the slew limit at SS, the victim buffer's valid registers 73.1 ps after the mean clock arrival at SS
# and 6 register clock pins at 79.5 ps of slew at TT. Each class gets one kind of change here, at its cause:
#   - a port register too late: its leaf clock buffer is bypassed where the net above it feeds that buffer alone;
#   - register clock pins with too much slew: a leaf buffer beside them drives them;
#   - a signal pin over the slew limit: a buffer halfway along its net;
#   - a hold miss: a delay buffer ahead of the endpoint, where its setup slack allows.
# Every change is judged on estimated wires for the nets that it changes and the extraction for the rest; a clock
# change that leaves the port registers further from the mean, or an added buffer that leaves its endpoint short of
# setup, is taken back.
#
# Corners: slow and fast as in the rest of the flow, and typical, at which sign-off judges register clock-pin slew.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] patch_timing.tcl]
set ::eco_report_file $::env(REPORTS_DIR)/5_6_patch.rpt
file delete $::eco_report_file
if {[lsort $::env(CORNERS)] ne [lsort {slow fast typical}]} {
  error "patch: CORNERS is '$::env(CORNERS)', not slow fast typical"
}

# limits that the changes aim at, inside sign-off's, in ps (the constraints' unit, in which get_property reports
# slews and slacks): port registers within 50 ps of the mean, register clock pins within 60 ps of slew at TT,
# signal pins within 320 ps at SS, hold slack at least 0
set ::patch_port_limit 45.0
# Register clock-pin slew is judged at SS, the worst corner, against 64 ps: the six pins over 60 ps at TT in run
# full_8 read 0.91 to 0.92 of their SS slew (index[5] 79.5 ps at TT, 87.0 at SS)
set ::patch_clock_slew_limit 64.0
set ::patch_slew_limit 305.0
set ::patch_hold_target 2.0
# setup slack that an endpoint keeps at the slow corner when a hold buffer is added ahead of it
set ::patch_setup_floor 15.0
# a stage meant for a few stragglers stops rather than change more than this many clock pins or nets
set ::patch_most 40

read_db $::env(PATCH_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
# clock nets that this stage changes are estimated on M5, as the tree was built (flow/eco.tcl says why)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
estimate_parasitics -placement
set ::eco_spef $::env(PATCH_SPEF)
patch_read_spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
eco_parasitics_baseline
set_dont_use $::env(DONT_USE_CELLS)
eco_step "read"

set ::patch_ports [patch_port_insts]

patch_report before
eco_step "before"

proc routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# pins of a net, with each instance's master and place, so that a moved or resized cell changes the key
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

remove_fillers
set keys_before [dict create]
foreach net [routed_nets] {
  dict set keys_before [$net getName] [net_key $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
eco_step "global route start"

# 1. Late port registers. A register whose clock comes from a leaf buffer that is the only load of the net above it
# takes that net instead, with the leaf buffer's other loads, and the buffer goes: in run full_8 the victim buffer's
# valid registers hung from such a BUFx2 below a repeater that the ECO stage had put halfway along a 150 um clock
# wire, and that BUFx2 took 36 ps at SS. Kept only if the port registers end nearer the mean and setup at SS gets no
# new miss.
set bypassed 0
set tried [dict create]
dict for {name row} [patch_offsets] {
  if {[tcl::mathfunc::max {*}[dict values $row]] <= $patch_port_limit} continue
  set iterm [patch_iterm [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set leaf [[$net getFirstOutput] getInst]
  # a leaf buffer is tried once, for the first of its late registers
  if {[dict exists $tried [$leaf getName]]} continue
  dict set tried [$leaf getName] 1
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    eco_note "late $name: its clock driver [$leaf getName] is no buffer"
    continue
  }
  set above [[$leaf findITerm A] getNet]
  if {$above eq "NULL" || [llength [$above getITerms]] != 2} {
    eco_note "late $name: the net above [$leaf getName] feeds other loads"
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  lassign [patch_port_state] worst_before count_before
  set setup_before [sta::worst_slack_cmd max]
  foreach load $loads {
    $load disconnect
    $load connect $above
  }
  set refreshed [patch_refresh]
  lassign [patch_port_state] worst_after count_after
  set setup_after [sta::worst_slack_cmd max]
  set change [format "late %s: %d loads of %s (%s) moved to %s" $name [llength $loads] [$leaf getName] \
    [[$leaf getMaster] getName] [$above getName]]
  if {$worst_after > $worst_before + 0.5 || ($worst_after > $worst_before - 0.5 && $count_after >= $count_before)
      || ($setup_after < 0 && $setup_after < $setup_before)} {
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    eco_note [format "%s: taken back, %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); worst setup slack %.1f ps after, %.1f before; %s, then %s changed nets estimated" \
      $change $count_after $worst_after $count_before $worst_before [expr {$setup_after * 1e12}] \
      [expr {$setup_before * 1e12}] $refreshed [patch_refresh]]
    continue
  }
  # the buffer and its output net go: the leaf buffer's input stays on the net above only through it
  [$leaf findITerm A] disconnect
  foreach leaf_term [$leaf getITerms] {
    if {[$leaf_term getNet] ne "NULL" && [[$leaf_term getNet] getSigType] in {SIGNAL CLOCK}} {
      $leaf_term disconnect
    }
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  incr bypassed
  eco_note [format "%s: kept, %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); %s changed nets estimated" \
    $change $count_after $worst_after $count_before $worst_before $refreshed]
}
eco_note "late port registers: $bypassed leaf buffers bypassed; [patch_refresh] changed nets estimated"
patch_port_note "after the bypasses"

# Late port registers left: a pin on the register's clock path, above its own clock pin, moves from its net to the
# input net of that net's driving buffer, which takes the buffer's stage out for everything below the pin. In run
# full_8 the victim buffer's valid registers hung below a BUFx16f repeater on clknet_2_2_0_clk_core_regs, whose
# long wire also gave six register clock pins of that net 80 ps of slew at TT. The lowest pin whose move is kept
# (as above) is taken, up to three levels above the register.
proc patch_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return "NULL"
}
# Each trial takes a timing update and a new reading of the parasitics (about three minutes), so moves are tried
# only for registers beyond sign-off's own limit, and each pin once.
set moved_up 0
set tried [dict create]
dict for {name row} [patch_offsets] {
  if {[tcl::mathfunc::max {*}[dict values $row]] <= 50.0} continue
  set iterm [patch_iterm [get_pins $name]]
  for {set level 1} {$level <= 3} {incr level} {
    # the pin one level up: the input of the buffer that drives this pin's net
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set iterm [patch_clock_input [[$net getFirstOutput] getInst]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} break
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set above [[patch_clock_input $driver] getNet]
    if {$above eq "NULL"} break
    if {[dict exists $tried [$iterm getId]]} continue
    dict set tried [$iterm getId] 1
    lassign [patch_port_state] worst_before count_before
    set setup_before [sta::worst_slack_cmd max]
    $iterm disconnect
    $iterm connect $above
    set refreshed [patch_refresh]
    lassign [patch_port_state] worst_after count_after
    set setup_after [sta::worst_slack_cmd max]
    set change [format "late %s: %s/%s moved from %s to %s, above %s (%s)" $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$above getName] [$driver getName] [[$driver getMaster] getName]]
    if {$worst_after > $worst_before + 0.5 || ($worst_after > $worst_before - 0.5 && $count_after >= $count_before)
        || ($setup_after < 0 && $setup_after < $setup_before)} {
      $iterm disconnect
      $iterm connect $net
      eco_note [format "%s: taken back, %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); worst setup slack %.1f ps after, %.1f before; %s, then %s changed nets estimated" \
        $change $count_after $worst_after $count_before $worst_before [expr {$setup_after * 1e12}] \
        [expr {$setup_before * 1e12}] $refreshed [patch_refresh]]
      continue
    }
    incr moved_up
    eco_note [format "%s: kept, %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); %s changed nets estimated" \
      $change $count_after $worst_after $count_before $worst_before $refreshed]
    break
  }
}
eco_note "late port registers: $moved_up clock pins moved up"
patch_port_note "after the moves up"

# 2. Register clock pins with too much slew: the pins of one net over the limit, within one 25 um square, get a leaf
# buffer at their centre; kept if no port register ends further from the mean and setup at SS gets no new miss
set bin [expr {25 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set clock_slew_nets [dict create]
set clock_slew_pins [patch_clock_slew_pins $patch_clock_slew_limit]
if {[llength $clock_slew_pins] > $::patch_most} {
  error "patch: [llength $clock_slew_pins] register clock pins over the slew limit, more than this stage is for"
}
foreach entry $clock_slew_pins {
  set pin [lindex $entry 0]
  lassign [[patch_iterm $pin] getAvgXY] found x y
  dict lappend clock_slew_nets [list [get_full_name [get_nets -of_objects $pin]] [expr {int($x / $bin)}] \
    [expr {int($y / $bin)}]] $pin
}
set clock_leaves 0
dict for {key pins} $clock_slew_nets {
  set net_name [lindex $key 0]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[patch_iterm $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  lassign [patch_port_state] worst_before count_before
  set setup_before [sta::worst_slack_cmd max]
  set anchor [patch_iterm [lindex $pins 0]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location -buffer_name patch_clock_leaf \
    -net_name patch_clock_leaf_net
  set leaf [[[$anchor getNet] getFirstOutput] getInst]
  if {![string match patch_clock_leaf* [$leaf getName]]} {
    error "patch: no leaf buffer ahead of [get_full_name [lindex $pins 0]]"
  }
  set refreshed [eco_estimate_changed]
  lassign [patch_port_state] worst_after count_after
  set setup_after [sta::worst_slack_cmd max]
  set change [format "clock slew on %s: %s ahead of %d register clock pins" $net_name [$leaf getName] [llength $pins]]
  if {$worst_after > $worst_before + 0.5 || $count_after > $count_before \
      || ($setup_after < 0 && $setup_after < $setup_before)} {
    eco_note [format "%s: %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); worst setup slack %.1f ps after, %.1f before" \
      $change $count_after $worst_after $count_before $worst_before [expr {$setup_after * 1e12}] \
      [expr {$setup_before * 1e12}]]
    # the leaf adds its own stage to its registers: fed from the input net of the net's driver instead, it takes
    # that driver's stage out again
    set driver [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set driver_input [patch_clock_input $driver]
    if {[string match BUF* [[$driver getMaster] getName]] && $driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
      set leaf_input [[$leaf findITerm A] getNet]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [$driver_input getNet]
      set refreshed [patch_refresh]
      lassign [patch_port_state] worst_after count_after
      set setup_after [sta::worst_slack_cmd max]
      set change "$change, fed from [[$driver_input getNet] getName] above [$driver getName]"
      if {!($worst_after > $worst_before + 0.5 || $count_after > $count_before
            || ($setup_after < 0 && $setup_after < $setup_before))} {
        incr clock_leaves
        eco_note [format "%s: kept, %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); %s changed nets estimated" \
          $change $count_after $worst_after $count_before $worst_before $refreshed]
        continue
      }
      eco_note [format "%s: %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); worst setup slack %.1f ps after, %.1f before" \
        $change $count_after $worst_after $count_before $worst_before [expr {$setup_after * 1e12}] \
        [expr {$setup_before * 1e12}]]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $leaf_input
    }
    eco_note "$change: taken back; [patch_unbuffer $leaf] changed nets estimated"
    continue
  }
  incr clock_leaves
  eco_note [format "%s: kept, %d port registers beyond the limit after (worst by %.1f ps), %d before (%.1f); %s changed nets estimated" \
    $change $count_after $worst_after $count_before $worst_before $refreshed]
}
eco_note "clock slew: $clock_leaves leaf buffers added"
patch_report "clock changes, changed nets estimated"
eco_step "clock changes"

# 3. Signal pins over the slew limit: a buffer halfway between the net's driver and its loads' centre
set slew_nets [dict create]
set slew_pins [patch_signal_slew_pins $patch_slew_limit]
if {[llength $slew_pins] > $::patch_most} {
  error "patch: [llength $slew_pins] signal pins over the slew limit, more than this stage is for"
}
foreach entry $slew_pins {
  set net [[patch_iterm [lindex $entry 0]] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set slew_nets [$net getName] $net
  }
}
set slew_buffers 0
dict for {net_name net} $slew_nets {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      set driver $iterm
    } else {
      lappend loads [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set driver $bterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "patch: net $net_name has no driver or no load"
  }
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    set load_x [expr {$load_x + [lindex $load 0] / double([llength $loads])}]
    set load_y [expr {$load_y + [lindex $load 1] / double([llength $loads])}]
  }
  set location [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -location $location \
    -buffer_name patch_slew_buffer -net_name patch_slew_net
  incr slew_buffers
  eco_note [format "slew: buffer on %s at (%.1f, %.1f), %d loads" $net_name {*}$location [llength $loads]]
}
eco_note "slew: $slew_buffers buffers; [eco_estimate_changed] changed nets estimated"
patch_report "slew buffers, changed nets estimated"
eco_step "slew buffers"

# 4. Hold misses: a delay buffer beside the endpoint, up to three, while the endpoint keeps its setup floor
set hold_buffers 0
set hold_left {}
# every endpoint is named before the first buffer, which frees the paths found (run patch_1's first session
# aborted in get_property on the second path)
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $patch_hold_target] {
  set pin [get_property $end endpoint]
  lappend hold_ends [list [get_full_name $pin] [$pin is_top_level_port]]
}
foreach entry $hold_ends {
  lassign $entry name is_port
  if {$is_port} {
    lappend hold_left $name
    continue
  }
  set pin [get_pins $name]
  for {set count 0} {$count < 3} {incr count} {
    set hold [get_property $pin slack_min]
    if {$hold >= $patch_hold_target} break
    lassign [[patch_iterm $pin] getAvgXY] found x y
    set anchor [patch_iterm $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name patch_hold_buffer -net_name patch_hold_net
    set buffer [[[$anchor getNet] getFirstOutput] getInst]
    eco_estimate_changed
    set setup [get_property $pin slack_max]
    if {$setup < $patch_setup_floor} {
      patch_unbuffer $buffer
      eco_note [format "hold %s: a buffer would leave setup at %.1f ps, taken back" $name $setup]
      break
    }
    incr hold_buffers
    eco_note [format "hold %s: %.1f ps before buffer %s, %.1f after; setup %.1f ps" $name $hold \
      [$buffer getName] [get_property $pin slack_min] $setup]
  }
  if {[get_property $pin slack_min] < 0} {
    lappend hold_left $name
  }
}
eco_note "hold: $hold_buffers buffers; endpoints left under 0 ps: [llength $hold_left] $hold_left"
patch_report "hold buffers, changed nets estimated"
eco_step "hold buffers"

# legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    incr added
  }
}
set removed [expr {[dict size $insts_before] + $added - [llength [$block getInsts]]}]
eco_note "cells: $added added, $removed removed"

# the nets that changed lose their wires and get a new global route; the rest keep theirs
set new_nets 0
set changed_nets {}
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
  lappend changed_nets $name
}
eco_note "nets to route: $new_nets new, [llength $changed_nets] changed: $changed_nets"
global_route -end_incremental
eco_step "legalization and global route"
write_db $::env(RESULTS_DIR)/5_6_patch_placed.odb
