Pheasant-BRU integration notes
==============================

``pheasant_bru`` is the branch resolution unit of one core, delivered as a
flat hard block on the ASAP7 kit. It is designed for 800 MHz at the SS corner
(0.63 V, 100 C), holds eight fakeram7_128x64 checkpoint banks, and has an
L-shaped outline whose notch at the northeast takes the rename unit's map
table. Its ports and cycle timing are specified in "Pheasant-BRU interface",
and its floorplan, clocks and budgets in "Pheasant-BRU implementation plan".
Widths and pin counts here are for ``NUM_TAGS`` = 80.

Views
-----

``make views`` writes the views from the routed database into
``build/pheasant_bru/views/``, each with its log in ``logs/``, and lists their
checksums in ``SHA256SUMS``. A view that cannot be written stops the target.

The block is not signed off. Its detailed route stops after the router's
first pass and leaves shorts and spacing violations over the dependency
matrix, so the GDS, the SPEF and the timing models of the current build
describe that unfinished layout. The README lists what is open.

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
     - netlist without physical-only cells (taps, fill, decaps), for timing
       and simulation
   * - ``pheasant_bru_physical.v``
     - none
     - netlist of every instance with its ``VDD`` and ``VSS`` connections, for
       LVS
   * - ``pheasant_bru_slow.spef``, ``pheasant_bru_fast.spef``
     - slow, fast
     - parasitics extracted from the routed layout
   * - ``pheasant_bru.sdc``
     - ``func`` and ``shift``
     - the block's constraints, as the flow and sign-off read them
   * - ``pheasant_bru_func.sdc``
     - ``func``
     - the same constraints resolved by the timer on the routed block
   * - ``rename_pin_order.csv``
     - none
     - place of every rename pin on the notch edges

Each timing model is written in a session of its own, with only that
corner's libraries loaded and that corner's SPEF read, so that the fast model
never takes the slow clock-to-output. The models are written from the
``func`` constraints without the driving cell on the inputs, because the
timer would otherwise add the clock port's driver to every arc. They carry
setup and hold arcs on the inputs, clock-to-output tables over load on the
outputs, and the clock insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``core_clk`` and ``reg_clk``. The on-chip
variation derates of the constraints are included. ``scan_en`` and
``test_mode`` are held at 0 in ``func``, so they have no arcs. The reset pins
have setup arcs only, because they are asynchronous and pass a synchronizer
inside. The model's area is the sum of the cells, not the L.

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
notch. ``make views`` checks this on the written abstract, together with a pin
for every port.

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

The rename pin order file is generated with the pin placement and lists
every rename pin in four columns:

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
     - position along the edge, from 0; on ``notch_west`` index 0 is the north
       end and the index grows toward the inner corner, on ``notch_south``
       index 0 is at the inner corner and the index grows toward the east
   * - ``layer``
     - M4 or M6 on ``notch_west``, M5 or M7 on ``notch_south``

Each architectural register's eight snapshot bits (``rn_snap_map``) stand
beside its eight restore bits (``rn_restore_map``), so that the map table's
write and read wires of one register run side by side.

Supplies
--------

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
     - 1.071 to 152.829 west of the notch, to 92.172 below it
   * - ``VSS``
     - 3.480 + 10.8 k, k = 0 to 13
     - as for ``VDD``

The parent feeds the straps from its own M8 straps, running east to west at
10.8 um for each net, ``VDD`` at y = 8.880 + 10.8 k and ``VSS`` at y = 3.480 +
10.8 k, with a V7 via at every crossing with a strap of the same net. The
block's static drop analysis takes exactly those crossings as its sources. A
sparser feed invalidates the block's drop figure, which must then be
computed again.

The specification's limit of 2.5% static drop per rail applies to the sum of
the levels. The block's own drop, with each active bank counted at 3 mW, is
given in the record of the routed run in runs/. The parent's drop at the
feed points must stay within the rest.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 25 25

   * - clock
     - period
     - sinks
     - insertion delay at SS
     - insertion delay at FF
   * - ``core_clk``
     - 1.25 ns
     - flip-flops and the eight banks
     - see runs/
     - see runs/
   * - ``reg_clk``
     - 10 ns
     - register port flip-flops
     - see runs/
     - see runs/

The insertion delays are those of the routed run from which the views were
written, as its record in runs/ gives them without derates. The models carry
the insertion delay of their corner, with the constraints' on-chip variation
derates, as their clock tree path arcs. Each clock pin drives one root buffer
beside the pin. The two clocks are asynchronous. Every crossing between them
passes a synchronizer or held data inside the block and is bounded to 1.25 ns
with the clock latency ignored, without a hold check. In ``shift`` both clocks
run at 10 ns.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The parent's tree must therefore reach its
own registers on these interfaces at the block's insertion delay after the
block's clock pin, or the difference comes out of the budget.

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
setup uncertainty.

Constraints
-----------

``pheasant_bru.sdc`` serves both modes, chosen by the Tcl or environment
variable ``MODE`` (``func`` or ``shift``). Once the clock tree is built it is
read with ``::clock_tree_built`` set to 1, and it then references each port
delay to the register nearest the mean clock arrival, through the
``at_mean_arrival`` procedure of the installed sign-off tool. With
``PORT_DRIVER`` set to ``none`` it leaves out the driving cell, as the timing
models were written.

``pheasant_bru_func.sdc`` is that file read in ``func`` on the routed block
with both corners loaded and written out by the timer. Every object and
reference pin in it is resolved, and it needs neither variables nor the
sign-off tool. It serves timing of the block alone with its netlist and SPEF.

The parent's own constraints need the two clocks with the periods above,
asynchronous to each other, ``scan_en`` and ``test_mode`` held at 0 at the
block's pins in ``func``, and the port budgets above on the parent's side of
each interface. The models hold ``func`` only. Shift timing through the
block's chains, with both clocks at 10 ns and ``scan_en`` and ``test_mode``
at 1, needs the netlist and SPEF.

Estimates
---------

- The fakeram7_128x64 banks have a typical view only (0.7 V, 25 C), which the
  block is timed with at both corners, with 10% of extra derate in the
  constraints. The bank read into the restore register and the snapshot write
  into the banks are therefore estimates. Every port path of the models starts
  or ends at a flip-flop, so the banks' view enters the models at most through
  the insertion delay, since the banks are sinks of ``core_clk``.
- The kit has one set of extraction rules, so the slow and fast SPEF files
  hold the same wires and differ only in name. The corners differ in their
  cell libraries alone. Via resistances are the platform's.
- The static drop figure counts 3 mW for each active bank.
