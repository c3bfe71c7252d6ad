# Patch stage, second session: detailed routing of the nets that flow/patch.tcl changed, with every other wire kept,
# then fill, checks, the routed database, and the extraction and timing of the result.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] patch_timing.tcl]
set ::eco_report_file $::env(REPORTS_DIR)/5_6_patch.rpt
set ::patch_port_limit 45.0
set ::patch_clock_slew_limit 64.0

read_db $::env(RESULTS_DIR)/5_6_patch_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
eco_step "read"

# A detailed routing that keeps the other wires computes pin access only for the pins of nets without wires, and
# stops with DRT-1231 when it must rip up a kept net at a pin that it has no access point for (in the first run of this
# stage on full_10, the scan enable pin of a response queue register, far from any changed cell). The make rule then
# lists each such pin in PATCH_STRIP_PINS and runs this session again from the same placed database: the nets on those
# pins lose their wires here and are routed again from the guides that they keep from the ECO stage's global route.
set block [ord::get_db_block]
set stripped {}
if {[info exists ::env(PATCH_STRIP_PINS)] && [file exists $::env(PATCH_STRIP_PINS)]} {
  set file [open $::env(PATCH_STRIP_PINS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "patch: no instance for pin $name in $::env(PATCH_STRIP_PINS)"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "patch: no connected pin $name"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $stripped [$net getName]] >= 0} continue
    if {[llength [$net getGuides]] == 0} {
      error "patch: net [$net getName] on $name has no global route guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend stripped [$net getName]
  }
}
eco_note "nets stripped for pin access: [llength $stripped] $stripped"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
eco_note "nets without wires before detailed routing: $unrouted"

set drc_report $::env(REPORTS_DIR)/5_6_patch_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
eco_step "detailed route"

check_antennas -report_file $::env(REPORTS_DIR)/5_6_patch_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "patch: nets left unrouted"
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
eco_note "routing violations: $violations"
if {$violations > 0} {
  error "patch: routing violations in $drc_report"
}
# written before the extraction, which drops the wires' patches from the database in memory (flow/eco_apply.tcl)
write_db $::env(RESULTS_DIR)/5_6_patch.odb
eco_step "fill and checks"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::eco_spef $::env(RESULTS_DIR)/5_6_patch.spef
write_spef $::eco_spef
patch_read_spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set ::patch_ports [patch_port_insts]
patch_report after
set slew_pins [patch_signal_slew_pins 320.0]
eco_note "after: [llength $slew_pins] signal pins over 320 ps: [lmap entry $slew_pins {get_full_name [lindex $entry 0]}]"
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_patch.sdc
eco_step "extraction and timing"
