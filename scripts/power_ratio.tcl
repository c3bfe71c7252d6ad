proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set flow_work [setting FLOW_WORK build/flow]
set signoff_out [setting SIGNOFF_OUT build/signoff/llc_bank]
set design_file [setting POWER_DB $flow_work/final.odb]
set sdc_file [setting POWER_SDC [file rootname $design_file].sdc]
set spef_file [setting POWER_SPEF $signoff_out/parasitics/TT.spef]
set loads {workload quarter idle}
foreach load $loads {
  set activity_file($load) [setting POWER_ACTIVITY_$load build/activity/final_db/$load.activity]
}

# the bist phase, optional, for the drop analysis of the bist groups
if {[setting POWER_ACTIVITY_bist ""] ne ""} {
  lappend loads bist
  set activity_file(bist) $::env(POWER_ACTIVITY_bist)
}
set idle_max [setting POWER_IDLE_MAX_PCT 15]
set quarter_max [setting POWER_QUARTER_MAX_PCT 40]
set work [setting POWER_WORK build/power]
file mkdir $work

foreach file [list $design_file $sdc_file $spef_file {*}[lmap load $loads {set activity_file($load)}]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# typical corner, as the specification's power analysis
set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64}
read_db $design_file
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_sdc $sdc_file

# the extraction names its hierarchy with the divider in its header, which the reader must be given
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
puts "design $design_file, TT Liberty, parasitics $spef_file"

# activity files: sign-off's own (tcl) or one written by scripts/pin_activity.py (name, density, duty)
proc read_activity {file} {
  set table [dict create]
  set window ""
  set channel [open $file]
  if {[file extension $file] eq ".tcl"} {
    namespace eval ::signoff_activity {}
    array unset ::signoff_activity::activity
    while {[gets $channel line] >= 0} {
      if {[string match {set "::so::activity(*} $line]} {
        eval [string map {::so::activity ::signoff_activity::activity} $line]
      }
    }
    set table [array get ::signoff_activity::activity]
    set window "sign-off's workload run, whole run"
  } else {
    while {[gets $channel line] >= 0} {
      if {[string index $line 0] eq "#"} {
        set window [string trim [string range $line 1 end]]
        continue
      }
      lassign [split $line \t] name density duty
      dict set table $name [list $density $duty]
    }
  }
  close $channel
  if {[dict size $table] == 0} {
    fail "$file holds no activity"
  }
  return [list $table $window]
}

# every pin and port gets its own density and duty, so nothing is left to propagation
proc annotate {table} {
  set found 0
  set missing 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $table $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $table $name]
      incr found
    } else {
      incr missing
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $table $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $table $name]
    }
  }
  return [list $found $missing]
}

proc cell_class {name master} {
  if {[string match ICG* $master]} {
    return "clock gates"
  }
  if {[regexp {^balance_[0-9]} $name]} {
    return "balancing buffers"
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
    return "clock tree buffers"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return "registers"
  }
  if {[regexp {^hold[0-9]} $name]} {
    return "hold buffers"
  }
  return "logic"
}
set classes {{clock tree buffers} {clock gates} {balancing buffers} registers logic {hold buffers}}

# the gate that drives a clock pin, looking back through buffers and inverters
proc clock_source {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "unconnected"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return "ungated (clk port)"
    }
    set instance [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $instance ref_name]
    if {[string match ICG* $master]} {
      return [string map {\\ {}} [get_full_name $instance]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "logic ($master)"
    }
    set pin [lindex [get_pins -of_objects $instance -filter "direction==input"] 0]
  }
  return "ungated (deep tree)"
}

proc pin_duty {table name} {
  if {![dict exists $table $name]} {
    fail "no activity for macro pin $name"
  }
  return [lindex [dict get $table $name] 1]
}

set scene [sta::cmd_scene]
set instances [get_cells *]
set registers [all_registers -edge_triggered -cells]
set class_of [dict create]
set count_of [dict create]
foreach instance $instances {
  set master [get_property $instance ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $instance]]
  if {[lsearch -exact $srams $master] >= 0} {
    dict set class_of $instance macro
    continue
  }
  set class [cell_class $name $master]
  dict set class_of $instance $class
  dict incr count_of $class
}
# the clock network by the gate that feeds it: ahead of the root gate, between the root gate and the group
# gates, or below a group gate
set branch_of [dict create]
dict for {instance class} $class_of {
  if {[lsearch -exact {{clock tree buffers} {clock gates} {balancing buffers}} $class] < 0} {
    continue
  }
  set inputs [get_pins -of_objects $instance -filter "direction==input"]
  set input [lindex $inputs 0]
  foreach pin $inputs {
    if {[string match */CLK [get_full_name $pin]]} {
      set input $pin
    }
  }
  set source [clock_source $input]
  if {[string match ungated* $source]} {
    set branch "ahead of the root gate"
  } elseif {$source eq "u_root_gate.u_icg"} {
    set branch "between the root gate and the group gates"
  } elseif {[string match logic* $source] || $source eq "unconnected"} {
    set branch "other"
  } else {
    set branch "below a group gate"
  }
  dict set branch_of $instance $branch
}
set branches {{ahead of the root gate} {between the root gate and the group gates} {below a group gate} other}
set branch_counts [dict create]
foreach branch $branches {
  dict set branch_counts $branch 0
}
dict for {instance branch} $branch_of {
  dict incr branch_counts $branch
}

set rated [dict create fakeram7_256x256 12.0 fakeram7_128x64 4.0 fakeregfile_128x64 4.0 fakeregfile_64x64 4.0]

set results [dict create]
foreach load $loads {
  lassign [read_activity $activity_file($load)] table window
  lassign [annotate $table] found missing
  set share [expr {100.0 * $found / ($found + $missing)}]
  puts [format "%s: %d of %d pins annotated (%.2f%%), %s" $load $found [expr {$found + $missing}] $share $window]
  if {$share < 95.0} {
    fail "$load: only $found of [expr {$found + $missing}] pins found in $activity_file($load)"
  }
  set clock_density [lindex [dict get $table clk] 0]

  # totals; design_power lists total, sequential, combinational, clock, macro, pad, each as internal,
  # switching, leakage, total
  set groups [sta::design_power $scene]
  set total_mw [expr {[lindex $groups 3] * 1e3}]
  set macro_liberty_mw [expr {[lindex $groups 19] * 1e3}]
  set cell_mw [expr {$total_mw - $macro_liberty_mw - [lindex $groups 23] * 1e3}]

  # by class, and each instance for the drop analysis
  set by_class [dict create]
  foreach class $classes {
    dict set by_class $class [list 0.0 0.0 0.0 0.0]
  }
  set by_branch [dict create]
  foreach branch $branches {
    dict set by_branch $branch 0.0
  }
  set channel [open $work/instances_$load.tsv w]
  puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set macros [dict create]
  dict for {instance class} $class_of {
    set power [sta::instance_power $instance $scene]
    set name [string map {\\ {}} [get_full_name $instance]]
    set master [get_property $instance ref_name]
    puts $channel [join [list $name $master {*}$power] \t]
    if {$class eq "macro"} {
      if {[string match fakeram* $master]} {
        set rate [pin_duty $table $name.ce_in]
      } else {
        set rate [expr {[pin_duty $table $name.ren_in] + [pin_duty $table $name.wen_in]}]
      }
      dict set macros $name [dict create cell $master rate $rate liberty_mw [expr {[lindex $power 3] * 1e3}] \
        rated_mw [expr {[dict get $rated $master] * $rate}]]
      continue
    }
    if {[dict exists $branch_of $instance]} {
      set branch [dict get $branch_of $instance]
      dict set by_branch $branch [expr {[dict get $by_branch $branch] + [lindex $power 3] * 1e3}]
    }
    set sums [dict get $by_class $class]
    set updated {}
    foreach sum $sums part $power {
      lappend updated [expr {$sum + $part * 1e3}]
    }
    dict set by_class $class $updated
  }
  close $channel

  set rated_mw 0.0
  dict for {name macro} $macros {
    set rated_mw [expr {$rated_mw + [dict get $macro rated_mw]}]
  }
  set class_total 0.0
  dict for {class sums} $by_class {
    set class_total [expr {$class_total + [lindex $sums 3]}]
  }
  puts [format "  standard cells %.3f mW (by class %.3f), macros %.3f mW from Liberty, %.3f mW rated at their rates" \
    $cell_mw $class_total $macro_liberty_mw $rated_mw]
  foreach class $classes {
    lassign [dict get $by_class $class] internal switching leakage total
    puts [format "    %-20s %6d cells  %8.3f mW  (internal %.3f, switching %.3f, leakage %.3f)" $class \
      [dict get $count_of $class] $total $internal $switching $leakage]
  }

  foreach branch $branches {
    puts [format "    clock network %-42s %5d cells  %8.3f mW" $branch [dict get $branch_counts $branch] [dict get $by_branch $branch]]
  }

  # gates held open, and flops clocked on nearly every edge of clk
  set open_gates {}
  foreach gate [get_cells -quiet -filter "ref_name=~ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction==output"]
    if {[lindex [get_property $output activity] 0] >= 0.95 * $clock_density} {
      lappend open_gates [string map {\\ {}} [get_full_name $gate]]
    }
  }
  set free_running {}
  set source_counts [dict create]
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      if {[lindex [get_property $pin activity] 0] >= 0.95 * $clock_density} {
        set source [clock_source $pin]
        lappend free_running "[string map {\\ {}} [get_full_name $register]] $source"
        dict incr source_counts $source
      }
    }
  }
  puts "  [llength $open_gates] clock gates open on 95% of the clk edges or more: [lsort $open_gates]"
  puts "  [llength $free_running] of [llength $registers] flops clocked on 95% of the clk edges or more"
  dict for {source number} $source_counts {
    puts [format "    %6d  %s" $number $source]
  }
  set channel [open $work/free_running_flops_$load.txt w]
  puts $channel [join [lsort $free_running] \n]
  close $channel

  dict set results $load [dict create window $window pins_annotated $found pins [expr {$found + $missing}] \
    cell_mw $cell_mw macro_liberty_mw $macro_liberty_mw macro_rated_mw $rated_mw classes $by_class \
    counts $count_of branches $by_branch branch_counts $branch_counts macros $macros open_gates [llength $open_gates] free_running_flops [llength $free_running] \
    registers [llength $registers] clock_density $clock_density]
}

set full [dict get $results workload cell_mw]
if {$full <= 0.0} {
  fail "no standard-cell power in the workload run"
}
set idle_pct [expr {100.0 * [dict get $results idle cell_mw] / $full}]
set quarter_pct [expr {100.0 * [dict get $results quarter cell_mw] / $full}]

# json for the tables
package require json::write
json::write indented 1
proc number_object {table} {
  set fields {}
  dict for {key value} $table {
    lappend fields $key [format %.6g $value]
  }
  return [json::write object {*}$fields]
}
set loads_json {}
foreach load $loads {
  set result [dict get $results $load]
  set class_json {}
  dict for {class sums} [dict get $result classes] {
    lassign $sums internal switching leakage total
    lappend class_json $class [number_object [dict create count [dict get $result counts $class] \
      internal_mw $internal switching_mw $switching leakage_mw $leakage total_mw $total]]
  }
  set branch_json {}
  dict for {branch power} [dict get $result branches] {
    lappend branch_json $branch [number_object [dict create count [dict get $result branch_counts $branch] total_mw $power]]
  }
  set macro_json {}
  dict for {name macro} [dict get $result macros] {
    lappend macro_json $name [json::write object cell [json::write string [dict get $macro cell]] \
      rate [format %.6g [dict get $macro rate]] liberty_mw [format %.6g [dict get $macro liberty_mw]] \
      rated_mw [format %.6g [dict get $macro rated_mw]]]
  }
  set fields [list activity [json::write string $activity_file($load)] window [json::write string [dict get $result window]]]
  foreach key {pins_annotated pins cell_mw macro_liberty_mw macro_rated_mw open_gates free_running_flops registers clock_density} {
    lappend fields $key [format %.6g [dict get $result $key]]
  }
  lappend fields classes [json::write object {*}$class_json] branches [json::write object {*}$branch_json] macros [json::write object {*}$macro_json]
  lappend loads_json $load [json::write object {*}$fields]
}
set channel [open $work/power_ratio.json w]
puts $channel [json::write object design [json::write string $design_file] spef [json::write string $spef_file] \
  corner [json::write string TT] loads [json::write object {*}$loads_json] \
  idle_pct [format %.4f $idle_pct] quarter_pct [format %.4f $quarter_pct] \
  idle_max_pct $idle_max quarter_max_pct $quarter_max]
close $channel

set failures 0
foreach {label value limit} [list idle/full $idle_pct $idle_max quarter/full $quarter_pct $quarter_max] {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "%-12s %6.2f%%  limit %s%%  %s" $label $value $limit $verdict]
}
if {$failures > 0} {
  fail "$failures power ratios over their limits"
}
puts "PASS power ratios"
