set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_WORK)
set work $::env(VIEWS_CHECK_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0

proc fault {text} {
  puts "load fault: $text"
  incr ::faults
}

# the block as a chip reads it: kit technology and cells, then the abstract and the model of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/llc_bank.lef
read_liberty $views/llc_bank_$corner.lib

# ports of the netlist's module header
set netlist [open $views/llc_bank.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7|endmodule)} $line]} {
    break
  }
}
close $netlist
set netlist_bits {}
foreach declaration $declarations {
  lassign $declaration direction range name
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
      dict set netlist_bits "$name\[$i\]" $direction
    }
  } else {
    dict set netlist_bits $name $direction
  }
}

# pins of the abstract
set master [[ord::get_db] findMaster llc_bank]
if {$master eq "NULL"} {
  fault "the abstract holds no llc_bank"
  exit 1
}
set lef_bits {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# pins of the model; a bus is listed both whole and by bit, and only its bits are kept
set model_bits {}
foreach pin [get_lib_pins llc_bank_$corner/llc_bank/*] {
  dict set model_bits [get_property $pin name] [get_property $pin direction]
}
foreach name [dict keys $model_bits] {
  if {[llength [lsearch -all -glob [dict keys $model_bits] "$name\\\[*"]] > 0} {
    dict unset model_bits $name
  }
}

puts "pins: netlist [dict size $netlist_bits], abstract [dict size $lef_bits] and supplies [join $supplies {, }], model [dict size $model_bits]"
foreach {view bits} [list abstract $lef_bits model $model_bits] {
  foreach name [dict keys $netlist_bits] {
    if {![dict exists $bits $name]} {
      fault "$name of the netlist is missing from the $view"
    } elseif {[dict get $bits $name] ne [dict get $netlist_bits $name]} {
      fault "$name is [dict get $netlist_bits $name] in the netlist and [dict get $bits $name] in the $view"
    }
  }
  foreach name [dict keys $bits] {
    if {![dict exists $netlist_bits $name]} {
      fault "$name of the $view is not a port of the netlist"
    }
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fault "the abstract's supply pins are [lsort $supplies], not VDD and VSS"
}

# scratch top: every port of the block brought out to a port of the same name
set top_file $work/llc_bank_top_$corner.v
set top [open $top_file w]
puts $top "module llc_bank_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $top "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $top "  llc_bank u_bank ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design llc_bank_top

# floorplan with the block 43.2 um inside the die; 43.2 um is a whole number of rows, sites and of the
# track pitches of M1 to M9, so the block's pins stay on the top's tracks
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set margin 43.2
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set bank [$block findInst u_bank]
$bank setLocation [expr {round($margin * 1000)}] [expr {round($margin * 1000)}]
$bank setPlacementStatus FIRM
puts "placed: u_bank [$master getName] $width x $height um at ($margin, $margin)"

# pin access on the abstract, then the top's wires to the die edge
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
if {[catch {pin_access} message]} {
  fault "pin access: $message"
}
if {[catch {global_route -allow_congestion} message]} {
  fault "global route: $message"
}
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[llength [$net getGuides]] > 0} {
      incr routed
    } else {
      lappend unrouted [$net getName]
    }
  }
}
puts "global route: $routed nets routed, [llength $unrouted] without a route"
if {[llength $unrouted] > 0} {
  fault "[llength $unrouted] nets have no route, first [lindex $unrouted 0]"
}

# timing through the model: clocks propagated, so that they reach the block's pins with no delay, no driver
# and the budgets' output load; with ideal clocks the timer takes the ideal edge to be at the block's registers and moves
# every arc of the model by the block's insertion delay
set sdc [open $views/llc_bank_model.sdc]
while {[gets $sdc line] >= 0} {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $sdc
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
source scripts/views_ports.tcl
views_constrain
views_write_slacks $work/top_$corner.tsv
puts "top timing: $corner, written to $work/top_$corner.tsv"

if {$faults > 0} {
  puts "load test: $faults faults"
  exit 1
}
puts "load test: no fault"
