power_1: power at three loads against sign-off, and static drop per load and BIST group
=======================================================================================

The final database of run full_2 (RTL of a9b45c9, flow of 643fbe5) was
analysed again for power and static drop, with sign-off's own outputs of that
run: its workload activity, its TT extraction and its power report. Nothing
in the layout changed.

Why the power-ratio script read high
------------------------------------

``make power-ratio`` read 20.406 mW of standard-cell power at full load on
full_2 (19.7 mW on full_1), against 18.279 mW for the standard cells in
sign-off's power report of the same workload. Each cause was taken out in turn
with the new script and, for the old annotation, with the previous script
(commit da77e84) on the same database:

.. list-table::
   :header-rows: 1
   :widths: 52 24 12 12

   * - analysis
     - window
     - cells (mW)
     - against sign-off
   * - previous script, ``read_vcd``, parasitics estimated from placement
     - 1,022 to 4,629 ns
     - 20.406
     - +11.6%
   * - previous script, sign-off's TT extraction
     - 1,022 to 4,629 ns
     - 20.812
     - +13.9%
   * - new script, every pin annotated from the project's trace
     - 1,022 to 4,629 ns
     - 20.813
     - +13.9%
   * - new script, the project's trace
     - whole run, 0 to 4,724.3 ns
     - 17.974
     - -1.7%
   * - new script, sign-off's own activity
     - whole run
     - 18.098
     - -1.0%
   * - sign-off's power report
     - whole run
     - 18.279
     -

The window was the cause. Sign-off counts its workload run whole, from time
zero, so reset, the 128-cycle initialization and the 256 warm-up fills
(about 1,000 of the 4,725 cycles) are averaged in, while the script counted
only from the first accepted request. The estimated parasitics read 2% low,
which hid part of the gap. The 4,226 cell and macro outputs that ``read_vcd``
left unannotated (1,794 of them standard cells on the macro outputs, 0.77 mW in
the new annotation) made no difference to the total: the old and the new
annotation of the same run and window agree within 0.01%.

Fix
---

``scripts/power_ratio.tcl`` now annotates every pin and port with its own
toggle density and duty, as sign-off does, and takes the full-load activity
from sign-off's ``activity/activity.tcl``. The quarter-rate and idle runs keep
the project's traces, now written whole (``+trace_start=reset
+trace_stop=end``) and counted by the new ``scripts/pin_activity.py`` with
sign-off's rules. The bench's BIST run is traced too, and counted over its
first March C- pass (3,262.2 to 13,505.2 ns, while ``bist_active`` is set),
for the standard-cell power of the BIST groups. Parasitics are sign-off's ``parasitics/TT.spef``. The
script also splits the clock network by the gate that feeds it and writes a
power report by instance for each load, which ``scripts/ir_grid.tcl`` reads.

The remaining 1.0% between the script and sign-off's report, with identical
activity, lies in the SRAMs' output switching (0.28 mW over the twelve SRAMs)
and in the gates on the macro outputs and clock pins (XNOR2 0.08 mW, scan
flops 0.04 mW, AO22 0.03 mW, found by comparing the two reports by instance).
Sign-off's session reads its own copy of the macro Liberty with combinational
clock-to-output arcs, and port loads and drivers without the clocks. The
further 0.7% between the two simulations, on 7,949 of 186,488 pins (mostly the
request skid's write-data path), was not traced.

Power at three loads
--------------------

``make power-ratio`` (TT, final database of full_2)::

   workload: 184170 of 184170 pins annotated (100.00%), sign-off's workload run, whole run
     standard cells 18.098 mW (by class 18.096), macros 42.666 mW from Liberty, 37.578 mW rated at their rates
   quarter: 184170 of 184170 pins annotated (100.00%), build/activity/final_db/quarter.vcd from 0.000 to 3724.300 ns
     standard cells 10.103 mW (by class 10.103), macros 43.067 mW from Liberty, 12.211 mW rated at their rates
       clock network ahead of the root gate                       156 cells     0.790 mW
       clock network between the root gate and the group gates   1069 cells     3.240 mW
       clock network below a group gate                          2220 cells     0.572 mW
   idle: 184170 of 184170 pins annotated (100.00%), build/activity/final_db/idle.vcd from 0.000 to 4004.300 ns
     standard cells 1.569 mW (by class 1.568), macros 4.514 mW from Liberty, 0.857 mW rated at their rates
   idle/full      8.67%  limit 15%  pass
   quarter/full  55.82%  limit 40%  FAIL

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before (full_2, previous script)
     - after, whole runs
     - after, load phases
   * - full load, standard cells
     - 20.406 mW
     - 18.098 mW
     - 20.813 mW
   * - quarter rate / full
     - 49.96%
     - 55.82%
     - 49.73%
   * - idle / full
     - 4.75%
     - 8.67%
     - 4.65%

The load-phase column counts the same traces over the previous windows. The
whole runs raise both ratios, since reset, initialization and warm-up weigh
more in the shorter runs, and the quarter rate misses its limit either way.

The clock network between the root gate and the group gates (trunk, 723
balancing buffers, delay buffers) draws 3.23 mW at full load and 3.24 mW at a
quarter of the rate, and the branch ahead of the root gate 0.79 mW at every
load. These 4.03 mW are 40% of the quarter-rate figure. The registers, logic
and hold buffers fall to 44% and the branches below the group gates to 39%.
The constant 4.03 mW alone is 22% of the full-load figure, more than half of
the 40% allowed.

Static drop
-----------

``make ir-loads`` on the routed database, one 16 um pad per bump::

   signoff   VDD  macros  60.45 mW  cells  18.28 mW  worst drop  13.80 mV   1.97% of 0.7 V  limit 2.4%  pass
   signoff   VSS  macros  60.45 mW  cells  18.28 mW  worst drop  13.20 mV   1.89% of 0.7 V  limit 2.4%  pass
   workload  VDD  macros  37.58 mW  cells  18.10 mW  worst drop   9.56 mV   1.37% of 0.7 V  limit 2.4%  pass
   workload  VSS  macros  37.58 mW  cells  18.10 mW  worst drop   9.67 mV   1.38% of 0.7 V  limit 2.4%  pass
   bist1     VDD  macros  32.00 mW  cells  12.67 mW  worst drop   9.03 mV   1.29% of 0.7 V  limit 2.4%  pass
   bist1     VSS  macros  32.00 mW  cells  12.67 mW  worst drop   8.95 mV   1.28% of 0.7 V  limit 2.4%  pass

With sign-off's inputs the flow's analysis reads 1.97% on VDD and 1.89% on
VSS, against 1.97% and 1.95% in sign-off's ``ir`` check of full_2. Sign-off's
``macro_mw`` gives every copy of a macro the figure of its busiest copy and
counts the counter file at its Liberty power, so it puts 60.45 mW on the
macros where the rated power at each copy's measured rate is 37.58 mW.
The worst BIST group, group 1 (bank 1, tag 1 and the counter file at one
access a cycle), reads 1.29% on the routed database with the standard-cell
power of the traced BIST pass (12.67 mW, of which 8.06 mW in logic and 4.27
mW in the clock network). A first routed run with the full-load cell power in its
place (18.10 mW) read 1.35%. On the floorplan grid, with the full-load cell
power spread evenly over the taps, the same group read 1.17%, and the previous
floorplan figure was 1.44%, with the counter file at its Liberty power. In the
traced BIST pass each data macro is accessed in 25% of the cycles and each
group runs alone, as the specification plans.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - VDD
     - VSS
   * - full load, sign-off's ``ir`` (full_2)
     - 1.97%
     - 1.95%
   * - full load, measured rates
     - 1.37%
     - 1.38%
   * - quarter rate
     - 1.00%
     - 1.01%
   * - idle
     - 0.31%
     - 0.25%
   * - worst BIST group, floorplan grid (before, group 1)
     - 1.44%
     - 1.26%
   * - worst BIST group, floorplan grid, full-load cells (group 1)
     - 1.17%
     - 1.00%
   * - worst BIST group, routed, full-load cells (group 1)
     - 1.35%
     - 1.20%
   * - worst BIST group, routed, BIST cells (group 1)
     - 1.29%
     - 1.28%

Failed or unchecked
-------------------

- The quarter-rate ratio fails (55.82% against 40%).
- Sign-off's ``ir`` check was not run for the quarter-rate and idle loads. The
  flow's analysis stands in for it, and agrees with sign-off within 3% at full
  load.
- A first run of ``make ir-grid`` with ``FLOW_WORK`` set to full_2's folder
  started the flow's floorplan stage there, since the target named the
  floorplan database as a prerequisite. It was stopped before it wrote a
  database. The target now tests for the database instead.
- A BIST group carries the standard-cell power averaged over the whole March
  C- pass, not that of its own stretch.
- The 0.7% between the two simulations was not traced further.
