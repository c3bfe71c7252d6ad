full_7: the ECO stage of e3fc73f on the routed database of full_6, then sign-off
===============================================================================

.. image:: full_7.png

What ran
--------

In the working build of main, whose routed database is bit for bit that of
full_6 (made from an empty build) and of release_1: ``make eco final gds``
from 07:07 to 08:15 UTC on 2026-12-23, then ``signoff run
signoff/llc_bank.toml --out build/signoff/llc_bank -j 8`` from 08:18, with
nothing heavy beside it. The stage's repair session ran the repair scripts of
da3b445, which e3fc73f keeps unchanged; its routing session began at 07:40,
after e3fc73f's routing, swap and apply scripts had been written, and ran
them. ``make signoff``'s project steps (power ratio, drop at three loads,
views, reset simulation on the netlist, BIST and scan on the netlist) were not
run on this database, and ``runs/signoff.csv`` is not recorded from it.

The ECO stage
-------------

``build/flow/eco.rpt`` (flow's extraction, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock step, 29.5 min
     - the same decisions as full_6: one repeater kept, three moves up the
       tree kept, four tree buffers swapped to SLVT, 7 early chains of 15
       buffers; port registers of ``clk`` from -49.5 / +61.0 ps of the mean
       before to -49.4 / +43.1 ps before the early chains (stage's limit 40 ps)
   * - repair on estimated wires
     - setup -17.1 ps on 2, hold 0 at both corners, no slew pin
   * - detailed routing
     - 27.8 min, 33.1 GB, 0 violations; 397 cells added, 5 swapped to another
       Vt in repair
   * - after routing
     - setup -15.2 ps on 2, hold 0 at both corners, no slew pin
   * - Vt swaps after routing
     - the two capturing registers, ``u_core.u_issue.victim_credit_q[0]`` and
       ``[1]``, to SLVT, none taken back: setup -7.7 ps on 2; applied by odb
       to the database written before extraction

Release_1's ECO stage, for comparison: -14.7 ps on 2 after repair, -37.9 ps on
16 after routing.

Sign-off
--------

The first ``signoff run`` (08:18 to 08:47) ended ``SIGNOFF FAIL llc_bank
(not signed off): 26 passed; failed: clocks, record; open: slack``. Both
failures were sign-off asking for the records to follow the design:
``clocks`` failed only on ``nothing fails under the pending row
llc_bank:clocks: remove the row``, and ``record`` on ``setup_slack_ns:
-0.007724, recorded as -0.038045 (within 0.02)``. The row was removed from
``signoff/pending`` and the run was started again with ``--record`` at 08:48;
the machine was stopped during that run, which left no verdict, and the build
folder with this database was lost with the machine. ``runs/signoff.csv`` was
therefore not recorded from full_7, and the figures below are the first run's.

.. list-table::
   :header-rows: 1

   * - item
     - full_7
     - release_1
   * - setup, SS, modes func and bist
     - -7.7 ps on 2 of 27,924 endpoints, 14.0 ps in all (``vict_ready`` into
       ``u_core.u_issue.victim_credit_q[1]`` and ``[0]``)
     - -38.0 ps on 16, 283.5 ps
   * - output setup, SS
     - +99.0 ps (``fill_ready``)
     - pass
   * - hold, SS / TT / FF
     - +0.8 / +3.7 / +0.4 ps
     - +2.0 / +4.1 / +0.9 ps
   * - port registers of ``clk`` from the mean, SS / TT / FF
     - 49.5 / 37.2 / 38.3 ps (``g_req_entry[0].wdata_q[415]``, early, at SS;
       ``a_valid_q``, late, at TT and FF); 0 of 3,332 over 50 ps
     - 54.2 ps at SS, 38 over
   * - register clock-pin slew, TT
     - 37.9 ps
     - 80.9 ps
   * - electrical, routing, DRC, LVS
     - pass (19, 6, 3 and 7 items)
     - pass
   * - power, drop
     - 80.14 mW; 1.99% VDD, 1.97% VSS
     - 80.14 mW; 1.99%
   * - sdc, constrained, exceptions
     - pass (31, 26, 3 items)
     - pass
   * - wire length
     - 956,524 um
     - not read here

The two endpoints left take ``vict_ready`` from the home-agent channel
through a credit count update into ``victim_credit_q``. Every cell of the
path is SLVT after the Vt swaps, and, read in the flow's setup view of
release_1's ECO database (eco_6), the capturing register's clock arrives
103 ps before the launch reference: about 32 ps nominally, the rest on-chip
variation on about 600 ps of latency on each side. It was not read again on
full_7's database. What would mend it next: a later capture clock for these two
registers (their outgoing paths and hold permitting), or the credit update
taken off the port path in the RTL.
