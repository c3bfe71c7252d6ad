# Repair stage: clears sign-off DRC markers that detailed routing does not see, on the patch stage's routed database,
# by routing the nets at each marker again with the marker's cut layer blocked where their vias stood; every other
# wire is kept. The markers are listed in flow/drc_markers.txt.
#
# The case that this stage was written for (run full_11): the detailed router reaches a cell pin on M1 with a V1 cut
# at the corner of one of the pin's own V1 cuts inside the cell. Both are on one net, so the router's spacing model
# passes them, while the design rules space V1 cuts whatever their nets (V1.S.2). Where a marker's via lands on a cell
# pin that also has a shape on the layer above the cut, the cut layer is blocked over the pin's shapes below it, so
# the router reaches the pin on the layer above, where the pin's own cuts are not in the way. A via that lands on no
# pin is blocked where it stood. The blockages exist only during this routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] patch_timing.tcl]
set ::eco_report_file $::env(REPORTS_DIR)/5_7_drc_fix.rpt
file delete $::eco_report_file
set ::patch_port_limit 45.0
set ::patch_clock_slew_limit 64.0
# a routed via is taken as the marker's when its cut lies within this distance of the marker's box, in microns
set near_um 0.05

read_db $::env(DRC_FIX_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_step "read"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set near [expr {round($near_um * $dbu)}]

# markers: rule x1 y1 x2 y2, in microns
set markers {}
set file [open $::env(DRC_FIX_MARKERS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 5} {
    error "drc fix: unparsed marker line '$line'"
  }
  lassign $line rule x1 y1 x2 y2
  set cut [$tech findLayer [lindex [split $rule .] 0]]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    error "drc fix: rule $rule names no cut layer"
  }
  lappend markers [list $rule $cut [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
close $file
# with no marker listed, the patch stage's database passes through unchanged
if {[llength $markers] == 0} {
  eco_note "no markers in $::env(DRC_FIX_MARKERS): the database passes through unchanged"
  write_db $::env(RESULTS_DIR)/5_7_drc_fix.odb
  set ::clock_tree_built 1
  source $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_7_drc_fix.sdc
  eco_step "pass through"
  exit
}

proc boxes_touch {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 + $gap && $bx1 <= $ax2 + $gap && $ay1 <= $by2 + $gap && $by1 <= $ay2 + $gap}]
}

# every routed via of signal and clock nets: net, cut layer, cut box, and the box of its layer below the cut
proc routed_vias {block} {
  set vias {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set s [$shape cget -shape]
        if {![$s isVia]} continue
        set via [$s getTechVia]
        if {$via eq "NULL"} continue
        set bbox [$via getBBox]
        set ox [expr {[$s xMin] - [$bbox xMin]}]
        set oy [expr {[$s yMin] - [$bbox yMin]}]
        set cut_box {}
        set below_box {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set b [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] \
            [expr {$oy + [$box yMax]}]]
          if {[$layer getType] eq "CUT"} {
            set cut_layer $layer
            set cut_box $b
          } elseif {$layer eq [$via getBottomLayer]} {
            set below_box $b
          }
        }
        if {$cut_box ne {}} {
          lappend vias [list $net $cut_layer $cut_box $below_box]
        }
      }
    }
  }
  return $vias
}

set vias [routed_vias $block]
eco_note "routed vias read: [llength $vias]"

set blocked {}
set nets {}
foreach marker $markers {
  lassign $marker rule cut mx1 my1 mx2 my2
  set found 0
  foreach entry $vias {
    lassign $entry net layer cut_box below_box
    if {$layer ne $cut} continue
    if {![boxes_touch $cut_box [list $mx1 $my1 $mx2 $my2] $near]} continue
    incr found
    set below [$cut getLowerLayer]
    set above [$cut getUpperLayer]
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      set lower {}
      set upper 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry geometry_layer rect
        set b [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$geometry_layer eq $below} {
          lappend lower $b
        } elseif {$geometry_layer eq $above} {
          set upper 1
        }
      }
      set lands 0
      foreach b $lower {
        if {[boxes_touch $b $below_box 0]} {
          set lands 1
        }
      }
      if {!$lands} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {!$upper} {
        error "drc fix: pin $name at the $rule marker has no shape on [$above getName]"
      }
      eco_note "$rule marker: [$net getName] reaches $name with a [$cut getName] cut at $cut_box; [$cut getName]\
        blocked over the pin's [llength $lower] [$below getName] shapes"
      set pin_boxes [concat $pin_boxes $lower]
    }
    if {[llength $pin_boxes] == 0} {
      eco_note "$rule marker: [$net getName] has a [$cut getName] cut at $cut_box on no pin; blocked there"
      set pin_boxes [list $cut_box]
    }
    foreach b $pin_boxes {
      lassign $b x1 y1 x2 y2
      lappend blocked [list [odb::dbObstruction_create $block $cut $x1 $y1 $x2 $y2] $cut $b]
    }
    if {[lsearch -exact $nets $net] < 0} {
      if {[llength [$net getGuides]] == 0} {
        error "drc fix: net [$net getName] has no global route guide"
      }
      lappend nets $net
    }
  }
  if {$found == 0} {
    error "drc fix: no routed [$cut getName] cut within $near_um um of the $rule marker at\
      [expr {$mx1 / double($dbu)}] [expr {$my1 / double($dbu)}]"
  }
}
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
eco_note "nets routed again: [llength $nets] [lmap net $nets {$net getName}]; blockages: [llength $blocked]"

set drc_report $::env(REPORTS_DIR)/5_7_drc_fix_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
eco_step "detailed route"

# the blockages did their work only if no cut of the routed nets stands on them
foreach entry [routed_vias $block] {
  lassign $entry net layer cut_box below_box
  if {[lsearch -exact $nets $net] < 0} continue
  foreach block_entry $blocked {
    lassign $block_entry obstruction block_layer b
    if {$layer eq $block_layer && [boxes_touch $cut_box $b -1]} {
      error "drc fix: [$net getName] has a [$layer getName] cut at $cut_box on a blockage at $b"
    }
  }
}
foreach block_entry $blocked {
  odb::dbObstruction_destroy [lindex $block_entry 0]
}

check_antennas -report_file $::env(REPORTS_DIR)/5_7_drc_fix_antennas.log
global_connect
check_placement
if {![design_is_routed]} {
  error "drc fix: nets left unrouted"
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
eco_note "routing violations: $violations"
if {$violations > 0} {
  error "drc fix: routing violations in $drc_report"
}
write_db $::env(RESULTS_DIR)/5_7_drc_fix.odb
eco_step "checks"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::eco_spef $::env(RESULTS_DIR)/5_7_drc_fix.spef
write_spef $::eco_spef
patch_read_spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set ::patch_ports [patch_port_insts]
patch_report after
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_7_drc_fix.sdc
eco_step "extraction and timing"
