# Euphrates-PCT

Euphrates-PCT is the path-congestion table of an 800G datacenter NIC. It
keeps ECN, RTT and loss records for the eight paths to each recently seen
destination, updates them from the transport engine's acknowledgments, and
answers the packet scheduler's lookups with a path per flowlet. It is built
in ASAP7 at 900 MHz as one top level, `euphrates_pct`, holding eight copies
of the hardened partition `pct_bank` with 72 SRAM macros.

![The routed top level (run 12): eight banks in a row between the acknowledgment strip (north) and the lookup and response strip (south)](doc/images/euphrates_pct_routed.png)

The design is **not signed off**. Both levels pass a complete run of the sign-off command (SIGNOFF PASS, runs 10 and 12) and the project's own checks pass, but these runs were made step by step in one build folder, not by one `make signoff` from a clean checkout, and the metal-only respin has not been made.

## Targets and results

Figures from the sign-off runs and the project's own checks of commit
5f40917 (runs/README.rst, runs 10 to 12), unless a row names another
source. The bank's routed layout is in doc/images/pct_bank_routed.png.

| Target (block implementation specification) | Limit | Result | From |
|---|---|---|---|
| Sustained throughput, uniform hashes, `rsp_ready` high | one acknowledgment and one lookup per cycle (bench: at least 99%) | 100.00% | bench `workload` |
| Lookup latency when its bank is free | at most 16 cycles | 13 cycles, also beside a saturated bank and behind starved responses | bench `idle_latency`, `hol_latency` |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | bank +30.4 ps, top +87.9 ps, both levels flat +30.4 ps | sign-off, `flat-timing` |
| Hold at FF, 8 ps uncertainty | no negative slack | bank +9.1 ps, top +11.1 ps, flat +9.1 ps | sign-off, `flat-timing` |
| Clock skew between a top register and a bank register on one path | 60 ps (spine budget) | 31 ps at SS, 32 ps at FF | `flat-timing` |
| Respin reserve on the minimum tree at SS | at least 200 ps | held by a bound of the period less 200 ps on the tree's paths, which sign-off meets | sign-off `slack`, run 04 |
| Partition utilization, as the plan defines it | 54% | 54.3% (bank 108.43 x 127.98 um) | `check-targets` |
| Channels between partitions | at most 10 um | 3.98 to 4.03 um (die 899.75 x 162.81 um) | `check-targets` |
| SLVT share of cells | at most 28% | 7.6% of all cells (bank 7.1%, top 11.7%) | `check-targets` |
| Spare cells | at least 2% of bank cell area, within 20 um of each type | 2.42% of the bank's cell area; every point of its rows within 16.8 um of each type | `check-targets` |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.91%, top 0.50% (VDD) and 0.40% (VSS), together 1.41% and 1.30% | sign-off `ir`, `check-targets` |
| Power | (estimate for the grid: about 50 mW a bank) | 516 mW for the block at TT on the workload (63.6 mW a bank) | sign-off `power` (memory power from Liberty only: estimates) |
| Scan | two chains a bank, top chains linked, `reg_clk` chain | all 19 top chains and both bank chains shift a pattern end to end | `scan-sim-bank`, `scan-sim-top` |
| Four-state reset | no control output unknown after either reset | pass | `reset-x` |
| Coverage | 90% of lines and branches | bank 100% / 100%, top 100% / 100% (4 of 413 points excluded with reasons) | sign-off `coverage`, in CI |
| Cells | about 24,000 a bank, 15,000 top | bank 14,025, top 8,804 after synthesis (`SCORERS` = 8) | sign-off `size` |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF PASS | runs 10 and 12 |

## Status

Closed:

- The interface specification (doc/interface.rst) and the plan with its
  floorplan, clocking and derivations (doc/plan.rst).
- The review table (doc/design_review.rst): three plan reviews, the review of
  the dispatch change and the protocol models' findings, each with a test or
  run.
- Two Murphi models of the top-bank messages and the bank pipeline, clean
  (formal/README.rst); `make model` runs them outside CI.
- The RTL of both levels at full size, frozen at commit a815d70 with the die
  outline derived in doc/plan.rst ("RTL freeze and die outline"). Lookups to
  free banks no longer wait behind lookups for a busy bank at the ingress.
- The Python reference model, the self-checking top-level bench (thirteen
  runs) and the bank's unit bench, with every response replayed through the
  model, and coverage of both levels in CI.
- Both levels from synthesis to GDS through committed scripts: scan,
  floorplan, power grid, placement, clock trees, routing, a timing ECO on the
  routed database, fill and the GDS, the bank's merged into the top's. The
  routed layouts are in doc/images/.
- A complete sign-off run at each level, read and recorded
  (runs/README.rst, runs 10 and 12; runs/signoff.csv), and the project's own
  checks: scan shift simulation of both levels, the four-state reset run,
  flat timing across the levels and the target checks, each seen to fail on
  a bad input (doc/verification.rst). `make signoff` runs all of it.

Open:

- One `make signoff` from a clean checkout, which is what signs the design
  off; until then the level runs of runs 10 and 12 stand for it.
- The respin (the tie rule and the sticky ECN status bit as a metal-only
  change on spare cells) and its sign-off and layer comparison.
- The items under "Open items" in doc/design_review.rst: whether the tie
  rule fits in the spare cells, and a committed run at `SCORERS` = 4.
- Mutant survivors that no port-level test reaches, five at the top, listed
  with reasons in doc/verification.rst.
- The locked planned sizes (`cells`) are twice the specification's
  estimates; both are listed in signoff/pending.
- DRC and IR drop rest on the sign-off command's windows (it checks a drawn
  share of the die's windows each run) and on memory models that are
  abstracts with typical-only timing and no power of their own beyond
  Liberty, so paths through the memories, power and IR drop are estimates.

## Build and test

`make test` is the test command. It runs the reference model's unit tests,
every bench run with its trace replayed through the Python model, the bank's
unit bench, the sign-off command's function checks (lock, design, bench,
coverage, mutants) at both levels, and the steps of `make ci`: the bank flow
through global placement, the equivalence check of its placed netlist
against the RTL, the floorplan and scan checks of both levels and the early
sign-off of both levels. It keeps to six threads and runs two steps at a
time: the top's function checks, the longest step, start first with four
threads, and every other step has two (`TEST_TOP_JOBS`, `TEST_THREADS`).
From a clean clone it takes 16 to 18 minutes on a shared machine. `.ci/run`
installs what it needs and calls it. The bank's unit bench and its synthesis
also take another number of scorers, in folders of their own
(`make sim-bank SCORERS=4`, `make synth-bank-scorers SCORERS=4`).

`make signoff` (outside CI, about two hours) rebuilds both levels to GDS, runs
the sign-off command on each and then the project's own checks: the bench
runs, the scan shift simulations of both levels (`scan-sim-bank`,
`scan-sim-top`), the four-state reset run (`reset-x`), flat timing across the
levels (`flat-timing`) and the targets the command does not measure
(`check-targets`). `make signoff SIGNOFF_FLAGS=--record` rewrites
runs/signoff.csv. Single steps: `make bank-final bank-views top-final`,
`make bank-routed-image top-routed-image`, `make sim`, `make sim-bank`,
`make model` (needs the `rumur` package).

Needed tools: the sign-off command `signoff` (its verdict SIGNOFF PASS is the
only sign-off), OpenROAD, KLayout, Verilator, Python 3 with pytest, and the
team's synthesis, layout, simulation and equivalence tools, whose versions
and roles are given in tools/README.rst. The build folder `build/` may be a
link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | RTL: `top/`, `bank/`, `common/` wrappers, own `macros/` models |
| tb/, tests/ | top-level bench, bank unit bench, scan shift and reset benches, model tests, test inputs (`tests/cases/`) |
| model/ | Python reference model and trace replay |
| formal/ | Murphi protocol models |
| constraints/ | SDC of both levels |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO and final scripts of both levels |
| designs/, signoff/ | design descriptions and sign-off configurations (`*.limits.toml` are locked), open items in `signoff/pending` |
| scripts/ | floorplan, scan, flat timing and target checks, the bank abstract's edges, feed points |
| mk/ | make includes for each part of the flow and the checks |
| doc/ | interface, plan, review table, verification, pictures |
| runs/ | run table, records and the recorded sign-off figures |
| tools/ | everything that names the team's own tools |
