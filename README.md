# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory). The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after routing, run full_1](runs/full_1.png)

The design is **not signed off**. The first whole sign-off run, on the routed GDS of run [full_1](runs/full_1.rst) (RTL of a9b45c9), ended SIGNOFF FAIL: 24 checks passed, `slack` was open on its row in `signoff/pending`, and `ir`, `clocks` and `electrical` failed. Each miss now has a row in `signoff/pending`. The table gives each target and the figure measured, with the run and commit that produced it.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | sign-off `bench` in full_1, a9b45c9 |
| hit latency, no contention | at most 7 cycles | 5 | sign-off `bench` in full_1, a9b45c9 |
| setup, all modes, SS | slack at least 0 | -221.4 ps (2,068 endpoints), output setup -68.5 ps | sign-off `slack`, full_1 |
| hold, SS and FF | slack at least 0 | -62.1 ps at SS, -41.4 ps at FF (184 and 219 endpoints, `fill_data` into the fill skid) | sign-off `slack`, full_1 |
| slew | at most 320 ps | 777 ps worst, 75 pins over at SS | sign-off `electrical`, full_1 |
| static IR drop per rail | at most 2.4% at the workload's power | 2.90% VDD, 3.07% VSS | sign-off `ir`, full_1 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing`, full_1 |
| SLVT share | at most 35% of cells | 7.9% of 50,383 placed cells | `scripts/design_figures.tcl` on full_1 |
| flops behind clock gates | at least 92% | 99.0% of 12,450 flops | `scripts/design_figures.tcl` on full_1 |
| idle power / full load | at most 15% | 3.76% (TT) | `make power-ratio` on the final netlist of full_1 |
| quarter-rate power / full load | at most 40% | 44.05% (TT), over the limit | `make power-ratio` on the final netlist of full_1 |
| idle macro enables | none | 0 enabled cycles in 3,257 idle cycles | `make macro-power`, RTL of a9b45c9 |
| static IR drop per BIST group | at most 2.4% | 1.27% worst, grid only, with 5 mW of standard cells assumed | `make ir-grid` on the floorplan of full_1 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) | sign-off `mutants`, full_1 |
| coverage | 90% of lines and of branches | 99.4% (900 of 905) and 98.6% (476 of 483) | sign-off `coverage`, full_1 |
| scan shift through every chain | all 16 chains | 16 chains, 944 shifts, no wrong bit, on the final netlist | `make scan-shift` on full_1 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14 | sign-off, full_1 |

## Closed and open

Closed: the specification, the interface and the review table; the Murphi models of the messages and the pipeline; the RTL at full size with its reference model and twelve-run bench, which passes, with mutants and coverage over their bars; the four-state reset simulation; constraints by mode; synthesis, floorplan, power grid, scan with 16 chains, placement, clock tree, hold repair, routing with no DRC violation, GDS, and a whole sign-off run.

Open, each with its row in `signoff/pending`:

- Setup misses by up to 221 ps at SS, from the bank read select into the response output slots, and the victim outputs miss their budget by up to 69 ps.
- Hold misses by up to 62 ps on `fill_data` into the fill skid entries. The clock tree's latency balancing spreads the registers' clock arrival over about 190 ps, with chains of up to 13 delay cells ahead of some clock gates ([cts_3](runs/cts_3.rst)), so port registers arrive up to 98 ps from the mean that the port budgets count from, and 7,904 hold buffers are needed. A tree whose gated branches are balanced by script is the next step.
- 75 pins over the slew limit, because no slew repair runs after the clock tree, and two scan inputs whose port buffers were removed by repair after the tree. `flow/eco.tcl`, an ECO on the routed database for port buffers, slew and hold, has been written but has not yet completed a run, and is not part of `make`.
- Static IR drop of 2.9% and 3.1% at the recency register file, against 2.4%.
- Port registers lie up to 98 ps from the mean clock arrival against 50 ps, and six register clock pins have 199 ps of slew at TT against 60 ps (sign-off `clocks`), from the same tree.
- Standard-cell power at a quarter of the request rate is 44.05% of full load against 40% on the final netlist, with 3.6 of its 8.7 mW in repair and hold buffers. It was 33.77% on the placed netlist before the tree.
- `make signoff` has not yet been run as one command from a clean checkout. For run full_1 its steps ran one by one on the same build: the flow, the signoff command, scan shift, power ratios, clock report and design figures on the final database, the macro rates on the RTL, and the grid IR run on the floorplan; the four-state reset simulation runs in CI.

The placed count after the clock tree is 50,383 cells, of which 7,904 are hold buffers. The trace-array depth T is 8.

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

    make ci            # the test command: bench, mutants, coverage, reset simulation, global placement, early sign-off, floorplan check
    make model         # Murphi models of the messages and the pipeline (outside CI, about five minutes)
    make gds           # synthesis through routing and GDS under build/flow
    make signoff       # the whole flow, the signoff command, the project's scripts and the hand-off views
    make clock-report  # insertion delay, skew, port registers and macro clock pins of the final database

`build/` holds every result and is rebuilt from the committed files.
