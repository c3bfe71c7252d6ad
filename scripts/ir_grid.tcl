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

set db_file [setting IR_DB build/flow/floorplan.odb]
set macro_file [setting IR_MACRO_POWER build/activity/macro_power.json]
set instance_file [setting IR_INSTANCE_POWER build/signoff/llc_bank/power/instances.tsv]
set limit_pct [setting IR_LIMIT_PCT 2.4]

# sign-off takes its power at the typical corner and solves the rails at that corner's 0.7 V
set supply [setting IR_SUPPLY 0.7]
set work [setting IR_WORK build/power/ir]
file mkdir $work

if {![file exists $db_file]} {
  fail "missing database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grid only: every instance but the macros and the taps leaves this session, so no placement is needed
set taps {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    odb::dbInst_destroy $inst
  }
}
if {[llength $macros] != 14 || [llength $taps] == 0} {
  fail "expected 14 placed macros and the tap cells, found [llength $macros] and [llength $taps]"
}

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

# macro and standard-cell power of the workload: sign-off adds [power] macro_mw, the rated power at the busiest
# copy's rate less its liberty power, to each macro's liberty power
set rated [dict create fakeram7_256x256 12.0 fakeram7_128x64 4.0 fakeregfile_128x64 4.0 fakeregfile_64x64 4.0]
foreach file [list $macro_file $instance_file] {
  if {![file exists $file]} {
    fail "missing power input $file"
  }
}
set channel [open $macro_file]
set measured [json::json2dict [read $channel]]
close $channel
if {![dict exists $measured macro_mw]} {
  fail "$macro_file has no macro_mw figures"
}
set added_mw [dict get $measured macro_mw]
puts "macro power: measured rates of [dict get $measured run] ($macro_file)"

set liberty_mw [dict create]
set cell_mw 0.0
set channel [open $instance_file]
gets $channel
while {[gets $channel row] >= 0} {
  lassign [split $row \t] name cell internal switching leakage total
  if {[dict exists $rated $cell]} {
    dict set liberty_mw $name [expr {$total * 1e3}]
  } else {
    set cell_mw [expr {$cell_mw + $total * 1e3}]
  }
}
close $channel
set cell_mw [setting IR_CELL_MW [format %.2f $cell_mw]]
puts "standard cells: $cell_mw mW, from $instance_file unless given"

set macro_names [dict create]
set workload_mw [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  dict set macro_names $inst $name
  if {![dict exists $liberty_mw $name]} {
    fail "macro $name is not in $instance_file"
  }
  dict set workload_mw $name [expr {[dict get $liberty_mw $name] + [dict get $added_mw $cell]}]
}

set tap_w [expr {$cell_mw * 1e-3 / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_w
}

# bist groups: their macros at one access a cycle, every other macro stopped
set groups [dict create \
  bist0 {{g_data\[0\]\.} {g_tag\[0\]\.} {u_recency_mem\.}} \
  bist1 {{g_data\[1\]\.} {g_tag\[1\]\.} {u_count_mem\.}} \
  bist2 {{g_data\[2\]\.} {g_tag\[2\]\.}} \
  bist3 {{g_data\[3\]\.} {g_tag\[3\]\.}}]

set cases [dict create workload $workload_mw]
dict for {group patterns} $groups {
  set group_mw [dict create]
  set members 0
  foreach inst $macros {
    set name [dict get $macro_names $inst]
    set power 0.0
    foreach pattern $patterns {
      if {[regexp "^$pattern" $name]} {
        set power [expr {max([dict get $rated [[$inst getMaster] getName]], [dict get $liberty_mw $name])}]
        incr members
      }
    }
    dict set group_mw $name $power
  }
  if {$members != [llength $patterns] + 1} {
    fail "$group matches $members macros"
  }
  dict set cases $group $group_mw
}

set report [open $work/ir_grid.rpt w]
set failures 0
dict for {case powers} $cases {
  set total 0.0
  foreach inst $macros {
    set power [dict get $powers [dict get $macro_names $inst]]
    set total [expr {$total + $power}]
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
    set line [format "%-9s %-4s macros %6.2f mW  cells %5.2f mW  worst drop %6.2f mV  %5.2f%% of %s V  limit %s%%  %s  (%s)" \
      $case $net $total $cell_mw [expr {$drop * 1e3}] $drop_pct $supply $limit_pct $verdict $worst_pin]
    puts $line
    puts $report $line
  }
}
close $report

if {$failures > 0} {
  fail "$failures of [expr {2 * [dict size $cases]}] grid drops over $limit_pct%"
}
puts "PASS grid drop within $limit_pct% on both rails, workload and every bist group"
