# Pheasant-BRU

Pheasant-BRU is the branch resolution unit of an eight-wide clustered
out-of-order server core. Eight branch units report one branch each per cycle.
The block frees the tags of correctly predicted branches, picks the oldest
mispredict with a wrap-aware age compare, broadcasts kill and clear masks to
ten issue, load-store and reorder queues, and returns the 512-bit rename
checkpoint of the mispredicted branch. It is one flat block, `pheasant_bru`,
on the ASAP7 kit at 800 MHz (SS, 0.63 V, 100 C), with eight fakeram7_128x64
checkpoint banks, on an L-shaped die whose notch holds the rename map table.

![layout after global route, cells coloured by unit, the strip above the south banks kept free](runs/global-route.png)

The block is **not signed off**. It has been placed, given a clock tree and
globally routed without overflow, but detailed routing has not finished, so
there is no GDS and the full signoff run has not been made. Every check that
does not pass yet is listed with its figure in `signoff/pending`.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| kill latency | at most 6 cycles | 5 | 4af059e, bench `workload` |
| restore latency | at most 7 cycles | 5 | 4af059e, bench `workload` |
| reports per 1000 cycles | 8,000 | 8,000 | 4af059e, bench `workload` |
| checkpoints per 1000 cycles | 1,000 | 1,000 | 4af059e, bench `workload` |
| size | about 48,000 cells, `NUM_TAGS` 48 to 80 nearest it | 42,499 cells at synthesis, `NUM_TAGS` = 80 | 5ca21a6, RTL freeze |
| utilization of the L | 54% at RTL freeze | 55.2% of 19,724 um2 after placement (die 154.008 x 153.900 um) | 262ef59, RTL freeze |
| SLVT share | at most 28% | 4.9% of 54,121 cells after global route | 262ef59, routed run |
| setup at SS, `func` | met, with OCV | met after global route (WNS 0.0 ps, flow estimate) | 262ef59, routed run |
| hold at FF | met | met after global route (worst +13.6 ps, flow estimate) | 262ef59, routed run |
| mutants caught | 85% general, 70% control | 93.3%, 90% | 4af059e, bench record |
| coverage | 90% lines and branches | 100%, 100% | 4af059e, bench record |
| static IR drop, DRC, LVS, power | met | not run: detailed routing has not finished (49,111 router violations after its first iteration) | 262ef59, detailed route record |

## Status

Closed:
- the specification ("Pheasant-BRU interface"), the plan ("Pheasant-BRU
  implementation plan"), the review table ("Pheasant-BRU design review") with
  a second review's findings R15 to R18, and the integration notes
  ("Pheasant-BRU integration notes")
- reference model, RTL and testbench; twelve bench runs pass, including a
  rename-to-queue scoreboard in every run, and the mutant and coverage bars
  are met
- RTL freeze at 5ca21a6 (see the plan, section RTL freeze)
- floorplan (the L itself, six vertices), banks, pins, rename pin order, power
  grid, scan swap and sixteen chains, placement, clock tree and a global route
  without overflow
- the project's own checks: scan shift through all sixteen chains, the
  four-state reset simulation (review finding R8), utilization of the L, SLVT
  share, pin sides, bank orientation and rename pin order, no 64x256
  reference, the abstract cut to the L, and a clock skew and insertion delay
  report, each seen to fail on a bad input

Open:
- detailed routing, which left 49,111 violations after its first iteration
  (runs/detailed-route.rst), then fill, GDS, the full signoff run and its
  record in `runs/signoff.csv`
- the views from the routed database; they build from the database after
  global route, without the GDS and with estimated parasitics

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
| `make final` | route, fill and GDS |
| `make signoff` | the flow to GDS, the full `signoff run`, the project's own checks of the routed design and the views |
| `make views` | the hand-off views (GDS, LEF abstract of the L, Liberty per corner, netlists, SPEF, SDC, rename pin order) |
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
