eco_1: the ECO script on the routed database of full_1
======================================================

``flow/eco.tcl`` was run on the routed database of run full_1 through the
flow's ``run`` target, with six threads (eight for detailed routing), to add
the missing port buffers and mend slew, hold and part of setup. It is not a
stage of ``make``: its detailed routing was stopped in both attempts, so there
is no routed result and no figure after extraction.

Why the first trial disagreed with sign-off
-------------------------------------------

The first trial, on the same database, reported 11 setup and 3,907 hold endpoints where
sign-off saw 2,635 and 219. No parasitics had been annotated: all 52,943
loaded nets were without them, and the same figures came back from a session
with no parasitics read. Two more faults would each have moved the figures on
their own. With the SDC sourced before the parasitics, the port budgets count
from a mean arrival taken without wires, which gave -99.6 ps and 662 hold
endpoints at SS and -70.5 ps and 1,819 at FF. One ``read_spef`` without
``-corner`` gave 153 and 266 hold endpoints. The script now extracts with the
platform's rules (or reads given files), reads the file for each corner, and
sources the constraints afterwards. Its own SPEF is byte for byte sign-off's,
apart from the date.

Repair figures
--------------

Worst slack and failing endpoints, in ps, from the script's own report after
each step. The last column times changed nets on estimated wires, so it is an
estimate, and the step from -221 to -84 ps after ``repair_design`` alone may
be optimistic for that reason.

.. list-table::
   :header-rows: 1

   * - check
     - sign-off, func mode
     - ECO session, before
     - after repair, not routed
   * - setup, SS
     - -221.4, 2,635
     - -221.4, 2,633
     - -69.5, 184
   * - hold, SS
     - -62.1, 184
     - -61.7, 182
     - 0.0, 0
   * - hold, FF
     - -41.4, 219
     - -40.9, 213
     - -1.5, 1
   * - slew over 320 ps, SS
     - 75 pins, worst 777
     - 75 pins
     - 0 (34 nets mended)

The edits were two port buffers (``scan_in[6]`` and ``scan_in[7]``), 52
buffers from ``repair_design``, 1,176 hold buffers, 5 setup buffers and 36
copies, 548 cells upsized and 893 Vt swaps: 1,271 cells more, 1,821 nets to
route again.

Routing
-------

The first attempt kept the guides of every net, and the router laid tracks for
wired nets too: 859,781 violations at 30% of its first pass, at 34.7 GB, when
it was stopped. The script now clears the guides of nets that keep their
wires, which took the guides from 614,472 to 44,414. The second attempt had 0
violations at 20% of its first pass after 18 minutes (pin access took 12
minutes), at 31.4 GB, and was stopped to free memory for the detailed routing
of run full_2. At that pace the first pass would take about 80 minutes.

Open
----

* Detailed routing of the ECO has not finished, so the guide clearing is
  judged from the guide and violation counts only.
* One hold endpoint at FF is left at -1.5 ps (RSZ-0064); the fix with
  ``insert_buffer -load_pins`` and a delay cell is not written.
* The bare-port test matches buffers by name and does not accept inverters.
* The script sources the flow SDC by a path relative to the project's root.
