Global route and the strip above the south banks
================================================

Run: ``make grt`` on the clock-tree database of commit cf90cd8, eight
threads. Pin access passed on every bank, and the global router then ran
out of iterations without removing the overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_checkpoint.u_flptr_store.g_tag\[44\].pointer_clk

The run was stopped 21 iterations into the second set of 30. The router
prints its overflow table only at the end, so the congestion reports that
it writes every five iterations were read instead.

Cause
-----

Every congested cell of those reports lies in the strip between the notch's
south edge and banks 4 and 6, and nearly all of it is horizontal. In the
last report, 40 of the 49 overflowing tracks lie within 8 um of the inner
corner's column, above bank 4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - congestion report
     - cells over capacity
     - overflow (tracks)
     - share in the strip
   * - 5th iteration of the second set
     - 351
     - 591
     - all
   * - 10th
     - 212
     - 938
     - all
   * - 15th
     - 99
     - 170
     - all
   * - 20th
     - 32
     - 49
     - all

Placement density in 6 um bins, read from the clock-tree database, shows the
strip (10.8 um tall) filled to 84 to 101% from the inner corner to the east
edge, against 60 to 66% in the logic west of it. The strip holds the banks'
write data and restore registers for registers 32 to 63, the free-list
pointer flip-flops and their clock gates, and 192 hold buffers. The rename
wires of registers 32 to 63 come down from the notch's pins into this strip
and turn west toward the banks' pins, so the strip carries both the densest
logic and the horizontal wiring.

Fix
---

The strip grows from 10.8 to 16.2 um, moving both bank groups 5.4 um away
from the notch, and a soft placement blockage over it keeps the global
placer's logic out, while legalization and repair may still use it. Three
variants were run from the floorplan through global route on the netlist of
cf90cd8:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - strip above banks 4 to 7
     - strip density after placement
     - clock tree (cells, setup, hold)
     - global route
   * - 10.8 um, no blockage (the run above)
     - 84 to 101%
     - 53,394, -1.1 ps, met
     - not converged after 51 extra iterations
   * - 16.2 um, partial blockage at 50%
     - not reached
     - not reached
     - detailed placement failed on 330 instances in the strip (DPL-0034)
   * - 16.2 um, no blockage
     - 60 to 70%
     - 53,469, +1.0 ps, met
     - overflow left after 2 extra iterations in 4 minutes, stopped
   * - 16.2 um, soft blockage
     - 0 to 2%
     - 51,680, +4.0 ps, met
     - no overflow after 1 extra iteration, 51 s

With the soft blockage the global route ends with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              414858        203891           49.15%             0 /  0 /  0
    M3              604540        321099           53.11%             0 /  0 /  0
    M4              463634        183529           39.58%             0 /  0 /  0
    M5              478156        145867           30.51%             0 /  0 /  0
    M6              331629         71147           21.45%             0 /  0 /  0
    M7              354080         15442            4.36%             0 /  0 /  0
    Total          2646897        940975           35.55%             0 /  0 /  0

The logic that filled the strip moved into the corner west of bank 4 and into
the channel between the bank columns, both at 35 to 60% density. The tree
needed 1,800 fewer cells, most of them hold buffers. The design keeps the
16.2 um strip with the soft blockage.

Routed run
----------

The frozen RTL (5ca21a6) with the flow of 262ef59 placed 45,138 cells at
55.2% of the L's core, and the clock tree ended with setup +3.2 ps at SS and
hold met (+17.4 ps at SS, +12.6 ps at FF). Its global route needed 16 extra
iterations, with the remaining overflow (99 tracks after five) in the
dependency matrix at the middle of the die, and then ended with none:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after global route and repair
     - SS
     - FF
   * - setup WNS
     - 0.0 ps
     - +331.7 ps
   * - hold, worst endpoint
     - +15.6 ps
     - +13.6 ps

The database then held 54,121 cells (4.9% SLVT) covering 59.9% of the L's
core. The picture, runs/global-route.png, shows the cells of that database
coloured by unit, with the strip above banks 4 to 7 left to the wires.

Clocks and views on the database after global route
---------------------------------------------------

``make report-clocks`` on that database, with parasitics estimated from
placement and clock wires on M5, gave the insertion delays below. The banks
are clocked early on purpose, from a buffer beside each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 14 14 14 12

   * - domain
     - corner
     - sinks
     - min (ps)
     - max (ps)
     - mean (ps)
     - skew (ps)
   * - ``core_clk`` flip-flops
     - SS
     - 11,702
     - 360.8
     - 446.4
     - 397.6
     - 85.6
   * - ``core_clk`` banks
     - SS
     - 8
     - 234.0
     - 415.3
     - 307.7
     - 181.4
   * - ``reg_clk`` flip-flops
     - SS
     - 51
     - 108.4
     - 109.4
     - 109.1
     - 1.1
   * - ``core_clk`` flip-flops
     - FF
     - 11,702
     - 209.5
     - 259.7
     - 231.8
     - 50.2
   * - ``core_clk`` banks
     - FF
     - 8
     - 142.5
     - 243.6
     - 183.9
     - 101.1
   * - ``reg_clk`` flip-flops
     - FF
     - 51
     - 59.2
     - 60.1
     - 59.7
     - 0.9

The views target ran on the same database (``VIEWS_STAGE=5_1_grt``), with
parasitics estimated from placement and without the GDS, which only the
routed run gives. The abstract cut to the L passed its check, and the check
reported the uncut abstract, a missing pin and a pin moved into the notch.
Both timing models, both netlists, the SPEF files and the constraints were
written, the models in about 80 s each.
