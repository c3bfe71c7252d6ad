# Setup repair by Vt swaps alone, on the routed database after the ECO stage's detailed routing, with the parasitics
# of its extraction. The kit's Vt flavours of a cell share one layout and differ only in implants, so a swap needs no
# new routing, and the extraction stays valid.
#
# Why: in release 1.0 (run release_1) the flow's extraction left setup at -37.9 ps on 16 endpoints at the slow corner
# after the ECO stage's routing, where its repair on estimated wires had left -14.7 ps on 2. The misses are port
# paths (fill_valid into u_core.core_drained, vict_ready into the victim buffer's valid registers) that carry hold
# buffers of RVT BUFx2: the port budget counts from the mean register arrival, and the capturing registers sit
# 40 to 90 ps from it once on-chip variation is applied to each side, so hold at the fast corner wants those buffers.
# An RVT BUFx2 takes 28 to 34 ps at SS and 11.5 at FF; the SLVT one 18 to 23 ps at SS and 10.9 at FF. Swapping a
# buffer that the fast corner's hold needs to SLVT gives back about 10 ps of setup at SS for about 0.6 ps of hold.
# On the ECO stage's routed database of release 1.0, 55 cells swapped took the flow's setup from -37.9 ps on 16
# endpoints to -6.3 ps on 2 (vict_ready into u_core.u_issue.victim_credit_q, whose cells were all SLVT already),
# with no hold miss at either corner (runs/eco_6.rst).
#
# sourced by flow/eco_route.tcl once its extraction is read, in the session that holds both corners

# setup slack that the swaps aim at, and hold slack that every swapped cell's signal pins keep at both corners, in
# seconds
set eco_swap_setup_target 5e-12
set eco_swap_hold_floor 6e-12

# the worst hold slack at any signal pin of a cell: through a gate, and at a register's data pins
proc eco_swap_hold_slack {inst} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells on the data part of a path after its startpoint, with the launching and capturing registers: no macro, clock
# gate or cell that drives a clock net
proc eco_swap_candidates {end} {
  set found {}
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  foreach pin [list $start_pin $end_pin] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  # the points may begin with the launching clock's network; the data part begins at the startpoint
  set start [get_full_name $start_pin]
  set started 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {!$started} {
      set started [expr {[get_full_name $pin] eq $start}]
      continue
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend found $inst
  }
  return $found
}

set eco_swap_total 0
set eco_swap_reverted 0
# every cell swapped and kept, by name, for flow/eco_route.tcl to list
set ::eco_swap_changed [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_swap_setup_target]
  if {[llength $ends] == 0} break
  # every path is read before the first swap, which invalidates the paths found
  set candidates [dict create]
  foreach end $ends {
    foreach inst [eco_swap_candidates $end] {
      dict set candidates [$inst getName] $inst
    }
  }
  set swapped {}
  foreach inst [dict values $candidates] {
    set faster [eco_swap_faster [$inst getMaster]]
    if {$faster eq "NULL"} continue
    if {[eco_swap_hold_slack $inst] < $eco_swap_hold_floor + 2e-12} continue
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    replace_cell [$inst getName] [$faster getName]
  }
  if {[dict size $swapped] == 0} {
    eco_note "vt swap pass $pass: [llength $ends] endpoints under the target, no cell left to swap on their paths"
    break
  }
  # a swap that leaves its output under the hold floor is taken back, until none does
  set reverted 0
  for {set round 0} {$round < 4} {incr round} {
    set undo {}
    dict for {name old} $swapped {
      set inst [[ord::get_db_block] findInst $name]
      if {[eco_swap_hold_slack $inst] < $eco_swap_hold_floor} {
        lappend undo $name
      }
    }
    if {[llength $undo] == 0} break
    foreach name $undo {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
  incr eco_swap_total [dict size $swapped]
  foreach name [dict keys $swapped] {
    dict set ::eco_swap_changed $name 1
  }
  incr eco_swap_reverted $reverted
  eco_note "vt swap pass $pass: [llength $ends] endpoints under [expr {$eco_swap_setup_target * 1e12}] ps, [dict size $swapped] cells to SLVT, $reverted taken back for hold"
  if {[dict size $swapped] == 0} break
}
eco_note "vt swaps: $eco_swap_total cells to SLVT, $eco_swap_reverted taken back for hold"
