# Euphrates-PCT

Euphrates-PCT is the path-congestion table of an 800G datacenter NIC. It
keeps ECN, RTT and loss records for the eight paths to each recently seen
destination, updates them from the transport engine's acknowledgments, and
answers the packet scheduler's lookups with a path per flowlet. It is built
in ASAP7 at 900 MHz as one top level, `euphrates_pct`, holding eight copies
of the hardened partition `pct_bank` with 72 SRAM macros.

![The top level after global placement (run 04): eight banks in a row between the acknowledgment strip (north) and the lookup and response strip (south)](doc/images/euphrates_pct_placed.png)

The design is **not signed off**. Both levels are placed at 900 MHz, and the
bank has a first routed layout that passes the sign-off command's timing,
electrical, routing and placement checks (run 06). The top's clock tree and
routing, the GDS of both levels and the full sign-off runs come next.

## Targets and results

Figures from the CI run (`make test`, 18 minutes on a clean clone) of commit
ff85174 unless a row names another run (runs/README.rst); the commits after
it changed documents only.

| Target (block implementation specification) | Limit | Result | From |
|---|---|---|---|
| Sustained throughput, uniform hashes, `rsp_ready` high | at least 99% of one ack and one lookup per cycle | 100.00% | bench `workload` |
| Free-bank lookup latency | at most 16 cycles | 13 cycles; 23 for lookups held behind a full bank at the ingress, which the interface excludes (open) | bench `idle_latency` |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, slack at least 0 | bank +6.8 ps, top +68.6 ps after global placement, ideal clocks (placement target: no worse than -56 ps); bank +38.0 ps routed and extracted (run 06) | CI, run 06 |
| Respin reserve on the minimum tree at SS | at least 200 ps | +224.7 ps after global placement | run 04 |
| Partition utilization, as the plan defines it | 54% | 50.6% after placement (bank 108.43 x 127.98 um) | CI |
| Channels between partitions | at most 10 um | 3.98 to 4.03 um (die 899.75 x 160.65 um) | CI |
| SLVT share of cells | at most 28% | bank 5.4%, top 0.9% after synthesis | CI |
| Spare cells | at least 2% of bank cell area, within 20 um | 2.60%, clusters on a 25 um grid | CI |
| Static IR drop | 3% per rail (1% bank, 2% top) | not measured: no routed layout | |
| Hold at FF | no negative slack | bank +9.2 ps, routed and extracted; top not routed | run 06 |
| Cells | about 24,000 a bank, 15,000 top | bank 14,034, top 8,472 after synthesis (`SCORERS` = 8) | CI |
| Sign-off | SIGNOFF PASS at both levels | function checks pass at both levels (design, bench, mutants 30/30 and 20/20 bank, 28/30 and 18/20 top) and the early checks; the full run is not made yet | CI |

## Status

Closed:

- The interface specification (doc/interface.rst) and the plan with its
  floorplan, clocking and derivations (doc/plan.rst).
- The review table (doc/design_review.rst) with a test or run for every
  finding of three plan reviews and of the protocol models.
- Two Murphi models of the top-bank messages and the bank pipeline, clean
  (formal/README.rst); `make model` runs them outside CI.
- The RTL of both levels at full size, the Python reference model, the
  self-checking top-level bench (twelve runs) and the bank's unit bench, all
  passing, with every response replayed through the Python model.
- Synthesis, floorplan, power grid, scan and global placement of both levels
  within the placement target, the bank's views for the top, and the early
  sign-off of both levels.

Open:

- Clock trees, routing, GDS and a full sign-off run at both levels; flat
  timing, coverage, the scan shift simulation and the target scripts.
- The items listed under "Open items" in doc/design_review.rst.
- Mutant survivors that no port-level test can reach (doc/verification.rst).
- The locked planned sizes (`cells`) are twice the specification's
  estimates; both are listed in signoff/pending.

## Build and test

`make test` is the test command. It runs the reference model's unit tests,
every bench run with its trace replayed through the Python model, the bank's
unit bench, the sign-off command's function checks (lock, design, bench,
mutants) at both levels, and `make ci`: the bank flow through global
placement, the equivalence check of its placed netlist against the RTL, the
floorplan and scan checks of both levels and the early sign-off of both
levels. `.ci/run` installs what it needs and calls it.

Other targets: `make synth-bank synth-top place bank-views top-place image
top-image`, `make sim`, `make sim-bank`, `make model` (needs the `rumur`
package).

Needed tools: the sign-off command `signoff` (its verdict SIGNOFF PASS is the
only sign-off), OpenROAD, Verilator, Python 3 with pytest, and the team's
synthesis, layout and equivalence tools, whose versions and roles are given
in tools/README.rst. The build folder `build/` may be a link to a cache
folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | RTL: `top/`, `bank/`, `common/` wrappers, own `macros/` models |
| tb/, tests/ | top-level bench, bank unit bench, model tests, test inputs (`tests/cases/`) |
| model/ | Python reference model and trace replay |
| formal/ | Murphi protocol models |
| constraints/ | SDC of both levels |
| flow/ | floorplan, power grid, placement, clock and ECO scripts of both levels |
| designs/, signoff/ | design descriptions and sign-off configurations (`*.limits.toml` are locked) |
| scripts/ | floorplan and scan checks |
| doc/ | interface, plan, review table, pictures |
| runs/ | run table and records |
| tools/ | everything that names the team's own tools |
