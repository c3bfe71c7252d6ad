full_6: make from an empty build, with the ECO changes of 2c1a80e and 76de326 (clocks pass; the layout broken by the database's write order)
==========================================================================================================================================

What ran
--------

A fresh clone of main with ``build/`` an empty folder under ``/var/cache``:

* ``make route`` at 806912f, 2026-12-23 03:58 to 05:12 UTC (74 min, 14
  threads for detailed routing, 8 elsewhere; a few probes of run eco_6 ran
  beside it). The clock-tree database and the routed database are bit for bit
  those of release_1 and full_5 (compared with ``cmp``).
* The checkout then moved to 2c1a80e, whose changes touch only the ECO
  stage's inputs, and ``make signoff SIGNOFF_RUN_ARGS=--record`` began. Its
  ECO stage stopped with EST-0104 after the clock buffers' Vt swaps (the
  resizer's first early chain refused the estimator's state); ``make
  signoff``'s later steps began the stage again, and they were stopped by hand.
* At 76de326 (the refresh after the swaps, and the swap judge that counts
  registers), ``make signoff SIGNOFF_RUN_ARGS=--record`` ran from 05:55 to
  07:47, when the ``signoff run`` step had ended; the project's steps after it
  were stopped by hand, since the layout was found broken (below), and
  ``runs/signoff.csv`` is not recorded from this run.

The ECO stage
-------------

``build/flow/eco.rpt`` of the run (flow's extraction, slow and fast corners,
port registers of ``clk`` against the stage's own limit of 40 ps):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - 13 output buffers over 100 um from their pins
     - moved to the pins (scan_out_buffer_0 from 317.8 um)
   * - clock step, 30.6 min
     - one repeater kept (169 um wire above u_intake's fill registers), three
       moves up the tree kept, four tree buffers swapped to SLVT; port
       registers from -49.5 / +61.0 ps before to -49.4 / +43.1 ps before the
       early chains; 7 early chains of 15 buffers
   * - repair on estimated wires
     - setup -17.1 ps on 2, hold 0 at both corners, no slew pin
   * - detailed routing
     - 31.1 min, 33.1 GB, 0 violations; 397 cells added
   * - after routing
     - setup -93.2 ps on 6, hold 0, 20 slew pins
   * - Vt swaps after routing
     - 20 cells to SLVT, none taken back: setup -57.8 ps on 3

Sign-off
--------

``SIGNOFF FAIL llc_bank (not signed off): 21 passed; failed: routing, drc,
lvs, clocks, electrical; open: slack``.

* ``clocks``: 33 of 34 items passed. The one failure is the pending row
  itself: ``nothing fails under the pending row llc_bank:clocks: remove the
  row``. Port registers of ``clk`` lie within 48.9 ps of the mean at SS
  (``u_intake.g_req_entry[0].wdata_q[415]``, early; release_1: 54.2 ps,
  late), 37.5 ps at TT and 38.6 ps at FF; the worst register clock pin has
  38.0 ps of slew at TT (release_1: 80.9 ps).
* ``slack``: register paths miss by 10.6 ps at SS on 2 of 27,924 endpoints
  (``vict_ready`` into ``u_core.u_issue.victim_credit_q[1]`` and ``[0]``,
  19.4 ps in all; release_1: -38.0 ps on 16). ``scan_out[1]`` misses its
  output budget by 54.7 ps at SS and 6.1 ps at TT, through the wire that the
  moved output buffer left ahead of itself. Hold passes at every corner
  (+2.2 ps SS, +4.6 ps TT, +0.6 ps FF).
* ``electrical``: 20 pins over the slew limit at SS, the worst
  ``scan_out_buffer_1/A`` at 894.8 ps, all behind moved output buffers; one
  flop output over its capacitance limit (``g_fill_entry[1].data_q[220]``,
  53.2 fF against 46.1).
* ``routing``, ``drc`` and ``lvs``: 16,728 M2 min-area misses, 25,356 V1
  enclosure misses, some thousand corner-spacing misses on M2 to M5, and 9
  wires of the database missing from the GDS. Sign-off's note names the
  cause: ``no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it``. 2c1a80e had moved the ECO stage's
  ``write_db`` after the extraction, so that the Vt swaps would be in it.
* Every other check passed as in release_1 (sdc, constrained, exceptions,
  bench, equiv, gatesim, crossings, power 80.13 mW, ir, mutants, coverage).

What changed after it
---------------------

* da3b445: output buffers are no longer moved (the slew and ``scan_out[1]``
  misses above).
* e3fc73f: the ECO stage writes its routed database before the extraction
  again, and the Vt swaps are listed and applied to that database by odb in a
  session of their own (``flow/eco_apply.tcl``).
