Detailed route pass by pass
===========================

The router's stock schedule follows its first pass with two passes that rip
up every net again and route it from scratch. On the dependency matrix each
of them took over an hour: the second pass on the layout of commit 523b140
ran 78.1 minutes and left 13,014 of 44,962 violations ("Dependency matrix:
diagnosis, array trials and the full detailed route"). The router can also
be run one pass at a time (``detailed_route -single_step_dr``, then
``drt::step_dr`` for each pass and ``drt::step_end``), with the window,
offset, costs and rip-up mode of each pass chosen by the flow. The route
stage now does this through ``flow/scripts/route_steps.tcl``. Its second pass
rips up only the nets at a violation, in windows of 5 x 5 gcells, so that it
works on the violations left by the first pass and nothing else.

Continuing from the saved first pass
------------------------------------

The first pass of the current flow was already on disk, so the router was
first started on that routed database. On a database that has wires, the
router's first three passes route only the nets without wires. That pass
was far slower than a first pass from the global route, and it reported a
pin without an access point on a net that no edit had touched::

    [ERROR DRT-1231] Pin u_dep_matrix.g_column\[26\].column\[6\]$_DFF_P_/D does not have access point
        Completing 10% with 0 violations.
        elapsed time = 00:09:16, memory = 12966.26 (MB).

A first pass from the global route reaches 10% in 2 minutes 31 seconds. The
run was stopped, and the passes were run from the global route instead.

Run
---

The run started from the global route of the current flow (commit 6d9f3ea,
no overflow), at eight threads. It used the step list of
``flow/scripts/route_steps.tcl`` in a script of its own (``read_db`` of
``5_1_grt.odb``, then the same commands as the route stage's hook), and its
result was installed as the route stage's result. Through make, the same
passes run inside the flow's route stage. That hook was run through the
flow's route stage on a small example design, where it routed clean in two
passes, but the full block has not been routed through make with it.

.. list-table::
   :header-rows: 1
   :widths: 10 36 14 14 14

   * - pass
     - window, offset, maze iterations, rip-up
     - violations
     - time
     - peak memory
   * - 0
     - 7 gcells, 0, 3, every net
     - 34,223
     - 59.3 min
     - 20.6 GB
   * - 1
     - 5 gcells, -5, 3, nets at a violation
     - 5,585
     - 90.4 min
     - 34.2 GB

The first pass equals the flow's earlier first pass to the violation.
After the second pass, the violations by layer were::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    140      0    245      0     26      0     17      0
    EOL                  0    134      0     48      0     60      0     21      0      6      0      0
    Metal Spacing      268     89      0    930      0    600      0    216      0     50      0     20
    Short                0    281      4    245      8    527      2    175      0     63      0     15
    eolKeepOut           0    558      0    152      0    350      0     93      0     33      0      6

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - after the pass
     - 0
     - 1
   * - violations
     - 34,223
     - 5,585
   * - shorts (metal and cut)
     - 6,225
     - 1,320
   * - M2 shorts
     - 1,704
     - 281
   * - end-of-line keep-out
     - 9,967
     - 1,192
   * - wire
     - 730.7 mm
     - 730.5 mm

One such pass removed 84% of the violations, where a pass that ripped up
every net removed 71% (44,962 to 13,014) in 78 minutes. The run was stopped
after the second pass, so that the final stage and the signoff run could
follow in the same session. The committed step list holds these two passes
only, so that make rebuilds this result. Further passes at the violations
are the next step.

Signoff on the two-pass route
-----------------------------

``make signoff`` then ran fill, extraction and GDS on this route, the full
signoff run, the project's own checks and the views. Against the signoff
run on the layout of commit 523b140, whose router stopped after its first
pass:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - layout of 523b140
     - layout of 16fc982
   * - router violations (router's count)
     - 44,962
     - 5,585
   * - rule markers and shorts (signoff ``routing``)
     - 34,744 and 7,161
     - 4,360 and 1,169
   * - deck violations beyond the stock markers
     - 1,427
     - 483
   * - LVS shorts
     - 1,623
     - 496
   * - setup at SS in ``func``
     - -58.9 ps, TNS -415.7 ps
     - -36.2 ps, TNS -325.2 ps
   * - hold at FF
     - -6.9 ps, TNS -56.1 ps
     - -13.2 ps, TNS -218.8 ps
   * - clock slew at TT (at most 60 ps)
     - 77.6 ps
     - 55.2 ps, passed
   * - pins over 320 ps of slew at SS, TT, FF
     - 255, 52, 46
     - 178, 0, 0
   * - IR drop, power
     - 1.33%, 70.5 mW
     - 1.33%, 70.7 mW

The clock slew now passes, and its row left ``signoff/pending``. The first
run of ``make signoff`` ended SIGNOFF FAIL for that reason alone, since a
row under which nothing fails must be removed. The worst hold path is now
the bank write data (``u_checkpoint.write_map[15]`` to bank 0's
``wd_in[15]``). Both slack misses, and the two scan inputs without a buffer,
are what the ECO stage is written to repair.

ECO on the two-pass route (failed)
----------------------------------

``make eco`` was run on the same route in a build folder of its own, beside
the signoff run. Its repair on the extracted wires met both corners before
any rerouting::

    RSZ-0099 setup     0 | -36.210 ... final |  1.667   (95 cells resized, 77 of them to a faster Vt)
    RSZ-0032 hold      0 | -13.175 ... final |  5.018   (211 hold buffers)
    RSZ-0038 Inserted 54 buffers in 35 nets.
    eco: 281 cells added, 870 nets to route again

Legalization moved 373 cells, at most 6.9 um. The incremental pass of the
router, which routes only the 870 nets without wires, then ran as slowly as
the continuation above, and grew to 29.9 GB::

        Completing 20% with 0 violations.
        elapsed time = 00:16:26, memory = 26715.44 (MB).
    Out of memory: Killed process 13672 (openroad.bin) total-vm:30812272kB, anon-rss:29912600kB

The kernel stopped it at about a quarter of the pass, while the signoff run
took the rest of the memory. The final stage therefore still reads the
router's result, and the ECO's result was not routed, extracted or signed
off. The incremental pass visits every window of the block, however few nets
it routes, and on this route it was as slow as a first pass. The next attempt runs it alone, or limits it
to the windows of the changed nets.

A second attempt ran the ECO alone after the signoff runs. The repair gave
the same figures, and the incremental pass reported a violation count that
no route of this block can have::

        Completing 30% with 1485653 violations.
        elapsed time = 00:17:21, memory = 29327.62 (MB).
        Completing 80% with 3079676 violations.
        elapsed time = 00:53:20, memory = 32352.37 (MB).

The pass had reached 90% after 64.7 minutes, with no further line, when it
was stopped so that this record could land. Its database was never
written, so the millions of violations were not traced. One difference
from the router's own incremental passes is that the ECO drives this pass
by ``drt::step_dr`` after ``detailed_route -single_step_dr``, while the
router's schedule reaches it from its normal run. Finding the cause comes
before the ECO joins the chain.

Gated clock subtrees at default spacing
---------------------------------------

Of the 5,585 violations left by the two-pass route, 1,312 had among their
sources the root net of a gated clock subtree (``clknet_0_...``), and 440
more a leaf net of one, mostly metal spacing and shorts on M3 to M5 over
the dependency matrix and the free-list store. The tree builder gives every
clock net a non-default rule of double spacing (``CTS_NDR_0``: 36 nm on M2
and M3, 48 nm on M4 and M5). The global router had already dropped that
rule on one such net to relieve congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_checkpoint.u_flptr_store.g_tag\[44\].pointer_clk

The route stage now clears the rule from the gated subtrees before the
router starts (``flow/scripts/route_pre.tcl``). Only the 14 nets of the
ungated ``core_clk`` trunk keep it::

    route: 877 gated clock nets at default spacing, 14 trunk nets keep the clock rule

The step list was extended by ten passes at the violations, modelled on
the stock schedule's passes 3 to 24: windows of 7 x 7 gcells, eight maze
iterations, nets free to leave their guides, offsets that move the window
edges from one pass to the next, and rising costs. The run started from
the same global route as before (commit 6d9f3ea's build), at eight threads,
in a script of its own with the committed steps, and its result was
installed as the route stage's result. For its first 12 minutes an earlier
run of the old step list, which had not been stopped, shared the cores
with it, so the first pass's time is long by an unknown amount.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 16

   * - pass
     - window, offset, maze iterations, rip-up, guides
     - violations
     - time
   * - 0
     - 7, 0, 3, every net, followed
     - 23,988
     - 15.3 min
   * - 1
     - 5, -5, 3, nets at a violation, followed
     - 2,703
     - 17.9 min
   * - 2
     - 7, -3, 8, nets at a violation, free
     - 146
     - 6.7 min
   * - 3
     - 7, -1, 8, nets at a violation, free
     - 32
     - 0.9 min
   * - 4 to 11
     - 7, offsets -5 to -1, 8, at or near a violation, free
     - 31
     - 0.7 to 3.8 min each

The whole route took 52.8 minutes and peaked at 33.8 GB, where the two
passes with the rule took 149.7 minutes. The first pass alone used 1 h 44
min of processor time, against 7 h 14 min before. The 31 violations that
stayed from pass 4 on are all at fixed geometry, where no route can help::

    Viol/Layer          M4     M7
    Metal Spacing        4     21
    Short                0      1
    eolKeepOut           0      5

- 27 lie on M7 at the notch's south edge, between rename ports on M7 and
  the M7 supply straps. The straps ended at y = 92.172 um and the ports
  start at 92.244 um, so a port that stands over a strap, or within a
  spacing of it, can be reached by no wire. One of them is a short
  (``rn_restore_map[434]`` to VDD).
- 4 lie on M4 between a bank's ``read_data[0]`` and the bank abutted below
  it. The pin ``rd_out[0]`` lies 48 nm above the bank's lower edge, and the
  lower bank's M4 obstruction ends at that edge.

``make signoff`` on this route gave these figures, against those of the
two-pass route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - two passes with the rule
     - rule cleared, 12 passes
   * - router violations
     - 5,585
     - 31
   * - rule markers and shorts (signoff ``routing``)
     - 4,360 and 1,169
     - 31 and 1
   * - deck violations beyond the stock markers
     - 483
     - none (``drc`` passes)
   * - LVS shorts
     - 496
     - 1
   * - setup at SS in ``func``
     - -36.2 ps, 24 endpoints
     - -32.5 ps, 20 endpoints (TNS -309.7 ps)
   * - hold at FF
     - -13.2 ps, 71 endpoints
     - -5.6 ps, 16 endpoints (TNS -24.5 ps)
   * - pins over 320 ps of slew at SS, TT, FF
     - 178, 0, 0
     - 148, 6, 6
   * - clocks (slew at TT among them)
     - pass
     - pass
   * - ``core_clk`` skew at SS (own clock report)
     - 89.7 ps
     - 90.0 ps (357.4 to 447.4 ps)
   * - power
     - 70.7 mW
     - 70.9 mW

The verdict was SIGNOFF FAIL with 23 checks passed, because the ``drc``
row of ``signoff/pending`` had nothing left under it. The worst setup path
is now ``u_report_in.g_link[1].rob[1]`` to ``u_age_select.candidate_target[32]``,
and the worst hold path is still the bank write data. The scan inputs 5
and 8 still have no buffer, since the final stage does not read the ECO.

Banks apart and straps short of the notch: a clean route
--------------------------------------------------------

Both causes of the last 31 violations were removed in the floorplan. The
two banks of each column now stand 0.48 um apart (``MACRO_STACK_GAP``), and
the M7 straps end 2 um short of the notch's south edge, at y = 90.268 um,
kept off by an M7 obstruction that stands only while the grid is built.
The run went from the floorplan to the route through make (``make route``
in a build folder of its own, synthesis taken from the earlier build), at
eight threads, with the same twelve-pass step list. Its route was paused
for 5.5 minutes during the first pass while the signoff run of the layout
above finished, for lack of memory.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - pass
     - window, offset, maze iterations, rip-up, guides
     - violations
     - time
   * - 0
     - 7, 0, 3, every net, followed
     - 22,403
     - 21.5 min (5.5 of it paused)
   * - 1
     - 5, -5, 3, nets at a violation, followed
     - 2,473
     - 17.6 min
   * - 2
     - 7, -3, 8, nets at a violation, free
     - 148
     - 7.2 min
   * - 3
     - 7, -1, 8, nets at a violation, free
     - 19
     - 1.1 min
   * - 4 to 8
     - as in the list
     - 2, 1, 1, 1, 0
     - 0.8 min together

The router stopped after pass 8 with no violation::

    route steps: 9 run, 0 violations

The route stage took 49.6 minutes and peaked at 34.6 GB. Global routing
had no overflow (M2 59.2%, M3 63.8% used), and setup at global route was
-0.3 ps at SS with 52,191 cells.

ECO on the clean route
----------------------

``make eco`` repairs on the extracted routed database and routes the
changed nets again. On the clean route its repair met both corners::

    eco: timing before
    worst slack max -82.24
    worst slack min -4.11
    [INFO RSZ-0038] Inserted 41 buffers in 27 nets.        (slew)
    final |  ...  |    6.052 | ...                          (setup, 248 cells resized, 194 of them to a faster Vt)
    [INFO RSZ-0032] Inserted 128 hold buffers.
    eco: 185 cells added, 1074 nets to route again

Three attempts at routing only the changed nets failed, and each taught
something:

1. The incremental pass counted 1,342,068 violations by 30% of the block,
   like the attempt on the earlier route, and was stopped. The cause is the
   extraction that the ECO ran in the same session before the edits.
   Extraction rewrites every net's wire in its own order and drops the
   router's patch shapes. On a routed example design, the DEF's nets
   shrank from 7,269 to 2,795 lines across ``extract_parasitics``, with
   lines such as ``NEW M2 ( 3069 3825 ) RECT ( -23 -9 0 9 )`` gone. The
   router then read every net as broken. Extraction now runs in a session
   of its own (``flow/scripts/eco_extract.tcl``) that writes only the SPEF,
   and the ECO writes its database before any extraction.
2. With that, the incremental pass ended at 4,858 violations in 10.5
   minutes, and the first pass at the violations stopped at 20%::

       [ERROR DRT-1231] Pin u_dep_matrix.g_column\[36\].column\[44\]$_DFF_P_/SE does not have access point

   The register was not resized and its scan enable net was not among the
   changed ones.
3. With that net routed again from its guides as well, the same pass
   stopped at 50% on another register's scan enable pin that the edits
   had not touched::

       [ERROR DRT-1231] Pin u_csr.g_counter\[0\].count\[17\]$_SDFF_PP0_/SE does not have access point

   No register changed its master in the repair (the repair was run again
   and every register's master compared). The likely cause is the new and
   moved cells beside such pins, which change the access patterns that the
   router chooses for a row of cells. That was not traced further.

Each attempt costs about 25 minutes and found one more pin, so the ECO now
routes every signal net again from its guides with the route stage's step
list, after the repair and the incremental global route.

That route, of all 53,063 signal nets with the repaired netlist, went as
the route stage's had:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pass
     - route stage
     - ECO
   * - 0
     - 22,403
     - 22,846 (13.6 min)
   * - 1
     - 2,473
     - 2,637 (18.1 min)
   * - 2
     - 148
     - 109 (6.5 min)
   * - 3
     - 19
     - 2
   * - 8 (last)
     - 0
     - 0

The ECO stage took 45 minutes (extraction, repair, 40 minutes of routing)
and peaked at 35.3 GB. The new wires moved the slacks that the repair had
met on the old ones. The final stage's report, with the extracted wires of
the new route, reads::

    slow setup worst -39.6 ps
    slow hold worst -13.2 ps
    fast hold worst -15.8 ps
    cells 52558 (LVT 21724, RVT 28025, SLVT 2801, macros 8), buffers 14813

against -0.3 ps of setup at global route and -82.2 ps of setup and -4.1 ps
of hold on the extracted route before the ECO. The slew repair held: 3 pins
stay over 320 ps at SS, and none at TT or FF. A second round would repair
again on these wires and route again, which moves the slacks once more. An
ECO that leaves the other nets' wires in place, as the first attempts
meant to, is what closes this, once the pins without access points are
understood.

Signoff on the clean route after the ECO
----------------------------------------

``make signoff`` on this layout (the flow of commit 01ec587) gave::

    SIGNOFF FAIL pheasant_bru (not signed off): 25 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - gated rule cleared, 12 passes (255b5ff)
     - banks apart, ECO (01ec587)
   * - router violations
     - 31
     - 0, and 0 in the ECO's route
   * - signoff ``routing``, ``drc``, ``lvs``
     - 31 markers and 1 short; pass; 1 short
     - pass, pass, pass
   * - setup at SS in ``func``
     - -32.5 ps, 20 endpoints
     - -39.6 ps, 8 endpoints (TNS -242.9 ps)
   * - hold at FF
     - -5.6 ps, 16 endpoints
     - -15.8 ps, 3 endpoints (TNS -34.0 ps)
   * - pins over 320 ps of slew at SS, TT, FF
     - 148, 6, 6
     - 3, 0, 0
   * - scan inputs without a buffer
     - 2
     - none
   * - clock slew at TT (at most 60 ps)
     - pass
     - 64.4 ps on 2 register clock pins
   * - ``core_clk`` skew at SS (own clock report)
     - 90.0 ps
     - 116.3 ps (328.8 to 445.2 ps)
   * - IR drop, power
     - 1.33%, 70.9 mW
     - 1.34%, 70.9 mW
   * - cells after route, SLVT share
     - 52,421, 5.2%
     - 52,550, 5.3%

The clock slew item had no row in ``signoff/pending``, so the verdict was
FAIL rather than OPEN. With the row added, ``signoff run --record`` on the
same database gave::

    SIGNOFF OPEN pheasant_bru (not signed off): 25 passed; open: slack, clocks, electrical

and wrote the same figures. The worst setup
path is the kill mask from ``recovery_select[51]`` into queue 9's clear
gate, and the worst hold path the scan link from ``take_live[21]`` to
``take_live[76]``. The project's own checks (utilization 60.0% of the L,
SLVT share, floorplan and pin sides, scan shift through all sixteen
chains, the reset simulation, the clock report) and the views passed on it.

ECO in rounds that keep the other wires
---------------------------------------

The ECO now runs as two rounds (``flow/scripts/eco_round.sh``). Each round
extracts its input in a session of its own, repairs on those wires, and
routes again only what the repair touched. Besides the changed nets, the
nets of every cell within 1.5 um along the row, in the cell's row and the
rows beside it, of a new, resized or moved cell lose their wires, since the
earlier attempts stopped on untouched pins beside new cells (DRT-1231).
Clock nets keep their wires unless their own pins changed. The router's
first pass then runs in rip-up mode 3, which routes only the nets without
wires around the others' wires, and the route stage's passes at the
violations follow. Should the router stop on DRT-1231 again, the script
clears the nets of every cell within 3 um of that pin and starts the route
once more, up to four attempts. The first round repairs with 10 ps of setup
margin and 8 ps of hold margin, the second with 5 ps of each.

The run went from synthesis to the route through make in an empty build
folder at eight threads, on a machine of the same kind as before. The route
stage repeated the earlier figures pass for pass (22,403, 2,473, 148, 19, 2,
1, 1, 1, 0 violations, 44.4 minutes). Both rounds routed at the first
attempt, and DRT-1231 did not occur. Whether the neighbours' nets have to
be cleared to avoid it was not tested.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - round 1
     - round 2
   * - setup at SS, extracted input
     - -82.2 ps (TNS -764.0 ps)
     - -75.5 ps (TNS -624.2 ps)
   * - hold, extracted input
     - -4.1 ps
     - -11.6 ps
   * - repair
     - 71 slew buffers, 383 hold buffers, 326 cells resized (250 by Vt),
       16 scan-input buffers
     - 4 slew buffers, 6 hold buffers, 14 cells resized (8 by Vt)
   * - setup and hold after repair, old wires
     - +12.8 ps, +8.0 ps
     - +5.2 ps, +5.9 ps
   * - cells changed, cells around them
     - 756, 7,427
     - 23, 254
   * - nets routed again
     - 13,417 of 53,560
     - 689 of 53,570
   * - router passes (violations)
     - 20,860 (15.4 min), 2,121 (18.2 min), 108, 2, 2, 0
     - 2,753 (10.9 min), 211 (15.0 min), 6, 0
   * - round time, peak memory
     - 48 minutes, 33.7 GB
     - 33 minutes, 33.7 GB

The second round's result, extracted in the same way, reads -17.7 ps of
setup (TNS -93.1 ps, 8 endpoints) and +5.8 ps of hold, and the final
stage's report of the routed database gives the same figures. Against the
earlier ECO, which routed every net again, setup moved from -39.6 ps to
-17.7 ps and hold from -15.8 ps to +5.8 ps.

Each round's repair is met on its old wires and missed on its new ones.
Nets that the repair changes have no extracted wires, so the resizer
estimates them from placement, and the routed nets are slower. The worst
path after the second round shows where::

    34   64.4   23.9   40.8  710.3 v load_slew19558/Y (BUFx16f_ASAP7_75t_R)
     2    6.0  109.1  173.8  884.1 ^ _37583_/Y (NAND2x2_ASAP7_75t_SL)
    ...
                31.3    1.2 1434.9 ^ u_queue_ports.g_queue[9].u_clear_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                      -65.6 1417.1   library setup time
                             -17.7   slack (VIOLATED)

It starts at ``u_checkpoint.write_valid``, crosses a 34-load broadcast net
that the first round's slew repair buffered, and ends at a clear gate whose
clock arrives 128 ps before the launching register's. The gate is an RVT
ICGx1 with 65.6 ps of setup time at SS. The flow bars ICG cells from
synthesis and repair (``DONT_USE_CELLS``), so no round could change it.

Clock gates at SLVT
-------------------

A stage after the ECO (``make gates``, ``flow/scripts/eco_gates.tcl``)
extracts the ECO's result and swaps every clock gate whose enable has less
than 10 ps of setup slack to its SLVT flavour, in place. The flavours of a
cell share footprint and pins, so no wire changes and the route stays as it
is. On the ECO's result it swapped the clear gates of queues 0 to 4, 8 and
9 and the rename clear gate::

    gates: u_queue_ports.g_queue\[9\].u_clear_gate.u_icg ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable slack -17.7 ps
    gates: 8 clock gates swapped to SLVT

and the ECO's own timing then reads +8.7 ps of setup and +5.8 ps of hold.

Signoff on the layouts of the ECO rounds and the clock gates
------------------------------------------------------------

``make signoff`` ran on both layouts, the first (commit 0d0a09e) without
the clock gate stage. The second's final report read +8.6 ps of setup and
+5.8 ps of hold, as the clock gate stage had.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - every net routed again (01ec587)
     - ECO rounds (0d0a09e)
     - clock gates at SLVT (d90f6d0)
   * - verdict
     - OPEN, 25 passed
     - OPEN, 25 passed
     - FAIL (stale slack row), 25 passed; then OPEN, 26 passed
   * - setup at SS in ``func``
     - -39.6 ps, 8 endpoints
     - -17.7 ps, 8 endpoints (TNS -93.1 ps)
     - +7.1 ps
   * - hold at FF, TT, SS
     - -15.8, -14.1, -13.2 ps
     - +5.8, +12.5, +20.1 ps
     - +5.8, +12.5, +19.3 ps
   * - pins over 320 ps of slew at SS, TT, FF
     - 3, 0, 0
     - 12, 4, 5
     - 12, 4, 5
   * - clock slew at TT (at most 60 ps)
     - 64.4 ps on 2 pins
     - 63.5 ps on 2 pins
     - 63.5 ps on 2 pins
   * - ``routing``, ``drc``, ``lvs``
     - pass
     - pass
     - pass
   * - IR drop, power
     - 1.34%, 70.9 mW
     - 1.34%, 70.9 mW
     - 1.34%, 70.9 mW
   * - cells after route, SLVT share
     - 52,550, 5.3%
     - 52,845, 5.4%
     - 52,845, 5.5%

The worst setup path of the last layout runs from the port ``rn_tag_req``
into the CSR counter ``u_csr.g_counter[5].count[31]`` (+7.1 ps), and the
kill mask into queue 9's clear gate follows at +9.9 ps. Measured from
``recovery_select``, the plan's kill mask path to the queue ports has
+22.0 ps (``make report-critical-paths`` on the SPEF of the signoff run).

The slews over the limit sit on nets that a round changed, for example the
35-load net behind the slew buffer ``load_slew19558`` (341.1 ps at FF) and
the scan output net of ``u_dep_matrix.g_column[1].column[45]`` (365.4 ps at
SS). The clock slew misses on the leaf net
``clknet_1_0__leaf_u_dep_matrix.g_column[5].column_clk``, whose BUFx12
drives 17 registers. An SLVT flavour of that buffer in place took its worst
slew at SS from 68.1 ps to 65.4 ps on the ECO's extracted wires, which is
not enough, so it was not made.

The swap brought a master into the routed netlist that the four-state reset
simulation had no model for, and that check stopped::

    reset x-check: FAIL, no model for ICGx1_ASAP7_75t_SL

``scripts/reset_xcheck.py`` now gives the project's clock gate model to
every Vt flavour of the gate that the netlist uses, and the check passed on
the routed netlist. Its self-test on the RTL still reports the missing
reset term. ``make own-final views`` then passed on the database: utilization
60.2% of the L, SLVT share 5.5% of 52,845 cells, the floorplan and pin
checks, scan shift through all sixteen chains, the reset simulation, and the
clock report (``core_clk`` 329.8 to 447.7 ps at SS, 118.0 ps of skew; 192.8
to 261.8 ps at FF).

With the slack row removed from ``signoff/pending``, ``signoff run
signoff/pheasant_bru.toml --record`` on the same database gave::

    SIGNOFF OPEN pheasant_bru (not signed off): 26 passed; open: clocks, electrical

and the figures in ``runs/signoff.csv``.

Slew edits and a third ECO round
--------------------------------

The slews over the limit were not caused by new wires, as the record above
supposed. The second round's extraction already listed the worst of them,
and its repair left them as they were::

    _46765_/A2                            320.00  366.01  -46.01 (VIOLATED)
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 8 slew violations.

With extracted wires and no estimate, ``repair_design`` judges a net by its
driver and its pin loads. It fixes a driver that is too weak for its load,
but it does not see a slew that grows along a long wire, so those nets stay.
Most of them are the QN outputs of SDFHx1 registers (the kit's only scan
flop size) driving 25 to 100 um of wire, a few NAND2x1 drivers, three scan
output buffers at BUFx2, and two broadcast nets of 34 and 40 loads behind a
BUFx16f.

A stage after the clock gate stage (``make electrical``,
``flow/scripts/eco_electrical.tcl``) extracts the database and edits each
net whose slew is over 290 ps at either corner, by rule:

- where the driver's own output is within 15% of the net's worst slew, a
  BUFx6f beside the driver takes every load, or a buffer driver is resized
  to BUFx6f in place
- where the slew grows along the wire, the loads over 60% of the worst slew
  move to a BUFx6f at their centre
- a clock leaf whose register clock pins exceed 62 ps at SS (the typical
  corner reads about 7% lower) gets a copy of its buffer on the same input
  net, which drives the half of the registers farther from the original,
  split at the median along the leaf's longer side

It then clears and routes the changed nets and their neighbours as an ECO
round does. On the clock gate stage's result it edited 29 signal nets (23
buffers beside drivers, 3 buffers at far loads, 3 buffers resized) and
split the leaves of matrix columns 5 and 40::

    electrical: _06118_ 365.4 ps, 3 of 3 loads behind electrical_buffer_12 beside the driver SDFHx1_ASAP7_75t_L
    electrical: net19557 341.1 ps, 22 of 34 loads behind electrical_buffer_25 at the far loads
    electrical: clock leaf clknet_1_0__leaf_u_dep_matrix.g_column\[5\].column_clk 68.1 ps, 8 of 16 registers moved to ...
    electrical: 26 buffers added, 2 clock leaves split, 31 cells new, resized or moved, 343 cells with them and around them, 66 nets changed, 879 nets to route again of 53598

On the extracted result no pin was over 320 ps (worst 300.0 ps) and the two
split leaves read under 58 ps at SS. Hold, however, read -1.86 ps at FF.
The buffer beside ``u_dep_matrix.take_live[67]`` took its register's
clock-to-output from 75.4 ps to 30.5 ps, and the path into matrix column
74 lost 35 ps::

    before  7   23.0  135.6   75.4  290.1 ^ u_dep_matrix.take_live[67]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    after   1    1.4   14.8   30.5  245.4 ^ u_dep_matrix.take_live[67]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 14.8    0.2  245.6 ^ electrical_buffer_319571/A (BUFx6f_ASAP7_75t_R)
            7   23.8   27.9   17.7  263.3 ^ electrical_buffer_319571/Y (BUFx6f_ASAP7_75t_R)

The edit session missed it, since the driver's side of each buffered net
kept its old extracted wire there. A third ECO round (``make eco3``, the
same ``eco_round.sh`` with 5/5 ps margins) repaired it with 2 hold buffers
and one Vt swap, and routed 95 nets again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slew edits
     - third round
   * - setup, hold at SS and FF, extracted input
     - +8.7 ps, +5.8 ps
     - +4.9 ps, -1.9 ps
   * - pins over 320 ps, extracted input
     - 12 at SS
     - none
   * - edits
     - 26 buffers, 3 buffers resized, 2 clock buffer copies
     - 2 hold buffers, 1 cell to another Vt
   * - nets routed again
     - 879 of 53,598
     - 95 of 53,600
   * - router passes (violations)
     - 4,987 (9.4 min), 428 (16.6 min), 7, 0
     - 344 (10.9 min), 19 (15.7 min), 1, 1, 1, 1, 1, 0
   * - stage time, peak memory
     - 32.5 minutes, 33.8 GB
     - 35 minutes, 33.7 GB

The final report of the result reads +9.0 ps of setup at SS and +5.9 ps of
hold at FF, with 52,883 cells (5.5% SLVT).

``make signoff`` then ran on the result with ``signoff/pending`` emptied::

    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 1367 s
    SIGNOFF PASS pheasant_bru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clock gates at SLVT (d90f6d0)
     - slew edits and third round (82abb93)
   * - verdict
     - OPEN, 26 passed
     - PASS, 28 passed
   * - setup at SS in ``func``, ``shift``
     - +7.1 ps, +487.7 ps
     - +7.1 ps, +487.7 ps
   * - hold at FF, TT, SS
     - +5.8, +12.5, +19.3 ps
     - +5.9, +12.6, +18.7 ps
   * - pins over 320 ps of slew at SS, TT, FF
     - 12, 4, 5
     - 0, 0, 0
   * - clock slew at TT (at most 60 ps)
     - 63.5 ps
     - 52.9 ps
   * - kill mask to the queue ports (own report)
     - +22.0 ps
     - +17.3 ps
   * - IR drop, power
     - 1.34%, 70.9 mW
     - 1.34%, 71.0 mW
   * - cells after route, SLVT share
     - 52,845, 5.5%
     - 52,875, 5.5%

The worst setup path is unchanged (``rn_tag_req`` into a CSR counter). The
kill mask's worst path, from ``recovery_select[50]`` into queue 9's clear
gate, meets with 4.7 ps less than before. It passes none of the new buffers.
Timed at SS on the clock gate stage's database with its extracted wires, and
on the final database with the final SPEF, the path reads +22.0 and +17.3 ps,
with the capture clock equal to within 0.1 ps. Four nets of the path gained
capacitance:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - driver
     - wire before, after (um)
     - load before, after (fF)
     - arrival after it
   * - ``clkbuf_3_6_0_core_clk_regs`` (launch clock)
     - 42.8, 43.0
     - 10.7, 10.9
     - +0.7 ps at the register
   * - ``place12593``
     - 104.1, 106.7
     - 33.2, 34.0
     - +1.5 ps
   * - ``place12592``
     - 218.8, 218.7
     - 51.0, 51.4
     - +2.4 ps
   * - ``_41026_``
     - 49.0, 49.1
     - 9.0, 9.2
     - +4.1 ps

The rest of the path's arcs change by 0.1 ps or less each, beyond the slew
that they inherit. The wires around these nets were routed again in the slew
stage, and the extracted capacitance of a net depends on its neighbours, so
``place12592`` gained load with a wire 0.1 um shorter.

The worst clock pin is now in matrix column 69 (52.9 ps), and the split
leaves of columns 5 and 40 read less. The project's own checks passed on the
database: utilization 60.2% of the L, SLVT 5.5%, the floorplan and pin
checks, scan shift through all sixteen chains, the reset simulation, and the
clock report (``core_clk`` 329.5 to 447.6 ps at SS, 118.1 ps of skew; 192.6
to 261.6 ps at FF). ``make views`` passed as well.

The layout was not built from an empty build folder in one run. Synthesis
to the clock gate stage came from the empty-folder build of commit d90f6d0,
whose inputs to those stages are the same, and ``make signoff`` ran the new
stages, the final stage and signoff on top of it at eight threads.

Empty-folder build
------------------

Run: ``make signoff`` on a clean clone of commit 8fa7a2c, whose flow is
that of 82abb93, with an empty build folder, at eight threads.

Every stage repeated the earlier build exactly. The databases after
placement, the tree, global route, each ECO round, the clock gate stage, the
slew stage, the third round and the final stage, and the final netlist, have
the same SHA-1 as before. The GDS differs only in the dates of its library
and structure records (1 BGNLIB and 195 BGNSTR records). The router's pass
counts in the route stage are the same (22,403, 2,473, 148, 19, 2, 1, 1, 1, then
0), and so are the ECO rounds' edits. The signoff run ended::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 976 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pheasant_bru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` again without a change. The lock check is not
applicable in the clone, which has no locked limits beside it, and
``signoff lock`` passes in the working checkout. The project's own checks
read the same figures as on the layout of 82abb93 (utilization 60.2% of the
L, SLVT 5.5% of 52,875 cells, scan shift through all sixteen chains, the
reset simulation, and ``core_clk`` at 329.5 to 447.6 ps at SS), and ``make
views`` passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - stage
     - time (minutes)
   * - synthesis
     - 2.5
   * - floorplan
     - 1.5
   * - placement
     - 7.8
   * - clock tree
     - 4.6
   * - global route
     - 5.5
   * - detailed route
     - 47.3
   * - two ECO rounds
     - 82.7
   * - clock gate stage
     - 3.5
   * - slew stage
     - 33.6
   * - third ECO round
     - 24.1
   * - fill, final report and GDS
     - 4.4
   * - signoff run
     - 16.3
   * - own checks and views
     - 9.1
   * - total
     - 242.8
