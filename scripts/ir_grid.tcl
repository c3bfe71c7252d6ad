package require json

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

set db_file [setting IR_DB build/flow/final.odb]
set power_file [setting IR_POWER build/power/final_db/power_ratio.json]
set signoff_file [setting IR_SIGNOFF_POWER build/signoff/llc_bank/power/instances.tsv]
set config_file [setting IR_CONFIG signoff/llc_bank.toml]
set cases [setting IR_CASES {signoff workload quarter idle bist0 bist1 bist2 bist3}]
set limit_pct [setting IR_LIMIT_PCT 2.4]

# sign-off takes its power at the typical corner and solves the rails at that corner's 0.7 V
set supply [setting IR_SUPPLY 0.7]
set work [setting IR_WORK build/power/ir]
file mkdir $work

foreach file [list $db_file $signoff_file $config_file] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a floorplan holds only macros and taps, and its cell power is spread over the taps
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set routed [expr {[llength $cells] > 1000}]
if {!$routed} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  set cells {}
}
if {[llength $macros] != 14 || [llength $taps] == 0} {
  fail "expected 14 placed macros and the tap cells, found [llength $macros] and [llength $taps]"
}
puts "[llength $cells] placed cells, [llength $macros] macros, [llength $taps] taps: [expr {$routed ? "routed database, power by instance" : "grid only, cell power on the taps"}]"

# the platform gives m8 and m9 no resistance; sign-off gives both m7's 0.401 ohm a square, above the
# extraction rules' 0.336 and 0.356, and its figure is the one to match
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# bumps on one 50 um array over the die, vdd where i + j is even; each 16 um pad
# becomes the m9 crossings of its own net under it
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set bump_files [dict create VDD $work/vdd.loc VSS $work/vss.loc]
set vdd_loc [open [dict get $bump_files VDD] w]
set vss_loc [open [dict get $bump_files VSS] w]
set bumps [dict create VDD 0 VSS 0]
for {set i 0} {25.0 + 50.0 * $i < $die_width} {incr i} {
  for {set j 0} {25.0 + 50.0 * $j < $die_height} {incr j} {
    set x [expr {[$die xMin] / double($dbu) + 25.0 + 50.0 * $i}]
    set y [expr {[$die yMin] / double($dbu) + 25.0 + 50.0 * $j}]
    if {($i + $j) % 2 == 0} {
      puts $vdd_loc [format "%.3f, %.3f, 16, %s" $x $y $supply]
      dict incr bumps VDD
    } else {
      puts $vss_loc [format "%.3f, %.3f, 16, 0.0" $x $y]
      dict incr bumps VSS
    }
  }
}
close $vdd_loc
close $vss_loc
puts "bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS on a ${die_width} x ${die_height} um die"

# instance power in watts from a report by instance (sign-off's power/instances.tsv or one of power_ratio.tcl)
proc read_instances {file} {
  set watts [dict create]
  set channel [open $file]
  set header [split [gets $channel] \t]
  set column [lsearch -exact $header total_w]
  if {[lindex $header 0] ne "instance" || $column < 0} {
    fail "$file is not a power report by instance"
  }
  while {[gets $channel row] >= 0} {
    set fields [split $row \t]
    dict set watts [lindex $fields 0] [lindex $fields $column]
  }
  close $channel
  return $watts
}

# macro figures that sign-off adds to each macro's liberty power
set added_mw [dict create]
set channel [open $config_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> cell value]} {
    dict set added_mw $cell $value
  }
}
close $channel

# the loads' own power, where the netlist has been measured; a floorplan's bist cases fall back to sign-off's report
set measured [dict create loads {}]
if {[file exists $power_file]} {
  set channel [open $power_file]
  set measured [json::json2dict [read $channel]]
  close $channel
}
set rated [dict create fakeram7_256x256 12.0 fakeram7_128x64 4.0 fakeregfile_128x64 4.0 fakeregfile_64x64 4.0]
set macro_names [dict create]
foreach inst $macros {
  dict set macro_names $inst [string map {\\ {}} [$inst getName]]
}

# bist groups: their macros at one access a cycle, every other macro stopped
set groups [dict create \
  bist0 {{g_data\[0\]\.} {g_tag\[0\]\.} {u_recency_mem\.}} \
  bist1 {{g_data\[1\]\.} {g_tag\[1\]\.} {u_count_mem\.}} \
  bist2 {{g_data\[2\]\.} {g_tag\[2\]\.}} \
  bist3 {{g_data\[3\]\.} {g_tag\[3\]\.}}]

# each case: standard-cell power by instance, and each macro's power in mW
proc case_power {case} {
  global signoff_file power_file added_mw measured rated macros macro_names groups
  if {$case eq "signoff"} {
    set cell_watts [read_instances $signoff_file]
    set macro_mw [dict create]
    foreach inst $macros {
      set name [dict get $macro_names $inst]
      set cell [[$inst getMaster] getName]
      set added [expr {[dict exists $added_mw $cell] ? [dict get $added_mw $cell] : 0.0}]
      dict set macro_mw $name [expr {[dict get $cell_watts $name] * 1e3 + $added}]
    }
    return [list $cell_watts $macro_mw "sign-off's power report, macros at liberty power plus macro_mw"]
  }
  set load $case
  if {[dict exists $groups $case]} {
    set load [expr {[dict exists $measured loads bist] ? "bist" : "workload"}]
  }
  if {[dict exists $measured loads $load]} {
    set cell_watts [read_instances [file join [file dirname $power_file] instances_$load.tsv]]
  } elseif {[dict exists $groups $case]} {
    set cell_watts [read_instances $signoff_file]
  } else {
    fail "no power of the load $load in $power_file"
  }
  set macro_mw [dict create]
  if {[dict exists $groups $case]} {
    set members 0
    foreach inst $macros {
      set name [dict get $macro_names $inst]
      set power 0.0
      foreach pattern [dict get $groups $case] {
        if {[regexp "^$pattern" $name]} {
          set power [dict get $rated [[$inst getMaster] getName]]
          incr members
        }
      }
      dict set macro_mw $name $power
    }
    if {$members != [llength [dict get $groups $case]] + 1} {
      fail "$case matches $members macros"
    }
    return [list $cell_watts $macro_mw "$load cells, group macros at one access a cycle"]
  }
  foreach inst $macros {
    set name [dict get $macro_names $inst]
    dict set macro_mw $name [dict get $measured loads $load macros $name rated_mw]
  }
  return [list $cell_watts $macro_mw "$load cells, macros at their measured rates"]
}

set report [open $work/ir_grid.rpt w]
set table [open $work/ir_grid.tsv w]
puts $table "case\tnet\tmacro_mw\tcell_mw\tdrop_mv\tdrop_pct\tlimit_pct\tverdict\tworst\tsource"
set failures 0
foreach case $cases {
  lassign [case_power $case] cell_watts macro_mw source
  set cell_total 0.0
  if {$routed} {
    foreach inst $cells {
      set name [string map {\\ {}} [$inst getName]]
      set power [expr {[dict exists $cell_watts $name] ? [dict get $cell_watts $name] : 0.0}]
      set cell_total [expr {$cell_total + $power}]
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  } else {
    dict for {name power} $cell_watts {
      if {![dict exists $macro_mw $name]} {
        set cell_total [expr {$cell_total + $power}]
      }
    }
    foreach inst $taps {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_total / [llength $taps]}]
    }
  }
  set macro_total 0.0
  foreach inst $macros {
    set power [dict get $macro_mw [dict get $macro_names $inst]]
    set macro_total [expr {$macro_total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  }

  foreach net {VDD VSS} {
    tee -quiet -variable log [list analyze_power_grid -net $net -vsrc [dict get $bump_files $net] \
      -voltage_file $work/$case.$net.csv]
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $log -> drop]} {
      fail "no result for $net in $case"
    }
    set drop_pct [expr {100.0 * $drop / $supply}]

    # worst instance pin, for the location of the drop
    set worst_pin ""
    set worst_drop -1.0
    set channel [open $work/$case.$net.csv]
    gets $channel
    while {[gets $channel row] >= 0} {
      lassign [split $row ,] instance terminal layer x y voltage
      set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$pin_drop > $worst_drop} {
        set worst_drop $pin_drop
        set worst_pin [format "%s at (%.1f, %.1f)" [string map {\\ {}} $instance] $x $y]
      }
    }
    close $channel
    set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    set line [format "%-9s %-4s macros %6.2f mW  cells %6.2f mW  worst drop %6.2f mV  %5.2f%% of %s V  limit %s%%  %s  (%s)" \
      $case $net $macro_total [expr {$cell_total * 1e3}] [expr {$drop * 1e3}] $drop_pct $supply $limit_pct $verdict $worst_pin]
    puts $line
    puts $report "$line; $source"
    puts $table [join [list $case $net [format %.3f $macro_total] [format %.3f [expr {$cell_total * 1e3}]] \
      [format %.3f [expr {$drop * 1e3}]] [format %.4f $drop_pct] $limit_pct $verdict $worst_pin $source] \t]
  }
}
close $report
close $table

if {$failures > 0} {
  fail "$failures of [expr {2 * [llength $cases]}] drops over $limit_pct%"
}
puts "PASS drop within $limit_pct% on both rails in every case: $cases"
