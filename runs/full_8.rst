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

The ``signoff run`` step ran from about 14:00 to 15:07 and ended
``SIGNOFF FAIL llc_bank (not signed off): 24 passed; failed: clocks,
electrical; open: slack``; ``record`` wrote 18 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - full_8
     - full_7
   * - setup, SS, every mode
     - pass, +1.4 ps (``setup_slack_ns`` 0.001403)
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
   * - ``clocks``
     - **fail**, 24 of 33: port registers of ``clk`` up to 73.1 ps from the
       mean at SS, 58.6 at TT, 51.1 at FF (``u_core.u_victim_buffer.b_valid_q``,
       late; 2 of 3,332 over 50 ps); register clock-pin slew 79.5 ps at TT
       on 6 of 12,555 pins (``u_core.u_init.index[5]``)
     - pass (49.5 ps, 37.9 ps)
   * - sdc, constrained, exceptions
     - pass (31, 26, 3 items; 63 min)
     - pass
   * - power, wire, cell area
     - 80.25 mW; 997,130 um; 9,373.7 um2
     - 80.14 mW; 956,524 um; 9,436.7 um2
   * - placement, size, structure, grid, bench, design, equiv, coverage, lvs,
       parasitics, corners, crossings, rtl, macros, ir, gatesim, routing,
       drc, mutants, goals
     - pass
     - pass

Of ``make signoff``'s project steps, reset simulation on the RTL and on the
netlist, macro probes, BIST on the netlist, scan shift and the macro power
table passed; the drop, power-ratio, power-table, clock-report, views and
views-check steps were still running or had not started when this record was
written, and have no figure from full_8.

Diagnosis
---------

The RTL change did what it was for: no setup path is left at SS, against
-7.7 ps on 2 in full_7, and the ``vict_ready`` path is off the worst list.
The hold and slew misses are the ECO stage's: its extraction after detailed
routing already read hold -5.0 ps on 1 at FF and 7 slew pins, and the stage
repairs hold and slew only on estimated wires before that routing; its
Vt-swap pass after routing mends setup alone. The clock step left 11 port
registers of ``clk`` beyond its own 40 ps limit (latest +62.0 ps by the
stage's measure), more than full_7 (+43.1 ps), and sign-off's ``clocks`` failed on it: ``b_valid_q`` 73.1 ps late at SS. The
clock-pin slew misses sit behind the stage's early chains.

Next
----

A hold and slew pass after the ECO stage's routing on the routed database
(hold buffers and repeaters on the 8 nets, routed incrementally), and a
later clock for the late port registers, then sign-off again.
