route_1: detailed routing of cts_2
==================================

The globally routed database of run cts_2 (RTL of commit 004ea1a, no
overflow) went to the flow's detailed router with 8 threads. The first pass
took 57 minutes and left::

   [INFO DRT-0199]   Number of violations = 21741.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    322      0    361      0     39      0    121      0
   EOL                  0    688      0    331      0    153      0     26      0      3      0      0
   Metal Spacing      435    466      0   1516      0    279      0    162      0     23      0     34
   Recheck             17   3537      0   2504      0    680      0    173      0     39      0      7
   Short                0   2019    134   1005     26    237     29    337     14     78      8    106
   eolKeepOut           0   3894      0   1097      0    682      0    150      0      9      0      0
   Total wire length = 842078 um.

Diagnosis
---------

Two thirds of the violations are on M2 and M3, where the cells sit densest:
the macro channels and the west half of the north band (see the picture of
cts_2), at 60% utilization after 7,875 hold buffers. Global routing saw
only 41% usage on M3, so the congestion is local to the cell rows and their
pin access rather than a shortage of tracks across the block.

Outcome
-------

The run was stopped in its later passes, so it gave
no routed database, GDS or sign-off run. The next run should start from
fewer hold buffers (a clock tree balanced by script), keep the
placer out of the channel mouths, and raise the global router's layer
adjustments on M2 and M3 so that it spreads the wiring before detailed
routing.
