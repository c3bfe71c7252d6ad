# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory). The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, run full_2](runs/full_2.png)

The design is **not signed off**. Run [full_2](runs/full_2.rst) (RTL of a9b45c9, flow of 643fbe5, macro power of c6ae694) rebuilt the clock tree with copied wide gates and a script that balances the gated branches ([cts_4](runs/cts_4.rst)), routed it with no violation and ran the whole sign-off on its GDS: SIGNOFF FAIL, 22 checks passed, `slack` and `electrical` open on their rows, and the audit timing session behind `clocks`, `sdc`, `constrained` and `exceptions` did not finish within sign-off's 60-minute time-out, so those four count as failed. Each miss has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it; run [full_1](runs/full_1.rst) is the pass before.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` in full_2, a9b45c9 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` in full_2, a9b45c9 |
| setup, all modes, SS | slack at least 0 | -167.7 ps on 145 endpoints (full_1: -221.4 ps on 2,068), output setup -154.1 ps (`vict_addr`) | sign-off `slack`, full_2 |
| hold, SS and FF | slack at least 0 | -24.4 ps at SS (180 endpoints), -39.1 ps at FF (1,672 endpoints, mostly scan links in the response queue) | sign-off `slack`, full_2 |
| slew | at most 320 ps | 655 ps worst, 45 pins over at SS (full_1: 777 ps, 75 pins) | sign-off `electrical`, full_2 |
| clock tree: port registers from the mean, clock-pin slew | 50 ps, 60 ps at TT | not judged: the check timed out; the project's clock report with the flow's extraction reads -69.8 to +54.4 ps at SS and -45.8 to +48.6 ps at FF (full_1, sign-off: -97.5 to +90.6 ps at SS) | `scripts/clock_report.tcl` on full_2 |
| static IR drop per rail | at most 2.4% at the workload's power | 1.97% VDD, 1.95% VSS (full_1: 2.90%, 3.07%, with the macro power counted twice, [ir_1](runs/ir_1.rst)) | sign-off `ir`, full_2 |
| DRC, LVS, routing | clean | pass; the deck ran on 120 of 600 windows | sign-off `drc`, `lvs`, `routing`, full_2 |
| SLVT share | at most 35% of cells | 7.2% of 49,576 placed cells | `scripts/design_figures.tcl` on full_2 |
| flops behind clock gates | at least 92% | 99.0% of 12,450 flops | `scripts/design_figures.tcl` on full_2 |
| idle power / full load | at most 15% | 4.75% (TT) | `make power-ratio` on the final netlist of full_2 |
| quarter-rate power / full load | at most 40% | 49.96% (TT), over the limit (full_1: 44.05%) | `make power-ratio` on the final netlist of full_2 |
| idle macro enables | none | 0 enabled cycles in 3,257 idle cycles | `make macro-power`, RTL of a9b45c9 |
| static IR drop per BIST group | at most 2.4% | 1.44% worst, grid only | `make ir-grid` on the floorplan with full_2's power report |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) | sign-off `mutants`, full_2 |
| coverage | 90% of lines and of branches | 99.4% (900 of 905) and 98.6% (476 of 483) | sign-off `coverage`, full_2 |
| scan shift through every chain | all 16 chains | 16 chains, 944 shifts, no wrong bit, on the final netlist | `make scan-shift` on full_2 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off, full_2 |

## Closed and open

Closed: the specification, the interface and the review table; the Murphi models of the messages and the pipeline; the RTL at full size with its reference model and twelve-run bench, which passes, with mutants and coverage over their bars; the four-state reset simulation; constraints by mode; synthesis, floorplan, power grid, scan with 16 chains, placement, a clock tree with balanced gated branches, hold repair, routing with no DRC violation, GDS, and whole sign-off runs. Static IR drop passes since the macro power given to sign-off no longer counts each macro's liberty power twice ([ir_1](runs/ir_1.rst)).

Open, each with its row in `signoff/pending`:

- Setup misses by up to 168 ps at SS on 145 endpoints, against 2,068 in full_1. 80 are write-data pins of the data macros, which the balancing clocks about 50 ps ahead of the registers; 20 start at `fill_valid`, whose budget leaves 450 ps to reach the enables of the copied skid gates, whose clock pins sit about 140 ps ahead of their registers; 18 are response slots still fed from the bank read select. The victim outputs miss their budget by up to 154 ps from the victim head pointer.
- Hold misses by up to 39 ps at FF on 1,672 endpoints, most of them scan links inside the response queue entries, whose copied gates still have subtrees of three levels with about 60 ps of spread at FF.
- 45 pins over the slew limit, at repeaters of long wires that no repair after global routing mends. `flow/eco.tcl` mends slew and hold on the routed database and reached -69.5 ps of setup before routing on full_1's database ([eco_1](runs/eco_1.rst)); its detailed routing has not finished, so it is not part of `make`.
- The audit timing session of sign-off (mode `func`, SS) did not finish within 60 minutes in full_2, so `clocks`, `sdc`, `constrained` and `exceptions` were not judged; in full_1 the same session finished in 69 minutes on a quieter machine and `sdc`, `constrained` and `exceptions` passed. The project's clock report puts the port registers up to 70 ps from the mean at SS, against 50 ps.
- Standard-cell power at a quarter of the request rate is 49.96% of full load against 40%. The 723 balancing buffers ahead of the gates run whenever the root gate is open and add nearly the same clock power at both loads.
- `make signoff` has not yet been run as one command from a clean checkout. For runs full_1 and full_2 its steps ran one by one on the same build.

The placed count after the clock tree is 49,576 cells, of which 6,485 are hold buffers and 723 balancing buffers. The trace-array depth T is 8.

## RTL freeze

The RTL is frozen at commit a9b45c9 (the last commit that changed `rtl/`), with the bench, mutants and coverage over their bars on it. From here on, a change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit message.

## Known weaknesses

- A core reset too short to be seen in the `pclk` domain can let an APB read of a core register return stale data without `pslverr`.
- An APB reset in the middle of a handshake can make the core take that message twice; every message is safe to repeat.
- The port assertions of `rtl/llc_checks.sv` do not parse in Icarus, so the four-state reset simulation runs without them.
- The bench does not check the order of victims of different sets, and `tdo` is driven low outside the shift states rather than released.
- The pipeline Murphi model holds one set, so the set compare of the victim-buffer hold is exercised only in its matching case; neither model holds parity, the monitor, resets or BIST.
- Sign-off takes one macro power per macro type, so every data macro is given bank 0's figure (4.1 mW), the busiest in the workload.
- In the power-ratio script, logic fed only by macro outputs (about 4,100 cell outputs) takes no activity from the trace and counts at zero power.
- The flops of `llc_sync` have no reset, so their outputs are unknown for two cycles after power-up.
- The power-ratio script gives 19.7 mW of standard-cell power at full load on the final netlist of full_1, against 17.3 mW for the standard cells in sign-off's power report of the same workload. The two use different trace windows and activity sources; the difference of 14% has not been traced further.
- Sign-off adds a macro's liberty power (about 2.7 mW for an SRAM and 5.2 mW for a register file, almost the same at any access rate) to the macro power that it is given. The 64x64 counter file's liberty power alone exceeds its rated power at its rate (5.23 against 0.91 mW), so the IR analysis overstates that macro ([ir_1](runs/ir_1.rst)).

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
    make signoff       # the whole flow, the signoff command, the project's scripts and the hand-off views
    make clock-report  # insertion delay, skew, port registers and macro clock pins of the final database

`build/` holds every result and is rebuilt from the committed files.
