cts_6: the changed RTL through global routing
=============================================

This run takes the RTL changed after run full_2 through synthesis, placement,
the clock tree of run cts_5 and global routing, at eight threads
(commit e7cdb6f for the RTL, flow of c321e4c). The outline is now fixed at
the frozen die (197.645 x 294.468 um), since 54% utilization of the grown
netlist would have given a larger one. No detailed routing was run.

The RTL changes behind it, each with its reason in its commit message:

* the response queue and the victim buffer drive every output bit from
  slot A, with slot B as the skid, and ``rsp_ready`` and ``vict_ready``
  choose between hold and load at slot A's data inputs rather than reach a
  gate enable;
* kept copies of the BIST active flag (one per macro wrapper), of the
  fill-write flag (one per 64-bit slice, each registering the stage valid)
  and of the read select and keeps (one per slice);
* the APB crossing's fixes for a short core reset and an APB reset in a
  handshake.

Figures
-------

Flow figures, func and shift together in the flow's SDC, SS. At global
routing the flow's report uses global-route parasitics. The table of
classes comes from an STA session of its own on the globally routed
database with placement estimates, which reads about 80 ps worse.

.. list-table::
   :header-rows: 1

   * - figure
     - full_2 (frozen RTL)
     - cts_5, third pass (frozen RTL)
     - cts_6
   * - placed cells (after the tree; cts_6 at global routing)
     - 49,590
     - 49,073
     - 51,155 (59.3% utilization, 7.2% SLVT, 99.0% of 12,513 flops gated)
   * - hold buffers
     - 6,485
     - 6,538
     - 2,824
   * - gate copies, of them behind ports
     - 83, none
     - 120 behind ports
     - 177, 7 gates behind ports copied to leaves
   * - balancing buffers ahead of / below gates
     - 723 / 0
     - 157 / 287
     - 160 / 256
   * - setup WNS / TNS after the tree, flow (ps)
     - -182.5 / -35,874
     - -120.7 / -43,623
     - -293.3 / -157,153
   * - setup WNS / TNS at global routing, flow (ps)
     - -213.1 / -6,893
     - -161.7 / -20,438
     - -232.4 / -100,202
   * - worst hold after repair, flow (ps)
     - -3.9
     - +1.3
     - +1.1
   * - global-route overflow, wire length
     - 0, 945,043 um
     - 0
     - 0, 956,417 um

Failing endpoints by class at global routing (placement estimates, SS)::

   512  -316.3  u_core.u_victim_buffer.out_data[*]
    56  -244.3  u_core.u_intake.g_fill_entry[*].u_gate copies, ENA
    50  -159.6  u_core.u_intake.g_req_entry[*].u_data_gate copies, ENA
     2  -137.8  u_core.u_issue.victim_credit_q[*]
     4  -119.2  scan_out[*]
    38  -111.9  u_core.u_victim_buffer.out_header[*]
   217   -84.5  u_core.u_response_queue.out_data[*]
     2   -64.5  vict_valid
     9   -25.4  vict_addr[*]
   911 endpoints in all

What it shows
-------------

The outputs are now met or nearly so: the victim address misses by 25 ps
against 154 ps in full_2, and the response data by nothing. The cost has
moved to the inputs. ``vict_ready`` reaches the hold select of 550 victim
slot flops through a buffer tree of about 610 ps::

   550.0 1239.8 v input external delay
         1245.8 v vict_ready (in)
         1356.3 v rebuffer13441/Y (BUFx12f_ASAP7_75t_SL)
         1470.5 v _54943_/Y (OR2x6_ASAP7_75t_SL)
         1640.2 v place12103/Y (BUFx12f_ASAP7_75t_SL)
         1759.6 v place12102/Y (BUFx6f_ASAP7_75t_SL)    fanout 43
         1851.7 ^ u_core.u_victim_buffer.out_data[23]$_DFFE_PN_/D
         -293.3   slack (VIOLATED)

and the capturing flops are clocked about 110 ps ahead of the register that
the port budget counts from. The same geometry holds ``fill_valid``: the
placement put the fill skid entries in the data channels (y 107 to 211 um,
median 170 um) and their control at y 211 um, while the fill pins are on
the south edge, so the enable of each entry's gate copies travels some
200 um from the pin and back. Every home-agent port (``fill_valid``,
``vict_ready``, ``fill_ready``, ``vict_valid``) is on the worst list, and
the mesh-stop ports are not, except the request skid enable.

The hold repair, which now runs after the balancing and the restitch of
the chains by leaf, spent 2,824 buffers against 6,485.

Next
----

The fill skid and the victim buffer must sit in the south band beside
their pins. Runs place_5 and place_6 below try it with a placement region.

place_5: a region for the south band
------------------------------------

An ``INCLUSIVE`` region over the whole south band (the 28 um below the data
macros, full width), holding the 2,221 cells of the fill skid, its control
and the victim buffer, stopped detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 242 instances:
   [INFO DPL-0035]  wire18577
   [ERROR DPL-0036] Detailed placement failed.

The failing cells were repeaters and gates that global placement had put
just above the band, in the 3.5 um gap between the two data columns at
x 96 um, where there are no rows, and which the legalizer would not move
into the region's rows.

place_6: the region over the lower 18 um of the band
----------------------------------------------------

With the region cut to the lower 18 um of the band, leaving its top rows
free, detailed placement passed (``Found 0 cells in wrong regions``). The
fill data flops moved from the data channels (y 107 to 211 um) to y 4 to
20 um, and the fill skid's control flops to y 19 um. The same clock tree
then gave, against cts_6 (flow figures after the tree, and the classes from
the same STA session on the tree's database)::

                                             cts_6      place_6
   setup WNS / TNS after repair (ps)         -293.3     -164.3 / -21,829
   worst hold after repair (ps)              +1.1       -48.0, 6,635 hold buffers
   victim slot A data (512 endpoints)        -293       -111
   fill-skid gate copies, ENA                -220       -90
   request-skid gate copies, ENA             -130       -93
   victim credits / fill_ready_q / root enable
                                             -84 / -59 / -0.5
                                                        -139 / -131 / -138
   response slot A data                      -67        -59

The region fixes the class it was made for, but two costs came with it.
The fill skid's control flops (ready, counts, pointers), which were in the
region, and the victim slot valids now sit 200 um from the issue logic and
the credit counters that they feed, so those paths took their place among
the worst. And hold repair after the tree stopped at -48 ps with 6,635
buffers, against +1.1 ps with 2,824, on the response queue, the write stage
and the BIST controller, which this run has not yet explained. A second
variant, whose region holds only the fill entries and the victim buffer's
data, header and slot gates, was started from placement at the end of this
session and stopped in setup repair after its tree, so it gave no figure.

Its global route (flow figures with global-route parasitics) halved the
setup miss of cts_6, with no overflow and 9% more wire:

.. list-table::
   :header-rows: 1

   * - at global routing
     - cts_6
     - place_6
   * - setup WNS / TNS (ps)
     - -232.4 / -100,202
     - -116.1 / -41,162
   * - worst hold, FF (ps)
     - not reported
     - -43.0, ``fill_data[17]`` into its fill entry flop
   * - overflow, wire length
     - 0, 956,417 um
     - 0, 1,041,805 um

The worst hold path is an input port into a flop that now sits beside its
pin, with no wire between them to delay it. The region is taken into the
flow (``flow/floorplan.tcl``) on this evidence. The make target of this
global route stopped after writing its database, because a second global
route started by mistake in the same folder had taken its log file; the
database and report were complete.

The region as placed (``flow/floorplan.tcl``, appended after the macros)::

   set south_band [odb::dbRegion_create $block south_band]
   $south_band setRegionType INCLUSIVE
   odb::dbBox_create $south_band [dbu $core_lx] [dbu $core_ly] [dbu $core_ux] [dbu [expr {$core_ly + 18.0}]]
   set south_group [odb::dbGroup_create $south_band south_band]
   # members: u_core.u_intake.g_fill_entry*, u_core.u_intake.fill_*, u_core.u_victim_buffer.*
