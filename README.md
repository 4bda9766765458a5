# Euphrates-PCT

Euphrates-PCT is the path-congestion table of an 800G datacenter NIC. It
keeps ECN, RTT and loss records for the eight paths to each recently seen
destination, updates them from the transport engine's acknowledgments, and
answers the packet scheduler's lookups with a path per flowlet. It is built
in ASAP7 at 900 MHz as one top level, `euphrates_pct`, holding eight copies
of the hardened partition `pct_bank` with 72 SRAM macros. Two revisions are
delivered: the base, and a metal-only respin that adds a tie rule to the
path choice and a sticky ECN status bit in every bank.

![The routed top level (run 16): eight banks in a row between the acknowledgment strip (north) and the lookup and response strip (south)](doc/images/euphrates_pct_routed.png)

The base is **signed off**: one `make signoff` on a clean clone of commit
dbcea33 gave SIGNOFF PASS for `pct_bank` and `euphrates_pct`, and the
project's own checks passed (run 16). The respin is **not signed off**: its
layer comparison with the base finds new V1 landings on M1 at the spare pins
it uses (see below), and its release runs have not been made.

## Targets and results

Figures of the base come from one `make signoff` on a clean clone of commit
dbcea33 (runs/README.rst, run 16), unless a row names another source. The
bank's routed layout is in doc/images/pct_bank_routed.png.

| Target (block implementation specification) | Limit | Base | From |
|---|---|---|---|
| Sustained throughput, uniform hashes, `rsp_ready` high | one acknowledgment and one lookup per cycle (bench: at least 99%) | 100.00% | bench `workload` |
| Lookup latency when its bank is free | at most 16 cycles | 13 cycles, also beside a saturated bank and behind starved responses | bench `idle_latency`, `hol_latency` |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | bank +37.4 ps, top +83.4 ps, both levels flat +32.1 ps | sign-off, `flat-timing` |
| Hold at FF, 8 ps uncertainty | no negative slack | bank +6.2 ps, top +10.8 ps, flat +10.6 ps | sign-off, `flat-timing` |
| Clock skew between a top register and a bank register on one path | 60 ps (spine budget) | 55.5 ps at SS, 40.0 ps at FF | `flat-timing` |
| Respin reserve on the minimum tree at SS | at least 200 ps | the tie rule's gates are in the base and timed; the tree's paths meet the period less 200 ps | sign-off `slack`; doc/plan.rst, "Respin" |
| Partition utilization, as the plan defines it | 54% | 53.6% (bank 108.432 x 127.980 um) | `check-targets` |
| Channels between partitions | at most 10 um | 3.98 to 4.03 um (die 899.748 x 162.810 um) | `check-targets` |
| SLVT share of cells | at most 28% | 6.7% of all cells (bank 6.4%, top 9.2%) | `check-targets` |
| Spare cells | at least 2% of bank cell area, within 20 um of each type | 2.25% of the bank's cell area; every point of its rows within 16.7 um of each type | `check-targets` |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.91%, top 1.51% (VDD) and 1.59% (VSS), together 2.42% and 2.49% | sign-off `ir`, `check-targets` |
| Power | (estimate for the grid: about 50 mW a bank) | 515 mW for the block at TT on the workload (63.5 mW a bank) | sign-off `power` (memory power from Liberty only: estimates) |
| Scan | two chains a bank, top chains linked, `reg_clk` chain | all 19 top chains and both bank chains shift a pattern end to end | `scan-sim-bank`, `scan-sim-top` |
| Four-state reset | no control output unknown after either reset | pass | `reset-x` |
| Coverage | 90% of lines and branches | bank 100% / 100%, top 100% / 100% (4 of 413 points excluded with reasons) | sign-off `coverage` |
| Mutants | the sign-off command's bars | bank 28/30, 20/20; top 29/30, 18/20 (survivors in doc/verification.rst) | sign-off `mutants` |
| Cells (planned size, locked) | 28,000 a bank, 18,000 top | bank 13,987, top 8,804 after synthesis; 120,631 in all levels; 158,065 placed | sign-off `size` |
| Outline (locked goal) | bank 13,880 um2, die 146,500 um2 | bank 13,877 um2, die 146,488 um2 | sign-off `goals` |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks) | run 16 |

### The respin

The respin's two changes (doc/interface.rst, "Metal-only respin") are made
on the base's routed bank by `make respin`: the tie rule's gates are built
into the base behind a switch register, which one spare inverter turns on,
and the sticky ECN status bit 15 takes one spare scan flop, 13 spare gates
and a spare buffer before its pin (doc/plan.rst, "Respin"). No cell moves or
changes master, the router leaves no violation, the new flop joins an
existing clock leaf and scan chain, and every new path meets timing at SS
and FF with the tree keeping its 200 ps reserve. Results so far: rows that
name sign-off come from run 16; the others were run on the working tree's
build of commit 528738b, whose respun bank's DEF is byte for byte run 16's.

| Check | Result | From |
|---|---|---|
| Equivalence with the patched RTL, resynthesized | pass | sign-off `equiv`, run 16 |
| Benches on the patched tree | 16 of 16 runs and the bank bench pass, each replayed against the respin's model | `make sim-respin sim-bank-respin` |
| Scan shift of the respun bank | both chains (1,591 and 1,590 flops) shift end to end | `scan-sim-bank` on the respin |
| Four-state reset | pass | `reset-x` on the respin |
| Spares after the change | 2.20% of the bank's cell area, every point within 15.7 um of a free NAND2 and 16.7 um of each kind | `check-targets --used-spares` |
| Layer comparison, layers through M1 | 38 VIA12 landings differ from the base, at the spare pins used and the nets they join; placement, cells, pins, pin order, outline, ports and the clock tree (but the new flop) are kept | sign-off `frozen`, run 16 (open in signoff/pending) |

In run 16 the respun bank's own sign-off gave SIGNOFF OPEN: 28 checks
passed (setup +36.6 ps, hold +6.1 ps, mutants 30/30 and 20/20), and the
layer comparison is open. The respun top passed 29 checks (setup +83.4 ps,
hold +10.8 ps, each bank's bit 15 timed) and failed its layer comparison,
which could not run because its configuration named the base top's DEF as
both layouts; the configuration now compares a copy made by `make
top-respin`, not yet run again. The respin's benches, scan shift of both
levels, reset run, flat timing (setup +36.2 ps, hold +10.7 ps) and target
checks passed in the same run.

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
- The base, signed off by one `make signoff` on a clean clone (run 16):
  SIGNOFF PASS at both levels, the scan shift of both levels, the four-state
  reset run, flat timing and the target checks. The GDS of both levels
  carries fixed time stamps, so a rebuild gives the same file.
- The respin's RTL and bench patches, its model, its ECO on the base's
  routed bank, its sign-off configurations and its checks, which pass but
  for the layer comparison below.
- The hand-off views of both revisions (`make views`) and the pin order for
  both neighbors (doc/pin_order.csv, held equal to the rebuilt one).
- CI under 20 minutes with every check: 17.6 minutes at commit f3815ae on
  a clean clone with an empty HOME.
- `SCORERS` = 4 in the bank bench and synthesis (run 13).

Open:

- The respin's layer comparison: the spares' pins are on M1, so the
  change adds V1 landings there (VIA12, which the comparison counts on M1),
  and the base gives the spares' outputs no landing to reuse. The fix is in
  the base: a V1 via and an M2 stub on every spare pin, and an ECO that
  routes onto them (signoff/pending). Until then the respin is not signed
  off, and its release runs (`signoff run --release`) have not been made.
- The respun top's layer comparison, fixed in its configuration after run
  16 and not run again.
- Three top-level mutant survivors that no port-level test reaches and two
  bank survivors behind the tie rule's switch, which the base keeps off
  (doc/verification.rst).
- At `SCORERS` = 4 the bank's lookup rate does not halve as the
  specification expects, and the respin's tie rule is not built; layout and
  the top-level bench were not run at 4.
- The top's IR drop read 1.51% (VDD) and 1.59% (VSS) of its 2% in run 16,
  against 0.50% and 0.40% in run 12 with the same power; the cause was not
  traced (runs/README.rst, run 16).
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
From a clean clone with an empty HOME it took 17.6 minutes at commit f3815ae at commit
c854d52. `.ci/run` installs what it needs and calls it. The bank's unit
bench and its synthesis also take another number of scorers, in folders of
their own (`make sim-bank SCORERS=4`, `make synth-bank-scorers SCORERS=4`).

`make signoff` (outside CI, about two and a half hours in run 16) rebuilds both
levels of both revisions to GDS and writes the hand-off views of each, then
runs, for the base and then for the respin, the sign-off command on each
level and the project's own checks: the bench runs, the scan shift
simulations of both levels (`scan-sim-bank`, `scan-sim-top`), the
four-state reset run (`reset-x`), flat timing across the levels
(`flat-timing`) and the targets the command does not measure
(`check-targets`). Every step runs, and the target fails at the end if any
failed; `build/signoff/summary.txt` lists them. `make signoff
SIGNOFF_FLAGS=--record` rewrites runs/signoff.csv.

The respin: `make respin` applies the patches in `eco/` to a copy of the tree
in `build/respin/src`, synthesizes the patched bank, maps the respin's logic
onto the spare cells' masters, runs the ECO on the base's routed bank
(`flow/pct_bank/respin.tcl`), and writes the respun bank's GDS and views and
the top's GDS with the respun banks. `make bank-respin-trial` only maps the
gates to spares. `make sim-respin sim-bank-respin` runs the benches on the
patched tree.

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
| scripts/ | floorplan, scan, flat timing and target checks, the bank abstract's edges, feed points, pin order, GDS time stamps |
| mk/ | make includes for each part of the flow, the respin, the views and the checks |
| doc/ | interface, plan, integration notes, review table, verification, pin order, pictures |
| runs/ | run table, records, sign-off report excerpts and the recorded sign-off figures |
| tools/ | everything that names the team's own tools |
