# Clock arrival of the registers on port paths, mended on the routed database with the parasitics of its extraction.
# Sign-off holds every register on a port path within 5% of the period (50 ps) of the mean clock arrival of all
# registers, at every corner. The tree is balanced on wires estimated from placement, and at global routing of run
# cts_7h the project's clock report still put the ungated control registers behind the raw clock's own buffer
# (clock_ungated_root) 57 to 68 ps ahead of the mean at SS. A register on a port path that is further ahead of the
# mean than the limit below, at either corner, gets a chain of buffers right ahead of its clock pin, shared by the
# registers of one clock net that need the same count. Late registers are mended first, by a shorter tree above
# them (below).
#
# sourced by flow/eco.tcl after global_route -start_incremental and before hold repair, since a later capture clock
# moves hold slack into the register

set eco_clock_limit 40.0
# the delay of one BUFx2 on a short net, in ps, at each corner, as in flow/clock_balance.tcl
set eco_clock_step [dict create slow 19.0 fast 10.0]

proc eco_clock_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# register clock pins on port paths: endpoints of paths from inputs, startpoints of paths to outputs
proc eco_clock_port_pins {} {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    if {$inst eq "NULL"} continue
    dict set found [get_full_name $inst] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[$start instance] eq "NULL"} continue
    dict set found [get_full_name [$start instance]] 1
  }
  return $found
}

# offsets from the mean at each corner, in ps, of the port registers of one clock: {pin {slow ps fast ps}}
proc eco_clock_offsets {clock port_insts} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $port_insts $inst]} continue
    set row [dict create]
    dict for {corner time} $corners {
      dict set row $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    dict set offsets [get_full_name $pin] $row
  }
  return $offsets
}

proc eco_clock_range {offsets} {
  set low 0.0
  set high 0.0
  dict for {pin row} $offsets {
    dict for {corner offset} $row {
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
  }
  return [list $low $high [dict size $offsets]]
}

# the buffer count that leaves a register nearest the mean over both corners
proc eco_clock_count {row} {
  set best 0
  set best_worst 1e9
  for {set count 0} {$count <= 8} {incr count} {
    set worst 0.0
    dict for {corner offset} $row {
      set worst [expr {max($worst, abs($offset + $count * [dict get $::eco_clock_step $corner]))}]
    }
    if {$worst < $best_worst - 0.5} {
      set best $count
      set best_worst $worst
    }
  }
  return $best
}

set eco_clock_ports [eco_clock_port_pins]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set offsets [eco_clock_offsets [sta::get_name $clock] $eco_clock_ports]
  if {[dict size $offsets] == 0} continue
  lassign [eco_clock_range $offsets] low high count
  eco_note [format "clock %s before: %d port registers from %.1f to %+.1f ps of the mean" [sta::get_name $clock] $count $low $high]
}

# Late registers. The copied port gates of the fill skid entries drive their registers with no buffer below them and
# hang from chains of balancing buffers that the tree script judged on wires estimated on M5; on the routed cts_7h
# their chains came out slow and the entries were 50 to 63 ps after the mean at SS (the project's clock report at
# global routing had put them 10 to 20 ps after it). The victim buffer's registers, two tree levels below their
# gate, were 50 to 56 ps after it. A late register is brought earlier by moving one clock pin on its path (its own, a
# gate's or a buffer's) from the net of a buffer up to that buffer's input net, which takes the buffer's stage out of
# that pin's path alone. The gain is the stage's delay as extracted, at each corner. Of the pins on the path whose
# move leaves every port register below it within the limit at both corners, the one with the most late registers
# below it is moved, and of those the one with the fewest registers below it, as long as no more registers that are
# not late move with them than late ones: the first trial took a delay buffer of the tree builder out above 720
# registers, of which 190 were late. The new driver, if weaker than an x12 buffer, is upsized, since it takes a load
# that may lie tens of microns away.
proc eco_clock_arrival {iterm} {
  # arrivals are read from the timing graph, which a change by odb leaves out of date until timing is updated
  sta::worst_slack_cmd max
  set pin [eco_clock_sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set row [dict create]
  foreach clock_times [dict values $times] {
    dict for {corner time} $clock_times {
      dict set row $corner [expr {$time * 1e12}]
    }
  }
  return $row
}

proc eco_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return "NULL"
}

# register clock pins below a pin, by full name
proc eco_clock_below {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return [list [get_full_name [eco_clock_sta_pin $iterm]]]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[eco_clock_below $load]
      }
    }
  }
  return $found
}

proc eco_clock_advance {clock_name offsets limit} {
  set moved 0
  set upsized 0
  # worst first
  set order {}
  dict for {name row} $offsets {
    lappend order [list $name [tcl::mathfunc::max {*}[dict values $row]]]
  }
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry name worst
    if {$worst <= $limit} break
    if {[tcl::mathfunc::max {*}[dict values [dict get $offsets $name]]] <= $limit} continue
    set pin [get_pins $name]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    set best ""
    # a register's own pin is not moved: moved onto a trunk net, it took 40 to 60 ps more clock slew in a trial
    set skip [$iterm getId]
    for {set level 0} {$level < 6 && $iterm ne "NULL"} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver_term [$net getFirstOutput]
      if {$driver_term eq "NULL"} break
      set driver [$driver_term getInst]
      set driver_input [eco_clock_input $driver]
      if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} break
      if {[string match BUF* [[$driver getMaster] getName]] && ![dict exists $::eco_clock_done [$iterm getId]] && [$iterm getId] != $skip} {
        set here [eco_clock_arrival $iterm]
        set above [eco_clock_arrival $driver_input]
        set gain [dict create]
        dict for {corner time} $here {
          dict set gain $corner [expr {$time - [dict get $above $corner]}]
        }
        set ok 1
        set late 0
        set total 0
        foreach below [eco_clock_below $iterm] {
          incr total
          if {![dict exists $offsets $below]} continue
          set is_late 0
          dict for {corner offset} [dict get $offsets $below] {
            set after [expr {$offset - [dict get $gain $corner]}]
            if {$after < -$limit || $after > $limit} {
              set ok 0
            }
            if {$offset > $limit} {
              set is_late 1
            }
          }
          incr late $is_late
        }
        if {$ok && $late > 0 && $total <= 2 * $late && ($best eq "" || $late > [lindex $best 1] || \
            ($late == [lindex $best 1] && $total < [lindex $best 2]))} {
          set best [list $iterm $late $total $gain $driver_input]
        }
      }
      set iterm $driver_input
    }
    if {$best eq ""} {
      eco_note [format "clock %s: no pin above %s can move within the limit" $clock_name $name]
      continue
    }
    lassign $best iterm late total gain driver_input
    set old_net [$iterm getNet]
    set new_net [$driver_input getNet]
    lassign $::eco_clock_last_excess excess_before count_before
    $iterm disconnect
    $iterm connect $new_net
    dict set ::eco_clock_done [$iterm getId] 1
    set new_driver [[$new_net getFirstOutput] getInst]
    set old_master [$new_driver getMaster]
    set upsize [expr {[string match BUFx2* [$old_master getName]] || [string match BUFx4* [$old_master getName]]}]
    if {$upsize} {
      $new_driver swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    }
    set move [format "clock %s: %s/%s from %s to %s, %d late of %d registers below, estimated gain %s ps" \
      $clock_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old_net getName] [$new_net getName] \
      $late $total [join [dict values [dict map {corner time} $gain {format %.1f $time}]] /]]
    # Each move is judged alone, on the nets that it changed, estimated: the moved pin adds its wire and load to
    # the net it joins, which the gain above does not see. In the ECO stage of release 1.0 (run release_1) six
    # moves judged together took the worst port register from 21.0 to 138.7 ps beyond the limit and were all
    # taken back, the fill-entry registers' 75 ps move among them. A move that leaves the worst register further
    # beyond the limit, or no fewer registers beyond it, is taken back.
    set refreshed [eco_refresh_parasitics]
    lassign [eco_clock_excess] excess_after count_after
    if {$excess_after > $excess_before + 0.5 || ($excess_after > $excess_before - 0.5 && $count_after >= $count_before)} {
      $iterm disconnect
      $iterm connect $old_net
      if {$upsize} {
        $new_driver swapMaster $old_master
      }
      eco_note [format "%s: taken back, worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d); %s, then %s changed nets estimated" \
        $move $excess_after $count_after $excess_before $count_before $refreshed [eco_refresh_parasitics]]
      continue
    }
    set ::eco_clock_last_excess [list $excess_after $count_after]
    incr moved
    incr upsized $upsize
    lappend ::eco_clock_pass_moves [list $iterm $old_net $new_driver $old_master]
    eco_note [format "%s: kept, worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d); %s changed nets estimated" \
      $move $excess_after $count_after $excess_before $count_before $refreshed]
    set offsets [eco_clock_offsets $clock_name $::eco_clock_ports]
  }
  return [list $moved $upsized]
}

# the worst offset beyond the limit over every clock's port registers, and how many lie beyond it
proc eco_clock_excess {} {
  set worst 0.0
  set count 0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set offsets [eco_clock_offsets [sta::get_name $clock] $::eco_clock_ports]
    dict for {name row} $offsets {
      set beyond 0
      dict for {corner offset} $row {
        set excess [expr {abs($offset) - $::eco_clock_limit}]
        if {$excess > 0} {
          set beyond 1
          set worst [expr {max($worst, $excess)}]
        }
      }
      incr count $beyond
    }
  }
  return [list $worst $count]
}

# Late registers behind a long clock wire. In release 1.0 (run release_1) the latest port registers at SS, the
# fill-entry counters of u_core.u_intake (+54.2 ps from the mean in sign-off's clocks check), hung from one leaf
# buffer 170 um from its driver: the wire took 51 ps, and its 155 ps of slew at the leaf buffer's input made that
# buffer take 60 ps. Moving the leaf buffer up the tree kept the wire and was taken back. A buffer halfway along such
# a wire halves each part, whose delay goes with the square of its length, and restores the slew. Each repeater is
# judged alone, as the moves below are.
set eco_clock_wire_limit 100.0

# the sink pin on a register's clock path that lies furthest from its net's driver: {iterm microns}, or {}
proc eco_clock_long_wire {pin_name} {
  set pin [get_pins $pin_name]
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set best {}
  for {set level 0} {$level < 16 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} break
    lassign [$driver_term getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / $dbu}]
    if {$best eq "" || $distance > [lindex $best 1]} {
      set best [list $iterm $distance]
    }
    set iterm [eco_clock_input [$driver_term getInst]]
  }
  return $best
}

set eco_clock_repeaters 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set clock_name [sta::get_name $clock]
  set wires [dict create]
  dict for {name row} [eco_clock_offsets $clock_name $eco_clock_ports] {
    if {[tcl::mathfunc::max {*}[dict values $row]] <= $eco_clock_limit} continue
    set found [eco_clock_long_wire $name]
    if {$found eq "" || [lindex $found 1] < $eco_clock_wire_limit} continue
    dict set wires [[lindex $found 0] getId] $found
  }
  dict for {id found} $wires {
    lassign $found sink distance
    set net [$sink getNet]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [$sink getAvgXY] found sink_x sink_y
    lassign [eco_clock_excess] excess_before count_before
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [eco_clock_sta_pin $sink]] \
      -location [list [microns [expr {($driver_x + $sink_x) / 2}]] [microns [expr {($driver_y + $sink_y) / 2}]]] \
      -buffer_name eco_clock_repeater -net_name eco_clock_repeater_net
    set repeater [[[$sink getNet] getFirstOutput] getInst]
    if {![string match eco_clock_repeater* [$repeater getName]]} {
      error "eco clock: no repeater ahead of [[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
    set wire [format "clock %s: repeater %s halfway along %.0f um of %s to %s/%s" $clock_name [$repeater getName] \
      $distance [$net getName] [[$sink getInst] getName] [[$sink getMTerm] getName]]
    set refreshed [eco_refresh_parasitics]
    lassign [eco_clock_excess] excess_after count_after
    if {$excess_after > $excess_before + 0.5 || ($excess_after > $excess_before - 0.5 && $count_after >= $count_before)} {
      set repeater_net [$sink getNet]
      $sink disconnect
      $sink connect $net
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeater_net
      eco_note [format "%s: taken back, worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d); %s, then %s changed nets estimated" \
        $wire $excess_after $count_after $excess_before $count_before $refreshed [eco_refresh_parasitics]]
      continue
    }
    incr eco_clock_repeaters
    eco_note [format "%s: kept, worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d); %s changed nets estimated" \
      $wire $excess_after $count_after $excess_before $count_before $refreshed]
  }
}
eco_note "clock repeaters: $eco_clock_repeaters kept"

# Late registers first, in passes, each judged on the nets that the pass before changed, estimated. A moved pin adds
# its wire and load to the net it joins, which delays that net's other registers, and the gain above does not see
# it: in the ECO stage of run full_5 one pass took the latest port register from +61.0 to +178.7 ps. A pass that
# leaves the worst register further beyond the limit is taken back whole, and the passes end there.
# a pin once tried is not tried again in a later pass, and the last judged state stands for the next move's before
set ::eco_clock_done [dict create]
set ::eco_clock_last_excess [eco_clock_excess]
for {set pass 1} {$pass <= 3} {incr pass} {
  set pass_moved 0
  set ::eco_clock_pass_moves {}
  lassign [eco_clock_excess] excess_before count_before
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set clock_name [sta::get_name $clock]
    set offsets [eco_clock_offsets $clock_name $eco_clock_ports]
    if {[dict size $offsets] == 0} continue
    lassign [eco_clock_advance $clock_name $offsets $eco_clock_limit] moved upsized
    eco_note "clock $clock_name pass $pass: $moved clock pins moved up the tree, $upsized drivers upsized"
    incr pass_moved $moved
  }
  if {$pass_moved == 0} break
  eco_note "clock pass $pass: [eco_refresh_parasitics] changed nets estimated"
  lassign [eco_clock_excess] excess_after count_after
  if {$excess_after > $excess_before + 0.5} {
    foreach move [lreverse $::eco_clock_pass_moves] {
      lassign $move iterm old_net new_driver old_master
      $iterm disconnect
      $iterm connect $old_net
      $new_driver swapMaster $old_master
    }
    eco_note [format "clock pass %d taken back: worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d); %s changed nets estimated" \
      $pass $excess_after $count_after $excess_before $count_before [eco_refresh_parasitics]]
    break
  }
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set offsets [eco_clock_offsets [sta::get_name $clock] $eco_clock_ports]
    if {[dict size $offsets] == 0} continue
    lassign [eco_clock_range $offsets] low high count
    eco_note [format "clock %s after pass %d: %d port registers from %.1f to %+.1f ps of the mean" [sta::get_name $clock] \
      $pass $count $low $high]
  }
}

# Late registers left: a buffer of the tree on their clock path takes the kit's fastest flavour (SLVT), which keeps
# its layout, pins and wires, so that the tree's loads stay as they are; moves up the tree add a wire to the net they
# join, which made the registers left on it later. Each swap is judged alone, as above (kept if the worst register
# beyond the limit, late or early, is no further beyond it and fewer registers are), and the latest register is
# served first, one swap at a time, from its own clock pin upwards.
# {worst excess beyond the limit, registers beyond it, latest register, its offset}
proc eco_clock_state {} {
  set excess 0.0
  set count 0
  set worst_name ""
  set worst_late 0.0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    dict for {name row} [eco_clock_offsets [sta::get_name $clock] $::eco_clock_ports] {
      set beyond 0
      dict for {corner offset} $row {
        if {abs($offset) > $::eco_clock_limit} {
          set beyond 1
          set excess [expr {max($excess, abs($offset) - $::eco_clock_limit)}]
        }
        if {$offset > $::eco_clock_limit && $offset > $worst_late} {
          set worst_name $name
          set worst_late $offset
        }
      }
      incr count $beyond
    }
  }
  return [list $excess $count $worst_name $worst_late]
}
set eco_clock_swaps 0
set eco_clock_swap_tried [dict create]
set state [eco_clock_state]
for {set round 0} {$round < 12} {incr round} {
  lassign $state excess_before count_before name late
  if {$name eq ""} break
  set pin [get_pins $name]
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set buffer ""
  for {set level 0} {$level < 16 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && ![dict exists $eco_clock_swap_tried [$driver getName]]
        && [eco_swap_faster [$driver getMaster]] ne "NULL"} {
      set buffer $driver
      break
    }
    set iterm [eco_clock_input $driver]
  }
  if {$buffer eq ""} {
    eco_note [format "clock: no buffer left to swap above %s (%+.1f ps)" $name $late]
    break
  }
  dict set eco_clock_swap_tried [$buffer getName] 1
  set old_master [[$buffer getMaster] getName]
  replace_cell [$buffer getName] [[eco_swap_faster [$buffer getMaster]] getName]
  set after [eco_clock_state]
  lassign $after excess_after count_after
  set swap [format "clock: %s (%s) above %s (%+.1f ps) to SLVT" [$buffer getName] $old_master $name $late]
  if {$excess_after > $excess_before + 0.5 || ($excess_after > $excess_before - 0.5 && $count_after >= $count_before)} {
    replace_cell [$buffer getName] $old_master
    eco_note [format "%s: taken back, worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d)" \
      $swap $excess_after $count_after $excess_before $count_before]
    continue
  }
  set state $after
  incr eco_clock_swaps
  eco_note [format "%s: kept, worst port register %.1f ps beyond the limit after it (%d registers), %.1f before (%d)" \
    $swap $excess_after $count_after $excess_before $count_before]
}
# replace_cell leaves the estimator's state behind, and the resizer's next command stops on it (EST-0104, seen at
# the first early chain after these swaps in run full_6), so the parasitics are laid again
eco_note "clock buffers swapped to SLVT: $eco_clock_swaps kept; [eco_refresh_parasitics] changed nets estimated"

# Registers of one clock net that need the same count share a chain only within one square of this side. In the
# ECO stage of release 1.0 (run release_1), one chain served registers of clknet_2_2_0_clk_core_regs 80 um
# apart, and its BUFx4 left 80.9 ps of slew at TT on the farthest clock pin against sign-off's 60 ps. With
# chains kept within 25 um (run eco_5, with a setup margin that was not kept) sign-off's clock slew items passed.
set eco_clock_bin [expr {25 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set eco_clock_chains 0
set eco_clock_buffers 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set clock_name [sta::get_name $clock]
  set offsets [eco_clock_offsets $clock_name $eco_clock_ports]
  if {[dict size $offsets] == 0} continue
  lassign [eco_clock_range $offsets] low high count
  eco_note [format "clock %s before the early chains: %d port registers from %.1f to %+.1f ps of the mean" $clock_name $count $low $high]

  # early registers grouped by clock net and buffer count
  set groups [dict create]
  set late_count 0
  set late_worst 0.0
  dict for {name row} $offsets {
    set early 0
    set late 0
    dict for {corner offset} $row {
      if {$offset < -$eco_clock_limit} {
        set early 1
      }
      if {$offset > $eco_clock_limit} {
        set late 1
      }
    }
    if {$late} {
      incr late_count
      dict for {corner offset} $row {
        if {$offset > $late_worst} {
          set late_worst $offset
          set late_name $name
        }
      }
    }
    if {!$early} continue
    set buffers [eco_clock_count $row]
    if {$buffers == 0} continue
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set bin [list [expr {int($x / $eco_clock_bin)}] [expr {int($y / $eco_clock_bin)}]]
    dict lappend groups [list $net $buffers $bin] $name
  }

  if {$late_count > 0} {
    eco_note [format "clock %s: %d port registers later than %.0f ps, left alone; latest %s at %+.1f ps" $clock_name \
      $late_count $eco_clock_limit $late_name $late_worst]
  }
  dict for {key names} $groups {
    lassign $key net buffers bin
    set pins [get_pins $names]
    set loads [llength $names]
    set cell [expr {$loads > 6 ? "BUFx12_ASAP7_75t_L" : ($loads > 2 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L")}]
    # the chain stands at the loads' centre
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    # insert_buffer may add a number to the names that it is given, so the new buffer is found as the driver of the
    # first load's net
    set anchor [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    set anchor [$anchor findITerm [get_property [lindex $pins 0] lib_pin_name]]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name eco_clock_buffer \
        -net_name eco_clock_net
      set buffer [[[$anchor getNet] getFirstOutput] getInst]
      if {![string match eco_clock_buffer* [$buffer getName]]} {
        error "eco clock: no buffer ahead of $names"
      }
      set anchor [$buffer findITerm A]
      set pins [list [eco_clock_sta_pin [$buffer findITerm A]]]
      set cell BUFx2_ASAP7_75t_L
      incr eco_clock_buffers
    }
    incr eco_clock_chains
    eco_note "clock $clock_name: $buffers buffers ahead of $loads registers on $net"
  }
}
eco_note "clock chains: [eco_estimate_changed] changed nets estimated"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set offsets [eco_clock_offsets [sta::get_name $clock] $eco_clock_ports]
  if {[dict size $offsets] == 0} continue
  lassign [eco_clock_range $offsets] low high count
  eco_note [format "clock %s after %d chains, %d buffers : %d port registers from %.1f to %+.1f ps of the mean" \
    [sta::get_name $clock] $eco_clock_chains $eco_clock_buffers $count $low $high]
}
