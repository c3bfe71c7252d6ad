# chains restitched on the built tree: consecutive flops share a leaf driver wherever possible, so that a shift link
# sees almost no skew; chain count, lengths, ports and the clock of each chain stay as stitched after placement

# the port that clocks a net through buffers and clock gates
proc restitch_clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      ICG* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

# the clock gate above a net, through buffers
proc restitch_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the cell that drives a clock net, or the net itself where a port drives it
proc restitch_leaf {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
}

# items {name x y ...} in strips across their bounding box, alternate strips walked backwards
proc restitch_serpentine {items} {
  if {[llength $items] <= 1} {
    return [lmap item $items {lindex $item 0}]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
  set strip [expr {max(1, int(2.0 * sqrt($area / [llength $items])))}]
  set keyed {}
  foreach item $items {
    lassign $item name x y
    set row [expr {($y - $y_min) / $strip}]
    set along [expr {$row % 2 ? $x_max - $x : $x - $x_min}]
    lappend keyed [list [expr {wide($row) * ($x_max - $x_min + 1) + $along}] $name]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc restitch_centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# gates in serpentine order, the leaves of each gate in serpentine order, the flops of each leaf likewise
proc restitch_order {flops} {
  set gates [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    set gate [restitch_gate $net]
    set leaf [restitch_leaf $net]
    set members {}
    if {[dict exists $gates $gate $leaf]} {
      set members [dict get $gates $gate $leaf]
    }
    dict set gates $gate $leaf [linsert $members end $flop]
  }
  set gate_items {}
  dict for {gate leaves} $gates {
    lappend gate_items [list $gate {*}[restitch_centre [concat {*}[dict values $leaves]]]]
  }
  set order {}
  foreach gate [restitch_serpentine $gate_items] {
    set leaves [dict get $gates $gate]
    set leaf_items {}
    dict for {leaf members} $leaves {
      lappend leaf_items [list $leaf {*}[restitch_centre $members]]
    }
    foreach leaf [restitch_serpentine $leaf_items] {
      set members [dict get $leaves $leaf]
      set by_name [dict create]
      foreach member $members {
        dict set by_name [[lindex $member 0] getName] [lindex $member 0]
      }
      foreach name [restitch_serpentine [lmap member $members {list [[lindex $member 0] getName] {*}[lrange $member 1 2]}]] {
        lappend order [dict get $by_name $name]
      }
    }
  }
  return $order
}

# remove a net that nothing reads, with the buffers that only drove it; a flop's output net stays for its next link
proc restitch_drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    set read 0
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set read 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$read} {
      odb::dbInst_destroy $driver
      foreach input $inputs {
        restitch_drop_unread $input
      }
    }
  }
}

set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set channel [open $chain_file]
set stitched [read $channel]
close $channel

# chains as stitched after placement
set records {}
foreach {match fields} [regexp -all -inline {\{([^{}]*"chain"[^{}]*)\}} $stitched] {
  set record [dict create]
  foreach {pair key value} [regexp -all -inline {"(\w+)": ("(?:[^"\\]|\\.)*"|-?\d+)} $fields] {
    dict set record $key [string map {\\\\ \\ \\\" \"} [string trim $value \"]]
  }
  lappend records $record
}
if {[llength $records] == 0} {
  error "scan restitch: no chains in $chain_file"
}

# scan flops by the port that clocks them
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [restitch_clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $port [list $inst {*}[$inst getLocation]]
}

# each clock's flops in leaf order, cut into its chains at their old lengths
set chains [dict create]
dict for {domain members} $flops {
  set order [restitch_order $members]
  set start 0
  foreach record $records {
    if {[dict get $record domain] ne $domain} continue
    set length [dict get $record length]
    dict set chains [dict get $record chain] [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  if {$start != [llength $order]} {
    error "scan restitch: $domain has [llength $order] scan flops, its chains hold $start"
  }
}

# scan_in to the first SI, each QN to the next SI, the last QN to the buffer of scan_out
set links 0
set shared 0
set written {}
foreach record $records {
  set chain [dict get $record chain]
  set members [dict get $chains $chain]
  set previous [[$block findBTerm [dict get $record scan_in]] getNet]
  set loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set previous_leaf ""
  foreach inst $members {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $si disconnect
        restitch_drop_unread $old
      }
      $si connect $previous
    }
    set leaf [restitch_leaf [[$inst findITerm CLK] getNet]]
    if {$leaf eq $previous_leaf} {
      incr shared
    }
    set previous_leaf $leaf
    incr links
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  set port_net [[$block findBTerm [dict get $record scan_out]] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan restitch: [dict get $record scan_out] is driven by [$buffer getName], not a buffer"
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {$old ne $previous} {
    $input disconnect
    $input connect $previous
    restitch_drop_unread $old
  }
  dict set record first [[lindex $members 0] getName]
  dict set record last [[lindex $members end] getName]
  lappend written $record
}
puts [format "scan restitch: %d links, %d of them between flops of one leaf driver" $links $shared]

# chain table for the shift simulation, beside the one written after placement
set chain_file [file join $::env(RESULTS_DIR) scan_chains_cts.json]
set file [open $chain_file w]
puts $file "\{\n  \"chains\": \["
set lines {}
foreach record $written {
  set fields {}
  dict for {key value} $record {
    if {[string is integer -strict $value]} {
      lappend fields "\"$key\": $value"
    } else {
      lappend fields "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
    }
  }
  lappend lines "    \{[join $fields {, }]\}"
}
puts $file [join $lines ",\n"]
puts $file "  \]\n\}"
close $file
puts "scan restitch: chain table in $chain_file"
