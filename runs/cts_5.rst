cts_5: leaf gates behind ports, balancing at both corners, chains by leaf
=========================================================================

Run full_2 left three faults that start in the clock tree. Its worst setup
path ran from ``fill_valid`` into the enable of a copied fill-skid gate,
whose clock pin the builder had placed 234 ps ahead of the mean register
arrival, because each copy hung a subtree of about 96 registers below it.
Its balancing script delayed the root gate together with its 49 directly
driven registers, gave every macro a fixed lead of 50 ps, judged only the
slow corner, and put all its 723 buffers ahead of the gates, where they
toggle whenever the root gate is open. And 1,672 endpoints missed hold at FF,
most of them scan links between registers of one response-queue entry that
hung on different leaves::

   0.4836 ^ u_core.u_intake.g_fill_entry[1].u_gate.u_icg_3/CLK (ICGx4_ASAP7_75t_L)
   1.5827   data arrival time
  -0.1677   slack (VIOLATED)

Both passes of this run start from the placed database of full_2 and stop
after global routing. Figures marked "flow" are the flow's own, with clock
wires estimated on M5 after the tree and with global-route parasitics after
global routing. Figures marked "report" come from
``scripts/clock_report.tcl``, which estimates every wire from placement with
the platform's resistance (51 ohm/um for the clock), and so reads the tree
later and slower than the flow does.

Changes
-------

* ``flow/clock_tree.tcl`` traces the timed paths from the input ports to
  the gate enables. Every gate found (the two fill-skid gates, the four
  request-skid gates and the APB gate) is copied to groups of about 20
  registers, 120 gates in all. The trace, not instance names, picks them, so
  the gates that the queue slots will put behind ``rsp_ready`` and
  ``vict_ready`` are found the same way.
* ``flow/clock_balance.tcl`` removes the builder's buffers below those
  gates (459 cells), so that each copy drives its registers directly. It then
  groups the registers by the highest clock net that feeds registers only, so
  the root gate's own registers and the always-on registers are delayed on
  their own net and the root gate keeps its place. The buffer count of each
  group is chosen for SS and FF together. A gate whose enable has the chain's
  delay and 40 ps of setup slack to spare takes its chain below it, on the
  gated net, and the others take it ahead of the clock pin, shared with the
  gates on the same clock net. A macro is clocked at the registers' target,
  less a lead where the hold of its inputs needs one at either corner.
* ``flow/scan_restitch.tcl`` stitches the chains again after the balancing,
  with the flops of each leaf driver in a row, and writes
  ``scan_chains_cts.json``, which ``make cts`` copies to
  ``build/flow/scan_chains.json``. Chain count, lengths, ports and clocks are
  those of the placement stitch. 11,293 of the 12,346 links join flops of one
  leaf driver.
* ``flow/post_cts.tcl`` reads the constraints and runs ``repair_design``
  before the balancing, which judges enable slack, reads the constraints
  again after it, and ends with setup and hold repair at both corners.

The first pass (commit 42ff4ca) also raised a macro's clock wherever setup
into the macro was negative before repair, and started every macro's chain
with an ``x2`` buffer. A macro's clock pin takes 25 fF, so those buffers
drove it with 150 to 350 ps of slew and clocked the ten delayed macros 100 to
170 ps late (``g_data[2].u_high_mem`` at 775 ps against a register mean of
713 ps at SS). That cost 839 hold buffers right at macro inputs, and about
2,400 more in the chains behind them, all at the delayed macros. Commit
cb3d828 gives macros a lead only for hold and leaves setup into them to
repair, and puts the ``x8`` gate on the copies behind ports, which drive
about 20 clock pins each. Commit a842ae6 starts a macro's chain with an
``x12`` buffer, sizes the first buffer of a shared chain for the spread of
its loads, and runs ``repair_design`` again after the restitch.

First pass
----------

``make cts`` took 47 min 40 s at six threads, 26 min of it in
``repair_timing``, and ``make grt`` 33 min. The balancing printed::

   clock balance: 459 tree cells removed below 120 gates enabled from ports
   clock balance pass 1: target 653.9 ps at SS and 388.7 at FF, 176 branches delayed, 127 buffers ahead of gates, 268 below
   clock balance pass 2: target 653.9 ps at SS and 388.7 at FF, 17 branches delayed, 129 buffers ahead of gates, 283 below
   clock balance: 129 buffers ahead of register gates, 283 below gates, 39 ahead of 14 macros
   scan restitch: 12346 links, 11293 of them between flops of one leaf driver

.. list-table::
   :header-rows: 1

   * - figure
     - full_2 (cts_4 scripts)
     - cts_5, first pass
   * - placed cells after the tree
     - 49,590
     - 51,348
   * - clock tree buffers of the builder
     - 1,676
     - 1,494
   * - balancing buffers ahead of gates / below gates
     - 723 / 0
     - 168 / 283 (39 of the 168 ahead of macros)
   * - setup WNS / TNS after the tree, flow (ps)
     - -182.5 / -35,874
     - -114.0 / -40,467
   * - worst hold after repair, flow (ps)
     - -3.9
     - -1.5
   * - hold endpoints and TNS before repair (ps)
     - 3,979, -49,709
     - 4,049, -107,701
   * - hold buffers
     - 6,485
     - 8,894
   * - hold buffers at scan inputs (SI)
     - about 1,430
     - about 40
   * - hold buffers driving macro inputs
     - 53
     - 839
   * - fill-skid enable slack after the tree, flow (ps)
     - -197.6
     - -113.8
   * - request-skid enable slack after the tree, flow (ps)
     - -59.6
     - -61.3
   * - slack of gates enabled from ports, report, SS / FF / TT (ps)
     - -254.8 / -41.9 / -80.3
     - -157.3 / -6.4 / -63.0
   * - setup WNS / TNS after global routing, flow (ps)
     - -213.1 / -6,893
     - -122.5 / -16,261
   * - worst hold after global routing, flow (ps)
     - -50.4 (FF)
     - -35.0 (FF)
   * - global-route overflow, wire length
     - 0, 945,043 um
     - 0, 963,070 um

The clock report on the database after the tree, against full_2's after
the tree:

.. list-table::
   :header-rows: 1

   * - figure (report)
     - full_2, SS
     - cts_5 first pass, SS
     - full_2, FF
     - cts_5 first pass, FF
   * - mean insertion (ps)
     - 718.1
     - 713.1
     - 456.4
     - 461.5
   * - register arrival range (ps)
     - 623.2 to 801.4
     - 655.2 to 790.6
     - 367.9 to 527.0
     - 396.4 to 543.7
   * - port registers from the mean (ps)
     - -90.6 to +66.4
     - -55.4 to +60.0
     - -84.4 to +67.4
     - -61.0 to +50.8
   * - macro clock pins from the mean (ps)
     - -120.1 to -10.7
     - -77.3 to +166.6
     - -82.5 to +22.4
     - -52.7 to +148.8

At TT the report gives 9.25 mW of clock-network power for full_2 and
8.97 mW for this pass, with the tool's default activity, which clocks every
gated net at full rate and so shows nothing of where the balancing buffers
sit. The register clock pins reach 233 ps of slew at TT in both (60 ps is
the limit), at the leaves that the builder put below the response-queue
copies, with 496 pins over 60 ps in this pass.

``make scan-shift`` on the netlist of the globally routed database, with the
new chain file, passed: 16 chains, 944 shifts, no wrong bit.

What the first pass shows
-------------------------

The copies behind ports now arrive one gate delay ahead of their
registers. At the worst fill-skid copy the clock pin is at 601.6 ps, its
gated clock at 649.1 ps and its registers at 653 to 661 ps (SS, flow), so
the clock side gave back about 85 ps. What is left is the enable path
itself, 354 ps after the port's 550 ps. About 180 ps of it is the wire from
the south-edge pin to the enable logic, and about 90 ps the repeater tree
that now reaches 28 copies of each entry's gate. The 5% derates on the 480 ps of
clock path that the gate does not share with the reference register cost
another 48 ps. The request-skid enable stayed at -61 ps for the same
reason.

The scan links no longer need hold buffers, but the macros do, as said
above, and setup into the low-half data macros (``stage4_valid_q`` into
``wd_in``, 72 endpoints at -56 ps) remains, because the builder's macro
tree clocks those macros 50 to 57 ps ahead of the registers and their hold
at FF left no room to delay them. The same select fans out to every bank,
which the per-bank copies now being added to the RTL address. The output
paths from the queue heads (``vict_data``, ``rsp_data``) are unchanged by
the tree. At global routing the worst setup path is ``scan_in[1]`` into the
first flop of its chain, whose restitched input wire was never
slew-repaired (122 ps of setup time at the flop), and the worst hold is a
write-stage copy whose shared balancing buffer (``BUFx2``) drives two gates
24 fF away.

Later passes
------------

The second pass (commit cb3d828) was stopped in setup repair, 22 minutes
in, once the first pass's macro clocks had been read: its balancing had
again put ``x2`` buffers ahead of eight macros (24 buffers in all, against
39). Its balancing printed the same target to within 1.2 ps (655.1 ps at SS,
389.4 ps at FF), 133 buffers ahead of register gates and 287 below.

The third pass (commit a842ae6) ran ``make cts`` in 26 min 48 s and
``make grt`` in 21 min. The balancing
printed the same branch figures as the second pass and::

   clock balance: 133 buffers ahead of register gates, 287 below gates, 24 ahead of 14 macros
   scan restitch: 12346 links, 11293 of them between flops of one leaf driver
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0046] Found 3745 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6538 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - full_2
     - first pass
     - third pass
   * - placed cells
     - 49,590
     - 51,348
     - 49,073
   * - balancing buffers ahead of gates / below gates
     - 723 / 0
     - 168 / 283
     - 157 / 287 (24 of the 157 ahead of macros)
   * - setup WNS / TNS, flow (ps)
     - -182.5 / -35,874
     - -114.0 / -40,467
     - -120.7 / -43,623
   * - worst hold after repair, flow (ps)
     - -3.9
     - -1.5
     - +1.3
   * - hold endpoints before repair, hold buffers
     - 3,979, 6,485
     - 4,049, 8,894
     - 3,745, 6,538
   * - hold buffers at scan inputs / driving macro inputs
     - about 1,430 / 53
     - about 40 / 839
     - about 60 / 348
   * - fill-skid / request-skid enable slack, flow (ps)
     - -197.6 / -59.6
     - -113.8 / -61.3
     - -118.7 / met
   * - ``stage4_valid_q`` and ``bist_active`` into low data-macro ``wd_in``, flow
     - 0 endpoints below 0 ps
     - 88 endpoints, -56.0 ps
     - 79 endpoints, -70.1 ps
   * - port registers from the mean, report, SS / FF (ps)
     - -90.6 to +66.4 / -84.4 to +67.4
     - -55.4 to +60.0 / -61.0 to +50.8
     - -48.4 to +78.7 / -61.3 to +71.3
   * - register spread, report, SS / FF (ps)
     - 178.2 / 159.1
     - 135.4 / 147.3
     - 135.5 / 147.4
   * - slack of gates enabled from ports, report, SS / FF / TT (ps)
     - -254.8 / -41.9 / -80.3
     - -157.3 / -6.4 / -63.0
     - -163.0 / -2.4 / -66.9
   * - clock-network power at TT, report (mW)
     - 9.25
     - 8.97
     - 9.37
   * - setup WNS / TNS after global routing, flow (ps)
     - -213.1 / -6,893
     - -122.5 / -16,261
     - -161.7 / -20,438
   * - worst hold after global routing, flow (ps)
     - -50.4 (FF)
     - -35.0 (FF)
     - -27.0 (FF)
   * - global-route overflow, wire length
     - 0, 945,043 um
     - 0, 963,070 um
     - 0, 953,863 um

At global routing the third pass's worst setup path runs from
``u_mbist.bist_active`` into the write data of ``g_data[0].u_low_mem``
(-161.7 ps), a select that fans out to every data macro, and its worst
hold path from ``scan_in[9]`` into the write stage (-27.0 ps at FF).

The ``x8`` gate closed the request-skid enables, and hold is met at both
corners with as many buffers as full_2, now spent on port inputs of the
request skid (503) and the write stage (358) rather than on scan links.
The remaining macro hold buffers sit at the three data macros that were
delayed, whose clocks still arrive with 168 to 243 ps of slew. The chain of
``g_data[2].u_high_mem`` was placed at the macro's origin, about 150 um from
its clock pin, because the balancing took a cell's origin as the place of
its pin. Commit c8d995d places each chain at the pin's own shape; it has
not been run.

Open
----

* The enables of the gates behind ports still miss setup at SS. Setup
  repair could not shorten the enable path, and the remaining cure is in the
  placement of the enable logic or the RTL, not in the tree.
* The fix of commit c8d995d has not been run, and ``make scan-shift`` was
  run on the first pass's netlist only.
* The lead that a macro may keep is judged on slack before repair, with a
  margin of 6 ps; the delayed data macros still took 348 hold buffers, so
  that margin is too small, or the judgement belongs after setup repair.
* The clock-pin slew at TT below the response-queue copies was seen only
  with the report's estimated wires; sign-off's ``clocks`` check on the
  extracted layout has not run on this tree.
* Power at a quarter of the request rate was not measured: that needs a
  routed netlist and the workload traces. The balancing buffers that toggle
  whenever the root gate is open fell from 723 to 168, and 283 more sit below
  gates.
* Nothing was routed in detail and no sign-off check ran on this run.
