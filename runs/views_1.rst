views_1: hand-off views of run full_2 and their load test
=========================================================

``make views`` wrote the hand-off views from the routed database of run
full_2 (RTL of a9b45c9, flow of 643fbe5), with sign-off's extraction of that
layout, and ``make views-check`` then read them back as a chip would. The
make variables pointed at the kept build of full_2::

   make -j3 views VIEWS_THREADS=1 VIEWS_ODB=<full_2>/flow/final.odb \
     VIEWS_GDS=<full_2>/flow/final.gds VIEWS_SIGNOFF=<full_2>/signoff/llc_bank
   make -k -j3 views-check VIEWS_THREADS=1 VIEWS_SIGNOFF=<full_2>/signoff/llc_bank

Run full_2 is not signed off, so these are the views of the best routed
database.

Views written
-------------

Each timing model was written in its own session with one corner's ASAP7
views, from ``llc_bank_model.sdc`` and sign-off's SPEF of that corner::

   parasitics: extracted, from <full_2>/signoff/llc_bank/parasitics/SS.spef
   clock tree: built, clocks propagated
   supply pins: VDD at 0.63 V and VSS

The models hold 1,181 setup and 1,177 hold arcs on inputs, 1,125
clock-to-output arcs and no path from an input straight to an output. The
resets have a setup arc each and no hold arc. ``scan_en`` and ``test_mode``
have none, since case analysis holds them.

What the load test found
------------------------

**Supply ports as signal inputs.** ``write_timing_model`` lists ``VDD`` and
``VSS`` as inputs, which the netlist and no chip netlist connects. The first
load test at FF stopped on them::

   pins: netlist 2318, abstract 2318 and supplies VDD, VSS, model 2320
   load fault: VDD of the model is not a port of the netlist
   load fault: VSS of the model is not a port of the netlist

``flow/views.tcl`` now rewrites both as supply pins with a voltage map of the
corner's voltage, and the pins of the three views agree (2,318 signal pins
each).

**Placement off the track grid.** With the block placed at (40, 40) um in the
scratch top, pin access stopped::

   [ERROR DRT-0073] No access point for u_bank/clk (llc_bank).

At (43.2, 43.2) um, a whole number of rows, sites and track pitches, every pin
has access points, all of them in the pin's own layer, since the abstract
blocks every layer over the block, and all 2,318 nets have a global route to
the die edge::

   #macroValidPlanarAp    = 7078
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   global route: 2318 nets routed, 0 without a route

*Integration of llc_bank*, section Placement, gives the rule.

**Ideal clocks at the top.** Timed with ideal clocks, OpenSTA moves every
check of the model by the clock pin's tree path, since it takes the ideal
edge to be at the block's registers. At FF, ``req_valid``::

   1000.00 1000.00 ^ u_bank/clk (llc_bank)
   -323.16  676.84   macro clock tree delay
    102.30  779.14   library setup time
            779.14   slack (MET)

against 1,102.3 ps in the block's own timing, and its hold slack read
+177.65 ps against -295.2 ps. The clock-to-output of ``vict_valid`` read
226.9 ps against 699.8 ps. With propagated clocks the same top gives the
block's figures, so the load test times with propagated clocks.

**Parasitics read before the constraints.** The first models of this run
read the SPEF before the SDC. The comparison then found every output of the
model later than the block's own timing, by 1.5 to 14.2 ps at SS, 1.1 to 9.2
ps at TT and up to 6.6 ps at FF, with the inputs exact. The model of
``prdata[0]`` at SS with no load outside the block gave the block's own slack
with 5 fF (9,588.26 ps both), so the budgets' 5 fF load had stayed in each
output arrival, and the model's load table counted the chip's load a second
time. ``flow/views.tcl`` now reads the SDC first, as it did before this run,
and the outputs agree within 4.5 ps, with the one exception below.

**The latest clock-to-output alone.** ``write_timing_model`` writes one
clock-to-output arc per output, from the latest path. The earliest, which
hold at the chip needs, is not in the model. The latest lies 8.1 to 300.9
ps after the block's earliest at SS (``rsp_id[0]``) and 3.3 to 224.5 ps at
FF (``vict_data[511]``). *Integration of llc_bank* tells the chip to check
hold on the outputs flat or to leave that margin.

**A resistive wire at a pin.** ``scan_out[0]`` is driven by
``scan_out_buffer_0`` (``BUFx3``) through a wire of 228.7 ps at FF, whose
slew at the pin is 722 ps::

   42.51   24.62   20.89  451.58 ^ scan_out_buffer_0/Y (BUFx3_ASAP7_75t_L)
          722.34  228.74  680.31 ^ scan_out[0] (out)

The model adds the chip's load at the buffer, where the block's own timing
sees it at the far end of that wire, so the model's clock-to-output is 34.3
ps (SS), 35.8 ps (TT) and 36.6 ps (FF) earlier than the block's. This is the
one comparison that fails. The wire is a fault of the block that no
repair in the flow mended, and sign-off's slew report of run full_2 does
not list the pin. ``scan_out`` carries nothing in functional use, and
shift timing is not in the models.

Comparison of the port timing
-----------------------------

52 ports were sampled, at least one of every kind on every interface:
request, response, fill, victim, APB, TAP, scan and test inputs. Each side
put zero external delay on each sampled port against its clock and 5 fF on
each output, with no uncertainty and no derates, so each slack is the block's
own share of the period. The block side is the timer alone on ``llc_bank.v``
with the corner's SPEF and ``llc_bank_model.sdc`` without its port budgets.
The top side is OpenROAD on the scratch top, with the abstract and the model.
The bar is 5 ps on input setup, input hold and output setup.

.. list-table::
   :header-rows: 1

   * - corner
     - inputs compared
     - input setup and hold, worst difference
     - outputs compared
     - output setup, model against block
     - ``scan_out[0]``
     - output hold, latest against earliest
     - result
   * - SS
     - 27
     - 0.0 ps
     - 23
     - 0.3 to 3.7 ps early
     - 34.3 ps early
     - 8.1 to 300.9 ps
     - fail, 1 fault
   * - TT
     - 27
     - 0.0 ps
     - 23
     - 0.3 to 4.3 ps early
     - 35.8 ps early
     - 5.3 to 245.6 ps
     - fail, 1 fault
   * - FF
     - 27
     - 0.0 ps
     - 23
     - 0.3 to 4.5 ps early
     - 36.6 ps early
     - 3.3 to 224.5 ps
     - fail, 1 fault

``scan_en`` and ``test_mode`` have no arc on either side. Lines from the
comparison at FF::

   interface port           dir    |    setup    model   diff |     hold    model   diff
   request   req_valid      inp    |   1102.3   1102.3    0.0 |   -295.2   -295.2    0.0
   response  rsp_data[0]    out    |    323.4    327.9    4.5 |    552.5    663.1  110.6
   fill      fill_valid     inp    |   1051.8   1051.8    0.0 |   -218.1   -218.1    0.0
   victim    vict_data[511] out    |    298.7    299.0    0.3 |    440.3    664.8  224.5
   apb       psel           inp    |   9822.6   9822.6    0.0 |    -37.2    -37.2    0.0
   tap       tdo            out    |   4855.9   4857.4    1.5 |   5137.8   5141.1    3.3
   scan      scan_out[0]    out    |    319.7    356.3   36.6 |    660.3    640.9  -19.4
   compare fault: scan_out[0] differs by 36.6 ps
   compare: fail at ff, 1 faults, 50 ports compared, worst difference 36.6 ps against 5 ps

Sign-off's own slack, with the budgets at the mean clock arrival, 5%
derates and the uncertainty, was set beside the model's slack under the same
budgets, counted from the block's own mean arrival with no clock driver and
no derates (``clk`` 635.1 ps at SS, 481.5 ps at TT, 393.1 ps at FF). It is
shown and not judged, since the model holds neither derates nor
uncertainty. At SS::

   interface port           |    setup    model   diff |     hold    model   diff
   request   req_wdata[0]   |    303.7    390.6   86.9 |     43.2    129.6   86.4
   response  rsp_data[0]    |     50.9     61.4   10.5 |    232.7    445.0  212.3
   fill      fill_valid     |   -167.7    -76.5   91.2 |        -    259.7      -
   fill      fill_data[0]   |    119.8    206.2   86.4 |     64.5    150.2   85.7
   victim    vict_addr[6]   |   -154.1   -141.1   13.0 |    431.8    549.9  118.1
   victim    vict_data[0]   |    -12.5     -6.8    5.7 |    115.8    395.8  280.0
   apb       prdata[0]      |   4671.3   4683.4   12.1 |    118.4    258.2  139.8
   tap       tms            |   4748.8   4769.8   21.0 |     39.7     56.2   16.5

On the mesh-stop and home-agent inputs the model reads about 86 ps more
setup and hold slack than sign-off at SS and 51 ps at FF, mostly the 5%
derates on the clock paths of about 635 ps. On the outputs it reads 1 to 13
ps more setup slack, and 87 to 294 ps more hold slack, which adds the spread
between the latest and the earliest clock-to-output. A few inputs read less
slack in the model than in sign-off's table (``req_opcode[1]``, -189.7 ps at
SS), because that table holds only the paths that are the worst of their
endpoint, and the port's own worst path is not among them.

GDS
---

KLayout read ``llc_bank.gds``::

   top cells: llc_bank
   bounding box: (0.000, 0.000) to (197.645, 294.468) um; abstract size 197.645 x 294.468 um
   pin labels: 2320 of 2320 abstract pins labelled inside their pin shape; 0 labels name no pin
   gds check: pass

The layout uses M1 to M9 with their vias and the kit's device layers. Pin
shapes and labels stand on M4 (124, west edge), M5 (2,194, north and south)
and M9 (``VDD`` and ``VSS``).

Bad inputs
----------

Each check was run once on a bad input.

* A model of SS written from ``llc_bank_func.sdc``, with the clock ports'
  driving cell kept: every input arc moved by the driver's delay, and the
  comparison failed with 76 faults::

     request   req_valid      inp    |   1102.0   1133.6   31.6 |   -444.6   -482.0  -37.4
     fill      fill_data[0]   inp    |   1421.3   1453.0   31.7 |   -476.9   -509.7  -32.8
     compare: fail at ss, 76 faults, 50 ports compared, worst difference 37.8 ps against 5 ps

* The models as ``write_timing_model`` wrote them, with ``VDD`` and ``VSS``
  as signal inputs: two pin faults, quoted above.
* The models written with the SPEF read before the SDC: outputs up to 14.2
  ps late at SS, quoted above.
* A copy of the GDS with the ``clk`` label moved 1 um up::

     gds fault: pin clk is labelled on M4 at (0.096, 209.140) um, outside its abstract pin
     gds check: fail, 1 faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - views before this run
     - views_1
   * - timing models
     - SS and FF
     - SS, TT and FF, the three corners that sign-off times
   * - supply pins in the models
     - ``VDD`` and ``VSS`` as signal inputs
     - supply pins with the corner's voltage
   * - constraints
     - one functional file
     - ``func``, ``shift`` and ``bist`` as sign-off reads them, and the
       models' own
   * - SPEF
     - copied where sign-off had extracted, else left out
     - required for every corner; a missing one fails the target
   * - load test
     - none
     - ``make views-check``: pins, placement, pin access, global route, 52
       ports through the model at each corner, GDS

Not run or not checked
----------------------

* No detailed route at the top. Pin access and a global route stand in for
  it.
* The models were compared in mode ``func`` only. Shift timing is not in the
  models, and BIST uses the same constraints.
* The resets were left out of the sample. Their arcs come from
  ``set_max_delay -ignore_clock_latency``, which the top does not repeat.
* The model's load tables were compared at 5 fF only, and the setup and hold
  arcs at the budgets' driver only.
* For inputs, sign-off lists a port's slack only where it starts the worst
  path of an endpoint, so the sign-off table leaves some sampled inputs out.
* The GDS was not compared with the abstract's obstructions, and no LVS of
  the GDS against ``llc_bank.v`` was run here. Sign-off's ``lvs`` passed in
  run full_2.
