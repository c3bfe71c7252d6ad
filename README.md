# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing and the ECO stage, run full_8](runs/full_8.png)

The design is **not signed off**. The RTL changed at cfdf270, which mends three faults, and at cbd07c9 and ddb4d99, which move the fill discard's compares off the issue path and away from the fill port (see RTL freeze). No layout of this RTL has been signed off: the layout of cfdf270, [full_9](runs/full_9.rst), routed clean but missed setup by 241.7 ps at SS on the new stale path before its ECO stage and was stopped for cbd07c9, whose own run was stopped after its clock tree for ddb4d99. The layout of ddb4d99, [full_10](runs/full_10.rst), routed clean with setup -17.7 ps on 20 endpoints at SS before its ECO stage (full_8: -33.8 ps on 25), none of them on the fill discard, and its port registers within -52.9 and +50.5 ps of the mean (-37.7 to +38.7 after the ECO stage's clock step); after the ECO stage's routing (0 violations) setup was -37.9 ps on 27 and hold -4.0 ps on 6 at FF by the flow's extraction; it was ended in the patch stage, so no sign-off ran on it. The layout and sign-off figures in this section and the table come from the RTL of 4654465. The latest sign-off is that of [full_8](runs/full_8.rst): `make signoff` of commit 4654465 from a clean clone and an empty `build/`, in which a victim's credit comes back the cycle after its transfer so that `vict_ready` reaches no credit adder. Setup passes at SS in every mode (full_7: -7.7 ps on 2). Hold misses by 5.0 ps at FF on 1 of 27,900 endpoints and 7 pins are over the 320 ps slew limit at SS (worst 363 ps), both left by the ECO stage's routing. Sign-off ended `SIGNOFF FAIL llc_bank (not signed off): 24 passed; failed: clocks, electrical; open: slack`: `clocks` failed on one late port register (`u_core.u_victim_buffer.b_valid_q`, 73.1 ps from the mean at SS against 50 ps) and 6 register clock pins at 79.5 ps of slew at TT against 60 ps. `runs/signoff.csv` is renewed from full_8. Since then a patch stage (`make patch`, commit a023ff0) mends the last stragglers on the ECO stage's routed database with a few buffers. Its first run, [patch_1](runs/patch_1.rst) on full_8's build, then `make signoff` of d605e8e in the same clone, ended `SIGNOFF FAIL llc_bank (not signed off): 24 passed; failed: electrical; open: slack, clocks`, with `electrical` failed only on its pending row from full_8, which no longer applied and is removed (no pin over 320 ps). Hold misses by 1.4 ps at FF on 1 endpoint and setup by 4.8 ps at SS on 1 (`vict_ready` into the victim buffer), as the flow's extraction read; `clocks` misses on the victim buffer's valid registers, 53.1 ps from the mean at SS (73.1 in full_8; TT and FF now pass), and on 6 register clock pins at 86.8 ps of slew at TT (79.5 in full_8). `runs/signoff.csv` is renewed from patch_1. The project's steps did not run on patch_1.

The run before it is [full_7](runs/full_7.rst): the ECO stage of commit e3fc73f on the routed database of [full_6](runs/full_6.rst) (made from an empty build, and bit for bit release 1.0's), then `signoff run`. It ended `SIGNOFF FAIL` with `slack` open and `clocks` and `record` failed only on the records (the pending row of `clocks`, which no longer failed, and the recorded setup figure); with the row removed, a repeat with `--record` was cut off by a machine stop, so no figures were recorded from full_7. Its figures: setup -7.7 ps at SS on 2 of 27,924 endpoints (`vict_ready` into `u_core.u_issue.victim_credit_q[1]` and `[0]`, 14.0 ps in all); `clocks` passed (port registers within 49.5 ps of the mean, clock-pin slew 37.9 ps) and hold passed at every corner. The project's power-ratio, drop and views steps were not run on full_7 and had not ended on full_8; their figures below are release 1.0's.

Release 1.0 is `make signoff SIGNOFF_RUN_ARGS=--record` run once from a clean clone of commit 390d971 with an empty `build/` ([release_1](runs/release_1.rst), 2 h 50 min at the repository's fixed thread counts). It ended `SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, clocks`, and of the project's steps `power-ratio` and `views-check` failed. The misses: setup -38.0 ps at SS on 16 endpoints (`fill_valid` into `core_drained`, `vict_ready` into the victim buffer's valids through hold buffers of the ECO stage, the intake's fill head into the tag macros' enables); one port register of `clk` 54.2 ps from the mean against 50 ps; one register clock pin at 80.9 ps of slew at TT against 60 ps; standard-cell power at a quarter of the request rate 49.74% of full load against 40%; the timing model's `scan_out[0]` 16.0 ps from the block's own timing. Hold passes at every corner. Each miss has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` of [release_1](runs/release_1.rst), 390d971 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` of release_1 |
| setup, all modes, SS | slack at least 0 | -4.8 ps on 1 of 27,923 endpoints (full_8: pass, +1.4 ps; full_7: -7.7 ps on 2; release_1: -38.0 ps on 16) | sign-off `slack` of [patch_1](runs/patch_1.rst), d605e8e |
| hold, SS and FF | slack at least 0 | -1.4 ps at FF on 1 of 27,900 (full_8: -5.0 ps on 1; full_7: pass, +0.4 ps at FF) | sign-off `slack` of patch_1 |
| slew | at most 320 ps | pass at every corner (full_8: 7 pins over at SS, worst 363 ps) | sign-off `electrical` of patch_1 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | 53.1 ps at SS (44.5 TT, 42.4 FF); clock-pin slew 86.8 ps at TT on 6 pins (full_8: 73.1 ps, 79.5 ps; full_7 passed: 49.5 ps, 37.9 ps) | sign-off `clocks` of patch_1, d605e8e |
| static IR drop per rail | at most 2.4% at the workload's power | 1.99% (13.9 mV) at 80.14 mW | sign-off `ir` and `power` of release_1 |
| static IR drop at three loads | at most 2.4% | 1.57% full (workload), 1.26% quarter, 0.95% idle (worst rail); 2.00% with sign-off's inputs | `make ir-loads` in release_1 |
| static IR drop per BIST group | at most 2.4% | 1.50% worst (group 1, VSS) | `make ir-loads` in release_1 |
| DRC, LVS, routing | clean | pass; the deck ran on 120 of 600 windows | sign-off `drc`, `lvs`, `routing` of release_1 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | sign-off `goals` of release_1 |
| SLVT share | at most 35% of cells | 6.7% of 59,168 placed cells (60.3% utilization) | `scripts/design_figures.tcl` in release_1 |
| flops behind clock gates | at least 92% | 98.9% of 12,555 flops | `scripts/design_figures.tcl` in release_1 |
| idle power / full load | at most 15% | 12.13% over whole runs (TT) | `make power-ratio` in release_1 |
| quarter-rate power / full load | at most 40% | 49.74% over whole runs (TT), over the limit | `make power-ratio` in release_1 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` in release_1 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; survivors are listed in *Project checks* | sign-off `mutants` of release_1 |
| coverage | 90% of lines and of branches | 99.47% and 98.63% | sign-off `coverage` of release_1 |
| scan shift through every chain | all 16 chains | 16 chains, 951 shifts, no wrong bit | `make scan-shift` in release_1 |
| memory BIST on the final netlist | every macro | 14 of 14 pass in three runs, and the planted run reports tag 0 (release_1); with a read bit of data bank 2 low stuck (`BIST_FAULT`), that macro alone fails, and the target exits 1 because the bench then stops on `MBIST_STATUS` 1003 (full_5) | `make bist-netlist` in release_1; [full_5](runs/full_5.rst) |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist | `make reset-sim` in release_1 |
| hand-off views | read back as a chip would | written from the release database (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode); at SS every port within 2.6 ps but `scan_out[0]`, 16.0 ps apart (tolerance 5 ps); FF and TT not compared once SS failed | `make views views-check` in release_1; [views_1](runs/views_1.rst) on full_2 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of release_1 |

## Release 1.0

Commit 390d971, run [release_1](runs/release_1.rst): `make signoff` from a clean clone and an empty `build/`, 2026-12-22 22:54 to 2026-12-23 01:45 UTC. Verdict: SIGNOFF OPEN, not signed off (25 checks passed; `slack` and `clocks` open). `signoff run --release` was not run, since the verdict is not a pass. Every figure in the table above comes from this run unless it names another. The flow is deterministic at the fixed thread counts: the release reproduced run full_5 bit for bit through the clock tree and the ECO stage of c5faaaa line for line. Commits after 390d971 change the run records, the documents, the make steps that write the power tables (a157fdc) and, in the flow, only the ECO stage's early chains, which now serve registers within 25 um of each other (after [eco_5](runs/eco_5.rst), where sign-off's clock slew items passed with it); 4654465 then changed the RTL (the victim credit), and [full_8](runs/full_8.rst) is a `make signoff` of that commit from a clean clone, whose sign-off step ended SIGNOFF FAIL (clocks, electrical; slack open).

## Closed and open

Closed: the specification, the interface and the reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL and the final netlist; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` pass item by item; synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing with no DRC violation, the ECO stage, GDS and whole sign-off runs (full_1 to full_5, release_1); hold at every corner, slew and capacitance (release_1); power and IR at three loads and per BIST group, memory BIST, scan shift on the final netlist (release_1); the hand-off views written from the release database; `make signoff` from a clean checkout (release 1.0).

Open without a row in `signoff/pending`, since no sign-off has run on it: the layout of the current RTL (ddb4d99). The figures below are of the RTL of 4654465, and `make signoff` has not run on cfdf270 or later.

Open, each with its row in `signoff/pending`:

- Setup passed in full_8 after the RTL change of 4654465 (the victim credit taken back a cycle after the transfer), and misses by 4.8 ps on 1 endpoint after the patch stage (patch_1, below). Earlier attempts: the RTL changes of b44ed98 and 8351495 (full_4 -97.6 ps on 98 to full_5 -94.9 on 5), the clock pass of c5faaaa (release_1, -38.0 on 16), [eco_5](runs/eco_5.rst), and the ECO stage's clock step and Vt-swap pass (full_7, -7.7 on 2).
- Slack after the patch stage (patch_1, sign-off): setup -4.8 ps at SS on 1 endpoint (`vict_ready` into `u_core.u_victim_buffer.out_data[388]`), hold -1.4 ps at FF on 1 (`u_core.u_intake.g_req_entry[1].wdata_q[254]` into `u_core.u_write_stage.g_entry[1].data_q[254]`): both come from the patch stage's own routing, which, like the ECO stage's, nothing after it repairs. Slew passes in patch_1.
- `clocks` passed in full_7 with 0.5 ps to spare at SS and failed in full_8 and patch_1: the victim buffer's valid registers 53.1 ps late at SS in patch_1 (73.1 in full_8), since the moves that bring them nearer the mean cost setup on `vict_ready`, and 6 register clock pins of `clknet_2_2_0_clk_core_regs` at 86.8 ps of slew at TT (79.5 in full_8), where the patch stage took back every leaf buffer that it tried.
- Standard-cell power at a quarter of the request rate is 49.74% of full load against 40% (full_2 55.82%, eco_3 49.15%, full_5 49.75%; the attempts at it are recorded in [eco_3](runs/eco_3.rst) and [power_1](runs/power_1.rst)). The clock network between the root gate and the group gates draws the same 2.65 mW at both loads, since the root gate stays open at that rate (*Power and static IR drop of llc_bank*).
- The timing model puts `scan_out[0]` 16.0 ps from the block's own timing at SS (tolerance 5 ps); FF and TT were not compared in release_1.

## RTL freeze

The RTL was frozen at a9b45c9. The changes since then each give their reason from a report, a review finding or a failing test in their commit message: slot A and slot B on both output channels, the kept control copies, the APB crossing's reset fixes, and the issue logic's request checks made for both skid entries and selected by the read pointer (89575b4; pipeline and clock gating unchanged, proved equivalent to the logic before it). Then (a5efe38): each 64-bit write-data slice has its own copy of the fill index, for setup into the data macros (eco_3), and the APB request toggle is cleared in a block of its own, the same function, since four-state simulation read the synthesized form as unknown. A fresh review of the changed clock gating (R15 to R19 in the design review) took the skid entries back to their accept strobes. Then (b44ed98, 8351495), for setup at SS in full_4: the victim hold compares the skid entries with a copy of the victims' sets kept beside the issue logic, the write staging captures whenever the request head is a WRITE, and each 64-bit slice registers a response select and a victim select with the keep folded in. A fresh review of these changes (R20 to R22) found that the first form of the hold delayed requests to other sets while a victim waited, which 8351495 fixed and the bench's `backpressure` run now checks. Then (4654465), for setup at SS in full_7: a victim's credit comes back the cycle after its transfer, from the register that already drops the issue logic's copy of the victim's set, so `vict_ready` reaches no adder; pipeline and clock gating are unchanged, the bench passes 17 of 17, and the Murphi pipeline model, whose victim credit counts buffer occupancy, was not rerun. Then (cfdf270), three faults, each with a bench case that fails on the RTL before it: a FILL is discarded while a dirty victim of its line is in the bank or leaves while the fill is offered or waits (a second-miss fill had installed memory's old data after the dirty line was evicted or invalidated), the MBIST controller changes `fail` and the macro fail bits only two core cycles apart from `done` (a capture could show `done` with `fail` clear after a failing run), and the assertion module counts operations from reset, so that requests accepted before a cancelled BIST run no longer trip `tag_reads_match`. Then (cbd07c9), for setup in full_9: the fill's stale marks are registered in each fill entry and read by the lookup at t+1, with the same rule at the ports; then (ddb4d99), for setup on the fill port after the clock tree, a waiting entry compares its own line with the victims, and only the offer compares with the port. Pipeline depth, stalls and clock gating are unchanged; a fresh review of the discard (R23 to R28 in the design review) found no fault in the RTL, and the Murphi message model now holds the discard in place of the assumption that set such fills aside.

## Known weaknesses

- The patch stage's detailed routing works the whole die in each pass although only 47 nets lack wires (64.1 min, 33.7 GB in patch_1), and its clock changes are judged on estimated wires for every net that they touch, on which a whole clock net's delay moves by more than the change itself: in patch_1 every clock-slew leaf was taken back for moving an already late register 0.8 ps or more, and the rerouted net's clock-pin slew grew from 87.0 to 94.8 ps at SS.
- The ECO stage's Vt-swap pass (`flow/eco_swap.tcl`) compares slacks that `get_property` reports in ps with floors written in seconds (6e-12), and passes a target in seconds to `find_timing_paths -slack_max`, which reads ps; so its hold floor and setup target act as 0 ps instead of 6 and 5 ps (found while writing the patch stage, which uses ps). Mending it changes the ECO stage's inputs and reruns that stage, which has not been done.

- The ECO stage repairs hold and slew only on estimated wires before its own detailed routing; what that routing adds stays (full_8: hold -5.0 ps at FF on 1, 7 slew pins), since the Vt-swap pass after it mends setup alone. Its detailed routing took 27.8 min in full_7 and 85.0 min in full_8, and its clock step's result depends on the placement (full_7 passed `clocks`, full_8 did not).
- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets. `tdo` is driven low outside the shift states rather than released, since the kit has no three-state cell and the port list is fixed, so it must go point to point (*Interface of llc_bank*, Test access port).
- A core reset must be seen by `pclk` for the APB side to refuse accesses in reset; `presetn` must stay low for three `pclk` cycles after `rst_n` falls at power-up (*Interface of llc_bank*, Resets).
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure, the busiest in the workload. Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given, so its IR analysis overstates the counter file ([ir_1](runs/ir_1.rst)).
- Seven of the nine surviving mutants of sign-off's `mutants` check (full_3) are caught only by `make macro-probe`, whose probes look inside the macros, which the bench given to sign-off may not do. One survivor (a message window register loaded every cycle) is equivalent at the specified clocks. Survivor 90 (`slot_free` stuck at 1 in the victim buffer's `incoming`) is argued equivalent from the RTL in *Project checks* (Surviving mutants), without a proof; in full_5 the check drew eight survivors, the same eight as in full_2, and not mutant 90.
- The bench's directed case for the victim hold on other sets was added by the RTL's author, after a review found the fault, not by the bench's author.
- The sign-off configuration gives the data macros 1.409 mW from the workload of an earlier RTL; `make macro-power` in release_1 gives 1.399 mW.
- Power comes from simulations without cell delays, so glitch power is not counted, and the BIST netlist simulation has no timing annotation (Verilator reads no SDF).
- `make views-check` stops at the first corner whose comparison fails, so in release_1 only SS was compared.
- The flops of `llc_sync` have no reset, so their outputs are unknown for two cycles after power-up.
- The fill discard compares `fill_addr` with the line of the dirty victim just taken into a new port register, the offered fill's stale flag (R24); its slack has not been read on a routed layout. The first form compared at issue and missed setup by 241.7 ps at SS before the ECO stage in the layout of cfdf270 (R25); the second compared the port with four victim lines into the fill entries' marks and missed by 54.8 ps after the clock tree of cbd07c9 on estimated wires; ddb4d99 leaves one compare at the port. The Murphi pipeline model does not contain the discard; the message model and the bench's `fills` run check it.
- A fill entry never written has an unknown line, so at gate level its stale flag can go unknown when a dirty victim leaves before the first fill; the flag is loaded at acceptance and read only while a fill waits (R27). The four-state reset simulation does not cover this case.
- The MBIST status check (`tb/llc_bist_status_check.sv`) runs only in `make macro-probe`, since the bench given to sign-off may not reach inside the design; mutant 97 of a second draw of sign-off's `mutants` check (the controller's CLEAR state stuck in the logic of `bist_clear`) is caught only by that build's planted stuck cell (*Project checks*, Surviving mutants).
- Verilator 5.046 was seen to run the statement that follows a `for` loop of task calls before the loop, in the bench; the bench sets such flags inside the called tasks, and other code of the bench may meet the same fault.
- The bench runs at T = 8 only.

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
