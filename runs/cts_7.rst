cts_7: the sparse register clock trees of place_6
=================================================

These runs start from the placement of run place_6 (flow of 7bf0fd8, the
south-band region over the band's lower 18 um) and look at the clock tree
itself, since the worst setup and hold paths of place_6 at global routing
start or end at registers whose clock arrives far from the tree's target.
None of them changes the flow on main.

The route of place_6
--------------------

Detailed routing of place_6's global route was started once at 14 threads.
Its first pass ended with 25,060 violations (full_2: 19,785), and its second
pass stood at 7,626 violations at 80% after about 70 minutes, at 28 to
34 GB, when the machine was stopped and the run with it. It gave no routed
database. Since the timing at global routing still misses by 116 ps, the
route was not started again: the causes below come first.

What the tree builder does with the register trees
--------------------------------------------------

The tree builder's log of place_6 gives, for the gated register trees
(``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``, one
buffer type, BUFx12)::

   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The limit of 15 sinks comes from the buffer's maximum capacitance. A net
whose registers are few but spread over the block ends its H-tree at the
second level:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - spread (um)
     - leaf buffers
     - notes
   * - ``clk_core_regs``
     - 56
     - 74.7 x 179.6
     - 0
     - average wire from the last buffer to a sink 193 um
   * - ``clk_regs``
     - 26
     - not recorded
     - 0
     - ``clkbuf_1_1_0_clk_regs`` drives 12 sinks with 193 ps of slew and
       63 ps of wire delay; the gate is reached through a chain of 23 BUFx12
       (``delaybuf_198`` to ``delaybuf_220``, about 550 ps) of the balancing
   * - ``pclk_regs``
     - 8
     - not recorded
     - 0
     -

The builder's own repair (``-repair_clock_nets``) then split long clock
wires with 9 buffers that no balancing saw, for example
``clknet_2_3_0_clk_core_regs`` to ``max_length17869`` at (96, 209.8) to
``wire17868`` at (60.5, 109.9) to ``a_valid_q`` and ``b_valid_q`` of the
victim buffer at y = 19 um. These register trees hold the control flops of
the port paths, so they are a likely cause of the spread of the port
registers that ``clocks`` judges (C8) and of the hold and setup conflicts at
those flops.

The worst paths of place_6 at global routing (flow report, SS):

* setup, -116.1 ps: from ``req_read_pointer_q`` (tree ``clk_regs``, clock at
  790 ps) into the enable of a write-stage entry gate;
* hold, -33.3 ps at SS (-43.0 ps at FF): ``u_core.u_victim_buffer.b_valid_q``,
  whose clock arrives at 607 ps through two of the builder's repair buffers.

Variant leaves_1: a leaf buffer beside each group of registers
--------------------------------------------------------------

A script run after the tree and before the slew repair and balancing
removed the builder's repair buffers on register-only clock nets and then
put one BUFx12 leaf buffer beside each group of at most 12 registers within
40 um, on every leaf net wider than 40 um: 6 repair buffers removed, 136
leaf buffers on 41 nets. The tree stage ran at one thread on place_6's
placement (flow figures after the tree):

.. list-table::
   :header-rows: 1

   * - after the tree
     - place_6
     - leaves_1
   * - setup WNS / TNS (ps)
     - -164.3 / -21,829
     - -206.1 / -20,051
   * - worst hold (ps)
     - -48.0
     - -2.3
   * - hold buffers
     - 6,635
     - 6,553

Hold was nearly met, but the worst setup got worse: the leaf buffer of
``req_read_pointer_q`` was reached over a long unbalanced wire, so its
launch clock came at 910 ps against the target of 725.7 ps, into the same
write-stage gate enable (-178.6 ps). The leaf buffers of one net arrive at
different times and the balancing that follows moves only whole nets. Not
adopted.

Variant leaves_2: the builder's clustering options
--------------------------------------------------

``CTS_CLUSTER_SIZE = 8`` and ``CTS_CLUSTER_DIAMETER = 40`` (passed to
``clock_tree_synthesis`` as ``-sink_clustering_size 8
-sink_clustering_max_diameter 40``) gave the same tree as place_6, with the
same stop criterion: these options do not change the sparse trees. Not
adopted.

Variant leaves_3, leaf buffers of one net balanced among themselves at SS
before the whole-net balancing, was written then and is run below as
cts_7b.

place_6 rebuilt
---------------

The build folder was lost with the machine, so ``make grt`` rebuilt place_6
from the committed files at eight threads (flow of 64d0a74): synthesis
3 minutes, floorplan 4, placement 22, tree 23 and global route 23
minutes. It repeated place_6 to the last digit: WNS -116.11 ps, TNS
-41,161.92 ps at global routing, 6,635 hold buffers, hold -48.04 ps after
the tree. Every variant below starts from this placement (cts_7a, cts_7b) or
from the placement of the changed issue logic (cts_7c to cts_7g), and runs
the tree stage and global route at eight threads.

The worst paths after the tree
------------------------------

An STA session on the tree's database (placement estimates, clock wires at
M5, SS) gave four classes, three of which start at the request skid's
read pointer::

   -164.3  u_core.u_write_stage.g_entry[*].u_gate copies, ENA
    -95.1  g_tag[*].u_tag_mem.u_ram/ce_in
    -69.7  u_core.u_victim_buffer.out_data[*] (from vict_ready)
    -61.5  u_recency_mem.u_regfile/ren_in

The write-stage path, in short::

   785.1  ^ req_read_pointer_q/CLK   (clk_regs: 23 of the builder's delay
                                      buffers, then 71 ps of leaf wire)
  1096.7  v rebuffer18380/Y          head-set select, fan-out to the compares
  1191.1  v _58739_/Y (XNOR2x2)      set compare
  1458.3  v _58796_/Y (AND3x4)       issue decision
  1646.2  v g_entry[0].u_gate/ENA
  1560.6  ^ g_entry[0].u_gate/CLK    165 ps ahead of its registers
  -164.3  slack

The gate leads its 512 registers by the subtree below it, and the pointer
passes through the head-set select and six 7-bit set compares before the
issue decision: about 900 ps from the pointer's clock pin to the gate.

cts_7a: gates with late enables copied to leaf clusters
-------------------------------------------------------

``flow/clock_tree.tcl`` now also copies to clusters of 20 registers every
gate whose enable has less than 150 ps of slack with ideal clocks, here the
two write-stage entry gates (86 and 95 ps) and the stage-1 gate of the
lookup (89 ps), and the balancing strips the builder's buffers below them.
The gates' clock pins moved from 560 to 729 ps, but the launch moved too:
the balancing target rose from 725.7 to 774.4 ps at SS, and each entry's enable
net, now with 26 gate copies as loads, took about 100 ps more.

.. list-table::
   :header-rows: 1

   * - place_6's netlist
     - place_6
     - cts_7a
     - cts_7b
   * - setup WNS / TNS after the tree (ps)
     - -164.3 / -21,829
     - -137.0 / -22,346
     - -157.9 / -16,344
   * - worst hold after the tree (ps)
     - -48.0
     - -32.9
     - +3.4
   * - hold buffers
     - 6,635
     - 8,383
     - 8,378
   * - setup WNS / TNS at global routing (ps)
     - -116.1 / -41,162
     - -113.1 / -31,231
     - -146.0 / -49,788
   * - first hold path of the global-route report (ps)
     - -33.3
     - -24.0
     - -34.7
   * - overflow, wire length
     - 0, 1,041,805 um
     - 0, 1,047,077 um
     - 0, 1,047,037 um

A small gain; the rule is kept in the flow as a guard (commit 6c47b82).

cts_7b: cts_7a with leaf buffers on wide register nets
------------------------------------------------------

cts_7a with the leaf buffers of leaves_1 and, new here, BUFx2 chains ahead of the
early leaf buffers of each net up to its latest one at SS (5 repair buffers
removed, 141 leaf buffers on 42 nets, 54 chain buffers). Hold after the tree
was met (+3.4 ps), but the read pointer's leaf buffer was reached over a long
wire, so its clock came at 875 ps against 832 ps in cts_7a, and the worst
setup path got worse; at global routing hold was back at -34.7 ps. Not
adopted.

The issue logic
---------------

The pointer's path is the issue logic's own: it selected the head entry's
set before comparing it. Commit 89575b4 makes the request checks for both
skid entries and selects the result with the pointer. Function is unchanged:
yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` of ``llc_core``
before and after (flattened, the kit's clock-gate cell as a black box)
proved 35,776 of 35,776 equivalence points; the bench passes (17 of 17), and
fails with the select inverted; coverage (99.45% lines, 98.59% branches) and
mutants (86.7% and 75.0%, the same survivors) are unchanged.

cts_7c: the changed issue logic
-------------------------------

Synthesis, floorplan and placement of commit 89575b4 with the flow of
6c47b82 (``make grt``, eight threads). With ideal clocks the write-stage
gate enables now have over 150 ps of slack, so no gate beyond the seven
behind ports was copied to leaf clusters. Placement put the raw clock's
sinks differently, and the tree came out about 150 ps deeper: the balancing
target rose from 725.7 to 877.2 ps at SS.

cts_7d: cts_7c with leaf buffers and a shorter builder chain
------------------------------------------------------------

From cts_7c's placement, with the leaf buffers of cts_7b (63 on 18 nets, 7
repair buffers removed, 25 chain buffers) and a step in the balancing that
removes the builder's own delay buffers (``delaybuf_*``) from a branch that
arrives later than the target by more than one of them (2 removed from one
branch). Worse than cts_7c after the tree and at global routing. Not
adopted.

cts_7e: the root gate on the pin's own net
------------------------------------------

The raw clock drives the root gate, the gates behind ports (copied to about
150 leaf clusters over the block) and the ungated control registers. The
builder spread one H-tree over all of them and hung the root gate from one
of its leaves, 322 ps from the pin at SS in cts_7c, ahead of the whole gated
tree. From cts_7c's placement, ``flow/clock_tree.tcl`` now gives the root
gate the pin's net alone, with one BUFx12 beside it that takes every other
sink of the raw clock onto a net of its own (``clock_ungated``), for which
the builder builds a separate tree (``Clock net "clk" has 2 sinks``). The
root gate's clock pin moved to 140 ps, and the balancing target to 642.5 ps
at SS (393.5 at FF), 235 ps less than cts_7c.

.. list-table::
   :header-rows: 1

   * - changed issue logic
     - cts_7c
     - cts_7d
     - cts_7e
   * - balancing target, SS / FF (ps)
     - 877.2 / 547.6
     - 880.6 / 548.1
     - 642.5 / 393.5
   * - setup WNS / TNS after the tree (ps)
     - -22.8 / -478
     - -49.6 / -1,017
     - -57.0 / -109 (3 endpoints)
   * - worst hold after the tree (ps)
     - -6.2
     - -22.2
     - +2.9
   * - hold buffers
     - 8,978
     - 8,967
     - 6,495
   * - setup WNS / TNS at global routing (ps)
     - -82.2 / -15,975
     - -88.3 / -20,747
     - -97.0 / -10,874
   * - first hold path of the global-route report (ps)
     - -37.9
     - -61.8
     - -35.9
   * - cells at global routing, taps excluded
     - 57,346
     - 57,406
     - 54,805
   * - overflow
     - 0
     - 0
     - 0

After the tree, cts_7e fails on three endpoints only: the victim credit
counter, from ``vict_ready`` (-57.0 ps; the counter sits on the sparse tree
of the raw clock's registers, clocked 100 ps ahead of the port registers'
mean), and ``scan_out[3]`` (-23.9 ps). Hold is met with 2,483 fewer hold
buffers than cts_7c.

Between the tree and global routing every variant loses 40 to 80 ps, since
repair after the tree works on placement estimates and the repair after
global routing is switched off (``SKIP_INCREMENTAL_REPAIR = 1``). The worst
path of cts_7e at global routing runs from ``stage4_fill_index_q`` through a
buffer with 79 loads (176 ps of slew) and an AO21x1 that drives 24.5 fF with
386 ps of slew into a data macro's write data: a wire that only global
routing shows.

cts_7f and cts_7g: repair after global routing
----------------------------------------------

The repair after global routing (``SKIP_INCREMENTAL_REPAIR``) had been
switched off because it spent over 20 minutes on clock-gate enables that it
could not mend. With those paths met after the tree, it was switched on for
the global route of cts_7e (run cts_7f) and of cts_7c (run cts_7g), each from
its tree's database.

cts_7f (the tree of cts_7e) repaired setup from -97.0 ps to -3.8 ps on two
endpoints (``root_enable``) and hold to -14.0 ps, and then the global
router stopped in its incremental pass after the hold repair::

   [ERROR GRT-0183] Net clknet_0_u_core.u_victim_buffer.a_clock_5: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

so it wrote no database. This is an internal error of the installed global
router on one clock net. Run again from the same tree database, it stopped
with the same error on the same net at the same point, after 40 minutes.

cts_7g (the tree of cts_7c) finished in 51 minutes at eight threads:

.. list-table::
   :header-rows: 1

   * - at global routing
     - cts_7c
     - cts_7g
   * - setup WNS / TNS (ps)
     - -82.2 / -15,975
     - -31.2 / -847
   * - first hold path of the report (ps)
     - -37.9
     - -20.8, ``vict_ready`` into ``u_victim_buffer.out_data[89]``
   * - slew violations found and repaired
     - not repaired
     - 22 nets, 33 buffers
   * - hold buffers
     - 8,978
     - 9,675
   * - cells, taps excluded
     - 57,346
     - 58,089
   * - overflow
     - 0
     - 0

cts_7g is taken into the flow (commit 06e294d) and its folder became the
build of main, to which ``make`` adds nothing: the two differ only in a
comment of ``flow/config.mk``, and the stage hashes were written again with
make's own recipe. The root gate on the pin's net (cts_7e) gave the better
tree, 235 ps less insertion delay and 2,483 fewer hold buffers, but with the
repair after global routing it met the router's internal error above, and
without that repair it misses by more at global routing than cts_7g, so it
is not in the flow. Its change to ``flow/clock_tree.tcl``, after the root
gate is placed, was::

   set clock_net [[$block findBTerm clk] getNet]
   set ungated [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_ungated_root]
   set ungated_net [odb::dbNet_create $block clock_ungated]
   $ungated_net setSigType CLOCK
   foreach iterm [$clock_net getITerms] {
     if {![$iterm isInputSignal] || [$iterm getInst] eq $root_gate} continue
     $iterm disconnect
     $iterm connect $ungated_net
   }
   [$ungated findITerm A] connect $clock_net
   [$ungated findITerm Y] connect $ungated_net
   $ungated setLocation [dbu [expr {$core_lx + 2.0}]] [dbu [expr {$y + $row_height}]]
   $ungated setPlacementStatus PLACED

cts_7h: the tree of cts_7e, its clock nets routed without the non-default rule
------------------------------------------------------------------------------

The tree builder gives its root nets a non-default rule (double spacing on
this kit), and the net on which the global router stopped in cts_7f is one
of them. From the tree database of cts_7e, ``flow/grt.tcl`` (sourced before
global routing) took the rule off every net that had one, 544 nets, and the
global route ran again with the repair after it, at one thread beside the
detailed routing of cts_7g (1 h 59 min, 3.0 GB). The router passed the
incremental re-route after the hold repair without an error, and the stage
wrote its database.

.. list-table::
   :header-rows: 1

   * - at global routing
     - cts_7g (in the flow)
     - cts_7h
   * - balancing target, SS (ps)
     - 877.2
     - 642.5
   * - setup WNS / TNS (ps)
     - -31.2 / -847
     - -12.0 / -40.2, at ``u_core.root_enable`` (D)
   * - first hold path of the report (ps)
     - -20.8
     - +2.1, ``fill_data[383]`` into ``g_fill_entry[0].data_q[383]``, FF
   * - slew over 320 ps after repair
     - not listed
     - 2 pins, ``scan_out_buffer_5`` (324.1 ps) and ``scan_out_buffer_1`` (320.05 ps)
   * - hold buffers (cells named ``hold*``)
     - 9,675
     - 7,045
   * - placed cells (``scripts/design_figures.tcl``)
     - 58,075
     - 55,394
   * - utilization, SLVT share, gated flops
     - 60.3%, 6.6%, 99.0%
     - 59.9%, 6.2%, 99.0%
   * - overflow, wire length
     - 0
     - 0 after 8 extra iterations, 1,031,376 um

The repair after global routing inserted 303 hold buffers and left setup at
-11.4 ps on ``root_enable``, the register that drives the root gate's
enable (``RSZ-0062``). The clock nets lose their double spacing, which
sign-off does not judge; their coupling is not analysed by any check here.
cts_7h was not routed in this session: the detailed routing of cts_7g was
already in its second pass when cts_7h's global route ended, and the two
routes do not fit in the machine's memory side by side.

What is left at global routing of cts_7g
----------------------------------------

.. image:: cts_7g.png

The placed cells of cts_7g's global-routed database (``scripts/picture_dump.tcl``
and ``scripts/picture_draw.py``): tag, recency and counter macros in the
north band, the eight data macros in two rows, the cells in the north band,
the two data channels and the south band.


* Setup: -31.2 ps, TNS -847 ps. Hold: -20.8 ps where ``vict_ready`` reaches
  the victim buffer's slot A data, whose hold and setup the repair could not
  both meet.
* 9,675 hold buffers, 17% of the cells. Before repair after the tree, the
  worst hold was -161.4 ps, at the request skid's data flops, whose inputs
  have a minimum delay of 0 from the mean arrival of the port registers;
  the tree's insertion delay is 877 ps at SS.
* No detailed routing, no ECO, no sign-off run of this design yet. ``make
  route`` on cts_7g was started at 14 threads and stopped during pin
  access after about 3 minutes, to free the machine for the test command's
  run. Started again after it, it finished pin access in about 13 minutes,
  and its first pass stood at 60% with 10,067 violations (50%: 5,740) after
  about 22 minutes, when it was stopped at the end of this work. Run full_2's
  first pass ended at 19,785 and place_6's at 25,060.
