# Sapodilla-LLC bank: the specification's limits

kind = "block"
kit = "asap7"

# about 50,000 placed cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% per rail at 1.25 times the full-load workload's power; static drop is linear in current, so 2.4% at the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: core 1.0 GHz, APB and TAP 100 MHz; scan shift runs all three at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "bist", "shift"]
uncertainty_ns = [0.008, 0.030]

# mesh-stop request and response channels, north edge
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# fill and victim channels to the home agent, south edge
[[timing.port]]
name = ["fill_*", "vict_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# APB, west edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan and JTAG, west edge: half the period of their clock
[[timing.port]]
name = ["scan_in", "scan_out", "tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port, clocks included
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one read-hit line per clock when traffic spreads over the four banks
[[goal]]
figure = "bench_read_lines_per_cycle"
min = 0.99

# a hit returns in at most 7 cycles without contention
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# outline at RTL freeze: 54% starting utilization of the frozen netlist in a 1.5:1 core,
# core 193.59 x 290.25 um, die 197.645 x 294.468 um
[[goal]]
figure = "die_area_um2"
max = 58201
