ir_1: macro power counted twice, and a denser bump mesh
=======================================================

Run full_1 failed sign-off's static IR check with 2.90% on VDD and 3.07% on
VSS at ``u_recency_mem.u_regfile``, against 2.4%. This record traces the drop
and corrects the macro power given to the check. The layout is that of run
full_1 throughout.

Where the drop comes from
-------------------------

Sign-off's own analysis script for VDD (``ir/VDD.tcl`` of full_1) was rerun
in a separate folder, with one layer after another made ideal from the top
down. Of the 20.3 mV at the recency register file:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop (mV)
   * - M8 and M9 bump mesh
     - 11.4
   * - M7 and V7
     - 1.6
   * - M6 and V6
     - 2.0
   * - M5 and V5
     - 2.75
   * - M4 rails and V4 inside the macro
     - 2.5

With both register files unpowered the same node read 3.0 mV, so about
17 mV is their own current. The nearest VDD bump is 27 um from the file and
the nearest VSS bumps 32 and 40 um, which is why VSS is worse.

Macro power
-----------

The check's power report (``power/instances.tsv``) gives each macro its
liberty power, about 2.7 mW for an SRAM and 5.2 mW for a register file on the
workload, nearly the same for every copy whatever its access rate. The
``[power] macro_mw`` figure is added to that, and full_1 gave it the whole
rated power at the measured rate (7.354 mW for the recency file), so the
recency file drew 12.59 mW and the counter file 6.14 mW in the IR run. The
figure that the specification gives is the rated power at the measured rate,
so ``scripts/macro_rates.py`` now subtracts the liberty power of the busiest
copy of each cell, and leaves a cell with no entry where its liberty power
alone is already higher (the 64x64 counter file, 5.23 mW against 0.91 mW).
Sign-off refuses a ``macro_mw`` of zero, so that cell is left out of the table.

.. list-table::
   :header-rows: 1

   * - cell
     - rated power at the busiest copy's rate (mW)
     - liberty power (mW)
     - ``macro_mw`` in full_1
     - ``macro_mw`` now
   * - ``fakeram7_256x256``
     - 4.111
     - 2.70
     - 4.111
     - 1.409
   * - ``fakeram7_128x64``
     - 3.749
     - 2.72
     - 3.749
     - 1.030
   * - ``fakeregfile_128x64``
     - 7.354
     - 5.24
     - 7.354
     - 2.107
   * - ``fakeregfile_64x64``
     - 0.909
     - 5.23
     - 0.909
     - none

``scripts/ir_grid.tcl`` now takes the standard-cell and liberty power from
the same report and the added figures from ``build/activity/macro_power.json``,
solves at 0.7 V as sign-off does, and gives M8 and M9 sign-off's 0.401 ohm a
square. With the old macro figures it read 2.84% and 2.93% on full_1's
floorplan, against sign-off's 2.90% and 3.07%; with the corrected ones,
1.91% on VDD and 1.84% on VSS (``make ir-grid``).

Sign-off's ``ir`` check alone on full_1's database, with the corrected
figures (``signoff run signoff/llc_bank.toml --only ir``, 16 min)::

   drop/VDD  pass  1.9761 % (at most 2.4), 13.8 mV at u_count_mem.u_regfile (94.667, 238.08)
   drop/VSS  pass  1.952 % (at most 2.4), 13.7 mV at u_recency_mem.u_regfile (103.027, 240.72)

against 2.9021% and 3.07% in full_1. The row ``llc_bank:ir`` leaves
``signoff/pending``.

A denser mesh, not yet built
----------------------------

A grid change was tried on floorplans built in a separate folder, judged with
the calibrated grid-only run (old macro figures):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - full_1
     - 2.84%
     - 2.93%
   * - M8 and M9 straps 2.0 um wide
     - 2.57%
     - 2.67%
   * - four 1.5 um straps every 10 um on M8 and M9 (VDD, VDD, VSS, VSS)
     - 2.07%
     - 2.26%
   * - M5 at 1.35 um pitch over the two register files
     - 2.44%
     - 2.46%
   * - both
     - 1.67%
     - 1.79%

The four-strap mesh is the densest that the deck's width and spacing rules
allow, and keeps the old strap centres on their nets, so the bump source
points stay valid. It changes the floorplan and so every later stage, and was
not put into this pass; its DRC, LVS and routing effect are unchecked.
