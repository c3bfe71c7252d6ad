# Clock-tree variants on the placed database, without repair, to compare builder options at placement:
#   CTS_DB=build/flow/place.odb CTS_EXTRA="-sink_clustering_size 40" openroad -exit -threads 1 scripts/cts_variants.tcl
# Run from the project's root. It sources the flow's pre-tree hook flow/clock_tree.tcl, calls the builder as the flow does, adds
# CTS_EXTRA to the builder's options, balances the gated branches with flow/clock_balance.tcl unless CTS_NO_BALANCE is
# set, reads the constraints again against the tree, and prints the clock arrival at the registers (slow corner, by
# unit), slack at both corners and the clock buffer count. With CTS_OUT it writes the database there.
set L $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach f [glob $L/asap7sc7p5t_*_${tag}_nldm_*.lib*] {
    if {[regexp {_(LVT|RVT|SLVT)_} $f]} { read_liberty -corner $corner $f }
  }
  foreach s {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} { read_liberty -corner $corner $L/$s.lib }
}
read_db $::env(CTS_DB)
read_sdc [file rootname $::env(CTS_DB)].sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the project's tree settings up to the builder
source flow/clock_tree.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
eval clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L $::env(CTS_EXTRA)
set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(CTS_NO_BALANCE)]} {
  source flow/clock_balance.tcl
  source flow/flow.sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
puts "means $means"
set groups {}
dict for {pin corners} $pins {
  set t [expr {[dict get $corners slow]*1e12}]
  set n [get_full_name [$pin instance]]
  set g other
  foreach {pat gn} {*g_fill_entry* fill_entry *u_response_queue* rspq *u_victim* victim *u_intake* intake_other *u_lookup* lookup *u_monitor* monitor} { if {[string match $pat $n]} { set g $gn; break } }
  dict lappend groups $g $t
  dict lappend groups all $t
}
dict for {g ts} $groups {
  set s [lsort -real $ts]; set k [llength $s]
  puts [format "SS %-14s n=%5d min %6.1f p10 %6.1f med %6.1f p90 %6.1f max %6.1f" $g $k [lindex $s 0] [lindex $s [expr {$k/10}]] [lindex $s [expr {$k/2}]] [lindex $s [expr {$k*9/10}]] [lindex $s end]]
}
report_tns
report_wns
report_worst_slack -min
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
set cnt 0
foreach inst [$block getInsts] { if {[string match "delaybuf*" [$inst getName]] || [string match "clkbuf*" [$inst getName]]} { incr cnt } }
puts "clock buffers: $cnt"
if {[info exists ::env(CTS_OUT)]} {
  write_db $::env(CTS_OUT)
}
