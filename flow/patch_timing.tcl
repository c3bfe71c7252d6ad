# Procedures of the patch stage (flow/patch.tcl, flow/patch_route.tcl), for a session that holds the corners slow,
# fast and typical, the extraction's parasitics and the constraints as after the tree.

proc patch_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

# after a change by odb: the placement estimate over every net, the extraction over it, then what changed estimated
proc patch_refresh {} {
  estimate_parasitics -placement
  patch_read_spef
  return [eco_estimate_changed]
}

# takes a buffer that this stage added out again by odb: its loads go back to its input net (remove_buffers is not
# used, since with an empty or unmatched argument it strips every buffer)
proc patch_unbuffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $buffer} continue
    $load disconnect
    $load connect $input
  }
  foreach bterm [$output getBTerms] {
    error "patch: buffer [$buffer getName] drives port [$bterm getName]"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return [patch_refresh]
}

proc patch_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc patch_iterm {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
}

# register instances on port paths: endpoints of paths from inputs, startpoints of paths to outputs
proc patch_port_insts {} {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    if {$inst ne "NULL"} {
      dict set found [get_full_name $inst] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[$start instance] ne "NULL"} {
      dict set found [get_full_name [$start instance]] 1
    }
  }
  return $found
}

# offsets from the mean arrival, in ps, of the port registers of every clock: {pin {corner ps ...}}
proc patch_offsets {} {
  # arrivals are read from the timing graph, which a change by odb leaves out of date until timing is updated
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    dict for {pin corners} $pins {
      if {![dict exists $::patch_ports [get_full_name [$pin instance]]]} continue
      set row [dict create]
      dict for {corner time} $corners {
        dict set row $corner [expr {($time - [dict get $means $corner]) * 1e12}]
      }
      dict set offsets [get_full_name $pin] $row
    }
  }
  return $offsets
}

# {worst ps beyond the limit, registers beyond it, earliest ps, latest ps}
proc patch_port_state {} {
  set worst 0.0
  set count 0
  set low 0.0
  set high 0.0
  dict for {name row} [patch_offsets] {
    set beyond 0
    dict for {corner offset} $row {
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > $::patch_port_limit} {
        set beyond 1
        set worst [expr {max($worst, abs($offset) - $::patch_port_limit)}]
      }
    }
    incr count $beyond
  }
  return [list $worst $count $low $high]
}

proc patch_port_note {label} {
  lassign [patch_port_state] worst count low high
  eco_note [format "%s: port registers from %.1f to %+.1f ps of the mean, %d beyond %.0f ps (worst by %.1f)" \
    $label $low $high $count $::patch_port_limit $worst]
}

# register clock pins (not clock gates) with slew over a limit, worst over corners: {pin slew}
proc patch_clock_slew_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

# signal pins over the slew limit: {pin slew}
proc patch_signal_slew_pins {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set pin [patch_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend found [list $pin $slew]
      }
    }
  }
  return $found
}

proc patch_report {label} {
  eco_report $label
  patch_port_note $label
  set clock_pins [patch_clock_slew_pins $::patch_clock_slew_limit]
  set worst 0.0
  foreach entry $clock_pins {
    set worst [expr {max($worst, [lindex $entry 1])}]
  }
  eco_note [format "%s: %d register clock pins over %.0f ps of slew at any corner (worst %.1f)" $label \
    [llength $clock_pins] $::patch_clock_slew_limit $worst]
}

