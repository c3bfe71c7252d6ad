lassign $argv corner block_file top_file signoff_file sdc_file tolerance
source [file join [file dirname [info script]] views_ports.tcl]
set faults 0

proc fault {text} {
  puts "compare fault: $text"
  incr ::faults
}

proc read_slacks {file_name} {
  set rows {}
  if {![file exists $file_name]} {
    return $rows
  }
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] interface port direction setup hold
    dict set rows $port [list $direction $setup $hold]
  }
  close $file
  return $rows
}

proc difference {first second} {
  if {$first eq "none" || $second eq "none"} {
    return none
  }
  return [format %.1f [expr {$second - $first}]]
}

set block [read_slacks $block_file]
set top [read_slacks $top_file]
foreach {name rows} [list "block timing" $block "top timing" $top] {
  if {[dict size $rows] == 0} {
    fault "$name has no rows"
  }
}

# the model against the block's own timing, both with no delay outside the sampled ports
puts "corner $corner: slack in ps with no delay outside the block and 5 fF on each output, block (netlist and spef) against top (abstract and model)"
puts [format "%-9s %-14s %-6s | %8s %8s %6s | %8s %8s %6s" interface port dir "setup" "model" diff "hold" "model" diff]
set worst 0.0
set compared 0
set hold_gap {}
foreach {interface clock input output ports} $views_sample {
  foreach port $ports {
    if {![dict exists $block $port] || ![dict exists $top $port]} {
      fault "$port is missing from the block or the top timing"
      continue
    }
    lassign [dict get $block $port] direction block_setup block_hold
    lassign [dict get $top $port] - top_setup top_hold
    set setup_diff [difference $block_setup $top_setup]
    set hold_diff [difference $block_hold $top_hold]
    puts [format "%-9s %-14s %-6s | %8s %8s %6s | %8s %8s %6s" $interface $port [string range $direction 0 2] \
      $block_setup $top_setup $setup_diff $block_hold $top_hold $hold_diff]
    if {($block_setup eq "none") != ($top_setup eq "none") || ($block_hold eq "none") != ($top_hold eq "none")} {
      fault "$port is timed on one side only"
      continue
    }
    if {$setup_diff eq "none"} {
      continue
    }
    incr compared
    set judged [list $setup_diff]
    # the model holds the latest clock-to-output alone, so hold on an output is shown and not judged
    if {$direction eq "input"} {
      lappend judged $hold_diff
    } else {
      lappend hold_gap $hold_diff
    }
    foreach value $judged {
      set worst [expr {max($worst, abs($value))}]
      if {abs($value) > $tolerance} {
        fault "$port differs by $value ps"
      }
    }
  }
}
puts "output hold: the model's latest clock-to-output lies [tcl::mathfunc::min {*}$hold_gap] to [tcl::mathfunc::max {*}$hold_gap] ps after the block's earliest"

# sign-off's own slack with the budgets and derates, against the model's slack under the same budget;
# shown, not judged, since the model carries neither derates nor uncertainty
set file [open $sdc_file]
set sdc [read $file]
close $file
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $sdc -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $sdc -> hold_uncertainty]} {
  fault "no clock uncertainty in $sdc_file"
  set setup_uncertainty 0
  set hold_uncertainty 0
}
set sampled {}
foreach {interface clock input output ports} $views_sample {
  foreach port $ports {
    dict set sampled $port [list $interface $clock $input $output]
  }
}
set reference {}
set mean_file [file rootname $block_file]_mean.txt
if {![file exists $mean_file]} {
  fault "no mean clock arrival in $mean_file"
} else {
  set file [open $mean_file]
  while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lindex $line 1]
  }
  close $file
}
set signoff {}
if {![file exists $signoff_file]} {
  fault "no sign-off timing at $signoff_file"
} else {
  set file [open $signoff_file]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - - check - slack endpoint startpoint
    switch -- $check {
      setup - hold { set port $startpoint; set side $check }
      "output setup" - "output hold" { set port $endpoint; set side [lindex $check 1] }
      default { continue }
    }
    if {![dict exists $sampled $port]} {
      continue
    }
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signoff $port $side] || $slack < [dict get $signoff $port $side]} {
      dict set signoff $port $side $slack
    }
  }
  close $file
}
puts ""
puts "corner $corner: sign-off slack in ps with the budgets at the mean arrival, against the model under the same budgets"
puts "mean clock arrival at the block's registers, without a clock driver or derates: [join [lmap {clock value} $reference {format "%s %s ps" $clock $value}] {, }]"
puts [format "%-9s %-14s | %8s %8s %6s | %8s %8s %6s" interface port "setup" "model" diff "hold" "model" diff]
foreach port [dict keys $sampled] {
  if {![dict exists $signoff $port]} {
    continue
  }
  set values [dict get $signoff $port]
  lassign [dict get $sampled $port] interface clock input output
  lassign [dict get $top $port] direction top_setup top_hold
  if {![dict exists $reference $clock] || $top_setup eq "none" || $port eq "tdo"} {
    continue
  }
  set mean [dict get $reference $clock]
  if {$direction eq "input"} {
    set model_setup [expr {$top_setup - $setup_uncertainty - $mean - $input}]
    set model_hold [expr {$top_hold + $mean - $hold_uncertainty}]
  } else {
    set model_setup [expr {$top_setup + $mean - $output - $setup_uncertainty}]
    set model_hold [expr {$top_hold - $mean - $hold_uncertainty}]
  }
  set row [list $interface $port]
  foreach side {setup hold} model [list $model_setup $model_hold] {
    if {[dict exists $values $side]} {
      set value [dict get $values $side]
      lappend row [format %.1f $value] [format %.1f $model] [format %.1f [expr {$model - $value}]]
    } else {
      lappend row - [format %.1f $model] -
    }
  }
  puts [format "%-9s %-14s | %8s %8s %6s | %8s %8s %6s" {*}$row]
}
puts ""
if {$faults > 0 || $compared == 0} {
  puts "compare: fail at $corner, $faults faults, $compared ports compared, worst difference [format %.1f $worst] ps against $tolerance ps"
  exit 1
}
puts "compare: pass at $corner, $compared ports compared, worst difference [format %.1f $worst] ps against $tolerance ps"
