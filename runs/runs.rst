Runs
====

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 9 9 8 10 8 18

   * - run (record)
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - trial synthesis at 64, 72 and 80 tags (Trial synthesis and sizing)
     - b97aa81
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 4,717 to 6,479 um2 of cells
   * - first placement, 64 tags, 138 um L (First placement on the designed
       floorplan, 64 tags)
     - b97aa81 and flow before 64d511f
     - placement
     - -1.1
     - -1.1
     - not run
     - 0 (global route)
     - not run
     - 54.8% of the L
   * - placement, 80 tags, 154 um L (Placement at 80 tags)
     - 64d511f
     - placement
     - +12.5
     - 0
     - not run
     - not run
     - not run
     - 54.4% of 19,724 um2
   * - clock tree and first global route, banks 4 to 7 turned (Clock tree
       and the first global route)
     - 9221a4c and work tree
     - clock tree; global route stopped in pin access
     - +2.5 (SS, propagated)
     - 0
     - -11.4 ps at FF
     - not reached
     - not run
     - 61.7% of the L
   * - placement, banks 4 to 7 upright (Placement at 80 tags, rerun)
     - f6b9655
     - placement
     - +2.1
     - 0
     - not run
     - not run
     - not run
     - 54.5% of 19,724 um2
   * - second clock tree, banks upright (Clock tree and the first global
       route, second part)
     - f6b9655
     - clock tree; hold repair stopped at the buffer limit
     - not read
     - not read
     - -7.7 ps, TNS -553 ps at FF
     - not reached
     - not run
     - not read
   * - third clock tree, chains ordered by clock gate (Clock tree and the
       first global route, third part)
     - cf90cd8
     - clock tree; global route stopped, not converging
     - -1.1 (SS, propagated)
     - -1.1
     - met (+13.8 ps at FF)
     - not converged after 51 extra iterations
     - not run
     - 58.5% of the L
   * - strip above the south banks widened to 16.2 um, with and without
       blockages (Global route and the strip above the south banks)
     - cf90cd8 netlist, flow of 262ef59
     - global route
     - +4.0 (SS, propagated)
     - 0
     - met
     - 0 with the soft blockage; not converged without it
     - not run
     - 57.9% of the L
   * - frozen RTL, placement to global route (Global route and the strip
       above the south banks, routed run)
     - 262ef59
     - global route
     - 0.0 (SS, propagated)
     - 0
     - met (+13.6 ps at FF)
     - 0 after 16 extra iterations
     - not run
     - 59.9% of the L (55.2% placed)
   * - frozen RTL, detailed route (Detailed route of the frozen design,
       first attempt)
     - 262ef59
     - detailed route, second iteration when the session ended
     - not read
     - not read
     - not read
     - 0
     - 49,111 router violations after the first iteration
     - 59.9% of the L
   * - global route with 0.5 on M2 and 0.4 on M3 (Detailed route of the
       frozen design, first attempt)
     - 262ef59, clock-tree database
     - global route, stopped
     - not read
     - not read
     - not read
     - 1,052 tracks after 10 extra iterations, in the matrix
     - not run
     - 59.9% of the L
   * - padded placement, 5 ps hold margin, 0.5 / 0.4 on M2 / M3 in the
       global route (Placement padding, hold margin and the second detailed
       route)
     - c2e99db, flow with 0.5 / 0.4
     - global route, stopped
     - +1.2 (SS, after the tree)
     - 0
     - met (+5.0 ps at FF)
     - 779 tracks after 20 extra iterations
     - not run
     - 58.8% of the L
   * - same, 0.4 / 0.3 on M2 / M3 (same record)
     - c2e99db, flow with 0.4 / 0.3
     - global route, stopped
     - not read
     - not read
     - not read
     - 25 tracks after 45 extra iterations
     - not run
     - 58.8% of the L
   * - matrix registers as a fixed array, placement and global route only
       (same record)
     - work tree after acb897c
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 138,708 tracks after 10 extra iterations
     - not run
     - not read
   * - padded placement, 5 ps hold margin, 0.25 on every layer (same
       record)
     - c2e99db
     - global route
     - 0.0 (SS, propagated)
     - 0
     - met (+4.9 ps at FF)
     - 0 after 11 extra iterations
     - not run
     - 58.9% of the L (55.4% placed)
   * - padded placement to GDS, router stopped after its first pass, full
       signoff run (Placement padding, hold margin and the second detailed
       route)
     - 523b140
     - GDS and full signoff run
     - -58.9 (SS, ``func``, extracted)
     - -415.7
     - -6.9 ps at FF
     - 0
     - 44,962 router violations; 1,427 deck violations beyond the stock
       markers; 1,623 shorts in LVS
     - 59.4% of the L
   * - full detailed route on the padded placement's global route, stopped
       in its third pass (Dependency matrix: diagnosis, array trials and the
       full detailed route)
     - 523b140 flow, router passes not capped
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 44,962 after pass 0, 13,014 after pass 1, 12,623 at 30% of pass 2
     - 58.9% of the L
   * - full detailed route on the global route with M4 to M7 at 0.1,
       stopped in its second pass (same record)
     - 54dc3fc flow, router passes not capped
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 35,247 after pass 0, 26,939 at 50% of pass 1
     - 58.9% of the L
   * - matrix as an array of four-tag groups built from cells, fixed (same
       record, trial 4)
     - trial work tree after 7f32e10
     - global route, stopped
     - -51.0 (after the tree)
     - -625
     - met after the tree
     - 1,283 tracks at 0.5 / 0.4, 661 at 0.25, after 15 extra iterations
     - not run
     - 58.6% of the L after the tree
   * - padded placement, global route with 0.5 on M2, 0.4 on M3 and 0.1 on
       M4 to M7 (same record)
     - work tree after daa4bdc
     - global route
     - 0.0 (worst +0.6)
     - 0
     - met (+5.0 ps at FF)
     - 0 after about 11 extra iterations
     - not run
     - 58.9% of the L
   * - every clock gate with more than 20 registers copied by cluster, tree
       and global route (same record)
     - work tree after 00fc073
     - global route, failed in legalisation (DPL-0036)
     - -0.1 (after the tree)
     - -0.1
     - met after the tree
     - 0 before repair
     - not run
     - 59.6% of the L after the tree
   * - matrix column gates copied by cluster, tree and global route (same
       record)
     - faf0a1c
     - global route
     - -8.8 (SS, after repair)
     - -14.3
     - met (+4.5 ps at FF)
     - 0
     - not run
     - 59.5% of the L
   * - matrix gate copies and the new global route to GDS, router stopped
       after its first pass (same record)
     - 7c76de6
     - GDS, no signoff run
     - -36.5 (SS, merged view, extracted)
     - -293.0
     - -12.6 ps at FF
     - 0
     - 34,223 router violations; DRC and LVS not read
     - 59.5% of the L
   * - router started on the saved first pass of 7c76de6 (Detailed route
       pass by pass)
     - work tree after 6d9f3ea
     - detailed route, stopped at 10% of its first incremental pass
     - not timed
     - not timed
     - not timed
     - 0
     - not read (DRT-1231 on a matrix register's D pin)
     - 59.5% of the L
   * - two router passes, the second only at the violations, to GDS and
       signoff (same record)
     - 16fc982
     - signoff, SIGNOFF OPEN
     - -36.2 (SS, func, signoff)
     - -325.2
     - -13.2 ps at FF (71 endpoints)
     - 0
     - 5,585 router violations; 483 beyond the stock markers, 496 LVS shorts
     - 60.0% of the L
   * - ECO on the two-pass route (Detailed route pass by pass)
     - 16fc982 with the ECO in the chain (b6108e8)
     - ECO, incremental route killed for lack of memory; run again alone, it
       counted 3,079,676 violations at 90% and was stopped
     - +1.7 (SS, after repair, before rerouting)
     - 0
     - +5.0 ps at FF (after repair)
     - 0
     - not read
     - 281 cells added
   * - gated clock subtrees at default spacing, twelve router passes, to GDS
       and signoff (Detailed route pass by pass, gated clock subtrees)
     - 255b5ff, global route of 6d9f3ea's build
     - signoff, SIGNOFF FAIL (stale ``drc`` row), 23 passed
     - -32.5 (SS, func, signoff)
     - -309.7
     - -5.6 ps at FF (16 endpoints)
     - 0
     - 31 router violations, all at fixed geometry; ``drc`` passes; 1 LVS
       short
     - 60.0% of the L
   * - banks 0.48 um apart and M7 straps 2 um short of the notch, floorplan
       to detailed route (Detailed route pass by pass, banks apart)
     - 01ec587, build of its own
     - detailed route
     - -0.3 (SS, global route)
     - -0.3
     - met at global route
     - 0
     - 0 router violations after 9 passes
     - 59.4% of the L at global route
   * - ECO on that route, only the changed nets routed again, three attempts
       (same record, ECO on the clean route)
     - 01ec587 flow, earlier ECO scripts
     - ECO, stopped: 1,342,068 violations (extraction in the same session),
       then DRT-1231 twice
     - +6.1 (SS, after repair, before rerouting)
     - 0
     - +5.0 ps at FF (after repair)
     - 0
     - not read
     - 185 cells added
   * - ECO routing every signal net again, to GDS and signoff (Detailed
       route pass by pass, signoff on the clean route after the ECO)
     - 01ec587
     - signoff, SIGNOFF FAIL (clock slew without a row), then OPEN with the
       row, 25 passed
     - -39.6 (SS, func, signoff)
     - -242.9
     - -15.8 ps at FF (3 endpoints)
     - 0
     - 0 router violations; ``routing``, ``drc`` and ``lvs`` pass
     - 60.0% of the L
   * - ECO in two rounds that keep the other nets' wires, from an empty
       build folder, to GDS and signoff (Detailed route pass by pass, ECO in
       rounds that keep the other wires)
     - 0d0a09e
     - signoff, SIGNOFF OPEN, 25 passed, open: slack, clocks, electrical
     - -17.7 (SS, func, signoff)
     - -93.1
     - +5.8 ps at FF, met
     - 0
     - 0 router violations in the route stage and in both rounds;
       ``routing``, ``drc`` and ``lvs`` pass
     - 59.7% of the L
   * - late clock gates at SLVT in place, to GDS and signoff (same record,
       Clock gates at SLVT)
     - d90f6d0
     - signoff, SIGNOFF FAIL (the slack row had nothing under it), then
       SIGNOFF OPEN with the row removed, 26 passed, open: clocks,
       electrical
     - +7.1 (SS, func, signoff)
     - 0
     - +5.8 ps at FF, met
     - 0
     - as above; ``routing``, ``drc`` and ``lvs`` pass
     - 59.7% of the L
   * - slew edits and a third ECO round on the clock gate stage's result,
       to GDS and signoff (Detailed route pass by pass, Slew edits and a
       third ECO round)
     - 82abb93
     - signoff, SIGNOFF PASS, 28 passed
     - +7.1 (SS, func, signoff)
     - 0
     - +5.9 ps at FF, met
     - 0
     - 0 router violations in every stage; ``routing``, ``drc`` and
       ``lvs`` pass
     - 59.7% of the L
   * - release bars on the same database (README, Release 2.0)
     - ab00ba9
     - ``signoff run --release``, SIGNOFF PASS, 29 passed, the record
       among them
     - +7.1 (SS, func, signoff)
     - 0
     - +5.9 ps at FF, met
     - 0
     - as above
     - 59.7% of the L
   * - ``make signoff`` in an empty build folder on a clean clone
       (Detailed route pass by pass, Empty-folder build)
     - 8fa7a2c
     - signoff, SIGNOFF PASS, 27 passed (lock not applicable in the clone)
     - +7.1 (SS, func, signoff)
     - 0
     - +5.9 ps at FF, met
     - 0
     - 0 router violations in every stage; ``routing``, ``drc`` and
       ``lvs`` pass
     - 59.7% of the L
   * - tree and global route at four threads, flow unchanged (Clock tree
       and the first global route, Delay buffers of the tree builder)
     - 8fa7a2c
     - global route
     - 0.0 (worst +0.4)
     - 0
     - met (+3.7 ps at FF)
     - 0
     - not run
     - 59.5% of the L
   * - snapshot and restore gates copied as well (same record)
     - work tree after 8fa7a2c
     - tree, failed in legalisation (DPL-0036)
     - not read
     - not read
     - not reached
     - not run
     - not run
     - not read
   * - delay buffers taken out after the tree (same record)
     - work tree after 8fa7a2c
     - global route
     - 0.0 (worst +0.1)
     - 0
     - met (+3.3 ps at FF)
     - 0
     - not run
     - 59.5% of the L
   * - delay buffers taken out in passes (same record)
     - work tree after 8fa7a2c
     - global route
     - 0.0 (worst +0.1)
     - 0
     - -1.0 ps at FF (RSZ-0064)
     - 0
     - not run
     - not read
   * - passes and a feed for banks 4 to 7 (same record)
     - work tree after 8fa7a2c
     - global route
     - 0.0 (worst +0.2)
     - 0
     - -4.9 ps at FF (RSZ-0064)
     - 0
     - not run
     - not read
   * - passes, bank feed and SLVT clock buffers (same record)
     - work tree after 8fa7a2c
     - global route
     - 0.0 (worst +0.1)
     - 0
     - met (+1.5 ps at FF, under the 5 ps margin)
     - 0
     - not run
     - not read
   * - new tree to global route (Clock tree to the plan, and what it
       costs, section Tree)
     - e3c621a
     - global route
     - 0.0 (worst +0.1)
     - 0
     - met (+5.0 ps at FF after two buffers beside their loads)
     - 0
     - not run
     - 51,266 cells, 59.1% of the L
   * - new tree, detailed route (same record)
     - e3c621a
     - detailed route, extracted, before the ECO
     - -79.7
     - -650
     - -1.1 ps at FF
     - 0
     - 0 router violations
     - 51,258 cells
   * - report links' gates clocked early (same record, section Registers
       that capture input ports, early)
     - e3c621a and runs/input-capture-trial.diff
     - global route
     - 0.0 (worst +0.5)
     - 0
     - met (+5.0 ps at FF)
     - 0
     - not run
     - 50,968 cells; not taken, skew 132.9 ps
   * - RVT input buffers (Clock tree to the plan, and what it costs,
       section Input buffers in RVT)
     - 30aafdd
     - global route
     - -13.0
     - -46.9
     - met (+5.0 ps at FF)
     - 0
     - not run
     - 50,928 cells, 2,761 hold buffers
   * - banks fed per branch (Clock tree to the plan, and what it costs,
       section Banks fed per branch, and placement's hold buffers)
     - 3c5236d, tree step's comment aside
     - global route
     - 0.0 (worst +0.1)
     - 0
     - met (+5.0 ps at FF)
     - 0
     - not run
     - 50,914 cells, 2,747 hold buffers
   * - and placement's hold buffers taken out (same record)
     - 3c5236d, tree step's comment aside
     - global route
     - 0.0 (worst +0.2)
     - 0
     - met (+5.0 ps at FF)
     - 0
     - not run
     - 50,404 cells, 2,238 hold buffers
   * - placement with remove_buffers (same record)
     - 3c5236d before its fix
     - placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 36,978 cells: every buffer removed, stopped
   * - detailed route of the current flow (same record, section Detailed
       route of commit 3c5236d)
     - 3c5236d
     - detailed route, extracted, before the ECO
     - -81.2
     - -651
     - +0.1 ps at FF
     - 0
     - 0 router violations
     - 50,404 cells, 2,238 hold buffers
   * - delay buffers ahead of the bank feeds (Clock tree to the plan, and
       what it costs, section Delay buffers ahead of the bank feeds)
     - 94e2d3d, before it in a scratch clone
     - global route
     - -12.5
     - -45.5
     - met (+5.0 ps at FF)
     - 0
     - not run
     - 50,383 cells
   * - empty-folder build (same record, section Empty-folder build of
       commit 5b6dac6)
     - 5b6dac6
     - detailed route, extracted, before the ECO
     - -74.8
     - -587
     - -0.04 ps at FF
     - 0
     - 2 router violations (M2 spacing at the notch's edge)
     - 50,404 cells, 2,238 hold buffers
   * - its first ECO round, then resumed with the attempts' fix (same
       section)
     - 5b6dac6, then 6ec77c6
     - first ECO round, repair (route not finished)
     - +12.4 (before legalisation)
     - 0
     - +8.0 ps
     - 
     - 2 router violations after four attempts each time; stopped
     - 353 cells added, 278 of them hold buffers
   * - the same round's route with the guides off the notch's edge (same
       record, section Guides clear of the notch's edge)
     - the commit that added that section, by hand on 6ec77c6's repaired
       database
     - first ECO round, routed
     - not read
     - not read
     - not read
     - 
     - 0 router violations
     - 353 cells added
   * - route stage with the delay buffers and the guides moved (same
       record, section Guides clear of the notch's edge)
     - 27b1a48
     - detailed route, not extracted
     - -12.5 (global route)
     - -45.5 (global route)
     - met (+5.0 ps at FF, global route)
     - 0
     - 1 router violation (M2 spacing at the notch, a rename port's net)
     - 
   * - Release 2.1: ``make signoff`` in an empty build folder (Clock tree
       to the plan, section Release build of commit 78d557d)
     - 78d557d
     - signoff, SIGNOFF PASS (27 passed); own checks and views passed
     - +7.3
     - 0
     - met (+5.2 ps at FF)
     - 0
     - 0 router violations; signoff's drc passed
     - 50,787 cells, 10.4% SLVT, 59.4% of the L routed
   * - Release 2.2 trial: ECO stage with its nets made before the
       incremental global route (Recovery cycle counter as an ECO, section
       What failed on the way)
     - ECO scripts before 4bb88d9, not committed
     - signoff, SIGNOFF FAIL (routing, lvs, parasitics: 117 open nets;
       frozen before its exceptions; record)
     - +7.4
     - 0
     - met (+5.2 ps at FF)
     - 0
     - 117 open nets
     - 230 cells added
   * - Release 2.2: ``make eco-final`` on Release 2.1's empty-folder build
       (Recovery cycle counter as an ECO)
     - 4bb88d9 and the power share script
     - signoff of ``pheasant_bru_eco1``, SIGNOFF PASS (29 passed); own
       checks and views passed
     - +7.4
     - 0
     - met (+5.2 ps at FF)
     - 0
     - 0 router violations; signoff's drc passed
     - 51,017 cells (230 added, 0 moved), 10.4% SLVT
   * - Release 2.2: ``make signoff`` in an empty build folder on a clean
       clone (Recovery cycle counter as an ECO, section Empty-folder build)
     - fca234e
     - Release 2.1's first ECO round, stopped (ORD-0007: the ECO's
       ``ECO_ENV`` replaced the rounds' environment)
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0 router violations in the route stage
     - not read
   * - the same folder continued, stages to the route up to date (same
       section)
     - 270cc6a
     - Release 2.1's signoff, SIGNOFF FAIL (routing, lvs, parasitics: two
       nets open after the third round's pin swap); stopped in the ECO
     - +10.3 (open nets not timed)
     - 0
     - met (+6.0 ps at FF)
     - 0
     - 2 open nets
     - 50,751 cells
   * - third round by hand on that slew stage result, nets without wires
       routed (same section)
     - e1c9a48
     - Release 2.1's signoff, SIGNOFF FAIL (slack)
     - -9.8
     - -39.3
     - met (+6.1 ps at FF)
     - 0
     - 0 router violations
     - 50,751 cells
   * - fourth round by hand on that result, no pin swaps (same section)
     - e1c9a48 and the fourth round's scripts
     - signoff, SIGNOFF PASS (28 passed, the record among them); made by hand, not a release
     - +5.6
     - 0
     - met (+6.0 ps at FF)
     - 0
     - 0 router violations
     - 50,752 cells
   * - Release 2.2's ECO on that database, ``make -o final eco-final``
       (same section)
     - 344eaad
     - signoff of ``pheasant_bru_eco1``, SIGNOFF PASS (29 passed); not a
       release
     - +5.7
     - 0
     - met (+6.0 ps at FF)
     - 0
     - 0 router violations
     - 50,982 cells (230 added, 0 moved, 811 nets rerouted)
   * - ``make signoff`` in an empty folder, Release 2.1's stages
       (Recovery cycle counter as an ECO, Run of the fixed commit)
     - 87321e2
     - signoff, SIGNOFF PASS (27 passed); a build, not a release
     - +9.6
     - 0
     - met (+6.1 ps at FF)
     - 0
     - 0 router violations
     - 50,783 cells
   * - the same run, Release 2.2's ECO on that database (same section)
     - 87321e2
     - signoff of ``pheasant_bru_eco1``, SIGNOFF FAIL (electrical: slew of
       ``core_rst`` 350 ps at SS on 10 pins)
     - +2.5
     - 0
     - met (+6.1 ps at FF)
     - 0
     - 0 router violations
     - 51,005 cells (230 added, 0 moved, 796 nets rerouted)
   * - bench, mutants and coverage (Testbench, mutants and coverage)
     - 74efbd9
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 

Timing is at SS in ``func`` with 5% derates and 38 ps of uncertainty, ideal
clocks and wire estimates from placement. Hold is judged only after the
clock tree, and DRC only on a routed database.
