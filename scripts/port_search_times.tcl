# usage, from the project's root, one session a shard:
#   SEARCH_DB=build/flow/final.odb SEARCH_SPEF=build/signoff/llc_bank/parasitics/SS.spef \
#   SEARCH_SDC=constraints/llc_bank_func.sdc SEARCH_OUT=build/audit/ports.tsv \
#   openroad -exit -no_init -no_splash -threads 1 scripts/port_search_times.tcl
# optional: SEARCH_PORTS (glob patterns), SEARCH_SHARD and SEARCH_SHARDS to split the ports between sessions
proc fail {message} {
  puts "port search times: $message"
  exit 1
}

foreach name {SEARCH_DB SEARCH_SPEF SEARCH_SDC SEARCH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {SEARCH_DB SEARCH_SPEF SEARCH_SDC} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $kit_libs/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {[regexp {_(LVT|RVT|SLVT)_} $lib]} {
    read_liberty $lib
  }
}
foreach sram {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit_libs/$sram.lib
}
read_db $::env(SEARCH_DB)
read_spef $::env(SEARCH_SPEF)

# constraints as at sign-off
set ::clock_tree_built 1
set start [clock milliseconds]
source $::env(SEARCH_SDC)
set_propagated_clock [all_clocks]
set sdc_ms [expr {[clock milliseconds] - $start}]

# the sdc asked for arrivals before its loads, so the parasitics are read again
read_spef $::env(SEARCH_SPEF)

set start [clock milliseconds]
set worst [sta::worst_slack_cmd max]
set full_ms [expr {[clock milliseconds] - $start}]

set out [open $::env(SEARCH_OUT) w]
puts $out "# sdc $sdc_ms ms, first full search $full_ms ms, worst setup slack [format %.1f [expr {$worst * 1e12}]] ps"
puts $out "port\tdirection\tsearch_ms\tpaths\tfanout_pins\treference_fanin"

# ports whose input delay counts from a clock pin that they reach themselves
set ahead {}
foreach name [array names ::clock_arrival::chosen] {
  set reference $::clock_arrival::chosen($name)
  foreach pin [get_fanin -to [get_pins [sta::get_full_name $reference]] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} {
      dict set ahead [get_full_name $pin] 1
    }
  }
}

set patterns *
if {[info exists ::env(SEARCH_PORTS)] && $::env(SEARCH_PORTS) ne ""} {
  set patterns $::env(SEARCH_PORTS)
}
set shard 0
set shards 1
if {[info exists ::env(SEARCH_SHARDS)]} {
  set shard $::env(SEARCH_SHARD)
  set shards $::env(SEARCH_SHARDS)
}

set index 0
foreach port [get_ports $patterns] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  if {[incr index] % $shards != $shard} {
    continue
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set start [clock milliseconds]
  set ends [find_timing_paths -path_delay min_max $option $port]
  set search_ms [expr {[clock milliseconds] - $start}]
  set fanout [expr {$direction eq "input" ? [llength [get_fanout -from $port -flat -endpoints_only]] : [llength [get_fanin -to $port -flat -startpoints_only]]}]
  puts $out "$name\t$direction\t$search_ms\t[llength $ends]\t$fanout\t[dict exists $ahead $name]"
  flush $out
}
close $out
