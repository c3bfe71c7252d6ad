set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
set tap_period [get_property [get_clocks tck] period]

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram views are typical only, so their own delays carry a wider derate
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set tap_clock [at_mean_arrival tck]

# mesh-stop request and response, north edge
set mesh_inputs [get_ports {req_valid req_opcode req_id req_addr req_wdata rsp_ready}]
set mesh_outputs [get_ports {req_ready rsp_valid rsp_id rsp_opcode rsp_hit rsp_state rsp_error rsp_data}]
set_input_delay {*}$core_clock -max 400 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 450 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

# home-agent fill and victim, south edge
set home_inputs [get_ports {fill_valid fill_id fill_addr fill_state fill_data vict_ready}]
set home_outputs [get_ports {fill_ready vict_valid vict_addr vict_dirty vict_error vict_data}]
set_input_delay {*}$core_clock -max 550 $home_inputs
set_input_delay {*}$core_clock -min 0 $home_inputs
set_output_delay {*}$core_clock -max 550 $home_outputs
set_output_delay {*}$core_clock -min 0 $home_outputs

# apb, west edge
set apb_inputs [get_ports {psel penable pwrite paddr pwdata}]
set apb_outputs [get_ports {prdata pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan chains 0 to 14 on clk, chain 15 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max [expr {$apb_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max [expr {$apb_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# test access port; tdo is launched on the falling edge of tck, so its budget counts from that edge
set_input_delay {*}$tap_clock -max [expr {$tap_period / 2}] [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -clock_fall -max [expr {$tap_period / 2}] [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports tdo]

# resets are asserted asynchronously and released through two-flop synchronizers, so only the wire is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it gets no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn: asynchronous, released through the apb synchronizer
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so it gets no hold check
set_false_path -hold -from [get_ports presetn]
# trst_n clears the tap flops directly, with no synchronizer, as IEEE 1149.1 asks; it is released with tck stopped
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no clock, so it gets no hold check
set_false_path -hold -from [get_ports trst_n]

# apb to core: toggle handshake with held data, so the data has to settle within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# apb to core: asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# core to apb: snapshot handshake with held data, bounded by the faster clock's period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# core to apb: asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# tap to core: bist run through a two-flop synchronizer, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tap to core: asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# core to tap: bist status through synchronizers in the tap, bounded by one core period, which is less than the
# two core cycles by which fail and the macro fail bits change apart from done
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# core to tap: asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
