source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] eco_timing.tcl]

read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
eco_step "read"

# every net is routed from its guide, as in the route stage (flow/eco.tcl says why)
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
eco_step "detailed route"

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
# written before the extraction, which drops the wires' patches from the database in memory (flow/eco_apply.tcl)
write_db $::env(RESULTS_DIR)/5_5_eco.odb
eco_step "fill and checks"

eco_parasitics $::env(RESULTS_DIR)/5_5_eco.spef
eco_report after
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
eco_step "extraction and timing"

# setup misses left by routing are mended by Vt swaps, which need no new routing; they are listed, and applied to
# the database written above in a session of its own
source [file join [file dirname [info script]] eco_swap.tcl]
eco_report "vt swaps"
set swaps_file $::env(RESULTS_DIR)/5_5_eco_swaps.txt
set file [open $swaps_file w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $::eco_swap_changed [$inst getName]]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
exec env ECO_APPLY_ODB=$::env(RESULTS_DIR)/5_5_eco.odb ECO_APPLY_SWAPS=$swaps_file \
  $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join [file dirname [info script]] eco_apply.tcl] >@ stdout 2>@ stderr
eco_note "vt swaps applied to [file tail $::env(RESULTS_DIR)/5_5_eco.odb]"
eco_step "vt swaps"
