eco_3: the ECO stage on the routed cts_7h, finished and signed off
====================================================================

What ran
--------

``make eco`` with the files of commit fdbe040 on the routed database of run
full_3 (``route.odb`` of cts_7h), at 8 threads, partly beside another
sign-off run; then ``make final gds`` (files of 6a98852, the same flow
files) and a whole ``signoff run signoff/llc_bank.toml --out
build/signoff/llc_bank -j 8 --record`` (70 minutes, beside scratch ECO sessions
of 4 threads). ``runs/signoff.csv`` is recorded from this run.

.. image:: eco_3.png

The flow's picture of the finished database (``final_routing``).

The ECO stage's own report, in ps (flow extraction before and after; the
nets that it changed were estimated in between):

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold SS
     - hold FF
     - slew pins
   * - routed database
     - -39.7, 123
     - -21.6, 3
     - -20.9, 862
     - 51
   * - after repair (1,421 cells added)
     - 0
     - 0
     - 0
     - 8
   * - after the reroute of every net (110.8 min, 30.6 GB, 0 violations)
     - -54.1, 140
     - 0
     - -7.7, 1
     - 3

Sign-off: SIGNOFF OPEN, 25 checks passed; open: slack, clocks, electrical
(every miss is on a pending row). The ``sdc``, ``constrained`` and
``exceptions`` audits ended at 69.5 minutes, within ``patience = 2``.

.. list-table::
   :header-rows: 1

   * - figure
     - full_3 (no ECO)
     - eco_3
   * - setup, SS (func and bist)
     - -39.7 ps, 120 endpoints
     - -54.1 ps, 133 endpoints, -2,021 ps in all
   * - hold, SS / TT / FF
     - -20.4 (3) / -17.5 (7) / -20.6 (844)
     - +3.0 / -3.9 (1) / -7.7 (1)
   * - slew over 320 ps at SS
     - 51 pins, worst 461 ps
     - 3 pins, worst 339.3 ps (``_48380_/B``)
   * - port registers after the mean, SS / TT / FF (limit 50 ps)
     - +62.7 / +57.4 / +53.9
     - +59.5 (293 of 3,339 over) / +54.6 (71) / +51.4 (11)
   * - register clock-pin slew at TT (limit 60 ps)
     - 161.4 ps, 717 pins over
     - 169.4 ps, 733 pins over
   * - power (sign-off workload)
     - 80.73 mW
     - 80.91 mW
   * - IR drop
     - 1.97%
     - 1.98% (13.8 mV)
   * - placed cells, utilization (sign-off figures)
     - 55,394, 59.9%
     - 56,815, 60.1%
   * - wire length, vias
     - 916,884 um, 663,661
     - 916,533 um, 672,412

``scripts/design_figures.tcl`` on the finished database: 56,815 placed
cells, 60.1% utilization, 6.1% SLVT, 99.0% of 12,513 flops behind clock
gates.

Setup misses at SS by class (sign-off's endpoint list of mode func):

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints
   * - ``stage4_fill_index_q`` into the low data macros' ``wd_in``
     - -54.1
     - 87
   * - ``vict_ready`` into the victim buffer's ``out_data``
     - -46.1
     - 14
   * - ``a_valid_q`` of the victim buffer into the write-stage entry gates
     - -35.9
     - 2
   * - ``stage4_fill_index_q`` into the high data macros' ``wd_in``
     - -29.2
     - 22
   * - ``fill_valid`` into ``core_drained`` and ``root_enable``
     - -17.6, -14.1
     - 2
   * - victim header into a tag macro's ``ce_in``
     - -12.0
     - 1
   * - ``fill_data`` into the skid entries, ``fill_valid`` into two entry gates
     - -10.6, -1.4
     - 5

The one hold miss at TT and FF is a scan link inside a response-queue entry
(``g_entry[3].data_q[322]`` to ``data_q[315]/SI``).

Diagnosis
---------

* Setup came out worse than before the ECO (-54.1 against -39.7 ps). The
  worst path (flow report) runs from ``stage4_fill_index_q`` through a tree
  of repair buffers, among them a BUFx2 (``wire25778``) with 186 ps of
  output slew, and two hold buffers (``hold26537``, ``hold26538``) that the
  ECO's hold repair put on this setup-critical path. In a trial session
  after this run, the extraction read into the ECO session was found to
  leave every net that ``insert_buffer`` or the repair changes partially
  annotated or not at all (``report_parasitic_annotation``), so the repair
  judged them with pin loads only. Commit 47f39b9 estimates those nets.
* The ECO moved hold and slew nearly to closure (844 hold misses at FF to 1;
  51 slew pins to 3).
* ``clocks``: the ECO stage of fdbe040 delayed early port registers only;
  the late ones (the skid entries behind the copied port gates, +59.5 ps)
  stay, and the clock-pin slew is untouched by it.

Power at three loads
--------------------

``make power-ratio`` on this database (``ACTIVITY_DB`` and ``POWER_SIGNOFF``
set to copies of its final database and of this sign-off run's outputs,
two threads), with the parasitics of sign-off's TT extraction and the
activity of the bench's runs on the final netlist; standard-cell power in
mW, TT:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - clock ahead of the root gate
     - clock between the root gate and the group gates
     - clock below a group gate
     - ratio to full load
   * - full (sign-off's workload)
     - 20.290
     - 1.667
     - 2.667
     - 1.823
     -
   * - quarter of the request rate
     - 9.972
     - 1.573
     - 2.669
     - 0.542
     - 49.15% (limit 40%, over)
   * - idle
     - 2.355
     - 1.524
     - 0.184
     - 0.172
     - 11.61% (limit 15%)

At a quarter of the request rate the root gate stays open, so the 488
clock cells between it and the group gates draw the same 2.67 mW as at
full load; with the 398 cells ahead of the root gate (1.57 mW at every
load) they are 42% of the quarter-rate figure. full_2 read 55.82% by the
same script. ``make ir-loads`` did not run on this database.
