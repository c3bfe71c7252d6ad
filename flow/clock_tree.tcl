source [file join [file dirname [info script]] setup.tcl]

# estimate tree wires with M5's resistance, where the trunks run, not the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# root gate beside the clk pin, so that the gated tree starts at the clock root
set block [ord::get_db_block]
set clock_pin [[$block findBTerm clk] getBBox]
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_gate [$iterm getInst]
  }
}
lassign [core_box] core_lx core_ly core_ux core_uy
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set y [expr {$core_ly + floor(([microns [$clock_pin yMin]] - $core_ly) / $row_height) * $row_height}]
$root_gate setLocation [dbu [expr {$core_lx + 2.0}]] [dbu $y]
$root_gate setPlacementStatus PLACED
puts "clock: root gate [$root_gate getName] at [format {%.2f %.2f} [expr {$core_lx + 2.0}] $y]"

# The raw clock also drives the gates behind ports, copied to about 150 leaf clusters over the block, and the ungated
# control registers, so the builder spread an H-tree over them and hung the root gate from one of its leaves: 265 ps
# at SS in run place_6 and 322 ps in cts_7c, ahead of the whole gated tree, whose target then came to 877 ps. The
# root gate now takes the pin's net alone with one buffer beside it, and every other sink of the raw clock goes
# behind that buffer, whose net gets a tree of its own.
set clock_net [[$block findBTerm clk] getNet]
set ungated [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_ungated_root]
set ungated_net [odb::dbNet_create $block clock_ungated]
$ungated_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $root_gate} continue
  $iterm disconnect
  $iterm connect $ungated_net
}
[$ungated findITerm A] connect $clock_net
[$ungated findITerm Y] connect $ungated_net
$ungated setLocation [dbu [expr {$core_lx + 2.0}]] [dbu [expr {$y + $row_height}]]
$ungated setPlacementStatus PLACED
puts "clock: [llength [$ungated_net getITerms]] pins of the raw clock behind [$ungated getName]"

# the rtl's gates are the kit's weakest; the first tree buffer behind a gate can sit tens of microns away, and an
# x1 gate took 100 to 150 ps there, so every gate is upsized and the root gate more
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
$root_gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]


# wide gated branches: a clock gate with far more registers than a leaf cluster is copied, one copy per compact group
# of its registers, so that every gated branch hangs the same shallow subtree below the group gates; a single gate
# over 500 registers across the block gave subtrees of four to six levels and 200 to 280 ps of spread
set branch_size 96
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sinks]) * $low_parts / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# gates whose enable an input port reaches: the port's budget counts from the mean register arrival, so such a gate
# is copied down to leaf clusters that it drives with no buffer below it, and its clock pin then sits one gate delay
# ahead of its registers rather than a whole subtree. They take the x8 gate, since each drives about 20 clock pins.
proc port_enable_gates {} {
  set enables {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
      lappend enables [sta::find_pin "[$gate getName]/ENA"]
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs] -to $enables -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {[get_property $path startpoint_clock] eq "NULL"} continue
    set gate [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    dict set found [$gate getName] [get_full_name [get_property $path startpoint]]
  }
  return $found
}

set port_gates [port_enable_gates]
dict unset port_gates [$root_gate getName]

# gates whose enable comes late from registers: a gate copied to groups of branch_size hangs a subtree below it and
# leads its registers by that subtree (165 ps at SS for the write-stage entry gates in run place_6, whose enables had
# 71 to 78 ps of slack with ideal clocks and missed by 164 ps after the tree), so a gate whose enable has less slack
# than such a lead with ideal clocks is copied down to leaf clusters like a gate behind a port
set enable_slack_limit 150.0
proc tight_enable_gates {limit} {
  estimate_parasitics -placement
  set found [dict create]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin "[$gate getName]/ENA"] slack_max]
    if {$slack < $limit} {
      dict set found [$gate getName] [format "registers, %.1f ps of enable slack with ideal clocks" $slack]
    }
  }
  return $found
}
foreach {name reason} [tight_enable_gates $enable_slack_limit] {
  if {$name ne [$root_gate getName] && ![dict exists $port_gates $name]} {
    dict set port_gates $name $reason
  }
}
set leaf_size 20
set port_count 0
# every gate and copy that drives a leaf cluster, for the balancing after the tree
set ::leaf_gates {}

set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $root_gate} {
    continue
  }
  set port_gate [dict exists $port_gates [$gate getName]]
  set group_size [expr {$port_gate ? $leaf_size : $branch_size}]
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set parts [expr {int(ceil(double([llength $sinks]) / $group_size))}]
  if {$port_gate} {
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    incr port_count
    puts "clock: [$gate getName] enabled from [dict get $port_gates [$gate getName]], [llength $sinks] registers"
    lappend ::leaf_gates [$gate getName]
  }
  if {[llength $sinks] <= 1.25 * $group_size} {
    continue
  }

  set index 0
  foreach group [split_sinks $sinks $parts] {
    set xs {}
    set ys {}
    foreach sink $group {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $copy_net setSigType [$gated_net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr cloned
      if {$port_gate} {
        lappend ::leaf_gates [$copy getName]
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock: $cloned clock gate copies; $port_count gates enabled from ports or with late enables copied to leaves of $leaf_size registers"
