# usage, from the project's root, on a database with a clock tree:
#   CLOCK_DB=build/flow/cts.odb openroad -exit -no_init scripts/clock_branches.tcl
# prints, for every clock gate, the clock arrival at its registers at both corners with estimated wires, sorted by the
# slow corner's mean
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [glob $kit_libs/asap7sc7p5t_*_${tag}_nldm_*.lib*] {
    if {[regexp {_(LVT|RVT|SLVT)_} $lib]} {
      read_liberty -corner $corner $lib
    }
  }
  foreach sram {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $kit_libs/$sram.lib
  }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]] == 0} {
  puts "clock branches: [file tail $::env(CLOCK_DB)] has no clock tree buffers"
  exit 1
}

set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc gate_above {iterm} {
  while {$iterm ne "" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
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
  }
  return ""
}

lassign [::clock_arrival::measure clk] name pins means
set branches [dict create]
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set gate [gate_above [$inst findITerm CLK]]
  set key [expr {$gate eq "" ? "(no gate)" : [$gate getName]}]
  dict lappend branches $key [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
}

set rows {}
dict for {gate arrivals} $branches {
  set slow [lsort -real [lmap arrival $arrivals {lindex $arrival 0}]]
  set fast [lsort -real [lmap arrival $arrivals {lindex $arrival 1}]]
  set count [llength $slow]
  lappend rows [list [expr {[tcl::mathop::+ {*}$slow] / $count}] [lindex $slow 0] [lindex $slow end] \
    [expr {[tcl::mathop::+ {*}$fast] / $count}] [lindex $fast 0] [lindex $fast end] $count $gate]
}
puts [format "%-8s %-17s %-8s %-17s %5s  %s" "SS mean" "SS range" "FF mean" "FF range" regs gate]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slow_mean slow_min slow_max fast_mean fast_min fast_max count gate
  puts [format "%7.1f  %7.1f to %6.1f  %7.1f  %7.1f to %6.1f  %5d  %s" $slow_mean $slow_min $slow_max $fast_mean \
    $fast_min $fast_max $count $gate]
}
puts [format "mean arrival of clk: %.1f ps at SS, %.1f ps at FF" [expr {[dict get $means slow] * 1e12}] \
  [expr {[dict get $means fast] * 1e12}]]
