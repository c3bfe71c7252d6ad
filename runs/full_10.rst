full_10: the layout of ddb4d99
==============================

What ran
--------

``make synth floorplan place cts grt route eco patch final gds`` in a clean
clone of the RTL, constraints and flow of ddb4d99 (the three mended faults,
with the fill's stale marks compared inside the fill entries), with an empty
``build/``, from 07:53 UTC on 2026-12-24, with CI and mutant runs beside it
for part of the time. The run was ended at 10:20 in the patch stage, after
the ECO stage had written its database, so no sign-off, power or project
step ran on it, and no layout picture was taken.

Flow stages (elapsed, from the flow's logs): synthesis 0.8 min (45,322
cells), floorplan 0.8 min, global placement 5.6 min, resizing 2.1 min,
detailed placement 2.1 min, clock tree with the project's post-tree steps
12.5 min, global routing with repair 18.5 min (no overflow, 31.1% of the
routing resources used; 57,472 cells, 33,962 um2, 60% utilization), detailed
routing 37.0 min (0 violations, 997,992 um of wire).

The ECO stage
-------------

``build/flow`` log of the ECO stage (flow's extraction of the routed
database, then estimated wires for the nets that it changes)::

    eco: before: slow setup -17.7 ps 20, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold -10.4 ps 73, slew 119 pins
    eco: clock clk before: 4945 port registers from -52.9 to +50.5 ps of the mean
    eco: clock clk after 12 chains, 31 buffers : 4945 port registers from -37.7 to +38.7 ps of the mean
    eco: setup repair, unrouted nets estimated: slow setup 0.0 ps 0, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold 0.0 ps 0, slew 0 pins
    eco: cells: 326 added, 0 removed, 6 resized, 12 swapped to another vt
    eco: step detailed route: 37.3 min, peak 33.6 GB
    eco: routing violations: 0
    eco: after: slow setup -41.0 ps 54, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold -4.0 ps 6, slew 9 pins
    eco: vt swaps: slow setup -37.9 ps 27, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold -4.0 ps 6, slew 9 pins

The patch stage's first report, on the ECO stage's database::

    eco: before: port registers from -39.0 to +44.9 ps of the mean, 0 beyond 45 ps (worst by 0.0)
    eco: before: 3 register clock pins over 64 ps of slew at any corner (worst 121.0)

Before the ECO stage the 20 setup misses at SS (a timing session on the
same database and extraction) were the fill head into the tag macros'
enables (``g_tag[0].u_tag_mem.u_ram/ce_in`` -17.7 ps, from
``u_core.u_intake.g_fill_entry[1].line_q[9]`` through the head mux and the
same-set compare of the issue logic), one data macro write-data bit
(-17.4 ps) and the victim buffer's output data (-15.1 ps and less). None
reaches a stale mark: the stage-2 stale bit and the fill entries' marks met
with 509.8 and 104.2 ps after the clock tree, and the offer's mark, the
only one that compares with ``fill_addr``, missed by 13.8 ps there on
estimated wires and is not among the misses after routing.

.. list-table::
   :header-rows: 1

   * - before the ECO stage, SS / FF
     - full_8 (RTL of 4654465)
     - full_9 (cfdf270)
     - full_10 (ddb4d99)
   * - setup
     - -33.8 ps on 25
     - -241.7 ps on 7
     - -17.7 ps on 20
   * - hold at FF
     - -15.4 ps on 52
     - -16.6 ps on 503
     - -10.4 ps on 73
   * - slew pins
     - 64
     - 79
     - 119
   * - port registers of ``clk`` from the mean
     - -47.5 to +85.1 ps
     - -81.3 to +68.5 ps
     - -52.9 to +50.5 ps

As in full_8, the ECO stage's own routing undoes much of its repair on
estimated wires (setup -41.0 ps on 54 after routing, -37.9 ps on 27 after
its Vt swaps); the endpoints after routing were not read.

Not done: the rest of the patch stage, sign-off and the project's steps. ``make signoff`` of ddb4d99 from a
clean checkout is the next run.
