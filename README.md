# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, the ECO stage and the patch stage, run full_10](runs/full_10.png)

The design is **not signed off**. The current RTL is that of ddb4d99 (see RTL freeze), and its layout is run [full_10](runs/full_10.rst): the flow from an empty `build/` through the ECO stage on ddb4d99, then `make signoff SIGNOFF_RUN_ARGS=--record` of commit 64c6f4a on that build, which ran the patch stage, the finishing steps, GDS, `signoff run` and the project's steps (their input hashes through the ECO stage matched, so those stages were not rerun; the commits between change documents, run records and the patch stage's routing), so no `make signoff` of this RTL has run from an empty `build/` in one piece. That sign-off ended `SIGNOFF FAIL llc_bank (not signed off): 26 passed; failed: clocks; open: slack`, where `clocks` failed only on its pending row from an earlier layout, under which nothing failed. With the pending rows renewed (6314e53), `signoff run` on the same build ended `SIGNOFF OPEN llc_bank (not signed off): 28 passed; open: slack` (14:07 UTC), its `record` check within 2% of the figures recorded by the first. The misses: setup -39.2 ps at SS on 32 of 28,130 endpoints, 31 of them `vict_ready` into the victim buffer's output data; standard-cell power at idle 15.35% of full load against 15% and at a quarter of the request rate 51.72% against 40%; the timing model's `scan_out[0]` 17.0 ps from the block's own timing at SS against 5 ps. Hold, slew and `clocks` pass at every corner. `runs/signoff.csv` and the generated power and drop tables are renewed from full_10. No layout has been signed off at any commit.

Every figure in the table comes from full_10 (RTL ddb4d99, `make signoff` of 64c6f4a) unless it names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` of full_10 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` of full_10 |
| setup, all modes, SS | slack at least 0 | -39.2 ps on 32 of 28,130 endpoints in modes func and bist (`vict_ready` into `u_core.u_victim_buffer.out_data`, 31; a fill index into a data macro's write data, 1); +53.0 ps at TT, +94.8 ps at FF | sign-off `slack` of full_10 |
| hold, SS and FF | slack at least 0 | +1.4 ps at FF, +13.4 ps at SS | sign-off `slack` of full_10 |
| slew | at most 320 ps | pass at every corner | sign-off `electrical` of full_10 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | 45.2 ps at SS (39.6 TT, 35.0 FF); clock-pin slew 51.0 ps at TT | sign-off `clocks` of full_10 |
| static IR drop per rail | at most 2.4% at the workload's power | 2.00% (14.0 mV) at 80.37 mW | sign-off `ir` and `power` of full_10 |
| static IR drop at three loads | at most 2.4% | 1.47% full (workload), 1.30% quarter, 1.20% idle (worst rail); 2.00% with sign-off's inputs | `make ir-loads` in full_10 |
| static IR drop per BIST group | at most 2.4% | 1.49% worst (group 2, VDD) | `make ir-loads` in full_10 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` of full_10 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | sign-off `goals` of full_10 |
| SLVT share | at most 35% of cells | 6.5% of 60,057 placed cells (60.5% utilization) | `scripts/design_figures.tcl` in full_10 |
| flops behind clock gates | at least 92% | 98.1% of 12,658 flops | `scripts/design_figures.tcl` in full_10 |
| idle power / full load | at most 15% | 15.35% over whole runs (TT), over the limit (release_1: 12.13%) | `make power-ratio` in full_10 |
| quarter-rate power / full load | at most 40% | 51.72% over whole runs (TT), over the limit (release_1: 49.74%) | `make power-ratio` in full_10 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` in full_10 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; survivors are listed in *Project checks* | sign-off `mutants` of full_10 |
| coverage | 90% of lines and of branches | 99.48% and 98.6% | sign-off `coverage` of full_10 |
| scan shift through every chain | all 16 chains | 16 chains, 958 shifts, no wrong bit | `make scan-shift` in full_10 |
| memory BIST on the final netlist | every macro | 14 of 14 in 4 groups, and the planted run reports tag 0 (full_10); with a read bit of data bank 2 low stuck (`BIST_FAULT`), that macro alone fails, and the target exits 1 because the bench then stops on `MBIST_STATUS` 1003 (full_5) | `make bist-netlist` in full_10; [full_5](runs/full_5.rst) |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist | `make reset-sim` in full_10 |
| hand-off views | read back as a chip would | written from the final database (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode); at SS every port's setup within 1.8 ps but `scan_out[0]`, 17.0 ps apart (tolerance 5 ps); FF and TT not compared once SS failed | `make views views-check` in full_10; [views_1](runs/views_1.rst) on full_2 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of full_10 |

## Earlier sign-offs

Release 1.0 is `make signoff SIGNOFF_RUN_ARGS=--record` of commit 390d971 from a clean clone and an empty `build/` ([release_1](runs/release_1.rst), 2026-12-22 22:54 to 2026-12-23 01:45 UTC): `SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, clocks`, with setup -38.0 ps at SS on 16 endpoints; `signoff run --release` was not run. Its RTL predates the three faults mended at cfdf270, so it is not a release of the current design. The sign-offs after it, of the RTL of 4654465 ([full_8](runs/full_8.rst), [patch_1](runs/patch_1.rst)), ended `SIGNOFF FAIL`; [runs/index.rst](runs/index.rst) lists every run.

## Closed and open

Closed: the specification, the interface and the reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL and the final netlist; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` pass item by item; synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing with no DRC violation, the ECO and patch stages, GDS and `make signoff` of the current RTL (full_10); hold at every corner, slew, capacitance and `clocks` (full_10); IR drop at three loads and per BIST group, memory BIST and scan shift on the final netlist (full_10); the hand-off views written from the final database.

Open, each with its row in `signoff/pending`:

- Setup at SS: -39.2 ps on 32 endpoints in full_10. 31 are `vict_ready` into `u_core.u_victim_buffer.out_data` bits 16 to 70: the port's buffers drive 82 loads, and on the worst path the last select gate's line reads 176 ps with its wire. Before the ECO stage the flow's extraction read -17.7 ps on 20; the ECO stage's repair is made on estimated wires, and its own routing left -37.9 ps on 27 (after its Vt swaps), which the patch stage does not repair. Earlier attempts at setup: the RTL changes of b44ed98, 8351495 and 4654465, the clock pass of c5faaaa, [eco_5](runs/eco_5.rst), and the ECO stage's clock step and Vt-swap pass (full_7, -7.7 ps on 2; full_8 +1.4 ps on the RTL of 4654465).
- Standard-cell power at a quarter of the request rate is 51.72% of full load against 40% (release_1 49.74%; the attempts at it are recorded in [eco_3](runs/eco_3.rst) and [power_1](runs/power_1.rst)). The clock network between the root gate and the group gates draws the same 2.67 mW at both loads, since the root gate stays open at that rate (*Power and static IR drop of llc_bank*).
- Standard-cell power at idle is 15.35% of full load against 15% (release_1 12.13%): the clock network ahead of the root gate draws 1.75 mW at idle (1.40 in release_1) and clocks 145 flops on every edge (45 in release_1). The 100 more are mainly registers of the fill discard, which the RTL clocks on the ungated clock: the issue logic's held victim lines (`u_core.u_issue.held_line_q`, named `victim_held_line` in the netlist, 72 flops, where 14 held only the sets before cfdf270) and `u_core.u_intake.taken_before_line_q` (36); putting them behind a group gate is an RTL change that has not been made.
- The timing model puts `scan_out[0]` 17.0 ps from the block's own timing at SS (tolerance 5 ps); FF and TT were not compared.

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

    make ci            # the test command: bench, mutants, coverage, reset simulation, macro probes, global placement, early sign-off, floorplan check
    make model         # Murphi models of the messages and the pipeline (outside CI, about five minutes)
    make gds           # synthesis through routing and GDS under build/flow
    make eco           # the ECO stage on the routed database (between route and final)
    make patch         # the patch stage on the ECO stage's routed database: a few buffers, only changed nets rerouted
    make signoff       # the whole flow, the signoff command, the project's scripts and the hand-off views
    make clock-report  # insertion delay, skew, port registers and macro clock pins of the final database

`build/` holds every result and is rebuilt from the committed files.
