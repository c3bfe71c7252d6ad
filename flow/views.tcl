set design llc_bank
set out_dir $::env(VIEWS_WORK)

# a view of one corner reads that corner's liberty alone; with several corners loaded,
# the fast view would get the slow corner's clock-to-output
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "error: $::env(VIEWS_ODB) holds [$block getName], not $design"
  exit 1
}

# physical views
if {![info exists ::env(VIEWS_CORNER)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {[string match CORE_WELLTAP [$master getType]] || [string match CORE_SPACER [$master getType]]
          || [string match ENDCAP* [$master getType]] || $signal_pins == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  puts "netlist: [llength $physical] physical-only masters left out"

  # abstract with the grid's m9 pins as supply pins and every occupied layer blocked
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# the tree builder names its buffers clkbuf_*, so their presence marks a built tree and propagated clocks
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics: sign-off's extraction of this corner, read after the constraints, since the timer keeps a port
# load set later in every output arrival, which the model's load tables then count a second time
read_spef $::env(VIEWS_SPEF)
puts "parasitics: extracted, from $::env(VIEWS_SPEF)"
puts "clock tree: [expr {$tree_built ? "built, clocks propagated" : "not built, clocks ideal"}]"

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# write_timing_model lists the supply ports as signal inputs, which no netlist of the chip connects,
# so they are rewritten as the supply pins that the abstract gives them
set model $out_dir/${design}_$corner.lib
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  puts "error: $model has no nominal voltage"
  exit 1
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {[regsub $pattern $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text] != 1} {
    puts "error: $model has no single signal pin $net to make a supply pin"
    exit 1
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set file [open $model w]
puts -nonewline $file $text
close $file
puts "supply pins: VDD at $voltage V and VSS"
