Detailed route of the frozen design, first attempt
==================================================

Run: ``make final`` on commit 262ef59 (RTL frozen at 5ca21a6), eight
threads, from the global route without overflow that is recorded in "Global
route and the strip above the south banks". The run was still in the
router's second iteration when the session ended, so it left no routed
database, no GDS and no signoff run.

First iteration
---------------

The first iteration took 1 h 43 min of wall time (12 h of CPU) and 22 GB at
its peak, and ended with 49,111 violations::

    [INFO DRT-0199]   Number of violations = 49111.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1133      0    952      0     99      0     33      0
    EOL                  0   1777      0   1063      0    795      0    161      0     12      0      2
    Metal Spacing     1099   1213      0   3743      0   1863      0    667      0     89      0     50
    Recheck             23   3103      0   2301      0    972      0    487      0    177      0     31
    Short                0   4576    336   2539     53   1888    107    669     25    272     12     33
    eolKeepOut           0   8082      0   3477      0   4268      0    836      0     73      0     19

The wires total 717 mm, with 111 mm on M2, 211 mm on M3, 156 mm on M4,
120 mm on M5, 81 mm on M6 and 39 mm on M7, and 859,384 vias, half of them
between M2 and M3. The router's progress lines counted no violation after a
fifth of its tiles, 8,093 after 30% and 42,017 at the end of the pass.

Diagnosis
---------

M2 carries 38% of the violations and M3 and M4 most of the rest. The global
route had left M2 at 55% and M3 at 58% of their derated capacity, with the
platform's single adjustment of 0.25 on every layer, so the global router
saw room that the detailed router, which must also reach every cell pin
from M2, does not have. The database also holds 6,324 hold buffers (12% of
its 54,121 cells), added by repair with a hold margin of 15 ps: 1,414 ahead
of scan inputs, 1,189 ahead of data inputs and 2,075 in chains of hold
buffers. They sit among the registers that they delay, which are the densest
parts of the die. The placed design covers 55.2% of the L's core, and 59.9%
after the clock tree and repair.

Global route with tighter M2 and M3
-----------------------------------

To test that diagnosis, the global route alone was run again on the same
clock-tree database, with adjustments of 0.5 on M2 and 0.4 on M3 and the
platform's 0.25 above. M2 then keeps 273,736 of its 574,785 units of routing
resource and M3 463,249 of 814,001. The overflow did not clear:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route, same placement
     - overflow after 5 extra iterations
     - after 10
   * - 0.25 on every layer (the routed run)
     - 99 tracks in 82 cells
     - 23 tracks in 22 cells
   * - 0.5 on M2, 0.4 on M3
     - 2,240 tracks in 1,574 cells
     - 1,052 tracks in 839 cells

The overflow of the second run lies in the dependency matrix, at x from 40 to
80 um and y below 80 um, where placement is densest. The run was stopped after
12 extra iterations. The placement there needs more M2 and M3 than the
detailed router can give, and the stock adjustment of 0.25 hides it from the
global router.

Next run
--------

Demand must fall where the matrix lies, rather than be moved between layers.
The next attempt lowers the placement density over the matrix and cuts the
hold buffers, whose 15 ps repair margin is to be checked against the hold
slack that signoff reports at FF. It is judged at global route, with the
tighter M2 and M3 adjustments in the global route only, before the detailed
router starts.
