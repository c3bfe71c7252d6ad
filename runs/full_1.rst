full_1: first pass to GDS and a whole sign-off run
==================================================

The RTL of commit a9b45c9 went through the whole flow on one machine: synthesis,
floorplan, scan, placement and the clock tree with the settings of commit
2ec0b9c (run cts_3), detailed routing at 14 threads (commit 726b03d), the final
report with the M8 and M9 resistance of commit c22c056, and GDS. The signoff
command then ran every check on ``build/flow/final.odb`` and
``build/flow/final.gds`` with ``--record``.

Outline and cells
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 193.59 x 290.25 um (56,190 um2)
   * - die
     - 197.645 x 294.468 um (58,200 um2)
   * - cells of the synthesized netlist (sign-off ``size``)
     - 31,887
   * - placed cells after the tree and repair, without fillers
     - 50,383
   * - utilization of the core, cells, taps and macros
     - 59.3% (54% at the floorplan)
   * - SLVT share
     - 7.9%
   * - flops behind clock gates
     - 99.0% of 12,450
   * - hold buffers
     - 7,904

Detailed routing
----------------

Global routing, with 0.5 of M2 and 0.4 of M3 held back, ended with no overflow.
Detailed routing took 2 h 39 min at 14 threads and 34 GB, and finished clean::

   iteration             violations   time
   0                         17,815   33 min
   1                          2,133   44 min
   2                          1,270   21 min
   3                             52   13 min
   4                             14    5 min
   guides tiles                  14    3 min
   stubborn tiles                 0   30 min
   Total wire length = 827616 um.

Route_1, on the cts_2 database with 4,000 more cells and the stock layer
adjustments, had 21,741 violations after its first iteration.

The flow's own final report (OpenRCX parasitics, both corners in one session)
gave a setup WNS of -221.4 ps with 2,637 failing endpoints and 458 hold
endpoints, and a grid drop of 1.00% on VDD with every M9 strap as a source.

Clock tree
----------

``make clock-report`` on the final database with sign-off's extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean insertion delay of ``clk`` at the registers
     - 595.5 ps
     - 364.9 ps
   * - earliest and latest register
     - 492.9 to 686.1 ps
     - 298.5 to 427.9 ps
   * - port registers against the mean (4,385 registers)
     - -97.5 to +90.6 ps
     - -66.4 to +62.5 ps
   * - port registers more than 30 ps from the mean
     - 3,626
     - 1,088
   * - macro clock pins against the mean
     - -114.7 to +94.5 ps
     - -66.8 to +46.7 ps
   * - clock tree buffers, hold buffers
     - 1,736, 7,904
     -

The spread comes from the builder's latency balancing, described in run
cts_3. It sets both the hold misses at the ports and the hold buffer count.

ECO trial
---------

``flow/eco.tcl`` was run once on the routed database, with 6 threads, to add
the two missing port buffers and repair slew and hold. It extracted its own
parasitics once for both corners, saw 4,213 hold endpoints where sign-off saw
219, and inserted 10,425 hold buffers, so the run was stopped before its
detailed routing and its result was not used. The script now reads sign-off's
parasitics for each corner, and it is not yet a stage of ``make``.

Sign-off
--------

``signoff run signoff/llc_bank.toml --out build/signoff/llc_bank -j 8 --record``
took 69 minutes and ended::

   SIGNOFF FAIL llc_bank (not signed off): 24 passed; failed: ir, clocks,
   electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass; lines 99.4%, branches 98.6%, mutants 26 of 30 and 16 of 20
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass; gatesim 24 of 24 on the synthesized and final netlists
   * - placement, macros, grid, routing, drc, lvs, parasitics, corners
     - pass; the deck ran on 120 of 600 windows, as sign-off draws them
   * - power
     - pass; 116.4 mW on the workload at TT, macros included
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - open; setup -221.4 ps at SS (2,068 of 27,538 endpoints), output
       setup -68.5 ps, hold -62.1 ps at SS and -41.4 ps at FF
   * - electrical
     - fail; 75 pins over the 320 ps slew limit at SS, worst 777 ps at the
       victim slot clock-gate enables; ``scan_in[6]`` and ``scan_in[7]``
       without a port buffer
   * - clocks
     - fail; port registers up to 97.6 ps from the mean at SS against 50 ps
       (1,751 of 4,403 over); 6 register clock pins at 199 ps of slew at TT
       against 60 ps
   * - ir
     - fail; 2.90% on VDD and 3.07% on VSS at the recency register file,
       against 2.4%

The worst paths by class, at SS in mode ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - path
     - slack (ps)
   * - setup, register to register
     - ``u_core.u_lookup.read_select[3]`` into
       ``u_core.u_response_queue.g_slot[0].data_q[465]``
     - -221.4
   * - setup, register to output
     - ``u_core.u_victim_buffer.head_q`` to ``vict_error``
     - -68.5
   * - hold, input to register
     - ``fill_data[3]`` into ``u_core.u_intake.g_fill_entry[1].data_q[3]``
     - -62.1

The run wrote ``runs/signoff.csv``, against which later runs are compared.

Project scripts on the same build
---------------------------------

``make scan-shift`` on ``final.v``: 16 chains, 944 shifts, pass.
``make power-ratio`` on the final netlist (TT): idle 3.76% and quarter rate
44.05% of full load, so the quarter-rate bar of 40% is missed; repair and hold
buffers take 3.6 of the 8.7 mW at a quarter of the rate and 8.9 of 19.7 mW at
full load. ``scripts/design_figures.tcl``: 50,383 cells, 59.3% utilization,
7.9% SLVT, 99.0% of flops gated. ``make clock-report`` as above.

Not run
-------

``make signoff`` was not run as one command from a clean checkout; its steps
ran one by one on this build. The flow's thread count for detailed routing
changed from 8 to 14 while the run waited at global routing, so this run's
routing used 14 threads, as ``flow/flow.mk`` now fixes.

``make views`` then wrote the hand-off views from the final database, the
Liberty of each corner in a session of its own with sign-off's parasitics.
``make macro-power`` on the RTL found no macro enabled in 3,257 idle cycles,
and ``make ir-grid`` on this floorplan read 1.86% on VDD and 1.95% on VSS at
the workload, with 5 mW of standard cells assumed, and at most 1.27% for a
BIST group.
