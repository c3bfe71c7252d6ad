# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, the ECO stage and the patch stage, run full_11](runs/full_11.png)

The design is **not signed off**. The current RTL is that of 33fdb80, and its layout is run [full_11](runs/full_11.rst): `make synth floorplan place cts grt route eco patch final gds` of 33fdb80 from an empty `build/`, then `make signoff SIGNOFF_RUN_ARGS=--record` of 35506c4 on that build, whose flow step found every stage up to date (the commits between change the bench, the project's scripts, documents and `signoff/pending`). Sign-off ended `SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: drc`. The one failure is a single V1.S.2 marker (corner-to-corner spacing of two V1 vias) at (50.11, 270.17) in the north band, which the detailed router, reporting 0 violations, does not model; it has its row in `signoff/pending` now, and no reroute of it has been run. Setup, hold, slew, `clocks`, IR, LVS and the rest pass at every corner. The project's power-ratio step gives idle at 12.19% of full load, within its limit, and a quarter of the request rate at 52.52% against 40%. The drop at three loads and per BIST group passes; the steps after it (clock report, design figures, views) had not finished when this README was written; their rows say so. `runs/signoff.csv` is renewed from full_11; the generated power and drop tables under `doc/generated` are renewed from full_11 too. No layout has been signed off at any commit.

Every figure in the table comes from full_11 (RTL 33fdb80, `make signoff` of 35506c4) unless it names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` of full_11 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` of full_11 |
| setup, all modes, SS | slack at least 0 | +1.0 ps at SS (`u_core_reset.sync_q` into tag macro 2's write data), +109.7 ps at TT, +155.5 ps at FF, 88,228 timed endpoints | sign-off `slack` of full_11 |
| hold, SS and FF | slack at least 0 | +1.1 ps at FF, +16.1 ps at SS | sign-off `slack` of full_11 |
| slew | at most 320 ps | pass at every corner | sign-off `electrical` of full_11 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | 45.6 ps at SS (40.3 TT, 37.1 FF); clock-pin slew 51.1 ps at TT | sign-off `clocks` of full_11 |
| static IR drop per rail | at most 2.4% at the workload's power | 2.01% (14.1 mV) at 81.03 mW | sign-off `ir` and `power` of full_11 |
| static IR drop at three loads | at most 2.4% | 1.53% full (workload), 1.14% quarter, 0.45% idle (worst rail); 2.01% with sign-off's inputs | `make ir-loads` in full_11 |
| static IR drop per BIST group | at most 2.4% | 1.40% worst (group 1, VDD) |
| DRC | clean | **1 marker** (V1.S.2 at 50.11, 270.17) | sign-off `drc` of full_11 |
| LVS, routing | clean | pass | sign-off `lvs`, `routing` of full_11 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | sign-off `goals` of full_11 |
| SLVT share | at most 35% of cells | not yet measured on full_11: the step was still running when this README was written | `scripts/design_figures.tcl` in full_11 |
| flops behind clock gates | at least 92% | not yet measured on full_11: the step was still running when this README was written | `scripts/design_figures.tcl` in full_11 |
| flops on an ungated clock | only registers listed in `scripts/always_clocked.txt` | 0 unlisted flops, 133 flops on ungated clocks, on the globally placed database (`make clock-gating` in CI of a60cba7); the final database its step was still running when this README was written | `scripts/design_figures.tcl` in full_11 |
| idle power / full load | at most 15% | 12.19% over whole runs (TT): 2.45 mW of 20.12 mW; 35 flops clocked on every edge (145 in full_10) | `make power-ratio` in full_11 |
| quarter-rate power / full load | at most 40% | 52.52% over whole runs (TT), over the limit (full_10 51.72%, release_1 49.74%) | `make power-ratio` in full_11 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` in full_11 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20; survivors are listed in *Project checks* | sign-off `mutants` of full_11 |
| coverage | 90% of lines and of branches | 99.48% and 98.59% | sign-off `coverage` of full_11 |
| scan shift through every chain | all 16 chains | 16 chains, 958 shifts, no wrong bit | `make scan-shift` in full_11 |
| memory BIST on the final netlist | every macro | 14 of 14 in 4 groups, and the planted run reports tag 0 (full_11); with a read bit of data bank 2 low stuck (`BIST_FAULT`), that macro alone fails, and the target exits 1 because the bench then stops on `MBIST_STATUS` 1003 (full_5) | `make bist-netlist` in full_11; [full_5](runs/full_5.rst) |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist | `make reset-sim` in full_11 |
| hand-off views | read back as a chip would | not yet measured on full_11: the step was still running when this README was written | `make views views-check` in full_11; [views_1](runs/views_1.rst) on full_2 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of full_11 |

## Earlier sign-offs

Release 1.0 is `make signoff SIGNOFF_RUN_ARGS=--record` of commit 390d971 from a clean clone and an empty `build/` ([release_1](runs/release_1.rst), 2026-12-22 22:54 to 2026-12-23 01:45 UTC): `SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, clocks`, with setup -38.0 ps at SS on 16 endpoints; `signoff run --release` was not run. Its RTL predates the faults mended since, so it is not a release of the current design. The sign-offs after it ([full_8](runs/full_8.rst), [patch_1](runs/patch_1.rst), [full_10](runs/full_10.rst)) did not pass either; [runs/index.rst](runs/index.rst) lists every run.

## Closed and open

Closed: the specification, the interface and the reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL and the final netlist; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` pass item by item; synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing, the ECO and patch stages, GDS and `make signoff` of the current RTL (full_11); setup and hold at every corner, slew, capacitance and `clocks` (full_11); IR drop, memory BIST and scan shift on the final netlist (full_11); the hand-off views written from the final database.

Open, each with its row in `signoff/pending`:

- DRC: one V1.S.2 marker at (50.11, 270.17) in full_11, the only failure of its sign-off. A scripted reroute of the nets at the marker on the routed database is the next step; it has not been written.
- Standard-cell power at a quarter of the request rate is 52.52% of full load against 40% in full_11 (full_10 51.72%, release_1 49.74%; the attempts at it are recorded in [eco_3](runs/eco_3.rst) and [power_1](runs/power_1.rst)). The clock network between the root gate and the group gates draws 3.81 mW at full load and 3.83 mW at a quarter of the rate, since the root gate stays open at that rate (*Power and static IR drop of llc_bank*).
- The timing model put `scan_out[0]` 17.0 ps from the block's own timing at SS in full_10 (tolerance 5 ps); not yet compared on full_11.
## RTL freeze

The RTL was frozen at a9b45c9. Every change since then gives its reason, a report, a review finding or a failing bench case, in its commit message, and the design review lists the faults that were mended. The current RTL is that of 33fdb80. The pipeline depth, the stalls, the ports and the memories are those of the specification.

## Known weaknesses

- The patch stage's detailed routing works the whole die in each pass although only about 70 nets lack wires (18.1 min, 33.2 GB in full_10; 64.1 min in patch_1), and it computes pin access only for the pins of nets without wires, so it stops with DRT-1231 when it rips up a kept net at another pin; the make rule then strips the named pins' nets and routes again, at most four times (in full_10 two scan enable nets, three attempts). The patch stage repairs no setup. Its clock changes are judged on estimated wires for every net that they touch, on which a whole clock net's delay moves by more than the change itself.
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
- `make views-check` stops at the first corner whose comparison fails, so in full_10 only SS was compared.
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

`build/` holds every result and is rebuilt from the committed files.
