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
