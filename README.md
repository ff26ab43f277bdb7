# Pheasant-BRU

Pheasant-BRU is the branch resolution unit of an eight-wide clustered
out-of-order server core. Eight branch units report one branch each per cycle.
The block frees the tags of correctly predicted branches, picks the oldest
mispredict with a wrap-aware age compare, broadcasts kill and clear masks to
ten issue, load-store and reorder queues, and returns the 512-bit rename
checkpoint of the mispredicted branch. It is one flat block, `pheasant_bru`,
on the ASAP7 kit at 800 MHz (SS, 0.63 V, 100 C), with eight fakeram7_128x64
checkpoint banks, on an L-shaped die whose notch holds the rename map table.

![routed block of commit 82abb93: cells coloured by unit, the eight checkpoint banks, and the ports on the edges coloured by interface](runs/layout.png)

The routing layers of the same layout are drawn in `runs/detailed-route.png`.

Release 2.0 is signed off. `make signoff` in an empty build folder on a
clean clone of commit 8fa7a2c gives **SIGNOFF PASS** (27 checks passed), and
the project's own checks and the views pass on the same database. The run
took 4 hours 3 minutes at eight threads, and its routed database is the
same, bit for bit, as that of the layout of commit 82abb93, from which
Release 2.0 is made (section Release 2.0). The flow on the main branch has
since changed the clock tree for Release 2.1 (section Release 2.1). Its
layout has been taken to detailed route and into the first ECO round, but
not through `make signoff`, so the main branch's layout is **not signed
off**.

## Targets and results

The table is Release 2.0's. Figures marked "signoff" come from the signoff
run of `make signoff` in an empty build folder on commit 8fa7a2c, whose
layout is that of commit 82abb93, and the others from the runs named.

| target | specification | measured | commit, run |
|---|---|---|---|
| kill latency | at most 6 cycles | 5 | signoff, bench `workload` |
| restore latency | at most 7 cycles | 5 | signoff, bench `workload` |
| reports per 1000 cycles | 8,000 | 8,000 | signoff, bench `workload` |
| checkpoints per 1000 cycles | 1,000 | 1,000 | signoff, bench `workload` |
| size | about 48,000 cells, `NUM_TAGS` 48 to 80 nearest it | 42,491 cells at synthesis, `NUM_TAGS` = 80 | signoff |
| utilization of the L | 54% at RTL freeze | 55.2% of 19,724 um2 after placement at freeze (die 154.008 x 153.900 um, bounding box 23,702 um2); 60.2% routed now | 262ef59 (freeze), 8fa7a2c (own check) |
| SLVT share | at most 28% | 5.5% of 52,875 cells | 8fa7a2c, own check on the routed netlist |
| setup at SS with OCV | met in both modes | `func` +7.1 ps (`rn_tag_req` into a CSR counter; the kill mask into queue 9's clear gate +17.3 ps), `shift` +487.7 ps | signoff |
| hold at SS, TT and FF | met | +5.9 ps at FF, +12.6 ps at TT, +18.7 ps at SS, in `func` and `shift` | signoff |
| signal slew | at most 320 ps | no pin over at any corner | signoff |
| static IR drop | at most 2.5% per rail | 1.34% (9.35 mV), banks at 3 mW each | signoff |
| power | not specified | 71.0 mW on the bench workload, 42.3 mW of it in the banks (estimate) | signoff |
| clock slew at TT | at most 60 ps | 52.9 ps, worst of 11,753 register clock pins | signoff |
| `core_clk` skew at the registers | 80 ps at SS (plan) | 118.1 ps (329.5 to 447.6 ps); the new tree reads 70.8 ps (290.5 to 361.3 ps) at detailed route, before the ECO | 8fa7a2c, own clock report; 3c5236d, route stage extracted (runs/release-2.1.rst) |
| DRC | clean | no class beyond a stock block's | signoff |
| LVS | clean | clean | signoff |
| router violations | none | none, in the route stage, both ECO rounds, the slew stage and the third round | 8fa7a2c, `make signoff` |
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
  report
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
  the hold that the faster drivers cost (runs/route-steps.rst).
- setup, hold, slew and clock slew at every corner in both modes
- sign-off: `make signoff` in an empty build folder on commit 8fa7a2c gives
  SIGNOFF PASS, and the project's own checks and the views pass

Open:
- Release 2.1. The flow on the main branch builds the clock tree of the
  plan's revised section Clock tree: SLVT clock buffers, the tree builder's
  overshooting delay buffers taken out in passes, and the banks fed to lead
  the registers that write them. It also puts a hold buffer beside the load
  wherever the resizer leaves an endpoint under the margin, holds the
  placed design's utilization to a band, and drops the final stage's stock
  drop analysis. On the routed and extracted database before any ECO the
  tree meets the plan's insertion, skew and bank targets, and the hold
  buffers fell from 4,142 to 3,092 at the same stage. RVT port buffers on
  the inputs, a feed per branch for the banks and placement's own hold
  buffers taken out, added after that run, bring the count at global route
  to 2,238, against 4,533 in Release 2.0's final database. On the routed
  and extracted database of commit 3c5236d, before any ECO, the registers
  read 290.5 to 361.3 ps at SS (70.8 ps of skew), with 50,404 cells
  (runs/release-2.1.rst). Five of the eight banks lead the registers that
  write them by 105 to 123 ps there, over the plan's 100 ps; a delay buffer
  ahead of a feed, added since, brings the tree step's estimate from 68.7
  to 97.6 ps down to 69.2 to 80.1 ps, but has not been routed. An
  empty-folder `make signoff` of commit 5b6dac6 stopped in the first ECO
  round: its route stage left two M2 spacing violations at the notch's
  edge, which no ECO attempt could clear, and each attempt that stopped on
  a pin without an access point (DRT-1231) cost 16 to 19 minutes. The ECO
  attempts now clear every pin named and the nets at each violation left,
  and the guides of nets along the notch's west edge move one column west
  before each route. The ECO stages after the first round's route, the
  final stage, `make signoff` and the release have not been run on the new
  flow, and power was measured only on Release 2.0's.

`signoff/pending` is empty. The records of the runs, and the table of them,
are in `runs/`.

`make signoff` in an empty build folder, on a clean clone of commit 8fa7a2c,
gave:

    SIGNOFF PASS pheasant_bru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the same figures to `runs/signoff.csv` as before. The clone has no
locked limits beside it, so the lock check had nothing to compare there.
`signoff lock` in the working checkout gives LOCK PASS, and the earlier
`make signoff` on the layout of commit 82abb93, which ran there, gave
SIGNOFF PASS with 28 checks passed, the lock among them. The project's own
checks and `make views` passed on the same database. The layout of commit
d90f6d0, the same flow without the slew stage and the third round, gave
SIGNOFF OPEN with 26 checks passed (open: clocks, electrical).

## Release 2.1

Release 2.1 is in progress and has not been released. Its baseline is
Release 2.0's flow rebuilt from an empty build folder, measured with the same
reports as the new flow (runs/release-2.1.rst). Release 2.0 is still built
from its own commit: check out commit 8fa7a2c and run `make signoff` in an
empty build folder, which repeats its layout exactly.

The new flow's empty-folder build of commit 5b6dac6 reached these stages
(runs/release-2.1.rst, section Empty-folder build of commit 5b6dac6):

| stage | minutes | result |
|---|---|---|
| setup, synthesis, floorplan | 2 | |
| placement | 5 | 562 hold buffers of its repair taken out again |
| clock tree | 5 | banks 68.7 to 97.6 ps ahead of their write registers (estimate) |
| global route | 3 | setup +0.2 ps, hold +5.0 ps, no overflow; 50,404 cells, 2,238 hold buffers, none on bank pins |
| detailed route | 27 | 2 violations left (M2 spacing at the notch's edge); extracted, setup -74.8 ps, hold -0.04 ps, skew 70.8 ps (290.1 to 360.9 ps), banks 82.4 to 122.9 ps ahead |
| first ECO round | 82, stopped | repair to setup +12.4 ps, hold +8.0 ps with 278 hold buffers; four route attempts, the last ending with the same 2 violations |

Resumed in the same folder with commit 6ec77c6, the round's four attempts
took 101 minutes and ended with the same two violations. With the guides
moved off the notch's west edge, the round's route ended with none. The
route stage of commit 27b1a48, with the guides moved and the feeds' delay
buffers, still ended with one violation of the same kind, on the net of a
rename port on that edge, which the guide step leaves alone.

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
| `make eco3` | a third ECO round on the slew stage's result, for the timing that its edits moved; its result is what `make final` reads |
| `make signoff` | the flow to GDS, the full `signoff run` with its figures recorded in `runs/signoff.csv`, the project's own checks of the routed design and the views |
| `make views` | the hand-off views (GDS, LEF abstract of the L, Liberty per corner, netlists, SPEF, SDC of each mode and corner, rename pin order with its generator), the abstract and 64x256 checks on them, and those checks on bad copies |
| `make report-clocks`, `make report-cells` | the clock report (arrivals at the register clock pins and each bank's lead over the registers that write it, at SS and FF) and the cell growth report (cells by kind, clock cells by threshold voltage, hold buffers by cause) of a database (`CLOCK_ODB`, `CELLS_ODB`) |
| `make report-critical-paths` | slack at SS of the plan's three critical paths, with their SLVT share (`CRITICAL_ODB`, `CRITICAL_SDC`, `CRITICAL_SPEF`) |
| `make layout-picture` | a PNG of the placed block (`PICTURE_ODB`, `PICTURE_PNG`): units in colour, banks numbered, ports by interface |
| `make setup` | deletes the withdrawn fakeram7_64x256 views from the installed platform |

`make ci` checks the committed test cases against the reference model, runs
`signoff run signoff/pheasant_bru.toml --only lock,design,bench,mutants,coverage`,
takes the flow through placement at eight threads, checks the placed design
(no unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply connected), the floorplan and scan targets, that nothing
references the 64x256 macro, the scan shift and four-state reset simulations,
each of those checks on a bad input, and runs `signoff run --early` on the
placed database. `.ci/run` installs what is
missing and runs it with an empty HOME.

Build results go to `build/`, which is not committed.
