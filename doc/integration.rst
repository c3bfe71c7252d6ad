Integration of llc_bank
=======================

``llc_bank`` is delivered as one flat hard block in ASAP7. It contains the
cache bank's logic and its 14 SRAM macros on a die of 197.645 um by
294.468 um, has signal pins on its north, south and west edges and its supply
pins on M9, and runs its core at 1.0 GHz at the SS corner. Its behaviour at
the ports is given in *Interface of llc_bank*. This document gives what the
chip needs to place, supply, clock and time it.

Sign-off passes on the current layout: run drc_1 (the RTL of 33fdb80, the
layout of run full_11 with one clock net rerouted by the DRC repair stage;
``signoff run`` of commit 070a915) ended ``SIGNOFF PASS``. Two of the
requirements' targets that sign-off does not measure are missed: power at a
quarter of the request rate (52.52% of full load against 40%) and the timing
model of ``scan_out[0]`` (below). The views are written from that database.
The next section gives that run's figures that the chip uses; the sections
after it were written from run full_2 and keep its figures, where they say so.

Figures of run drc_1
--------------------

Mean clock arrival at the block's registers in sign-off's timing (with the
budgets' driver on the clock pin and the derates), in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 650.5
     - 487.7
     - 397.1
   * - ``pclk``
     - 124.0
     - 90.0
     - 71.4
   * - ``tck``
     - 114.3
     - 83.3
     - 66.5

These are the means over each clock's port registers that sign-off's
``clocks`` check reports. The project's clock report puts the port registers
of ``clk`` from -37.5 to +45.6 ps of the mean at SS and from -28.1 to +37.1 ps
at FF, with 110.1 ps of register skew at SS.

Power at TT with sign-off's TT extraction (*Power and static IR drop of
llc_bank*), in mW:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - macros, rated
   * - full load (the workload run)
     - 20.12
     - 37.58
   * - a quarter of the request rate
     - 10.57
     - 12.21
   * - idle
     - 2.45
     - 0.85

Sign-off's own power figure at full load is 81.03 mW (with the macros' Liberty
power added to the configured macro power). Sign-off's ``ir`` check reads
2.01% (14.1 mV) of drop at that power, and the project's analysis with the
same inputs 2.01% on ``VDD`` and 1.91% on ``VSS``, against 2.4%: the block
leaves 0.39 points (2.7 mV at 0.7 V) of the specification's 2.4% for any drop
between the bumps and its straps. ``make views-check`` compared the timing
model with the block at each corner: every port within 5 ps but
``scan_out[0]``, 16.5 ps apart at SS, 18.2 ps at FF and 17.6 ps at TT, with
the model's setup slack the larger; its last buffer drives 324 um of Manhattan
distance to the pin. A chip should take that port's timing from the block's
netlist and SPEF, or allow at least 18.2 ps less setup slack on it than the
model gives. The same port reaches 384.7 ps of slew at SS with a load of
5 fF, over the specification's 320 ps; a chip should load it lightly and
repeat it near the pin.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database (``build/flow/final.odb``, or the database named by ``VIEWS_ODB``)
and from the sign-off run's extraction and timing (``build/signoff/llc_bank``,
or ``VIEWS_SIGNOFF``). A view whose input is missing fails the target, and
each view is written again only when its inputs change. ``make views-check``
then reads the views back as a chip would and compares their port timing with
the block's own (see `Load test`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``llc_bank.gds``
     - the layout that the flow streamed out, top cell ``llc_bank``
   * - ``llc_bank.lef``
     - abstract from ``write_abstract_lef``: signal pins on M4 (west edge)
       and M5 (north and south edges), ``VDD`` and ``VSS`` as the grid's M9
       straps, and every layer from M1 to M9 blocked over the block
   * - ``llc_bank_ss.lib``, ``llc_bank_tt.lib``, ``llc_bank_ff.lib``
     - timing model of each corner that sign-off times, each written in a
       session that held only that corner's ASAP7 views (LVT, RVT and SLVT)
       and the SRAM views, with sign-off's extraction of the final layout
   * - ``llc_bank.v``
     - netlist without tap, filler and decap cells
   * - ``llc_bank_ss.spef``, ``llc_bank_tt.spef``, ``llc_bank_ff.spef``
     - sign-off's extraction of the final layout; ASAP7 has one set of
       extraction rules, so the three files are the same
   * - ``llc_bank_func.sdc``, ``llc_bank_shift.sdc``, ``llc_bank_bist.sdc``
     - the constraints of each mode as sign-off reads them, in one file each
   * - ``llc_bank_model.sdc``
     - the functional constraints from which the timing models are written,
       with the clock ports left undriven

The mode files still source ``/opt/signoff/sdc.tcl``, which places each port
budget at the mean clock arrival of the block's registers. A chip that times
the block flat from ``llc_bank.v`` and the SPEF needs only the clocks, case
analysis and exceptions of these files. The port budgets are the block's own.

``write_timing_model`` counts a clock port's driving cell into every arc of
the model (31.6 ps at SS in run full_2), which the chip would then count a
second time behind its own clock buffers. ``llc_bank_model.sdc`` therefore
leaves ``clk``, ``pclk`` and ``tck`` without a driving cell. Every other input
keeps the ``BUFx4_ASAP7_75t_R`` driver of the port budgets. The tool also
writes the supply ports as signal inputs, which no chip netlist connects, so
``make views`` rewrites them as the supply pins ``VDD`` and ``VSS`` with the
corner's voltage. The SPEF is read after the constraints, since read before
them it left the budgets' 5 fF in every output arrival of the model, which
the model's load tables then counted a second time.

Placement
---------

The block must be placed in orientation R0 with its origin at a multiple of
8.64 um in both directions. That distance is a whole number of rows (0.270
um), sites (0.054 um) and of the track pitches of M1 to M9, so the block's
pins and straps stay on the chip's tracks when the chip lays out the
platform's tracks from its own die origin. Placed 40 um from the origin
instead, the router found no access point for ``u_bank/clk``. The abstract
blocks every metal layer over the whole block, so no chip wire may cross it,
and each pin can only be reached in its own layer from outside the block's
edge.

Pins
----

Signal pins are placed by edge after the data flow. The mesh-stop channels
are on the north edge and the fill and victim channels on the south edge, in
both cases with each half of a 512-bit line above or below its own column of
data macros and the control pins between the two halves. The core clock and
reset, APB and test pins are on the west edge. The table was generated from
the final database of run full_2.

.. include:: generated/pins.rst

Clocks
------

The three clocks are asynchronous to each other. Their crossings are inside
the block, so the chip sees no path between them. The crossings are specified
for ``pclk`` and ``tck`` at any frequency up to 100 MHz with ``clk`` at
1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - period
     - uncertainty (hold, setup)
     - modes
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - 8 ps, 30 ps
     - functional, BIST at speed, scan shift
   * - ``pclk``
     - 10 ns
     - 8 ps, 30 ps
     - every mode
   * - ``tck``
     - 10 ns
     - 8 ps, 30 ps
     - every mode

The insertion delay of each clock from its pin to the block's registers is
given in the timing models as the clock pin's shortest and longest tree path,
for the rising edge. The chip's clock tree must bring each clock pin ahead of
the chip's own registers by about the block's mean insertion delay, so that
the block's registers and the chip's meet. The table gives the models'
figures of run full_2 and the mean arrival at the block's registers from
``make views-check``, with no driver on the clock pin and no derates. The
port budgets of sign-off count from a mean that includes the budgets'
``BUFx4_ASAP7_75t_R`` driver on the clock pin and the derates (668.0 ps for
``clk`` at SS).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - shortest tree path (ps)
     - longest tree path (ps)
     - mean at the registers (ps)
   * - ``clk``
     - SS
     - 506.5
     - 727.1
     - 635.1
   * - ``clk``
     - TT
     - 390.2
     - 565.2
     - 481.5
   * - ``clk``
     - FF
     - 323.2
     - 472.9
     - 393.1
   * - ``pclk``
     - SS
     - 114.7
     - 129.7
     - 124.6
   * - ``pclk``
     - TT
     - 86.5
     - 98.1
     - 93.9
   * - ``pclk``
     - FF
     - 70.7
     - 80.2
     - 76.6
   * - ``tck``
     - SS
     - 66.4
     - 73.0
     - 70.0
   * - ``tck``
     - TT
     - 52.9
     - 58.1
     - 55.6
   * - ``tck``
     - FF
     - 44.7
     - 49.1
     - 46.9

The project's clock report (``scripts/clock_report.tcl``) on the final
database of run full_2, with the flow's own extraction, gives the spread of
``clk`` at its 12,242 registers and the offset from the mean of the 4,385
registers on the mesh-stop and home-agent ports. Sign-off's judgement of the
port registers did not finish in run full_2.

.. list-table::
   :header-rows: 1

   * - corner
     - mean (ps)
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - SRAM clock pins from the mean (ps)
   * - SS
     - 668.0
     - 594.6
     - 743.6
     - 149.0
     - -69.8 to +54.4
     - -119.3 to -22.2
   * - FF
     - 404.4
     - 355.2
     - 474.9
     - 119.8
     - -45.8 to +48.6
     - -64.3 to +5.1

Port budgets
------------

The port budgets are the specification's. Each is an external delay measured
from the mean arrival of the port's clock at the block's registers, and every
minimum external delay is 0. Every port is budgeted with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. The slack is sign-off's, in
mode ``func``, from run full_2: the worst over the paths that sign-off lists
for each endpoint, which for an input are those whose worst path starts at a
port of the interface.

.. list-table::
   :header-rows: 1
   :widths: 26 10 11 13 13 13 13

   * - ports
     - clock
     - budget (ps)
     - setup slack SS (ps)
     - hold slack SS (ps)
     - setup slack FF (ps)
     - hold slack FF (ps)
   * - ``req_*`` inputs, ``rsp_ready``
     - ``clk``
     - 400
     - -55.8
     - 7.9
     - 225.5
     - 2.9
   * - ``rsp_*`` outputs, ``req_ready``
     - ``clk``
     - 450
     - 9.1
     - 134.5
     - 181.7
     - 64.6
   * - ``fill_*`` inputs, ``vict_ready``
     - ``clk``
     - 550
     - -167.7
     - 5.8
     - 22.4
     - 6.9
   * - ``vict_*`` outputs, ``fill_ready``
     - ``clk``
     - 550
     - -154.1
     - 69.7
     - 0.5
     - 32.2
   * - APB inputs (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``)
     - ``pclk``
     - 5,000
     - 4,335.2
     - 39.3
     - 4,630.4
     - 15.9
   * - APB outputs (``prdata``, ``pready``, ``pslverr``)
     - ``pclk``
     - 5,000
     - 4,662.1
     - 105.0
     - 4,812.3
     - 49.1
   * - ``tms``, ``tdi``
     - ``tck``
     - 5,000
     - 4,706.4
     - 39.7
     - 4,839.3
     - 14.6
   * - ``tdo``, from the falling edge
     - ``tck``
     - 5,000
     - 4,773.3
     - 160.8
     - 4,871.2
     - 77.7

Three interfaces miss their budget at SS, on 32 endpoints from the
home-agent inputs, 4 from the request inputs and 92 victim outputs.
``fill_valid`` reaches the enables of the copied fill-skid clock gates and the
intake counters up to 167.7 ps late (20 endpoints), ``fill_addr``,
``fill_state`` and ``vict_ready`` reach 12 more late, and ``req_valid`` reaches
the request-skid data gates up to 55.8 ps late. ``vict_data``, ``vict_addr``
and ``vict_valid`` leave up to 154.1 ps late, the worst ``vict_addr[6]`` from
the victim head pointer. The chip must give these ports that much more of the
period until the block is repaired.

The scan ports have half the period of their clock as budget. In mode
``shift`` the worst setup slack at SS is 4,618.4 ps on ``scan_in`` and
4,562.1 ps on ``scan_out``. ``scan_in`` misses hold by up to 12.5 ps at SS
and 18.4 ps at FF, at the first flop of three chains at SS and seven at FF,
in every mode.

The resets have no clock. ``rst_n`` must reach its synchronizer within one
core period (1 ns), and ``presetn`` and ``trst_n`` within 10 ns. The
recovery slack of ``rst_n`` at SS is 991.1 ps.

Power
-----

The power of the block at full load, at a quarter of the request rate and
idle is derived in *Power and static IR drop of llc_bank* from the final
netlist of run full_2, at TT with sign-off's TT extraction. The macro figure
is the specification's rated power at each macro's measured access rate and
is an estimate.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells (mW)
     - macros, rated (mW)
   * - full load (the workload run)
     - 18.098
     - 37.578
   * - a quarter of the request rate
     - 10.103
     - 12.211
   * - idle
     - 1.569
     - 0.857

Supply and bumps
----------------

``VDD`` and ``VSS`` are one pin each, made of 1.6 um straps on M9 that run
north to south over the whole core, 10 um apart for each net, with the two
nets interleaved 5 um apart. M8 carries the same mesh east to west under
them.

The block is designed for flip-chip bumps on a 50 um array over the die, with
centres at (25 + 50i, 25 + 50j) um from the die's lower left corner. A bump
is ``VDD`` where i + j is even and ``VSS`` where it is odd, which gives 12
bumps to each rail on this die. The straps sit 2.5 um to either side of each
bump centre, so that each 16 um pad covers straps of both nets. The sign-off
drop analysis feeds the grid at the strap crossings under each pad and gives
the block's own grid the whole of the specification's limit (3% per rail at
1.25 times the full-load power). The bumps must therefore land on the block's
M9 straps directly, with no chip-level grid between them, and the drop in
bumps and package is outside that limit. Run full_2 reads 1.97% on ``VDD``
and 1.95% on ``VSS`` at the workload's power, against 2.4%, so the block
takes about four fifths of the budget and leaves 0.43 points (3.0 mV at
0.7 V) for any drop between the bumps and its straps. The macro power
behind the limit is derived in *Specification of llc_bank*, section
Derivations.

Resets and test mode
--------------------

``rst_n``, ``presetn`` and ``trst_n`` are active low and independent. Each may
be asserted at any time without the others, asynchronously. ``rst_n`` and
``presetn`` are released through two-flop synchronizers inside the block, so
their release needs no timing relation to a clock. ``req_ready``,
``fill_ready``, ``rsp_valid`` and ``vict_valid`` fall with ``rst_n``, without
a clock edge. The mesh stop and home agent must therefore be held in reset, or
ignore these four signals, from the fall of ``rst_n`` until the second rising
edge of ``clk`` after it, unless ``rst_n`` is driven from a register on
``clk`` and its path through the block to their registers is timed as one
cycle. ``trst_n`` clears the TAP directly, with no synchronizer. The width
that each reset needs, the order in which they may be released and what each
does at the ports are given in *Interface of llc_bank*, section Resets.

A fill that the home agent keeps on offer through a core reset keeps the
discard rule of its first offer (*Interface of llc_bank*, FILL step 1). The
register that marks the offer has no reset for that reason, so a four-state
simulation must hold ``fill_valid`` low at one ``clk`` edge or more after
power-up before the first fill. In silicon any power-up level is safe: a
fill offered from power-up can at worst be discarded, and a later miss to
its line then reaches the home agent as usual.

In functional use ``test_mode`` and ``scan_en`` must be held low. With
``test_mode`` high, the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, so the tester drives every reset directly.

Memory BIST through the TAP
---------------------------

BIST runs at speed on ``clk`` and is controlled through the TAP, whose
instructions are given in *Interface of llc_bank*, section Test access port.
``clk`` must run throughout, and ``test_mode`` and ``scan_en`` stay low.

#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles of ``tms``
   high. ``IDCODE`` is then selected and reads 0x1000_1001.
#. Shift instruction ``MBIST_CTRL`` (1000) into the instruction register and
   then a 1 into its 1-bit data register. The ports stop accepting, the
   operations already accepted finish, and March C- runs on the four groups
   of macros of *Interface of llc_bank*, section Memory BIST.
#. Shift instruction ``MBIST_STATUS`` (1001) and read its 16 bits until
   ``done`` (bit 0) is set. ``fail`` (bit 1) is the OR of the macro bits
   15:2, which name each failing macro.
#. Shift ``MBIST_CTRL`` again with a 0. The initialization sequence runs and
   the ports accept again. The cache contents are lost.

Scan
----

With ``test_mode`` and ``scan_en`` high the chains shift at 100 MHz. Every
clock gate then passes the clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length in run full_2 (flops)
     - ``scan_out`` against ``scan_in``
   * - 0 to 10
     - ``clk``
     - 816
     - delayed, not inverted
   * - 11 to 14
     - ``clk``
     - 815
     - delayed and inverted
   * - 15
     - ``pclk``
     - 110
     - delayed, not inverted

Each stage is a scan flop with an inverting output, so a chain of odd length
inverts. One load of the longest chain takes 8.16 us. ``make scan-shift``
flushes every chain of the final netlist. The chip's test controller must
hold ``scan_en`` low for capture, and the TAP and the reset synchronizers are
on no chain.

Home agent
----------

Except in a way whose tag entry failed parity, the bank answers a miss only
when it holds no dirty copy of the line, and it discards a fill while it
holds one (*Interface of llc_bank*, section Operations, FILL step 1). It relies
on the home agent for the rest of the protocol, whose duties are given in
*Interface of llc_bank*, section Ordering where operations meet. The home
agent must accept victims without waiting for a response or a fill from the
bank, or the channels can deadlock. A fill that it first offers at edge f
must hold data read from memory after every dirty victim of the line that it
accepted before edge f - 1, so it reads memory again for such a fill or
drops it. The system's bank selection must
not use address bits 12 to 6, which are the bank's set index (*Interface of
llc_bank*, section Addresses).

What the timing models cover
----------------------------

The models are written in functional mode, with ``test_mode`` and
``scan_en`` held low. BIST at speed uses the same constraints, so they cover
it too. At each corner they contain the following.

* Setup and hold arcs from every functional input to its clock, measured at
  the block's registers and counted from the clock pin, so that they include
  the block's insertion delay. Each is a single value, taken with the
  budgets' driver on the input. That driver's delay is counted in the arc,
  so each setup arc is pessimistic and each hold arc optimistic by it.
* Clock-to-output arcs against the output load, which include the block's
  insertion delay.
* The clock pins' shortest and longest tree paths.
* The capacitance of every input pin.

The chip must allow for the following.

* Timed with ideal clocks, OpenSTA takes the ideal edge to be at the block's
  registers and moves every arc by the tree path. In run full_2 at FF, a
  ``req_valid`` setup check then read 779.1 ps of slack against 1,102.3 ps
  with propagated clocks, and its hold check 177.6 ps against -295.2 ps.
  Only propagated clocks at the block's pins give the block's own timing.
* Each clock-to-output arc is the latest one. The earliest, which hold at
  the chip needs, is not in the model. In run full_2 the latest lies up to
  300.9 ps after the earliest at SS (``rsp_id[0]``) and 224.5 ps at FF
  (``vict_data[511]``). The chip must check hold on the block's outputs flat, or
  leave that margin.
* Each clock-to-output arc adds the chip's load at the block's output
  driver, not at the end of the block's wire to the pin. ``scan_out[0]``,
  whose buffer reaches the pin through 228.7 ps of wire at FF with a slew
  of 722 ps, reads 34.3 to 36.6 ps early in the model at every corner. Every
  other sampled output is within 4.5 ps.
* On-chip variation and clock uncertainty. ``write_timing_model`` sets the
  SDC's derates aside, so the arcs carry neither the 5% derate nor the 10% on
  the SRAMs, and no uncertainty. Under the same budgets, the model reads
  about 86 ps more setup and hold slack on inputs than sign-off's own timing
  at SS in run full_2, and 51 ps at FF (``fill_data[0]``,
  ``req_wdata[0]``), and 1 to 13 ps more setup slack on outputs at SS. The
  chip must derate the block's arcs itself.
* Scan shift. ``scan_en`` and ``test_mode`` have no arcs, since case analysis
  holds them. The shift budgets stand in ``llc_bank_shift.sdc`` and in the
  block's own sign-off.
* Any path inside the block. A flat run from ``llc_bank.v`` and the SPEF of
  each corner covers them.

The SRAM macros have typical timing views only, which are used at every
corner. Every arc that passes through a macro is therefore an estimate.

Load test
---------

``make views-check`` reads the views of each corner back as a chip would. A
scratch top netlist, generated from the header of ``llc_bank.v``, instantiates
the block and brings every port out. OpenROAD reads the ASAP7 technology, the
abstract and the model of the corner, compares the pins of the netlist, the
abstract and the model, places the block on the track grid, runs pin access
and a global route from every pin to the die edge, and times a sample of 52
ports on every interface through the model. The timer alone then times the
same ports on ``llc_bank.v`` with the SPEF of the corner, and the two must
agree within 5 ps on input setup, input hold and output setup. KLayout reads
the GDS and checks the top cell, its outline against the abstract and a label
inside the abstract's pin shape for every pin. The run record views_1 gives
the figures of run full_2. Every check passed there except the comparison of
``scan_out[0]``, for the reason given above.
