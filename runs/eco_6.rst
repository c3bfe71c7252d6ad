eco_6: probes of the ECO stage on release 1.0's databases, before the clock and Vt-swap changes of 2c1a80e
=========================================================================================================

What ran
--------

Short sessions on the databases of release 1.0 (run release_1), each in a
work folder of its own under ``/var/cache``, none of them a flow run that
ended in a layout:

* Sign-off's timing setup, read from sign-off's own session scripts of
  release_1 (its Liberty list, the final database, sign-off's SPEF of the
  corner and the mode's SDC), in OpenROAD with one corner loaded: the hold
  and setup paths into ``u_core.u_victim_buffer.a_valid_q``,
  ``b_valid_q`` and ``u_core.core_drained`` at FF, TT and SS, in modes
  func, shift and bist, and the clock paths of the latest port registers.
* The project's clock report (``scripts/clock_report.tcl``) at SS with a
  listing of every port register over 35 ps from the mean and its clock path.
* The Vt-swap pass (``flow/eco_swap.tcl``) in a session like the ECO stage's
  routing session: release_1's ECO database (``build/flow/eco.odb``), the
  flow's extraction, both corners.
* The ECO stage's repair session (``flow/eco.tcl``) on full_5's routed
  database (bit for bit release_1's), three times as the clock changes were
  written; none of these ran to routing.

What was read
-------------

Setup. Release_1's worst paths (``vict_ready`` into ``a_valid_q``, -34.7 ps
at SS; ``fill_valid`` into ``core_drained``, -38.0 ps) carry RVT BUFx2 hold
buffers: eight and three. Sign-off's hold slack into ``a_valid_q`` at FF is
+66.4 ps with them (every mode alike), and its capture clock is 433.9 ps at
FF against the reference register's 345.7 ps: the port budget counts from
the reference register, and with 5% on-chip variation on each side of about
400 ps of latency, the late capture and early launch lie 88 ps apart at FF
where they lie 49 ps apart nominally. At SS the same register is captured
42 ps before the launch reference. So hold at FF wants the buffers, and at
SS they cost their RVT delay (28 to 34 ps each, against 11.5 ps at FF). The
SLVT BUFx2 takes 18 to 23 ps at SS and 10.9 ps at FF.

Late port registers. The latest at SS (u_intake's fill counters and ready,
``fill_busy_count_q[1]`` at +54.2 ps in sign-off's clocks check) hang from
one leaf buffer, ``clock_leaf16417``, 169 um from its driver
``max_length15540``: the wire took 51.1 ps at SS and left 155 ps of slew at
the leaf buffer's input, which then took 59.6 ps. The victim buffer's output
registers (``out_data[4xx]``, +48 to +52 ps) hang below
``u_a_gate.u_icg_5``, three balancing buffers and two tree levels.

Output ports. Thirteen output ports are driven by a buffer that drives
nothing else from over 100 um away: eleven ``scan_out_buffer_*`` (97 to 318
um; ``scan_out[0]`` 317.8 um) and ``rsp_data[182]`` and ``[183]`` (102 and
105 um).

Results
-------

Vt swaps on release_1's ECO database, flow extraction:

.. list-table::
   :header-rows: 1

   * - point
     - setup at slow
     - hold, both corners
   * - before
     - -37.9 ps on 16
     - 0 misses
   * - gates and buffers of the failing paths to SLVT (46 cells)
     - -13.9 ps on 2
     - 0 misses
   * - with the launching and capturing registers too (55 cells)
     - -6.3 ps on 2
     - 0 misses

The two left are ``vict_ready`` into ``u_core.u_issue.victim_credit_q[1]``
and ``[0]``, whose cells were all SLVT already; the capturing register is
clocked 103 ps before the launch reference with variation applied.

The first form of the pass stopped OpenROAD with a segmentation fault in
``PathExpanded`` when it read a path's points after a swap had invalidated
the paths found; it now reads every path before the first swap.

ECO repair session, clock step (flow's extraction, both corners, port
registers of ``clk``, against the stage's own limit of 40 ps):

.. list-table::
   :header-rows: 1

   * - change
     - worst port register beyond 40 ps
   * - before
     - 21.0 ps (88 registers beyond)
   * - repeater halfway along the 169 um wire, clock nets estimated at the platform's 51 ohm/um
     - 38.4 ps: taken back
   * - the same, clock nets estimated on M5 (19 ohm/um), as the tree was built
     - 12.4 ps: kept
   * - repeaters on two other wires (145 and 142 um)
     - 26.5 and 19.3 ps: taken back
   * - moves up the tree, each judged alone (eight tried)
     - one kept, 11.4 ps (78 registers); the rest made the registers left on the net they joined later

The moves had all been judged together in release_1's stage and taken back
as one (21.0 to 138.7 ps); there, the fill registers' move (``clock_leaf16417``
onto the net above it) was judged alone as well and made things worse (23.3
ps), since the long wire stays. One probe stopped on a missing key: after a
move was taken back by odb, the clock arrivals were read before timing was
updated; the arrival read now updates timing first. The passes also tried
the same pins again in each pass; a pin tried once is now not tried again.
One probe stopped with a Tcl error while ``flow/eco.tcl`` was being
rewritten under it; that was not a fault of the script.

The SLVT swaps of tree buffers above late registers and the output-buffer
moves did not run to their end in a probe. They first ran in run full_6,
whose first ECO attempt (2c1a80e) stopped with EST-0104 at the first early
chain after the swaps, and whose swap judge took back every swap while an
early register was the worst beyond the limit; 76de326 mends both.
