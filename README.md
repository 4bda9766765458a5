# Euphrates-PCT

Euphrates-PCT is the path-congestion table of an 800G datacenter NIC. It
keeps ECN, RTT and loss records for the eight paths to each recently seen
destination, updates them from the transport engine's acknowledgments, and
answers the packet scheduler's lookups with a path per flowlet. It is built
in ASAP7 as one top level, `euphrates_pct`, holding eight copies of the
hardened partition `pct_bank` with 72 SRAM macros. Two revisions are
delivered: the base, and a metal-only respin that adds a tie rule to the
path choice and a sticky ECN status bit in every bank. Release 1.3 adds a
derivative for the NIC's larger variant, `euphrates_pct_s256`, whose eight
banks (`pct_bank_s256`) hold 256 sets each in place of 64. Release 1.4 adds
the loss reroute to both products as a functional ECO on their released
layouts: a flow whose path has just reported a loss is moved to the best
path at its next lookup.

![The routed top level of release 1.2 (run 27): eight banks in a row between the acknowledgment strip (north) and the lookup and response strip (south)](doc/images/euphrates_pct_routed.png)

## Releases

| Release | Commit | Core clock | Grade it serves | Product |
|---|---|---|---|---|
| 1.4 | 09608e2 | 1.000 ns (1.0 GHz) | the NIC's faster grade | the loss reroute of both products: `euphrates_pct_reroute` and `euphrates_pct_s256_reroute` |
| 1.3 | 9f5253b | 1.000 ns (1.0 GHz) | the NIC's faster grade | the NIC's larger variant: `euphrates_pct_s256`, 256 sets a bank |
| 1.2 | 46d7c4e | 1.000 ns (1.0 GHz) | the NIC's faster grade | the NIC: `euphrates_pct`, 64 sets a bank, base and respin |
| 1.1 | e00a17b | 1.111 ns (900 MHz) | the specification's grade, with the clock gating | the NIC, base and respin |
| 1.0 | 3c29632 | 1.111 ns (900 MHz) | the specification's grade | the NIC, base and respin |

Releases 1.0 and 1.1 stay buildable from their commits (runs/README.rst,
runs 17, 18 and 21). Release 1.2's levels are built by the same tree as
release 1.3 and come out byte for byte as released (run 32).

## Release 1.4

Release 1.4 is the loss reroute (doc/interface.rst, "Loss reroute"): a
lookup that matches a live flowlet entry is new when the newest
acknowledgment of the entry's path reported a loss, so the flow takes the
best path at once instead of after its next pause. Nothing else changes at
the ports. It is made as a functional ECO on the routed banks of releases
1.2 and 1.3, which the unchanged tree still builds byte for byte: the RTL
and bench changes are patches in `eco/reroute/`, `scripts/eco_cones.py`
copies the one changed cone (the first lane stage's live bit) from the
patched netlist into the released database, reusing every released net of
equal function, and `flow/pct_bank/reroute.tcl` places and routes it with
every released cell locked (doc/plan.rst, "Functional ECO: loss reroute").
The tops are the released top layouts with the rerouted banks. A fresh
review of the plan before the patch found seven faults (doc/design_review.rst,
11.1 to 11.7).

Run 36 (base) and run 37 (derivative) rebuilt everything on clean clones,
the released layouts first, and ran every check of the four levels
(runs/README.rst). The layouts were built at f1edfbc, the banks' sign-off
runs ran at 0416fff and the tops' at 09608e2; those commits changed only make
steps and the tops' bench lists. The commits after 09608e2 add records and
documents. The commits after 95bedc1 also reword comments in the constraints
and in the flat timing script, with no command or value changed, so a rebuild's
hand-off SDC differs from the released one in those comments alone:

- The released banks and tops came out byte for byte as runs 32 and 33
  built them (DEF, GDS, netlists, views).
- `pct_bank_reroute`: SIGNOFF PASS (29 checks), setup +27.5 ps, hold
  +12.5 ps, 46.48 mW, IR 0.65%; 42 cells added (29 of the cone, 13 of
  repair), none of the released cells moved, removed or resized; release
  run SIGNOFF PASS (30 checks, control mutants 15 of 20 against the bar of
  14).
- `pct_bank_s256_reroute`: SIGNOFF PASS (29 checks), setup +19.7 ps, hold
  +11.2 ps, 55.12 mW, IR 0.15%; 63 cells added (31 and 32), none released
  changed; release run SIGNOFF PASS (30 checks, control mutants 15 of 20).
- `euphrates_pct_reroute`: SIGNOFF PASS (31 checks), setup +42.2 ps, hold
  +8.9 ps, 379.37 mW, IR 1.16%; release run SIGNOFF PASS (32 checks).
- `euphrates_pct_s256_reroute`: SIGNOFF PASS (31 checks), setup +27.3 ps, hold
  +15.6 ps, 448.93 mW, IR 0.98%; release run SIGNOFF PASS (32 checks).
- Project checks: the patched benches (15 top runs each with the trace
  replayed against the model's reroute revision, and the bank bench), both
  scan shifts, `reset-x`, `flat-timing` (base +30.7 / +5.0 ps, skew 34.4 and
  40.9 ps; derivative +25.3 / +11.3 ps, skew 47.3 and 38.2 ps),
  `judge-layout` and `check-targets` pass for both products.

On the release 1.4 tree (commit 5819395, which changes no RTL, constraint
value or flow step after 09608e2) the whole sign-off of both released
products ran again from clean clones, one after the other on an otherwise
idle machine. `make signoff` (run 38, 88 min) gave `pct_bank` and
`euphrates_pct` SIGNOFF PASS (28 and 30 checks) and passed every project
check, and the respin ended SIGNOFF OPEN on its two tool rows as before.
`make signoff-s256` (run 39, 43 min) gave both derivative levels SIGNOFF
PASS (28 and 30 checks) and passed every project check. Every recorded figure
equals runs/signoff.csv as committed, and the release runs of the four
levels that followed on the same builds passed (`make release`,
`make release-s256`; runs/README.rst, runs 38 and 39). The base's reroute
then ran again on run 38's build (`make signoff-reroute SETS=64`, run 40):
the same ECO of 42 cells, `pct_bank_reroute` and `euphrates_pct_reroute`
SIGNOFF PASS (29 and 31 checks) with run 36's figures, every project check
passing, and both release runs SIGNOFF PASS (30 and 32 checks).

A bench of the dispatch order then joined both tops' sign-off configurations
(doc/verification.rst, "Dispatch order bench"), with no RTL, constraint or
layout step changed. On a clean clone of ba9504b, `make signoff` (run 41)
and `make signoff-s256` (run 42) gave every level the same verdicts and
figures as runs 38 and 39, the base top now with 31 checks, and the release
runs of all four levels passed. The reroute levels were not run again, since
their configurations did not change.

## Release 1.3

Release 1.3 is the derivative for the NIC's larger variant: each bank's
destination cache holds 256 sets, in four `fakeram7_256x32` tag memories and
four `fakeram7_256x256` row memories, at 1.000 ns like release 1.2. A
destination stays in its base bank and the low six bits of its base set, and
two more destination bits pick among the four sets that share them
(doc/interface.rst, "Derivative with 256 sets"). The ports, protocol,
register map, latency and throughput are the base's. The block keeps release
1.2's width and every north and south pin and grows in height only: the bank
is 108.432 x 189.810 um and the die 899.748 x 224.640 um (doc/integration.rst).
How it is built is in doc/plan.rst, "Derivative: 256 sets", and a fresh
review of that plan before any RTL change is in doc/design_review.rst (10.1
to 10.7). The set count is a parameter of the bank, the top, the model and
the benches, and `make SETS=256` builds and checks the derivative's levels.

The derivative is **signed off**. One `make signoff-s256` on a clean clone
of commit 9f5253b (run 33) rebuilt both of its levels and ran every check:

- `pct_bank_s256`: SIGNOFF PASS (28 checks), setup +18.5 ps and hold
  +11.0 ps. A bank draws 55.1 mW against its goal of 60.4 mW.
- `euphrates_pct_s256`: SIGNOFF PASS (30 checks), setup +28.5 ps and hold
  +15.6 ps. The block draws 448.9 mW against 492.2 mW.
- Every project check passes: the 13 runs of the derived bench, both scan
  shifts, `reset-x`, `flat-timing` (setup +31.1 ps, hold +11.1 ps, boundary
  skew 47.3 ps at SS and 38.2 ps at FF against 60 ps), `check-targets` (11
  of 11 lines) and `judge-layout` on the router's extraction.
- The release runs on the same clone and build: `signoff run signoff/pct_bank_s256.toml --release` SIGNOFF PASS (29 checks; control mutants 14 of 20 by the locked bench alone, the bar) and `signoff run signoff/euphrates_pct_s256.toml --release` SIGNOFF PASS (31 checks).

The released revisions stay as they are. At their defaults the base's RTL
synthesizes to release 1.2's netlists byte for byte, and `make signoff` on a
clean clone of c0d33e9 (run 32) rebuilt every layout and view of both
revisions byte for byte: `pct_bank` and `euphrates_pct` SIGNOFF PASS (29 and
31 checks), the respin OPEN on its two tool rows as in release 1.2. The
commits from c0d33e9 to 9f5253b touch the base only in its scan shift and
reset benches, which took the derivative's modules under a define; those
three checks pass again on run 32's layouts at 9c6b9d9. On commit 5906b44
(the documents of release 1.3 and one make target later than 9f5253b) the
sign-off command ran again on run 32's layouts of the base (run 35):
`pct_bank` and `euphrates_pct` SIGNOFF PASS (29 and 31 checks). The base's
whole `make signoff` ran again on the release 1.4 tree (run 38).

## Release 1.2

Release 1.2 closes both revisions with the core clock at 1.0 GHz at the
same slow corner, 5% OCV and uncertainties. The port budgets stay the
specification's absolute delays, and every other target stands, the power
goals included, now measured at 1.0 GHz. The RTL, the benches and the
latency are those of release 1.1. What changed is in doc/plan.rst ("Speed
grade"): synthesis and layout build for the new clock, both levels place
their pins from the committed pin order of release 1.1, the timing ECO keeps
a setup margin for what sign-off's extraction reads differently, the top's
tree clocks each bank pin 30 ps later than plain balance, and the respin is
timed against the whole cycle. A fresh review of the plan before any change
is in doc/design_review.rst (9.1 to 9.6).

Release 1.2's base is **signed off**. One `make signoff` on a clean clone of
commit 46d7c4e (run 27, runs/README.rst) rebuilt both levels of both
revisions and ran every check:

- `pct_bank`: SIGNOFF PASS (28 checks), setup +27.6 ps and hold +12.5 ps. A
  bank draws 46.5 mW at 1.0 GHz against its 52.0 mW goal.
- `euphrates_pct`: SIGNOFF PASS (30 checks), setup +42.2 ps and hold
  +8.9 ps. The block draws 379.3 mW against its 425.0 mW goal.
- Every project check of the base passes: the 13 bench runs, both scan
  shifts, `reset-x`, `flat-timing` (setup +31.4 ps, hold +4.8 ps, boundary
  skew 34.6 ps at SS and 41.0 ps at FF) and `check-targets`, and the layouts
  pass the judgement on the router's extraction (`judge-layout`).
- The release runs of both levels on the same clone and build: SIGNOFF PASS for `pct_bank` (29 checks) and for `euphrates_pct` (31 checks), the recorded figures among them.
- The respin: `pct_bank_respin` and `euphrates_pct_respin` end SIGNOFF
  OPEN (28 and 29 passed), open only on the frozen tables' two tool rows
  (signoff/pending) and, at the top, on `levels`, which follows the bank's
  verdict. Every check of the respin's own passes at 1.000 ns with both
  changes live, and its layer comparison is clean. The respin is therefore
  not signed off, and has no release run.

The commits after 46d7c4e change only documents, the recorded figures in
runs/, the pictures and the reasons in signoff/pending.

## Targets and results

Every figure of release 1.3 comes from run 33 (`make signoff-s256` on a
clean clone of 9f5253b, repeated with the same figures by run 39 on
5819395), release 1.2's from run 27 (`make signoff` on a
clean clone of 46d7c4e, repeated byte for byte by run 32 on c0d33e9 and
with the same figures by run 38 on 5819395), and
release 1.1's from run 21 (e00a17b), unless a row names another source. The
derivative's limits are the base's but for its power goals.

| Target (block implementation specification) | Limit | Release 1.3 derivative (256 sets) | Release 1.2 base | Release 1.2 respin | Release 1.1 base | From |
|---|---|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.000 ns for releases 1.2 and 1.3 (1.111 ns before), no negative slack | bank +18.5 ps, top +28.5 ps, flat +31.1 ps | bank +27.6 ps, top +42.2 ps, flat +31.4 ps | bank +28.5 ps, top +42.2 ps, flat +31.2 ps, with both changes live | bank +36.1, top +106.5, flat +36.1 ps at 1.111 ns | sign-off `slack`, `flat-timing` |
| Hold at FF, 8 ps uncertainty, clock-gating checks included | no negative slack | bank +11.0 ps, top +15.6 ps, flat +11.1 ps | bank +12.5 ps, top +8.9 ps, flat +4.8 ps | bank +12.5 ps, top +8.9 ps, flat +4.9 ps | bank +9.8, top +7.3, flat +4.7 ps | sign-off `slack`, `flat-timing` |
| Power at TT on the sustained workload (locked goal) | bank 52.0 mW, block 425.0 mW; derivative 60.4 and 492.2 mW | bank 55.1 mW, block 448.9 mW at 1.0 GHz | bank 46.5 mW, block 379.3 mW at 1.0 GHz | bank 46.5 mW, block 379.4 mW | bank 45.5 mW, block 370.4 mW at 900 MHz | sign-off `power` (memory power from Liberty and stated figures: estimates) |
| Sustained throughput, destinations spread over the banks (each bank once in every eight requests of each stream), `rsp_ready` high | one acknowledgment and one lookup per cycle | 100.00% | 100.00% | 100.00% | 100.00% | bench `workload` |
| Lookup latency when its bank is free | at most 16 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles | bench `idle_latency`, `hol_latency` |
| Clock skew between a top register and a bank register on one path | 60 ps (the project's own skew check; flat timing binds); 45 ps on the router's extraction | 47.3 ps at SS, 38.2 ps at FF; 42.9 and 32.7 ps on the router's | 34.6 ps at SS, 41.0 ps at FF; 34.8 and 37.0 ps on the router's | 34.6 ps at SS, 40.9 ps at FF | 53.9 ps at SS, 35.9 ps at FF | `flat-timing`, `judge-layout` |
| Respin reserve on the minimum tree at SS | at least 200 ps in the base | more than +100 ps on every path through the tree against the period less 200 ps | the tree's first level keeps +50.6 ps against the period less 200 ps | the rule live, timed against the whole cycle | the same bound at 1.111 ns | sign-off `slack`, `scripts/path_classes.tcl` |
| Layers through M1 | the respin matches the base | no respin of the derivative | | every layer below V1 the same at both levels | every layer below V1 the same | `respin-layers` |
| Partition utilization, as the plan defines it | 54% | 53.9% (2,867 um2 of cells on 5,314 um2), 54% to the whole percent | 54.1% (2,756 um2 of cells on 5,097 um2), 54% to the whole percent | the same | 53.6% | `check-targets` |
| Channels between partitions | at most 10 um | 3.98 to 4.03 um | 3.98 to 4.03 um | the same | the same | `check-targets` |
| SLVT share of cells | at most 28% | 17.2% (bank 16.4%, top 24.8%) | 13.0% (bank 12.2%, top 20.1%) | 13.0% | 8.8% (bank 8.0%, top 16.6%) | `check-targets` |
| Spare cells | at least 2% of bank cell area, within 20 um of each type | 2.32%, every point within 16.4 um of each type | 2.23%, every point within 16.2 um of each type | 2.18% of free spares, within 17.7 um | 2.25%, 16.5 um | `check-targets` |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.15%, top 0.98% (VDD) and 0.93% (VSS), together 1.13% and 1.08% | bank 0.65%, top 1.10% (VDD) and 1.16% (VSS), together 1.75% and 1.81% | the same | together 1.71% and 1.76% | sign-off `ir`, `check-targets` |
| Scan | two chains a bank, top chains linked, `reg_clk` chain | all 19 top chains and both bank chains shift end to end | all 19 top chains and both bank chains shift end to end | the same, with the new flop in bank chain 0 | the same | `scan-sim-bank`, `scan-sim-top` |
| Four-state reset | no control output unknown after either reset | pass | pass | pass | pass | `reset-x` |
| Coverage | 90% of lines and branches | bank 100% / 100%, top 100% / 100% | bank 100% / 100%, top 100% / 100% | pass | 100% / 100% | sign-off `coverage` |
| Mutants | the sign-off command's bars | bank 28/30, 20/20; top 27/30, 18/20 | bank 28/30, 20/20; top 28/30, 18/20 (doc/verification.rst) | bank 30/30, 20/20; top 28/30, 18/20 | bank 28/30, 20/20; top 28/30, 18/20 | sign-off `mutants` |
| Cells (planned size, locked) | 28,000 a bank, 18,000 top | bank 14,037, top 8,928 after synthesis | bank 13,896, top 8,873 after synthesis | the patched bank synthesizes to 13,875 | bank 13,549, top 8,804 | sign-off `size` |
| Outline (locked goal) | bank 13,880 um2, die 146,500 um2 (base) | bank 20,581 um2, die 202,119 um2, frozen (no locked goal yet) | bank 13,877 um2, die 146,488 um2 | the same | the same | sign-off `goals` |
| Sign-off | SIGNOFF PASS at every level | bank PASS (28), top PASS (30); release runs PASS (29, 31) | bank PASS (28), top PASS (30); release runs PASS (29, 31) | bank SIGNOFF OPEN (28 passed, `frozen` tool row); top SIGNOFF OPEN (29 passed; `frozen` tool row, `levels`) | bank PASS (28), top PASS (30); release runs PASS | runs 21, 27, 32, 33, 38 and 39 |

### Release 1.4, the loss reroute

Figures of the base's reroute come from run 36 (repeated with the same
figures by run 40 on 5819395) and the derivative's from run 37, on clean clones (layouts built at f1edfbc, banks signed off at 0416fff,
tops at 09608e2). Every limit is the patched level's.

| Target | Limit | Reroute of the base (64 sets) | Reroute of the derivative (256 sets) | From |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.000 ns, no negative slack | bank +27.5 ps, top +42.2 ps, flat +30.7 ps; the rule's endpoint +99.6 ps | bank +19.7 ps, top +27.3 ps, flat +25.3 ps; the rule's endpoint +58.2 ps | sign-off `slack`, `flat-timing` |
| Hold at FF | no negative slack | bank +12.5 ps, top +8.9 ps, flat +5.0 ps; the rule's endpoint +85.4 ps | bank +11.2 ps, top +15.6 ps, flat +11.3 ps; the rule's endpoint +81.1 ps | sign-off `slack`, `flat-timing` |
| Power at TT (locked goal) | bank 52.0 mW, block 425.0 mW; derivative 60.4 and 492.2 mW | bank 46.48 mW, block 379.37 mW | bank 55.12 mW, block 448.93 mW | sign-off `power` (estimates, as for the release) |
| Throughput with destinations spread over the banks (each bank once in every eight requests of each stream), and free-bank latency | one of each per cycle; 16 cycles | 100.00%; 13 cycles | 100.00%; 13 cycles | bench `workload`, `idle_latency`, `hol_latency` |
| Boundary skew | 60 ps (the project's own skew check; flat timing binds); 45 ps on the router's extraction | 34.4 ps at SS, 40.9 ps at FF | 47.3 ps at SS, 38.2 ps at FF | `flat-timing`, `judge-layout` |
| Respin reserve on the minimum tree | at least 200 ps | +50.6 ps against the period less 200 ps, as released | more than +100 ps against it, as released | `scripts/path_classes.tcl` |
| Utilization, channels, SLVT share | 54%; 10 um; 28% | 54.2%; 3.98 to 4.03 um; 13.0% (bank 12.3%) | 54.1%; 3.98 to 4.03 um; 17.3% (bank 16.4%) | `check-targets` |
| Spare cells, unused by the ECO | at least 2%, within 20 um; as released | 2.23% within 16.2 um, as released | 2.32% within 16.4 um, as released | `check-targets` |
| Static IR drop | 1% bank, 2% top | bank 0.65%, top 1.16% | bank 0.15%, top 0.98% | sign-off `ir` |
| Scan and four-state reset | every chain shifts; no unknown control output | pass | pass | `scan-sim-bank`, `scan-sim-top`, `reset-x` |
| Coverage and mutants | the command's bars | bank 100% / 100%, 28/30, 20/20 (release draw 15/20); top 100% / 100%, 27/30, 18/20 | bank 100% / 100%, 28/30, 20/20 (release draw 15/20); top 100% / 100%, 27/30, 18/20 | sign-off `coverage`, `mutants` |
| Cells added by the ECO | at most 80 a bank (doc/plan.rst) | 42 (29 in the cone, 13 repair buffers) | 63 (31 and 32) | the ECO's report, sign-off `frozen` |
| Released cells moved, removed or resized | none | none | none | sign-off `frozen` (placement) |
| Pins, pin order, outline, clock tree | as released, no register added | as released; the bank's LEF equals the released one | as released; the bank's LEF equals the released one | sign-off `frozen`, `make bank-reroute-views` |
| Power grid | as released | the bank's supply nets as released | the bank's supply nets as released | `make reroute-check` |
| The top's layout | as released | the released DEF byte for byte; netlist, ports, clock tree and logic held by `frozen` | the same | `make reroute-check`, sign-off `frozen` |
| Outline (locked goal) | bank 13,880 um2, die 146,500 um2; derivative 20,590 and 202,130 um2 | 13,877 and 146,488 um2 | 20,581 and 202,119 um2 | sign-off `goals` |
| Sign-off | SIGNOFF PASS at every level | bank PASS (29), top PASS (31); release runs PASS (30, 32) | bank PASS (29), top PASS (31); release runs PASS (30, 32) | runs 36, 37 and 40 |

### Speed grade by path class

`scripts/path_classes.tcl` groups every endpoint by the part of the design
its path crosses. Worst setup slack at SS in ps on the sign-off extraction,
with the failing endpoints and their total negative slack (runs 22 and 27):

| Class | 1.1 at 1.111 ns | 1.1 at 1.000 ns | 1.2 at 1.000 ns |
|---|---|---|---|
| scorers (bank) | +36.1 | -74.9 (143, -4.76 ns) | +45.9 |
| record update (bank) | +63.4 | -47.6 (87, -1.84 ns) | +60.8 |
| minimum tree, bound of the period less 200 ps (bank) | +64.1 | -46.9 (46, -1.68 ns) | +50.6 |
| record merge, memories to the row register (bank; estimate) | +181.7 | +70.7 | +99.9 |
| issue logic to the memories' address pins (bank) | +167.9 | +56.9 | +128.4 |
| clock-gate enables (bank) | +218.5 | +107.5 | +202.9 |
| spine, top to bank (flat) | +125.8 | +14.8 | +69.1 |
| egress and response (flat) | +113.4 | +2.4 | +31.4 |
| register port status read (flat) | +106.2 | -4.8 (1) | +155.7 |

| Figure | Release 1.1 (run 21) | Release 1.2 (run 27) |
|---|---|---|
| SLVT share, bank and top's own cells | 8.0%, 16.6% | 12.2%, 20.1% |
| standard-cell area of a routed bank | 2,733 um2 | 2,756 um2 |
| leakage of a bank's cells and of the top's own, at TT | 0.023 and 0.050 mW | 0.034 and 0.064 mW |
| hold buffers, bank and top's own | 1,787 and 1,537 | 1,739 and 1,068 |
| power, bank and block, at TT on the workload | 45.5 and 370.4 mW at 900 MHz | 46.5 and 379.3 mW at 1.0 GHz |

### Power by part

`scripts/power_parts.py` splits each sign-off power run's
`power/instances.tsv` into these parts. Memory power rests on the stated
figures and the memories' Liberty models, so it is an estimate.

| Part (mW) | Bank 1.1, 900 MHz (run 21) | Bank 1.2, 1.0 GHz (run 27) | Top's own 1.1 (run 21) | Top's own 1.2 (run 27) |
|---|---|---|---|---|
| memories, stated power | 34.00 | 34.00 | | |
| memories, Liberty internal power (their clock pins) | 7.63 | 8.35 | | |
| memories, Liberty leakage | 1.16 | 1.16 | | |
| scan flops | 1.15 | 1.26 | 1.96 | 2.17 |
| clock tree buffers | 0.74 | 0.80 | 1.54 | 1.79 |
| clock gates | 0.03 | 0.04 | 0.03 | 0.03 |
| hold buffers | 0.15 | 0.16 | 0.23 | 0.27 |
| the rest | 0.62 | 0.71 | 2.78 | 3.26 |
| sum | 45.48 | 46.48 | 6.53 | 7.52 |
| block with eight banks | | | 370.36 | 379.35 |

Only the parts that switch with the clock grew, by about 10%: the stated
memory power is a fixed figure.

### The respin

`make respin` makes the respin's two changes (doc/interface.rst, "Metal-only
respin") on the routed base bank: one spare inverter turns on the tie
rule's gates, and the sticky ECN bit takes a spare scan flop, spare gates
and a spare buffer, with the flop on a leaf of the free clock. The RTL did
not change in release 1.2, so the eco/ patches apply as they did. The two
cells that the frozen table counts as removed are the tie cells
`u_min_tree.u_tie_rule.u_tie` and `u_status.u_reserved.u_tie`, whose nets
the change hands to the spares; both keep their place and master with no
connection (runs/README.rst, run 18). The base keeps 200 ps of every path
through the minimum tree's registers free for the tie rule; the respin,
which has spent that reserve, is timed against the whole cycle
(doc/design_review.rst, 9.1).

## Status

Closed:

- Dispatch order when a lookup waits at the head of its queue: the second
  lookup goes ahead of it, and must not pass an older acknowledgment of its
  bank that waits for a credit (doc/interface.rst, "Order"). The locked
  bench never makes that cycle, so a copy of the RTL with the first
  comparison of `lkp_second_blocked` inverted passed every test.
  `tests/dispatch_order_tb.sv` makes it in 12 of its 108 rounds at both set
  counts and fails on that copy in each of them. It runs in `make sim` at
  both set counts, in both tops' mutant and coverage checks, and as a
  planted fault of the base top's sign-off configuration, which must fail it
  (doc/verification.rst, "Dispatch order bench"; figures from commit
  529c58b).
- The whole sign-off of both products with the dispatch order bench in both
  tops' configurations and its planted fault in the base top's: `make
  signoff` (run 41) and `make signoff-s256` (run 42) on a clean clone of
  ba9504b, every base and derivative level SIGNOFF PASS with the figures of
  runs 38 and 39, the base top with 31 checks (its `faults` check now has an
  entry), every project check passing, and the release runs of the four
  levels SIGNOFF PASS. The respin's two tool rows were tried again in run 41,
  unchanged.
- The whole sign-off of both released products on the release 1.4 tree:
  `make signoff` (run 38) and `make signoff-s256` (run 39) on clean clones
  of 5819395, every base and derivative level SIGNOFF PASS, every project
  check passing, and the release runs passing; and the base's reroute
  again on run 38's build (run 40), both levels SIGNOFF PASS.
- Release 1.4, the loss reroute of both products as a functional ECO on
  their released layouts: the four reroute levels signed off in runs 36 and
  37 (see above), with the released layouts rebuilt byte for byte by the
  same runs, the review of the ECO's plan (doc/design_review.rst, 11.1 to
  11.7) and the reroute's benches and model revision (doc/verification.rst,
  "Loss reroute"). The banks' release draws now clear the control mutant
  bar by one (15 of 20).
- The derivative's outline goals, now in its locked limits (20,590 um2 a
  bank, 202,130 um2 the die), are met by the frozen outline.
- The two losses of run 33's top that were not traced (the hop from the top
  to the banks, 38 ps, and the register port, 84 ps) are traced to weaker
  repeaters on the same routes (runs/33_derivative_paths.rst); no top
  layout was rebuilt for them.
- Release 1.3, the derivative with 256 sets: both derivative levels SIGNOFF
  PASS within one `make signoff-s256` (run 33), every project check passing,
  and both release runs SIGNOFF PASS. The bank's outline follows from 54%
  and is frozen at 108.432 x 189.810 um, the die at 899.748 x 224.640 um
  (doc/plan.rst, "Outline freeze"). The top's tree takes the clock-pin
  offset that the bank's own figures give (20.5 ps; doc/plan.rst, "Clock and
  boundary skew").
- The released revisions rebuild byte for byte from the parameterized RTL
  (run 32), and still sign off.
- The review of the derivative's plan (doc/design_review.rst, 10.1 to
  10.7), each finding with its fix and the test or run that covers it, and
  open item 8.4 brought up to release 1.2's figures.
- Release 1.2 at 1.0 GHz: both base levels SIGNOFF PASS within one `make
  signoff` (run 27), with every project check passing, and both release
  runs SIGNOFF PASS (29 and 31 checks). Release 1.1 at 1.111 ns timed at 1.000 ns (run 22)
  missed by 74.9 ps on 274 bank endpoints; the first layouts built for the
  new clock met it with no RTL change (run 23).
- The boundary skew: 34.6 ps at SS and 41.0 ps at FF against 60 ps, from
  53.9 ps in release 1.1 and 63.3 ps on the first layouts at 1.000 ns with
  the committed pins (run 24). Each bank clock pin now comes 30 ps later
  than plain balance, since the bank's model gives the insertion delay of
  its latest registers, not of its boundary registers (runs 24 and 25).
- Pins: both levels place every signal pin from the committed pin order of
  release 1.1 (doc/pin_order.csv and doc/pct_bank_pin_order.csv), so the
  neighbors and the bank abstract see no change; the rebuilt order equals
  the committed one.
- Correlation between the router's extraction and sign-off's, measured on
  three layouts (doc/plan.rst, "Correlation"): the ECO keeps 15 ps of setup
  at the top and 5 ps in the bank, and `make judge-layout` holds the routed
  layouts to 15 ps of flat setup, 2 ps of hold and 45 ps of skew before
  sign-off.
- The review of the speed grade (doc/design_review.rst, 9.1 to 9.6), each
  finding with its fix and its run.
- `SCORERS` = 4 still builds in the bank's unit bench and in synthesis
  (`make sim-bank SCORERS=4`, `make synth-bank-scorers SCORERS=4`).
- The interface specification of both revisions (doc/interface.rst), the
  plan (doc/plan.rst), the integration notes (doc/integration.rst) and the
  review table (doc/design_review.rst).
- CI: `.ci/run` passed at commit ba9504b on a clean clone with HOME empty and nothing else running (exit 0, 26 min 35 s), with the dispatch order bench and the reroute's bank function checks and bench runs in it. Later commits change documents, run records and the reasons in signoff/pending only.

Open:

- The derivative has no respin, and the reroute is not combined with the
  respin.
- Four of the banks' control mutants in the issue logic (the scrub's word
  counter and ``u_scrub``) are caught at the ports only by
  ``reroute_scrub``, which idles the block past a tick wrap for 4.2 million
  cycles (about 6 minutes), so it runs in `make signoff-reroute` and not in
  CI or in the sign-off command's draw; a fifth (the slot counter's bit 4
  inverted) is reached by no port-level run (doc/verification.rst).
- In the derivative's reroute the lane register's worst bit keeps +25.3 ps
  (from +43.4 ps), the thinnest class of that bank, because the new cells
  load the flowlet word's path bits.
- The derivative's reroute (`make signoff-reroute SETS=256`) was not run
  again after 09608e2, where run 37 signed it off. The commits after it
  change comments and documents only.
- The derivative's boundary skew at sign-off, 47.3 ps at SS, is the
  thinnest of its figures against the 60 ps skew limit (42.9 ps on the router's
  extraction against the judgement's 45 ps). The offset derived from the
  bank gives 21.8 ps on release 1.2's bank, where 30 ps closed it: the rest
  is the top tree's own balance error, which the derivation leaves out.
- The derivative's bank release run, like the base's, meets its control
  mutant bar exactly (14 of 20 by the locked bench alone); its own runs
  catch 20 of 20 with the bank bench.
- The respin is not signed off. Both levels end SIGNOFF OPEN on the frozen
  tables' two items, which stay faults of the sign-off command
  (signoff/pending; tried again with version 1.6d in runs 27, 32, 38 and 41,
  unchanged):
  the bank's M1 item counts the change's V1 vias on M1 pins as M1 changes
  (36 nets), and the top's table cannot compare a layout that the respin
  leaves as it is. The layer comparison stands in and is clean at both
  levels; every other check of both respin levels passes.
- The flat hold at FF is +4.8 ps, the thinnest figure of the base; it is a
  port path (`lkp_valid` into its pin register) whose reference in a flat
  run counts the banks' registers in the mean clock arrival, and the top's
  own sign-off reads it at +8.9 ps.
- The bank's release run counts only the locked benches, and its draw of
  control mutants in the release run after run 27 met the bar exactly (14 of 20), with the same six survivors as in release 1.1. The survivors in the bank's issue logic
  are caught by the bank's unit bench, which a release run does not count
  (doc/verification.rst).
- Bank survivors behind the tie rule's switch (two) and top survivors that
  no port-level test reaches (doc/verification.rst).
- At `SCORERS` = 4 the bank's lookup rate does not halve as the
  specification expects, and the respin's tie rule is not built; layout and
  the top-level bench were not run at 4.
- Paths through the memories, power and IR drop rest on memory views with
  typical-only timing and no power of their own beyond Liberty and the
  stated figures, so they are estimates. The merge in M keeps its slack
  unless the memories are 1.56 times slower than their typical view
  (run 26).
- CI takes 26 min 35 s on its own (commit ba9504b; 25 min 43 s at 653ce76), over the 20 minute
  aim. Most of it goes to the function checks, with mutants and coverage,
  of six levels (both products' banks and tops and both reroute banks), 8
  to 12 minutes each at three steps at a time. A trial with four steps at a
  time and the two reroute banks' checks first took 26 min 7 s, no faster,
  so the three steps stay.

## Build and test

`make test` is the test command. It runs the reference model's unit tests,
every bench run with its trace replayed through the Python model (the locked
bench's 13 runs and the dispatch order bench), the bank's unit bench, the sign-off command's function checks (lock, design, bench,
coverage, mutants) at both levels, and the steps of `make ci`: the bank flow
through global placement, the equivalence check of its placed netlist
against the RTL, the floorplan and scan checks of both levels and the early
sign-off of both levels. Every other step has two threads (`TEST_TOP_JOBS`, `TEST_THREADS`).
It also runs the derivative's function checks at both levels, its 13 bench runs replayed at 256 sets and its bank bench, so it keeps to ten threads and runs three steps at a time, the two tops' function checks at four threads each. From a clean clone with HOME empty and nothing else running it took 26 min 35 s at commit ba9504b with the dispatch order bench (exit 0), over the 20 minute aim, and 25 min 43 s at 653ce76 with the reroute's steps; at 60f5e57, before the reroute's steps, it took 14 min 43 s, and before the derivative's steps 12 minutes (c31c8be). `.ci/run` installs what it needs and calls it. The bank's unit
bench and its synthesis also take another number of scorers, in folders of
their own (`make sim-bank SCORERS=4`, `make synth-bank-scorers SCORERS=4`).

`make signoff` (outside CI) rebuilds both
levels of both revisions to GDS and writes the hand-off views of each. It
stops if the routed base layouts miss the margins of `make judge-layout`
(flat timing on the router's own extraction, doc/plan.rst, "Correlation").
It then runs, for the base and then for the respin, the sign-off command on each
level and the project's own checks: the bench runs, the scan shift
simulations of both levels (`scan-sim-bank`, `scan-sim-top`), the
four-state reset run (`reset-x`), flat timing across the levels
(`flat-timing`) and the targets the command does not measure
(`check-targets`), and last the respin's layer comparison of both levels
(`make respin-layers`). Every step runs, and the target fails at the end if any
failed; `build/signoff/summary.txt` lists them. `make signoff
SIGNOFF_FLAGS=--record` rewrites runs/signoff.csv. Its time follows the
thread settings: run 27 (release 1.2) took 1 h 21 min and run 38 (release
1.4 tree) 1 h 28 min on 15 cores with
`THREADS=8 PLACE_THREADS=8 SIGNOFF_JOBS=8`, as run 21 (release 1.1) took
1 h 30 min (run 20 took 2 h 34 min so, beside a CI run), and a plain
`make signoff` of release 1.0, with the defaults `THREADS=4
PLACE_THREADS=8 SIGNOFF_JOBS=6`, took 3 h 21 min. The layouts depend on
`PLACE_THREADS`, which the runs of record keep at 8.

The derivative: `make SETS=256 TARGET` runs any stage or check on
`pct_bank_s256` and `euphrates_pct_s256`, in build folders of their own, and
`make signoff-s256` (outside CI; `make signoff-release-s256` runs it and then the release runs, but with `SIGNOFF_FLAGS=--record` its release step stops, because a release run does not record, so run 42 ran `make release-s256` after it) rebuilds both derivative levels to GDS,
writes the derived bench (`make tb-s256`), stops on a layout that misses the
margins of `judge-layout`, writes the views and runs the sign-off command
on both levels and the project's own checks, into
`build/signoff/summary_s256.txt`; `make release-s256` then runs the release
runs of both. Run 33 took 42 min 49 s for `make signoff-s256
SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8 SIGNOFF_JOBS=8` and
33 min 29 s for `make release-s256` with the same settings, on 15 cores
with nothing else beside it, and run 39 43 min 17 s for the same command. Run 32's `make signoff` of the released
revisions took 1 h 36 min with the same settings, beside a six-thread run of
the derivative's function checks. The derivative's sign-off configurations
read its bench from `build/tb_s256`, so its checks run with the default
`BUILD`.

The loss reroute: `make signoff-reroute SIGNOFF_FLAGS=--record` (outside CI,
`SETS=64` or `SETS=256`; `make signoff-reroute-all` does both) rebuilds the
product's released layouts from the unchanged tree, applies the patches in
`eco/reroute/` to a copy in `build/reroute/src`, synthesizes the patched
bank, copies the changed cone into the released bank
(`scripts/eco_cones.py`, `flow/pct_bank/reroute.tcl`,
`flow/pct_bank/reroute_timing.tcl`, then the bank's own final step), checks
the bank's LEF against the released one and the top's DEF and the bank's
supply nets (`make reroute-check`), writes the views, and runs the sign-off
command on both reroute levels, the patched benches (`make sim-reroute
sim-bank-reroute`), both scan shifts, `reset-x`, `flat-timing`,
`check-targets`, the judgement of the routed layouts and the release runs,
into `build/signoff/summary_reroute.txt` or `summary_s256_reroute.txt`.
`make reroute-checks` runs the project's checks alone. Runs 36 and 37 ran
these steps for both products side by side (runs/README.rst). CI runs the
reroute banks' function checks and the reroute's bench runs at both set
counts (`make reroute-tests`) but not `reroute_scrub`.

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

Hand-off views: `make SETS=256 views pin-order` writes the derivative's set to
`build/views/s256/`, and its pin orders are committed as
doc/euphrates_pct_s256_pin_order.csv (held equal to the rebuilt one by its
top's sign-off) and doc/pct_bank_s256_pin_order.csv. `make views` writes the base's set to `build/views/base/`:
the top's GDS with the banks merged, LEF abstracts of the top and the bank,
Liberty models of both at SS, TT and FF, both final netlists, SPEF of each
corner and the SDC of each mode, and the pin order. The respin's set is
`make views VIEWS_REVISION=respin VIEWS_BANK_LAYOUT=build/pct_bank_respin
VIEWS_TOP_GDS=build/euphrates_pct_respin/6_final.gds`. The pin order for
both neighbors is committed as doc/pin_order.csv, which the top's sign-off
holds equal to the rebuilt one, and the bank's as doc/pct_bank_pin_order.csv;
both floorplans place their pins from these files; doc/integration.rst has the integration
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
| rtl/ | RTL: `top/`, `bank/` (with the bodies that both revisions include), `common/` wrappers, own `macros/` models, and the derivative's own modules and memory wrappers in `bank_s256/` and `top_s256/` |
| tb/, tests/ | top-level bench, bank unit bench, scan shift and reset benches, model tests, test inputs (`tests/cases/`) |
| model/ | Python reference model (both revisions) and trace replay |
| formal/ | Murphi protocol models |
| constraints/ | SDC of both levels |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO, respin and final scripts of both levels |
| eco/ | the respin's RTL and bench patches and its logic on the base's nets |
| designs/, signoff/ | design descriptions and sign-off configurations of both revisions (`*.limits.toml` are locked), open items in `signoff/pending` |
| scripts/ | floorplan, scan, flat timing and target checks, timing by path class, the respin's layer comparison, the bank abstract's edges, feed points, pin order, GDS time stamps |
| mk/ | make includes for each part of the flow, the respin, the views and the checks |
| doc/ | interface, plan, integration notes, review table, verification, pin order, pictures |
| runs/ | run table, records, sign-off report excerpts and the recorded sign-off figures |
| tools/ | everything that names the team's own tools |
