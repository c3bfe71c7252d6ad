# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, run full_2](runs/full_2.png)

The design is **not signed off**. The last routed run with a whole sign-off run is [full_2](runs/full_2.rst) (RTL of a9b45c9, flow of 643fbe5, macro power of c6ae694): SIGNOFF FAIL, 22 checks passed, `slack` and `electrical` open, and the audit timing session behind `clocks`, `sdc`, `constrained` and `exceptions` did not finish within sign-off's 60-minute time-out. Since then the RTL, the clock tree and the outline have changed to close the misses that full_2 left. The current design (RTL of 89575b4, flow of 2ea036d) has been taken through global routing only ([cts_7h](runs/cts_7.rst)): setup -12.0 ps (TNS -40.2 ps) and the first hold path +2.1 ps there, with 7,045 hold buffers, against -31.2 ps and -20.8 ps with 9,675 hold buffers for the tree before it (cts_7g) and -116.1 ps and -33.3 ps for the design before the issue change (place_6). Detailed routing of cts_7g finished with no violation after 5 h 26 min at 14 threads ([route_2](runs/route_2.rst)); without the ECO stage, sign-off's `slack` and `electrical` checks alone on it gave setup -83.8 ps at SS (241 endpoints, the fill index into the data macros' write data), hold -13.7 ps at FF (175 endpoints) and 124 pins over the slew limit. No design after full_2 has a whole sign-off run yet. Each miss has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` on 89575b4 (`make ci` of 5d4ec3a, which passed) |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` on 89575b4 |
| setup, all modes, SS | slack at least 0 | full_2 (sign-off): -167.7 ps on 145 endpoints, output setup -154.1 ps (`vict_addr`); routed cts_7g without ECO (sign-off `slack` alone): -83.8 ps on 241 endpoints; current design at global routing (flow): -12.0 ps, TNS -40.2 ps | sign-off `slack` of full_2 and of [route_2](runs/route_2.rst); flow report of [cts_7h](runs/cts_7.rst) on 89575b4, flow of 2ea036d |
| hold, SS and FF | slack at least 0 | full_2 (sign-off): -24.4 ps at SS, -39.1 ps at FF (1,672 endpoints); routed cts_7g without ECO (sign-off): -9.1 ps at SS, -13.7 ps at FF (175 endpoints); current design at global routing (flow): +2.1 ps on the report's first hold path, with 7,045 hold buffers | sign-off `slack` of full_2 and of route_2; flow report of cts_7h |
| slew | at most 320 ps | 655 ps worst, 45 pins over at SS (full_2); 575 ps worst, 124 pins on the routed cts_7g without ECO (route_2); the ECO stage mends them to 4 pins on estimated wires, not routed | sign-off `electrical` of full_2; [eco_2](runs/eco_2.rst) |
| clock tree: port registers from the mean, clock-pin slew | 50 ps, 60 ps at TT | not judged by sign-off (time-out); the project's clock report reads -69.8 to +54.4 ps at SS on full_2 | `scripts/clock_report.tcl` on full_2 |
| static IR drop per rail | at most 2.4% at the workload's power | 1.97% VDD, 1.95% VSS | sign-off `ir` of full_2 |
| static IR drop at three loads | at most 2.4% | 1.37/1.38% full, 1.00/1.01% quarter, 0.31/0.25% idle (VDD/VSS) | `make ir-loads` on full_2, [power_1](runs/power_1.rst) |
| static IR drop per BIST group | at most 2.4% | 1.29% VDD, 1.28% VSS worst, on the routed database | `make ir-loads` on full_2 |
| DRC, LVS, routing | clean | pass; the deck ran on 120 of 600 windows | sign-off `drc`, `lvs`, `routing` of full_2 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | `make check-floorplan` on cts_6 |
| SLVT share | at most 35% of cells | 6.2% of 55,394 placed cells (59.9% utilization) at global routing | `scripts/design_figures.tcl` on cts_7h |
| flops behind clock gates | at least 92% | 99.0% of 12,513 flops | `scripts/design_figures.tcl` on cts_7h |
| idle power / full load | at most 15% | 8.67% over whole runs, 4.65% over the load phases (TT) | `make power-ratio` on full_2, [power_1](runs/power_1.rst) |
| quarter-rate power / full load | at most 40% | 55.82% over whole runs, 49.73% over the load phases (TT), over the limit | `make power-ratio` on full_2 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 15 of 20 (75%) | sign-off `mutants` on 89575b4 |
| coverage | 90% of lines and of branches | 99.45% and 98.6% | sign-off `coverage` on 89575b4 |
| scan shift through every chain | all 16 chains | 16 chains, 944 shifts, no wrong bit | `make scan-shift` on full_2, [bist_1](runs/bist_1.rst) |
| memory BIST on the final netlist | every macro | 14 of 14 pass; a stuck bit planted in one macro fails that macro alone | `make bist-netlist` on full_2, [bist_1](runs/bist_1.rst) |
| four-state reset simulation | no control output unknown | 4 of 4 cases on the RTL and on the final netlist | `make reset-sim` on 89575b4 (RTL) and on full_2 (netlist) |
| hand-off views | read back as a chip would | pins, abstract, access and GDS pass; the timing model puts `scan_out[0]` 34 to 37 ps early | `make views-check` on full_2, [views_1](runs/views_1.rst) |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of full_2 |

## Closed and open

Closed: the specification, the interface and the two reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on RTL and netlist; constraints by mode; synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing with no DRC violation, GDS and whole sign-off runs (full_1, full_2); power and IR at three loads and per BIST group; memory BIST on the final netlist; the hand-off views and their load test; the ECO as a stage of `make`.

Open, each with its row in `signoff/pending`:

- Setup. In full_2 the misses came from the clock tree, a wide output select and control registers fanning out to every data macro. The RTL now drives every output from a flop and keeps per-slice and per-macro copies of that control, the tree copies the gates behind ports to the leaves and balances below the gates ([cts_5](runs/cts_5.rst)), and a placement region holds the fill skid and the victim buffer in the south band beside their pins ([cts_6](runs/cts_6.rst), place_6: -116.1 ps at global routing). In place_6 every worst class started at the request skid's read pointer, which selected the head entry's set before six set compares of the issue logic; the issue logic now compares both entries and selects the result (89575b4, proved equivalent), and the repair after global routing is back on. The root gate now takes the clock pin's net alone, which cut the tree's insertion delay from 877 to 643 ps at SS (cts_7e); the global router's internal error on that tree (GRT-0183, cts_7f) went away once the clock nets lost the tree's non-default rule. At global routing of [cts_7h](runs/cts_7.rst) setup misses by 12.0 ps (TNS -40.2 ps) at `root_enable`, the register behind the root gate's enable, with no overflow.
- Hold is met on the first hold path at global routing of cts_7h (+2.1 ps at FF), with 7,045 hold buffers (13% of the placed cells), most on inputs into skid-entry flops clocked after the port registers' mean; no sign-off hold figure exists for it. Detailed routing of cts_7g finished clean in 5 h 26 min ([route_2](runs/route_2.rst)), against 2 h 52 min for full_2; its ECO stage and sign-off have not been run. cts_7h, now the flow's tree, is next.
- 45 slew pins in full_2. The ECO stage (`make eco`, between `route` and `final`) mends slew and hold on the routed database, but its detailed routing has not finished in a run yet ([eco_2](runs/eco_2.rst)).
- `clocks`, `sdc`, `constrained` and `exceptions` were not judged in full_2. The audit timing session searches from each of 1,188 inputs alone, twice, for 62 to 75 minutes at SS ([audit_1](runs/audit_1.rst)); the configuration now sets `patience = 2`, which has not been run yet.
- Standard-cell power at a quarter of the request rate is 55.82% of full load over whole runs against 40%. The clock network ahead of the group gates draws 4.03 mW at both loads, since the root gate stays open at that rate ([power_1](runs/power_1.rst)). Three attempts have missed it: full_1 (44.05% by the older measurement), full_2's balancing ahead of the gates (49.96%), and the balancing below the gates of cts_5, whose power has not been measured on a routed netlist.
- The timing model of `scan_out[0]` reads 34 to 37 ps early, because its last buffer drives 228.7 um of wire to the pin.
- `make signoff` has not yet been run as one command from a clean checkout.

## RTL freeze

The RTL was frozen at a9b45c9. The changes since then each give their reason from a report, a review finding or a failing test in their commit message: slot A and slot B on both output channels, the kept control copies, the APB crossing's reset fixes, and the issue logic's request checks made for both skid entries and selected by the read pointer (89575b4; pipeline and clock gating unchanged, proved equivalent to the logic before it). A fresh review of the changed clock gating (R15 to R19 in the design review) took the skid entries back to their accept strobes.

## Known weaknesses

- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets. `tdo` is driven low outside the shift states rather than released, since the kit has no three-state cell and the port list is fixed, so it must go point to point (*Interface of llc_bank*, Test access port).
- A core reset must be seen by `pclk` for the APB side to refuse accesses in reset; `presetn` must stay low for three `pclk` cycles after `rst_n` falls at power-up (*Interface of llc_bank*, Resets).
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure, the busiest in the workload. Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given, so its IR analysis overstates the counter file ([ir_1](runs/ir_1.rst)).
- Seven of the eight surviving mutants of sign-off's `mutants` check are caught only by `make macro-probe`, whose probes look inside the macros, which the bench given to sign-off may not do. One survivor (a message window register loaded every cycle) is equivalent at the specified clocks.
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
