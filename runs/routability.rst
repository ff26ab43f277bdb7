Placement padding, hold margin and the second detailed route
=============================================================

The first detailed route of the frozen design ("Detailed route of the frozen
design, first attempt") spent 1 h 43 min in its first iteration and left
49,111 violations, 38% of them on M2, most of them in the dependency matrix.
Three changes were tried at placement and global route before the router was
started again. All runs below use eight threads on the frozen RTL (5ca21a6).

Padding and hold margin
-----------------------

Placement now pads every cell by one site on each side, in global and in
detailed placement, so that neighbouring cells' M1 pins keep a gap for the
router's vias to M2. The padded cells fill 61.7% of the free core in global
placement, so the target density rises from 0.60 to 0.64. The hold margin of
repair drops from 15 to 5 ps, on top of the 8 ps hold uncertainty of the
constraints. Setup was met at every stage:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - frozen run (262ef59)
     - padded, 5 ps margin (c2e99db)
   * - placement, utilization of the L's core
     - 55.2%
     - 55.4%
   * - placement, setup WNS at SS
     - +1.6 ps
     - +6.7 ps
   * - hold buffers from repair after the tree
     - not recorded
     - 2,929
   * - cells after the tree
     - 53,479
     - 51,438
   * - cells after global route and repair
     - 54,121
     - 51,655
   * - utilization of the L's core after global route
     - 59.9%
     - 58.9%
   * - hold after global route, SS and FF
     - +15.6 ps, +13.6 ps
     - +20.1 ps, +4.9 ps
   * - global route with 0.25 on every layer
     - no overflow after 16 extra iterations (947 s)
     - no overflow after about 11 extra iterations (600 s)

In the padded run's global route, M2 is 57% used, M3 62%, M4 53%, M5 44%, M6
41% and M7 20%.

Tighter M2 and M3 in the global route
-------------------------------------

On the padded placement, the global route was run with smaller M2 and M3
capacity, so that it would leave more of both to the detailed router. Neither
setting converged, and both were stopped:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - adjustment, M2 / M3 / M4 to M7
     - overflow after 5 extra iterations
     - after 10
     - after 15
     - after 20
   * - 0.5 / 0.4 / 0.25
     - 1,528 tracks
     - 773
     - 538
     - 779
   * - 0.4 / 0.3 / 0.25
     - 479
     - 160
     - 68
     - 52

With 0.4 and 0.3 the router went on into its second set of 30 iterations,
with the clock nets' spacing rules dropped, and still had 25 tracks of
overflow after 15 of them. The last overflow of that run lay in single
tracks of horizontal capacity at x = 50.7, 55.9 and 61.6 um, from y = 12 to
75 um, over the dependency matrix. The detailed route below therefore starts
from the global route with the platform's 0.25 on every layer.

Matrix registers as an array
----------------------------

The matrix's 6,320 registers were also tried as a fixed array (columns left
to right, tags bottom to top, four rows to a tag) in a region of 82 x 86 um,
with the placer putting the logic around them. Each tag's row signals and
each column's select would then run straight, where the free placement
spreads every one of those 400 nets over the whole matrix. It was judged by a
global route of the placement alone (no timing repair, 0.5 / 0.4 / 0.25, 10
extra iterations with congestion allowed), against the same route of an
unstructured placement with the same padding:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - placement
     - overflow after 10 extra iterations
     - wire length
   * - unstructured, padded, density 0.64
     - 1,732 tracks
     - 922 mm
   * - matrix registers as an array, density 0.70
     - 138,708 tracks
     - 1,159 mm

The synthesized matrix shares its gates and buffer trees across rows and
columns in an order that does not follow the array, and the placer could not
keep each register's next-state gate beside it (2.3 um apart on average, 319
more than 10 um apart, against 0.5 um in the free placement). The array was
dropped and no script for it is kept.

A larger die
------------

The same flow was run with the die grown from 154 to 166 um on each side
(an L core of 22,992 um2 instead of 19,724, the notch and the banks moved
with it by the floorplan scripts), at four threads up to the global route.
After the tree the design filled 50.4% of the L's core (51,408 cells), with
setup 0.3 ps short at SS by the placement estimate. With 0.5 on M2 and 0.4
on M3, where the 154 um die stalled, the global route converged:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - die, adjustment 0.5 / 0.4 / 0.25
     - overflow after 5 extra iterations
     - after 10
     - after 15
     - end
   * - 154 um
     - 1,528 tracks
     - 773
     - 538
     - 779 after 20, stopped
   * - 166 um
     - 322
     - 63
     - 3
     - 0 after 16

The global route then used 53% of M2, 57% of M3, 52% of M4, 46% of M5, 41% of
M6 and 24% of M7. Timing repair on the global route's parasitics followed
(118 setup endpoints repaired, the worst at -145 ps before repair, all met
after), but the incremental global route after it ended with overflow
(GRT-0116), and the stage stopped. Run again from the same clock-tree
database with 0.4 on M2 and 0.3 on M3, the global route converged after
about 11 extra iterations and the incremental route after repair passed, with
M2 at 51% and M3 at 53%, but setup was left at -71.7 ps (TNS -567 ps) at SS,
where the 154 um die had met it. The tightest setup skew there is from
``rn_grant_valid`` to the snapshot clock gate (436.7 ps of source latency
against 222.7 ps at the gate).

The routing demand of the matrix is therefore met by about 16% more area,
which the specification's utilization target (54% at RTL freeze) does not
foresee, and which costs setup on the longer wires. The design stays at
154 um for this pass.

Second detailed route
---------------------

Run: ``make final`` on commit b418126, eight threads, from the padded
placement's global route with 0.25 on every layer. The router stops after its
first pass (``DETAILED_ROUTE_END_ITERATION`` = 0), because a second pass over
the matrix would take longer than the rest of the flow, and a new run of the
router starts again from the guides. An earlier run of this flow with the
end at 1 went on into the second pass (the setting is the last pass, not the
number of passes) and was stopped there.

The first pass took 57 min (6 h 52 min of CPU) and 21.9 GB, against 1 h 43 min
and 22 GB in the frozen run, and left 44,962 violations against 49,111::

    [INFO DRT-0199]   Number of violations = 44962.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    980      0    825      0     85      0     34      0
    EOL                  0   1657      0    981      0    689      0    127      0     11      0      3
    Metal Spacing     1004   1135      0   3633      0   1539      0    639      0     77      0     43
    Recheck             17   3216      0   2295      0    947      0    389      0     94      0     20
    Short                0   4188    310   2245     54   1643     93    622     25    233      4     32
    eolKeepOut           0   7566      0   3177      0   3653      0    603      0     52      0     20

The wires total 742 mm (M2 116, M3 226, M4 162, M5 119, M6 79, M7 40) with
840,390 vias. Check_antennas found no violation, so no diode was added. The
progress lines again show no violation in the first fifth of the tiles,
13,105 after 30% and 31,890 after 80%, so the violations lie where the matrix
is placed.

The final report of the flow (merged view, extracted parasitics) reads setup
WNS -58.9 ps and TNS -415.7 ps at SS, and hold WNS -6.9 ps and TNS -56.1 ps at
FF. After global route, with estimated wires, setup and hold had been met.
The unrepaired shorts and detours of the first pass are in these figures.

Signoff run
-----------

Run: ``signoff run signoff/pheasant_bru.toml --record`` on that layout, eight
jobs, 25 min. Its figures are in runs/signoff.csv and every failing check is
in signoff/pending. Equivalence, the RTL and gate-level simulations,
structure, crossings, placement, macros, grid, power, IR drop, corners and
parasitics passed, and the antenna check does not apply to the kit. What
failed comes from the unfinished route:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - figure
   * - routing
     - 34,744 rule markers and 7,161 shorts, in the matrix region
   * - drc
     - 1,427 violations beyond the stock block's markers (M4 spacing 713, M4
       bends 372, V4 spacing 148)
   * - lvs
     - 1,623 shorts
   * - slack
     - setup -58.9 ps at SS in ``func`` (TNS -415.7 ps, 21 endpoints, worst
       ``recovery_select[49]`` to a queue port's clear gate); hold -6.9 ps
       at FF in ``func`` and ``shift`` (TNS -56.1 ps, 22 endpoints, the kill
       vector to the queue ports' mask copies)
   * - clocks
     - clock slew 77.6 ps at TT on 8 register clock pins (at most 60)
   * - electrical
     - slew over 320 ps on 255 pins at SS (worst 441.8 ps); ``scan_in[5]``
       and ``scan_in[8]`` meet logic without a buffer

Other figures of the run: static drop 1.33% (9.3 mV), power 70.5 mW on the
bench workload (42.3 mW in the banks, 14.6 mW in the clock tree, leakage
1.1 mW), shift setup +488.7 ps at SS, hold +13.6 ps at SS, clock latency
398.8 ps at SS with 127.7 ps of skew, and 57.6 ps of skew at the port
registers. The project's own clock report on the routed database gives
core_clk 347.4 to 476.6 ps at SS (129.3 ps of skew) and 203.2 to 280.8 ps at
FF, reg_clk 106.3 to 107.6 ps at SS. Scan shift through all sixteen chains,
the four-state reset simulation, the floorplan check (59.4% of the L's core
without filler cells), SLVT (5.2%) and the 64x256 check passed on the routed
netlist, database and GDS.

Stage run times at eight threads, from the flow's logs: synthesis 2.3 min,
floorplan 1.3 min, placement 8.1 min, clock tree 4.9 min, global route
10.0 min, detailed route 58.6 min, fill, final report and GDS 6.0 min, and the
signoff run 25 min.

Next run
--------

The router's first pass leaves the matrix unrouted at 58.9% of the L's core.
The next attempt is judged at global route with 0.5 on M2 and 0.4 on M3, on
either the larger die with its setup repaired (the grant to snapshot gate
path) or a placement that lowers the matrix's density alone, and only a
global route without overflow at those settings goes to the detailed router
with its full number of passes.
