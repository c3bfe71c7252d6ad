name,figure,value
llc_bank,bench_bist_cycles,11043
llc_bank,bench_bist_start_cycles,12
llc_bank,bench_hit_latency_cycles,5
llc_bank,bench_lookups_per_cycle,1
llc_bank,bench_read_lines_per_cycle,1
llc_bank,cell_area_um2,9554.2
llc_bank,core_area_um2,56189.5
llc_bank,die_area_um2,58200.1
llc_bank,excepted_endpoints,6040
llc_bank,exceptions,20
llc_bank,hold_slack_ns,0.001129
llc_bank,max_delays_ns,11
llc_bank,period_ns,1
llc_bank,power_mw,81.0257
llc_bank,setup_slack_ns,0.001016
llc_bank,synth_cells,45120
llc_bank,timed_endpoints,88228
llc_bank,wire_length_um,958057
