# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, run full_5](runs/full_5.png)

The design is **not signed off**. The last routed run with a whole sign-off run is [full_5](runs/full_5.rst): the RTL of 8351495 from an empty `build/` through routing (clean), the ECO stage (clean), the finishing steps and `make signoff SIGNOFF_RUN_ARGS=--record`, whose sign-off took 35 minutes. It ended SIGNOFF FAIL with 25 checks passed: `slack` and `clocks` open, and `electrical` failed only because its pending row covered nothing (every electrical item passed; the row is removed since). The misses: setup -94.9 ps at SS on 5 endpoints (`vict_ready` into the victim buffer's valids, whose clock the ECO stage's clock passes moved 98 ps ahead of the mean; taken back in the ECO stage of c5faaaa, which reads -37.9 ps on 16 endpoints and hold 0 by the flow's extraction, not yet signed off), hold -14.5 ps at FF on one scan link, and one register clock pin at 82.95 ps of slew at TT against 60 ps. Each miss has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it; figures from earlier runs are named as such.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` of [full_5](runs/full_5.rst), 8351495 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` of full_5 |
| setup, all modes, SS | slack at least 0 | -94.9 ps on 5 endpoints, TNS -210.5 ps (full_4: -97.6 ps on 98) | sign-off `slack` of [full_5](runs/full_5.rst), 8351495 |
| hold, SS and FF | slack at least 0 | -3.3 ps at SS, -11.2 ps at TT, -14.5 ps at FF, one endpoint (the scan link `held_set_q[0]` into `held_set_q[4]`) | sign-off `slack` of full_5 |
| slew | at most 320 ps | pass, every item of `electrical` | sign-off `electrical` of full_5 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | port registers within 40.8 ps (pass); clock-pin slew 82.95 ps at TT on 1 of 12,555 pins | sign-off `clocks` of full_5 |
| static IR drop per rail | at most 2.4% at the workload's power | 1.99% (13.9 mV) at 80.14 mW | sign-off `ir` and `power` of full_5 |
| static IR drop at three loads | at most 2.4% | 1.57% full (workload), 1.26% quarter, 0.77% idle (worst rail); 2.00% with sign-off's inputs | `make ir-loads` on full_5 |
| static IR drop per BIST group | at most 2.4% | 1.50% worst (group 1, VSS) on full_5's routed database | `make ir-loads` on full_5 |
| DRC, LVS, routing | clean | pass; the deck ran on 120 of 600 windows | sign-off `drc`, `lvs`, `routing` of full_5 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | `make check-floorplan` on cts_6 |
| SLVT share | at most 35% of cells | 6.7% of 59,168 placed cells (60.3% utilization) | `scripts/design_figures.tcl` on the database of the ECO stage of c5faaaa on full_5 (runs/full_5.rst) |
| flops behind clock gates | at least 92% | 98.9% of 12,555 flops | `scripts/design_figures.tcl`, same database |
| idle power / full load | at most 15% | 12.11% over whole runs (TT) | `make power-ratio` on full_5 |
| quarter-rate power / full load | at most 40% | 49.75% over whole runs (TT), over the limit | `make power-ratio` on full_5 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` in full_5's `make signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; survivors are listed in *Project checks* | sign-off `mutants` of full_5 |
| coverage | 90% of lines and of branches | 99.47% and 98.63% | sign-off `coverage` of full_5 |
| scan shift through every chain | all 16 chains | 16 chains, 951 shifts, no wrong bit | `make scan-shift` on the final netlist of full_5 |
| memory BIST on the final netlist | every macro | 14 of 14 pass in three runs; with a read bit of data bank 2 low stuck (`BIST_FAULT`), that macro alone fails, and the target exits 1 because the bench then stops on `MBIST_STATUS` 1003 | `make bist-netlist` on full_5's final netlist |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist | `make reset-sim` on 8351495 and on full_5's final netlist |
| hand-off views | read back as a chip would | on full_2: pins, abstract, access and GDS pass; the timing model puts `scan_out[0]` 34 to 37 ps early. Written again in full_5's `make signoff` from a database whose parasitics did not match (not counted); `scan_out[0]` 16.0 ps apart at SS | `make views-check` on full_2, [views_1](runs/views_1.rst); [full_5](runs/full_5.rst) |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of full_5 |

## Closed and open

Closed: the specification, the interface and the reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` pass item by item (full_3 to full_5); synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing with no DRC violation, the ECO stage, GDS and whole sign-off runs (full_1 to full_5); slew, capacitance and the port registers' clock offsets (full_5); power and IR at three loads and per BIST group, memory BIST, scan shift and the four-state reset simulation on the final netlist (full_5); the hand-off views and their load test (on full_2).

Open, each with its row in `signoff/pending`:

- Setup, -94.9 ps at SS on 5 endpoints in full_5: `vict_ready` into the victim buffer's `a_valid_q` and `b_valid_q`, whose clock the ECO stage's clock passes moved 98 ps ahead of the mean (hold repair then filled the path), and three port registers of the ungated branch (-15.4 ps at most). c5faaaa takes back a clock pass that leaves the port registers further beyond the limit; its ECO stage, run on full_5's routed database and routed clean, reads -37.9 ps on 16 endpoints (`core_drained`, the victim buffer's valids, tag macro enables) with hold 0 at both corners by the flow's extraction; sign-off has not run on it. Every class of full_4's misses (victim header into the write-stage gate enables, read select into the response slot, fill writes into the data macros) is gone with the RTL of b44ed98 and 8351495.
- Hold, -14.5 ps at FF on one scan link (`held_set_q[0]` into `held_set_q[4]/SI`).
- `clocks`: one register clock pin at 82.95 ps of slew at TT against 60 ps (`g_write_slice[0].fill_write_q`); the port registers pass.
- Standard-cell power at a quarter of the request rate is 49.75% of full load against 40% on full_5. The clock cells between the root gate and the group gates draw the same power at both loads, since the root gate stays open at that rate.
- The hand-off views, the design figures and the clock report have not been made from full_5's database; the timing model of `scan_out[0]` read 34 to 37 ps early on full_2.
- `make signoff` as one command from a clean checkout has not run: until cc2e81e the target was taken as up to date, because the repository has a folder of the same name.

## RTL freeze

The RTL was frozen at a9b45c9. The changes since then each give their reason from a report, a review finding or a failing test in their commit message: slot A and slot B on both output channels, the kept control copies, the APB crossing's reset fixes, and the issue logic's request checks made for both skid entries and selected by the read pointer (89575b4; pipeline and clock gating unchanged, proved equivalent to the logic before it). Then (a5efe38): each 64-bit write-data slice has its own copy of the fill index, for setup into the data macros (eco_3), and the APB request toggle is cleared in a block of its own, the same function, since four-state simulation read the synthesized form as unknown. A fresh review of the changed clock gating (R15 to R19 in the design review) took the skid entries back to their accept strobes. Then (b44ed98, 8351495), for setup at SS in full_4: the victim hold compares the skid entries with a copy of the victims' sets kept beside the issue logic, the write staging captures whenever the request head is a WRITE, and each 64-bit slice registers a response select and a victim select with the keep folded in. A fresh review of these changes (R20 to R22) found that the first form of the hold delayed requests to other sets while a victim waited, which 8351495 fixed and the bench's `backpressure` run now checks.

## Known weaknesses

- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets. `tdo` is driven low outside the shift states rather than released, since the kit has no three-state cell and the port list is fixed, so it must go point to point (*Interface of llc_bank*, Test access port).
- A core reset must be seen by `pclk` for the APB side to refuse accesses in reset; `presetn` must stay low for three `pclk` cycles after `rst_n` falls at power-up (*Interface of llc_bank*, Resets).
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure, the busiest in the workload. Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given, so its IR analysis overstates the counter file ([ir_1](runs/ir_1.rst)).
- Seven of the nine surviving mutants of sign-off's `mutants` check (full_3) are caught only by `make macro-probe`, whose probes look inside the macros, which the bench given to sign-off may not do. One survivor (a message window register loaded every cycle) is equivalent at the specified clocks. Survivor 90 (`slot_free` stuck at 1 in the victim buffer's `incoming`) is argued equivalent from the RTL in *Project checks* (Surviving mutants), without a proof; in full_5 the check drew eight survivors, the same eight as in full_2, and not mutant 90.
- The bench's directed case for the victim hold on other sets was added by the RTL's author, after a review found the fault, not by the bench's author.
- The sign-off configuration gives the data macros 1.409 mW from the workload of an earlier RTL; `make macro-power` on 8351495 gives 1.399 mW.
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
