# usage, from the project's root, one corner a session:
#   CLOCK_DB=build/flow/final.odb CLOCK_CORNER=SS CLOCK_SPEF=build/signoff/llc_bank/parasitics/SS.spef \
#   CLOCK_OUT=build/clock_ss.txt openroad -exit -no_init scripts/clock_report.tcl
# without CLOCK_SPEF the wires are estimated from placement
proc fail {message} {
  puts "clock report: $message"
  exit 1
}

set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF TT}} {
  fail "CLOCK_CORNER is $corner, not SS, FF or TT"
}
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $kit_libs/asap7sc7p5t_*_${corner}_nldm_*.lib*] {
  if {[regexp {_(LVT|RVT|SLVT)_} $lib]} {
    read_liberty $lib
  }
}
foreach sram {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit_libs/$sram.lib
}
read_db $::env(CLOCK_DB)

set block [ord::get_db_block]
set tree_buffers 0
set hold_buffers 0
set balance_above 0
set balance_below 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr tree_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[string match balance_gated_* [$inst getName]]} {
    incr balance_below
  } elseif {[string match balance_* [$inst getName]]} {
    incr balance_above
  }
}
if {$tree_buffers == 0} {
  fail "[file tail $::env(CLOCK_DB)] has no clock tree buffers"
}

# constraints as after the tree
set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "no parasitics file $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# register arrivals of clk, midway between early and late
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $pins] == 0} {
  fail "clk reaches no register through a propagated tree"
}
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set arrival [dict create]
dict for {pin corners} $pins {
  dict set arrival [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set all [lsort -real [dict values $arrival]]

# registers on the paths of the mesh-stop and home-agent ports
set inputs [get_ports {req_valid req_opcode req_id req_addr req_wdata rsp_ready fill_valid fill_id fill_addr fill_state fill_data vict_ready}]
set outputs [get_ports {req_ready rsp_valid rsp_id rsp_opcode rsp_hit rsp_state rsp_error rsp_data fill_ready vict_valid vict_addr vict_dirty vict_error vict_data}]
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [get_full_name [[get_property $path endpoint] instance]]
  if {[dict exists $arrival $inst/CLK]} {
    lappend port_pins $inst/CLK
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set start [get_property $path startpoint]
  if {[$start instance] eq "NULL"} continue
  set inst [get_full_name [$start instance]]
  if {[dict exists $arrival $inst/CLK]} {
    lappend port_pins $inst/CLK
  }
}
set port_pins [lsort -unique $port_pins]
if {[llength $port_pins] == 0} {
  fail "no register of clk on a port path"
}
set port_offsets {}
set port_late 0
foreach pin $port_pins {
  set offset [expr {[dict get $arrival $pin] - $mean}]
  lappend port_offsets $offset
  if {abs($offset) > 30.0} {
    incr port_late
  }
}
set port_offsets [lsort -real $port_offsets]

# macro clock pins against the registers' mean; the register files have a read and a write clock
set macro_offsets {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set found 0
  foreach name {clk rclk wclk} {
    set pin [sta::find_pin [$inst getName]/$name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
      fail "no clk arrival at [$inst getName]/$name"
    }
    lappend macro_offsets [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12 - $mean}]
    incr found
  }
  if {$found == 0} {
    fail "macro [$inst getName] has no clock pin"
  }
}
if {$macros != 14} {
  fail "expected 14 macros, found $macros"
}
set macro_offsets [lsort -real $macro_offsets]

# setup slack at the enables of the clock gates that input ports reach
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [sta::find_pin "[$inst getName]/ENA"]
  }
}
set port_gates [dict create]
foreach path [find_timing_paths -from [all_inputs] -to $enables -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  if {[get_property $path startpoint_clock] eq "NULL"} continue
  set gate [get_full_name [[get_property $path endpoint] instance]]
  set slack [get_property $path slack]
  if {![dict exists $port_gates $gate] || $slack < [dict get $port_gates $gate]} {
    dict set port_gates $gate $slack
  }
}
if {[dict size $port_gates] == 0} {
  fail "no clock gate enable is reached from an input port"
}
set port_gate_slack [tcl::mathfunc::min {*}[dict values $port_gates]]
set port_gate_failing [llength [lmap slack [dict values $port_gates] {expr {$slack < 0 ? $slack : [continue]}}]]

# clock-pin slew of the registers, and the power of the clock network with the tool's default activity
set slews [lmap pin [dict keys $arrival] {get_property [get_pins $pin] slew_max}]
set clock_slew_max [tcl::mathfunc::max {*}$slews]
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> clock_internal clock_switching clock_leakage clock_power]} {
  fail "no clock group in the power report"
}

set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner"
puts $out "wires $wires"
puts $out "clock_tree_buffers $tree_buffers"
puts $out "hold_buffers $hold_buffers"
puts $out "balance_buffers_ahead_of_gates $balance_above"
puts $out "balance_buffers_below_gates $balance_below"
puts $out "registers [llength $all]"
puts $out [format "insertion_mean_ps %.1f" $mean]
puts $out [format "insertion_min_ps %.1f" [lindex $all 0]]
puts $out [format "insertion_max_ps %.1f" [lindex $all end]]
puts $out [format "register_skew_ps %.1f" [expr {[lindex $all end] - [lindex $all 0]}]]
puts $out "port_registers [llength $port_pins]"
puts $out [format "port_register_offset_min_ps %.1f" [lindex $port_offsets 0]]
puts $out [format "port_register_offset_max_ps %.1f" [lindex $port_offsets end]]
puts $out "port_registers_beyond_30ps $port_late"
puts $out [format "macro_offset_min_ps %.1f" [lindex $macro_offsets 0]]
puts $out [format "macro_offset_max_ps %.1f" [lindex $macro_offsets end]]
puts $out "port_enabled_gates [dict size $port_gates]"
puts $out [format "port_enabled_gate_slack_min_ps %.1f" $port_gate_slack]
puts $out "port_enabled_gates_failing $port_gate_failing"
puts $out [format "register_clock_slew_max_ps %.1f" $clock_slew_max]
puts $out "register_clock_pins_over_60ps [llength [lmap slew $slews {expr {$slew > 60.0 ? $slew : [continue]}}]]"
puts $out [format "clock_network_power_mw %.3f" [expr {$clock_power * 1e3}]]
close $out
puts "clock report: [file tail $::env(CLOCK_DB)] at $corner written to $::env(CLOCK_OUT)"
