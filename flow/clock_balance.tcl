# gated branches balanced after the tree: the builder's own latency balancing left the clock gates' inputs 150 ps
# apart, so every branch of registers whose mean arrival is early gets a chain of buffers, up to a common target
# judged at both corners
source /opt/signoff/sdc.tcl

set ::balance_percentile 0.9
set ::balance_step [dict create slow 19.0 fast 10.0]
set enable_margin 40.0
set hold_margin 6.0
set setup_margin 10.0

proc clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# buffers and inverters of the tree, dummy loads included
proc tree_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![clock_gate $inst]}]
}

# a net whose fan-out, through tree cells, holds registers only
proc register_net {net} {
  if {[dict exists $::balance_pure [$net getName]]} {
    return [dict get $::balance_pure [$net getName]]
  }
  set pure 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [clock_gate $inst]} {
      set pure 0
    } elseif {[tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![register_net [$output getNet]]} {
          set pure 0
        }
      }
    }
    if {!$pure} break
  }
  dict set ::balance_pure [$net getName] $pure
  return $pure
}

# the highest net above a register's clock pin that feeds registers only, and the gate that drives it, if any
proc register_branch {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {[clock_gate $inst]} {
      return [list $net $inst]
    }
    if {![tree_cell $inst]} {
      return [list $net ""]
    }
    set above [[$inst findITerm A] getNet]
    if {$above eq "NULL" || ![register_net $above]} {
      return [list $net ""]
    }
    set net $above
  }
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc corner_ps {corners corner} {
  return [expr {[dict get $corners $corner] * 1e12}]
}

# register branches keyed by net: gate, register count and mean arrival at each corner
proc register_branches {} {
  set ::balance_pure [dict create]
  lassign [::clock_arrival::measure clk] name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    lassign [register_branch $clock_iterm] net gate
    set key [$net getName]
    if {![dict exists $sums $key]} {
      dict set sums $key [dict create net $net gate $gate count 0 slow 0.0 fast 0.0]
    }
    dict with sums $key {
      incr count
      set slow [expr {$slow + [corner_ps $corners slow]}]
      set fast [expr {$fast + [corner_ps $corners fast]}]
    }
  }
  set branches [dict create]
  dict for {key sum} $sums {
    dict with sum {
      dict set branches $key [dict create net $net gate $gate count $count \
        slow [expr {$slow / $count}] fast [expr {$fast / $count}]]
    }
  }
  return $branches
}

# the arrival that a share of the registers reach at one corner
proc register_target {branches corner} {
  set weighted {}
  set total 0
  dict for {key branch} $branches {
    lappend weighted [list [dict get $branch $corner] [dict get $branch count]]
    incr total [dict get $branch count]
  }
  set sum 0
  foreach entry [lsort -real -index 0 $weighted] {
    incr sum [lindex $entry 1]
    set target [lindex $entry 0]
    if {$sum >= $::balance_percentile * $total} break
  }
  return $target
}

# buffers that bring a branch nearest its targets at both corners, in buffer steps
proc buffer_count {slow_need fast_need} {
  set steps [expr {($slow_need / [dict get $::balance_step slow] + $fast_need / [dict get $::balance_step fast]) / 2}]
  return [expr {max(0, int(round($steps)))}]
}

# the centre of a pin's own shapes; a macro's origin lies tens of microns from its clock pin
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a chain of buffers ahead of the load pins; each new buffer goes right ahead of the one before, and the first, which
# drives the loads, is sized for their count and spread. A macro's clock pin takes 25 fF, which an x2 buffer drove with
# 150 to 350 ps of slew in run cts_5 and so clocked the macro 100 to 170 ps late.
proc insert_chain {loads count location prefix} {
  set xs {}
  set ys {}
  set macro 0
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$macro || [llength $loads] > 6 || $span > 20.0} {
    set cell BUFx12_ASAP7_75t_L
  } elseif {[llength $loads] > 2 || $span > 8.0} {
    set cell BUFx4_ASAP7_75t_L
  } else {
    set cell BUFx2_ASAP7_75t_L
  }
  set pins [lmap iterm $loads {sta_pin $iterm}]
  set anchor [lindex $loads 0]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${prefix}_$::balance_added \
      -net_name ${prefix}_net_$::balance_added
    set buffer [[[$anchor getNet] getFirstOutput] getInst]
    if {![string match ${prefix}_* [$buffer getName]]} {
      error "clock balance: no buffer ahead of [[$anchor getInst] getName]"
    }
    set anchor [$buffer findITerm A]
    set pins [list [sta_pin $anchor]]
    set cell BUFx2_ASAP7_75t_L
    incr ::balance_added
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set block [ord::get_db_block]
set ::balance_added 0
set above 0
set below 0

# gates enabled from ports, and those that the tree script copied to leaf clusters for their late enables, drive
# their registers with no buffer below them, so the builder's buffers there go
set port_gates [lsort -unique [concat [dict keys [port_enable_gates]] $::leaf_gates]]
set stripped 0
set ::balance_pure [dict create]
foreach name $port_gates {
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  if {![register_net $gated_net]} {
    puts "clock balance: $name drives leaf clusters but also clocks gates or macros, so its tree stays"
    continue
  }
  set pending [input_loads $gated_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    if {![tree_cell $inst]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[string match INV* [[$inst getMaster] getName]] && [llength [input_loads $net]] > 0} {
        error "clock balance: inverter [$inst getName] below the port gate $name"
      }
      foreach load [input_loads $net] {
        $load disconnect
        $load connect $gated_net
        lappend pending $load
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr stripped
  }
}
puts "clock balance: $stripped tree cells removed below [llength $port_gates] gates enabled from ports or late registers"

# registers: a gate that feeds registers only is delayed as a whole, ahead of its clock pin; where its enable has
# setup slack to spare, the chain goes below it instead, so that it toggles only while the gate is open
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set branches [register_branches]
  if {$pass == 1} {
    set target [dict create slow [register_target $branches slow] fast [register_target $branches fast]]
  }
  set enable_slack [dict create]
  foreach path [find_timing_paths -to [get_pins -hierarchical */ENA] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set gate [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    set slack [get_property $path slack]
    if {![dict exists $enable_slack [$gate getName]] || $slack < [dict get $enable_slack [$gate getName]]} {
      dict set enable_slack [$gate getName] $slack
    }
  }
  set chains 0
  set ahead [dict create]
  dict for {key branch} $branches {
    dict with branch {
      set count [buffer_count [expr {[dict get $target slow] - $slow}] [expr {[dict get $target fast] - $fast}]]
      if {$count == 0} continue
      set delay [expr {$count * [dict get $::balance_step slow]}]
      if {$gate ne "" && ([lsearch -exact $port_gates [$gate getName]] >= 0 || ![dict exists $enable_slack [$gate getName]] || \
          [dict get $enable_slack [$gate getName]] < $delay + $enable_margin)} {
        dict lappend ahead [[[$gate findITerm CLK] getNet] getName] [list [$gate findITerm CLK] $count]
      } else {
        set loads [input_loads $net]
        insert_chain $loads $count [pin_location [$net getFirstOutput]] balance_gated
        incr below $count
      }
      incr chains
    }
  }

  # gates on one clock net share the part of their chains that they all need; the rest waits for the next pass
  dict for {name requests} $ahead {
    set count [tcl::mathfunc::min {*}[lmap request $requests {lindex $request 1}]]
    set pins [lmap request $requests {lindex $request 0}]
    insert_chain $pins $count [pin_location [lindex $pins 0]] balance
    incr above $count
  }
  puts [format "clock balance pass %d: target %.1f ps at SS and %.1f at FF, %d branches delayed, %d buffers ahead of gates, %d below" \
    $pass [dict get $target slow] [dict get $target fast] $chains $above $below]
  if {$chains == 0} break
}

# macros: clocked at the registers' target, less a lead only where the hold of their inputs needs it, judged at both
# corners, and never later than their read paths allow. Setup into a macro is left to repair: in run cts_5 a delay
# taken for setup before repair cost about 1,000 hold buffers at the macro inputs.
estimate_parasitics -placement
sta::worst_slack_cmd max
set plans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    } elseif {[[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend data_pins [sta_pin $iterm]
    }
  }
  if {[llength $clock_pins] == 0} continue
  set times [::clock_arrival::at_vertex [lindex [[sta_pin [lindex $clock_pins 0]] vertices] 0] rise]
  if {![dict exists $times clk]} continue
  set arrival [dict get $times clk]
  set slow_need [expr {[dict get $target slow] - [corner_ps $arrival slow]}]
  set fast_need [expr {[dict get $target fast] - [corner_ps $arrival fast]}]
  set hold_slow [worst_slack -to $data_pins -path_delay min -corner slow]
  set hold_fast [worst_slack -to $data_pins -path_delay min -corner fast]
  set setup_in [worst_slack -to $data_pins -path_delay max -corner slow]
  set setup_out [worst_slack -from [lmap iterm $clock_pins {sta_pin $iterm}] -path_delay max -corner slow]

  set count [buffer_count $slow_need $fast_need]
  set slow_step [dict get $::balance_step slow]
  set hold_steps [expr {min(($hold_slow - $hold_margin) / $slow_step, ($hold_fast - $hold_margin) / [dict get $::balance_step fast])}]
  set count [expr {min($count, int(floor($hold_steps)))}]
  set count [expr {min($count, int(floor(($setup_out - $setup_margin) / $slow_step)))}]
  set count [expr {max($count, 0)}]
  puts [format "clock balance: %s at %.1f ps SS, hold %.1f / %.1f, setup in %.1f, out %.1f: %d buffers" \
    [$inst getName] [corner_ps $arrival slow] $hold_slow $hold_fast $setup_in $setup_out $count]
  lappend plans [list $clock_pins $count]
}

# ahead of the macro's own gate where that gate drives nothing else, else right at its clock pins
set macro_buffers 0
foreach plan $plans {
  lassign $plan clock_pins count
  if {$count == 0} continue
  set by_net [dict create]
  foreach iterm $clock_pins {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {name pins} $by_net {
    set net [[lindex $pins 0] getNet]
    set driver [$net getFirstOutput]
    set loads $pins
    if {$driver ne "NULL" && [clock_gate [$driver getInst]] && [llength [input_loads $net]] == [llength $pins]} {
      set loads [list [[$driver getInst] findITerm CLK]]
    }
    insert_chain $loads $count [pin_location [lindex $loads 0]] balance
    incr macro_buffers $count
  }
}
puts "clock balance: $above buffers ahead of register gates, $below below gates, $macro_buffers ahead of [llength $plans] macros"
