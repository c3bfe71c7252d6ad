# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, the ECO stage and the patch stage, run full_11; the DRC repair stage of run drc_1 then rerouted one clock net, which does not show at this scale](runs/full_11.png)

Sign-off passes: `signoff run signoff/llc_bank.toml --record` of 070a915 ended `SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` ([drc_1](runs/drc_1.rst)). `signoff run signoff/llc_bank.toml --release` of 11e04b0 on the same build (own `--out`, from 01:08 to 01:57 UTC on 2026-12-25) ended `SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, its `record` check comparing 20 figures with `runs/signoff.csv`; the commits after 11e04b0 change documents and `signoff/pending` only. Three targets of the requirements are **not met** where sign-off does not judge them: standard-cell power at a quarter of the request rate is 52.52% of full load against 40%, and the timing model of `scan_out[0]` lies 16.5 ps from the block's own timing at SS against 5 ps, on both of which the project's own steps fail; and the output port `scan_out[0]` has 384.7 ps of slew at SS against 320 ps, which sign-off's `electrical` check, judging cell pins only, does not see and which a timing session of the views found. Each has a row in `signoff/pending`.

The current RTL is that of 33fdb80. Its layout is run [full_11](runs/full_11.rst) (`make synth floorplan place cts grt route eco patch final gds` of 33fdb80 from an empty `build/`) with the DRC repair stage of run [drc_1](runs/drc_1.rst) on top: `make drc-fix final gds` of 7112208 on full_11's build rerouted the one clock net at full_11's only sign-off failure, a V1.S.2 marker. `make signoff SIGNOFF_RUN_ARGS=--record` of a41b1da then ran on that build (its flow step found every stage up to date): sign-off failed only on the pending row of that marker, which no longer had a marker under it, and the project's steps ran; with the row removed, the sign-off run above passed. Sign-off's DRC deck runs on 120 of the die's 600 windows of 10 um a draw; draws with `--seed 2` and `--seed 3` (`--only drc`) passed too.

Every figure in the table comes from drc_1: sign-off of 070a915, and the project's steps of `make signoff` of a41b1da, on the same build, unless it names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` of drc_1 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` of drc_1 |
| setup, all modes, SS | slack at least 0 | +1.0 ps at SS (`u_core_reset.sync_q` into tag macro 2's write data), +98.2 ps at TT, +149.4 ps at FF, 88,228 timed endpoints | sign-off `slack` of drc_1 |
| hold, SS and FF | slack at least 0 | +1.1 ps at FF, +16.1 ps at SS (+13.7 ps at TT) | sign-off `slack` of drc_1 |
| slew | at most 320 ps | pass at every corner on cell pins (worst 317.1 ps at SS); **the output port `scan_out[0]` reaches 384.7 ps at SS**, which sign-off's check does not judge (every other of the 1,127 output ports is under 320 ps) | sign-off `electrical` of drc_1; a timing session on the views of drc_1 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | 45.6 ps (the worst corner); clock-pin slew 51.1 ps at TT | sign-off `clocks` of drc_1 |
| static IR drop per rail | at most 2.4% at the workload's power | 2.01% (14.1 mV) at 81.03 mW | sign-off `ir` and `power` of drc_1 |
| static IR drop at three loads | at most 2.4% | 1.53% full (workload), 1.14% quarter, 0.45% idle (worst rail); 2.01% with sign-off's inputs | `make ir-loads` in drc_1 |
| static IR drop per BIST group | at most 2.4% | 1.40% worst (group 1, VDD) | `make ir-loads` in drc_1 |
| DRC | clean | pass: 0 markers in 120 windows of each of three draws (the default, seeds 2 and 3) | sign-off `drc` of drc_1 |
| LVS, routing | clean | pass | sign-off `lvs`, `routing` of drc_1 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | sign-off `goals` of drc_1 |
| SLVT share | at most 35% of cells | 6.7% of 60,413 placed cells | `scripts/design_figures.tcl` in drc_1 |
| flops behind clock gates | at least 92% | 98.9% of 12,658 | `scripts/design_figures.tcl` in drc_1 |
| flops on an ungated clock | only registers listed in `scripts/always_clocked.txt` | 133, none unlisted | `scripts/design_figures.tcl` in drc_1 |
| idle power / full load | at most 15% | 12.19% over whole runs (TT): 2.45 mW of 20.12 mW; 35 flops clocked on every edge | `make power-ratio` in drc_1 |
| quarter-rate power / full load | at most 40% | **52.52%** over whole runs (TT), over the limit (full_10 51.72%, release_1 49.74%) | `make power-ratio` in drc_1 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` in drc_1 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20; survivors are listed in *Project checks* | sign-off `mutants` of drc_1 |
| coverage | 90% of lines and of branches | 99.48% and 98.59% | sign-off `coverage` of drc_1 |
| scan shift through every chain | all 16 chains | 16 chains, 958 shifts, no wrong bit | `make scan-shift` in drc_1 |
| memory BIST on the final netlist | every macro | 14 of 14 in 4 groups, and the planted run reports tag 0 (drc_1); with a read bit of data bank 2 low stuck (`BIST_FAULT`), that macro alone fails, and the target exits 1 because the bench then stops on `MBIST_STATUS` 1003 (full_5) | `make bist-netlist` in drc_1; [full_5](runs/full_5.rst) |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist | `make reset-sim` in drc_1 |
| hand-off views | read back as a chip would, ports within 5 ps of the block | written and read back; **`scan_out[0]` 16.5 ps** from the block at SS, every other port within 5 ps there; 18.2 ps at FF and 17.6 ps at TT (compared one corner at a time, since `make views-check` stops at the first corner that fails); its last buffer sits 324 um of Manhattan distance from its pin | `make views views-check` in drc_1; [views_1](runs/views_1.rst) on full_2 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of drc_1 |

## Earlier sign-offs

Release 1.0 is `make signoff SIGNOFF_RUN_ARGS=--record` of commit 390d971 from a clean clone and an empty `build/` ([release_1](runs/release_1.rst), 2026-12-22 22:54 to 2026-12-23 01:45 UTC): `SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, clocks`, with setup -38.0 ps at SS on 16 endpoints; `signoff run --release` was not run. Its RTL predates the faults mended since. The sign-offs after it ([full_8](runs/full_8.rst), [patch_1](runs/patch_1.rst), [full_10](runs/full_10.rst), [full_11](runs/full_11.rst)) did not pass; [runs/index.rst](runs/index.rst) lists every run.

## Closed and open

Closed: the specification, the interface and the reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL and the final netlist; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` pass item by item; synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing, the ECO, patch and DRC repair stages, GDS and sign-off of the current RTL (drc_1: SIGNOFF PASS); setup and hold at every corner, slew, capacitance, `clocks` and DRC; IR drop, memory BIST and scan shift on the final netlist; idle power; the hand-off views written from the final database.

Open, each with its row in `signoff/pending`:

- Standard-cell power at a quarter of the request rate is 52.52% of full load against 40% (full_10 51.72%, release_1 49.74%; the attempts at it are recorded in [eco_3](runs/eco_3.rst) and [power_1](runs/power_1.rst)). The clock network between the root gate and the group gates draws 3.81 mW at full load and 3.83 mW at a quarter of the rate, since the root gate stays open at that rate. `make root-network` puts 243 clock gates below the root gate against 153 in full_10: the tree stage judged the monitor's 14 trace row gates and 8 sequencer gates tight (132 to 147 ps of enable slack with ideal clocks, under its 150 ps limit) and copied them to leaf clusters, which took 142 more balancing buffers; the tree builder's 167 BUFx12 delay buffers draw the largest share (1.39 mW at a quarter). A new tree stage has not been run.
- The output port `scan_out[0]` has 384.7 ps of slew at SS with the constraints' 5 fF load (limit 320 ps), read by `get_property slew_max` in a timing session of the views' netlist and sign-off's extraction; sign-off's `electrical` check lists cell pins only and passes. The port's last buffer drives 47 fF over 324 um to the pin (124 ps of wire delay); the timing model's gap in the next item lies on the same wire, but that the wire causes it has not been shown.
- The timing model puts `scan_out[0]` 16.5 ps from the block's own timing at SS, 18.2 ps at FF and 17.6 ps at TT (tolerance 5 ps; 17.0 ps at SS in full_10); every other port compared lies within 5 ps. The chain's last buffer, `scan_out_buffer_0`, sits at (96.9, 22.4) um, 324 um of Manhattan distance from the pin on the west edge at y = 249.6 um; no repeater near the pin has been tried.

## RTL freeze

The RTL was frozen at a9b45c9. Every change since then gives its reason, a report, a review finding or a failing bench case, in its commit message, and the design review lists the faults that were mended. The current RTL is that of 33fdb80. The pipeline depth, the stalls, the ports and the memories are those of the specification.

## Known weaknesses

- The patch stage's detailed routing works the whole die in each pass although only about 70 nets lack wires (18.1 min, 33.2 GB in full_10; 64.1 min in patch_1), and it computes pin access only for the pins of nets without wires, so it stops with DRT-1231 when it rips up a kept net at another pin; the make rule then strips the named pins' nets and routes again, at most four times (in full_10 two scan enable nets, three attempts). The patch stage repairs no setup. Its clock changes are judged on estimated wires for every net that they touch, on which a whole clock net's delay moves by more than the change itself.
- The DRC repair stage's marker list (`flow/drc_markers.txt`) belongs to one layout: a layout built from other inputs has markers of its own, and a listed marker with no routed cut near it stops the stage, so the list is emptied and written anew from that layout's sign-off. The stage handles a cut that lands on a cell pin with a shape on the layer above, or a cut on no pin; it was written for, and has run on, one V1.S.2 marker. Its detailed routing works the whole die for the few nets that it strips (23.9 min, 36.0 GB for one net in drc_1).
- Sign-off's DRC deck runs on 120 of the die's 600 windows of 10 um a draw. drc_1 ran three draws (the default seed, 2 and 3); how many windows the three share has not been counted, so part of the die has not been checked by the deck.
- The slew of output ports is not judged by sign-off's `electrical` check, and the project has no script that checks it; the figure for `scan_out[0]` comes from a one-off timing session (the block's timing, as `make views-check` sets it up, with `get_property slew_max` on every output port).
- The setup slack at SS is +1.0 ps (`u_core_reset.sync_q` into tag macro 2's write data), at the limit.
- The ECO stage's Vt-swap pass (`flow/eco_swap.tcl`) compares slacks that `get_property` reports in ps with floors written in seconds (6e-12), and passes a target in seconds to `find_timing_paths -slack_max`, which reads ps; so its hold floor and setup target act as 0 ps instead of 6 and 5 ps (found while writing the patch stage, which uses ps). Mending it changes the ECO stage's inputs and reruns that stage, which has not been done.

- The ECO stage repairs hold and slew only on estimated wires before its own detailed routing; what that routing adds stays (full_8: hold -5.0 ps at FF on 1, 7 slew pins), since the Vt-swap pass after it mends setup alone. Its detailed routing took 27.8 min in full_7 and 85.0 min in full_8, and its clock step's result depends on the placement (full_7 passed `clocks`, full_8 did not).
- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets. `tdo` is driven low outside the shift states rather than released, since the kit has no three-state cell and the port list is fixed, so it must go point to point (*Interface of llc_bank*, Test access port).
- A core reset must be seen by `pclk` for the APB side to refuse accesses in reset; `presetn` must stay low for three `pclk` cycles after `rst_n` falls at power-up (*Interface of llc_bank*, Resets).
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure, the busiest in the workload. Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given, so its IR analysis overstates the counter file ([ir_1](runs/ir_1.rst)).
- Seven of the nine surviving mutants of sign-off's `mutants` check (full_3) are caught only by `make macro-probe`, whose probes look inside the macros, which the bench given to sign-off may not do. One survivor (a message window register loaded every cycle) is equivalent at the specified clocks. Survivor 90 (`slot_free` stuck at 1 in the victim buffer's `incoming`) is argued equivalent from the RTL in *Project checks* (Surviving mutants), without a proof; in full_5 the check drew eight survivors, the same eight as in full_2, and not mutant 90.
- The bench's directed case for the victim hold on other sets was added by the RTL's author, after a review found the fault, not by the bench's author.
- The sign-off configuration gives the data macros 1.409 mW from the workload of an earlier RTL; `make macro-power` in full_10 gives 1.40 mW.
- Power comes from simulations without cell delays, so glitch power is not counted, and the BIST netlist simulation has no timing annotation (Verilator reads no SDF).
- `make views-check` stops at the first corner whose comparison fails; in drc_1 FF and TT were compared by naming their comparison files to make.
- The flops of `llc_sync` have no reset, so their outputs are unknown for two cycles after power-up.
- The fill discard compares `fill_addr` with the line of the dirty victim just taken, into a register at the port, the offered fill's mark (R24). That mark has no reset, because an offer can outlast a core reset, so a four-state simulation needs `fill_valid` low at one `clk` edge after power-up (*Integration notes*, Resets and test mode). The Murphi pipeline model does not contain the discard; the message model and the bench's `fills` and `reset_core` runs check it.
- A fill entry never written has an unknown line, so at gate level its stale flag can go unknown when a dirty victim leaves before the first fill; the flag is loaded at acceptance and read only while a fill waits (R27). The four-state reset simulation does not cover this case.
- The MBIST status check (`tb/llc_bist_status_check.sv`) runs only in `make macro-probe`, since the bench given to sign-off may not reach inside the design; mutant 97 of a second draw of sign-off's `mutants` check (the controller's CLEAR state stuck in the logic of `bist_clear`) is caught only by that build's planted stuck cell (*Project checks*, Surviving mutants).
- Verilator 5.046 was seen to run the statement that follows a `for` loop of task calls before the loop, in the bench; the bench sets such flags inside the called tasks, and other code of the bench may meet the same fault.
- The bench runs at T = 8 only, and with Verilator's default initialization of the design's flops: with `+verilator+rand+reset+1` or `+2`, `rsp_data_zero` or `bist_side_off` of `rtl/llc_checks.sv` was seen to fire at time 0, because the bench starts with `rst_n` high, so `disable iff (!rst_n)` does not cover the unknown state before the first reset.

## Documents

- [Specification](doc/spec.rst): pipeline, memories, clocking, floorplan, power grid and the derivation of sizes and margins.
- [Interface](doc/interface.rst): ports, registers, ordering where operations meet, resets, BIST and scan as seen from outside.
- [Design review](doc/design_review.rst): the faults found in the plan, their fixes and the runs that cover them.
- [Protocol and pipeline models](doc/models.rst): the Murphi models and what they found.
- [Project checks](doc/checks.rst): the project's own scripts and the bad inputs that made each fail.
- [Integration notes](doc/integration.rst): views, pins, clocks, power and the home agent's duties.
- [Runs](runs/index.rst): the table of flow runs and a record of each.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the installed OpenROAD flow (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

## Use

    make ci            # the test command: bench, mutants, coverage, reset simulation, macro probes, global placement, early sign-off, floorplan check, ungated-flop check (`make clock-gating`)
    make model         # Murphi models of the messages and the pipeline (outside CI, about five minutes)
    make gds           # synthesis through routing and GDS under build/flow
    make eco           # the ECO stage on the routed database (between route and final)
    make patch         # the patch stage on the ECO stage's routed database: a few buffers, only changed nets rerouted
    make drc-fix       # the DRC repair stage: the nets at the sign-off DRC markers listed in flow/drc_markers.txt rerouted
    make signoff       # the whole flow, the signoff command, the project's scripts and the hand-off views
    make clock-report  # insertion delay, skew, port registers and macro clock pins of the final database
    make root-network  # the clock network between the root gate and the group gates by kind of cell, with power (after make power-ratio)

`build/` holds every result and is rebuilt from the committed files.
