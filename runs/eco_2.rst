eco_2: the ECO as a stage of make, on the routed database of full_2
====================================================================

The ECO is now the ``eco`` stage of ``make``, between ``route`` and ``final``.
It runs two OpenROAD sessions at four threads (``ECO_CORES``). The first
(``flow/eco.tcl``) reads ``build/flow/route.odb``, extracts it, reads the
SPEF for each corner, sources the constraints, repairs slew, hold and setup,
legalizes the new and resized cells, and strips the wires of every net whose
pins changed. The second (``flow/eco_route.tcl``) routes those nets, puts the
fillers back, extracts again and reports. Each step writes its time, the
session's peak memory and the slack to ``5_eco.rpt``, which the stage copies
to ``build/flow/eco.rpt``. The stage reruns when the hash of its scripts, the
constraints, the route stage or its lines of ``config.mk`` changes. The
``final`` and ``gds`` stages run in flow variant ``eco``. The stage's
database and SDC are copied there as ``5_route.odb`` and ``5_route.sdc``,
from which the flow's ``do-finish`` starts, and the base variant keeps the
route stage's results.

The stage was run on the routed database of run full_2 (RTL of a9b45c9, flow
of 643fbe5). It has not produced a routed result: every routing attempt was
stopped in the router's first pass, for time or for memory. There is no
figure after routing, no DRC count after the reroute, and no run of
``final``, ``gds`` or sign-off on an ECO result.

Repair
------

The repair session of commit 038b6cf took 10.5 minutes and peaked at
3.1 GB. Its figures, in ps, with the changed nets timed on global-route
estimates after the first column:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off, full_2
     - ECO session, before
     - after slew repair
     - after hold repair
     - after setup repair
   * - setup, SS
     - -167.7, 145 (func)
     - -167.1, 258
     - -167.1, 242
     - -167.1, 237
     - -167.2, 21
   * - setup, FF
     - +0.5
     - -0.4, 1
     - 0.0, 0
     - 0.0, 0
     - 0.0, 0
   * - hold, SS
     - -24.4, 180
     - -24.4, 180
     - -24.4, 184
     - 0.0, 0
     - 0.0, 0
   * - hold, FF
     - -39.1, 1,672
     - -39.1, 1,672
     - -39.1, 1,686
     - 0.0, 0
     - 0.0, 0
   * - slew over 320 ps
     - 45 pins, worst 655
     - 45 pins
     - 6 pins
     - 6 pins
     - 4 pins

The session times both modes at once, since the flow's SDC leaves
``scan_en`` and ``test_mode`` free, so its setup count at SS also holds the
shift and capture paths. Its hold figures and slew count equal sign-off's.
The worst setup path, from ``fill_valid`` into a copied fill-entry clock
gate, is not mended, since the setup pass found no move for it::

   [INFO RSZ-0038] Inserted 23 buffers in 25 nets.
   [INFO RSZ-0046] Found 2312 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4277 hold buffers.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _45975_/Y
   [WARNING RSZ-0062] Unable to repair all setup violations.
   cells: 4325 added, 0 removed, 17 resized, 126 swapped to another vt
   nets to route: 4325 new, 3976 changed that lose their wires

The hold pass works to the 6 ps of ``HOLD_SLACK_MARGIN``, so it treated
2,312 endpoints where sign-off lists 1,672 misses.

Slew
----

``repair_design`` left 12 of the 45 pins. Two are the ``D`` pins of
``u_core.u_intake.g_fill_entry[0..1].id_q[3]``, whose net runs 178 um from a
``BUFx16f`` with 33.8 fF of wire and reaches 409 ps. The tool judges a routed
net by its own layer estimate and left that net alone. The others were
drivers of nets that it had just buffered, and the output buffer of
``scan_out[4]`` (324 ps). The script now puts a ``BUFx4f`` halfway between
the driver and the loads of each net still over the limit and runs
``repair_design`` again. That took the count from 12 to 6, with the
``id_q[3]`` and ``scan_out[4]`` nets mended, and the later passes left 4.
In a trial session the six left were three drivers of split nets and the
inputs of their new buffers, still timed on the old wire's parasitics, since
a split net gets no estimate until it is routed. The four left at the end
were not listed. All these figures rest on estimated wires.

Routing
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - nets kept as wired
     - pin access
     - first pass when stopped
     - memory when stopped
   * - 1, route session without held nets
     - ordinary routed nets
     - 29 min
     - under 10% after 18 min
     - 10.1 GB, rising 0.4 GB a minute
   * - 2, held as special nets
     - 48,076 special nets
     - 16 min
     - 10% after 3 min 52 s, 0 violations
     - 13.0 GB, rising 1.2 GB a minute
   * - 3, as 2 with ``MALLOC_ARENA_MAX=2``
     - 48,076 special nets
     - stopped at 10,000 of 29,942 groups after 20 min
     - not reached
     - 2.0 GB
   * - 4, ``make eco`` at 038b6cf
     - 48,074 special nets
     - 13 min
     - 10% after 2 min 46 s, 0 violations, stopped 3 min later
     - 15.5 GB, rising 2 GB a minute

In its first pass the router runs every tile of the die, whatever its
guides, and loads and checks all wires there. With the unchanged nets left as
ordinary routed nets (attempt 1, as in run eco_1), that pass cost about as
much as the first pass of a full route, which took 44 minutes at 14 threads
in full_2, and no ``DRT-1231`` had been reported when it was stopped. The
route session therefore holds the nets that keep their wires as special nets.
Their wires are copied as special wires and the ordinary wires are detached.
After routing, the special wires are removed and the ordinary wires are
attached again. The router then takes the old wiring as fixed shapes, and the first
pass ran at least four times faster. Its memory still grew with the area
covered, as the full route's did in full_2 (12,931 MB at 10% and 21,345 MB
at 20%, at 14 threads), so each attempt was stopped near the 16 GB that this
run was given. A watchdog stopped attempt 4 at 15.5 GB. Attempt 3 tried fewer
allocator arenas, and its pin access ran at about a third of the pace of
attempt 2 on the same shared machine, so it was stopped early. Memory
figures are in units of 2^30 bytes.

Finishing in variant eco
------------------------

Since no ECO result exists, the finishing steps were tried on full_2's
routed database in a scratch work folder. It was copied in as
``results/asap7/llc_bank/eco/5_route.odb`` with its SDC, as the ``final``
stage does, and ``do-finish`` and ``do-gds`` were run with
``FLOW_VARIANT=eco`` and four threads. They needed nothing else from earlier
stages. The final report took 11.6 minutes and 2.9 GB, the GDS under a
minute, and the report gave full_2's figures again::

   tns max -6442.42
   wns max -201.30
   max slew violation count 45
   setup violation count 164
   hold violation count 1676

Run times and memory
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - peak memory (GB)
   * - read, extraction, SPEF for two corners, constraints
     - 2.8
     - 1.9
   * - ``repair_design`` and slew buffers
     - 2.2
     - 2.8
   * - hold repair
     - 2.6
     - 2.8
   * - setup repair and hold again
     - 2.5
     - 2.9
   * - detailed placement of new and resized cells
     - 0.1
     - 3.0
   * - incremental global route, wires stripped
     - 0.2
     - 3.1
   * - route session, holding 48,074 nets
     - 0.3
     - 1.4
   * - pin access
     - 13.3
     - 2.1
   * - first pass, to 10% (then stopped at 15.5 GB)
     - 2.8
     - 9.3

Open
----

* No routed result exists, so the ECO is untested from detailed routing on:
  the release of the held nets, the DRC count, the fill and checks, the
  extraction after routing, and ``final``, ``gds`` and sign-off on the
  result. The finishing steps in variant ``eco`` were run only on full_2's
  database.
* The router's first pass would pass 16 GB at four threads on this die,
  held nets or not. The route stage's own run peaked at 35,074,912 kB at 14
  threads, so the stage may need a larger ``ECO_CORES`` and a machine of that
  size. At attempt 4's pace the first pass takes about 28 minutes at four
  threads, and about 8 at 14 if it scales with the thread count.
* The slew pass is judged on estimated wires only, and 4 pins were still
  over the limit on those estimates.
* The setup miss at the copied fill-entry gates (-167 ps) needs a change of
  the clock gating or of the input budget, not a resize.
