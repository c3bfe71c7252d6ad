# llc_bank

`llc_bank` is one 64 KB bank of a shared last-level cache: 1,024 lines of 64 bytes in 128 sets of eight ways, with one lookup per clock at 1.0 GHz and a fill insertion position that adapts to each requester's access pattern. It is implemented flat in ASAP7 with 14 SRAM macros (four tag, one recency, eight data, one monitor counter memory). The bank answers hit or miss on a valid/ready request channel, accepts fills from the home agent and returns victims to it, and has an APB register port, full scan, memory BIST and an IEEE 1149.1 test access port.

![llc_bank after the clock tree, run cts_2](runs/cts_2.png)

The design is **not signed off**. No whole sign-off run has completed yet. The table gives each target and the figure measured so far, with the run and commit that produced it.

| target | limit | measured | run, commit |
|---|---|---|---|
| read lines per cycle, four banks | at least 0.99 | 1.0 | bench `+test=workload`, 74647f3 |
| hit latency, no contention | at most 7 cycles | 5 | bench `+test=workload`, 74647f3 |
| setup, all modes, SS | slack at least 0 | -144.6 ps after the clock tree, estimated wires | [cts_2](runs/cts_2.rst), RTL of 004ea1a |
| hold, SS and FF | slack at least 0 | +8.2 ps after repair (7,875 hold buffers), estimated wires | [cts_2](runs/cts_2.rst), RTL of 004ea1a |
| SLVT share | at most 35% of cells | 7.6% of 54,405 placed cells | `scripts/design_figures.tcl` on cts_2 |
| flops behind clock gates | at least 92% | 99.0% of 12,456 flops | `scripts/design_figures.tcl` on cts_2 |
| idle power / full load | at most 15% | 1.17% (TT, placed netlist, estimated parasitics, no clock tree) | `make power-ratio`, RTL of e4b03d3 |
| quarter-rate power / full load | at most 40% | 33.77% (same conditions) | `make power-ratio`, RTL of e4b03d3 |
| idle macro enables | none | 0 enabled cycles in 3,256 idle cycles | `make macro-power`, RTL of e4b03d3 |
| static IR drop per rail | at most 2.4% at the workload's power | 1.70% VDD, 1.79% VSS, grid only on the floorplan | `make ir-grid`, 04f3d9c |
| static IR drop per BIST group | at most 2.4% | 1.27% worst | `make ir-grid`, 04f3d9c |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) | `make ci` on a clean clone of 49eb388 |
| coverage | 90% of lines and of branches | 99.4% (882 of 887) and 98.5% (457 of 464) | `make coverage`, b902a10 |
| scan shift through every chain | all 16 chains | 16 chains, 945 shifts, no wrong bit, on the netlist after the clock tree | `make scan-shift` on cts_2 |
| gate-level bench, equivalence, structure, crossings | pass | gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 14 of 14, on the globally routed netlist | `signoff run --only size,structure,crossings,equiv,gatesim` on cts_2 |

## Closed and open

Closed: the specification, the interface and the review table; the Murphi models of the messages and the pipeline; the RTL at full size with its reference model and twelve-run bench, which passes, with mutants and coverage over their bars; the four-state reset simulation; constraints by mode; synthesis, floorplan, power grid, scan insertion with 16 chains, placement, clock tree, hold repair and global routing with no overflow.

Open:

- Setup timing after the clock tree misses by up to 145 ps on port paths ([cts_2](runs/cts_2.rst), RTL of 004ea1a): the fill skid clock-gate enables and counters from `fill_valid`, the ring select into `rsp_data` and `vict_data`, and the bank read select into the response ring. Commit a9b45c9 drives both output ports from two output slots, which brought the response-side paths to -25 and -27 ps at the resized placement of [place_4](runs/place_4.rst); the victim and fill paths, which cross the 290 um height of the block, are still open, and that run's south-band placement region failed detailed placement.
- 7,875 hold buffers, most on scan links between differently gated clock branches, bring the cell count to 54,405 against the planned 50,000.
- Detailed routing of cts_2 left 21,741 violations after its first pass, mostly on M2 and M3 in the dense channels, and did not finish ([route_1](runs/route_1.rst)), so there is no GDS and no whole sign-off run yet. The power ratios on the final netlist and the hand-off views from a final database have not been run either. `make signoff` runs them all.

The trace-array depth T is 8. The placed count after the clock tree is 54,405 cells, about 9% over the plan, and the excess is the hold buffers above; T of 6 or 10 would move the count by about 2,000 cells.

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

`build/` holds every result and is rebuilt from the committed files.
