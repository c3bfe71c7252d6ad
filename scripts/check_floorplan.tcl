# usage: openroad -exit -no_splash scripts/check_floorplan.tcl
# env: CHECK_ODB (floorplan or placed database), CHECK_CONFIG (flow settings, default flow/config.mk)

set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# flow settings, as plain assignments in the make file
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    error "$name is not set in the flow settings"
  }
  return [dict get $settings $name]
}

proc run_checks {} {
  set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
  if {![info exists ::env(CHECK_ODB)]} {
    error "CHECK_ODB names no database"
  }
  set settings [read_settings $config]
  read_db $::env(CHECK_ODB)
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
  set block [ord::get_db_block]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

  # settings
  # the outline was fixed at rtl freeze, at 54% utilization of the frozen netlist in a 1.5:1 core
  set die [setting $settings DIE_AREA]
  result settings:die [expr {$die eq "0 0 197.645 294.468"}] "DIE_AREA $die, planned 0 0 197.645 294.468"
  set die_box [$block getDieArea]
  set die_area [expr {[microns [$die_box dx]] * [microns [$die_box dy]]}]
  result outline:die_area [expr {$die_area <= 58201.0}] [format "die %.3f x %.3f um, %.0f um2, at most 58,201" \
    [microns [$die_box dx]] [microns [$die_box dy]] $die_area]
  set top_signal [setting $settings MAX_ROUTING_LAYER]
  result settings:signal_layers [expr {$top_signal eq "M7"}] "MAX_ROUTING_LAYER $top_signal, planned M7"

  # outline and utilization of the synthesized cells and macros
  set ratio [expr {($core_uy - $core_ly) / ($core_ux - $core_lx)}]
  result outline:aspect [expr {abs($ratio - 1.5) < 0.02}] [format "core %.1f x %.1f um, height over width %.3f" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $ratio]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result outline:utilization [expr {$utilization >= 52.0 && $utilization <= 62.0}] [format \
    "%.1f%% (cells %.0f um2, macros %.0f um2); 54%% at floorplan, up to 62%% once placement has buffered" \
    $utilization $cell_area $macro_area]

  # macros: columns, orientations and halos
  set plan [floorplan_plan]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  result macros:count [expr {[llength $macros] == 14}] "[llength $macros] macros, planned 14"
  foreach {half column} {lo|low west hi|high east} {
    lassign [dict get $plan $column] column_lx column_ux
    set channel_x [expr {$column_lx + [dict get $plan data_w] + [dict get $plan channel] / 2}]
    set banks [macros_by_index fakeram7_256x256 $half]
    result macros:data_[lindex [split $half |] 0] [expr {[lsort [dict keys $banks]] eq {0 1 2 3}}] "banks [lsort [dict keys $banks]]"
    dict for {bank inst} $banks {
      set box [$inst getBBox]
      set lx [microns [$box xMin]]
      set ux [microns [$box xMax]]
      set orient [$inst getOrient]
      set pins_x [expr {$orient eq "MY" ? $ux : $lx}]
      set faces [expr {($orient eq "MY" && $channel_x > $ux) || ($orient eq "R0" && $channel_x < $lx)}]
      set inside [expr {$lx >= $column_lx - 0.01 && $ux <= $column_ux + 0.01}]
      result macros:[$inst getName] [expr {$faces && $inside}] [format "%s at x %.2f, pins at %.2f, channel centre %.2f, %s column" \
        $orient $lx $pins_x $channel_x $column]
    }
  }
  set tags [macros_by_index fakeram7_128x64 tag]
  result macros:tags [expr {[lsort [dict keys $tags]] eq {0 1 2 3}}] "tags [lsort [dict keys $tags]]"
  foreach pair {0 1} {
    set west [dict get $tags [expr {2 * $pair}]]
    set east [dict get $tags [expr {2 * $pair + 1}]]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && \
      [[$west getBBox] xMax] < [[$east getBBox] xMin]}]
    set band [expr {[microns [[$west getBBox] yMin]] >= [dict get $plan data_top]}]
    result macros:tag_pair_$pair [expr {$facing && $band}] "[$west getOrient] and [$east getOrient], pins facing each other in the north band"
  }
  set unguarded {}
  foreach inst $macros {
    set halo [$inst getHalo]
    set ok [expr {$halo ne "NULL"}]
    if {$ok} {
      set ok [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= [dbu 1.0]}]
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin] && [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
        set ok 0
      }
    }
    if {!$ok} {
      lappend unguarded [$inst getName]
    }
  }
  result macros:halos [expr {$unguarded eq {}}] [expr {$unguarded eq {} ? "every macro has a halo and no row under it" : "no halo or a row under $unguarded"}]

  # pins: each interface on its edge, each half-line above or below its own column
  lassign [die_box] die_lx die_ly die_ux die_uy
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      lappend misplaced "$name unplaced"
      continue
    }
    set pin_box [$bpin getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set edge [expr {abs($y - $die_uy) < 1 ? "north" : abs($y - $die_ly) < 1 ? "south" : \
      abs($x - $die_lx) < 1 ? "west" : abs($x - $die_ux) < 1 ? "east" : "inside"}]
    set want west
    if {[regexp {^(req|rsp)_} $name]} {
      set want north
    } elseif {[regexp {^(fill|vict)_} $name]} {
      set want south
    }
    if {$edge ne $want} {
      lappend misplaced "$name on $edge"
    }
    if {[regexp {^(req_wdata|rsp_data|fill_data|vict_data)\[(\d+)\]$} $name -> bus bit]} {
      lassign [dict get $plan [expr {$bit < 256 ? "west" : "east"}]] column_lx column_ux
      if {$x < $column_lx || $x > $column_ux} {
        lappend misplaced "$name at x $x"
      }
    }
    if {[scan $layer M%d] > [scan $top_signal M%d]} {
      lappend misplaced "$name on $layer"
    }
  }
  result pins:sides [expr {$misplaced eq {}}] [expr {$misplaced eq {} ? "every port on its edge and layer" : [lrange $misplaced 0 9]}]

  # scan chains: walk each from scan_in through SI and QN to scan_out
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained 0
  set lengths {}
  set strays {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= 20000} {
      # a scan input on the net is the next stage; a buffer is followed only where there is none
      set next "NULL"
      set buffered "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          incr length
          set apb_domain [expr {[string match u_apb.* [$inst getName]] && ![string match u_apb.u_core.* [$inst getName]]}]
          if {[regexp {u_tap|sync} [$inst getName]] || ($chain == 15) != $apb_domain} {
            lappend strays "chain $chain: [$inst getName]"
          }
          set next [[$inst findITerm QN] getNet]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              if {$buffered eq "NULL" || [llength [[$out getNet] getBTerms]] > 0} {
                set buffered [$out getNet]
              }
            }
          }
        }
      }
      if {$next eq "NULL"} {
        set next $buffered
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
      if {$reached} {
        break
      }
      set net $next
    }
    if {!$reached} {
      lappend strays "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
  }
  set core_lengths [lrange $lengths 0 14]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  result scan:chains [expr {$strays eq {} && $chained == $scan_flops && $spread <= 1 && $scan_flops > 0}] \
    "16 chains of $lengths, $chained of $scan_flops scan flops chained, core chains within $spread [lrange $strays 0 4]"

  # supply layers
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL"} {
          lappend supply_layers [scan [[$wire getTechLayer] getName] M%d]
        }
      }
    }
  }
  set top_supply [expr {$supply_layers eq {} ? 0 : [tcl::mathfunc::max {*}$supply_layers]}]
  result supply:top_layer [expr {$top_supply == 9}] "supply straps reach M$top_supply, planned M9"
}

if {[catch run_checks message]} {
  result run 0 $message
}
finish
