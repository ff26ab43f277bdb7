Pheasant-BRU integration notes
==============================

``pheasant_bru`` is the branch resolution unit of one core, delivered as a
flat hard block on the ASAP7 kit. It is designed for 800 MHz at the SS corner
(0.63 V, 100 C), holds eight fakeram7_128x64 checkpoint banks, and has an
L-shaped outline whose notch at the northeast takes the rename unit's map
table. Its ports and cycle timing are specified in "Pheasant-BRU interface",
and its floorplan, clocks and budgets in "Pheasant-BRU implementation plan".
Widths and pin counts here are for ``NUM_TAGS`` = 80.

The views are those of Release 2.2: Release 2.1's layout, built by ``make
signoff`` in an empty build folder on commit 78d557d, with the ECO that adds
the register ``RECOVERY_CYCLES`` at address 9 ("Pheasant-BRU interface",
section Registers). Release 2.1 lacks that register and is otherwise the
same at every port. Both configurations give SIGNOFF PASS. The measured
figures in this document come from the signoff run of Release 2.1's build,
and from the project's own reports on its final database, unless they are
named as Release 2.2's. Where the ECO moved a figure by more than 0.5 ps,
this document gives Release 2.2's value as well. The README lists what is still open.

Views
-----

``make views`` writes the views from the ECO's routed database into
``build/pheasant_bru_eco1/views/``, each with its log in ``logs/``, and lists their
checksums in ``SHA256SUMS``. A view that cannot be written, or that fails a
check below, stops the target.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file
     - corner, mode
     - content
   * - ``pheasant_bru.gds``
     - none
     - layout of the block, as streamed by the flow
   * - ``pheasant_bru.lef``
     - none
     - abstract (``CLASS BLOCK``): pins, supply pins and obstructions of the L
   * - ``pheasant_bru_slow.lib``
     - SS, 0.63 V, 100 C, ``func``
     - timing model, library ``pheasant_bru_slow``, cell ``pheasant_bru``
   * - ``pheasant_bru_fast.lib``
     - FF, 0.77 V, 0 C, ``func``
     - timing model, library ``pheasant_bru_fast``, cell ``pheasant_bru``
   * - ``pheasant_bru.v``
     - none
     - netlist without physical-only cells (taps, fill, decaps) and without
       supply pins, for timing and simulation
   * - ``pheasant_bru_physical.v``
     - none
     - netlist of every instance with its ``VDD`` and ``VSS`` connections, for
       LVS
   * - ``pheasant_bru_slow.spef``, ``pheasant_bru_fast.spef``
     - SS, FF
     - parasitics extracted from the routed layout
   * - ``pheasant_bru_func_slow.sdc``, ``pheasant_bru_func_fast.sdc``
     - SS, FF, ``func``
     - constraints of ``func`` as signoff times them
   * - ``pheasant_bru_shift_slow.sdc``, ``pheasant_bru_shift_fast.sdc``
     - SS, FF, ``shift``
     - constraints of ``shift`` as signoff times them
   * - ``pheasant_bru.sdc``
     - ``func`` and ``shift``
     - the block's constraints, as the flow and signoff read them
   * - ``rename_pin_order.csv``
     - none
     - place of every rename pin on the notch edges
   * - ``gen_rename_pin_order.py``
     - none
     - generator of ``rename_pin_order.csv``

Each timing model is written in a session of its own, with only that
corner's libraries loaded and that corner's SPEF read, so that the fast model
never takes the slow clock-to-output. The models are written in ``func``, and
the library's ``comment`` attribute states the mode, the corner and the
constraints. The constraints are read without a driving cell on the inputs,
because the timer would otherwise add the clock port's driver to every arc.
The models carry setup and hold arcs on the inputs, clock-to-output tables
over load on the outputs, and the clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk`` and
``reg_clk``. The on-chip variation derates of the constraints are included.
The clock tree path arcs of Release 2.1's models read, rise and fall:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``core_clk``
     - SS
     - 204.0, 220.2 ps
     - 330.7, 349.8 ps
   * - ``core_clk``
     - FF
     - 136.4, 141.5 ps
     - 219.3, 229.5 ps
   * - ``reg_clk``
     - SS
     - 58.0, 64.7 ps
     - 61.9, 68.6 ps
   * - ``reg_clk``
     - FF
     - 38.8, 39.0 ps
     - 41.6, 42.0 ps

The early arcs include the banks and the early derate, so they read below
the earliest register of the clock report.

Release 2.2's models were written from the ECO's database in the same way.
Of their 9,030 arcs, those that moved by more than 0.5 ps against Release
2.1's are these (largest change of any table value):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - pins
     - arcs
     - SS
     - FF
   * - ``scan_in``, setup and hold
     - 40 at SS, 27 at FF
     - up to 11.8 ps (``scan_in[5]``)
     - up to 8.0 ps
   * - ``rpt_*``, setup and hold
     - 1,344 at SS, 1,340 at FF
     - up to 2.2 ps
     - up to 1.8 ps
   * - ``rn_clear_mask``, ``rn_tag_req``, ``rn_restore_map``
     - 165 at SS, 163 at FF
     - up to 1.9 ps
     - up to 1.9 ps
   * - ``csr_rdata``, ``csr_addr``
     - 14 at SS, 2 at FF
     - up to 1.3 ps
     - up to 0.6 ps
   * - ``scan_out``, clock to output
     - 11 at SS, 10 at FF
     - up to 1.9 ps
     - up to 2.0 ps

The ECO moved no released cell, but it routed again 839 nets around the new
cells near the register port, and its clock gate loads one leaf of the
``core_clk`` tree, which moves those arcs. The clock tree path arcs moved by
less than 0.5 ps.
``scan_en`` and ``test_mode`` are held at 0 in ``func``, so they have no arcs.
The reset pins have setup arcs only, because they are asynchronous and pass a
synchronizer inside. The model's area is the sum of the cells, not the L.

The abstract is checked against the routed database: a pin for every port
and supply, no pin or obstruction in the notch, M1 to M7 closed over the L,
and every feed point of the drop analysis on a supply pin of its net. The
netlists, the abstract with the kit's LEF files, the GDS and both timing
models are checked for any reference to the withdrawn fakeram7_64x256 macro.
``make views`` also runs both checks once on bad copies of the views, each of
which must fail.

Outline and notch
-----------------

The die is the L itself, six vertices read from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value (um, block origin at the southwest corner)
   * - bounding box
     - 154.008 x 153.900
   * - notch
     - x from 100.116 to 154.008, y from 92.340 to 153.900 (53.892 x 61.560)
   * - inner corner of the L
     - (100.116, 92.340)

In the GDS, the outline is the six-vertex polygon on layer 235/0 (DIEAREA),
and the block draws nothing in the notch. Rows, cells, routing and the supply
straps end at the notch edges. The checkpoint banks are empty cells named
fakeram7_128x64, since the kit has no layout for them.

LEF has no outline other than ``SIZE``, so the abstract's ``SIZE`` is the
bounding box. Every layer that the block uses (M1 to M7 and the threshold
voltage implants) is obstructed over the whole L and nowhere else. The notch
is free on every layer, and M8 and M9 are free over the whole block. Pins lie
on the L's edges, the rename pins on the two notch edges, and none lies in the
notch.

The kit's technology LEF has no OVERLAP layer, so nothing in the abstract
tells a tool that part of the bounding box is not block. The parent must
therefore treat the notch as follows:

- The block is placed by script as a fixed instance. The views describe it in
  orientation R0, with the notch at the northeast. A mirrored placement moves
  the notch and reverses the rename pin order along each notch edge.
- The map table is placed by script as a fixed instance whose bounding box
  lies wholly inside the notch rectangle. Its pins face the notch's west and
  south edges in the order of the rename pin order file, with a routing
  channel between them and the block's pins, which sit flush on the edges.
- Placement checks report the overlap of the two bounding boxes. That overlap
  is the notch and must be waived for this pair only. Any other overlap with
  the block is an error.
- Tools that block placement over a macro's bounding box also block the
  notch. Any other cell of the parent in the notch must be placed by script.
- Routers read only pins and obstructions, so the notch is routable on every
  layer and the notch pins are reached from inside it.
- DRC and LVS of the parent see the notch empty of the block's shapes, so the
  map table's layout can be merged there directly.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 38 12 12 14

   * - edge
     - ports
     - pins
     - layers
     - pitch
   * - south
     - ``rpt_*``, and ``core_clk`` and ``core_rst_n`` at the middle
     - 538
     - M5, M7
     - 0.29 um
   * - west
     - ``kc_*``, queue 0 at the south
     - 1,620
     - M4, M6
     - 0.094 um
   * - notch, west edge
     - ``rn_*``: registers 0 to 31 from the north end, then the tag offer,
       clear, free-list pointer and target pins toward the inner corner
     - 659
     - M4, M6
     - 0.093 um
   * - notch, south edge
     - ``rn_*``: restore valid, tag and free-list pointer at the inner corner,
       then registers 32 to 63 toward the east
     - 529
     - M5, M7
     - 0.098 um
   * - east, below the notch
     - ``reg_clk``, ``reg_rst_n``, ``csr_*`` above ``test_mode``,
       ``scan_en``, ``scan_*``
     - 107
     - M4, M6
     - 0.19 um

Pins alternate between the two layers of their edge. The L's north edge
carries no pins.

The rename pin order file is written by ``gen_rename_pin_order.py`` with
``--num-tags 80``, and ``make views`` stops if the committed file differs from
what the generator writes. It lists every rename pin in four columns:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - column
     - meaning
   * - ``pin``
     - port bit, for example ``rn_snap_map[8]``
   * - ``edge``
     - ``notch_west`` or ``notch_south``
   * - ``index``
     - position along the edge, from 0. On ``notch_west`` index 0 is the
       north end and the index grows toward the inner corner. On
       ``notch_south`` index 0 is at the inner corner and the index grows
       toward the east.
   * - ``layer``
     - M4 or M6 on ``notch_west``, M5 or M7 on ``notch_south``

Each architectural register's eight snapshot bits (``rn_snap_map``) stand
beside its eight restore bits (``rn_restore_map``), so that the map table's
write and read wires of one register run side by side.

Clocks
------

Both clocks enter at their own pin and are asynchronous to each other. Each
pin drives one root buffer beside the pin (``core_clk_root15419`` and
``reg_clk_root15420`` in the routed netlist), and the trees are built and
propagated inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - clock
     - pin
     - ``func``
     - ``shift``
     - sinks
   * - ``core_clk``
     - south, middle
     - 1.25 ns
     - 10 ns
     - 11,734 flip-flops and the eight banks (Release 2.1: 11,702)
   * - ``reg_clk``
     - east
     - 10 ns
     - 10 ns
     - 51 flip-flops of the register port

The uncertainty is 38 ps for setup and 8 ps for hold. Every crossing between
the clocks passes a synchronizer or held data inside the block and is bounded
to 1.25 ns with the clock latency ignored, without a hold check.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The parent's tree must therefore reach its own
registers on these interfaces at the block's mean arrival after the block's
clock pin, or the difference comes out of the budget. The block's registers
that connect to ports arrive within the skew below of that mean.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 24 32

   * - clock
     - corner
     - mean arrival
     - port registers
     - skew of the port registers
   * - ``core_clk``
     - SS
     - 319.7 ps
     - 3,636
     - 31.6 ps (earliest 288.0 ps)
   * - ``core_clk``
     - FF
     - 200.4 ps
     - 3,636
     - 31.0 ps (latest 231.4 ps)
   * - ``reg_clk``
     - SS
     - 92.7 ps
     - 46
     - 0.9 ps
   * - ``reg_clk``
     - FF
     - 54.6 ps
     - 46
     - 0.9 ps

These are the clock figures of the signoff run of Release 2.1 (``make
signoff`` in an empty build folder on commit 78d557d), in ``func`` with
on-chip variation. At TT the ``core_clk`` mean is 242.6 ps. Release 2.0's
mean was 389.7 ps at SS and 228.6 ps at FF: a parent balanced to Release
2.0 must move its own registers on these interfaces 70.0 ps earlier at SS
and 28.2 ps earlier at FF. The
skew is the largest difference between a port register's arrival and the
mean. The timing models carry the insertion delay of their corner as their
clock tree path arcs.

Resets
------

Each domain has its own reset pin, active low and asynchronous at the pin.
Each pin passes a two-flop synchronizer in its own domain, and every
flip-flop behind it is reset synchronously, so the clock of a domain must run
while its reset is asserted. The sequence of each domain is:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - step
     - core domain
     - register port domain
   * - pin low
     - ``core_rst_n`` for at least three ``core_clk`` cycles
     - ``reg_rst_n`` for at least two ``reg_clk`` cycles
   * - synchronizer
     - ``u_core_rst_sync`` in ``core_clk``
     - ``u_reg_rst_sync`` in ``reg_clk``, and its output again through
       ``u_handshake_rst_sync`` in ``core_clk`` for the core side of the
       handshake
   * - in reset
     - from the second ``core_clk`` edge after the pin falls until the
       second edge after it rises
     - from the second ``reg_clk`` edge after the pin falls until the second
       edge after it rises, and the core side of the handshake two or three
       core cycles later at both ends
   * - outputs
     - reset values one edge after the domain enters reset
     - ``csr_ack`` low and ``csr_rdata`` zero one edge after the domain
       enters reset
   * - first transfer
     - in the first cycle after the reset, with the first tag offer in the
       second
     - in the first ``reg_clk`` cycle after the reset

At power-up, ``core_rst_n`` rises no earlier than three ``reg_clk`` cycles
after ``reg_rst_n`` falls. After that, the domains can be reset alone and in
any order. A core reset leaves the
checkpoint banks and the register port untouched, and a register port reset
leaves the core registers and counters untouched. What an access does when it
meets a reset is given in "Pheasant-BRU interface", section Resets.

Port budgets
------------

The delays are the parent's share of each path, as the block's constraints
state them. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - ports
     - clock
     - delay outside the block
     - left inside the block
   * - ``rpt_*`` in
     - ``core_clk``
     - 680 ps
     - 532 ps
   * - ``kc_*`` out
     - ``core_clk``
     - 625 ps
     - 587 ps
   * - ``rn_tag_req``, ``rn_snap_*`` in
     - ``core_clk``
     - 440 ps
     - 772 ps
   * - ``rn_grant_*``, ``rn_clear_*``, ``rn_restore_*`` out
     - ``core_clk``
     - 440 ps
     - 772 ps
   * - ``csr_*`` in and out
     - ``reg_clk``
     - 4,500 ps (45% of the period)
     - 5,462 ps
   * - ``scan_in``, ``scan_out`` 0 to 14, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 40% of the period
     - 60% less 38 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 40% of the period
     - 60% less 38 ps
   * - ``core_rst_n``, ``reg_rst_n``
     - own domain
     - asynchronous
     - 1,250 ps to the first synchronizer stage

The share left inside is the period less the outside delay and the 38 ps of
setup uncertainty. In ``shift`` the functional ports keep the same absolute
delays at the 10 ns period.

The block was signed off with every input driven by a BUFx2_ASAP7_75t_R
(output pin ``Y``) and a load of 4 fF on every port. A stronger driver or a
smaller load only helps. A longer wire on the parent's side counts against
the outside delay. ``scan_in[5]`` and ``scan_in[8]`` meet logic without an
input buffer, so their pins see that logic's input capacitance directly.

Constraints
-----------

``pheasant_bru.sdc`` serves both modes, chosen by the Tcl or environment
variable ``MODE`` (``func`` or ``shift``). Signoff reads it with
``::clock_tree_built`` set to 1, which propagates the clocks and references
each port delay to the register nearest the mean clock arrival, through the
``at_mean_arrival`` procedure of the installed signoff tool. The modes are set
by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.25 ns, ``reg_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

The mode files ``pheasant_bru_func_slow.sdc`` and the three others are that
file read in one mode on the routed block, each in a session of one corner
with that corner's SPEF, and written out by the timer. They hold the same
commands as signoff's constraints of that mode and corner, with times in ps
and capacitance in fF, the units of the kit's libraries. The reference
register of the port delays can differ by corner, which is why each corner
has its own file. Every object in them is resolved, and they need neither
variables nor the signoff tool.

The kit's clock gate views disable the clock arc of a gate that
``test_mode`` holds open. Signoff mends this in its copy of the libraries,
and the views' sessions read the libraries the same way, so the ``shift``
files see the whole clock tree. A timer that reads the kit's libraries
unmended must mend them too before timing ``shift``.

The parent's own constraints need the two clocks with the periods above,
asynchronous to each other, ``scan_en`` and ``test_mode`` held at 0 at the
block's pins in ``func``, and the port budgets above on the parent's side of
each interface. The models hold ``func`` only. Shift timing through the
block's chains needs the netlist, the SPEF and the ``shift`` files.

Test
----

The block has full scan with sixteen chains, stitched by location after
placement. Chains 0 to 14 hold the ``core_clk`` flip-flops and chain 15 the
``reg_clk`` flip-flops. The checkpoint banks are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 7
     - ``core_clk``
     - 781
     - inverted
   * - 2
     - ``core_clk``
     - 812 (Release 2.1: 780)
     - as shifted in
   * - 1, 3 to 6, 8 to 14
     - ``core_clk``
     - 780
     - as shifted in
   * - 15
     - ``reg_clk``
     - 51
     - inverted

The scan flip-flops (SDFH) hold the inverse of their scan input, so a chain
of odd length inverts. The lengths are those of the chain file of the routed
design, ``scan_chains.txt``, which lists every flip-flop by chain and
position. A shift takes 812 ``core_clk`` cycles for the longest chain, chain
2, which holds the 32 flip-flops of ``RECOVERY_CYCLES`` in Release 2.2
(781 in Release 2.1).

``test_mode`` forces every clock gate open, and ``scan_en`` selects the scan
input of every flip-flop. In ``shift`` both are 1 and both clocks run at
10 ns. In functional operation both must be held at 0. They are timed against
``core_clk`` with 40% of the period outside the block. Signoff times only
``func`` and ``shift``. A capture at the functional period, with ``scan_en``
low while ``test_mode`` is high, is timed only in the flow's merged view and
is not signed off.

Critical paths
--------------

"Pheasant-BRU implementation plan" names three critical paths. The snapshot
read carries the wire from eight banks around the inner corner to the notch
edges, the compare and select against the recovery in progress is a
single-cycle loop, and the kill mask fans out to the matrix and to ten
130-bit queue ports along the west edge. Their worst slack at SS in ``func``
is given below, from ``make report-critical-paths`` on the final database
and constraints of Release 2.1 with the SS SPEF of its signoff run.

.. list-table::
   :header-rows: 1
   :widths: 34 40 12 14

   * - path
     - from, to
     - slack at SS
     - SLVT cells
   * - snapshot read
     - the eight banks to the restore registers
     - +980.0 ps
     - 0% of 103
   * - snapshot to the rename port
     - restore registers to ``rn_restore_map``
     - +510.0 ps
     - 0% of 300
   * - recovery compare and select
     - candidate and recovery ROB positions to the recovery registers
     - +408.4 ps
     - 2.5% of 278
   * - kill mask to the queue ports
     - recovery select and matrix columns to the ten queue ports
     - +29.5 ps
     - 24.7% of 445
   * - kill mask to the matrix
     - recovery select and matrix columns to the kill vector
     - +387.9 ps
     - 32.6% of 810

The same report on Release 2.2's final database gives +980.3 ps for the
snapshot read, +512.6 ps to the rename port, +407.5 ps for the compare and
select, +29.5 ps to the queue ports and +387.9 ps to the matrix. The two
that moved run past the register port, where the ECO routed nets again.

The SLVT share is counted over the cells of the worst path to each of the
100 worst endpoints of a row (80 for the kill vector). Over all rows it is
18.3% of 1,702 cells, against 10.4% of the whole routed netlist and the limit
of 28%. Toward the queue ports, the kill mask meets with 29.5 to 47.0 ps,
the least at queues 9 and 8, whose clear gates are SLVT. The worst path of
the block in signoff's timing report of that run ends at queue 9's clear
gate too, but starts at the snapshot write's valid register
(``u_checkpoint.write_valid``, +7.3 ps); queue 8's follows (+8.8 ps), and
then the port ``rn_tag_req`` into a CSR counter (+10.9 ps). The
snapshot read rests on the banks' typical view and is therefore an estimate.

Supplies and drop
-----------------

``VDD`` and ``VSS`` are the M7 straps of the block's grid, 0.288 um wide and
running north to south, fourteen of each net at a pitch of 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - net
     - strap centres (x, um)
     - extent (y, um)
   * - ``VDD``
     - 8.880 + 10.8 k, k = 0 to 13
     - 1.071 to 152.829 west of the notch, to 90.268 below it
   * - ``VSS``
     - 3.480 + 10.8 k, k = 0 to 13
     - as for ``VDD``

The parent feeds the straps from its own M8 straps, running east to west at
10.8 um for each net, ``VDD`` at y = 8.880 + 10.8 k and ``VSS`` at y = 3.480 +
10.8 k, with a V7 via at every crossing with a strap of the same net. Those
crossings, 166 for ``VDD`` and 171 for ``VSS``, are the ideal sources of the
block's static drop analysis. A sparser feed invalidates the block's drop
figure, which must then be computed again.

The specification limits the static drop to 2.5% of the supply on each rail,
for the block and the parent together. The block's own drop, with each
active bank counted at 3 mW, is:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - rail
     - drop
     - share left to the parent
     - worst place
   * - ``VDD``
     - 1.20% (8.37 mV)
     - 1.30%
     - bank 0 (74.456, 141.984)
   * - ``VSS``
     - 1.33% (9.32 mV)
     - 1.17%
     - bank 7 (144.536, 41.760)

These figures come from the signoff run of Release 2.1, with the power of
the workload below. The parent's drop
at the feed points must stay within the share left on each rail. Both figures
are estimates, because the banks' currents rest on their typical view and on
the 3 mW per active bank.

Power
-----

The power of the block on the bench workload, from the signoff run of
Release 2.1, is given below. It is computed
at TT (0.7 V, 25 C) in ``func``, with the activity of the bench's workload
test from 198 ns to 2,698 ns (2,000 ``core_clk`` cycles). The activity comes
from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - part
     - power
     - basis
   * - clock network
     - 17.6 mW
     - cell libraries at TT
   * - sequential cells
     - 10.2 mW
     - cell libraries at TT
   * - combinational cells
     - 2.9 mW
     - cell libraries at TT
   * - checkpoint banks
     - 42.3 mW
     - estimate: 18.3 mW from the banks' typical view and 24.0 mW from the
       3 mW counted for each of the eight banks
   * - total
     - 73.0 mW
     - estimate, because it includes the banks

Over the window the block takes 182.4 nJ. The cells other than the banks
take 30.7 mW, which rests on the kit's libraries alone; 1.21 mW of the
total is leakage. Release 2.0 took 71.0 mW, 14.9 mW of it in the clock
network, whose buffers were LVT; Release 2.1's are SLVT. Release 2.2 takes
72.98 mW on its own bench's workload, of which the 230 cells that the ECO
added draw 0.0105 mW (``make eco-power-share``, from the per-instance table
of its signoff run). Its drop is the same as Release 2.1's to 0.01 mV.

Estimates
---------

- The fakeram7_128x64 banks have a typical view only (0.7 V, 25 C), which the
  block is timed with at both corners, with 10% of extra derate in the
  constraints. The bank read into the restore register and the snapshot write
  into the banks are therefore estimates. Every port path of the models starts
  or ends at a flip-flop, so the banks' view enters the models at most through
  the insertion delay, since the banks are sinks of ``core_clk``.
- The banks' power and the static drop, which rests on it, are estimates.
- The kit has one set of extraction rules, so the slow and fast SPEF files
  hold the same wires and differ only in name. The corners differ in their
  cell libraries alone. Via resistances are the platform's.
