cts_4: gate copies and a balanced tree
======================================

Run full_1 missed setup by 221 ps on a path whose launching register was
clocked 194 ps after the capturing one, and its port registers lay up to 98 ps
from the mean clock arrival. Both came from the clock tree. ``sign-off``'s
setup report of full_1 shows the launch clock of
``u_core.u_lookup.read_select[3]`` passing ten ``delaybuf`` cells that the
builder's latency balancing put ahead of the stage 3 gate::

   0.6823 ^ u_core.u_lookup.read_select[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   0.4876 ^ u_core.u_response_queue.g_slot[0].data_q[465]$_DFF_P_/CLK
  -0.2214   slack (VIOLATED)

Where the spread comes from
---------------------------

``scripts/clock_branches.tcl`` groups the registers by the clock gate above
them. On the tree of full_1 (``cts.odb``, wires estimated with M5's resistance
for the clock), the means of the gates ranged from 545 to 696 ps at SS. The
largest gates, each over 500 registers spread across the block, had subtrees
of four to six levels below them, and their registers spread over up to
100 ps (``g_ring.g_entry[5]``, 529 to 630 ps; ``g_fill_entry[0]``, 582 to
681 ps). With the platform's clock wire resistance the same subtrees spread
over 200 to 280 ps. So the builder's balancing of the gates against each
other was off by 150 ps, and the wide gates added their own spread on top.

Changes
-------

* ``flow/clock_tree.tcl``: a gate with more than 120 registers is copied
  before the tree, one copy for each compact group of about 96 registers
  (recursive halving of the group along its longer side), each copy at the
  centre of its group with the same enable and test pin. 83 copies were made.
* ``flow/clock_balance.tcl``, run first in ``flow/post_cts.tcl``: for every
  gate, the mean slow-corner arrival of its registers is measured, and a chain
  of ``BUFx2`` cells (about 18 ps each) is put ahead of the gate's clock pin up
  to the arrival that 90% of the gated registers reach. A macro's collar gate
  is set 50 ps earlier. In the flow, one pass put 723 buffers ahead of 156
  gates, and a second pass found nothing to add.
* ``flow/post_cts.tcl``: ``repair_design`` now runs after the tree, ahead of
  timing repair (it mended 28 slew violations with 90 buffers), and any input
  port left without a buffer gets one.

Builder variants
----------------

``scripts/cts_variants.tcl`` on the placed database of full_1, without repair,
two threads each, estimated wires (M5 for the clock):

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - mean arrival SS (ps)
     - arrival range SS (ps)
     - setup WNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold endpoints
   * - the flow's of full_1 (run cts_3)
     - 1,736
     - 618
     - 512 to 707
     - -272.4
     - 1,302
     - -146.6
     - 2,848
   * - ``-no_insertion_delay`` (no latency balancing)
     - 1,560
     - 524
     - 113 to 729
     - -518.0
     - 788
     - -295.2
     - 5,750
   * - the same, sink clusters of 40 and 80 um
     - 724
     - 507
     - 113 to 686
     - -506.8
     - 911
     - -295.2
     - 5,260
   * - gate copies
     - 1,676
     - 574
     - 499 to 681
     - -475.0
     - 1,211
     - -144.9
     - 3,427
   * - gate copies and balancing
     - 1,676 and 613
     - 656
     - 628 to 710 (10% to 90%: 646 to 665)
     - -530.4
     - 1,094
     - -89.5
     - 3,256
   * - gate copies and balancing, ``-no_insertion_delay``
     - 1,496 and 1,061
     - 784
     - 168 to 857
     - -756.5
     - 1,119
     - -624.6
     - 5,723

Without the builder's latency balancing the gated branches lie 600 ps apart,
far beyond what buffer chains should mend, so the builder keeps it and the
script corrects what it leaves. The worse setup WNS of the variants is the
unrepaired enable net of the copied fill-skid gates (a ``NOR2x1`` driving six
gate enables with 791 ps of slew), which ``repair_design`` mends in the flow.

Result in the flow
------------------

``make cts`` with these scripts (17 min 26 s, eight threads), against run
cts_3 on the same placed database:

.. list-table::
   :header-rows: 1

   * - figure
     - cts_3
     - cts_4
   * - placed cells
     - 50,383
     - 49,576
   * - hold endpoints before repair
     - 3,463
     - 3,979
   * - hold buffers
     - 7,904
     - 6,485
   * - setup WNS after repair (ps)
     - -153.4
     - -182.5
   * - setup TNS after repair (ps)
     - -51,581
     - -35,874
   * - gate means at SS (``clock_branches.tcl``, M5 wires)
     - 545 to 696
     - 619 to 701
   * - mean register arrival SS / FF (same)
     - 612 / 372
     - 672 / 401

``scripts/design_figures.tcl`` on the database after the tree: 59.3%
utilization, 7.2% SLVT, 99.0% of 12,450 flops behind gates.

The worst setup path after repair is ``fill_valid`` into the enables of the
copied fill-skid gates (-177 ps): the port's input delay leaves 450 ps, the
gate's clock pin is about 140 ps ahead of its registers, and the enable logic
sits about 100 um from the south edge. Before the copies, the same path was
-145 ps in run cts_2. ``scripts/clock_report.tcl`` reads the tree with the
platform's clock wire resistance (51 ohm/um against M5's 19), which puts the
registers at 623 to 801 ps, so the clock figures that count are sign-off's on
the extracted layout.

The hold endpoints went up and the buffers down. Most of the remaining hold
endpoints are scan links between registers of different gates, whose
non-common clock path of about 450 ps carries 5% derate on each side.

Found after the run
-------------------

The global route report of this tree shows two faults of the balancing
script. It treats the 49 registers directly behind the root gate as one more
branch, and put two buffers ahead of the root gate, which delays every gated
branch with them; a gate that drives other gates should be left out. And the
50 ps lead of the macros costs setup into them: the worst path into a data
macro at global route is ``u_core.u_lookup.stage2_bypass_q[1]`` into
``g_data[2].u_high_mem.u_ram/ce_in`` at -104 ps, launched at 779 ps and
captured at 574 ps. The stage 2 gate got five buffers from estimates made on
placement, and at global route its registers arrive about 100 ps after the
mean, so the balance also moves between the placement estimate and routed
wires.
