Pheasant-BRU implementation plan
================================

Pheasant-BRU is the branch resolution unit of an eight-wide clustered
out-of-order core. Eight branch units, two in each of four clusters, report
one branch each per cycle. The block frees the tags of correctly predicted
branches, picks the oldest mispredict, kills every younger tag in ten issue,
load-store and reorder queues, and returns the rename checkpoint of the
mispredicted branch. It is one flat block, ``pheasant_bru``, on the ASAP7 kit,
closed at 800 MHz at the SS corner (0.63 V, 100 C), with eight
fakeram7_128x64 macros for the checkpoints. The ports, registers and cycle
timing are specified in "Pheasant-BRU interface", which is part of this
specification.

Function
--------

Each report carries a branch tag, the branch's ROB position, a mispredict
flag and a 48-bit redirect target. Correct reports become a clear mask.
Mispredicts are compared all against all with the wrap-aware ROB compare, and
the oldest becomes the candidate. In the next cycle the candidate is compared
with the recovery in progress and kept only if it is older. The winning tag
reads its row of a tag dependency matrix into the kill vector, reads its map
snapshot from the checkpoint banks, and the block presents the kill at the
queue ports and the restore at the rename port.

An allocator offers rename one free tag per cycle. A take records the branch's
map snapshot (64 architectural registers of 8-bit physical tags, 512 bits) in
the checkpoint banks and its free-list pointer in flip-flops, and writes its
column of the dependency matrix. A register port on its own clock holds the
tag limit and the event counters.

The throughput is eight reports and one checkpoint per cycle. A recovery may
start in any cycle, and its read preempts that cycle's snapshot write.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - contents
   * - ``bru_report_in``
     - link registers, payload gated on ``rpt_valid``
   * - ``bru_age_select``
     - live check, all-pairs wrap-aware compare of the mispredicts, candidate
       register
   * - ``bru_recovery``
     - recovery in progress (tag, ROB position, target), the single-cycle
       compare and select, recovery window, offer freeze
   * - ``bru_dep_matrix``
     - ``NUM_TAGS`` x ``NUM_TAGS`` flip-flops, one column written and one row
       cleared per take, row read into the kill vector
   * - ``bru_allocator``
     - live, quarantine and free sets, tag limit, row-and-column priority
       encoder, offer register
   * - ``bru_resolve``
     - decode of correct reports into the clear vector, filter against the
       live set and the kill vector
   * - ``bru_queue_ports``
     - ten registered copies of kill and clear along the west edge
   * - ``bru_checkpoint``
     - snapshot write register, bank address and enables, restore register
   * - ``bru_ckpt_bank``
     - wrapper of one fakeram7_128x64
   * - ``bru_flptr_store``
     - free-list pointer of every tag, in flip-flops
   * - ``bru_csr``, ``bru_csr_port``
     - core-side registers, counters and handshake; ``reg_clk`` side of the
       handshake
   * - ``bru_clock_gate``, ``bru_sync``
     - wrappers of the ICGx1_ASAP7_75t_R clock gate and of the two-flop
       synchronizer

The allocator's lowest-tag-first encoder uses the row-and-column priority
encoding described in "A 1.2-V 90-MHz Bitmap Index Creation Accelerator with
0.27-nW Standby Power on 65-nm Silicon-On-Thin-Box (SOTB) CMOS", Section III.

Pipeline
--------

Cycle 0 is the cycle in which a report is on the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - report on the south pins, loaded into the link registers
   * - 1
     - live check and all-pairs compare of the mispredicts, candidate loaded;
       correct reports decoded into the clear vector
   * - 2
     - candidate against the recovery in progress, winner loaded into the
       recovery register; clear filtered and loaded into the queue port
       registers
   * - 3
     - matrix row of the winner read into the kill vector; winner's tag on
       the bank address pins; clear presented at the rename port and at the
       queue ports, which see it again in cycles 4 to 6
   * - 4
     - kill vector loaded into the queue port registers; bank data loaded
       into the restore register
   * - 5
     - kill presented at the queue ports, restore presented at the rename
       port
   * - 6 to 10
     - rest of the recovery window, which is in progress from cycle 3 to
       cycle 10; the quarantine is released in the first cycle after it

Both latencies are 5 cycles, against bounds of 6 for the kill and 7 for the
restore. The spare cycles are kept for a repeater stage if the wires need
one.

The dependency matrix records, in bit (*i*, *j*), that tag *j* was taken
while tag *i* was live. A take is recorded at the end of the next cycle: the
taken tag's column is written with the live set of the take cycle, and its
row is cleared in the same edge. Clearing the row keeps the bits of a
tag's earlier life out of the kill vector: without it, a tag *j* that was
taken while the old owner of tag *i* was live, and is still live when tag *i*
is taken again, would be killed by the new owner's recovery although it is
older.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1.25 ns
     - everything but the register port's own side, func mode
   * - ``reg_clk``
     - 10 ns
     - register port handshake, asynchronous to ``core_clk``
   * - both
     - 10 ns
     - shift mode

The two clocks are asynchronous. Only the register port crosses between them:
the request and the acknowledge through two-flop synchronizers, and the
address, write data and read data as held data qualified by the synchronized
request or acknowledge. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period, with its hold
check removed.

Clock gates (ICGx1_ASAP7_75t_R) sit on each matrix column, each link
register's payload, the snapshot write register, the restore register, each
tag's free-list pointer group, the queue port registers and the counters.
``test_mode`` forces every gate open, and each gate's enable also takes its
domain's synchronized reset, so every gated flip-flop sees the reset.

Constraints
-----------

One SDC serves both modes, chosen by the variable ``MODE``, and is arranged
by clock and interface. ``func`` holds ``scan_en`` and ``test_mode`` at 0 by
case analysis, and ``shift`` holds both at 1 and runs both clocks at 10 ns.
The implementation flow times a third view, ``merged``, with the functional
periods and both test controls free, so that shift paths get hold repair and
the gated registers stay timed. Sign-off times only ``func`` and ``shift``.

The only multicycle path is in the merged view: paths from ``scan_en`` and
``test_mode`` get eight core cycles for setup and keep hold at the launch
edge. It rests on the test protocol of "Pheasant-BRU interface" (section
Test): both inputs change only while the clocks run at the 10 ns shift
period, eight core periods, which is the bound the multicycle path gives.
Sign-off does not time these paths, since ``func`` holds both inputs at 0
and ``shift`` holds both at 1, so neither starts a path in either mode.
Only the implementation's merged view times them, and the stage summaries
report it.

Resets
------

Each reset pin is asynchronous and passes a two-flop synchronizer in its own
domain, and every flip-flop then resets synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. The register side's synchronized reset
is synchronized again into ``core_clk`` for the core side of the register port
handshake, so that the core side leaves reset only after the request register
has been cleared (review finding R18). What a reset of
one domain alone does is given in "Pheasant-BRU interface", section Resets.

Scan
----

Full scan with sixteen chains: chains 0 to 14 hold the ``core_clk``
flip-flops, balanced in length, and chain 15 holds the ``reg_clk``
flip-flops. The checkpoint banks are not on a chain. The scan ports stand in
the RTL, with ``scan_out`` held low, and the flow swaps in the scan
flip-flops and stitches the chains by location.

Floorplan
---------

The die is an L: a W x H rectangle less a notch at the northeast corner
(x above 0.65 W, y above 0.6 H), where the rename unit's map table sits. Rows
exist only in the L, and the rename pins lie on the two notch edges.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - region
     - place
   * - link registers, candidate and recovery
     - along the south edge, the recovery logic near the middle
   * - queue port registers
     - a strip along the west edge, queue 0 at the south
   * - dependency matrix
     - centre-west, between the recovery logic and the west strip
   * - allocator, free-list pointers, bank address logic
     - near the L's inner corner
   * - banks 0 to 3 (registers 0 to 31)
     - west of the notch's west edge, two columns, pins facing east
   * - banks 4 to 7 (registers 32 to 63)
     - south of the notch's south edge, two columns, pins facing west
   * - register port and synchronizers
     - east edge, below the south bank group

Pins are placed by edge:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - interface
     - edge
     - pins at ``NUM_TAGS`` = 80
   * - reports, core clock and reset
     - south
     - 536 and 2
   * - kill and clear
     - west
     - 1,620
   * - rename
     - both notch edges
     - 1,188
   * - register port
     - east, below the notch
     - 73
   * - test
     - east, below the register port
     - 34

The rename pins follow the map table. Registers 0 to 31 run down the notch's
west edge and 32 to 63 east along its south edge, with each register's eight
write bits beside its eight restore bits and the control, tag and clear pins
at the inner corner. The order is the committed file flow/rename_pin_order.csv,
which the flow reads and which is part of the hand-off.

The two banks of a column stand 0.48 um apart. A bank's ``rd_out[0]`` pin
lies 48 nm above its lower edge, too close to the M4 obstruction of a bank
abutted below it for any wire to reach it.

The macros block M1 to M4. In the west group only the far column's 256
rename wires cross the near column, on M6. The near column's write data and
restore registers lie in a strip along the notch's west edge, and the far
column's in the channel between the two columns. In the south group the
banks stand upright with their pins facing west, toward the logic, because
the macro's pins cannot be reached when it is turned (review finding R14).
Its near (west) column's registers lie west of it, the far column's in the
channel, and their rename wires run north on M5 and M7 to the notch's south
edge, which lies one 16.2 um strip above the banks. The rename wires of
registers 32 to 63 turn west in that strip, so a soft placement blockage
keeps the global placer's logic out of it, while legalization and repair may
still use it. With a 10.8 um strip filled by the placer, the first global
route overflowed there and did not converge.

Sizes
-----

The tag count was set by the trial synthesis. At ``NUM_TAGS`` = 64 the
netlist had 30,554 cells and at 80, the largest count allowed, 42,477 (43,213
after the first bench's fixes), against an estimate of 48,000. The design
therefore uses 80 tags, and the planned size is about 43,000 cells at
synthesis. The dependency matrix grows with the square of the tag count and
dominates.

The die is square before the notch is taken out, so the L's area is
W x H x (1 - 0.35 x 0.40) = 0.86 W\ :sup:`2`, and the core is inset by 1.08 um
on every edge. After scan insertion and placement repair at 80 tags, cells,
taps and macros cover about 10,700 um2. At 54% that needs an L core of about
19,800 um2, which gives W = H = 154 um. The placed design fills 54.4% of the
L's core of 19,724 um2.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - edge
     - length
     - pins
     - pitch
     - layers, closest same-layer spacing
   * - west
     - 154 um
     - 1,620
     - 0.094 um
     - M4 every 3 tracks, M6 every 2
   * - south
     - 154 um
     - 538
     - 0.29 um
     - M5, M7
   * - notch, west edge
     - 61.6 um
     - 659
     - 0.093 um
     - M4, M6 every 2 or 3 tracks
   * - notch, south edge
     - 53.9 um
     - 529
     - 0.098 um
     - M5, M7 every 2 or 3 tracks
   * - east, below the notch
     - 92.3 um
     - 107
     - 0.19 um
     - M4, M6

Pins alternate between the two layers of an edge, so the tightest edges, the
west edge and the notch, keep at least one free track between two pins on
the same layer.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5ca21a6, the last change to ``rtl/``, which
carries the second review's fixes. At freeze the die is 154.008 x 153.900 um
(an L of 20,384 um2, whose bounding box is 23,702 um2), and the
placed design fills 55.2% of the L's core of 19,724 um2 (45,138 cells, flow
of commit 262ef59). Later RTL changes need a reason from a report, a review
or a failing test.

The floorplan check holds the placed design, after placement repair where
the freeze figure was measured, to 54.2 to 56.2% of the L's core, the freeze
figure with one point either side. The flow of commit 274c6de places it at
55.4%, and that of commit 3c5236d at 55.1%, once placement's hold buffers
come out. One point is 197 um2: about 750 scan
flip-flops (a ninth of the dependency matrix), or the outline moved by
1.3 um along one of its 154 um sides. The routed figure is reported on its
own and not judged, since the clock tree, hold repair and ECO add cells
after placement.

Power grid
----------

The grid has M1 and M2 followpins, M5 and M6 straps, and M7 straps that are
the block's supply pins. Below the notch the M7 straps end 2 um short of its
south edge, where half of the rename pins stand on M7. Ended at the edge,
they stopped 72 nm short of those pins, and a pin over or beside a strap
could not be reached. Every bank stands upright, so its M4 supply stripes
run east to west and are fed from the M5 straps through a macro grid. The
parent is assumed to feed the M7 straps
at its M8 crossings, and those points are the power sources for the static
drop analysis. Each active bank is counted at 3 mW.

Budgets
-------

All port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path
     - budget
   * - report pin to link register
     - 1250 - 680 - 38 = 532 ps
   * - queue port register to pin
     - 1250 - 625 - 38 = 587 ps
   * - rename pin to register, register to rename pin
     - 1250 - 440 - 38 = 772 ps
   * - scan and test control pins to register, register to scan pin
     - 40% of the period of the pin's clock each way, 0 ps minimum
   * - bank read to restore register
     - 1250 - 38 - 240 (218 ps access plus 10% for a typical-only view)
       - 50 = about 920 ps for wire and buffers
   * - register port pin to register and back
     - 10000 x 0.55 - 38 = 5462 ps
   * - crossings between the clocks
     - at most 1250 ps, clock latency ignored

The uncertainty is 38 ps for setup and 8 ps for hold, with 5% on-chip
variation on cells and nets, and hold is closed at the FF corner. SLVT cells
are at most 28% of all cells. The static drop is at most 2.5% on each rail.

The critical paths are known from the plan. The 512-bit snapshot converges
from eight banks around the inner corner onto the notch edges, so the
one-cycle read carries that wire on top of the access time. The compare and
select against the recovery in progress is a single-cycle loop. The kill
vector fans out to ten 130-bit ports along the west edge.

Clock tree
----------

``core_clk`` has one tree from a BUFx16f root buffer beside its pin, built
by the tree builder with sink clustering from SLVT buffers (BUFx4, BUFx8 and
BUFx12), its wires estimated on M5. The clock gates stay RVT ICGx1, and the
registers LVT. Before the tree is built, each matrix column's clock gate is
copied once for each cluster of about 20 of its registers, and each copy is
placed at its cluster's centre, so that the columns' gated branches run no
deeper than the free registers' branches. The banks' clock pins are held off
the tree while it is built.

The snapshot write register and the restore register each sit behind one
clock gate, with 528 and 576 registers, and their subtrees are the deepest of
the tree (about 140 ps below the gate). The tree builder balances every
other branch up to them with delay buffers, and those overshoot its own
target by up to 65 ps. Copying these two gates like the matrix gates makes
the snapshot registers later than the rename input ports allow for hold, and
a stronger gate speeds up only its own stage, not the four buffer stages
below it. The tree is therefore balanced to a lower target, with the two
subtrees as one early sink group. After the tree is built, the registers'
arrivals are timed, and the delay buffers are taken out from the top down
wherever the registers below one would still arrive more than half its
delay after the mean of the registers with no delay buffer above them, and
none of them before the earliest register. A removal slows the branch above it, so the arrivals are
timed again and the rule runs again until no delay buffer qualifies. The
snapshot and restore registers then arrive close to the others: on the
routed tree of commit e3c621a the snapshot write register is 8 ps before
the registers' mean at SS.

The registers that capture input ports stay at the mean. With a minimum
input delay of 0 from the reference register, each needs about 30 ps of
path at FF for hold, 21 ps of it the 5% variation on the two clock paths,
so most of the report and rename snapshot inputs get two hold buffers.
Clocking the report links' gates a stage earlier took 682 of those buffers
away at global route, but added 397 on scan links and register paths out of
the early registers and doubled the skew, so it was not taken
(runs/release-2.1.rst).

Each bank gets a BUFx12 (SLVT) on the branch above its nearest free
register. A bank's write data come from the snapshot write register, not
from registers at the mean, so its lead is measured against the mean
arrival of the registers that drive its ``wd_in`` pins. The banks that are
then less than 65 ps ahead at SS get a feed buffer, one for each branch
that their buffers hang on, placed beside the branch's driver and moved up
one stage at a time until each of its banks is 65 ps ahead. A stage moves
the lead by 25 to 35 ps, so a feed can stop far over the target. While its
banks lead by more than 73 ps in the tree step's estimate, a
BUFx2_ASAP7_75t_SL goes ahead of the feed, beside the branch's driver, one
at a time, each taking 16 to 17 ps off. It is kept only while the least of
them stays at 65 ps. The 73 ps are the 100 ps upper end less the 27 ps by
which the routed wires read more lead than the estimate at most, on the
detailed route of commit 3c5236d. The feed's output net is named apart from
its buffer (``bank_clock_feed_net_N``), since with the two alike the
extracted SPEF loses coupling nodes on the net. In the tree of
Release 2.0, read after the tree was built, banks 0 to 3 led their write
registers by 28 to 37 ps and banks 4 to 7 trailed them by 35 to 47 ps.

The port delays count from the clock pin of the register nearest the mean
arrival at each corner (``at_mean_arrival`` of the sign-off command's SDC
library), so the reference follows each corner's own tree.

The tree is built to these targets, read at SS on the routed and extracted
database unless named:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - figure
     - target
     - reason
   * - insertion delay to the registers
     - at most 400 ps
     - About a third of the period, set as a bound rather than derived. The
       parent balances its own registers to the block's mean arrival, so it
       adds as much delay to its tree, and every port path loses 5% of it to
       on-chip variation on top of the 38 ps uncertainty, 20 ps at 400 ps.
   * - skew among the registers, gated or not
     - at most 80 ps
     - A register after the reference loses that much of the output
       budgets and needs as much input path for hold, and one before it
       needs as much output path for hold. With at most 80 ps of skew no
       register is more than 80 ps from the reference, about 50 ps at FF,
       which a few hold buffers cover on the rename and report inputs and
       the restore outputs.
   * - banks' clock
     - 65 to 100 ps before the registers that write them, at least 35 ps
       at FF
     - The lead is the write data's hold margin against the bank's 50 ps
       hold time, which a typical-only model gives the same at every
       corner. A 50 ps lead at SS is only about 29 ps at FF, 6 ps short of
       the 5 ps margin after the register's clock-to-output, so the lower
       end is 65 ps. The write keeps more than 900 ps for setup at a 100 ps
       lead and the read to the restore register gains the lead, so neither
       bounds it. The upper end keeps the feed low in the tree, because the
       part of the bank and register clock paths that is not shared pays 5%
       variation on both the write and the read.
   * - clock slew at every register clock pin
     - at most 60 ps at TT
     - the specification's limit

The SLVT clock buffers are about 2,100 of 51,000 cells, so the SLVT share
rises by about 4 points from the 5.5% of Release 2.0, well inside the
specification's 28%. Figures at FF are read from the FF clock report, not
scaled from SS, because the RVT clock gates and the SLVT buffers scale
differently between the corners.

Hold repair
~~~~~~~~~~~

Hold is repaired after the tree, after global routing and in each ECO round,
with 5 ps of margin on top of the 8 ps uncertainty at FF. The timing repair
after placement sees only ideal clocks, so the hold buffers that it inserts
(562, all on the banks' write data) are taken out again before the tree. An input into a
register at the reference needs about 30 ps of path at FF on a rising edge
and 35 ps on a falling one. Before the first repair, each data input's port
buffer (the flow's ``input`` buffers, not the clock root buffers) whose
output keeps more than 100 ps of setup slack is swapped from LVT to RVT,
which adds about 3 ps at FF for about 9 ps at SS. Setup slack here is the
worst over the corners, which is the SS figure. The resizer puts a
hold buffer halfway between driver and load and takes it out again whenever
the driver's slew grows, which on a longer global route it often does, and
it then stops with the endpoint under the margin. Each endpoint left under
the margin with more than 100 ps of setup slack therefore gets a
BUFx2_ASAP7_75t_R beside its load, which leaves the driver's net as it was, and the step runs
again until none is left, at most three times. Each endpoint it serves is
printed with its slack, and one still short after three passes goes to the
next stage's repair. One still short after the last ECO round fails
sign-off's hold check and is listed in ``signoff/pending`` with its figure.

Slew stage and third ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_design`` on extracted wires judges a net by its driver and its pin
loads, and does not see a slew that grows along a long wire. The new tree
does not change that. On the empty-folder build of commit 78d557d, the
clock gate stage's result, after both ECO rounds, still had 23 signal nets
over 290 ps (one pin over the 320 ps limit, 322.2 ps at the scan output
buffer of chain 13), most of them QN outputs of SDFHx1 registers over long
wires as in Release 2.0, and two register clock leaves over 62 ps at SS
(66.7 and 67.7 ps, in matrix columns 40 and 5), which would read about
62 to 63 ps at TT against the 60 ps limit. The slew stage therefore stays,
after the clock gate stage, and edits by rule each net whose worst pin is
over its threshold at SS or FF. Its thresholds:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - rule
     - value
     - reason
   * - signal net edited
     - over 290 ps
     - The specification's 320 ps less 30 ps. The stage routes its nets and
       their neighbours again, and a net left alone changes its slew with
       its neighbours' coupling: on the layout of commit 82abb93 the worst
       pin after the stage read 300.0 ps, 10 ps over the threshold. 30 ps
       is three times that rise.
   * - register clock leaf split
     - over 62 ps at SS
     - The specification's 60 ps holds at TT, which reads about 7% lower
       than SS on these leaves, so 64.5 ps at SS is the limit. 62 ps keeps
       2.5 ps for the split's new wires; the two leaves split on commit
       82abb93 read under 58 ps after it.
   * - buffer beside the driver
     - driver's own slew at least 85% of the net's worst
     - The wire then adds at most 15%, so the driver is too weak for its
       load. A buffer driver is resized to BUFx6f in place, any other
       driver gets a BUFx6f beside it that takes every load.
   * - buffer at the far loads
     - loads over 60% of the net's worst slew
     - Otherwise the slew grows along the wire. The loads over 60% are the
       far part of the net, which a BUFx6f at their centre drives with a
       fresh edge; the near loads keep the shorter wire.

Each edit makes a driver faster, and a faster driver can take hold away
from a path that the earlier rounds left just met: on commit 82abb93 one
register's clock-to-output fell from 75.4 to 30.5 ps and its path lost
35 ps of hold. The third ECO round, the ECO round's repair with 5 ps
margins, repairs what the edits moved, so it stays with the stage. Both
clear the nets to route again with the same procedure
(``clear_edited_nets`` in ``flow/scripts/eco_edits.tcl``).

A fourth round follows the third in the same stage. It extracts the third
round's route and repairs what that route missed; where nothing is left,
it routes nothing and its database is the third's. Its result is the
routed database that the final stage and Release 2.2's ECO read.

Two rules hold in every ECO round, after the empty-folder build of commit
270cc6a broke both (runs/release-2.2.rst, section Empty-folder build):

* Setup repair makes no pin swaps. The extracted parasitics of two swapped
  nets still end at their old pins, so the gain is estimated on wires that
  the new route does not keep: a swap in the third round read +12.1 ps,
  and once both nets were routed the path from ``write_tag[1]`` to queue
  2's clear gate enable missed by 9.8 ps again.
* Every net of two pins or more without wires is routed, not only the nets
  whose wires the round cleared. The swap left both of its nets without
  wires, and the round, which had cleared none, routed nothing and left two
  open nets.

Release 2.0 tree
~~~~~~~~~~~~~~~~

The layout of Release 2.0 (commit 82abb93) was built with LVT clock
buffers, all of the tree builder's delay buffers and every bank on its own
branch. It reads 329.5 to 447.6 ps at the registers at SS (118.1 ps of
skew) and 52.9 ps of clock slew at TT. At its route stage banks 0 to 3 led
their write registers by 28 to 31 ps and banks 4 to 7 trailed them by 29
to 45 ps at SS. It misses the insertion, skew and bank targets. The spread lies between clock
gate groups, not within them (runs/clock-tree.rst, section Delay buffers of
the tree builder).

Release 2.2 change
------------------

Release 2.2 adds the read-only register ``RECOVERY_CYCLES`` at register port
address 9, which counts the ``core_clk`` cycles in which a recovery is in
progress ("Pheasant-BRU interface", section Registers). Release 2.1 lacks it:
there address 9 reads as zero and the counter clear covers addresses 2 to 7.
The ports, pins, clocks, modes and latencies do not change, and neither do
the other registers, except that ``COUNTER_CLEAR`` also clears address 9.

Function
~~~~~~~~

``bru_csr`` gains a seventh counter, ``recovery_cycles``, stepped by the
recovery window's ``in_progress`` from ``bru_recovery``. It has its own clock
gate, whose enable is ``in_progress``, the counter clear or the core reset,
like the six event counters. The read value at address 9 is the counter, and
every other address reads as before. Since address 9 read as zero, the hold
register's next value changes only in an access to address 9, where the
counter's bits are ORed in.

ECO on the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is taken as an ECO on Release 2.1's routed database, so that the
released RTL, bench and flow scripts stay as they are and ``make`` still
rebuilds Release 2.1. The RTL, model and bench changes are patches in
``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/src``,
where the changed model also writes the cases. The copy is synthesized with
the release's synthesis settings. That netlist is the equivalence reference
of the ECO's sign-off configuration, ``signoff/pheasant_bru_eco1.toml``,
which includes the same locked limits.

The ECO stage (``eco/scripts/function.sh``) starts from the database of the
release's last ECO round, before filler cells:

* The new registers and their fan-in cones are copied from the changed RTL's
  synthesis into the database (``eco/scripts/cone.py`` finds the cones back
  to registers and ports that the release has). Registers keep their names
  and become scan flip-flops, as the flow's scan swap makes them.
* The read of address 9 is added by hand, because the hold register's cone in
  the new synthesis is the whole read multiplexer. Address 9 read zero, so
  each bit of the hold register's next value gains an OR with the counter's
  bit, qualified by the access decode of address 9.
* The new cells are placed by query: the counter and its cone at the centre
  of the six counters' flip-flops, the clock gate beside the first
  counter's gate, and the read terms beside their hold register flip-flops.
  Every released cell is locked while the new ones are legalized, so no
  released cell moves.
* The clock gate hangs on the leaf buffer that clocks the other counters'
  gates, and drives a BUFx12 SLVT root and four BUFx12 SLVT leaves of eight
  flip-flops, the structure that the tree builder gave each of the six
  counters.
* The 32 flip-flops join the ``core_clk`` chain link nearest to them, in
  order of distance, so one chain grows by 32, an even number, and keeps its
  inversion. A BUFx4 from that link's scan enable drives their ``SE`` pins.
* Setup, hold and slew are repaired on the release's extracted wires, with
  every released cell and every net whose pins did not change held, so that
  repair can reach only the new logic. The changed nets and the nets of the
  cells within 1.5 um of a new cell are routed again with the flow's ECO route
  attempts, which also clear the pins that the router stops on (DRT-1231).
  One repair round on the extracted new wires follows, and the release's final
  stage adds filler cells, extracts, reports and writes the GDS.

The chain that takes the new flip-flops grows from 780 to 812, so the
``core_clk`` chains' lengths spread by 32 where the release held them within
2. Spreading the 32 flip-flops over all fifteen chains would route scan
links from the register port to chains that pass far from it, so the ECO's
own floorplan check allows a spread of 34, and a shift takes 812 cycles
instead of 781.

The ECO configuration's ``[frozen]`` table keeps the ports, pin shapes, pin
order, outline, the placement of every released cell and the clock tree.
The clock tree's exceptions are the new clock gate, its root and leaf
buffers and the 32 flip-flops, which are that gate's sinks. Its goals are:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - 508
     - 1% of Release 2.1's 50,787 cells
   * - ``cells_moved``
     - 0
     - released cells are locked while the new ones are legalized
   * - ``nets_rerouted``
     - 1,000
     - the edit clears 768 nets before the router runs: the 284 that the
       change touches (193 between new cells, 91 released nets with new
       pins) and the nets of the released cells within 1.5 um of a new
       cell. The router's later passes can move nets around the first
       pass's violations, for which a third more is allowed.
