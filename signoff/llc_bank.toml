include = "signoff/llc_bank.limits.toml"
design = "design.json"
# the audit timing session searches from each of the 1,188 input ports alone, before and after the exceptions, at
# 1.4 to 1.9 s a search: 62 to 75 minutes for func at SS, and shift and bist took 58 and 59 minutes in run full_2,
# against a 60-minute time-out (runs/audit_1.rst)
patience = 2

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/llc_bank_bist.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/mem/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/mem/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/mem/fakeregfile_64x64.sv"]

# clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes = ["func", "bist"]
reason = "The core reset is asserted asynchronously and released through the two-flop synchronizer u_core_reset, which every core flop uses as a synchronous reset."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.meta_q", "u_apb.u_reset_sync.sync_q"]
modes = ["func", "bist"]
reason = "The APB reset is asserted asynchronously and released through the two-flop synchronizer u_apb.u_reset_sync, which every APB flop uses as a synchronous reset."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "With test_mode high the reset synchronizers pass rst_n and presetn straight through, so the tester drives every synchronous reset directly and holds it steady while the chains shift."

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "The TAP reset clears the TAP flops asynchronously with no synchronizer, as IEEE 1149.1 requires, and it is released while tck is stopped."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle_q"]
to = ["u_apb.u_core.u_req_sync.meta_q"]
reason = "The APB request toggle is a level that changes once per message and reaches the core through the two-flop synchronizer u_apb.u_core.u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core.ack_toggle", "u_apb.u_core.resend", "u_core_reset.sync_q"]
to = ["u_apb.u_core_sync.meta_q"]
reason = "The acknowledge toggle, the resend request and the synchronized core reset are levels that reach the APB clock through the two-flop synchronizer u_apb.u_core_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb.msg_window_q", "u_apb.msg_lambda_q", "u_apb.msg_inject_q", "u_apb.msg_clear_q", "u_apb.msg_select_q"]
reason = "The message registers are loaded on the APB edge that flips the request toggle and are held until the acknowledge returns, and the core loads them only when the synchronized toggle differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.snapshot"]
reason = "The core status snapshot is loaded three core cycles before the acknowledge toggles and is held until the next request, and the APB side takes it only once the synchronized acknowledge matches its request toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run"]
to = ["u_mbist.u_run_sync.meta_q"]
reason = "The BIST run bit is a level from the TAP that reaches the core clock through the two-flop synchronizer u_mbist.u_run_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done", "u_mbist.bist_fail", "g_tag[*].u_tag_mem.u_collar.fail", "u_recency_mem.u_collar.fail", "u_count_mem.u_collar.fail", "g_data[*].u_low_mem.u_collar.fail", "g_data[*].u_high_mem.u_collar.fail"]
to = ["u_tap.u_status_sync.meta_q"]
reason = "The BIST status bits are levels that reach the TAP through one two-flop synchronizer each in u_tap.u_status_sync. fail and the macro fail bits change only while done is low, at least two core cycles after done falls and two before it rises, and the constraints bound these paths to one core period, so every capture that shows done set shows the final fail bits."

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched in the flow"

# intended structure

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "Every transfer moves a whole line, so the byte offset of a request address is not read."

[[allow]]
what = "constant_output"
names = ["prdata[28]", "prdata[29]"]
reason = "No APB register has a field in bits 29 and 28, so these read-data bits are always zero."

# supply

[power]
workload = "test=workload"

# rated power times the access rate of the workload run, for the busiest copy of each cell (data bank 0, tag
# macro 0), less that copy's liberty power, which the power check adds to this figure; the counter file's liberty
# power alone exceeds its rated share, so it has no entry (scripts/macro_rates.py, doc/generated/macro_power.rst)
macro_mw.fakeram7_256x256 = 1.409
macro_mw.fakeram7_128x64 = 1.030
macro_mw.fakeregfile_128x64 = 2.107

# bumps, generated by scripts/power_sources.tcl (SOURCES_DB=build/flow/floorplan.odb)
# VDD: 12 bumps, 48 points
sources.VDD = [
  ["M9", 22.500, 22.500],
  ["M9", 22.500, 32.500],
  ["M9", 22.500, 122.500],
  ["M9", 22.500, 132.500],
  ["M9", 22.500, 222.500],
  ["M9", 22.500, 232.500],
  ["M9", 32.500, 22.500],
  ["M9", 32.500, 32.500],
  ["M9", 32.500, 122.500],
  ["M9", 32.500, 132.500],
  ["M9", 32.500, 222.500],
  ["M9", 32.500, 232.500],
  ["M9", 72.500, 72.500],
  ["M9", 72.500, 82.500],
  ["M9", 72.500, 172.500],
  ["M9", 72.500, 182.500],
  ["M9", 72.500, 272.500],
  ["M9", 72.500, 282.500],
  ["M9", 82.500, 72.500],
  ["M9", 82.500, 82.500],
  ["M9", 82.500, 172.500],
  ["M9", 82.500, 182.500],
  ["M9", 82.500, 272.500],
  ["M9", 82.500, 282.500],
  ["M9", 122.500, 22.500],
  ["M9", 122.500, 32.500],
  ["M9", 122.500, 122.500],
  ["M9", 122.500, 132.500],
  ["M9", 122.500, 222.500],
  ["M9", 122.500, 232.500],
  ["M9", 132.500, 22.500],
  ["M9", 132.500, 32.500],
  ["M9", 132.500, 122.500],
  ["M9", 132.500, 132.500],
  ["M9", 132.500, 222.500],
  ["M9", 132.500, 232.500],
  ["M9", 172.500, 72.500],
  ["M9", 172.500, 82.500],
  ["M9", 172.500, 172.500],
  ["M9", 172.500, 182.500],
  ["M9", 172.500, 272.500],
  ["M9", 172.500, 282.500],
  ["M9", 182.500, 72.500],
  ["M9", 182.500, 82.500],
  ["M9", 182.500, 172.500],
  ["M9", 182.500, 182.500],
  ["M9", 182.500, 272.500],
  ["M9", 182.500, 282.500],
]
# VSS: 12 bumps, 48 points
sources.VSS = [
  ["M9", 17.500, 67.500],
  ["M9", 17.500, 77.500],
  ["M9", 17.500, 167.500],
  ["M9", 17.500, 177.500],
  ["M9", 17.500, 267.500],
  ["M9", 17.500, 277.500],
  ["M9", 27.500, 67.500],
  ["M9", 27.500, 77.500],
  ["M9", 27.500, 167.500],
  ["M9", 27.500, 177.500],
  ["M9", 27.500, 267.500],
  ["M9", 27.500, 277.500],
  ["M9", 67.500, 17.500],
  ["M9", 67.500, 27.500],
  ["M9", 67.500, 117.500],
  ["M9", 67.500, 127.500],
  ["M9", 67.500, 217.500],
  ["M9", 67.500, 227.500],
  ["M9", 77.500, 17.500],
  ["M9", 77.500, 27.500],
  ["M9", 77.500, 117.500],
  ["M9", 77.500, 127.500],
  ["M9", 77.500, 217.500],
  ["M9", 77.500, 227.500],
  ["M9", 117.500, 67.500],
  ["M9", 117.500, 77.500],
  ["M9", 117.500, 167.500],
  ["M9", 117.500, 177.500],
  ["M9", 117.500, 267.500],
  ["M9", 117.500, 277.500],
  ["M9", 127.500, 67.500],
  ["M9", 127.500, 77.500],
  ["M9", 127.500, 167.500],
  ["M9", 127.500, 177.500],
  ["M9", 127.500, 267.500],
  ["M9", 127.500, 277.500],
  ["M9", 167.500, 17.500],
  ["M9", 167.500, 27.500],
  ["M9", 167.500, 117.500],
  ["M9", 167.500, 127.500],
  ["M9", 167.500, 217.500],
  ["M9", 167.500, 227.500],
  ["M9", 177.500, 17.500],
  ["M9", 177.500, 27.500],
  ["M9", 177.500, 117.500],
  ["M9", 177.500, 127.500],
  ["M9", 177.500, 217.500],
  ["M9", 177.500, 227.500],
]
