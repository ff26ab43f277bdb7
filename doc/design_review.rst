Pheasant-BRU design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through ordinary
operation, limits, errors and mode changes, and the budgets. Each finding
below gives the failing case, its severity, the fix now in the design, and the
testbench run or flow run that covers it. Runs of the testbench are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Rename takes the offer presented in the selection cycle. Its matrix
       column is written one cycle after the row is read, so the tag is
       missing from the kill mask, its branch is flushed without reporting,
       and the tag leaks. After 64 recoveries offers stop.
     - The tag taken in the selection cycle is added to the kill vector and
       joins the quarantine. The offer register is cleared from the end of
       the selection cycle.
     - testbench run ``selection_take``, which ends by checking that every tag is offered again
   * - R2
     - serious
     - A killed tag's mispredict, on the pins three cycles after the kill
       reached the branch unit, reaches the compare after a window that ended
       one cycle earlier, and starts a false recovery.
     - The recovery stays in progress until five cycles after its kill was
       presented (cycles 6 to 10 after the report).
     - testbench run ``wrong_path``
   * - R3
     - serious
     - A younger branch reports correct in or just after the cycle of an
       older mispredict. The clear frees its tag, the kill frees it again,
       and two branches hold one tag.
     - A clear frees a tag only while it is live and not in the kill vector
       loaded in the same cycle. A killed tag is freed only when the
       quarantine is released.
     - testbench run ``younger_clear``, and the one-owner check of every run
   * - R4
     - serious
     - An older mispredict replaces a recovery whose killed tags have left
       the live set. Its row no longer names them, so they are never released
       if the quarantine follows the replaced recovery.
     - The quarantine collects every kill vector and is released only in the
       first cycle with no recovery in progress.
     - testbench run ``replace``
   * - R5
     - serious
     - A rectangle with the notch blocked is not an L. The parent cannot place
       the map table in the notch, rename pins cannot lie inside the die, and
       utilization over the rectangle reads 46% where the L is at 54%.
     - The die is a six-vertex L with rows only in the L and the rename pins
       on its notch edges.
     - floorplan check in CI (outline, rows, pin sides, utilization of the L); the LEF abstract is not built yet
   * - R6
     - serious
     - With two macro columns facing a shared channel, all 512 rename wires
       of registers 0 to 31 cross the near column, where only M6 runs east to
       west: 675 tracks over 43.2 um, about 506 after the kit's routing
       adjustment.
     - Every bank's pins face the notch. The near banks' registers sit in a
       strip on the notch edge, and only the far banks' 256 wires cross the
       near banks.
     - global route of the first placement, recorded in runs/
   * - R7
     - serious
     - A core reset a few cycles after the core side raises the acknowledge
       drops it after 3.75 ns. Depending on phase, the register side reads
       zeroed data or misses the pulse, and a write lands as the old or the
       new value.
     - The core side of the handshake is reset by the register port's reset,
       synchronized into ``core_clk``. A request waits while the core is in
       reset, and an acknowledged one completes with its data from before the
       reset.
     - testbench run ``csr_core_reset``
   * - R8
     - serious
     - At reset the clusters are idle, so gated registers get no clock edge
       and leave reset unknown. A queue can see a kill with a random mask in
       the first cycle after reset.
     - Each clock gate's enable also takes its domain's synchronized reset.
     - the four-state reset simulation of the RTL and the routed netlists
       (``make check-reset-x``), and testbench runs ``core_reset`` and
       ``registers``
   * - R9
     - minor
     - The first die estimate of 130 x 130 um cannot hold 8,000 scan
       flip-flops and 40,000 other cells with the macros at 54%.
     - The first estimate is 138 x 138 um, and the trial synthesis sets the
       outline.
     - trial synthesis record in runs/
   * - R10
     - minor
     - Turned banks 4 to 7 have their M4 supply stripes parallel to the M5
       straps, so their connection depends on the strap offset.
     - They are fed from M6 straps through stacked vias, in a macro grid for
       that orientation.
     - power grid check of the placed design in CI; signoff's grid and drop checks have not run yet
   * - R11
     - minor
     - Two mispredicts at one ROB position set no bit in the all-pairs
       compare and the recovery is lost.
     - The lower link number counts as older.
     - testbench run ``same_rob``
   * - R12
     - minor
     - The tag grant was counted as 8 outputs. It is 7 (``rn_grant_valid``
       and a 6-bit tag).
     - Pin counts corrected.
     - the rename pin order file and the floorplan check

Findings from implementation
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - serious
     - The dependency matrix keeps the bits of a tag's earlier life. Tag *j*
       taken while the old owner of tag *i* was live, and still live when tag
       *i* is taken again, reads as younger than the new *i*, so the new
       owner's recovery kills the older *j*.
     - A take clears its tag's row in the same edge as it writes its column.
     - testbench run ``younger_clear``
   * - R14
     - serious
     - Banks 4 to 7 turned so that their pins face north cannot be routed.
       The macro's ``rd_out[0]`` is a 24 nm M4 pin 24 nm from the end of
       its own 96 nm wide VSS stripe. Turned, it is reachable only through a
       via to M5, and every via landing breaks the 72 nm M4 spacing to wide
       metal (DRT-0073 on all four banks).
     - Banks 4 to 7 stay upright in two columns south of the notch, pins
       facing west, with the far column's registers in the channel between
       the columns. Review finding R10 no longer applies, since no bank is
       turned.
     - the first global route after the change, recorded in runs/

Second review of the plan
-------------------------

A second reading of the plan against the requirements found four more cases.
Each was run on the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R15
     - serious
     - Tag *T* is cleared in cycle 3, but only the queues see the clear.
       Rename keeps *T*'s bit in the instructions that it renames, and one
       renamed in cycle 3 reaches its queue in cycle 5, after the clear. *T*
       is offered from cycle 4 and taken by a younger branch *N*. When *N*
       mispredicts, the kill mask holds *T* and removes the older
       instruction.
     - ``rn_clear_valid`` and ``rn_clear_mask`` give rename the clear in
       cycle 3. The queues see it in cycles 3 to 6, three cycles being the
       core's longest rename-to-queue delay, and the tag is offered again
       from cycle 7.
     - the rename-to-queue scoreboard of the testbench, in every run, and
       the run ``clear_reuse``. On the previous design both failed: tag 0
       was taken again four cycles after its report while instructions
       renamed two cycles earlier still carried its bit, and a later kill
       removed one of them.
   * - R16
     - serious
     - Banks turned by 90 degrees put their fins and gates at right angles to
       the rest of the die, which the FinFET process cannot build. The
       abstract macro hides this from placement, DRC and LVS.
     - Already removed by R14: every bank stands upright (R0 or MY).
     - the floorplan check in CI, which fails on a bank turned by 90 degrees
   * - R17
     - serious
     - If rename raises ``rn_tag_req`` in answer to the same cycle's grant,
       the path needs the grant at rename before the request must leave it.
       The grant may leave the block at 772 ps and the request must arrive
       by 440 ps, so the path fails at integration while both port
       constraints pass.
     - The specification forbids the dependency. Rename requests whenever it
       has a branch, both sides register request and grant, and a take is
       their AND in one cycle. Refused requests are repeated.
     - the run ``blind_request``, which holds the request high through
       resets, recoveries and a tag limit of 0. The previous design already
       took a request only with an offer, so only the specification changed.
   * - R18
     - serious
     - A register port reset of two ``reg_clk`` cycles with a write pending.
       The core side synchronized the pin by itself and left reset before the
       register side had cleared its request register, so it saw the old
       request and made the abandoned write after the reset.
     - The core side's reset is the register side's synchronized reset,
       synchronized again into ``core_clk``. After that reset a request is
       taken only once the synchronized request has been seen low, which
       also covers a reset that the synchronizer holds for one cycle only.
     - the run ``reg_reset_short``, 72 resets of two and three cycles at
       every phase against a read and two writes. On the previous design an
       abandoned ``TAG_LIMIT`` write and an abandoned counter clear were made
       after a two-cycle reset.

Review of the clock tree plan
-----------------------------

The clock tree section of the plan was rewritten for SLVT clock buffers, a
tree balanced below the snapshot and restore subtrees, a feed for the banks
and hold buffers beside their loads. A reviewer who had no part in it got
the requirements, the plan and the interface specification, and worked the
cases below with the kit's Liberty figures.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The banks' write data come from the snapshot write register, which
       the plan makes early, not from registers at the mean. With that
       register 63 ps before the mean and a bank 50 ps before it, the bank
       clocks 13 ps after the launch, and each of the 512 data pins is about
       38 ps short of hold at FF.
     - The bank's lead is measured against the registers that drive its
       ``wd_in`` pins, both in the tree step's feed rule and in the clock
       report. In the tree of Release 2.0, after the tree, banks 4 to 7
       trailed their write registers by 35 to 47 ps at SS.
     - the clock report's bank lines at SS and FF, and the hold
       buffers at bank pins in the cell growth report
   * - C2
     - moderate
     - The skew reason assumed every register within 40 ps of the mean,
       which the early group breaks, and scan links from it to later
       registers then need 56 to 68 ps of path at FF.
     - The skew target holds for every register, the early group included,
       and the reason is stated against the distance from the reference
       register.
     - the clock report's range at SS and FF, and the hold buffers on scan
       links in the cell growth report
   * - C3
     - minor
     - The skew reason had the sides wrong: a register before the mean gains
       output setup and loses output hold.
     - Reason restated with the right sides.
     - the plan's text
   * - C4
     - serious
     - An RVT ICGx1 copy driving 20 registers directly would reach 90 to 107
       ps of slew at TT and make the matrix branches deeper.
     - None. The tree builder puts its own buffers below each gate copy, so
       no gate drives registers directly, and the layout of Release 2.0
       reads 52.9 ps of clock slew at worst at TT. FF figures are read from
       the FF report rather than scaled, as the finding also asks.
     - signoff's clock slew at TT, and the clock report at FF
   * - C5
     - moderate
     - With one reference arrival for both corners, registers at FF arrive
       88 to 140 ps before it and every output needs that much path for
       hold.
     - None in the design: the port delays count from the clock pin of the
       register nearest the mean at each corner, so the reference follows
       each corner's tree. The plan now says so.
     - signoff's clocks and slack checks at FF
   * - C6
     - moderate
     - The delay buffer rule keeps a buffer whose registers are between half
       and one and a half buffer delays late, and keeps a buffer shared by
       an early and a late group.
     - None. The rule's result meets the skew target at global route, so it
       was not refined, and the registers' range is reported after every
       pass.
     - the tree step's pass lines, and the clock report on the routed layout
   * - C7
     - moderate
     - One BUFx2 a pass adds 11 to 15 ps at FF, so three passes cannot cover
       a deficit of 40 ps or more.
     - None. The step only takes what the resizer's own repair leaves, and
       every endpoint it serves is printed with its slack. Endpoints still
       short go to the next stage's repair and, at the end, to sign-off.
     - the stage summaries' hold at FF, and signoff's hold check
   * - C8
     - minor
     - The 400 ps insertion bound was presented as derived from the
       uncertainty, but variation adds to the uncertainty.
     - The plan states the bound as chosen and gives its cost, 20 ps of each
       port budget at 400 ps.
     - the plan's text
   * - C9
     - minor
     - Neither end of the 50 to 100 ps bank lead was derived.
     - The lower end is the write data's hold margin against the bank's
       50 ps hold time, and the upper end keeps the feed low in the tree,
       which the plan now states.
     - the clock report's bank lines

A second reviewer, who had no part in the plan either, then took the two
later additions to the clock tree section: the input-capture registers kept
at the mean, and the hold step with RVT port buffers and buffers beside the
loads.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - moderate
     - Three BUFx2 beside a load add 32 to 40 ps at FF, so an input into a
       register 46 ps after the reference (within the skew target) stays
       29 to 35 ps short, and the plan did not say what happens after the
       last ECO round.
     - None to the step, which takes only what the resizer leaves (the
       resizer itself adds as many buffers as a path needs). The plan now
       states that an endpoint still short after the last round fails
       sign-off and is listed in ``signoff/pending``.
     - the stage summaries' hold at FF, and signoff's hold check
   * - D2
     - moderate
     - The banks' 50 ps lead at SS is about 29 ps at FF, while the bank's
       hold time is 50 ps at every corner, so the write data pins read
       about -1.6 ps against the 5 ps margin and each takes a hold buffer.
     - The lower end of the banks' lead is raised to 65 ps at SS, and each
       branch that short banks hang on gets its own feed, so that a feed
       high in the tree does not overshoot. At global route the banks then
       led their write registers by 64.6 to 92.9 ps at SS and 35.5 to 56.9
       ps at FF. The 561 hold buffers on the bank pins stayed, since they
       came from placement, which repaired hold against ideal clocks.
       Placement now takes its hold buffers out again, and at global route
       no hold buffer is left on a bank pin.
     - the clock report's bank lines at FF, and the hold buffers on bank
       pins in the cell growth report
   * - D3
     - moderate
     - The 100 ps setup guard read at FF would pass an endpoint with 20 ps
       at SS, which three buffers would then break.
     - None in the flow: the guard reads the worst setup slack over the
       corners, which is the SS one. The plan now says so.
     - the setup slack printed for each endpoint the step serves
   * - D4
     - minor
     - The input's hold need was given as 30 ps, the rising-edge figure;
       the falling edge needs 35 ps.
     - Both figures given.
     - the plan's text
   * - D5
     - minor
     - The threshold voltage of the step's buffer was not named.
     - BUFx2_ASAP7_75t_R named.
     - the plan's text
   * - D6
     - minor
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0 and ``shift`` at 1,
       so neither starts a path in either mode, and the plan's claim that
       sign-off times the multicycle paths from them in ``shift`` was wrong.
     - The plan now rests the exception on the test protocol, which the
       interface specification now states (both change only at the 10 ns
       shift period and are stable for a shift period before the next
       edge), and says that only the merged view times these paths.
       Sign-off times none of them.
     - the merged view's stage summaries; sign-off does not cover these
       paths
   * - D7
     - minor
     - The budgets of the scan and test control ports were not in the
       plan's budget table.
     - Added: 40% of the period of the pin's clock each way, 0 ps minimum,
       as the constraints have it.
     - signoff's sdc and constrained checks
   * - D8
     - minor
     - A clock root buffer taken for a port buffer would pass the 100 ps
       guard and become RVT, adding 11 to 13 ps of insertion.
     - None in the flow: the swap takes only the flow's ``input`` buffers,
       which are BUFx2 on data ports, and the roots are BUFx16f named after
       their clocks. The plan now says so.
     - the tree step's count of swapped buffers (1,072 of the 1,074 port
       buffers)

The covering runs of both tables, on Release 2.1 (``make signoff`` in an
empty build folder on commit 78d557d, its signoff run and the project's
clock and cell growth reports on its final database):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - finding
     - result
   * - C1, D2
     - banks 70.2 to 81.8 ps ahead of their write registers at SS and 39.4
       to 50.4 ps at FF; no hold buffer on a bank pin
   * - C2, C6
     - registers 292.7 to 364.2 ps at SS (71.5 ps) and 181.6 to 234.0 ps at
       FF; 286 hold buffers on scan links, against 509 in Release 2.0
   * - C4
     - clock slew at TT 44.2 ps at worst, of 11,753 register clock pins
   * - C5, C7, D1
     - signoff's hold met at every corner in both modes, +5.2 ps at FF
   * - D7
     - signoff's sdc and constrained checks passed
   * - D8
     - 1,072 of the 1,074 port buffers RVT in the routed netlist, one LVT
       and one SLVT (cell growth report)

Review of the Release 2.2 change
--------------------------------

The change that adds ``RECOVERY_CYCLES`` at address 9 was reviewed before its
RTL was written, by a reviewer who had only the requirements, the plan and
the changed interface. The reviewer worked clears, replacements, both resets,
a write to address 9 and reads at the edges of a recovery window cycle by
cycle. The testbench runs that cover a finding are those of the ECO's
changed bench, on the changed RTL (``signoff/pheasant_bru_eco1.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The interface said that the wrap at 2\ :sup:`32` is shown by a proof,
       but no document named one, and no testbench run reaches the counter's
       upper bits.
     - The interface names the test that shows it: ``make eco-wrap-test``
       loads the register unit's counter three counts below the wrap and
       reads it after each of five counts. Its self-test gives it a counter
       whose top bit never changes, which must fail.
     - ``eco-wrap-test`` and ``eco-wrap-test-selftest``, run in CI
   * - E2
     - minor
     - The plan's pipeline table called cycles 6 to 10 the recovery window,
       which would give five counts a recovery instead of eight.
     - The table now says that the recovery is in progress from cycle 3 to
       cycle 10.
     - ``registers``, which checks eight counts for each plain recovery
   * - E3
     - minor
     - "Nothing else changes" contradicted the counter clear's new reach and
       the value that a write to address 9 returns.
     - The plan and the interface name both.
     - ``registers`` (a clear after a window reads 0; a write to address 9
       returns the count and changes nothing)
   * - E4
     - minor
     - The access cycle was given only as an internal event, so a read inside
       a window could not be predicted at the ports to the cycle.
     - The interface gives the access cycle from the ``reg_clk`` edge that
       samples the request. The testbench's ``reg_clk`` starts 3.7 ns after
       ``core_clk``, away from the core edges, and its cases predict each
       exact access by that rule.
     - every exact access of the changed cases, in RTL and netlist runs
       (gatesim)
   * - E5
     - minor
     - The bound of six ``reg_clk`` cycles to the acknowledge cannot hold for
       a request that waits for a core reset. This was already so in
       Release 2.1.
     - The bound now applies outside a core reset, and a request that waits
       for one is acknowledged within five ``reg_clk`` cycles after the core
       domain leaves reset.
     - ``core_reset``, whose read of address 9 waits for the reset and is
       made in the first cycle after it
   * - E6
     - minor
     - The plan did not say whether the change is an ECO on the released
       layout or an RTL change after freeze.
     - The plan's section on the change says that it is an ECO, with its
       patches, chain, clock and sign-off configuration.
     - the ECO run and its signoff run (runs/release-2.2.rst); ``make
       signoff`` of both configurations from an empty build folder has not
       been run
   * - E7
     - minor
     - The cycle in which a counter clear acts was not stated, so a clear in
       the selection cycle could read back 8 or 7.
     - The clear acts at the end of its access cycle, and an event in that
       cycle is lost.
     - ``registers`` (clears in *s*, *s* + 4, *s* + 8 and *s* + 9 read back
       8, 4, 0 and 0)

The reviewer also worked these cases without finding a fault, and the changed
cases check each: a replacement selected *k* cycles into a window adds *k* +
8 cycles (``replace``); a core reset in mid-window clears the count, and the
read that waited for it returns 0 (``core_reset``); a register port reset in
mid-count leaves the count running (``reg_reset_short``); reads in *s*, *s* +
1, *s* + 8 and *s* + 9 return *V*, *V*, *V* + 7 and *V* + 8 (``registers``).
