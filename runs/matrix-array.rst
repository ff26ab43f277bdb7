Dependency matrix: diagnosis, array trials and the full detailed route
======================================================================

The second detailed route stopped after the router's first pass, with 44,962
violations over the dependency matrix ("Placement padding, hold margin and
the second detailed route"). This record covers what was measured on that
layout, four trials of the matrix as a placed array, and the router run
with its full number of passes. All runs use eight threads.

Diagnosis
---------

``scripts/diagnose_matrix.py`` was run on the routed database of commit
523b140 with the router's violation report. It counts as the matrix its
6,320 registers, the gates of their next-state cones and the gates of the
column OR trees (21,105 cells, 4,172 um2), and splits the L's rows into bins
of 10 x 10 um::

    bins of 10 um: 88 mostly matrix at 56.9% cell density, 76 others at 48.2%
    violations in matrix bins: 29544 of 39891 (74.1%), 336 a bin; M2 10542, M3 8101
    violations in other bins: 10347 of 39891 (25.9%), 136 a bin; M2 4834, M3 3102

The matrix is denser than the rest of the core, but by less than a fifth,
while it holds two and a half times the violations per bin. The broadcast
nets of the matrix explain the difference. Each of the 400 nets below, with
its buffer tree, reaches every column or every tag of the matrix, and the
free placement spreads its loads over the whole matrix:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - broadcast
     - nets
     - buffers
     - routed length
     - length a net
   * - column clocks (after each column's clock gate)
     - 80
     - 1,128
     - 45.3 mm
     - 566 um
   * - take selects and their decode
     - 118
     - 806
     - 64.3 mm
     - 545 um
   * - take live bits
     - 80
     - 605
     - 48.6 mm
     - 608 um
   * - recovery selects
     - 80
     - 688
     - 58.8 mm
     - 735 um

Together they carry 219 mm of the layout's 742 mm of wire. A net that runs
straight across the matrix would need about 90 um. Of the 3,657 hold
buffers, 13 drive matrix registers directly, so hold repair is not the
matrix's problem.

Matrix as an array
------------------

The matrix was then placed as an array: column *c* as a band of four rows,
and each tag at the same slot of every band, 20 slots of 4.32 um and 80
bands of 1.08 um between the queue-port strip and the banks (86.4 x 86.4 um
from x = 12.42 um, y = 18.36 um). The cells were placed by a script before
global placement, which placed the rest around them. Each trial was judged
at the global route:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - trial
     - what was placed
     - result
   * - 1, synthesized netlist as before
     - each register with its next-state gate, in tag order
     - more than 20,000 congested gcells after 10 extra iterations at 0.5
       on M2 and 0.4 on M3 (the report stops there)
   * - 2, groups of four tags kept whole through synthesis
     - not placed
     - 52,854 cells and 46% SLVT at synthesis, against 42,499 and 12%
   * - 3, groups of four tags built from cells, released after global
       placement
     - the 1,600 groups, then free
     - legalisation and repair moved more than a third of the group cells off their
       slots; 2,544 and 1,353 tracks of overflow after 5 and 10 iterations
   * - 4, as 3, fixed for the rest of the flow
     - the 1,600 groups, fixed
     - see below

Trial 1 failed on the OR trees. Synthesis builds each column's OR tree in an
order of its own. Walking the tree of column 7 meets the bits 51, 43, 22, 12,
66 first, and that of column 8 the bits 70, 12, 51, 5, 49. No placement of
tags serves every column, and in tag order the tree's gates span the band:
the register outputs in the array had 123.7 mm of horizontal extent,
against 70.4 mm in the free placement.

Trial 2 kept each group as a module of its own. Each of the 1,600 copies was
mapped alone, with its own inverters and fast cells, which the SLVT limit
does not allow.

Trials 3 and 4 build each group from cells: per tag a NAND2, an OAI22 and the
register, and per group two OA22 and a NAND2 for its share of the column's
OR tree, with the column's inverted write, clear, live and select lines
made once outside the groups. Synthesis then gave 43,874 cells with 5.3%
SLVT, and each group is the same tile. In trial 3 the group cells were free
after global placement, and legalisation moved more than a third of them away, up to
eight bands. In trial 4 they stayed fixed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - free placement (523b140)
     - array, trial 4
   * - signal wire length after placement (half perimeter)
     - 549 mm
     - 348 mm
   * - setup at SS after the tree and its repair
     - +1.2 ps
     - -51.0 ps (TNS -625 ps)
   * - global route, 0.5 on M2 and 0.4 on M3, overflow after 5, 10 and 15
       extra iterations
     - 1,528, 773, 538 tracks
     - 1,985, 1,414, 1,283 tracks
   * - global route, 0.25 on every layer, overflow after 5, 10 and 15
       extra iterations
     - 28, 4, none (converged after 11)
     - 1,158, 762, 661 tracks

The array cut the wire length by more than a third and still routed far
worse. After 15 iterations at 0.25, 350 of the 369 congested gcells lay
inside the array, and all of them lacked horizontal tracks. The tiles pack a
tag's three cells into about 2.5 um of the 4.32 um slot, and the placer's
routability mode, which spreads cells where demand is high, cannot move
fixed cells. The free placement spreads the same cells as the demand
requires. The worst setup paths run from the take tag's decode to the queue
ports' clear gates: each take select now drives its band and its slot, an L
of about 170 um.

The array was dropped for this pass. Its RTL and scripts are not in the
flow.

Full detailed route
-------------------

The router was started with its full number of passes on the global route
of the padded placement (the flow of commit 523b140, 0.25 on every layer),
at eight threads, in the background of the trials above:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - pass
     - violations after it
     - time
     - peak memory
   * - 0
     - 44,962
     - 51.7 min
     - 22.9 GB
   * - 1
     - 13,014
     - 78.1 min
     - 26.4 GB

The third pass had reached 30% with 12,623 violations after 19.6 min when
the run was stopped to free the memory for the route below.

Global route with the upper layers opened
-----------------------------------------

With 0.5 on M2 and 0.4 on M3, the free placement's global route had stalled
between 500 and 800 tracks of overflow, while the router needs that room on M2 and M3
to reach the pins. The stalls lay in horizontal capacity over the matrix, and
M4 and M6, the other horizontal layers, were only 53% and 41% used with the
platform's 0.25. The route was run again from the same clock-tree database
with M4 to M7 derated by 0.1 instead::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              273638        163039           59.58%             0 /  0 /  0
    M3              463249        300124           64.79%             0 /  0 /  0
    M4              521122        288220           55.31%             0 /  0 /  0
    M5              542460        248137           45.74%             0 /  0 /  0
    M6              430529        167304           38.86%             0 /  0 /  0
    M7              460703         97374           21.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 852920 um

It converged after about 11 extra iterations (2 tracks after 5, 1 after 10)
in 7.2 min, with 852.9 mm of wire against 861.6 mm. Repair on its parasitics
left setup met at SS (worst endpoint +0.6 ps) and hold met at FF (+5.0 ps),
with 51,545 cells. This is the global route that the flow now uses
(``flow/scripts/grt_pre.tcl``).

Its router, with all passes, was started on this global route. The first
pass took 46.3 min (peak 21.5 GB) and left 35,247 violations, against
44,962 on the platform's global route. Halfway through the second pass it
counted 26,939, against 35,134 at the same point on the platform's route,
and it was stopped there, about 40 min into that pass, to free the machine
for the flow with the clock gate copies below.

Clock gate copies
-----------------

The clock report on the clock-tree database of the same flow gave 337 to
458 ps at SS at the registers (121 ps of skew, placement estimates). Grouped
by the clock gate above each register, the spread came from the matrix::

    skew: free                                   1158   370.7   412.8   384.8
    skew: u_queue_ports.g_queue[*].u_kill_gate    800   355.8   434.1   407.1
    skew: u_dep_matrix.g_column[*].u_gate        6320   336.9   457.5   400.6

(registers, earliest, latest and mean arrival in ps). Each column's 79
registers are spread over the whole matrix, so each column gate drove a
net of about 570 um, which the tree builder buffered with 14 buffers on
average, in subtrees of differing depth. The tree step was made to copy every
clock gate with more than 20 registers once for each cluster of about 20
(k-means on the register locations), with the copy at the cluster's centre
and the gate's own clock, enable and test inputs. On the same placement
this gave 387 copies:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree, placement estimates
     - one gate for each enable
     - gate copies
   * - core_clk at the registers, SS
     - 336.9 to 457.5 ps (120.6 ps of skew)
     - 331.9 to 390.9 ps (59.0 ps)
   * - core_clk at the registers, FF
     - 197.2 to 264.9 ps (67.7 ps)
     - 193.7 to 237.1 ps (43.3 ps)
   * - banks, SS
     - 294.7 to 407.5 ps
     - 281.2 to 370.7 ps
   * - hold buffers from the tree step's repair
     - 2,929
     - 2,773
   * - setup at SS after the tree's repair
     - +1.2 ps
     - -0.1 ps
   * - cells
     - 51,438
     - 51,885

The global route that followed converged without overflow, but the
legalisation after its repair failed on two new hold buffers::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  hold15550
    [INFO DPL-0035]  hold18099
    [ERROR DPL-0036] Detailed placement failed.

Where they were to go was not found in this pass. The copies were then kept
to the 80 matrix column gates (240 copies), and the flow ran through the
global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - one gate for each enable
     - every large gate copied
     - matrix gates copied
   * - core_clk at the registers, SS, after the tree
     - 336.9 to 457.5 ps (120.6)
     - 331.9 to 390.9 ps (59.0)
     - 350.5 to 434.5 ps (84.0)
   * - core_clk at the registers, FF, after the tree
     - 197.2 to 264.9 ps (67.7)
     - 193.7 to 237.1 ps (43.3)
     - 204.2 to 262.8 ps (58.6)
   * - hold buffers from the tree step's repair
     - 2,929
     - 2,773
     - 1,709
   * - setup at SS after the tree's repair
     - +1.2 ps
     - -0.1 ps
     - -1.4 ps
   * - global route (0.5 / 0.4 / 0.1)
     - no overflow
     - no overflow, legalisation failed
     - no overflow
   * - setup and hold after the global route's repair
     - +0.6 ps, +5.0 ps at FF
     - not reached
     - -8.8 ps (TNS -14.3 ps), +4.5 ps at FF
   * - cells after the global route
     - 51,545
     - not reached
     - 52,429

With the matrix gates copied, the registers latest on the tree are now the
free ones (392.5 to 434.5 ps) and the queue ports and free-list pointers,
not the matrix, and the skew stays above the plan's 80 ps. The flow keeps
the matrix gates' copies. Setup after the global route is within the 20 ps
that the judgement at global route allows, and its last 8.8 ps are left to
repair on the routed database. The routed and extracted figures, and the
clock slew at TT, are not yet measured with the copies.

ECO stage
---------

``make eco`` repairs the routed database on its own extracted wires and
routes the changed nets again. Its first half (extraction, repair,
legalisation of the new cells, incremental global route) was run on the
first-pass layout of commit 523b140. Before repair it read the same worst
slacks as the signoff run, setup -58.92 ps (TNS -415.66 ps) and hold -6.92
ps, with 50 slew violations. It added 16 scan input buffers, 53 buffers for
slew, one for setup, 92 hold buffers and 75 resized cells (70 of them to a faster
threshold voltage), left setup unrepaired ("Unable to repair all setup
violations", RSZ-0062), legalised without a violation, and marked 540 nets
to route again. The incremental detailed route was not run, since on that
layout the router would start on 44,962 violations, and the final stage
does not read the ECO's database yet.

First pass of the current flow
------------------------------

Run: ``make final`` on commit 7c76de6 (matrix gate copies, global route with
0.5 / 0.4 / 0.1, router stopped after its first pass), eight threads, with a
CI run beside it for its first 19 minutes. The first pass took 59.9 min
(peak 22.8 GB) and left 34,223 violations::

    [INFO DRT-0199]   Number of violations = 34223.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    829      0   1211      0     99      0     33      0
    EOL                  0    792      0    371      0    638      0    110      0     25      0      5
    Metal Spacing      991    602      0   2484      0   2050      0    851      0    101      0     37
    Recheck             12   3132      0   2176      0    994      0    385      0     92      0     10
    Short                0   1704    101    895     41   1993    128    965     25    333      7     33
    eolKeepOut           0   4374      0   1246      0   3628      0    603      0     93      0     23

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - first pass
     - flow of 523b140
     - flow of 7c76de6
   * - violations
     - 44,962
     - 34,223
   * - shorts on M2
     - 4,188
     - 1,704
   * - end-of-line keep-out on M2
     - 7,566
     - 4,374
   * - wire
     - 742 mm
     - 730.7 mm
   * - vias
     - 840,390
     - 797,825

M4 now carries more of the misses (1,993 shorts against 1,643), as the
global route moved wire there. The final stage's report (merged view,
extracted parasitics) and the project's clock report on the routed database
read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the first pass
     - layout of 523b140
     - layout of 7c76de6
   * - setup at SS
     - -58.9 ps (TNS -415.7 ps)
     - -36.5 ps (TNS -293.0 ps)
   * - hold at FF
     - -6.9 ps (TNS -56.1 ps)
     - -12.6 ps (TNS -176.7 ps)
   * - core_clk at the registers, SS
     - 347.4 to 476.6 ps (129.3 ps)
     - 356.2 to 446.0 ps (89.7 ps)
   * - core_clk at the registers, FF
     - 203.2 to 280.8 ps (77.6 ps)
     - 209.2 to 273.7 ps (64.5 ps)
   * - cells
     - 51,647
     - 52,429

Both layouts carry the first pass's shorts and detours, so their slacks are
not those of a clean route. No signoff run was made on the new layout, and
its DRC, LVS and clock slew were not read.
