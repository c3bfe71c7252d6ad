foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design llc_bank

# the models' constraints without their port budgets, which zero delays on the sampled ports replace;
# the spef is read after them, since the timer drops a port load that is set after the parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CHECK_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model sets the derates aside and leaves uncertainty to the chip, so this session does the same
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

source scripts/views_ports.tcl
views_constrain
views_write_slacks $::env(VIEWS_CHECK_OUT)

# the block's own mean clock arrival at its registers, with neither a clock driver nor derates, which is where
# the chip's clock meets the budgets
set means [open [file rootname $::env(VIEWS_CHECK_OUT)]_mean.txt w]
foreach clock {clk pclk tck} {
  puts $means "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $means
puts "block timing: $::env(VIEWS_CORNER), [file tail $::env(VIEWS_SPEF)], written to $::env(VIEWS_CHECK_OUT)"
