Power and static IR drop of llc_bank
====================================

The bank's standard-cell and macro power is measured on the final routed
netlist at three loads: the full-load read and write workload
(``+test=workload``), a quarter of the request rate (``+test=quarter``) and
idle (``+test=idle``). The specification limits standard-cell power at idle to
15% of full load and at a quarter of the request rate to 40%, and the static
drop of each rail to 2.4% of the supply at the workload's power. Power is
taken at the typical corner (0.7 V, 25 C), the corner of the specification's
power analysis, with sign-off's extraction of that corner. The tables below
and the figures in the text belong to run full_10 (``make signoff`` of commit
64c6f4a on the layout of the RTL of ddb4d99) unless they name another run;
the section on agreement with sign-off belongs to run full_2.

Activity
--------

Sign-off's ``power`` check simulates the workload on the final netlist and
counts, for every pin, its transitions and the time that it is high, from time
zero to the end of the run. Its own count is the full-load activity here. The
quarter-rate and idle runs, which sign-off does not simulate, are traced on the
same netlist by ``make activity-netlist`` (the bench under
``scripts/trace_top.sv``, cells modelled from the typical Liberty), and
``scripts/pin_activity.py`` counts their traces by the same rules: each run is
taken whole, from time zero to the bench's end, a change counts once per time
step, and duty is the share of the window that a pin is high. Reset, the
128-cycle initialization and the warm-up fills therefore fall into all three
windows.

Every pin gets its own toggle density and duty. Nothing is left to
propagation, which does not pass through the macros.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - load
     - activity
     - window
     - traffic
   * - full
     - sign-off's ``activity/activity.tcl``
     - 0 to 4,724.3 ns
     - 256 warm-up fills, then 3,276 requests at one a cycle
   * - quarter
     - ``build/activity/final_db/quarter.activity``
     - 0 to 3,724.3 ns
     - 64 warm-up fills, then 800 requests at one in four cycles
   * - idle
     - ``build/activity/final_db/idle.activity``
     - 0 to 4,004.3 ns
     - 10 requests and 3 fills, spread over the run, with about 2,200 cycles
       without traffic in the middle

Power by load
-------------

``make power-ratio`` runs ``scripts/power_ratio.tcl`` on the final database
with the TT Liberty of the standard cells and the macros, the final SDC and
sign-off's ``parasitics/TT.spef``. It reports each load's standard-cell power by
part, the macro power, the flops and gates clocked on nearly every edge, and
both ratios, and fails when a ratio is over its limit or when fewer than 95% of
the pins take activity from the trace. ``make power-tables`` writes the tables
below from its result.

Macro power is given twice. The Liberty figure of the fakeram and fakeregfile
views is nearly the same at any access rate and is an estimate. The rated
figure is the specification's (12 mW for a 256x256 macro and 4 mW for the
others at one access a cycle) times each macro's access rate, taken as the
duty of its enable pins in the same activity. The rated figure is the one
used for IR.

Full load
   .. include:: generated/power_workload.rst

Quarter of the request rate
   .. include:: generated/power_quarter.rst

Idle
   .. include:: generated/power_idle.rst

Parts across the loads
   .. include:: generated/power_parts.rst

At a quarter of the request rate the root gate stays open, so the clock
network between the root gate and the group gates runs as at full load. On
the final netlist of drc_1 the power-ratio step gives idle at 12.19% of full
load, with 35 flops clocked on every edge (all on the ``clk`` port's ungated
branch) and 1.56 mW ahead of the root gate, and a quarter of the request rate
at 52.52%, with 3.81 mW at full load and 3.83 mW at a quarter between the root
gate and the group gates. ``make root-network`` walks that network from the
root gate to the clock gates, registers and macros that it reaches:

.. list-table::
   :header-rows: 1

   * - cells below the root gate, drc_1
     - count
     - full load (mW)
     - quarter (mW)
   * - the tree builder's delay buffers (BUFx12)
     - 167
     - 1.372
     - 1.385
   * - the tree builder's buffers (BUFx12)
     - 88
     - 1.087
     - 1.098
   * - the flow's balancing buffers (BUFx2, BUFx4, BUFx12)
     - 180
     - 0.758
     - 0.765
   * - the flow's dummy loads
     - 54
     - 0.329
     - 0.332
   * - others (buffers named wire, max, clock and patch)
     - 19
     - 0.123
     - 0.124
   * - total
     - 508
     - 3.668
     - 3.703

It reaches 243 clock gates. The walk counts buffers and inverters only; the
power-ratio step's class also holds cells that its own trace puts there, so
the two totals differ (3.67 against 3.81 mW at full load). On full_10's final
database the same walk reaches 153 gates through 305 cells (2.76 mW at a
quarter): since then the tree stage has judged the monitor's 14 trace row
gates and 8 sequencer gates tight (132 to 147 ps of enable slack with ideal
clocks, under its limit of 150 ps) and copied them to leaf clusters, and the
copies took 142 more balancing buffers. The limit of 40% needs the network
above the group gates to fall by about 2.5 mW at a quarter of the rate, which
needs the root gate to close between requests, or the delay and balancing
buffers to sit below the group gates. The tables above are those of drc_1.

Static IR drop
--------------

``make ir-loads`` runs ``scripts/ir_grid.tcl`` on the routed database, one
session for each pair of cases. The grid is fed at the bumps, one 16 um pad
per bump on the 50 um array, each rail at its own sites, and solved at 0.7 V
with M8 and M9 at sign-off's 0.401 ohm a square. Each standard cell draws its
power at that load from ``make power-ratio``, and each macro the rated power
at its measured access rate. A BIST group puts its macros at one access a
cycle, with at most two data macros, and stops the others. Its standard cells
draw their power in the first March C- pass of the bench's BIST run
(``+test=bist``, traced on the netlist and counted from 3,572.2 to 13,815.2 ns,
while ``bist_active`` is set), 10.52 mW in all in full_10. In that pass each data macro
is accessed in 25% of the cycles (measured on full_2), one group after the other, which confirms
that only one group runs at a time. The case ``signoff`` repeats sign-off's inputs (its power report and its
``macro_mw`` figures) to compare the flow's analysis with sign-off's ``ir``
check on the same database.

.. include:: generated/ir_drop.rst

Every case passes. In full_10, at full load the drop is 1.47% on VDD and
1.41% on VSS with the macros at their measured rates, and 2.00% and 1.91%
with sign-off's own figures, which give every copy of a macro the rate of its
busiest copy. The worst BIST group is group 2, at 1.49% on VDD and 0.86% on
VSS. Sign-off's ``ir`` check of full_10 read 2.00% (14.0 mV) at full load.

``make ir-grid`` runs the same script on the floorplan, where the standard-cell
power is spread over the tap cells. It serves before placement, with
sign-off's power report of an earlier run where the netlist has not been
measured.

Agreement with sign-off
-----------------------

With sign-off's own activity the script reads 18.098 mW of standard-cell power
at full load, against 18.279 mW in sign-off's power report of the same run
(1.0% lower). The difference lies in the twelve SRAMs' output switching and in
the cells on the macro outputs and clock pins. Sign-off's session reads its own
copy of the macro Liberty, whose clock-to-output arcs are combinational, and
the port drivers and loads without the clocks, while the script reads the
kit's macro views and the final SDC. With the project's own trace of the same
run, counted over the same window, the script reads 17.974 mW (0.7% below
sign-off's activity). The two simulations differ on 7,949 of 186,488 pins by
more than 10^6 transitions a second, mostly in the request skid's write-data
path.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - result
   * - ``activity-netlist``
     - the three gate-level traces of the netlist named by ``ACTIVITY_DB``,
       and their activity files
   * - ``power-ratio``
     - ``build/power/NAME/power_ratio.json``, a power report by instance for
       each load, and the flops clocked on nearly every edge
   * - ``power-tables``
     - the tables in ``doc/generated`` from the last ``power-ratio`` and
       ``ir-loads``, for the run named by ``POWER_RUN``
   * - ``ir-loads``
     - static drop on the routed database at the three loads and for each
       BIST group, in ``build/power/ir_routed``
   * - ``ir-grid``
     - static drop on the floorplan grid for sign-off's inputs and each BIST
       group

Sign-off's outputs are read from ``$(SIGNOFF_OUT)/llc_bank`` (``activity``,
``parasitics`` and ``power``), so a run of the ``power`` check must come
first.

Limitations
-----------

- Activity comes from simulations without cell delays, so glitch power is
  not counted.
- The macro figures rest on the fakeram and fakeregfile views and on the
  specification's rated power, and are estimates.
- The whole-run windows include reset, initialization and warm-up. Over the
  load phases alone (from the first accepted request to 40 quiet cycles after
  the last transfer, and for idle from 200 quiet cycles to the next transfer)
  the same annotation gave 20.813 mW at full load, 49.73% at a quarter of the
  rate and 4.65% at idle in run power_1 (on full_2); not measured on full_10.
- A BIST group's standard-cell power is the average over the whole March C-
  pass, not that of the group's own stretch.
