full_9: the layout of cfdf270, stopped at the ECO stage
=======================================================

What ran
--------

``make synth floorplan place cts grt route eco patch final gds`` in a clean
clone of the RTL, constraints and flow of cfdf270 (the three mended faults),
with an empty ``build/``, from 04:52 UTC on 2026-12-24, with a CI run and
bench runs beside it for part of the time. It was stopped at 07:05 during the
ECO stage's clock step, because the ECO stage's first timing report showed a
setup miss that the RTL had to mend (cbd07c9). No sign-off ran on it.

Flow stages (elapsed, from the flow's logs): synthesis 1.2 min (45,083
cells), floorplan 1.3 min, global placement 6.9 min, resizing 3.0 min,
detailed placement 3.1 min, clock tree with the project's post-tree steps
18.1 min, global routing with repair 32.4 min (no overflow, 31.5% of the
routing resources used), detailed routing 49.5 min (35.6 GB peak,
0 violations, 1,007,319 um of wire). Design area after global routing
33,902 um2 (60% utilization), 56,901 cells.

The miss
--------

The ECO stage's first report, on the flow's extraction of the routed
database::

    eco: before: slow setup -241.7 ps 7, fast setup 0.0 ps 0, slow hold -1.5 ps 1, fast hold -16.6 ps 503, slew 79 pins
    eco: clock clk before: 4943 port registers from -81.3 to +68.5 ps of the mean

A timing session on the same database and extraction (func at SS) gave the
seven endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``u_core.u_lookup.stage1_stale_q`` (D)
     - -241.7
   * - ``g_data[0].u_low_mem.u_ram/wd_in[235]``, ``[238]``
     - -14.5, -11.0
   * - ``g_data[1].u_low_mem.u_ram/wd_in[235]``, ``[253]``
     - -10.6, -7.4
   * - ``g_data[0].u_low_mem.u_ram/wd_in[239]``
     - -1.6
   * - ``g_tag[3].u_tag_mem.u_ram/addr_in[4]``
     - -1.5

The worst path starts at the fill head pointer
(``u_core.u_intake.fill_head_index``, clock arrival 750.3 ps) in the south
band, passes the head mux, a 41.7 fF wire (237.7 ps into an XNOR of the
issue logic's compares), the compare's OR tree and a second 40.9 fF wire
(325.4 ps) to the stage-1 stale flop of the lookup in the north band
(clock arrival 631.5 ps). The compares of the fill head with the copy of the
victims sat between two long wires in the issue cycle.

The fix
-------

cbd07c9 registers the stale marks in each fill entry, beside the entries in
the south band, and the lookup reads the mark of its fill's entry at t+1,
beside the M hit of the tag compare; no compare remains on the issue path.
The data-macro write data and tag address misses are of the kind that the
ECO stage mends on earlier runs (full_8: -33.8 ps on 25 before it). The run
of cbd07c9 started at 07:06.

Not done: no layout picture was taken of this run's routed database, and no
sign-off, power or project step ran on it.

The run of cbd07c9
------------------

The same flow on cbd07c9 started at 07:06 and was stopped during global
routing at 07:52. A timing session on its clock-tree database (estimated
wires, func at SS) read the new paths: the stale bit into t+2 met with
474.3 ps to spare, but the fill entries' marks, which then compared
``fill_addr`` with four victim lines at acceptance, missed by 54.8 ps (flops
clocked 102 ps before the mean of ``clk``, against the port budget counted
from the mean), and the offer's mark by 17.8 ps. ddb4d99 leaves only the
offer's compare at the port; its run started at 07:53.
