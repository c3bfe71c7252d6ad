create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]

# scan_en and test_mode are left free, so that repair also sees the shift paths and the reset bypass;
# each sign-off mode holds them by case analysis
source constraints/llc_bank_common.sdc

# Repair splits every net of more than 32 loads along its tree. The ready ports reach the hold selects of 522 and 550
# registers of the output slots along the south edge; in run full_10 one buffer of the vict_ready tree drove 82 of
# them, and its routed wire put 176 ps at SS ahead of the last gate. Flow only: sign-off reads no fanout limit.
set_max_fanout 32 [current_design]
