Clock tree and the first global route
=====================================

Run: ``make place cts grt`` on the work tree after commit 9221a4c, eight
threads, ``NUM_TAGS`` = 80, L of 154 x 154 um with banks 4 to 7 turned
(R270) so that their pins face north.

Clock tree
----------

The tree builder ran with clock wires estimated on M5 and the banks' clock
pins taken off the tree. After the tree each bank gets a clock buffer beside
its pin, fed from the branch above the nearest ungated sink, and root
buffers sit at both clock pins. The SDC is read again with the tree built,
and setup and hold are repaired at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - SS, before repair
     - -54.6 / -208
     - -79.1 / -40,009
   * - FF, before repair
     - +327.7 / 0
     - -48.1 / -46,320
   * - SS, after repair
     - +2.5 / 0
     - +2.7 / 0
   * - FF, after repair
     - +340.8 / 0
     - -11.4 / -128.8

About 30 endpoints, all scan inputs, keep their hold misses at FF::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - clock
     - sinks
     - insertion delay at SS (ps)
     - insertion delay at FF (ps)
   * - ``core_clk``
     - 11,380 flip-flops
     - 323 to 426, mean 369
     - 187 to 242, mean 214
   * - ``core_clk``
     - 8 banks
     - 201 to 315, mean 278
     - 124 to 190, mean 169
   * - ``reg_clk``
     - 51 flip-flops
     - 108.0 to 108.5
     - 59.0 to 59.4

These figures come from the project's clock report (late arrivals at the
register clock pins, derates removed). The tree has 1,622 clock buffers, 24
delay buffers and 1,053 dummy loads that the tree builder adds to balance.

Hold repair added 13,710 buffers, about 1.3 per flip-flop, which took the
design from 48,120 to 61,846 cells and from 56.6% to 61.7% of the L's core.
They sit on the scan links, where one flip-flop's output drives the next
one's scan input: chain neighbours often hang on different clock gates, up
to 67 ps apart at FF, and the 15 ps hold margin comes on top. Ordering each
chain by clock-gate group after the tree, or a smaller margin on scan
inputs, is the next step; neither has been tried.

Global route
------------

Global routing stopped in pin access on every turned bank::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_checkpoint.g_bank\[4\].u_bank.u_ram/rd_out[0]
    [ERROR DRT-0073] No access point for u_checkpoint.g_bank\[4\].u_bank.u_ram/rd_out[0] (fakeram7_128x64).
    [ERROR DRT-0073] No access point for u_checkpoint.g_bank\[5\].u_bank.u_ram/rd_out[0] (fakeram7_128x64).

In the macro's abstract, ``rd_out[0]`` is a 24 x 24 nm M4 pin 24 nm from the
end of the bank's own 96 nm wide VSS stripe, and M4 needs 72 nm beside wide
metal. Upright, the pin is reached by a wire straight out along M4. Turned,
it can be reached only by a via to M5, and every via landing breaks that
spacing. Pin access passed with banks 4 to 7 in R0 at the same places, and
failed the same way in MXR90. The 276 DRT-0419 warnings on banks 4 and 6
came from a second fault: the macro placement snapped only one corner of the
turned banks to the 48 nm grid, so the near row sat off the M4 tracks.

Decision: banks 4 to 7 stay upright, with their pins facing west, in two
columns south of the notch (review finding R14). Overflow, the congestion
map and timing after global route were not reached in this run, nor were
detailed routing, the GDS and the signoff run.

Second clock tree, banks upright
--------------------------------

Run: the floorplan of commit f6b9655 (banks 4 to 7 upright), placed and
given a clock tree in a scratch folder with six threads, to reach a global
route. Placement repeated the CI figures. Hold repair after the tree stopped
at the resizer's buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10269 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint was still a scan input,
``u_dep_matrix.g_column[56].column[30]$_DFF_P_/SI``, at -7.7 ps with -553 ps
of TNS left. The stitching orders each chain by place alone, so that a
chain's neighbours hang on different clock gates, and every such link needs
hold buffers. With the first floorplan the same repair just fitted under the
limit. The cause is the chain order, not the floorplan, so raising the
buffer limit would only hide it. The next run orders each chain by clock
gate first and by place within a gate's group. Global routing was not
reached.

Chains ordered by clock gate
----------------------------

Run: commit cf90cd8, with the new chain order, the
floorplan with banks upright, placed and given a clock tree in a scratch
folder with six threads. The stitch found 197 ``core_clk`` clock groups (196
gates and the free clock) and one ``reg_clk`` group::

    scan stitch: 197 core_clk and 1 reg_clk clock groups
    scan stitch: 11431 flops, core_clk chains of 758 to 759, reg_clk chain of 51

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - chains by place
     - chains by clock gate
   * - hold buffers added after the tree
     - 13,710 (turned banks); limit reached (upright)
     - 5,172
   * - hold WNS at SS / FF after repair
     - +2.7 / -11.4 ps
     - met, worst +15.8 / +13.8 ps
   * - setup WNS / TNS at SS after repair
     - +2.5 ps / 0
     - -1.1 ps / -1.1 ps
   * - cells, share of the L's core
     - 61,846, 61.7%
     - 53,394, 58.5%
   * - SLVT share
     - 4.6%
     - 5.4%

The worst hold endpoint is now a bank's write data pin, at its 15 ps margin.
The CI run of the same commit placed the design at WNS +1.5 ps and passed
the scan shift simulation through all sixteen reordered chains.

Global route of the third tree, stopped
---------------------------------------

Pin access on this database passed on every bank (276 planar access points,
no via access point, none missing, 7 min 30 s). Global routing then needed
extra iterations to remove overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_checkpoint.u_flptr_store.g_tag\[44\].pointer_clk

It ran 30 extra iterations, dropped a clock net's non-default rule and began
a second set of 30. It was stopped after 21 of those, about 25 minutes into
the route, because it was not converging. The router reported a global
adjustment of 0% on every layer. The overflow per layer and the congestion
map of this run were not read, because the router prints them only at the
end. Those are the first things to read in the next run, before any setting
changes.

Delay buffers of the tree builder
---------------------------------

Run: the flow of commit 8fa7a2c, from its placed database to global route,
at four threads in a scratch folder. The unchanged flow at four threads
(base) reproduced the eight-thread databases of the build of commit 82abb93
up to the tree: equal stage summaries, and 328.5 to 431.8 ps at SS at the
registers after the tree in both. All figures below are the project's clock
report method (late rise arrivals at the ``core_clk`` register clock pins,
derates removed, one corner a session) on wires estimated from placement
after the tree and from the global route after it. Detailed routing,
extraction and signoff were not run for any variant.

Cause
~~~~~

The spread is between clock gate groups, not within them. The registers
behind one gate arrive within 2.9 ps of each other on average, while the
means of the 438 groups (437 gates and the ungated registers) run from
351.1 to 429.6 ps. A group's mean follows the arrival at its gate's clock
pin (correlation 0.92), and neither the distance from ``core_clk_root``
(0.10), the leaf fanout (0.07) nor the leaf buffer size explains it.

The tree builder treats each gate as a sink of the ``core_clk`` tree and then
balances the branches::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 61 delay buffers

Its target is the latest branch, which belongs to the checkpoint's snapshot
and restore gates (528 and 576 registers under one ICGx1 each, 140 ps deep
below the gate). Those two get no delay buffer and arrive at 365 ps, while
every other branch gets two to five BUFx12 of 22 to 42 ps each:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 18 14

   * - delay buffers above the gate
     - groups
     - registers
     - group mean (ps)
     - range of means (ps)
     - gate clock (ps)
   * - 0 (snapshot, restore)
     - 2
     - 1,104
     - 365.0
     - 362.3 to 367.8
     - 196.0
   * - 1
     - 1
     - 66
     - 353.9
     - 
     - 230.0
   * - 2
     - 58
     - 2,462
     - 372.3
     - 351.1 to 396.8
     - 278.9
   * - 3
     - 230
     - 5,061
     - 401.2
     - 359.2 to 425.7
     - 310.9
   * - 4
     - 146
     - 1,851
     - 401.9
     - 379.0 to 429.6
     - 315.0
   * - ungated registers (5 on the path)
     - 1
     - 1,158
     - 388.2
     - 
     - 

Against the delay that each branch needed to reach the target, the delay
that it got has a slope of 1.08, an offset of +23.9 ps and a correlation of
only 0.63. The buffers overshoot the target and scatter by about one buffer
between branches of equal need, and the branches with three or four of them
form the late end. With no wire parasitics at all the group means still
spread by 59 ps, so the wire estimate is not the cause.
``-delay_buffer_derate 0.8`` in a tree-only run gave the same 61 buffers and
the same arrivals. The banks arrive 26.3 ps ahead of the registers' mean,
where the plan asks for 50 to 100 ps.

Copies of the two deep gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cts_pre.tcl`` also copied every gate with more than 200 registers, 20
registers to a copy (294 copies in all). In a tree-only run the skew fell
from 103.4 to 78.8 ps, but the snapshot registers moved from 389.9 to
415.8 ps, later than the rename map's input ports allow for hold. The
``write_map`` registers that capture ``rn_snap_map`` missed hold by about
30 to 45 ps at FF, hold repair grew from 1,662 to 2,699 buffers in the
checkpoint area, and legalisation failed::

    [INFO RSZ-0032] Inserted 2699 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Delay buffers taken out
~~~~~~~~~~~~~~~~~~~~~~~

After the tree, before timing repair, ``cts_post.tcl`` timed every register
clock pin, set the target to the mean arrival of the registers with no delay
buffer above them, and went through the delay buffers from the top down. A
buffer came out, its loads moved onto its input net, where the registers
below it would still arrive more than half its delay after the target on
average, and none of them before the earliest register::

    clock tree: 23 of 61 delay buffers taken out, target 383.2 ps
    [INFO RSZ-0032] Inserted 3489 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (SS unless named)
     - base
     - delay buffers taken out
     - plan's target
   * - registers after the tree
     - 328.5 to 431.8 ps, 103.3 ps of skew
     - 329.4 to 411.0 ps, 81.6 ps of skew
     - 
   * - registers at global route
     - 336.6 to 442.0 ps, 105.4 ps of skew
     - 337.5 to 424.7 ps, 87.2 ps of skew
     - at most 400 ps, 80 ps of skew
   * - skew at global route, FF and TT
     - 66.2, 76.5 ps
     - 54.2, 61.8 ps
     - 
   * - banks ahead of the registers' mean, global route
     - 29.1 ps
     - 31.4 ps
     - 50 to 100 ps
   * - hold buffers after the tree (RSZ-0032), at global route
     - 1,662, 0
     - 3,489, 65
     - 
   * - cells at global route
     - 52,373
     - 52,363
     - 
   * - setup worst, hold worst at SS, hold worst at FF, global route
     - +0.4, +15.3, +3.7 ps
     - +0.1, +18.7, +3.3 ps
     - 
   * - global-route usage, overflow
     - 46.04%, 0
     - 45.99%, 0
     - 

The resizer's count of hold buffers doesn't agree with the cell counts: both
runs grew by about 3,500 cells from the built tree to the repaired one.
Where the extra buffers of the second run went was not read.

Removing the overshooting buffers takes 18 ps off the skew and 17 ps off the
latest register at global route, and leaves routability and slack as they
were, but misses both targets. Two matrix groups (column 63 copy 1 and column
38 copy 2) stay at 407 to 410 ps after the tree. A removal moves its loads
onto the net above and slows that net's driver (``delaybuf_47`` went from 4
to 17 loads and from 31.2 to 41.2 ps), so the groups that share it get later.

Further passes and a feed for the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule then ran in passes, with the arrivals timed again after each, until
a pass took nothing out::

    clock tree: pass 1, 23 of 61 delay buffers taken out, target 383.2 ps, registers 344.7 to 453.2 ps
    clock tree: pass 2, 4 of 38 delay buffers taken out, target 384.2 ps, registers 345.6 to 431.4 ps
    clock tree: pass 3, 3 of 34 delay buffers taken out, target 384.2 ps, registers 345.6 to 424.1 ps
    clock tree: pass 4, 0 of 31 delay buffers taken out, target 384.2 ps, registers 345.6 to 424.1 ps

(These are the flow's own figures, with the 5% late derate.) The two late
groups moved to 388.4 and 385.0 ps. Banks 0 to 3 stood 63 to 68 ps ahead of
the registers' mean at SS, but banks 4 to 7 hang on leaves of the ungated
registers' tree and arrived about 10 ps after the mean. In a second run
those four banks' clock buffers share one BUFx12 (``bank_clock_feed``),
placed beside the driver of the lowest branch above all of them and moved up
a stage at a time until each bank is 50 ps ahead. It ended on
``clknet_0_core_clk_regs``. Moving each bank's buffer up its own branch
instead made the ungated registers 14.4 ps later in a trial session, and was
not taken.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - figure at global route (SS unless named)
     - base
     - one pass
     - passes
     - passes and bank feed
   * - registers
     - 336.6 to 442.0 ps
     - 337.5 to 424.7 ps
     - 337.4 to 426.8 ps
     - 337.1 to 416.1 ps
   * - skew at SS, FF, TT
     - 105.4, 66.2, 76.5 ps
     - 87.2, 54.2, 61.8 ps
     - 89.4, 57.9, 64.3 ps
     - 79.0, 55.0, 61.9 ps
   * - banks ahead of the registers' mean, least to most
     - -13.5 to 77.2 ps
     - -12.0 to 74.6 ps
     - -13.8 to 76.9 ps
     - 62.3 to 74.2 ps (FF 32.6 to 38.2)
   * - delay buffers taken out
     - none of 61
     - 23
     - 30
     - 30
   * - hold buffers after the tree (RSZ-0032)
     - 1,662
     - 3,489
     - 3,577
     - 2,523
   * - cells
     - 52,373
     - 52,363
     - 52,459
     - 51,447
   * - setup worst at SS, hold worst at FF
     - +0.4, +3.7 ps
     - +0.1, +3.3 ps
     - +0.1, -1.0 ps
     - +0.2, -4.9 ps
   * - usage, overflow
     - 46.04%, 0
     - 45.99%, 0
     - 46.02%, 0
     - 45.27%, 0

The passes alone gain nothing at global route over one pass. After the
tree they read 74.7 ps of skew, but at global route one long net of the
ungated tree (``clkbuf_4_1__f_core_clk_regs``, 168.8 um) put 36.9 ps of wire
on the way to one leaf, against 10.5 ps in the one-pass run. With the bank
feed the same wire read 11.7 ps, and the skew 79.0 ps, inside the plan's
80 ps. The latest register is still 16 ps over the 400 ps target, and the
banks' lead at FF (32.6 to 38.2 ps) is below the plan's 50 ps, which was set
only at SS.

Both runs with passes end global route with a hold miss at FF that the
flow's repair left::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

at ``u_dep_matrix.g_column[58].column[54]$_DFF_P_/SI`` (-1.0 ps, and -4.9 ps
with the bank feed). A later pass removed ``delaybuf_52`` above that
column's kept gate, which launches the scan path into this pin 16 ps
earlier at FF, and after the tree its slack (7.4 ps) stood above the repair
margin. The global-route step, run again on the saved tree with the repair
logged, reproduced the -4.926 ps and showed the repair undoing its own
buffer::

    [DEBUG RSZ-repair_hold] repair end u_dep_matrix.g_column[58].column[54]$_DFF_P_/SI hold_slack=-4.901 setup_slack=1064.619
    [DEBUG RSZ-repair_hold]  insert hold18051
    [DEBUG RSZ-journal] journal restore starts >>>
    [DEBUG RSZ-journal] journal restore ends <<<

The buffer stands halfway along the scan net, which runs on past the scan
input to a load beyond it. Routed again, the net grew from 8.50 to 11.38 fF
of wire, and the driver's slew from 138.0 to 172.8 ps. The repair then took
the buffer out, which would have given +26.2 ps, twice at this pin and twice
at one other. It also reset its count of buffers, so it printed no RSZ-0032
line and stopped with RSZ-0064. The base runs end their repair tables the
same way. One buffer of the same kind beside the scan input, inserted after
the repair for every endpoint left under the margin with more than 100 ps of
setup slack, brought hold at FF to +5.0 ps in a run of the global-route step
outside ``make``.

SLVT clock buffers
~~~~~~~~~~~~~~~~~~

The last trial kept the passes and the bank feed and built the tree from
SLVT buffers: ``BUFx4``, ``BUFx8`` and ``BUFx12_ASAP7_75t_SL`` for the tree
builder, ``BUFx16f_ASAP7_75t_SL`` at the clock pins, and
``BUFx12_ASAP7_75t_SL`` for the banks and their feed. All 2,080 clock
buffers are SLVT, and the 437 clock gates stay RVT::

    [INFO CTS-0036]  inserted 57 delay buffers
    clock tree: pass 1, 14 of 57 delay buffers taken out, target 336.8 ps, registers 301.0 to 390.0 ps
    clock tree: pass 2, 3 of 43 delay buffers taken out, target 337.7 ps, registers 301.6 to 369.6 ps
    clock tree: pass 3, 1 of 40 delay buffers taken out, target 337.7 ps, registers 301.6 to 369.6 ps
    clock tree: pass 4, 0 of 39 delay buffers taken out, target 337.7 ps, registers 301.6 to 369.6 ps
    [INFO RSZ-0032] Inserted 2294 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure at global route (SS unless named)
     - base
     - passes and bank feed
     - and SLVT clock buffers
   * - registers
     - 336.6 to 442.0 ps
     - 337.1 to 416.1 ps
     - 295.7 to 363.3 ps
   * - skew at SS, FF, TT
     - 105.4, 66.2, 76.5 ps
     - 79.0, 55.0, 61.9 ps
     - 67.6, 51.2, 53.0 ps
   * - banks ahead of the registers' mean, least
     - -13.5 ps
     - 62.3 ps
     - 54.8 ps
   * - delay buffers inserted, taken out
     - 61, none
     - 61, 30
     - 57, 18
   * - hold buffers kept, after the tree and at global route
     - 1,662, 143
     - 2,523, 155
     - 2,294, 234
   * - cells, SLVT share
     - 52,373, 5.0%
     - 51,447, 5.2%
     - 51,264, 9.8%
   * - setup worst at SS, hold worst at SS and FF
     - +0.4, +15.3, +3.7 ps
     - +0.2, +13.9, -4.9 ps
     - +0.1, +14.0, +1.5 ps
   * - usage, overflow
     - 46.04%, 0
     - 45.27%, 0
     - 45.24%, 0

The hold buffers at global route are counted as the ``hold`` cells kept in
the database, since the repair printed no count. With SLVT buffers both of
the plan's targets are met at global route, with 37 ps to spare on
insertion and 12 ps on skew. The hold miss at column 58 is gone (+17.2 ps),
since the launch and capture gates now stand 26 ps apart rather than 50,
but the same undo leaves two other scan inputs at +1.5 and +2.1 ps. The
worst clock pin slew on the global route's wires is 69.2 ps at SS, against
68.7 ps in the base. Power was not measured, and SLVT leaks more.

None of these variants was routed, extracted or signed off. The figures come
from the project's clock report method on a global route run again on each
saved database, and the slack from the flow's own stage summaries. The
rule's thresholds and the 50 ps lead were chosen on this one placement. The
tree change of the last trial is kept in ``runs/clock-tree-trial.diff``
against the flow of commit 8fa7a2c. The flow of that commit does not
contain it, and its layout keeps the tree that the plan describes. Taking
the change into the flow needs a full build to signoff, with the hold left
by the undone buffers followed into the ECO rounds.
