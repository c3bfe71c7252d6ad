route_2: detailed routing of cts_7g
===================================

``make route`` on the global route of run cts_7g (RTL of 89575b4, flow of
06e294d; setup -31.2 ps, TNS -847 ps and first hold path -20.8 ps at global
routing, 58,075 placed cells), at 14 threads (``ROUTE_CORES``) with nothing
else on the machine but the one-thread global route of cts_7h. It finished
clean (0 violations) after 5 h 25 min 54 s in all (detailed routing 5 h 15
min 23 s, peak 36.5 GB), and wrote ``build/flow/route.odb``. The ECO stage
and a sign-off run did not fit in the time left; the flow's finishing steps
ran on the routed database (below).

Passes
------

From the router's log (``DRT-0199`` and ``DRT-0267`` lines):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - time
     - full_2, for comparison
   * - pin access
     - 
     - 8 min 18 s
     - 
   * - 0
     - 26,635
     - 54 min 13 s
     - 19,785 in 44 min
   * - 1
     - 4,060
     - 1 h 39 min 17 s
     - 2,121 in 61 min
   * - 2
     - 2,832
     - 58 min 26 s
     - 1,343 in 32 min
   * - 3
     - 326
     - 36 min 34 s
     - 65 in 16 min
   * - 4
     - 46
     - 9 min 10 s
     - 
   * - 5, guides tiles
     - 25
     - 7 min 18 s
     - 5 in 2 min
   * - 6, guides tiles
     - 25
     - 7 min 11 s
     - 
   * - 7, stubborn tiles
     - 4
     - 37 min 45 s
     - 0 in 4 min
   * - 8, guides tiles
     - 1 (a short on M3)
     - 27 s
     - 
   * - 9, stubborn tiles
     - 0
     - 4 min 53 s
     - 

The router's peak was 35,607 MB, as in full_2. Wire length at the end was
926,644 um with 693,860 vias (full_2: 834,425 um). ``check_antennas`` found
no violation. The last 25 violations of the fifth and sixth passes were the same
count twice, all on M2 to M4: spacing, end-of-line and shorts, 9 of them on
M2 and 12 on M3 (the log lists them by layer and type only).

Reading
-------

Every pass took longer and left more violations than full_2's, on a
design with about 3,700 more placed cells, most of them the 9,675 hold
buffers of cts_7g, at the same outline. Of the first pass's 26,635
violations, 12,503 were on M2 and 6,914 on M3 (73%), as in route_1. The tree of cts_7h, which is
now the flow's, has 2,630 fewer hold buffers and 2,681 fewer placed cells
at global routing (runs/cts_7.rst), and is the next design to route.

Finishing steps
---------------

.. image:: route_2.png

The routed layout as the flow's final report draws it (its routing view,
``final_routing``).

The ECO stage was not run. The flow's finishing steps (``do-finish``, then
``do-gds``) ran on the routed database in variant ``eco`` of a scratch work
folder at eight threads, with the files of commit f1d5070, as ``make final``
does with the ECO's result. The final report (the flow's own extraction,
not sign-off) gave, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - at global routing (cts_7g)
     - routed, final report
   * - setup WNS / TNS
     - -31.2 / -847
     - -83.8 / -3,246, 216 endpoints
   * - worst setup path
     - 
     - ``u_core.u_lookup.stage4_fill_index_q`` into the write data of ``g_data[0].u_low_mem.u_ram``
   * - hold
     - -20.8 first path
     - -23.0 first path, ``scan_in[0]`` into ``g_fill_entry[1].data_q[6]``; 537 endpoints
   * - slew over 320 ps
     - 22 nets repaired
     - 124 pins, worst 575.2 ps at ``_58860_/B``
   * - standard-cell area, utilization
     - 
     - 52,011 um2 (167,414 instances with fill), 60%

Setup got worse by 52.6 ps from global to detailed routing, where the
sign-off command's closing notes (asap7, at 20,000 cells and more) report it
20 to 45 ps better on other designs: the
worst path is the class that cts_7e's global route showed before repair
(C3, the fill index fanning out to every data macro's write data through a
wide buffer), and the routed wires of that net are longer than the global
router's estimate. The hold figure includes shift paths, since the flow's
constraints leave ``scan_en`` free. These are the ECO stage's inputs: it
has not been run on them. ``do-gds`` then wrote the GDS in about a minute;
no sign-off check had read it when this record was written.

Sign-off timing checks
----------------------

``signoff run signoff/llc_bank.toml --only parasitics,slack,electrical -j 8``
ran on that final database (files of f1d5070) in about 10 minutes and ended
``SIGNOFF PARTIAL``: ``parasitics`` passed; ``slack`` and ``electrical``
open (their rows in ``signoff/pending``). No other check was run.

.. list-table::
   :header-rows: 1

   * - item
     - full_2
     - route_2 without ECO
   * - setup, func, SS
     - -167.7 ps, 145 endpoints
     - -83.8 ps, 241 of 27,839 endpoints, 3.918 ns in all; ``stage4_fill_index_q`` to ``g_data[0].u_low_mem.u_ram/wd_in[162]``
   * - hold, func, SS
     - -24.4 ps, 180 endpoints
     - -9.1 ps, 6 endpoints; ``scan_in[0]`` to ``g_fill_entry[1].data_q[6]/SI``
   * - hold, func, TT
     - 
     - -7.3 ps, 2 endpoints; ``vict_ready`` to ``u_victim_buffer.out_data[89]``
   * - hold, func, FF
     - -39.1 ps, 1,672 endpoints
     - -13.7 ps, 175 endpoints, 0.498 ns in all; ``g_req_entry[1].wdata_q[376]`` to ``u_write_stage.g_entry[1].data_q[376]``
   * - slew over 320 ps
     - 45 pins at SS, worst 655 ps
     - 124 pins at SS, 40 at TT, 42 at FF; worst 575.2 ps at ``_58860_/B``

The shift and bist modes give the same worst figures. The check notes that
paths touching the macros are estimates, since their timing views are
typical only.
