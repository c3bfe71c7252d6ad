full_8: make signoff of 4654465 from a clean clone and an empty build
=====================================================================

.. image:: full_8.png

What ran
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit 4654465
(the victim credit taken back one cycle after the transfer, so that
``vict_ready`` reaches no credit adder) with an empty ``build/``, from 09:00
UTC on 2026-12-23, with nothing heavy beside it. The RTL change moves every
result from synthesis on, so nothing here is comparable bit for bit with
full_7.

Flow stages (elapsed, from the flow's logs): synthesis 2.5 min, floorplan
2.7 min, placement 21 min, clock tree 18.0 min, global routing with repair
38.4 min (no overflow; setup +10.1 ps and hold +4.5 ps on the flow's
estimates after repair), detailed routing 80.6 min (0 violations, 996,694 um),
the ECO stage 130 min (its detailed routing 85.0 min, against 27.8 in full_7).

The ECO stage
-------------

``build/flow/eco.rpt`` (flow's extraction):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before
     - setup -33.8 ps on 25 at SS, hold -15.4 ps on 52 at FF, 64 slew pins;
       port registers of ``clk`` from -47.5 to +85.1 ps of the mean
   * - clock step
     - one repeater kept, no move kept, six tree buffers to SLVT: port
       registers from -47.5 to +62.0 ps before the early chains (stage's
       limit 40 ps), 11 later than 40 ps left alone (latest
       ``u_core.u_victim_buffer.b_valid_q``)
   * - repair on estimated wires
     - setup, hold and slew all met; 403 cells added, 18 swapped to another Vt
   * - detailed routing
     - 85.0 min, 33.4 GB, 0 violations
   * - after routing
     - setup -17.0 ps on 18, hold -5.0 ps on 1 at FF, 7 slew pins
   * - Vt swaps after routing
     - 56 cells to SLVT, none taken back: setup -2.7 ps on 1, hold -5.0 ps
       on 1 at FF, 7 slew pins; applied to the database written before
       extraction

Sign-off
--------

The ``signoff run`` step began at about 14:00. By 14:48, when this record was
written, these checks had ended:

.. list-table::
   :header-rows: 1

   * - item
     - full_8
     - full_7
   * - setup, SS, every mode
     - pass (every clk, pclk and tck group met)
     - -7.7 ps on 2 (``vict_ready`` into ``victim_credit_q``)
   * - hold, SS / TT / FF
     - +3.7 / +5.4 / **-5.0 ps** on 1 of 27,900 at FF
       (``u_core.u_intake.g_req_entry[1].wdata_q[215]`` into
       ``u_core.u_write_stage.g_entry[0].data_q[215]``, modes func, shift and
       bist)
     - +0.8 / +3.7 / +0.4 ps
   * - ``electrical``
     - **fail**, 10 of 19: 7 pins over 320 ps at SS (worst ``_51441_/B``
       363 ps, ``place12480/A`` 336 ps), 1 at TT (342 ps) and FF (332 ps), in
       every mode
     - pass
   * - placement, size, structure, grid, bench, design, equiv, coverage, lvs,
       parasitics, corners, crossings, power, rtl, macros, ir, gatesim,
       routing, drc, mutants
     - pass
     - pass

``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``record`` and the
verdict had not ended, and ``make signoff``'s project steps (reset simulation,
BIST and scan on the netlist, power ratio, drop at three loads, views) had not
started. They are not recorded here, and ``runs/signoff.csv`` is not renewed
from this run.

Diagnosis
---------

The RTL change did what it was for: no setup path is left at SS, against
-7.7 ps on 2 in full_7, and the ``vict_ready`` path is off the worst list.
The hold and slew misses are the ECO stage's: its extraction after detailed
routing already read hold -5.0 ps on 1 at FF and 7 slew pins, and the stage
repairs hold and slew only on estimated wires before that routing; its
Vt-swap pass after routing mends setup alone. The clock step left 11 port
registers of ``clk`` beyond its own 40 ps limit (latest +62.0 ps by the
stage's measure), more than full_7 (+43.1 ps), so ``clocks`` may miss.

Next
----

A hold and slew pass after the ECO stage's routing on the routed database
(hold buffers and repeaters on the 8 nets, routed incrementally), and a
later clock for the late port registers, then sign-off again.
