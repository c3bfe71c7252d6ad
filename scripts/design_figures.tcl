# usage: openroad -exit -no_init scripts/design_figures.tcl  (env DB = database, OUT = figures file)
# prints and writes: placed cells, utilization, SLVT share, flops behind clock gates; exits 1 on a missed target
# or on a flop on an ungated clock whose register always_clocked.txt does not list

set db_file $::env(DB)
set out_file $::env(OUT)
read_db $db_file
set block [ord::get_db_block]

# cell classes
set std_cells 0
set slvt_cells 0
set std_area 0.0
set macro_area 0.0
set flops {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # fillers and decaps fill what the cells leave free after routing, so they count in neither figure
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {^TAPCELL} $name]} {
    set std_area [expr {$std_area + $area}]
    continue
  }
  incr std_cells
  set std_area [expr {$std_area + $area}]
  if {[regexp {_SL$} $name]} {
    incr slvt_cells
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    lappend flops $inst
  }
}
if {$std_cells == 0} {
  puts "error: no standard cells in $db_file"
  exit 1
}

# clock gating: walk each flop's clock net back through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return none
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getInst] getMaster]
    set mname [$master getName]
    if {[regexp {^ICG} $mname]} {
      return [[$driver getInst] getName]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $mname]} {
      set input ""
      foreach it [[$driver getInst] getITerms] {
        if {[$it isInputSignal]} {
          set input $it
        }
      }
      set net [$input getNet]
      continue
    }
    return other
  }
  return other
}

set gated 0
set ungated {}
set root_only 0
foreach flop $flops {
  set clk_pin [$flop findITerm CLK]
  if {$clk_pin eq "NULL"} {
    set clk_pin [$flop findITerm CLKN]
  }
  set source [clock_source $clk_pin]
  if {$source eq "port" || $source eq "none" || $source eq "other"} {
    lappend ungated [$flop getName]
  } else {
    incr gated
    if {[string match *root_gate* $source]} {
      incr root_only
    }
  }
}
# flops on an ungated clock, by register, against the list of those that must see every edge
set register_flops [dict create]
foreach name $ungated {
  regsub -all {\\} $name {} register
  regsub {\$_.*$} $register {} register
  regsub -all {\[[0-9]+\]$} $register {} register
  regsub -all {\[[0-9]+\]$} $register {} register
  dict incr register_flops $register
}
set allowed {}
set list_file [file join [file dirname [info script]] always_clocked.txt]
set fh [open $list_file]
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S} $line -> pattern]} {
    puts "error: $list_file: no reason in '$line'"
    exit 1
  }
  lappend allowed $pattern
}
close $fh
set unlisted {}
dict for {register count} $register_flops {
  set listed 0
  foreach pattern $allowed {
    if {[string match $pattern $register]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend unlisted "$register ($count)"
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set flop_count [llength $flops]
set figures [dict create \
  placed_cells $std_cells \
  utilization_pct [format %.1f [expr {100.0 * ($std_area + $macro_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $std_cells}]] \
  flops $flop_count \
  gated_flops_pct [format %.1f [expr {$flop_count ? 100.0 * $gated / $flop_count : 0.0}]] \
  root_gate_only_flops $root_only \
  ungated_flops [llength $ungated] \
  ungated_unlisted_flops [llength $unlisted] \
  core_width_um [format %.2f [expr {double([$core dx]) / $dbu}]] \
  core_height_um [format %.2f [expr {double([$core dy]) / $dbu}]]]

set fh [open $out_file w]
dict for {key value} $figures {
  puts "$key $value"
  puts $fh "$key $value"
}
close $fh

set status 0
if {[dict get $figures slvt_pct] > 35.0} {
  puts "miss: SLVT share above 35%"
  set status 1
}
if {[dict get $figures gated_flops_pct] < 92.0} {
  puts "miss: fewer than 92% of flops behind clock gates"
  set status 1
}
if {[llength $unlisted] > 0} {
  puts "miss: flops on an ungated clock that always_clocked.txt does not list: [join $unlisted {, }]"
  set status 1
}
exit $status
