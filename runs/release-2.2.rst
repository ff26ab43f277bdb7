Recovery cycle counter as an ECO (Release 2.2)
==============================================

Runs: ``make eco-final`` and the ECO configuration's signoff run, in the
working checkout whose build folder holds the empty-folder build of commit
78d557d (Release 2.1's layout), at eight threads. Every Release 2.1 stage
was up to date, so the ECO started from that build's own database. The ECO
stage's scripts are those of commit 4bb88d9. That run still listed every file
in ``eco/scripts/`` as an input of the stage, so adding the power share
report ran the stage again. Its inputs are now only the scripts that it runs,
and the stage, run once more with that list, gave the same final netlist,
DEF (apart from its date) and chain file. The empty-folder ``make
signoff`` of Release 2.2 stopped twice in Release 2.1's stages, each on a
fault of the flow. The run of the fixed commit signed off Release 2.1's
stages and failed the ECO's slew check (section Empty-folder build).

The change
----------

The RTL patch adds a 32-bit counter with its own clock gate to ``bru_csr``,
stepped by the recovery window's ``in_progress``, and its read at address 9.
Synthesis of the patched copy gives 44,534 cells against the release's
42,491, although the change itself is about 250 cells: synthesis
restructures the netlist as a whole, and 2,041 of the release's cell names
are gone from it. Only the new registers' fan-in cones are taken from it:

::

    cone: 33 new registers and clock gates, 118 cells in their cones, 16 boundary nets

The 16 boundary nets are the output nets of released registers (the
recovery window, the access decode's registers, the reset synchronizers and
the register port's address, write and data registers) and ``test_mode``.

ECO stage
---------

::

    eco: timing before the change
    worst slack max 7.35
    worst slack min 5.19
    eco: 32 flops on chain 2 after u_csr.g_counter\[2\].count\[19\]$_SDFF_PP0_, before u_csr.g_counter\[2\].count\[21\]$_SDFF_PP0_
    eco: 193 nets between new cells only
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 230 cells added, 230 cells new, resized or moved, 822 cells with them and around them, 284 nets changed, 768 nets to route again of 51767
    route step incremental: 600 violations after 435 s
    route step 1: 85 violations after 699 s (5 -5 3 8 8 8 0.95 0 1)
    route step 2: 0 violations after 34 s (7 -3 8 8 32 16 0.95 0 0)
    route steps: 3 run, 0 violations
    eco: 0 cells added, 0 cells new, resized or moved, 0 cells with them and around them, 0 nets changed, 0 nets to route again of 51767

The 230 cells are the 33 registers and gate, their 118 cone cells, the
address 9 read (four decode gates and 64 terms), the root and four leaf
clock buffers, the scan enable buffer and five buffers that repair put on
the decode's 32-load net. The router needed one attempt and stopped on no
pin (no DRT-1231). On its extracted wires the repair round found nothing to
do (setup +7.36 ps, hold +5.19 ps), so nothing was routed again.

Stage minutes: extraction of the released database, edit and repair 2.5,
route 20.3, extraction and repair round 3.0, final stage (filler cells,
report, GDS) 3.2.

Sign-off
--------

``signoff run signoff/pheasant_bru_eco1.toml --record`` on that database
(``--release`` on commit ac231ec, in the same checkout, then gave SIGNOFF PASS
with 30 checks, the lock, the record and the nets goal among them):

::

    PASS  equiv        6 of 6 items passed, 141 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  frozen       7 of 7 items passed, 199 s
            note: clock_tree: frozen.except allows 38 changes
    PASS  rtl          7 of 7 items passed, 764 s
            note: not a full proof: 7 of 38272 compare points rest on 20000 random cycles (u_csr.hold_data[0], u_csr.hold_data[1], u_csr.hold_data[2] and 4 more)
    PASS  mutants      2 of 2 items passed, 761 s
    SIGNOFF PASS pheasant_bru-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check's seven random points are hold register bits, whose
comparison against the RTL's read multiplexer the proof did not finish. The
``equiv`` check against the patched RTL's synthesis proved every point.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Release 2.1
     - Release 2.2
   * - setup at SS, ``func``
     - +7.3 ps
     - +7.4 ps (the same path)
   * - hold at FF, both modes
     - +5.2 ps
     - +5.2 ps
   * - ``core_clk`` registers at SS (own clock report)
     - 292.7 to 364.2 ps (71.5 ps)
     - 292.8 to 364.3 ps (71.5 ps), 11,734 flip-flops
   * - the same at FF
     - 181.6 to 234.0 ps
     - 181.7 to 234.5 ps
   * - banks ahead of their write registers, SS / FF
     - 70.2 to 81.8 / 39.4 to 50.4 ps
     - 70.2 to 81.9 / 39.4 to 50.5 ps
   * - clock slew at TT
     - 44.2 ps
     - 44.2 ps
   * - cells after route
     - 50,787
     - 51,017 (10.4% SLVT)
   * - power, bench workload at TT
     - 72.97 mW
     - 72.98 mW, of which the 230 added cells draw 0.0105 mW
   * - static IR drop
     - 1.33%
     - 1.33% (VSS), 1.20% (VDD)
   * - frozen: cells added, removed, resized, moved
     -
     - 230, 0, 0, 0
   * - frozen: nets rerouted
     -
     - 839
   * - mutants caught, general / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The counter's share is the ECO's own report (``make eco-power-share``), from
signoff's per-instance power table of the same run. Both powers come from
their own bench's workload run, which in Release 2.2 also reads address 9.

The project's own checks on the ECO database (``make eco-own-final``)
passed: floorplan and pin sides, the chains (780 to 812), SLVT share 10.4%
of 51,017 cells, no 64x256 reference, scan shift through all sixteen chains
(846 shift cycles), and the four-state reset simulation of the ECO's
netlist.

What failed on the way
----------------------

* The first signoff run of a trial database failed ``routing``, ``lvs`` and
  ``parasitics`` with 117 open nets, all between new cells
  (``eco1._01084_ (eco1_cell_91/A on M1 ... does not reach eco1_cell_9/A)``).
  The edit made its nets before ``global_route -start_incremental``, so they
  had no guides and the router left them unrouted. The incremental global
  route now starts before the first edit.
* The repair round then stopped on ``[ERROR RSZ-3006] Failed to insert buffer
  before loads for net core_rst``. Repair was held only on the nets whose
  pins had not changed, and the reset net, which the new cone also loads,
  was near its slew margin. Repair is now held on every net with a released
  pin, so it can act only between new cells.
* The first mutant run on the changed RTL left a new survivor: link 7's
  wrap bit held at 1 in one instance of the age compare. The bench's
  ``replace`` run gained same-cycle mispredicts of link 7 against every
  other link, both with wrap bit 0, and catches it now. The four survivors
  left are those of Release 2.1 (runs/bench-mutants.rst).
* The own floorplan check failed on the chains' spread (780 to 812, against
  its limit of 2). The plan now gives the ECO a spread of 34, with the
  reason, and the check takes the limit as an option.
* The trial signoff run also failed ``frozen`` on the 38 clock tree
  changes, before the exceptions were listed, and ``record`` before the first
  ``--record``.

Empty-folder build
------------------

``make signoff`` at eight threads, in an empty build folder linked from a
clean clone, in two parts:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - run
     - commit
     - result
   * - ``make signoff`` in the empty folder
     - fca234e
     - stopped after 50 minutes, in Release 2.1's first ECO round:
       ``[ERROR ORD-0007] .../build/eco/flow/results/.../5_2_route_drt.odb
       does not exist``. The ECO stage's ``ECO_ENV`` in ``eco/eco.mk`` had
       replaced the environment of Release 2.1's ECO rounds, which name the
       same variable, so the round looked in the ECO's work folder. In the
       earlier ECO run every Release 2.1 stage was up to date, so no round
       ran. Fixed in 270cc6a (``ECO1_ENV``); ``make ci`` now fails on such a
       name (750ff4d).
   * - ``make signoff`` in the same folder, the stages up to the route
       up to date
     - 270cc6a
     - the ECO rounds, clock gate, slew and third round stages ran, then
       Release 2.1's signoff run: ``SIGNOFF FAIL pheasant_bru (not signed
       off): 24 passed; failed: routing, lvs, parasitics``, two nets open
       (below). The run was stopped in the ECO stage, since its base had
       failed.

The two open nets::

    FAIL  routing      4 of 5 items passed, 418 s
            fail opens: 2 of 51498 signal nets open: net11772 (place11773/Y on M1 at 83.115 83.736 um does not reach place11767/A), electrical_net_1318064 (_41593_/A1 on M1 at 26.757 110.281 um does not reach _41611_/C)

The third ECO round's setup repair swapped the pins of one gate on the path
from ``u_checkpoint.write_tag[1]`` to queue 2's clear gate enable (-9.21 ps
before, +12.12 ps estimated after). The swap left both nets without wires.
The round had cleared no wire, so its log read ``0 nets to route again``,
and the round routed nothing. Fixed in e1c9a48: each round counts every net
of two pins or more that has no wire as a net to route.

That fix alone did not close the block. With it, the third round was run by
hand on the same slew stage result (a copy of the folder), then the final
stage and ``signoff run signoff/pheasant_bru.toml``:

::

    eco: 2 nets without wires after the edits and the clearing, 0 of them cleared here
    route steps: 9 run, 0 violations
    FAIL  slack        35 of 36 items passed, 189 s
            fail setup/func/SS: -0.009753 ns (at least 0), u_checkpoint.write_tag[1]$_DFF_P_/QN to u_queue_ports.g_queue[2].u_clear_gate.u_icg/ENA; 5 of 24527 endpoints miss, by 0.03925 ns in all
    SIGNOFF FAIL pheasant_bru (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Once routed, the swapped nets gave the path back its miss. The extracted
parasitics of two swapped nets still end at their old pins, so repair
estimated the swap on wires that the new route does not keep. A fourth
round by hand on that result, still with pin swaps, made the same choice
(``Swapped pins on 1 instances``, +12.13 ps estimated) and was stopped
before its route. Run again with ``repair_timing -skip_pin_swap``, it cloned one gate
(+12.13 ps estimated), routed 35 nets in one attempt and 9 passes with no
violation, and the final stage's report had no setup or hold miss at either
corner. Its signoff run, started on commit e1c9a48 in that copy, without
``--record``::

    PASS  slack        36 of 36 items passed, 145 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pheasant_bru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +5.6 ps at SS, hold +6.0 ps at FF, 50,752 cells, 72.95 mW and
1.33% of drop, within the record of Release 2.1's row. This database was
made by hand from the fixed scripts, not by ``make``, so it signs off no
release.

On that database, in the same copy on commit 344eaad, ``make -o final
eco-final`` (``-o``, since the final stage had been run by hand) then ran
Release 2.2's ECO with the fixed scripts, and ``signoff run
signoff/pheasant_bru_eco1.toml`` without ``--record``::

    eco: 998 nets without wires after the edits and the clearing, 768 of them cleared here
    route steps: 3 run, 0 violations
    eco: 0 cells added, 0 cells new, resized or moved, 0 cells with them and around them, 0 nets changed, 0 nets to route again of 51732
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pheasant_bru-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with 230 cells added, none removed, resized or moved, 811 nets rerouted,
setup +5.7 ps at SS, hold +6.0 ps at FF, 50,982 cells and 72.96 mW. The
ECO stage and the signoff run took 41 minutes. The ECO thus moves to
another layout of Release 2.1 unchanged in its counts. This, too, was not
a ``make`` run from an empty folder, and signs off no release.

The ECO rounds now make no pin swaps, and the stage of the third round
runs a fourth, which routes nothing where nothing is left to repair (plan,
section Slew stage and third ECO round). The ECO's own repairs make no pin
swaps either.

The detailed router does not repeat exactly. The stages up to the global
route had the keys of Release 2.1's build of 78d557d, and the placement,
the clock tree (as DEF) and the route guides were the same, but the first
pass of the route stage ended with 22,125 violations against 22,173, and
the track assignment with 42,329 vertical wires against 42,377. From there
the layouts differ: the two DRT-1231 stops of the second round fell on
other scan-enable pins (``u_dep_matrix.g_column[73].column[5]``,
``u_dep_matrix.g_column[54].column[44]``), and the third round met the path
above, which Release 2.1's build had not. An empty-folder build therefore
gives a layout of Release 2.1's design, not the released layout bit for
bit.

Run of the fixed commit
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at eight threads in an empty build folder linked from a
clean clone of commit 87321e2, which holds all three fixes. It ran to its
end in 4 hours 37 minutes and exited with status 2:

::

    SIGNOFF PASS pheasant_bru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 169 s
            fail slew/func/SS: 10 pins over; worst eco1_select_positive_0/C 0.3501 ns (at most 0.32), eco1_cell_1/A 0.3501 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst eco1_select_positive_0/C 0.3501 ns (at most 0.32), eco1_cell_1/A 0.3501 ns (at most 0.32)
    SIGNOFF FAIL pheasant_bru-eco1 (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 2.1's stages met no DRT-1231 stop this time. The fourth round found
nothing to repair and routed nothing. The own checks and the views passed
on both databases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Release 2.1's stages
     - Release 2.2's ECO on them
   * - signoff
     - PASS, 27 checks
     - FAIL, slew at SS on 10 pins
   * - setup at SS, ``func``
     - +9.6 ps
     - +2.5 ps, ``u_core_rst_sync.q`` to a matrix column's clock gate
       enable
   * - hold at FF
     - +6.1 ps
     - +6.1 ps
   * - cells added, moved, nets rerouted (frozen)
     -
     - 230, 0, 796, goals met
   * - power, bench workload at TT
     - 72.97 mW
     - 72.98 mW, of which the added cells draw 0.0106 mW
   * - static IR drop
     - 1.33%
     - 1.33%
   * - ``core_clk`` skew at SS (own clock report)
     - 69.1 ps (293.0 to 362.1 ps)
     - 69.1 ps (293.1 to 362.2 ps)
   * - mutants caught, general / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The ten pins over the limit are the net ``core_rst``, the output of the
core reset synchronizer. In Release 2.1 an SDFHx1 flip-flop's QN drives it
into seven loads. The ECO takes it as one of its 16 boundary nets and puts
two more loads on it, a buffer (``eco1_cell_1``) and a gate of the counter's
step (``eco1_select_positive_0``). The ECO's repair works only on the new
nets, and ``repair_design`` on extracted wires does not see a slew that
grows along a long wire, so nothing buffers the released net. The ECO's
setup slack falls to +2.5 ps on a path from the same net. The ECO run on the build
of 78d557d met the limit on the same change, since its placement of the
released loads differed. The fix is to feed the new loads of a boundary
net through a buffer of their own placed beside them, or to run the slew
stage's rule on every net that the ECO changes. Neither has been written.

The figures that ``--record`` wrote in the clone differ from the rows in
``runs/signoff.csv``, which stay those of the release:

::

    pheasant_bru,setup_slack_ns       0.007349 -> 0.00955
    pheasant_bru,hold_slack_ns        0.005189 -> 0.006074
    pheasant_bru-eco1,setup_slack_ns  0.007363 -> 0.002492
    pheasant_bru-eco1,hold_slack_ns   0.005191 -> 0.006074

Stage times from the logs: placement 8 minutes, clock tree 8, global route
4, detailed route 34, ECO rounds one and two 67, clock gates 3, slew stage
29, rounds three and four 28, final stage 7, Release 2.1's signoff run 20,
its own checks about 10, the ECO stage about 25, its signoff run 17, its
own checks and views 12.

Not run
-------

* a ``make signoff`` of Release 2.2 in an empty build folder that passes
  both configurations. The run of 87321e2 failed the ECO's slew check, and
  the fix above is not written.
* ``signoff run --release`` on the ECO configuration from such a build.
