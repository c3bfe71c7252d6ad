cts_3: clock tree of the frozen RTL, and two builder variants
=============================================================

The RTL of commit a9b45c9 was synthesized, placed and given the flow's clock tree
with the settings of commit 2ec0b9c (hold margin 6 ps). After the tree, setup and
hold repair at both corners, with propagated clocks and estimated wires::

   [INFO RSZ-0094] Found 1656 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3463 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7904 hold buffers.
   tns max -51581.29
   wns max -153.43
   worst slack min -3.00

``scripts/design_figures.tcl`` on the database after the tree: 50,383 placed
cells, 59.3% utilization, 7.9% SLVT, 99.0% of 12,450 flops behind clock gates.
Global routing (layer adjustments of 0.5 on M2, 0.4 on M3 and 0.2 above) ended
with no overflow and 938,780 um of wire.

Lowering the hold margin from 15 to 6 ps halved the endpoints that missed hold
(7,897 in cts_2) but not the buffers (7,875 in cts_2): the misses are deep, not
marginal.

Where the hold buffers went
---------------------------

The loads of the 7,904 hold buffers, read from the database after the tree:
1,666 are flops of the fill skid (``u_core.u_intake``), 539 of the response
queue, 305 macro pins and 1,747 other gates and buffers. By pin, 1,535 drive a
scan flop's D and 775 its SI.

The cause is the clock tree. Its latency balancing put chains of up to 13
``delaybuf`` cells (about 23 ps each at the slow corner) ahead of the clock
gates, and the registers' clock arrival at the slow corner spreads from 512 to
707 ps around a mean of 618 ps. The port budgets count from the mean arrival, so
a port register that is clocked 80 to 90 ps after it needs that much more delay
on its input for hold: the fill skid entries' arrivals reach 707 ps, and the
global route report's worst hold path is ``fill_data[15]`` into
``g_fill_entry[1].data_q[15]`` at -40.9 ps, with 13 delay cells ahead of that
entry's clock gate.

Builder variants
----------------

``scripts/cts_variants.tcl`` builds the tree on the placed database with the
flow's hook and the builder's options plus one change, without repair, and reads
the clock arrival and slack (one thread each, estimated wires):

.. list-table::
   :header-rows: 1

   * - builder options
     - clock buffers
     - mean arrival SS (ps)
     - arrival spread SS (ps)
     - setup WNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold endpoints
   * - the flow's
     - 1,736
     - 618
     - 512 to 707
     - -272.4
     - 1,302
     - -146.6
     - 2,848
   * - ``-delay_buffer_derate 0``
     - 1,736
     - 618
     - 512 to 707
     - -272.4
     - 1,302
     - -146.6
     - 2,848
   * - ``-balance_levels``
     - 1,736
     - 618
     - 512 to 707
     - -272.4
     - 1,302
     - -146.6
     - 2,848
   * - ``-sink_clustering_size 40 -sink_clustering_max_diameter 80``
     - 881
     - 567
     - 481 to 672
     - -237.3
     - 1,133
     - -153.4
     - 2,674

Neither the delay-buffer derate nor level balancing changed the tree: the
delay chains come from the builder's balancing of the gated nets against each
other, which neither option controls. Larger sink clusters halve the clock
buffers and take 50 ps off the insertion delay, but leave the spread at about
190 ps. None of the variants was adopted for this pass; the next step is a
tree whose gated branches are balanced by script, with the delay chains taken
out, judged by the spread at the port registers and the hold buffer count.
