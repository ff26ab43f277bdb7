# Pheasant-BRU

Pheasant-BRU is the branch resolution unit of an eight-wide clustered
out-of-order server core. Eight branch units report one branch each per cycle.
The block frees the tags of correctly predicted branches, picks the oldest
mispredict with a wrap-aware age compare, broadcasts kill and clear masks to
ten issue, load-store and reorder queues, and returns the 512-bit rename
checkpoint of the mispredicted branch. It is one flat block, `pheasant_bru`,
on the ASAP7 kit at 800 MHz (SS, 0.63 V, 100 C), with eight fakeram7_128x64
checkpoint banks, on an L-shaped die whose notch holds the rename map table.

![routed block of commit 16fc982: cells coloured by unit, the eight checkpoint banks, and the ports on the edges coloured by interface](runs/layout.png)

The routing layers of the same layout are drawn in `runs/detailed-route.png`.

The block is **not signed off**. `make signoff` takes it from RTL to GDS and
through the full `signoff run`, whose figures are recorded in
`runs/signoff.csv`. On the layout of commit 16fc982 the verdict is SIGNOFF
OPEN, and every failing check is listed with its figure in `signoff/pending`.
The detailed router runs two passes, the second only at the violations, and
leaves 5,585 violations over the dependency matrix. The shorts, spacing and
timing misses below come from that unfinished route. Release 1.0 is made
from this layout (section Release 1.0).

## Targets and results

Figures marked "signoff" come from the full signoff run on the layout of
commit 16fc982 (flow to GDS at eight threads), the others from the runs named.

| target | specification | measured | commit, run |
|---|---|---|---|
| kill latency | at most 6 cycles | 5 | signoff, bench `workload` |
| restore latency | at most 7 cycles | 5 | signoff, bench `workload` |
| reports per 1000 cycles | 8,000 | 8,000 | signoff, bench `workload` |
| checkpoints per 1000 cycles | 1,000 | 1,000 | signoff, bench `workload` |
| size | about 48,000 cells, `NUM_TAGS` 48 to 80 nearest it | 42,491 cells at synthesis, `NUM_TAGS` = 80 | signoff |
| utilization of the L | 54% at RTL freeze | 55.2% of 19,724 um2 after placement at freeze (die 154.008 x 153.900 um, bounding box 23,702 um2); 60.0% routed now | 262ef59 (freeze), 16fc982 (own check) |
| SLVT share | at most 28% | 5.2% of 52,421 cells | 16fc982, own check on the routed netlist |
| setup at SS with OCV | met in both modes | `func` -36.2 ps (TNS -325.2 ps, 24 endpoints), `shift` +490.6 ps | signoff |
| hold at FF | met | -13.2 ps in `func` and `shift` (TNS -218.8 ps, 71 endpoints); +13.6 ps at SS | signoff |
| static IR drop | at most 2.5% per rail | 1.33% (9.3 mV), banks at 3 mW each | signoff |
| power | not specified | 70.7 mW on the bench workload, 42.3 mW of it in the banks (estimate) | signoff |
| clock slew at TT | at most 60 ps | 55.2 ps | signoff |
| `core_clk` skew at the registers | 80 ps at SS (plan) | 89.7 ps (356.2 to 445.9 ps) | 16fc982, own clock report |
| DRC | clean | 483 deck violations beyond a stock block's markers | signoff |
| LVS | clean | 496 shorts | signoff |
| router violations | none | 5,585 after the second pass (34,223 after the first) | 16fc982, runs/route-steps.rst |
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
  without overflow, and the checks of signoff that do not depend on a clean
  route (equivalence, structure, crossings, placement, macros, grid, power,
  IR drop, corners, parasitics, clocks); the antenna check does not apply,
  since the kit has no antenna rules
- the project's own checks, run on the routed design by `make signoff` and
  each seen to fail on a bad input: scan shift through all sixteen chains,
  the four-state reset simulation (review finding R8), utilization of the L,
  SLVT share, pin sides, bank orientation and rename pin order, no 64x256
  reference, the abstract cut to the L, and a clock skew and insertion delay
  report
- the hand-off views, built from the routed database by `make views`

Open:
- detailed routing: the router's first pass leaves 34,223 violations over
  the dependency matrix, and a second pass that rips up only the nets at a
  violation brings them to 5,585 in 90 minutes (runs/route-steps.rst). More
  such passes are the next step. Until the route is clean, routing, DRC,
  LVS, slack and signal slew stay open in `signoff/pending`.
- the ECO stage (`make eco`) adds the scan input buffers and repairs setup
  and hold on the extracted routed database (-36.2 to +1.7 ps and -13.2 to
  +5.0 ps before rerouting), then routes the changed nets in one incremental
  pass. That pass was killed for lack of memory at about a quarter of its
  run, and run again alone it counted millions of violations before it was
  stopped at 90%, so the final stage does not read the ECO's result yet
  (runs/route-steps.rst).
- skew at the registers is 89.7 ps at SS against the plan's 80 ps, and
  insertion delay 445.9 ps against 400 ps

Open items with their figures are listed in `signoff/pending`. The records
of the runs, and the table of them, are in `runs/`.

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
| `make route` | detailed route, two passes (`flow/scripts/route_steps.tcl`) |
| `make final` | fill, extraction, the final report and GDS |
| `make eco` | repair on the extracted routed database, buffers on the scan inputs, and the changed nets routed again, into `5_2_eco.odb` (not yet read by `make final`) |
| `make signoff` | the flow to GDS, the full `signoff run` with its figures recorded in `runs/signoff.csv`, the project's own checks of the routed design and the views |
| `make views` | the hand-off views (GDS, LEF abstract of the L, Liberty per corner, netlists, SPEF, SDC of each mode and corner, rename pin order with its generator), the abstract and 64x256 checks on them, and those checks on bad copies |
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
