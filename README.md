# Euphrates-PCT

Euphrates-PCT is the path-congestion table of an 800G datacenter NIC. It
keeps ECN, RTT and loss records for the eight paths to each recently seen
destination, updates them from the transport engine's acknowledgments, and
answers the packet scheduler's lookups with a path per flowlet. It is built
in ASAP7 at 900 MHz as one top level, `euphrates_pct`, holding eight copies
of the hardened partition `pct_bank` with 72 SRAM macros. Two revisions are
delivered: the base, and a metal-only respin that adds a tie rule to the
path choice and a sticky ECN status bit in every bank.

![The routed top level of run 21: eight banks in a row between the acknowledgment strip (north) and the lookup and response strip (south)](doc/images/euphrates_pct_routed.png)

## Release 1.1

Release 1.1 recovers power. Each bank gates the clock of its nine memories
and of every register group that loads once a slot or less, through 44
integrated clock gates with `scan_en` as their test enable, and both levels
stitch their scan chains again by clock leaf once the tree is built
(doc/plan.rst, "Clock gating"; the review in doc/design_review.rst, 8.1 to
8.8). Every target of the specification stands as before, with the locked
power goals added.

Release 1.1's base is **signed off**. One `make signoff` on a clean clone
of commit e00a17b (run 21, runs/README.rst) rebuilt both levels of both
revisions and ran every check:

- `pct_bank`: SIGNOFF PASS (28 checks). It draws 45.5 mW against its
  52.0 mW goal.
- `euphrates_pct`: SIGNOFF PASS (30 checks). The block draws 370.4 mW
  against its 425.0 mW goal.
- Every project check of the base passes: the 13 bench runs, both scan
  shifts, `reset-x`, `flat-timing` and `check-targets`. The clock skew
  between a top register and a bank register on one path, 66.4 ps in run
  20, is now 53.9 ps at SS against the spine budget's 60 ps (doc/plan.rst,
  "Clock", gives both causes and their fixes).
- The release runs of both levels on the same clone and build: SIGNOFF
  PASS for `pct_bank` (29 checks) and for `euphrates_pct` (31 checks), the
  recorded figures among them.
- The respin: `pct_bank_respin` and `euphrates_pct_respin` end SIGNOFF
  OPEN (28 and 29 passed), open only on the frozen table's two tool rows
  (signoff/pending) and, at the top, on `levels`, which follows the bank's
  verdict. Every check of the respin's own passes, and its layer comparison
  is clean: both levels match the base on M1 and every layer below it. The
  respin is therefore not signed off, and has no release run.

Release 1.0 is commit 3c29632 and stays buildable from it (its note and
figures are in runs/README.rst, runs 17 and 18). The commits after e00a17b
move one layout command into tools/ (the top's layout rebuilt from them
equals run 21's byte for byte) and change documents, the recorded figures
and signoff/pending.

## Targets and results

Every figure comes from run 21, `make signoff` on a clean clone of commit
e00a17b (runs/README.rst, runs/run21_signoff.txt), unless a row names
another source. Release 1.0's figures are from run 17 (commit 3c29632).

| Target (block implementation specification) | Limit | Release 1.1 base | Release 1.1 respin | Release 1.0 base | From |
|---|---|---|---|---|---|
| Power at TT on the sustained workload (locked goal) | bank 52.0 mW, block 425.0 mW | bank 45.5 mW, block 370.4 mW | bank 45.5 mW, block 370.4 mW | bank 63.5 mW, block 515.3 mW | sign-off `power` (memory power from Liberty and stated figures: estimates) |
| Sustained throughput, uniform hashes, `rsp_ready` high | one acknowledgment and one lookup per cycle | 100.00% | 100.00% | 100.00% | bench `workload` |
| Lookup latency when its bank is free | at most 16 cycles | 13 cycles | 13 cycles | 13 cycles | bench `idle_latency`, `hol_latency` |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | bank +36.1 ps, top +106.5 ps, flat +36.1 ps | bank +36.1 ps, top +106.5 ps, flat +36.1 ps | bank +37.4, top +83.4, flat +32.1 ps | sign-off `slack`, `flat-timing` |
| Hold at FF, 8 ps uncertainty, clock-gating checks included | no negative slack | bank +9.8 ps, top +7.3 ps, flat +4.7 ps | bank +9.8 ps, top +7.3 ps, flat +5.1 ps | bank +6.2, top +10.8, flat +10.6 ps | sign-off `slack`, `flat-timing` |
| Clock skew between a top register and a bank register on one path | 60 ps (spine budget) | 53.9 ps at SS, 35.9 ps at FF (66.4 ps at SS in run 20) | 53.9 ps at SS, 35.9 ps at FF | 55.5 ps at SS | `flat-timing` |
| Respin reserve on the minimum tree at SS | at least 200 ps | the tie rule's gates are in the base and timed | the rule live: the bank's setup passes at SS (+36.1 ps) | +64.6 ps over the period less 200 ps (run 14) | sign-off `slack` |
| Layers through M1 | the respin matches the base | | every layer below V1 the same at both levels; V1 (170 polygons) to M6 changed in the bank | every layer below V1 the same | `respin-layers` |
| Partition utilization, as the plan defines it | 54% | 53.6% (bank 108.432 x 127.980 um) | the same | 53.6% | `check-targets` |
| Channels between partitions | at most 10 um | 3.98 to 4.03 um | the same | the same | `check-targets` |
| SLVT share of cells | at most 28% | 8.8% (bank 8.0%, top 16.6%) | 8.8% | 6.7% | `check-targets` |
| Spare cells | at least 2% of bank cell area, within 20 um of each type | 2.25%, every point within 16.5 um of each type | 2.19% of free spares, within 17.5 um | 2.25%, 16.7 um | `check-targets` |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.62%, top 1.08% (VDD) and 1.14% (VSS), together 1.71% and 1.76% | the same | together 2.42% and 2.49% | sign-off `ir`, `check-targets` |
| Hold buffers | no limit (recorded for release 1.1) | bank 1,787 (145.8 um2), top's own 1,537 (122.8 um2); 1,136 in run 20 | | bank 1,470, top's own 4,447 | final netlists, runs 18 and 21 |
| Scan | two chains a bank, top chains linked, `reg_clk` chain | all 19 top chains and both bank chains shift end to end | the same, with the new flop in bank chain 0 (1,591 flops) | the same | `scan-sim-bank`, `scan-sim-top` |
| Four-state reset | no control output unknown after either reset | pass | pass | pass | `reset-x` |
| Coverage | 90% of lines and branches | bank 100% / 100%, top 100% / 100% | pass | 100% / 100% | sign-off `coverage` |
| Mutants | the sign-off command's bars | bank 28/30, 20/20; top 28/30, 18/20 (doc/verification.rst) | bank 30/30, 20/20; top 28/30, 18/20 | bank 28/30, 20/20; top 29/30, 18/20 | sign-off `mutants` |
| Cells (planned size, locked) | 28,000 a bank, 18,000 top | bank 13,549, top 8,804 after synthesis | the patched bank synthesizes to 13,747 | bank 13,987, top 8,804 | sign-off `size` |
| Outline (locked goal) | bank 13,880 um2, die 146,500 um2 | bank 13,877 um2, die 146,488 um2 | the same | the same | sign-off `goals` |
| Sign-off | SIGNOFF PASS at every level | bank PASS (28), top PASS (30); release runs PASS (29, 31) | bank SIGNOFF OPEN (28 passed, tool row); top SIGNOFF OPEN (29 passed; `frozen` tool row, `levels`) | bank and top PASS, both release runs PASS | runs 17 and 21 |

### Power by part

`scripts/power_parts.py` splits each sign-off power run's
`power/instances.tsv` into these parts. Memory power rests on the stated
figures and the memories' Liberty models, so it is an estimate.

| Part (mW) | Bank 1.0 (run 18) | Bank 1.1 (runs 20, 21) | Top's own 1.0 (run 18) | Top's own 1.1 (run 21) |
|---|---|---|---|---|
| memories, stated power | 34.00 | 34.00 | | |
| memories, Liberty internal power (their clock pins) | 21.90 | 7.63 | | |
| memories, Liberty leakage | 1.16 | 1.16 | | |
| scan flops | 3.88 | 1.15 | 2.06 | 1.96 |
| clock tree buffers | 1.52 | 0.74 | 1.57 | 1.54 |
| clock gates | 0 | 0.03 | 0.03 | 0.03 |
| hold buffers | 0.16 | 0.15 | 0.55 | 0.23 |
| the rest | 0.89 | 0.62 | 2.94 | 2.78 |
| sum | 63.51 | 45.48 | 7.15 | 6.53 |
| block with eight banks | | | 515.27 | 370.36 |

Hold buffers: the bank's went from 1,470 (122.4 um2) to 1,787
(145.8 um2), the top's own from 4,447 (356.4 um2) to 1,136 (92.8 um2) in
run 20 and 1,537 (122.8 um2) in run 21, whose tree was balanced anew.

### The respin

`make respin` makes the respin's two changes (doc/interface.rst, "Metal-only
respin") on the gated base's routed bank as in release 1.0: one spare
inverter turns on the tie rule's gates, and the sticky ECN bit takes a
spare scan flop, spare gates and a spare buffer. The flop now joins a leaf
of the free clock (doc/design_review.rst, 8.1). The eco/ patches are
rebased onto the gated RTL. The two cells that the frozen table counts as
removed are the tie cells `u_min_tree.u_tie_rule.u_tie` and
`u_status.u_reserved.u_tie`, whose nets the change hands to the spares;
both keep their place and master with no connection (runs/README.rst, run
18).

## Status

Closed:

- The interface specification of both revisions (doc/interface.rst), the
  plan with its floorplan, clocking (now with the clock gating), sizes and
  the respin (doc/plan.rst), and the integration notes (doc/integration.rst).
- The review table (doc/design_review.rst), now with the review of the
  clock gating before its RTL (8.1 to 8.8), each finding with its test or
  run.
- The gated RTL: the memories' and register groups' clocks, with the
  function unchanged. The locked benches, equivalence of the layout
  netlists, gate-level runs and the bank's new directed phases pass; the
  bank's unit bench counts every gate's clock edges and checks their phase.
- Release 1.1's base, signed off at both levels: SIGNOFF PASS for
  `pct_bank` and `euphrates_pct` within one `make signoff` (run 21), with
  every project check passing, and both release runs SIGNOFF PASS.
- The boundary skew: 66.4 ps at SS in run 20, 53.9 ps in run 21 against
  60 ps. The lookup bus's gate no longer feeds both strips, and the top's
  tree is balanced on estimates from the extraction rules (doc/plan.rst,
  "Clock"; doc/design_review.rst, 8.4).
- Power: 45.5 mW a bank and 370.4 mW for the block against the goals of
  52.0 and 425.0 mW, measured by part for both releases (runs 18, 20 and
  21).
- Hold buffers: the top's chains, stitched again by clock leaf after its
  tree, took its hold buffers from 4,447 to 1,136 (run 20); with the
  re-balanced tree of run 21 they are 1,537.
- The top's IR drop of run 12 (0.50% and 0.40%) was left without the banks'
  power; 1.51% and 1.59% were right for release 1.0 (run 18).
- The respun bank's `cells_removed 2` are the tie cells
  `u_min_tree.u_tie_rule.u_tie` and `u_status.u_reserved.u_tie`, left in
  place with no connection (run 18).
- The respin top's survivor with a tag memory's address bit 5 stuck at 0
  (bank 7, way 0) is caught by the bank's unit bench (doc/verification.rst).
- CI: 11 minutes at commit 41eb8a1 on a clean clone with HOME set to a missing folder (exit 0), beside the top's release run.

Open:

- The respin is not signed off. Both levels end SIGNOFF OPEN on the frozen
  tables' two items, which stay faults of the sign-off command
  (signoff/pending; tried again with version 1.6d in run 21, unchanged):
  the bank's M1 item counts the change's V1 vias on M1 pins as M1 changes
  (41 nets), and the top's table cannot compare a layout that the respin
  leaves as it is. The layer comparison stands in and is clean at both
  levels; every other check of both respin levels passes.
- The boundary skew keeps 6 ps of its 60 ps budget at SS (53.9 ps). On the
  flow's own extraction the same layout read 39.8 ps; the sign-off
  extraction reads the top's boundary registers later.
- The pin order of release 1.1 differs from release 1.0's for 203 pins,
  which keep their edges and layers: the neighbors must take the new
  doc/pin_order.csv. Run 21 reproduced it. Placing the pins from the
  committed order, so that they stay fixed between releases, is not done.
- The bank's hold buffers rose from 1,470 to 1,787 with the gated
  subtrees, most of them from the routing step's repair; they draw
  0.15 mW.
- Bank survivors behind the tie rule's switch (two) and top survivors that
  no port-level test reaches (doc/verification.rst). The top's survivor
  with a bank gate's clock inverted, drawn again in run 21, is caught by
  the bank bench's phase check, which the top's draw does not run.
- The bank's release run counts only the locked benches, and its draw of
  control mutants in run 21 met the bar exactly (14 of 20). The six
  survivors, all in the bank's issue logic, are caught by the bank's unit
  bench, which a release run does not count (doc/verification.rst).
- At `SCORERS` = 4 the bank's lookup rate does not halve as the
  specification expects, and the respin's tie rule is not built; layout and
  the top-level bench were not run at 4.
- Paths through the memories, power and IR drop rest on memory views with
  typical-only timing and no power of their own beyond Liberty and the
  stated figures, so they are estimates.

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
From a clean clone with HOME set to a missing folder it took 11 minutes at commit 41eb8a1, beside a sign-off run on the same machine. `.ci/run` installs what it needs and calls it. The bank's unit
bench and its synthesis also take another number of scorers, in folders of
their own (`make sim-bank SCORERS=4`, `make synth-bank-scorers SCORERS=4`).

`make signoff` (outside CI) rebuilds both
levels of both revisions to GDS and writes the hand-off views of each, then
runs, for the base and then for the respin, the sign-off command on each
level and the project's own checks: the bench runs, the scan shift
simulations of both levels (`scan-sim-bank`, `scan-sim-top`), the
four-state reset run (`reset-x`), flat timing across the levels
(`flat-timing`) and the targets the command does not measure
(`check-targets`), and last the respin's layer comparison of both levels
(`make respin-layers`). Every step runs, and the target fails at the end if any
failed; `build/signoff/summary.txt` lists them. `make signoff
SIGNOFF_FLAGS=--record` rewrites runs/signoff.csv. Its time follows the
thread settings: run 21 took 1 h 30 min on 15 cores with `THREADS=8
PLACE_THREADS=8 SIGNOFF_JOBS=8` (run 20 took 2 h 34 min so, beside a CI run), and a plain
`make signoff` of release 1.0, with the defaults `THREADS=4
PLACE_THREADS=8 SIGNOFF_JOBS=6`, took 3 h 21 min. The layouts depend on
`PLACE_THREADS`, which the runs of record keep at 8.

The respin: `make respin` applies the patches in `eco/` to a copy of the tree
in `build/respin/src`, synthesizes the patched bank, maps the respin's logic
onto the spare cells' masters, runs the ECO on the base's routed bank
(`flow/pct_bank/respin.tcl`), and writes the respun bank's GDS and views and
the top's GDS with the respun banks. `make bank-respin-trial` only maps the
gates to spares. `make sim-respin sim-bank-respin` runs the benches on the
patched tree, and `make respin-layers` compares each level's base and respin
GDS layer by layer. The release runs of the base are `signoff run
signoff/pct_bank.toml --release` and `signoff run signoff/euphrates_pct.toml
--release`, after `make signoff`.

Hand-off views: `make views` writes the base's set to `build/views/base/`:
the top's GDS with the banks merged, LEF abstracts of the top and the bank,
Liberty models of both at SS, TT and FF, both final netlists, SPEF of each
corner and the SDC of each mode, and the pin order. The respin's set is
`make views VIEWS_REVISION=respin VIEWS_BANK_LAYOUT=build/pct_bank_respin
VIEWS_TOP_GDS=build/euphrates_pct_respin/6_final.gds`. The pin order for
both neighbors is committed as doc/pin_order.csv, which the top's sign-off
holds equal to the rebuilt one; doc/integration.rst has the integration
notes.

Single steps: `make bank-final bank-views top-final`, `make
bank-routed-image top-routed-image`, `make sim`, `make sim-bank`, `make
model` (needs the `rumur` package).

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
| model/ | Python reference model (both revisions) and trace replay |
| formal/ | Murphi protocol models |
| constraints/ | SDC of both levels |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO, respin and final scripts of both levels |
| eco/ | the respin's RTL and bench patches and its logic on the base's nets |
| designs/, signoff/ | design descriptions and sign-off configurations of both revisions (`*.limits.toml` are locked), open items in `signoff/pending` |
| scripts/ | floorplan, scan, flat timing and target checks, the respin's layer comparison, the bank abstract's edges, feed points, pin order, GDS time stamps |
| mk/ | make includes for each part of the flow, the respin, the views and the checks |
| doc/ | interface, plan, integration notes, review table, verification, pin order, pictures |
| runs/ | run table, records, sign-off report excerpts and the recorded sign-off figures |
| tools/ | everything that names the team's own tools |
