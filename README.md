# Pheasant-BRU

Pheasant-BRU is the branch resolution unit of an eight-wide clustered
out-of-order server core. Eight branch units report one branch each per cycle.
The block frees the tags of correctly predicted branches, picks the oldest
mispredict with a wrap-aware age compare, broadcasts kill and clear masks to
ten issue, load-store and reorder queues, and returns the 512-bit rename
checkpoint of the mispredicted branch. It is one flat block, `pheasant_bru`,
on the ASAP7 kit at 800 MHz (SS, 0.63 V, 100 C), with eight fakeram7_128x64
checkpoint banks, on an L-shaped die whose notch holds the rename map table.

![routed block of commit 523b140: cells coloured by unit, the eight checkpoint banks, and the ports on the edges coloured by interface](runs/layout.png)

The routing layers of the same layout are drawn in `runs/detailed-route.png`.

The block is **not signed off**. It runs from RTL to GDS with `make final`,
and the full `signoff run` has been made on that layout and recorded in
`runs/signoff.csv`, with the verdict SIGNOFF OPEN: every failing check is
listed with its figure in `signoff/pending`. The detailed router stops after
its first pass, which leaves 44,962 violations over the dependency matrix,
and the shorts, spacing and timing misses below come from that unfinished
route.

## Targets and results

Figures marked "signoff" come from the full signoff run on the layout of
commit 523b140 (flow to GDS at eight threads), the others from the runs named.

| target | specification | measured | commit, run |
|---|---|---|---|
| kill latency | at most 6 cycles | 5 | signoff, bench `workload` |
| restore latency | at most 7 cycles | 5 | signoff, bench `workload` |
| reports per 1000 cycles | 8,000 | 8,000 | signoff, bench `workload` |
| checkpoints per 1000 cycles | 1,000 | 1,000 | signoff, bench `workload` |
| size | about 48,000 cells, `NUM_TAGS` 48 to 80 nearest it | 42,491 cells at synthesis, `NUM_TAGS` = 80 | signoff |
| utilization of the L | 54% at RTL freeze | 55.2% of 19,724 um2 after placement at freeze (die 154.008 x 153.900 um, bounding box 23,702 um2); 55.4% placed and 59.4% routed now | 262ef59 (freeze), 523b140 (own check) |
| SLVT share | at most 28% | 5.2% of 51,647 cells | 523b140, own check on the routed netlist |
| setup at SS with OCV | met in both modes | `func` -58.9 ps (TNS -415.7 ps, 21 endpoints), `shift` +488.7 ps | signoff |
| hold at FF | met | -6.9 ps in `func` and `shift` (TNS -56.1 ps, 22 endpoints); +13.6 ps at SS | signoff |
| static IR drop | at most 2.5% per rail | 1.33% (9.3 mV), banks at 3 mW each | signoff |
| power | not specified | 70.5 mW on the bench workload, 42.3 mW of it in the banks (estimate) | signoff |
| DRC | clean | 1,427 deck violations beyond a stock block's markers | signoff |
| LVS | clean | 1,623 shorts | signoff |
| router violations | none | 44,962 after the first pass | 523b140, runs/routability.rst |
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
  IR drop, corners, parasitics); the antenna check does not apply, since the
  kit has no antenna rules
- the project's own checks, run on the routed design by `make signoff` and
  each seen to fail on a bad input: scan shift through all sixteen chains,
  the four-state reset simulation (review finding R8), utilization of the L,
  SLVT share, pin sides, bank orientation and rename pin order, no 64x256
  reference, the abstract cut to the L, and a clock skew and insertion delay
  report
- the hand-off views, built from the routed database by `make views`

Open:
- detailed routing: the router's first pass leaves the dependency matrix
  unrouted. Run with all its passes, it fell from 44,962 violations to 13,014
  after the second pass, at over an hour a pass. The global route now leaves
  half of M2 and 60% of M3 to the router and converges without overflow,
  which cut the first pass to 35,247 violations. Placing the matrix as a
  fixed array shortened its wires by a third but routed far worse, and was
  dropped (runs/matrix-array.rst). Until the route is clean, DRC, LVS, slack,
  clock slew and signal slew stay open in `signoff/pending`.
- the clock tree now copies each matrix column's clock gate for every
  cluster of about 20 registers. On the routed layout of commit 7c76de6 the
  skew at the registers is 89.7 ps at SS (129.3 ps before), still above the
  plan's 80 ps. That layout's first pass left 34,223 router violations and
  had no signoff run, so the figures above are those of commit 523b140's
  layout
- the ECO stage (`make eco`) has been run up to its incremental route on the
  first-pass layout; its detailed route waits for a clean route
- release 1.0 waits for the clean route

Open items with their figures are listed in `signoff/pending`. The records
of the runs, and the table of them, are in `runs/`.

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
| `make final` | detailed route (first pass), fill and GDS |
| `make eco` | repair on the extracted routed database, buffers on the scan inputs, and the changed nets routed again, into `5_2_eco.odb` (not yet read by `make final`) |
| `make signoff` | the flow to GDS, the full `signoff run`, the project's own checks of the routed design and the views |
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
