full_10: the layout of ddb4d99 and its sign-off
===============================================

.. image:: full_10.png

The flow's ``final_all`` image of the final database after the patch stage
(``make signoff`` of 64c6f4a on this run's build).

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

The patch stage and sign-off
----------------------------

``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of main, with
``build/`` the build of this run, whose stage hashes through the ECO stage
matched: only the patch stage and what follows ran. Commits after ddb4d99 up
to 63832fc change documents and run records only. A first attempt at 63832fc,
from 10:44 UTC on 2026-12-24, stopped in the patch stage's detailed routing
at 40% of its first pass with ``[ERROR DRT-1231] Pin
u_core.u_response_queue.g_ring.g_entry\[0\].header_q\[5\]$_DFF_P_/SE does
not have access point``, a register near no changed cell: a routing that
keeps the other wires computes pin access only for the pins of nets without
wires. Commit 64c6f4a runs the routing again with the nets of such pins
stripped (they keep their guides), at most four times. ``make signoff`` of
64c6f4a then ran from 11:06 to 13:04 UTC, with nothing heavy beside it.

Patch stage (``flow/patch.tcl``, the ECO stage's extraction, then estimated
wires for the nets that it changes), from its report::

    eco: before: slow setup -37.9 ps 27, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold -4.0 ps 6, slew 9 pins
    eco: before: port registers from -39.0 to +44.9 ps of the mean, 0 beyond 45 ps (worst by 0.0)
    eco: before: 3 register clock pins over 64 ps of slew at any corner (worst 121.0)
    eco: clock slew: 2 leaf buffers added
    eco: slew: 20 buffers; 0 of 0 changed nets estimated
    eco: hold: 13 buffers; endpoints left under 0 ps: 0
    eco: cells: 35 added, 0 removed
    patch: routing attempt 1 stopped on DRT-1231 at: u_core.u_response_queue.g_ring.g_entry\[0\].header_q\[5\]$_DFF_P_/SE
    eco: nets stripped for pin access: 1 net15265
    patch: routing attempt 2 stopped on DRT-1231 at: u_core.u_intake.g_fill_entry\[1\].data_q\[490\]$_DFF_P_/SE
    eco: nets stripped for pin access: 2 net15265 net15330
    eco: step detailed route: 18.1 min, peak 33.2 GB
    eco: routing violations: 0
    eco: after: slow setup -39.3 ps 32, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold 0.0 ps 0, slew 0 pins
    eco: after: port registers from -38.6 to +45.2 ps of the mean, 5 beyond 45 ps (worst by 0.2)
    eco: after: 0 register clock pins over 64 ps of slew at any corner (worst 0.0)

Both stopped attempts failed on scan enable pins (285 nets reach the 12,830
scan enable pins); each failed attempt took about 5 minutes before the stop.
The patch stage does not repair setup: the 27 misses that the ECO stage's
routing left stayed, and the stage's routing added five.

Sign-off (``signoff run --record`` inside ``make signoff``): ``SIGNOFF FAIL
llc_bank (not signed off): 26 passed; failed: clocks; open: slack``. ``clocks``
failed only on its pending row from patch_1, under which nothing failed any
more: port registers of ``clk`` within 45.2 ps of the mean at SS (39.6 TT,
35.0 FF; limit 50), register clock-pin slew 51.0 ps at TT (limit 60). The
row was removed and the other rows renewed in 6314e53, and ``signoff run``
(without ``--record``) was run again on the same build in the clone at
6314e53, from 13:36 to 14:07 UTC: ``SIGNOFF OPEN llc_bank (not signed off):
28 passed; open: slack``, with ``record`` comparing the figures that the
first run recorded. ``slack``, the same in both runs::

    fail setup/func/SS: -0.039231 ns (at least 0), vict_ready to u_core.u_victim_buffer.out_data[41]$_DFFE_PN_/D; 32 of 28130 endpoints miss, by 0.3505 ns in all

The same in mode ``bist``. 31 of the 32 are ``vict_ready`` into
``u_core.u_victim_buffer.out_data`` bits 16 to 70 (-39.2 to -0.04 ps), one
is ``u_core.u_lookup.g_write_slice[3].fill_index_q`` into
``g_data[1].u_low_mem.u_ram/wd_in[254]`` (-2.4 ps). On the worst path the
port's input budget ends at 1.250 ns, ``vict_ready`` passes an input buffer,
an OR2 and two buffers (``place14756``, 20 loads; ``place14749``, 82 loads,
52.3 fF) and then ``_61913_`` (OA211x2, SLVT), whose line reads 175.9 ps with
the wire from ``place14749`` included, against a required time of 1.580 ns.
Hold passes at every corner (+1.4 ps at FF,
``u_core.u_write_stage.g_entry[0].data_q[233]`` into
``g_data[2].u_low_mem.u_ram/wd_in[233]``); setup at TT +53.0 ps, at FF
+94.8 ps. Figures recorded in ``runs/signoff.csv``: setup -0.039231 ns, hold
+0.001371 ns, power 80.37 mW, 45,308 synthesized cells, 9,530 um2 of cells,
998,390 um of wire. Other items: IR drop 2.00% (14.0 mV), DRC 0, mutants 26
of 30 and 16 of 20, coverage 99.48% of lines and 98.6% of branches, 60,057
placed cells, utilisation 60.5%.

Project steps of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - step
     - status
     - figures
   * - reset-sim, RTL and final netlist
     - pass
     - 4 of 4 cases each
   * - macro-probe
     - pass
     - idle and bist
   * - bist-netlist
     - pass
     - 14 of 14 macros in 4 groups, 4 runs; the planted run (stuck cell in
       tag 0) reports tag 0
   * - scan-shift
     - pass
     - 16 chains, 958 shifts on clk and pclk, no wrong bit
   * - macro-power
     - pass
     - no macro enabled in 3,307 idle cycles
   * - ir-grid
     - pass
     - floorplan grid 1.93% VDD, 1.86% VSS with sign-off's inputs
   * - power-ratio
     - **fail**
     - idle 15.35% of full load (limit 15%), quarter rate 51.72% (limit 40%);
       standard cells 19.47 mW at full load, 10.07 quarter, 2.99 idle
   * - ir-loads
     - pass
     - sign-off inputs 2.00%, workload 1.47%, quarter 1.30%, idle 1.20%,
       BIST groups 1.49% at most
   * - clock-report
     - pass (a report, no limit)
     - SS: insertion 601.0 to 738.3 ps (mean 654.0), port registers -38.1 to
       +45.2 ps, register clock-pin slew 59.6 ps at most; 8,615 hold buffers,
       1,435 tree buffers
   * - design-figures
     - pass
     - 60,057 placed cells, 60.5% utilization, SLVT 6.5%, 98.1% of 12,658
       flops behind clock gates
   * - views
     - pass
     - written from the final database
   * - views-check
     - **fail**
     - SS: ``scan_out[0]`` 17.0 ps between the model and the block (tolerance
       5 ps); FF and TT not compared

At idle, the clock network ahead of the root gate drew 1.75 mW (1.40 in
release 1.0) and 145 flops were clocked on every edge (45 in release 1.0).
A script run by hand on the final database (not committed) traced each flop's
clock net through buffers to a clock gate or a port: of the 243 flops that
reach a clock port ungated (``clk``, ``pclk`` and ``tck`` together), the
largest groups on ``clk`` are
``u_core.u_issue.victim_held_line`` (the held victim lines, 72 flops; the
held copy kept 14 bits of sets before cfdf270) and
``u_core.u_intake.taken_before_line_q`` (36, new in ddb4d99), the rest single
control bits. At a quarter of the rate, the
clock cells between the root gate and the group gates drew 2.67 mW, as at
full load.
