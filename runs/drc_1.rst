drc_1: the DRC repair stage on the layout of full_11, and its sign-off
======================================================================

.. image:: drc_1.png

The repaired pin after this run: the CLK pin of
``u_monitor.u_trace.g_row[2].u_count_gate.u_icg`` (ICGx8DC) at the centre,
reached by its clock net through a V2 (green) onto the pin's M2 shape, beside
one of the pin's own V1 cuts (black). M1 blue, M2 red, M3 brown, drawn by
``scripts/picture_closeup.py`` from the final GDS, window (49.80, 269.95) to
(50.45, 270.45). The whole die looks as in `full_11 <full_11.rst>`_.

What ran
--------

On full_11's build (the layout of RTL 33fdb80), in a clone of 381ff0c whose
working tree held the files of 7112208 (committed while the stage ran):
``make drc-fix final gds``, from 22:38 to 23:13 UTC on 2026-12-24; then, in the same clone at a41b1da, ``make signoff SIGNOFF_RUN_ARGS=--record
SIGNOFF_RUN_NAME=drc_1`` from 23:13 UTC, whose flow step found
every stage up to date. Every stage up to the patch stage is full_11's; the
commits after 33fdb80 change no input of those stages.

The marker and its cause
------------------------

full_11's one sign-off failure was a V1.S.2 marker (corner-to-corner spacing
of two V1 cuts, 23 nm) at (50.11, 270.17). Read on full_11's final database
and GDS, the two cuts are the V1 that the detailed router placed on the M1 of
the CLK pin of ``u_monitor.u_trace.g_row[2].u_count_gate.u_icg``, for the
clock net ``balance_net_41916663``, and a V1 inside the cell, which is part of
the same pin (the ICGx8DC's CLK pin joins its M1 fingers through six V1 cuts
to an M2 bar). Both cuts are on one net, which the router's spacing model
passes; the deck spaces V1 cuts whatever their nets.

Repair
------

``flow/drc_fix.tcl`` (``make drc-fix``, between the patch stage and the
final report) reads the marker from ``flow/drc_markers.txt``, finds the
routed V1 at it, blocks V1 over the pin's 15 M1 shapes, strips that one
net's wires and routes it again with every other wire kept; the net then
reaches the pin's M2 bar through a V2. The stage's log::

    eco: routed vias read: 724963
    eco: V1.S.2 marker: balance_net_41916663 reaches u_monitor.u_trace.g_row\[2\].u_count_gate.u_icg/CLK with a V1 cut at 50112 270180 50130 270198; V1 blocked over the pin's 15 M1 shapes
    eco: nets routed again: 1 balance_net_41916663; blockages: 15
    eco: step detailed route: 23.9 min, peak 36.0 GB
    eco: routing violations: 0
    eco: after: slow setup 0.0 ps 0, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold 0.0 ps 0, slew 0 pins
    eco: after: port registers from -40.6 to +45.6 ps of the mean, 32 beyond 45 ps (worst by 0.6)
    eco: after: 0 register clock pins over 64 ps of slew at any corner (worst 0.0)

The detailed router worked the whole die for one net: three passes (2, 2
and 0 violations), 23.9 minutes at 14 threads. A first run of the stage
routed the same way and then stopped in its extraction, because
the script was edited while it ran; the run above is the stage from the
committed script.

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record SIGNOFF_RUN_NAME=drc_1`` of a41b1da
(23:13 to 00:07 UTC for its sign-off step) ended ``SIGNOFF FAIL llc_bank
(not signed off): 27 passed; failed: drc``. ``drc`` passed 3 of its 4 items;
the fourth was the pending row of full_11's marker::

    fail pending/*: nothing fails under the pending row llc_bank:drc: remove the row

The row was removed (070a915), and ``signoff run signoff/llc_bank.toml
--record`` of 070a915, in a second clone on the same build with its own
``--out``, ran from 00:07 to 00:58 UTC beside the project's steps::

    SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote 18 figures to ``runs/signoff.csv`` (only ``power_mw``
moved, 81.0258 to 81.0257 mW) and compared none. Both runs read the same
figures:

.. list-table::
   :header-rows: 1

   * - item
     - drc_1
   * - setup, SS / TT / FF (every mode)
     - +1.0 / +98.2 / +149.4 ps; SS: ``u_core_reset.sync_q`` into
       ``g_tag[2].u_tag_mem.u_ram/wd_in[47]``; TT: a monitor trace register
       behind ``u_monitor.u_trace.g_row[4].u_trace_gate.u_icg_4``
   * - hold, SS / TT / FF
     - +16.1 / +13.7 / +1.1 ps
   * - clocks
     - port registers within 45.6 ps of the mean at the worst corner;
       register clock-pin slew 51.1 ps at TT
   * - DRC
     - 0 markers in 120 of 600 windows; 133,406 markers in the 18 rules that
       stock blocks break too, not judged
   * - IR drop, power
     - 2.01% (14.1 mV) at 81.03 mW
   * - mutants, coverage
     - 26 of 30 and 15 of 20; 99.48% of lines, 98.59% of branches
   * - gatesim, equiv, crossings, LVS, routing, electrical
     - 24 of 24, 6 of 6, 14 of 14, pass, pass, pass

Setup at TT read +109.7 ps in full_11's record and +98.2 ps here; SS and FF
hold are unchanged. The TT path ends on a monitor trace register whose clock
comes through the trace gates of the north band, where the rerouted clock
net runs; its change was not traced further.

Two more draws of the DRC deck, ``signoff run signoff/llc_bank.toml --only
drc --seed 2`` and ``--seed 3`` of 070a915 with their own ``--out``, each
passed on 120 windows (``SIGNOFF PARTIAL``, drc 3 of 3 items). How many
windows the three draws share was not counted.

``signoff run signoff/llc_bank.toml --release`` of 11e04b0, in the second
clone with its own ``--out``, from 01:08 to 01:57 UTC on 2026-12-25::

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed 20 of 20 items against ``runs/signoff.csv``.

Project steps
-------------

The project's steps of ``make signoff`` of a41b1da, from 00:07 to 00:58
UTC:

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
     - 14 of 14 macros in 4 groups, 4 runs
   * - scan-shift
     - pass
     - 16 chains, 958 shifts on clk and pclk, no wrong bit
   * - macro-power
     - pass
     - no macro enabled while idle
   * - ir-grid
     - pass
     - floorplan grid 1.93% VDD, 1.87% VSS with sign-off's inputs; BIST
       groups 1.12% at most
   * - power-ratio
     - **fail**
     - idle 12.19% of full load (limit 15%), quarter rate 52.52% (limit
       40%); standard cells 20.12 mW at full load, 10.57 quarter, 2.45 idle;
       35 flops clocked on every edge at idle
   * - root-network
     - pass
     - 508 buffers and inverters and 243 clock gates below the root gate;
       3.67 mW at full load, 3.70 mW at a quarter, 0.25 mW at idle
       (*Power and static IR drop of llc_bank*)
   * - ir-loads
     - pass
     - sign-off inputs 2.01%, workload 1.53%, quarter 1.14%, idle 0.45%,
       BIST groups 1.40% at most
   * - power-tables
     - pass
     - ``doc/generated`` written from this run
   * - clock-report
     - pass
     - SS: insertion 603.1 to 713.2 ps (mean 650.5), register skew
       110.1 ps, port registers -37.5 to +45.6 ps of the mean, register
       clock-pin slew 60.3 ps at most; FF: skew 86.9 ps, port registers
       -28.1 to +37.1 ps
   * - design-figures
     - pass
     - 60,413 placed cells, 60.5% utilization, SLVT 6.7%, 98.9% of 12,658
       flops gated, 133 on ungated clocks and none unlisted
   * - views
     - pass
     - LEF, netlist, GDS, a timing model and spef for each of SS, FF and
       TT, and each mode's constraints
   * - views-check
     - **fail**
     - ``scan_out[0]`` 16.5 ps from the block at SS (tolerance 5 ps); every
       other port of the 50 compared within 5 ps

``make views-check`` stops at the first corner that fails, so FF and TT were
then compared by naming their files (``make -k
build/views/check/compare_ff.txt build/views/check/compare_tt.txt``):
``scan_out[0]`` differs by 18.2 ps at FF and 17.6 ps at TT, and it is the only
fault at each. The model's setup slack at that port is the larger one at
every corner. The port's net runs from ``scan_out_buffer_0`` (BUFx4f) at
(96.9, 22.4) um to the pin on the west edge at y = 249.6 um, 324 um of
Manhattan distance, read on the final database.

In the same timing setup as the views check's block session at SS (the
views' netlist, sign-off's extraction, the model constraints without port
budgets), a one-off session reported the path to ``scan_out[0]``: the last
chain flop, ``u_core.u_victim_buffer.b_data_q[199]``, drives
``scan_out_buffer_0`` (13.6 fF, 175.4 ps of slew), which drives 47.0 fF, and
the wire to the pin adds 124.0 ps, with 399.5 ps of slew at the pin. With the
derates of the constraints left in, ``get_property slew_max`` on every output
port gives 384.7 ps for ``scan_out[0]`` and under 320 ps for the other 1,126
(``scan_out[1]`` 307.9 ps, whose buffer also sits far from its pin). Sign-off's
``electrical`` check judges cell pins (worst ``place14219/A``, 317.1 ps) and
passes.
