# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory); it is a single level with no partitions, so flat timing across a hierarchy does not apply. The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, run full_3](runs/full_3.png)

The design is **not signed off**. The last routed run with a whole sign-off run is [full_3](runs/full_3.rst): the RTL of 89575b4, the tree of run cts_7h (flow of 2ea036d), routed clean by `make route` in 1 h 34 min at 14 threads, finished without the ECO stage and signed off with the files of 5cccde6. It ended SIGNOFF FAIL with 22 checks passed and `slack`, `clocks` and `electrical` open; `sdc`, `constrained` and `exceptions` passed every item of their own and failed only on pending rows that no longer applied, which are removed. The misses: setup -39.7 ps at SS (120 endpoints, the fill index into the data macros' write data), hold -20.6 ps at FF (844 endpoints, inputs into the skid entries), 51 pins over the slew limit, the skid entries clocked up to 62.7 ps after the mean against 50 ps, and register clock pins at up to 161.4 ps of slew at TT against 60 ps. The ECO stage's repair takes setup, hold and slew to 0, 0 and 8 pins on estimated wires; its routing session now routes every net from its guide, as the route stage does, and finished clean in 111 minutes at 8 threads, after which the flow's extraction read setup -54.1 ps (140 endpoints), hold -7.7 ps at FF on one endpoint and 3 slew pins; sign-off has not run on that result. Each miss has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` on 89575b4 (`make ci` of 5d4ec3a, which passed) |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` on 89575b4 |
| setup, all modes, SS | slack at least 0 | -39.7 ps on 120 endpoints, TNS -1.469 ns (full_3, without the ECO stage; full_2: -167.7 ps on 145) | sign-off `slack` of [full_3](runs/full_3.rst), RTL 89575b4, files of 5cccde6 |
| hold, SS and FF | slack at least 0 | -20.4 ps at SS (3 endpoints), -17.5 ps at TT (7), -20.6 ps at FF (844) (full_3, without the ECO stage; full_2: -24.4 and -39.1 ps on 1,672 at FF) | sign-off `slack` of full_3 |
| slew | at most 320 ps | 51 pins over at SS, worst 461 ps (full_3, without the ECO stage; full_2: 45 pins, 655 ps); the ECO stage's repair leaves 8 pins on estimated wires, not routed | sign-off `electrical` of full_3; ECO repair session of full_3 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps at every corner, 60 ps at TT | port registers up to 62.7 ps after the mean at SS (57.4 TT, 53.9 FF), the skid entries; clock-pin slew 161.4 ps at TT on 717 of 12,513 pins | sign-off `clocks` of full_3 |
| static IR drop per rail | at most 2.4% at the workload's power | 1.97% VDD, 1.95% VSS | sign-off `ir` of full_3 |
| static IR drop at three loads | at most 2.4% | 1.37/1.38% full, 1.00/1.01% quarter, 0.31/0.25% idle (VDD/VSS), on full_2; not run on full_3 | `make ir-loads` on full_2, [power_1](runs/power_1.rst) |
| static IR drop per BIST group | at most 2.4% | 1.29% VDD, 1.28% VSS worst, on full_2's routed database; not run on full_3 | `make ir-loads` on full_2 |
| DRC, LVS, routing | clean | pass; the deck ran on 120 of 600 windows | sign-off `drc`, `lvs`, `routing` of full_3 |
| die area (goal) | at most 58,201 um2 | 58,200 um2, the outline fixed at 197.645 x 294.468 um | `make check-floorplan` on cts_6 |
| SLVT share | at most 35% of cells | 6.2% of 55,394 placed cells (59.9% utilization) | `scripts/design_figures.tcl` on the final database of full_3 |
| flops behind clock gates | at least 92% | 99.0% of 12,513 flops | `scripts/design_figures.tcl` on the final database of full_3 |
| idle power / full load | at most 15% | 8.67% over whole runs, 4.65% over the load phases (TT), on full_2; not run on full_3 | `make power-ratio` on full_2, [power_1](runs/power_1.rst) |
| quarter-rate power / full load | at most 40% | 55.82% over whole runs, 49.73% over the load phases (TT), over the limit, on full_2; not run on full_3 | `make power-ratio` on full_2 |
| idle macro enables | none | 0 enabled cycles in 3,307 idle cycles | `make macro-power` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%, one more proved equivalent), 15 of 20 (75%) | sign-off `mutants` of full_3 (RTL 89575b4) |
| coverage | 90% of lines and of branches | 99.45% and 98.59% | sign-off `coverage` of full_3 |
| scan shift through every chain | all 16 chains | 16 chains, no wrong bit | `make scan-shift` on the final netlist of full_3 |
| memory BIST on the final netlist | every macro | 14 of 14 pass in three runs, and the bench's planted tag-0 run names tag 0 alone; a stuck bit planted in data bank 2 low fails that macro alone | `make bist-netlist` on the final netlist of full_3, report of 4ff2993 |
| four-state reset simulation | no control output unknown | RTL: 4 of 4 cases; final netlist of full_3 and synthesized netlist of 89575b4: 0 of 4 (the APB crossing's core-side gate enable unknown), cause not found; full_2's netlist passed | `make reset-sim` on 89575b4 (RTL) and on full_3 (netlists) |
| hand-off views | read back as a chip would | on full_2: pins, abstract, access and GDS pass; the timing model puts `scan_out[0]` 34 to 37 ps early; not written from full_3 | `make views-check` on full_2, [views_1](runs/views_1.rst) |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off of full_3 |

## Closed and open

Closed: the specification, the interface and the two reviews; the Murphi models; the RTL at full size with its reference model and bench, which passes, with mutants and coverage over their bars and the macro probes; the four-state reset simulation on the RTL; constraints by mode, which sign-off's `sdc`, `constrained` and `exceptions` now pass item by item (full_3); synthesis, floorplan, power grid, scan with 16 chains, placement, the clock tree, routing with no DRC violation, GDS and whole sign-off runs (full_1, full_2, full_3); power and IR at three loads and per BIST group (on full_2); memory BIST and scan shift on the final netlist (full_3); the hand-off views and their load test (on full_2).

Open, each with its row in `signoff/pending`:

- Setup, -39.7 ps at SS on 120 endpoints in full_3, 100 of them from `u_core.u_lookup.stage4_fill_index_q` into the data macros' write data (C3); the rest are macro reads into the response queue (-29.2 ps), `fill_valid` into `root_enable` and `core_drained` (-26.4 ps) and `vict_ready` into the victim buffer (-6.5 ps). At global routing of cts_7h the flow's own estimate read -12.0 ps. The ECO stage's repair takes it to 0 on estimated wires, and -54.1 ps after its reroute (flow extraction).
- Hold, -20.6 ps at FF on 844 endpoints in full_3, 796 of them inputs into the skid entries, which the tree clocks up to 54 ps after the mean at FF; the ECO stage's repair takes it to 0 on estimated wires with 1,421 new cells, and -7.7 ps on one endpoint after its reroute (flow extraction).
- Slew, 51 pins over 320 ps in full_3 (worst 461 ps); 8 remain after the ECO stage's repair on estimated wires, 3 after its reroute (flow extraction).
- The ECO stage: keeping the routed wires (as fixed special wires or as ordinary nets) outgrew the machine's 47 GB, so it now routes every net from its guide like the route stage; that routing finished clean, but setup came out at -54.1 ps on the flow's extraction, since the repair had judged the changed nets on estimates ([full_3](runs/full_3.rst)). A second setup repair on the extracted result, `final`, `gds` and sign-off on it are next.
- `clocks`: the skid entries behind the copied port gates are the latest port registers (62.7 ps after the mean at SS against 50 ps), and long leaf nets of the tree give register clock pins up to 161.4 ps of slew at TT against 60 ps (717 pins, worst in the response-queue entries). The ECO stage delays port registers more than 40 ps early; the late ones and the leaf nets need the tree itself.
- The four-state reset simulation fails all four cases on the final netlist of full_3 and on the synthesized netlist of the same RTL, with the APB crossing's core-side gate enable unknown; the RTL passes and full_2's netlist passed. The cause has not been found.
- Standard-cell power at a quarter of the request rate is 55.82% of full load over whole runs against 40% (full_2). The clock network ahead of the group gates draws 4.03 mW at both loads, since the root gate stays open at that rate ([power_1](runs/power_1.rst)). Three attempts have missed it: full_1 (44.05% by the older measurement), full_2's balancing ahead of the gates (49.96%), and the balancing below the gates of cts_5, whose power has not been measured on a routed netlist (full_3 is the first; `make power-ratio` has not run on it).
- The timing model of `scan_out[0]` read 34 to 37 ps early on full_2, because its last buffer drives 228.7 um of wire to the pin; the views have not been written from full_3.
- `make signoff` has not yet been run as one command from a clean checkout.

## RTL freeze

The RTL was frozen at a9b45c9. The changes since then each give their reason from a report, a review finding or a failing test in their commit message: slot A and slot B on both output channels, the kept control copies, the APB crossing's reset fixes, and the issue logic's request checks made for both skid entries and selected by the read pointer (89575b4; pipeline and clock gating unchanged, proved equivalent to the logic before it). A fresh review of the changed clock gating (R15 to R19 in the design review) took the skid entries back to their accept strobes.

## Known weaknesses

- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets. `tdo` is driven low outside the shift states rather than released, since the kit has no three-state cell and the port list is fixed, so it must go point to point (*Interface of llc_bank*, Test access port).
- A core reset must be seen by `pclk` for the APB side to refuse accesses in reset; `presetn` must stay low for three `pclk` cycles after `rst_n` falls at power-up (*Interface of llc_bank*, Resets).
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure, the busiest in the workload. Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given, so its IR analysis overstates the counter file ([ir_1](runs/ir_1.rst)).
- Seven of the nine surviving mutants of sign-off's `mutants` check (full_3) are caught only by `make macro-probe`, whose probes look inside the macros, which the bench given to sign-off may not do. One survivor (a message window register loaded every cycle) is equivalent at the specified clocks. Survivor 90 (`slot_free` stuck at 1 in the victim buffer's `incoming`, `rtl/llc_line_queue.sv`) is not among the eight in *Project checks* (Surviving mutants) and has not been analysed.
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
