# Pheasant-BRU

Pheasant-BRU is the branch resolution unit of an eight-wide clustered
out-of-order server core. Eight branch units report one branch each per cycle.
The block frees the tags of correctly predicted branches, picks the oldest
mispredict with a wrap-aware age compare, broadcasts kill and clear masks to
ten issue, load-store and reorder queues, and returns the 512-bit rename
checkpoint of the mispredicted branch. It is one flat block, `pheasant_bru`,
on the ASAP7 kit at 800 MHz (SS, 0.63 V, 100 C), with eight fakeram7_128x64
checkpoint banks, on an L-shaped die whose notch holds the rename map table.

![routed block of Release 2.2 (Release 2.1's layout of commit 78d557d with the ECO of section Release 2.2): cells coloured by unit, the eight checkpoint banks, and the ports on the edges coloured by interface](runs/layout.png)

The routing layers of Release 2.0's layout (commit 82abb93) are drawn in `runs/detailed-route.png`.

Release 2.2 adds one register, `RECOVERY_CYCLES` at register port address
9, as a functional ECO on Release 2.1's routed database. Its sign-off
configuration gives SIGNOFF PASS (29 checks) on the ECO's database, built on
the database of Release 2.1's empty-folder build, with 230 cells added and
none moved. Release 2.2 is not signed off from an empty build folder. The
first such runs found three faults in the flow's ECO rounds, now fixed. The
run of the fixed commit 87321e2 gave SIGNOFF PASS on Release 2.1's stages
and SIGNOFF FAIL on the ECO, whose new loads on the released net
`core_rst` slow its slew to 350 ps against 320 (section Release 2.2).

Release 2.1 is signed off. `make signoff` in an empty build folder on a
clean clone of commit 78d557d gives **SIGNOFF PASS** (27 checks passed), and
the project's own checks and the views pass on the same database. The run
took 3 hours 48 minutes at eight threads. Release 2.1 rebuilds Release 2.0's
clock tree to the plan: 71.5 ps of skew at SS where Release 2.0 had 118.1,
and 2,500 hold buffers where it had 4,533 (section Release 2.1). It misses
two of its own targets, listed there: the hold buffers are not halved, and
power rose by 2.0 mW. Release 2.0 is still built from its own commit
(section Release 2.0).

## Targets and results

The table is Release 2.1's. Figures marked "signoff" come from the signoff
run of `make signoff` in an empty build folder on a clean clone of commit
78d557d, and the others from the runs named. "own" marks the project's own
checks and reports, run by the same `make signoff` on the same database.

| target | specification | measured | commit, run |
|---|---|---|---|
| kill latency | at most 6 cycles | 5 | signoff, bench `workload` |
| restore latency | at most 7 cycles | 5 | signoff, bench `workload` |
| reports per 1000 cycles | 8,000 | 8,000 | signoff, bench `workload` |
| checkpoints per 1000 cycles | 1,000 | 1,000 | signoff, bench `workload` |
| size | about 48,000 cells, `NUM_TAGS` 48 to 80 nearest it | 42,491 cells at synthesis, `NUM_TAGS` = 80 | signoff |
| utilization of the L | 54% at RTL freeze | **missed**: 55.2% of 19,724 um2 after placement at freeze, 1.2 points over (die 154.008 x 153.900 um, bounding box 23,702 um2); 59.4% routed now. The die was sized at 154 um, where the placed design then filled 54.4%. By freeze, with the second review's fixes in the RTL, the cells had grown by about 160 um2, and the die was not enlarged, which would have needed sides of about 155.7 um | 262ef59 (freeze), own |
| SLVT share | at most 28% | 10.4% of 50,787 cells | own, on the routed netlist |
| setup at SS with OCV | met in both modes | `func` +7.3 ps, `shift` +490.7 ps | signoff |
| hold at SS, TT and FF | met | +5.2 ps at FF, +11.7 ps at TT, +25.8 ps at SS, in `func` and `shift` | signoff |
| signal slew | at most 320 ps | no pin over at any corner | signoff |
| static IR drop | at most 2.5% per rail | 1.33% (9.32 mV), banks at 3 mW each | signoff |
| power | not specified | 72.97 mW on the bench workload, 42.25 mW of it in the banks (estimate), 1.21 mW leakage | signoff |
| clock slew at TT | at most 60 ps | 44.2 ps, worst of 11,753 register clock pins | signoff |
| `core_clk` skew at the registers | 80 ps at SS (plan) | 71.5 ps (292.7 to 364.2 ps) | own clock report |
| DRC | clean | no class beyond a stock block's | signoff |
| LVS | clean | clean | signoff |
| router violations | none | none, in the route stage, both ECO rounds, the slew stage and the third round | `make signoff` on 78d557d |
| mutants caught | 85% general, 70% control | 93.3%, 90% | signoff |
| coverage | 90% lines and branches | 100%, 100% | signoff |

## Status

Closed:
- the specification ("Pheasant-BRU interface"), the plan ("Pheasant-BRU
  implementation plan"), the review table ("Pheasant-BRU design review") with
  a second review's findings R15 to R18, and the integration notes
  ("Pheasant-BRU integration notes")
- reference model, RTL and testbench; twelve bench runs pass on the RTL and
  on the synthesized and routed netlists, including a rename-to-queue
  scoreboard in every run, and the mutant and coverage bars are met
- RTL freeze at 5ca21a6 (see the plan, section RTL freeze)
- floorplan (the L itself, six vertices), banks, pins, rename pin order, power
  grid, scan swap and sixteen chains, placement, clock tree, a global route
  without overflow; the antenna check does not apply, since the kit has no
  antenna rules
- the project's own checks, run on the routed design by `make signoff` and
  each seen to fail on a bad input: scan shift through all sixteen chains,
  the four-state reset simulation (review finding R8), utilization of the L,
  SLVT share, pin sides, bank orientation and rename pin order, no 64x256
  reference, the abstract cut to the L, and a clock skew and insertion delay
  report. Each check fails when an item on its list was not examined
  (runs/own-checks.rst).
- the hand-off views, built from the routed database by `make views`
- a clean detailed route. The gated clock subtrees are routed at default
  spacing, the stacked banks stand apart, and the M7 straps end short of
  the notch's rename pins, so that the router ends with no violation, and
  signoff's routing, DRC and LVS checks pass (runs/route-steps.rst)
- the ECO stages, in the chain ahead of the final stage. Two ECO rounds each
  extract the routed database in a session of their own, repair setup, hold
  and slew on the extracted wires, and route again only the changed nets and
  the nets around the changed cells, so that the other wires stay. The clock
  gates whose enable is late are then swapped to SLVT in place (`make
  gates`), since repair leaves ICG cells alone.
- signal and clock slew. `repair_design` on extracted wires does not see a
  slew that grows along a long wire, so a slew stage (`make electrical`)
  buffers, resizes or splits by rule each net over 290 ps and each register
  clock leaf over 62 ps at SS, and a third ECO round (`make eco3`) repairs
  the hold that the faster drivers cost (runs/route-steps.rst). A fourth
  round in the same stage repairs what the third's route missed.
- setup, hold, slew and clock slew at every corner in both modes
- sign-off: `make signoff` in an empty build folder on a clean clone of
  commit 78d557d gives SIGNOFF PASS, and the project's own checks and the
  views pass (Release 2.1)
- the clock tree of the plan's revised section Clock tree: SLVT clock
  buffers, the tree builder's overshooting delay buffers taken out in
  passes, the banks fed ahead of the registers that write them, a hold
  buffer beside the load wherever the resizer leaves an endpoint under the
  margin, the placed design's utilization held to a band, and the final
  stage's stock drop analysis dropped. It meets the plan's insertion, skew
  and bank targets on the routed and extracted database of Release 2.1.

- Release 2.2's ECO (`RECOVERY_CYCLES` at address 9): the change in the
  specification and the plan, reviewed before the RTL patch (findings E1 to
  E7), model, bench and RTL patches, the wrap test, the ECO stage and its
  sign-off configuration. SIGNOFF PASS on the ECO's database, built on
  Release 2.1's empty-folder build; own checks and views passed.

Open:
- Release 2.2 is not signed off from an empty build folder. Its figures
  come from the ECO run on Release 2.1's empty-folder build of 78d557d. The
  empty-folder run of 87321e2 failed the ECO's slew check on `core_rst`, a
  boundary net to which the ECO adds two loads that its repair does not
  buffer (section Release 2.2). The fix is not written.
- the detailed router does not repeat exactly: with the same placement,
  clock tree and route guides, the route stage's first pass ended with
  22,125 violations in one build and 22,173 in another. An empty-folder
  build gives a layout of Release 2.1's design, not the released layout
  bit for bit.

- weaknesses of the own checks that remain: the critical path report passes
  a group that matches only some of its registers, the placed design check
  passes its macro checks on a design without macros, the floorplan check's
  routed mode does not find a net left partly unrouted, the cell growth report
  finds hold buffers only by name, and the 64x256 check takes its LEF list
  from the flow's settings (runs/own-checks.rst).

Release 2.1's missed targets (section Release 2.1):
- hold buffers: 2,500 against the target of at most 2,266, half of
  Release 2.0's 4,533. 2,135 of them sit on input ports (928 on the rename
  snapshot map, 899 on the report targets), which need about 30 ps of path
  at FF each against a register at the mean arrival.
- power: 72.97 mW on the bench workload at TT against Release 2.0's
  70.95 mW. The clock network draws 17.56 mW against 14.94 mW, and the
  logic 2.93 mW against 3.54 mW; leakage is 1.21 mW against 1.13 mW.
- a route attempt of an ECO stage can stop on a pin without an access point
  (DRT-1231); each costs 18 to 26 minutes, and its cause was not found
  (section Release 2.1). Release 2.2's ECO route met none.
- utilization at freeze: 55.2% of the L's core against the specification's
  54%, 1.2 points over (targets table).

`signoff/pending` is empty. The records of the runs, and the table of them,
are in `runs/`.

`make signoff` in an empty build folder, on a clean clone of commit 78d557d,
gave:

    SIGNOFF PASS pheasant_bru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the figures in `runs/signoff.csv` (commit 1987b4c). The clone has
no locked limits beside it, so the lock check had nothing to compare there;
`signoff lock` in the working checkout gives LOCK PASS.

## Release 2.2

Release 2.2 adds the read-only register `RECOVERY_CYCLES` at address 9,
which counts the `core_clk` cycles in which a recovery is in progress
("Pheasant-BRU interface", section Registers). `COUNTER_CLEAR` now clears it
too. Ports, pins, clocks, modes, latencies and the other registers are
unchanged. The change is an ECO on Release 2.1's routed database (plan,
section Release 2.2 change):

- `eco/rtl.patch`, `eco/model.patch` and `eco/bench.patch` change a copy of
  the RTL, the reference model and the bench in `build/eco/src`. The
  released `rtl/`, `tb/`, `model/` and flow scripts are unchanged, so `make`
  still builds Release 2.1's database.
- `make eco1` copies the new registers' fan-in cones from the changed
  RTL's synthesis into Release 2.1's routed database, adds the read of
  address 9, hangs the new clock gate on the counters' leaf buffer, links
  the 32 flip-flops into scan chain 2, repairs only the new nets and routes
  them with the flow's ECO route attempts (`eco/scripts/function.sh`).
  `make eco-final` adds filler cells, extracts and writes the GDS.
- `signoff/pheasant_bru_eco1.toml` includes the same locked limits, with a
  `[frozen]` table (ports, pins, pin order, outline, placement and clock
  tree, the new counter's gate, buffers and flip-flops excepted) and the
  ECO's goals: at most 508 cells added, none moved, at most 1,000 nets
  routed again (the plan derives the bound).

| figure | Release 2.1 | Release 2.2 (ECO) | target |
|---|---|---|---|
| signoff | PASS, 27 checks | PASS, 29 checks (equivalence with the changed RTL's synthesis, bench, coverage, mutants and crossings on the changed RTL, frozen) | PASS, met |
| setup at SS, `func` | +7.3 ps | +7.4 ps | met at every corner, met |
| hold at FF, both modes | +5.2 ps | +5.2 ps | met |
| `core_clk` skew, latest arrival at SS (own clock report) | 71.5 ps, 364.2 ps | 71.5 ps, 364.3 ps | at most 80 and 400 ps, met |
| banks ahead of their write registers, SS / FF | 70.2 to 81.8 / 39.4 to 50.4 ps | 70.2 to 81.9 / 39.4 to 50.5 ps | 65 to 100 / at least 35 ps, met |
| cells added, removed, resized, moved (frozen) | | 230, 0, 0, 0 | at most 508 added, none moved, met |
| nets routed again (frozen) | | 839 | at most 1,000, met |
| cells after route, SLVT share | 50,787, 10.4% | 51,017, 10.4% | at most 28%, met |
| power, bench workload at TT | 72.97 mW | 72.98 mW, of which the added cells draw 0.0105 mW | reported |
| static IR drop | 1.33% | 1.33% | at most 2.5%, met |
| scan chains (own scan shift) | 780 and 781 | 780 to 812, chain 2 holding the new flip-flops | shift through all sixteen, met |
| mutants caught, general / control | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 85% / 70%, met |

Figures of Release 2.2 are from `signoff run signoff/pheasant_bru_eco1.toml
--record` on the ECO's database (rows `pheasant_bru-eco1` in
`runs/signoff.csv`) and from the project's own checks on it (`make
eco-own-final`, `make eco-power-share`), all passed. The ECO ran with `make
eco-final` in the build folder of Release 2.1's empty-folder build of commit
78d557d, whose stages were all up to date.

| stage | minutes | result |
|---|---|---|
| changed copy and its synthesis | 1.4 | 44,534 cells; 33 new registers and clock gate, 118 cells in their cones (synthesis timed in an earlier run of the same inputs, up to date in this one) |
| extraction, edit and repair | 2.5 | 230 cells added, 284 nets changed, 768 nets cleared |
| route | 20.3 | one attempt, no DRT-1231 stop, no violation |
| extraction and repair round | 3.0 | setup +7.36 ps, hold +5.19 ps, nothing to repair |
| fill, final report and GDS | 3.2 | |
| signoff run | 13.9 | SIGNOFF PASS |

| run | verdict |
|---|---|
| `signoff run signoff/pheasant_bru_eco1.toml --record` on the ECO database | SIGNOFF PASS, 29 checks passed; rows `pheasant_bru-eco1` of `runs/signoff.csv` (commit ac231ec) |
| `signoff run signoff/pheasant_bru_eco1.toml --release` on ac231ec, same checkout and database | SIGNOFF PASS, 30 checks passed, the lock, the record and the goals among them |
| `signoff run signoff/pheasant_bru.toml --release` on ac231ec, on Release 2.1's database | SIGNOFF PASS, 29 checks passed, after its configuration was split to share its body with the ECO's |
| `make eco-own-final`, `make eco-power-share`, `make views` on the ECO database | passed |

`make signoff` builds Release 2.1's database first, signs it off with
`signoff/pheasant_bru.toml` and runs its own checks, then builds and signs
off the ECO, runs the ECO's own checks and writes the views of Release 2.2.
`make final` alone stops at Release 2.1's database.

The empty-folder run of `make signoff` on a clean clone found three faults
in the flow, none of which the ECO run above could meet, since every
Release 2.1 stage was up to date there (runs/release-2.2.rst, section
Empty-folder build):

| fault | what it did | fix |
|---|---|---|
| the ECO stage's `ECO_ENV` in `eco/eco.mk` had the name of the variable that Release 2.1's ECO rounds use | the first ECO round ran in the ECO's work folder and stopped (ORD-0007), 50 minutes in | 270cc6a renames it `ECO1_ENV`; `make ci` fails on a name that a later makefile assigns again (750ff4d) |
| an ECO round that cleared no wire routed nothing | the third round's pin swap left two nets without wires, and Release 2.1's signoff run failed routing, LVS and parasitics on them | e1c9a48: each round routes every net of two pins or more that has no wire |
| setup repair on extracted wires swapped pins | the swap read +12.1 ps, and once its nets were routed the path missed by 9.8 ps again (SIGNOFF FAIL on slack) | the rounds and the ECO's repairs make no pin swaps, and a fourth round repairs what the third's route missed |

With the last two fixes, a fourth round run by hand on the same
database, then the final stage, gave SIGNOFF PASS (28 checks, the record among them; setup +5.6 ps, hold
+6.0 ps, 50,752 cells), and the ECO of Release 2.2 on it, by `make -o
final eco-final`, SIGNOFF PASS on the ECO configuration (29 checks; 230
cells added, none moved, 811 nets rerouted; setup +5.7 ps, hold +6.0 ps).
Those databases were made partly by hand, not by `make` from an empty
folder, so they sign off no release. These fixes
change Release 2.1's ECO rounds, so `make` no longer runs the scripts that
built the released layout of 78d557d. That layout stays the database of
78d557d's empty-folder build. A new build of 78d557d need not give it, since
the router does not repeat exactly: this run, with the same Release 2.1
scripts, gave a different layout, which failed.

`make signoff` in an empty build folder on a clean clone of 87321e2, which
holds these fixes, ran to its end in 4 hours 37 minutes at eight threads:

| configuration | verdict | setup at SS | hold at FF | cells |
|---|---|---|---|---|
| `pheasant_bru`, Release 2.1's stages | SIGNOFF PASS, 27 checks | +9.6 ps | +6.1 ps | 50,783 |
| `pheasant_bru_eco1`, the ECO on them | SIGNOFF FAIL, electrical: slew 350 ps against 320 on 10 pins of `core_rst` | +2.5 ps | +6.1 ps | 51,005 (230 added, 0 moved, 796 nets rerouted) |

The own checks and the views passed on both databases. The ECO connects
two new loads to `core_rst`, which an SDFHx1 flip-flop drives into seven
released loads. The ECO repairs only its new nets, and `repair_design` on
extracted wires does not see a slew that grows along a long wire, so the
released net is left unbuffered. The ECO on the build of 78d557d met the
limit with the same change. Not done: a buffer for the new loads of a
boundary net, or the slew stage's rule on every net that the ECO changes,
then the empty-folder run again and `signoff run --release` on the ECO
configuration. The record of the ECO's runs, and of what failed on the
way, is runs/release-2.2.rst.

## Release 2.1

Release 2.1 is commit 8a557ea, released from the routed database that `make
signoff` builds in an empty build folder on a clean clone of commit 78d557d. The commits
after 78d557d add only records and documents. Its baseline is Release 2.0's
flow rebuilt from an empty build folder and measured with the same reports
(runs/release-2.1.rst, section Baseline). Release 2.0 is still built from
its own commit: check out commit 8fa7a2c and run `make signoff` in an empty
build folder, which repeats its layout exactly.

| figure | Release 2.0 | Release 2.1 | target |
|---|---|---|---|
| `core_clk` skew at the registers, SS | 118.1 ps | 71.5 ps | at most 80 ps, met |
| latest register clock arrival, SS | 447.6 ps | 364.2 ps | at most 400 ps, met |
| banks ahead of the registers that write them, SS | -44.7 to 30.9 ps | 70.2 to 81.8 ps | 65 to 100 ps (plan), met |
| the same at FF | -30.6 to 14.3 ps | 39.4 to 50.4 ps | at least 35 ps (plan), met |
| clock slew at TT | 52.9 ps | 44.2 ps | at most 60 ps, met |
| hold buffers: input ports, scan links, register to register, bank pins | 4,533: 1,750, 509, 63, 2,211 | 2,500: 2,135, 286, 79, 0 | at most 2,266, **missed** |
| standard cells after route | 52,875 | 50,787 | fewer, met |
| clock cells: tree buffers (roots and split leaves included), dummy loads, delay buffers, bank buffers, gates and gate copies | 2,041, 907, 61, 8, 437 | 2,034, 883, 39, 14, 437 | |
| power on the bench workload at TT | 70.95 mW | 72.97 mW | lower, **missed** |
| of it clock network, registers, logic, banks | 14.94, 10.22, 3.54, 42.25 mW | 17.56, 10.22, 2.93, 42.25 mW | |
| of it internal, switching, leakage | 36.60, 9.22, 1.13 mW | 38.75, 9.00, 1.21 mW | |
| SLVT share | 5.5% | 10.4% | at most 28%, met |
| setup at SS, hold at FF (signoff, `func`) | +7.1 ps, +5.9 ps | +7.3 ps, +5.2 ps | met |
| signoff | PASS, 27 checks | PASS, 27 checks | PASS, met |

Figures of Release 2.1 are from that run: signoff's report, and the
project's clock and cell growth reports on its final database. The banks'
power is the abstract model's and is an estimate.

Stage times of the run, at eight threads:

| stage | minutes | result |
|---|---|---|
| setup, synthesis, floorplan | 2.6 | |
| placement | 5.1 | |
| clock tree | 5.8 | one delay buffer ahead of each of two bank feeds |
| global route | 4.3 | setup -12.5 ps, hold +5.0 ps, no overflow |
| detailed route | 30.3 | four passes, no violation |
| two ECO rounds | 101.8 | first round one route attempt; second round three, two stopping on DRT-1231 |
| clock gate stage | 2.4 | 7 queue clear gates to SLVT |
| slew stage | 24.5 | 23 nets and 2 clock leaves edited, one route attempt |
| third ECO round | 21.8 | 1 buffer, one route attempt |
| fill, final report and GDS | 2.7 | setup +7.3 ps, hold +5.2 ps |
| signoff run | 17.3 | SIGNOFF PASS |
| own checks and views | 9.7 | passed |
| total | 228.2 | |

Two targets are missed, each after three different attempts
(runs/release-2.1.rst):
- Hold buffers. The inputs' port buffers in RVT, a hold buffer beside the
  load, and placement's hold buffers taken out brought the count from
  4,533 to 2,500; clocking the report links' gates a stage earlier took 682
  away at global route but added 397 elsewhere and doubled the skew. The
  rest sit on the input ports, which the port budgets time against a
  register at the mean arrival with a minimum input delay of 0.
- Power. The clock network draws 2.62 mW more: its 2,034 tree buffers and
  639 of its 883 dummy loads are SLVT, where Release 2.0's tree was LVT.
  With those 2,718 cells swapped in place to LVT, signoff's power check
  reads 70.17 mW, but the registers then arrive at 335.0 to 422.0 ps at SS
  (87.0 ps of skew), over the insertion and skew targets. The power target
  conflicts with them on this tree (trial, not routed).

| run | verdict |
|---|---|
| `make signoff` in an empty build folder on a clean clone of 78d557d | SIGNOFF PASS, 27 checks passed (lock not applicable in the clone); the project's own checks and the views passed; figures recorded in `runs/signoff.csv` (commit 1987b4c) |
| `signoff run signoff/pheasant_bru.toml --release` on 1987b4c, in that build folder | SIGNOFF PASS, 28 checks passed, the record among them (21 figures equal to `runs/signoff.csv`) |
| `signoff run signoff/pheasant_bru.toml --release` on 8a557ea, in the working checkout with that build folder | SIGNOFF PASS, 29 checks passed, the lock and the record among them |

## Release 2.0

Release 2.0 is commit ab00ba9, released from the routed database of commit
82abb93, which passes the release bars and is signed off. The commits after
82abb93 add only records and documents. The views that `make views` builds
from that database are the hand-off, and "Pheasant-BRU integration notes"
carries their figures.

| run | verdict |
|---|---|
| `make signoff` (layout of 82abb93, `signoff/pending` empty) | SIGNOFF PASS, 28 checks passed (recorded in `runs/signoff.csv`); the project's own checks and the views passed |
| `signoff run signoff/pheasant_bru.toml --release` on ab00ba9 | SIGNOFF PASS, 29 checks passed, the record among them (21 figures equal to `runs/signoff.csv`) |
| `make signoff` in an empty build folder on 8fa7a2c | SIGNOFF PASS, 27 checks passed (lock not applicable in the clean clone; `signoff lock` passes in the working checkout); the project's own checks and the views passed |

The released database was first built on top of earlier stages, not in one
run. The empty-folder build of commit 8fa7a2c, whose flow is that of
82abb93, repeated every stage exactly. Each stage's database, `6_final.odb`
among them, and the final netlist have the same SHA-1 as the earlier
build's, and the GDS differs only in the dates of its library and structure
records.

## Release 1.0

Release 1.0 is commit df63576, released from its routed database and **not
signed off**. Its design and flow are those of commit 16fc982, and the
commits after that one add only records, documents and the rows of
`signoff/pending`. Every miss stands in `signoff/pending` with its figure
and cause. The views that `make views` builds from that database are the
hand-off, and "Pheasant-BRU integration notes" carries their figures.

| run | verdict |
|---|---|
| `make signoff` (layout of 16fc982) | SIGNOFF FAIL, because the clock slew row in `signoff/pending` had nothing left under it; the project's own checks and the views passed |
| `signoff run signoff/pheasant_bru.toml --record`, with that row removed | SIGNOFF OPEN, 23 checks passed, open: routing, drc, lvs, slack, electrical (recorded in `runs/signoff.csv`) |
| `signoff run signoff/pheasant_bru.toml --release` on df63576 | SIGNOFF FAIL, 24 checks passed, the record among them (21 figures equal to `runs/signoff.csv`); the five open items fail, since the release bars allow none |

The runs were not made from an empty `build/`. Synthesis to global route
came from the build folder of the flow at commit 6d9f3ea, whose stages have
the same inputs, since a stage is redone only when the content of its
inputs changes. The detailed route was made by the route stage's step list
in a script of its own at eight threads, and was installed as the route
stage's result (runs/route-steps.rst). Fill, GDS, the signoff runs, the
project's own checks and the views were made by the commands above.

## Tools

The project needs the installed `signoff` command (sign-off is its verdict
alone), OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
its built-in slang front end, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (below) |
| `make bench` | `signoff run` on the bench, mutants and coverage |
| `make place` | setup, synthesis, floorplan and placement |
| `make cts`, `make grt` | clock tree, then global route, which fails on any overflow |
| `make route` | detailed route: the gated clock subtrees at default spacing, guides moved off the notch's west edge (`flow/scripts/notch_guides.tcl`), then up to twelve passes (`flow/scripts/route_steps.tcl`) |
| `make final` | the ECO, clock gate, slew and third ECO stages, then fill, extraction, the final report and GDS |
| `make eco` | two ECO rounds on the routed database (`flow/scripts/eco_round.sh`): extraction, repair of setup, hold and slew on the extracted wires (buffers on the scan inputs in the first round), then a new route of the changed nets and of the nets around the changed cells, around the other nets' wires |
| `make gates` | clock gates whose enable has less than 10 ps of setup slack on the ECO's extracted wires are swapped in place to their SLVT flavour |
| `make electrical` | each net over 290 ps of extracted slew gets a buffer beside a slow driver, a stronger buffer in place, or a buffer at its far loads, and each register clock leaf over 62 ps at SS is split by a copy of its buffer; the changed nets and their neighbours are routed again (`flow/scripts/eco_electrical.sh`) |
| `make eco3` | a third ECO round on the slew stage's result, for the timing that its edits moved, and a fourth on the third's route, which routes nothing where nothing is left; its result is what `make final` and the ECO of Release 2.2 read |
| `make signoff` | the flow to GDS, the full `signoff run` with its figures recorded in `runs/signoff.csv`, the project's own checks of the routed design and the views |
| `make views` | the hand-off views of Release 2.2, from the ECO's final database (GDS, LEF abstract of the L, Liberty per corner, netlists, SPEF, SDC of each mode and corner, rename pin order with its generator), the abstract and 64x256 checks on them, and those checks on bad copies |
| `make report-clocks`, `make report-cells` | the clock report (arrivals at the register clock pins and each bank's lead over the registers that write it, at SS and FF) and the cell growth report (cells by kind, clock cells by threshold voltage, hold buffers by cause) of a database (`CLOCK_ODB`, `CELLS_ODB`) |
| `make report-critical-paths` | slack at SS of the plan's three critical paths, with their SLVT share (`CRITICAL_ODB`, `CRITICAL_SDC`, `CRITICAL_SPEF`) |
| `make layout-picture` | a PNG of the placed block (`PICTURE_ODB`, `PICTURE_PNG`): units in colour, banks numbered, ports by interface |
| `make setup` | deletes the withdrawn fakeram7_64x256 views from the installed platform |
| `make eco-source` | the changed copy of Release 2.2 in `build/eco/src`: the patches in `eco/` applied to the RTL, model and bench, and its cases written by the changed model |
| `make eco1`, `make eco-final` | the ECO of Release 2.2 on Release 2.1's routed database, then fill, extraction, the final report and GDS |
| `make eco-own-final`, `make eco-power-share` | the project's own checks of the ECO's database, and the power of the cells it added |
| `make eco-wrap-test` | the recovery cycle counter across its wrap at 2^32, on the changed RTL of the register unit |
| `make check-make-names` | fails where a makefile assigns again a name that an earlier makefile assigned (`scripts/check_make_names.py`) |

`make ci` checks the committed test cases against the reference model, runs
`signoff run signoff/pheasant_bru.toml --only lock,design,bench,mutants,coverage`,
takes the flow through placement at eight threads, checks the placed design
(no unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply connected), the floorplan and scan targets, that nothing
references the 64x256 macro, the scan shift and four-state reset simulations,
each of those checks on a bad input, and runs `signoff run --early` on the
placed database. For Release 2.2 it applies the patches to a copy, runs
`signoff run signoff/pheasant_bru_eco1.toml --only lock,design,bench` on it,
and runs the wrap test and its self-test. It also checks that no makefile
assigns again a name that an earlier one assigned (`make check-make-names`,
with a self-test that adds such a makefile), since make reads them as one:
the ECO stage's `ECO_ENV` once replaced the environment of Release 2.1's
ECO rounds, and `make signoff` in an empty build folder stopped there.
`.ci/run` installs what is
missing and runs it with an empty HOME.

Build results go to `build/`, which is not committed.
