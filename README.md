# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, run full_4](runs/full_4.png)

The design is **not signed off**. The last routed run with a whole sign-off run is [full_4](runs/full_4.rst): the RTL and flow of a5efe38 from an empty `build/`, routed clean by `make route` (detailed routing 42 min at 14 threads), finished without the ECO stage (which stopped with GRT-0703 in its setup repair; fixed in 36f42e2) and signed off with `--record` in 27 minutes. It ended SIGNOFF OPEN with 25 checks passed and `slack`, `clocks` and `electrical` open. The misses: setup -97.6 ps at SS (98 endpoints; worst the victim buffer's header register into the write stage's entry-gate enables), hold -18.0 ps at FF (170 endpoints), 227 pins over the slew limit, request skid entries clocked up to 61.5 ps after the mean at SS against 50 ps, and register clock pins at up to 146.2 ps of slew at TT against 60 ps (52 pins). The ECO stage, run on a copy of that database with the fix, took hold to 0 and slew to 23 pins but left setup at -102.3 ps by the flow's extraction; sign-off has not run on its result. Each miss has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it; figures from earlier runs are named as such.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` on 89575b4 (`make ci` of 5d4ec3a, which passed) |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` on 89575b4 |
| setup, all modes, SS | slack at least 0 | -97.6 ps on 98 endpoints, TNS -2.362 ns (full_4, without the ECO stage; eco_3 with it: -54.1 ps on 133) | sign-off `slack` of [full_4](runs/full_4.rst), a5efe38 |
| hold, SS and FF | slack at least 0 | -10.2 ps at SS (3 endpoints), -5.8 ps at TT (6), -18.0 ps at FF (170) (full_4, without the ECO stage; the ECO stage on a copy: 0 by the flow's extraction) | sign-off `slack` of full_4 |
| slew | at most 320 ps | 227 pins over at SS, worst 589 ps (full_4, without the ECO stage); 23 pins after the ECO stage on a copy (flow extraction); eco_3: 3 pins, 339.3 ps | sign-off `electrical` of full_4 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | port registers up to 61.5 ps after the mean at SS (73.4 TT, 79.7 FF), the request skid entries; clock-pin slew 146.2 ps at TT on 52 of 12,520 pins | sign-off `clocks` of full_4 |
| static IR drop per rail | at most 2.4% at the workload's power | 1.98% (13.8 mV) at 82.15 mW | sign-off `ir` and `power` of full_4 |
| static IR drop at three loads | at most 2.4% | 1.37/1.38% full, 1.00/1.01% quarter, 0.31/0.25% idle (VDD/VSS), on full_2; not run on full_3 | `make ir-loads` on full_2, [power_1](runs/power_1.rst) |
| static IR drop per BIST group | at most 2.4% | 1.29% VDD, 1.28% VSS worst, on full_2's routed database; not run on full_3 | `make ir-loads` on full_2 |
| DRC, LVS, routing | clean | pass; the deck ran on 120 of 600 windows | sign-off `drc`, `lvs`, `routing` of full_4 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | `make check-floorplan` on cts_6 |
| SLVT share | at most 35% of cells | 6.2% of 55,394 placed cells (59.9% utilization) | `scripts/design_figures.tcl` on the final database of full_3 |
| flops behind clock gates | at least 92% | 99.0% of 12,513 flops | `scripts/design_figures.tcl` on the final database of full_3 |
| idle power / full load | at most 15% | 8.67% over whole runs, 4.65% over the load phases (TT), on full_2; not run on full_3 | `make power-ratio` on full_2, [power_1](runs/power_1.rst) |
| quarter-rate power / full load | at most 40% | 55.82% over whole runs, 49.73% over the load phases (TT), over the limit, on full_2; not run on full_3 | `make power-ratio` on full_2 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` |
| mutants caught | 85% of 30, 70% of 20 in control | sign-off `mutants` passed on a5efe38 (2 of 2 items); survivors are listed in *Project checks* | sign-off `mutants` of full_4 |
| coverage | 90% of lines and of branches | pass (3 of 3 items); 99.45% and 98.59% in full_3 | sign-off `coverage` of full_4 |
| scan shift through every chain | all 16 chains | 16 chains, 949 shifts, no wrong bit | `make scan-shift` on the final netlist of full_4 |
| memory BIST on the final netlist | every macro | 14 of 14 pass in three runs on full_4's final netlist; the planted stuck bit (data bank 2 low fails alone) was run on full_3's | `make bist-netlist` on full_4 (full_3 for the planted fault) |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist of full_4 (full_3's netlist failed 0 of 4: the APB request toggle's synthesized next state, fixed in a5efe38) | `make reset-sim` on a5efe38 and on full_4's final netlist |
| hand-off views | read back as a chip would | on full_2: pins, abstract, access and GDS pass; the timing model puts `scan_out[0]` 34 to 37 ps early; not written from full_3 | `make views-check` on full_2, [views_1](runs/views_1.rst) |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of full_4 |

## Closed and open

Closed: the specification, the interface and the two reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` now pass item by item (full_3); synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing with no DRC violation, GDS and whole sign-off runs (full_1, full_2, full_3); power and IR at three loads and per BIST group (on full_2); memory BIST, scan shift and the four-state reset simulation on the final netlist (full_4); the hand-off views and their load test (on full_2).

Open, each with its row in `signoff/pending`:

- Setup, -97.6 ps at SS on 98 endpoints in full_4: the victim buffer's `b_header_q` into the write stage's entry-gate enables (-97.6 ps, 35 endpoints, new in this run), `vict_ready` into the victim buffer (-63.4 ps, 30), the read select and macro reads into the response queue (-41.9 ps, 31), and a few fill-write paths into the high data macros (-19.8 ps). The per-slice fill index of a5efe38 removed eco_3's worst class (-54.1 ps on 109 endpoints). The ECO stage's repair does not reach these: -102.3 ps after it (flow extraction). They need changes of structure: the write stage's gate enables from a register beside the gates, `vict_ready` captured before it fans out, the response queue's read select beside the channel mouths.
- Hold, -18.0 ps at FF on 170 endpoints in full_4 without the ECO stage; the ECO stage takes it to 0 (flow extraction, not signed off).
- Slew, 227 pins over 320 ps in full_4 without the ECO stage; 23 after it (flow extraction).
- `clocks`: the request skid entries are the latest port registers (61.5 ps after the mean at SS, 79.7 ps at FF); the leaf buffers after the tree brought the clock-pin slew from 733 to 52 pins over 60 ps, worst 146.2 ps at TT. Driver copies on long leaf nets were tried as an ECO on eco_3 and dropped (a root net's slew rose to 437 ps; [eco_4](runs/eco_4.rst)).
- Standard-cell power at a quarter of the request rate is 49.15% of full load over whole runs against 40% on eco_3 (55.82% on full_2). The 488 clock cells between the root gate and the group gates draw 2.67 mW at both loads, since the root gate stays open at that rate, and the 398 ahead of the root gate 1.57 mW at every load. Not measured on full_4.
- The timing model of `scan_out[0]` read 34 to 37 ps early on full_2; the views have not been written from full_3 or full_4.
- The finishing steps and sign-off on the ECO stage's result of full_4, and `make signoff` as one command from a clean checkout, have not run.

## RTL freeze

The RTL was frozen at a9b45c9. The changes since then each give their reason from a report, a review finding or a failing test in their commit message: slot A and slot B on both output channels, the kept control copies, the APB crossing's reset fixes, and the issue logic's request checks made for both skid entries and selected by the read pointer (89575b4; pipeline and clock gating unchanged, proved equivalent to the logic before it). Then (a5efe38): each 64-bit write-data slice has its own copy of the fill index, for setup into the data macros (eco_3), and the APB request toggle is cleared in a block of its own, the same function, since four-state simulation read the synthesized form as unknown. A fresh review of the changed clock gating (R15 to R19 in the design review) took the skid entries back to their accept strobes.

## Known weaknesses

- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets. `tdo` is driven low outside the shift states rather than released, since the kit has no three-state cell and the port list is fixed, so it must go point to point (*Interface of llc_bank*, Test access port).
- A core reset must be seen by `pclk` for the APB side to refuse accesses in reset; `presetn` must stay low for three `pclk` cycles after `rst_n` falls at power-up (*Interface of llc_bank*, Resets).
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure, the busiest in the workload. Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given, so its IR analysis overstates the counter file ([ir_1](runs/ir_1.rst)).
- Seven of the nine surviving mutants of sign-off's `mutants` check (full_3) are caught only by `make macro-probe`, whose probes look inside the macros, which the bench given to sign-off may not do. One survivor (a message window register loaded every cycle) is equivalent at the specified clocks. Survivor 90 (`slot_free` stuck at 1 in the victim buffer's `incoming`) is argued equivalent from the RTL in *Project checks* (Surviving mutants), without a proof.
- Power comes from simulations without cell delays, so glitch power is not counted, and the BIST netlist simulation has no timing annotation (Verilator reads no SDF).
- The flops of `llc_sync` have no reset, so their outputs are unknown for two cycles after power-up.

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
    make signoff       # the whole flow, the signoff command, the project's scripts and the hand-off views
    make clock-report  # insertion delay, skew, port registers and macro clock pins of the final database

`build/` holds every result and is rebuilt from the committed files.
