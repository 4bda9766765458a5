# Euphrates-PCT

Euphrates-PCT is the path-congestion table of an 800G datacenter NIC. It
keeps ECN, RTT and loss records for the eight paths to each recently seen
destination, updates them from the transport engine's acknowledgments, and
answers the packet scheduler's lookups with a path per flowlet. It is built
in ASAP7 at 900 MHz as one top level, `euphrates_pct`, holding eight copies
of the hardened partition `pct_bank` with 72 SRAM macros. Two revisions are
delivered: the base, and a metal-only respin that adds a tie rule to the
path choice and a sticky ECN status bit in every bank.

![The routed top level (runs 16 and 17 give the same layout): eight banks in a row between the acknowledgment strip (north) and the lookup and response strip (south)](doc/images/euphrates_pct_routed.png)

## Release 1.0

Release 1.0 is commit 3c29632; the commits after it change documents only.
One `make signoff` on a clean clone of it (run 17) rebuilt both levels of
both revisions to GDS, with the respin's ECO and the hand-off views, and ran
the sign-off command and every project check on both revisions.

- The base is **signed off**: SIGNOFF PASS for `pct_bank` and
  `euphrates_pct`, and every project check passing. The release runs
  (`signoff run --release`) on the same clone then gave SIGNOFF PASS for
  both, with 29 and 31 checks passed, the recorded figures among them.
- The respin is **not signed off**. Every check of both its levels passes
  but the frozen table's, which the sign-off command cannot serve here (two
  `tool:` rows in signoff/pending), and the top's `levels`, which follows
  the bank's verdict. Both levels end in SIGNOFF OPEN, and
  their release runs, which allow nothing open, were not made. The
  project's own layer-by-layer comparison of the GDS files stands in: the
  respun bank and the top with the respun banks are the same as the base on
  M1 and on every layer below it (`make respin-layers`).

## Targets and results

Every figure comes from run 17 on a clean clone of commit 3c29632
(runs/README.rst, runs/run17_signoff.txt), unless a row names another
source. The bank's routed layout is in doc/images/pct_bank_routed.png.

| Target (block implementation specification) | Limit | Base | Respin | From |
|---|---|---|---|---|
| Sustained throughput, uniform hashes, `rsp_ready` high | one acknowledgment and one lookup per cycle (bench: at least 99%) | 100.00% | 100.00% | bench `workload` |
| Lookup latency when its bank is free | at most 16 cycles | 13 cycles, also beside a saturated bank and behind starved responses | 13 cycles | bench `idle_latency`, `hol_latency` |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | bank +37.4 ps, top +83.4 ps, both levels flat +32.1 ps | bank +36.6 ps, top +83.4 ps, flat +36.2 ps | sign-off, `flat-timing` |
| Hold at FF, 8 ps uncertainty | no negative slack | bank +6.2 ps, top +10.8 ps, flat +10.6 ps | bank +6.1 ps, top +10.8 ps, flat +10.7 ps | sign-off, `flat-timing` |
| Clock skew between a top register and a bank register on one path | 60 ps (spine budget) | 55.5 ps at SS, 40.0 ps at FF | 55.4 ps at SS | `flat-timing` |
| Respin reserve on the minimum tree at SS | at least 200 ps | the tie rule's gates are in the base and timed; the tree's paths meet the period less 200 ps (+64.6 ps, run 14) | the same gates, turned on | sign-off `slack`; doc/plan.rst, "Respin" |
| Layers through M1 | the respin matches the base | | every layer below V1 the same at both levels; V1 to M6 changed in the bank | `respin-layers` (the frozen table's M1 item is a tool row) |
| Partition utilization, as the plan defines it | 54% | 53.6% (bank 108.432 x 127.980 um) | 53.6% | `check-targets` |
| Channels between partitions | at most 10 um | 3.98 to 4.03 um (die 899.748 x 162.810 um) | the same | `check-targets` |
| SLVT share of cells | at most 28% | 6.7% of all cells (bank 6.4%, top 9.2%) | 6.7% | `check-targets` |
| Spare cells | at least 2% of bank cell area, within 20 um of each type | 2.25% of the bank's cell area; every point of its rows within 16.7 um of each type | 2.19% of free spares, within 16.7 um | `check-targets` |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.91%, top 1.51% (VDD) and 1.59% (VSS), together 2.42% and 2.49% | the same | sign-off `ir`, `check-targets` |
| Power | (estimate for the grid: about 50 mW a bank) | 515 mW for the block at TT on the workload (63.5 mW a bank) | 515 mW | sign-off `power` (memory power from Liberty only: estimates) |
| Scan | two chains a bank, top chains linked, `reg_clk` chain | all 19 top chains and both bank chains shift a pattern end to end | the same, with the new flop in bank chain 0 (1,591 flops) | `scan-sim-bank`, `scan-sim-top` |
| Four-state reset | no control output unknown after either reset | pass | pass | `reset-x` |
| Coverage | 90% of lines and branches | bank 100% / 100%, top 100% / 100% (4 of 413 points excluded with reasons) | bank 100% / 100%, top 100% / 100% | sign-off `coverage` |
| Mutants | the sign-off command's bars | bank 28/30, 20/20; top 29/30, 18/20 (survivors in doc/verification.rst) | bank 30/30, 20/20; top 28/30, 18/20 | sign-off `mutants` |
| Cells (planned size, locked) | 28,000 a bank, 18,000 top | bank 13,987, top 8,804 after synthesis; 120,631 in all levels; 158,065 placed | the patched bank synthesizes to 13,962 | sign-off `size` |
| Outline (locked goal) | bank 13,880 um2, die 146,500 um2 | bank 13,877 um2, die 146,488 um2 | the same | sign-off `goals` |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks) | bank SIGNOFF OPEN (28 passed), top SIGNOFF OPEN (29 passed) | run 17 |

### The respin

The respin's two changes (doc/interface.rst, "Metal-only respin") are made
on the base's routed bank by `make respin`: the tie rule's gates are built
into the base behind a switch register, which one spare inverter turns on,
and the sticky ECN status bit 15 takes one spare scan flop, 13 spare gates
and a spare buffer before its pin (doc/plan.rst, "Respin"). No cell moves or
changes master, the router leaves no violation, the new flop joins an
existing clock leaf and scan chain, and every new path meets timing at SS
and FF with the tree keeping its 200 ps reserve. The respun netlist is
proved equal to the patched RTL, resynthesized, and the benches of the
patched tree pass with the respin's own tests of both changes.

The layer comparison, as `make respin-layers` prints it for the bank (run
17; the top with the respun banks reads the same below V1):

| Layers | Merged shapes, base / respin | Differing polygons |
|---|---|---|
| wells to V0 (1/0 to 18/0) | the same counts | 0 |
| M1 (19/0) | 162,644 / 162,644 | 0 |
| V1 (21/0) | 644,487 / 644,507 | 244 |
| M2 (20/0) | 86,733 / 86,879 | 257 |
| V2 to M6 (25/0 to 60/0) | more shapes on each | 427, 298, 223, 148, 81, 71, 61 and 30 (V2, M3, V3, M4, V4, M5, V5, M6) |
| cell outlines and text (88/0 to 235/0) | the same counts | 0 |

The sign-off command's frozen table of the respun bank, as run 17 reports
its items (report.json; the clock tree's one change is the new flop, which
`frozen.except` allows with its reason):

```text
OPEN  frozen       8 of 9 items passed
      placement    0 changes
      base_layers  0 changes
      pins         0 changes
      pin_order    0 changes
      outline      0 changes
      ports        0 changes
      clock_tree   0 changes
      layer/M1     38 changes: _03066_ (VIA12 new at 60.561 87.705), _03155_ (VIA12 new at 38.583 37.341),
                   _03176_ (VIA12 new at 60.399 62.487), _15905_ (VIA12 new at 67.905 73.665),
                   chosen_ecn[0] (VIA12 new at 76.923 69.777) and 33 more [open: tool: ...]
      listed       0 frozen.except names that match no change
figures: cells_added 0, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 49
```

The two cells counted as removed can only be the base's two tie cells whose
nets the change takes over: they are the only cells left with no connection,
and both keep their place in the layout and in the netlist. The M1 item
counts the V1 vias that the change lands on M1 pins as M1 changes (38
nets), though their M1 enclosures lie within the base's M1. The top's
table ends in an error, since the respin keeps the base top's layout byte
for byte and the command refuses to compare a layout with itself
(doc/plan.rst, "Layers through M1").

## Status

Closed:

- The interface specification of both revisions (doc/interface.rst), the
  plan with its floorplan, clocking, sizes and the respin (doc/plan.rst),
  and the integration notes for the chip team (doc/integration.rst).
- The review table (doc/design_review.rst): three plan reviews, the review
  of the dispatch change, the protocol models' findings, the changes after
  the freeze and the review of the respin's plan, each with a test or run.
- The RTL of both levels at full size, frozen at a815d70 with the die
  outline; since then the bank changed once, for the respin's provisions,
  with its function unchanged. Both outlines are fixed in the floorplan
  scripts, and the corrected planned sizes are locked.
- The base, signed off by one `make signoff` on a clean clone (run 17):
  SIGNOFF PASS at both levels, the scan shift of both levels, the four-state
  reset run, flat timing and the target checks, and the release runs of
  both levels. The GDS of both levels carries fixed time stamps, so a
  rebuild gives the same file.
- The respin's RTL and bench patches, its model, its ECO on the base's
  routed bank, its sign-off configurations and its checks, all passing but
  the frozen table's items below, and its layer comparison, which is clean.
- The hand-off views of both revisions (`make views`) and the pin order for
  both neighbors (doc/pin_order.csv, held equal to the rebuilt one).
- CI under 20 minutes with every check: 17.0 minutes at commit 09f5e1a on a
  clean clone with an empty HOME, beside a sign-off run.
- `SCORERS` = 4 in the bank bench and synthesis (run 13).

Open:

- The respin is not signed off. Two items of its frozen tables are faults
  of the sign-off command (signoff/pending): the bank's M1 item counts the
  change's V1 vias on M1 pins as M1 changes, and the top's table cannot
  compare a layout that the respin leaves as it is. The project's layer
  comparison stands in for both. Both levels therefore end in SIGNOFF OPEN
  and have no release run.
- Three top-level mutant survivors that no port-level test reaches and two
  bank survivors behind the tie rule's switch, which the base keeps off
  (doc/verification.rst).
- At `SCORERS` = 4 the bank's lookup rate does not halve as the
  specification expects, and the respin's tie rule is not built; layout and
  the top-level bench were not run at 4.
- The top's IR drop reads 1.51% (VDD) and 1.59% (VSS) of its 2%, against
  0.50% and 0.40% in run 12 with the same power. Run 12's figure came from
  the run whose `levels` check found no bank run on the merged GDS, and the
  banks' own power reaches the top through that run, which may explain it;
  this was not traced further (runs/README.rst, run 16).
- Paths through the memories, power and IR drop rest on memory views with
  typical-only timing and no power of their own beyond Liberty, so they are
  estimates.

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
From a clean clone with an empty HOME it took 17.0 minutes at commit
09f5e1a. `.ci/run` installs what it needs and calls it. The bank's unit
bench and its synthesis also take another number of scorers, in folders of
their own (`make sim-bank SCORERS=4`, `make synth-bank-scorers SCORERS=4`).

`make signoff` (outside CI, 2 h 13 min in run 17) rebuilds both
levels of both revisions to GDS and writes the hand-off views of each, then
runs, for the base and then for the respin, the sign-off command on each
level and the project's own checks: the bench runs, the scan shift
simulations of both levels (`scan-sim-bank`, `scan-sim-top`), the
four-state reset run (`reset-x`), flat timing across the levels
(`flat-timing`) and the targets the command does not measure
(`check-targets`), and last the respin's layer comparison of both levels
(`make respin-layers`). Every step runs, and the target fails at the end if any
failed; `build/signoff/summary.txt` lists them. `make signoff
SIGNOFF_FLAGS=--record` rewrites runs/signoff.csv.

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
