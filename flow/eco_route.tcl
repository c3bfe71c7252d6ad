source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] eco_timing.tcl]

read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
eco_step "read"

# Nets that keep their wires are held as special nets, whose wires the router takes as fixed shapes. Left as
# ordinary routed nets, they were checked again in every tile of the first pass: after 18 minutes at four threads it
# had not reached a tenth of the die and had grown to 10.5 GB.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL" || [llength [$net getGuides]] > 0} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
eco_note "nets held: [expr {[llength $held] / 2}]"
eco_step "held nets"

set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
eco_step "detailed route"

# held nets get their own wires back
foreach {net wire} $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
}

check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
eco_note "routing violations: $violations"
if {$violations > 0} {
  error "eco: routing violations in $drc_report"
}
write_db $::env(RESULTS_DIR)/5_5_eco.odb
eco_step "fill and checks"

eco_parasitics $::env(RESULTS_DIR)/5_5_eco.spef
eco_report after
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
eco_step "extraction and timing"
