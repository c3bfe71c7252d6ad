set ::eco_report_file $::env(REPORTS_DIR)/5_eco.rpt
set ::eco_clock [clock milliseconds]

proc eco_note {line} {
  puts "eco: $line"
  set file [open $::eco_report_file a]
  puts $file $line
  close $file
}

# time since the last step and the session's peak memory
proc eco_step {label} {
  set now [clock milliseconds]
  set file [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+)} [read $file] -> peak
  close $file
  eco_note [format "step %s: %.1f min, peak %.1f GB" $label [expr {($now - $::eco_clock) / 60000.0}] \
    [expr {$peak / 1048576.0}]]
  set ::eco_clock $now
}

proc eco_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set ::eco_spef $spef

  # Each corner reads the file itself. One read_spef without -corner moved the hold misses at both corners by 30 to
  # 50 endpoints against sign-off.
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # Port budgets count from the mean clock arrival, so the constraints are read after the parasitics. Read before
  # them, they showed 1,819 hold misses at the fast corner where sign-off saw 219.
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(TREE_SDC_FILE)]
  set_propagated_clock [all_clocks]
}

proc eco_report {label} {
  foreach {corner side} {slow max fast max slow min fast min} {
    set worst 0.0
    set count 0
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -slack_max 0] {
      set worst [expr {min($worst, [$end slack])}]
      incr count
    }
    lappend figures [format "%s %s %.1f ps %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {$worst * 1e12}] $count]
  }
  lappend figures "slew [sta::max_slew_violation_count] pins"
  eco_note "$label: [join $figures {, }]"
}

# Nets whose pins changed after the extraction keep part of the extracted network or none, and OpenSTA then times
# them with pin loads only: in a trial on the routed cts_7h, a net that insert_buffer split was left "partially
# unannotated", and a moved clock pin put a fill-entry register 17 ps earlier than the stage delay that it took out.
# Such nets get the placement estimate of the layer settings read from setRC.tcl, as the route stage's repair judged
# them, and the resizer estimates the nets that it makes itself from then on; the extracted nets keep their networks.

# drivers that the parasitics report lists, by section: {unannotated {names} partial {names}}
proc eco_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set found [dict create unannotated {} partial {}]
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      # drivers are indented by one space, their loads by two
      if {$section eq ""} {
        error "eco: parasitics report line before its section: $line"
      }
      dict lappend found $section $name
    } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
      error "eco: unparsed line in the parasitics report: $line"
    }
  }
  return $found
}

# right after the extraction: the drivers that it leaves without parasitics (input ports and the tree's dummy loads
# on the routed cts_7h), which keep their state
proc eco_parasitics_baseline {} {
  set ::eco_unannotated_before [dict create]
  foreach name [dict get [eco_unannotated] unannotated] {
    dict set ::eco_unannotated_before $name 1
  }
  est::set_parasitics_src placement
}

# estimates every net that has changed since the extraction; returns how many of them it estimated
proc eco_estimate_changed {} {
  set found [eco_unannotated]
  set names [dict get $found partial]
  foreach name [dict get $found unannotated] {
    if {![dict exists $::eco_unannotated_before $name]} {
      lappend names $name
    }
  }
  set nets [dict create]
  foreach name $names {
    set pin [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$pin eq ""} {
      error "eco: no pin $name in the parasitics report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  # The resizer estimates the nets that its own commands change once it next updates them, and until then the
  # estimator refuses single nets (EST-0104, seen after insert_buffer); those are left to it.
  set estimated 0
  dict for {name net} $nets {
    if {[catch {est::estimate_parasitic_net $net} message]} {
      if {![string match *EST-0104* $message]} {
        error $message
      }
      break
    }
    incr estimated
  }
  sta::delays_invalid
  return "$estimated of [dict size $nets]"
}

# After cells or pins changed by odb, outside the resizer: the estimator has marked those nets, and the resizer's next
# command stops on them (EST-0104) until the estimator has run over the whole block. So the placement estimate is
# laid over every net, the extraction read again over it, and what changed estimated alone, as above.
proc eco_refresh_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::eco_spef
  read_spef -corner fast $::eco_spef
  return [eco_estimate_changed]
}

# the SLVT master of a cell in another flavour, or NULL
proc eco_swap_faster {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
