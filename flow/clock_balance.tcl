# gated branches balanced after the tree: the builder's own latency balancing left the clock gates' inputs 150 ps
# apart, so each gate whose registers arrive early gets a chain of buffers ahead of its clock pin, up to a common
# target at the slow corner; macros are set that much earlier than the registers that drive them to cover their hold
source /opt/signoff/sdc.tcl

set balance_cell BUFx2_ASAP7_75t_L
set balance_step 18.0
set balance_percentile 0.9
set macro_lead 50.0

proc gate_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
}

proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return ""
  }
  set corners [dict get $times clk]
  if {[dict exists $corners slow]} {
    return [expr {[dict get $corners slow] * 1e12}]
  }
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

# mean register arrival below each gate, and the arrival at each macro behind its own gate
proc branch_arrivals {} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set branches [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set gate [gate_above $clock_iterm]
    if {$gate eq ""} continue
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    dict lappend branches [$gate getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  set found [dict create]
  dict for {gate times} $branches {
    dict set found $gate [list register [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
      set gate [gate_above $iterm]
      if {$gate eq "" || [dict exists $found [$gate getName]]} continue
      set arrival [slow_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {$arrival ne ""} {
        dict set found [$gate getName] [list macro $arrival 1]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set branches [branch_arrivals]

  # target: the register arrival that 90% of the registers behind gates reach, fixed after the first pass
  if {$pass == 1} {
    set weighted {}
    dict for {gate branch} $branches {
      lassign $branch kind mean count
      if {$kind eq "register"} {
        lappend weighted [list $mean $count]
      }
    }
    set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
    set sum 0
    foreach entry [lsort -real -index 0 $weighted] {
      incr sum [lindex $entry 1]
      set target [lindex $entry 0]
      if {$sum >= $balance_percentile * $total} break
    }
  }

  set chains 0
  dict for {gate branch} $branches {
    lassign $branch kind mean count
    set wanted [expr {$kind eq "macro" ? $target - $macro_lead : $target}]
    set buffers [expr {int(floor(($wanted - $mean) / $balance_step))}]
    if {$buffers < 1} continue
    set gate_inst [$block findInst $gate]
    set box [$gate_inst getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $balance_cell -load_pins [get_pins "$gate/CLK"] \
        -location $location -buffer_name balance_$added -net_name balance_net_$added
      incr added
    }
    incr chains
  }
  puts [format "clock balance pass %d: target %.1f ps at the slow corner, %d gates delayed, %d buffers in all" \
    $pass $target $chains $added]
  if {$chains == 0} break
}
