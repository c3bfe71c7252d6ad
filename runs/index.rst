Runs
====

Each row is one run of the flow that decided something. Timing is at the
slow corner with 5% derates and 30 ps setup uncertainty, with ideal clocks
before the clock tree and estimated parasitics before routing; runs full_1 and
full_2 give sign-off's figures on the extracted layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - design area (um2)
   * - `place_1 <place_1.rst>`_
     - 796af36
     - detailed placement
     - 41,997
     - -408.8
     - -143,537
     - -5.8
     - not routed
     - not routed
     - 31,327
   * - `cts_1 <cts_1.rst>`_
     - e4b03d3
     - clock tree, stopped in hold repair
     - 44,906 before hold repair
     - -218.2
     - -6,583
     - -152.2, 12,737 endpoints
     - not routed
     - not routed
     - not recorded
   * - `cts_2 <cts_2.rst>`_
     - 004ea1a
     - global route
     - 54,405
     - -144.6
     - -112,775
     - +8.2 after 7,875 hold buffers
     - 0
     - not routed
     - 32,072 before the tree
   * - `place_4 <place_4.rst>`_
     - a9b45c9
     - resized placement; detailed placement failed
     - not legalized
     - -311 (ideal clocks)
     - not recorded
     - not repaired
     - not routed
     - not routed
     - not recorded
   * - `route_1 <route_1.rst>`_
     - 004ea1a
     - detailed routing, first pass; not finished
     - 54,405
     - not timed
     - not timed
     - not timed
     - 0
     - 21,741 after the first pass
     - not recorded
   * - `cts_3 <cts_3.rst>`_
     - a9b45c9, flow of 2ec0b9c
     - clock tree, repair, global route
     - 50,383
     - -153.4
     - -51,581
     - -3.0 after 7,904 hold buffers
     - 0
     - not routed
     - 32,223 before the tree
   * - `full_1 <full_1.rst>`_
     - a9b45c9, flow of c22c056
     - GDS and a whole sign-off run
     - 50,383
     - -221.4 (sign-off, SS)
     - -95,360 (sign-off, func SS)
     - -62.1 at SS, -41.4 at FF (sign-off)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 32,223 before the tree
   * - `cts_4 <cts_4.rst>`_
     - a9b45c9, flow of 0583ba1
     - clock tree with gate copies and balancing, repair, global route
     - 49,576
     - -182.5 after the tree; -213.1 at global route
     - -35,874 after the tree; -6,893 at global route
     - -3.9 after 6,485 hold buffers
     - 0
     - not routed
     - 32,756 after the tree, before repair
   * - `ir_1 <ir_1.rst>`_
     - a9b45c9, flow of c22c056, macro power of c6ae694
     - sign-off ``ir`` alone on the database of full_1
     - 50,383
     - not timed
     - not timed
     - not timed
     - 0
     - as full_1
     - 32,223 before the tree
   * - `eco_1 <eco_1.rst>`_
     - a9b45c9, flow of c22c056, ECO of 8c3f92f
     - ECO repair and incremental global route on full_1; detailed routing stopped
     - 51,654
     - -69.5 (estimated wires on changed nets)
     - not recorded
     - -1.5 at FF
     - not recorded
     - not routed
     - not recorded
   * - `full_2 <full_2.rst>`_
     - a9b45c9, flow of 643fbe5
     - GDS and a whole sign-off run
     - 49,576
     - -167.7 (sign-off, SS)
     - -4,717 (sign-off, func SS)
     - -24.4 at SS, -39.1 at FF (sign-off)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 32,756 after the tree, before repair
   * - `power_1 <power_1.rst>`_
     - a9b45c9, flow of 643fbe5, scripts of e031c91
     - power at three loads and static drop on the final database of full_2
     - 49,576
     - not timed
     - not timed
     - not timed
     - as full_2
     - as full_2
     - as full_2
   * - `cts_5 <cts_5.rst>`_
     - a9b45c9, flow of 42ff4ca (first pass) and a842ae6 (third pass)
     - clock tree with leaf gates behind ports, balancing at both corners, chains by leaf, repair, global route
     - 51,348 (first), 49,073 (third)
     - -114.0 (first), -120.7 (third) after the tree; -122.5 (first), -161.7 (third) at global route
     - -40,467 (first), -43,623 (third) after the tree; -16,261 (first), -20,438 (third) at global route
     - -1.5 after 8,894 hold buffers (first), +1.3 after 6,538 (third); -35.0 (first), -27.0 (third) at FF at global route
     - 0
     - not routed
     - 32,807 after the tree, before repair
   * - `eco_2 <eco_2.rst>`_
     - a9b45c9, flow of 643fbe5, ECO of 038b6cf
     - ECO stage of make on full_2's routed database; repair done, detailed routing stopped in its first pass
     - 53,901 after repair
     - -167.2 (estimated wires on changed nets)
     - not recorded
     - 0 at SS and FF (estimated wires)
     - not routed
     - not routed
     - not recorded
   * - `cts_6 <cts_6.rst>`_
     - RTL of e7cdb6f, flow of c321e4c
     - the changed RTL through the tree and global routing; fixed outline
     - 51,155
     - -293.3 after the tree; -232.4 at global route
     - -157,153 after the tree; -100,202 at global route
     - +1.1 after 2,824 hold buffers
     - 0
     - not routed
     - 33,029 after the tree
   * - `place_6 <cts_6.rst>`_
     - RTL of e7cdb6f, flow of c321e4c with the south-band region
     - the fill skid and victim buffer in a region over the lower 18 um of the south band, through global routing
     - not counted
     - -164.3 after the tree; -116.1 at global route
     - -21,829 after the tree; -41,162 at global route
     - -48.0 after 6,635 hold buffers; -43.0 at FF at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7 <cts_7.rst>`_ (place_6 rebuilt)
     - 64d0a74
     - place_6 rebuilt from the committed files through global routing; same figures
     - 54,996 at global route, taps excluded
     - -164.3 after the tree; -116.1 at global route
     - -21,829 after the tree; -41,162 at global route
     - -48.0 after 6,635 hold buffers; -33.3 first hold path at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7a <cts_7.rst>`_
     - 64d0a74, tree of 6c47b82
     - place_6's placement; gates with late enables copied to leaf clusters
     - 56,883 at global route, taps excluded
     - -137.0 after the tree; -113.1 at global route
     - -22,346 after the tree; -31,231 at global route
     - -32.9 after 8,383 hold buffers; -24.0 at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7b <cts_7.rst>`_
     - as cts_7a, with leaf buffers (not committed)
     - place_6's placement; leaf buffers on wide register nets
     - 57,024 at global route, taps excluded
     - -157.9 after the tree; -146.0 at global route
     - -16,344 after the tree; -49,788 at global route
     - +3.4 after 8,378 hold buffers; -34.7 at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7c <cts_7.rst>`_
     - RTL of 89575b4, flow of 6c47b82
     - the changed issue logic through global routing
     - 57,346 at global route, taps excluded
     - -22.8 after the tree; -82.2 at global route
     - -478 after the tree; -15,975 at global route
     - -6.2 after 8,978 hold buffers; -37.9 at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7d <cts_7.rst>`_
     - as cts_7c, with leaf buffers and a shorter builder chain (not committed)
     - cts_7c's placement
     - 57,406 at global route, taps excluded
     - -49.6 after the tree; -88.3 at global route
     - -1,017 after the tree; -20,747 at global route
     - -22.2 after 8,967 hold buffers; -61.8 at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7e <cts_7.rst>`_
     - as cts_7c, with the root gate on the pin's net (not committed)
     - cts_7c's placement; tree and global route
     - 54,805 at global route, taps excluded
     - -57.0 after the tree; -97.0 at global route
     - -109 after the tree; -10,874 at global route
     - +2.9 after 6,495 hold buffers; -35.9 at global route
     - 0
     - not routed
     - not recorded
   * - `cts_7f <cts_7.rst>`_
     - as cts_7e, with repair after global routing (not committed)
     - cts_7e's tree; global route stopped by the router's internal error GRT-0183
     - no database
     - -3.8 after the repair, before the error
     - not reported
     - -14.0 after the repair, before the error
     - not reported
     - not routed
     - not recorded
   * - `cts_7g <cts_7.rst>`_
     - RTL of 89575b4, flow of 06e294d
     - cts_7c's tree; global route with repair after it
     - 58,089 at global route, taps excluded
     - -31.2 at global route
     - -847 at global route
     - -20.8 at global route after 9,675 hold buffers
     - 0
     - not routed
     - not recorded
   * - `cts_7h <cts_7.rst>`_
     - RTL of 89575b4, flow of the commit that adds this row
     - cts_7e's tree; clock nets without the non-default rule; global route with repair after it
     - 55,394 placed at global route
     - -12.0 at global route
     - -40.2 at global route
     - +2.1 at global route after 7,045 hold buffers
     - 0
     - not routed
     - not recorded
   * - `route_2 <route_2.rst>`_
     - RTL of 89575b4, flow of 06e294d
     - detailed routing of cts_7g at 14 threads, clean after 5 h 26 min; finishing steps on the routed database
     - 58,075 placed
     - -31.2 at global route
     - -847 at global route
     - -20.8 at global route
     - 0
     - 0
     - not recorded
   * - `full_3 <full_3.rst>`_
     - RTL of 89575b4, flow of 2ea036d to routing, files of 5cccde6 for the finishing steps and sign-off
     - cts_7h routed at 14 threads, clean after 1 h 34 min; finishing steps without the ECO stage; whole sign-off run
     - 55,394 placed
     - -39.7 (sign-off, SS)
     - -1,469 (sign-off, SS)
     - -20.6 (sign-off, FF)
     - 0
     - 0
     - 33,677 (flow report, 60% utilization)
   * - `eco_3 <eco_3.rst>`_
     - flow of fdbe040 for the ECO stage, 6a98852 for the finishing steps and sign-off
     - ECO stage on the routed cts_7h (every net rerouted, clean), finishing steps, whole sign-off run
     - 56,815 placed
     - -54.1 (sign-off, SS)
     - -2,021 (sign-off, SS)
     - -7.7 (sign-off, FF)
     - 0
     - 0
     - 33,616 (sign-off, 60.1% utilization)
   * - `eco_4 <eco_4.rst>`_
     - flow of 8c99332
     - ECO stage on the routed cts_7h (clock-pin moves for port registers, every net rerouted, clean), finishing steps; sign-off cut off by a machine stop
     - 934 cells added by repair
     - -52.4 (flow extraction, SS)
     - -2,789.8 (flow extraction, SS)
     - -2.2 (flow extraction, FF)
     - 0
     - 0
     - not recorded
   * - `full_4 <full_4.rst>`_
     - a5efe38 from an empty build; ECO trial with the setup repair of the next commit
     - synthesis to routing (clean), finishing steps without the ECO stage, whole sign-off run; ECO on a copy (flow figures)
     - not counted
     - -97.6 (sign-off, SS); -102.3 after the ECO (flow extraction)
     - -2,362 (sign-off, SS)
     - -18.0 (sign-off, FF); 0 after the ECO (flow extraction)
     - 0
     - 0
     - not recorded
   * - `full_5 <full_5.rst>`_
     - 8351495 from an empty build; the ECO stage of c5faaaa's parent
     - synthesis to routing (clean), ECO stage (clean), finishing steps, whole sign-off run and the project's scripts
     - 44,121 synthesized, 59,171 placed
     - -94.9 (sign-off, SS)
     - -210.5 (sign-off, SS)
     - -14.5 (sign-off, FF)
     - 0
     - 0
     - 9,439 cells, 60.3% utilization
   * - `release_1 <release_1.rst>`_
     - 390d971, ``make signoff`` from a clean clone and an empty build (release 1.0)
     - synthesis to routing (clean), ECO stage (clean), finishing steps, whole sign-off run, the project's scripts and the views
     - 44,107 synthesized, 59,168 placed
     - -38.0 (sign-off, SS)
     - -283.5 (sign-off, SS)
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 9,439 cells, 60.3% utilization
   * - `eco_5 <eco_5.rst>`_
     - a157fdc with two uncommitted ECO changes, on full_5's routed database (the chain change adopted after it)
     - ECO stage (clean), finishing steps; sign-off's ``clocks`` alone
     - 430 cells added by the ECO stage
     - -63.4 (flow extraction, SS)
     - not read
     - -0.1 (flow extraction, FF)
     - 0
     - 0
     - not measured
   * - `eco_6 <eco_6.rst>`_
     - probes between 806912f and 2c1a80e, on release_1's databases
     - sign-off's timing read by hand at three corners; the Vt-swap pass on release_1's ECO database; the ECO stage's repair session to its clock step
     - 55 cells swapped to SLVT
     - -6.3 (flow extraction, SS, after the swaps)
     - not read
     - 0 misses (flow extraction, both corners)
     - not routed
     - not routed
     - not measured
   * - `full_6 <full_6.rst>`_
     - 806912f to routing from an empty build, then 2c1a80e and 76de326 for the ECO stage
     - synthesis to routing (bit for bit release_1's), ECO stage, finishing steps, whole sign-off run
     - 397 cells added by the ECO stage
     - -10.6 register paths, -54.7 ``scan_out[1]`` (sign-off, SS)
     - -19.4 register paths (sign-off, SS)
     - +0.6 (sign-off, FF)
     - 0
     - 16,728 M2 min-area and 25,356 V1 enclosure misses (patches dropped by the extraction)
     - 9,437 um2 of cells
   * - `full_7 <full_7.rst>`_
     - e3fc73f's ECO stage on full_6's routed database (release_1's, bit for bit)
     - ECO stage (clean), finishing steps, whole sign-off run; a repeat with ``--record`` cut off by a machine stop; the project's steps not run
     - 397 cells added by the ECO stage
     - -7.7 (sign-off, SS)
     - -14.0 (sign-off, SS)
     - +0.4 (sign-off, FF)
     - 0
     - 0
     - 9,437 um2 of cells
   * - `full_8 <full_8.rst>`_
     - 4654465: the victim credit comes back the cycle after the transfer
     - ``make signoff`` from a clean clone and an empty build: flow and ECO stage clean; whole sign-off with ``--record`` (SIGNOFF FAIL: clocks, electrical; open: slack); the project's drop, power-ratio and views steps had not ended when recorded
     - 403 cells added by the ECO stage, 56 to SLVT after its routing
     - +1.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - -5.0 on 1 (sign-off, FF); 7 slew pins over 320 ps
     - 0
     - 0
     - 9,374 um2 of cells
   * - `patch_1 <patch_1.rst>`_
     - a023ff0: the patch stage after the ECO stage
     - ``make patch`` on full_8's build: 20 cells added, 1 removed, 47 nets routed again with the rest kept (0 violations); figures from the flow's extraction
     - 20 added, 1 removed
     - -4.7 on 1 (flow, SS)
     - -4.7 (flow, SS)
     - -1.4 on 1 (flow, FF); 0 slew pins over 320 ps
     - 0
     - 0
     - not measured
   * - `full_9 <full_9.rst>`_
     - cfdf270: the three mended faults
     - flow from an empty build through detailed routing (0 violations, no overflow); stopped at the ECO stage's clock step for an RTL fix of its worst path (cbd07c9); no sign-off
     - 45,083 after synthesis; 56,901 after global routing
     - -241.7 on 7 (flow's extraction, SS, before the ECO stage)
     - not read
     - -16.6 on 503 (flow, FF, before the ECO stage); 79 slew pins
     - 0
     - 0
     - 33,902 um2 of cells
   * - `full_10 <full_10.rst>`_
     - ddb4d99: the fill's stale marks compared inside the fill entries; patch stage and sign-off by make signoff of 64c6f4a on the same build
     - flow from an empty build through the ECO stage (0 violations, no overflow), then the patch stage (35 cells, 0 violations), GDS and sign-off: SIGNOFF FAIL (clocks on a stale pending row; slack open), then OPEN with the rows renewed
     - 45,322 after synthesis; 57,472 after global routing; 60,057 placed at sign-off
     - -39.2 on 32 (sign-off, SS); -17.7 on 20 before the ECO stage (flow)
     - -350.5 (sign-off, SS)
     - +1.4 (sign-off, FF); 0 slew pins over 320 ps
     - 0
     - 0
     - 33,962 um2 of cells
   * - `full_11 <full_11.rst>`_
     - 33fdb80: the offer's mark kept through a core reset, the discard's registers behind clock gates, the checker's counts on the core reset, a fanout limit of 32 in the flow; sign-off by make signoff of 35506c4 on the same build
     - flow from an empty build through the patch stage (0 routing violations, no overflow), GDS and sign-off: SIGNOFF FAIL on drc alone (one V1.S.2 marker)
     - 45,134 after synthesis; 57,762 after global routing
     - +1.0 (sign-off, SS); -24.9 on 10 before the ECO stage (flow)
     - 0 (sign-off, SS)
     - +1.1 (sign-off, FF); 0 slew pins over 320 ps
     - 0
     - 1 marker (sign-off)
     - 33,984 um2 of cells after global routing
   * - `drc_1 <drc_1.rst>`_
     - 7112208 (DRC repair stage) on full_11's build; sign-off of a41b1da, then of 070a915
     - full_11's patch database, one clock net rerouted (0 routing violations), GDS and sign-off: SIGNOFF FAIL on the stale DRC pending row alone, then SIGNOFF PASS with the row removed
     - 60,413 placed at sign-off
     - +1.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - +1.1 (sign-off, FF); 0 slew pins over 320 ps
     - 0
     - 0 markers in 120 windows (sign-off), and in two more draws
     - 9,554 um2 of standard cells at sign-off

Records of checks on the layout of full_2 that are not flow runs:

* `power_1 <power_1.rst>`_: power at three loads reconciled with sign-off, and static drop at three loads and per BIST group.
* `views_1 <views_1.rst>`_: the hand-off views written and read back as a chip would read them.
* `bist_1 <bist_1.rst>`_: memory BIST, scan shift and the reset simulation on the final netlist.
* `audit_1 <audit_1.rst>`_: why sign-off's audit timing session of mode func takes over an hour.
