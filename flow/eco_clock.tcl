# Clock arrival of the registers on port paths, mended on the routed database with the parasitics of its extraction.
# Sign-off holds every register on a port path within 5% of the period (50 ps) of the mean clock arrival of all
# registers, at every corner. The tree is balanced on wires estimated from placement, and at global routing of run
# cts_7h the project's clock report still put the ungated control registers behind the raw clock's own buffer
# (clock_ungated_root) 57 to 68 ps ahead of the mean at SS. A register on a port path that is further ahead of the
# mean than the limit below, at either corner, gets a chain of buffers right ahead of its clock pin, shared by the
# registers of one clock net that need the same count. A late register is reported and left alone: it would need a
# shorter tree above it, not a cell at its pin.
#
# sourced by flow/eco.tcl after global_route -start_incremental and before hold repair, since a later capture clock
# moves hold slack into the register

set eco_clock_limit 40.0
# the delay of one BUFx2 on a short net, in ps, at each corner, as in flow/clock_balance.tcl
set eco_clock_step [dict create slow 19.0 fast 10.0]

proc eco_clock_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# register clock pins on port paths: endpoints of paths from inputs, startpoints of paths to outputs
proc eco_clock_port_pins {} {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    if {$inst eq "NULL"} continue
    dict set found [get_full_name $inst] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[$start instance] eq "NULL"} continue
    dict set found [get_full_name [$start instance]] 1
  }
  return $found
}

# offsets from the mean at each corner, in ps, of the port registers of one clock: {pin {slow ps fast ps}}
proc eco_clock_offsets {clock port_insts} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $port_insts $inst]} continue
    set row [dict create]
    dict for {corner time} $corners {
      dict set row $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    dict set offsets [get_full_name $pin] $row
  }
  return $offsets
}

proc eco_clock_range {offsets} {
  set low 0.0
  set high 0.0
  dict for {pin row} $offsets {
    dict for {corner offset} $row {
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
  }
  return [list $low $high [dict size $offsets]]
}

# the buffer count that leaves a register nearest the mean over both corners
proc eco_clock_count {row} {
  set best 0
  set best_worst 1e9
  for {set count 0} {$count <= 8} {incr count} {
    set worst 0.0
    dict for {corner offset} $row {
      set worst [expr {max($worst, abs($offset + $count * [dict get $::eco_clock_step $corner]))}]
    }
    if {$worst < $best_worst - 0.5} {
      set best $count
      set best_worst $worst
    }
  }
  return $best
}

set eco_clock_ports [eco_clock_port_pins]
set eco_clock_chains 0
set eco_clock_buffers 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set clock_name [sta::get_name $clock]
  set offsets [eco_clock_offsets $clock_name $eco_clock_ports]
  if {[dict size $offsets] == 0} continue
  lassign [eco_clock_range $offsets] low high count
  eco_note [format "clock %s before: %d port registers from %.1f to %+.1f ps of the mean" $clock_name $count $low $high]

  # early registers grouped by clock net and buffer count
  set groups [dict create]
  set late_count 0
  set late_worst 0.0
  dict for {name row} $offsets {
    set early 0
    set late 0
    dict for {corner offset} $row {
      if {$offset < -$eco_clock_limit} {
        set early 1
      }
      if {$offset > $eco_clock_limit} {
        set late 1
      }
    }
    if {$late} {
      incr late_count
      dict for {corner offset} $row {
        if {$offset > $late_worst} {
          set late_worst $offset
          set late_name $name
        }
      }
    }
    if {!$early} continue
    set buffers [eco_clock_count $row]
    if {$buffers == 0} continue
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $net $buffers] $name
  }

  if {$late_count > 0} {
    eco_note [format "clock %s: %d port registers later than %.0f ps, left alone; latest %s at %+.1f ps" $clock_name \
      $late_count $eco_clock_limit $late_name $late_worst]
  }
  dict for {key names} $groups {
    lassign $key net buffers
    set pins [get_pins $names]
    set loads [llength $names]
    set cell [expr {$loads > 6 ? "BUFx12_ASAP7_75t_L" : ($loads > 2 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L")}]
    # the chain stands at the loads' centre
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    # insert_buffer may add a number to the names that it is given, so the new buffer is found as the driver of the
    # first load's net
    set anchor [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    set anchor [$anchor findITerm [get_property [lindex $pins 0] lib_pin_name]]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name eco_clock_buffer \
        -net_name eco_clock_net
      set buffer [[[$anchor getNet] getFirstOutput] getInst]
      if {![string match eco_clock_buffer* [$buffer getName]]} {
        error "eco clock: no buffer ahead of $names"
      }
      set anchor [$buffer findITerm A]
      set pins [list [eco_clock_sta_pin [$buffer findITerm A]]]
      set cell BUFx2_ASAP7_75t_L
      incr eco_clock_buffers
    }
    incr eco_clock_chains
    eco_note "clock $clock_name: $buffers buffers ahead of $loads registers on $net"
  }
}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set offsets [eco_clock_offsets [sta::get_name $clock] $eco_clock_ports]
  if {[dict size $offsets] == 0} continue
  lassign [eco_clock_range $offsets] low high count
  eco_note [format "clock %s after %d chains, %d buffers (new nets estimated): %d port registers from %.1f to %+.1f ps of the mean" \
    [sta::get_name $clock] $eco_clock_chains $eco_clock_buffers $count $low $high]
}
