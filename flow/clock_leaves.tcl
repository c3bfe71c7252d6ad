# Leaf nets of the tree whose registers spread wider than a leaf, or sit far from their driver, get one more buffer
# for each compact group of them. Sign-off holds register clock pins to 60 ps of slew at TT; in run full_3 717 clock
# pins reached up to 161.4 ps, on leaves whose buffer the builder left at the tree's tap, up to 80 um from its
# registers, and on leaves of registers spread over the die (clock_ungated_regs).
#
# Sourced by flow/post_cts.tcl after the tree builder and ahead of the balancing, which then evens out the buffer
# level that it adds. Tried first in scratch sessions right after the tree builder on the placed database of cts_7h,
# with wires estimated on M5 (runs/full_3.rst).
set leaf_span 20.0
set leaf_group 12

# a register's clock pin; the tree builder's own nets are not marked as clock nets
proc leaf_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc leaf_groups {sinks span size} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span && [llength $sinks] <= $size} {
    return [list $sinks]
  }
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $span $size] \
    [leaf_groups [lrange $sorted $cut end] $span $size]]
}

set leaf_nets 0
set leaf_buffers 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks {}
  set pure 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # the builder's dummy loads and the clock gates stay where they are
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    if {![leaf_register $iterm]} {
      set pure 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  if {!$pure || [llength $sinks] < 2} continue
  set groups [leaf_groups $sinks $leaf_span $leaf_group]
  # a compact group far from its driver gets its buffer too: the builder leaves some leaf buffers at the tree's
  # taps, 50 um and more from their registers
  lassign [$driver getAvgXY] found dx dy
  set far 0
  if {[llength $groups] == 1} {
    set cx 0.0
    set cy 0.0
    foreach sink $sinks {
      set cx [expr {$cx + [lindex $sink 1] / [llength $sinks]}]
      set cy [expr {$cy + [lindex $sink 2] / [llength $sinks]}]
    }
    set far [expr {abs($cx - $dx / 1000.0) + abs($cy - $dy / 1000.0) > $leaf_span}]
  }
  if {[llength $groups] <= 1 && !$far} continue
  incr leaf_nets
  foreach group $groups {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach sink $group {
      set iterm [lindex $sink 0]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set n [llength $group]
    set cell [expr {$n > 6 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
      -buffer_name clock_leaf -net_name clock_leaf_net
    incr leaf_buffers
  }
}
puts "clock leaves: $leaf_buffers buffers on $leaf_nets leaf nets wider than $leaf_span um or longer than $leaf_group registers"
