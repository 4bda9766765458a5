Runs
====

Each row is a run that decided something. Slack is setup at SS with 5% OCV
and 30 ps of setup uncertainty, hold with ideal clocks; overflow is the
placer's final overflow; area is standard-cell area after synthesis. Runs
01 to 05 ran on working trees during the first RTL; the base commit named
for each is the last one before the run, and the files the run changed
landed in the next commit of that level. The records below give the paths
and what followed. The figures of the latest full CI run are in the
README.

.. list-table::
   :header-rows: 1

   * - Run
     - Base commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - fde014d
     - pct_bank
     - global placement
     - +20.1
     - 0
     - -8.8
     - 0.099
     - not routed
     - 2,064
   * - 02
     - 47b4190
     - euphrates_pct
     - global placement, stand-in bank view
     - +44.9
     - 0
     - not read
     - not read
     - not routed
     - 1,243
   * - 03
     - a953807
     - euphrates_pct
     - global placement, bank views from run 01's layout
     - -355.8
     - not read
     - not read
     - not read
     - not routed
     - 1,554
   * - 04
     - a953807
     - both
     - global placement after the scan and tree changes
     - bank +1.5, top +62.0
     - 0, 0
     - bank -6.9, top -6.4
     - bank 0.099
     - not routed
     - bank 1,922, top 1,554
   * - 05
     - 4defc76
     - pct_bank
     - synthesis and global placement, one cycle out of the lookup path
     - +28 to +42 (three seeds, no timing repair)
     - not read
     - not read
     - not read
     - not routed
     - about 1,925
   * - 06
     - ff85174
     - pct_bank
     - clock tree, detailed route, extraction
     - +38.0 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 0 after global route
     - 0
     - 2,731 placed
   * - 07
     - 419b7b4
     - pct_bank
     - first full sign-off run
     - +38.0 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 0 after global route
     - 48 (V1.S.3)
     - 2,731 placed
   * - 08
     - 3386cfe
     - pct_bank
     - grid with M2 rails and M5 straps every 2.7 um
     - +24.9 (router's extraction)
     - 0
     - +9.5
     - 0 after global route
     - 0
     - 2,722
   * - 09
     - 0f450d5
     - euphrates_pct
     - clock tree, routing, ECO, merged GDS
     - +77.9 (router's extraction, SS)
     - 0
     - +13.3 (FF)
     - none beyond the tracks, 2 gcell edges over the derated capacity
     - 7,276, then 0
     - 114,001 with the banks
   * - 10
     - ff0a0d7
     - pct_bank
     - full sign-off run, then gate-level runs again
     - +30.4 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 0 after global route
     - 0
     - 2,722
   * - 11
     - afeced6
     - euphrates_pct
     - IR drop at two feed pitches
     - not read
     - not read
     - not read
     - as run 09
     - not run
     - as run 09
   * - 12
     - 5f40917
     - euphrates_pct
     - full sign-off runs, then the V6 pitch, taller strips and hold margin
     - +87.9 (sign-off, SS)
     - 0
     - +11.1 (sign-off, FF)
     - none beyond the tracks
     - 30,041 (V6.S.1-2-3), then 0
     - 2,743 of the top's own cells
   * - 13
     - 8c55a55
     - pct_bank at ``SCORERS`` = 4
     - synthesis and the unit bench (record in 13_scorers4.rst)
     - -213.6 (synthesis, ideal clocks)
     - -19,904 (synthesis)
     - not read
     - not placed
     - not placed
     - 1,842
   * - 14
     - 3c26cd9 to ffbc729
     - pct_bank and its respin
     - the respin's spare trial: ECO on the routed base bank, six layouts
     - -649.7 (respin, T1 bound), then +29.0
     - -38,482, then 0
     - +9.6
     - none
     - 0
     - 2,734 of cells that count (53.6%)
   * - 15
     - c854d52
     - both levels, both revisions
     - ``make signoff`` on a clean clone: bank PASS, top FAIL on slack, stopped
     - bank +37.4, top -7.2 (sign-off, SS)
     - -7.2 (top)
     - bank +6.2, top +10.8 (sign-off, FF)
     - none
     - 0
     - 2,689 (bank), 2,845 (top)
   * - 16
     - dbcea33
     - both levels, both revisions
     - ``make signoff`` on a clean clone: both levels of the base SIGNOFF PASS
     - bank +37.4, top +83.4, flat +32.1 (sign-off, SS)
     - 0
     - bank +6.2, top +10.8, flat +10.6 (sign-off, FF)
     - none
     - 0
     - 2,689 (bank), 2,845 (top)
   * - 17
     - 3c29632
     - both levels, both revisions
     - ``make signoff`` on a clean clone: base SIGNOFF PASS at both levels, respin OPEN on tool rows only, layer comparison clean
     - bank +37.4, top +83.4, flat +32.1 (sign-off, SS)
     - 0
     - bank +6.2, top +10.8, flat +10.6 (sign-off, FF)
     - none
     - 0
     - 2,689 (bank), 2,845 (top)

   * - 18
     - 3c29632
     - both levels, release 1.0 again
     - ``--only`` power, IR and frozen runs on a rebuild of release 1.0: power by part, hold buffers, the top's IR drop traced
     - not read
     - not read
     - not read
     - none
     - not read
     - 2,689 (bank), 2,845 (top)
   * - 19
     - 409f38a
     - both levels
     - layouts with the clock gates; full sign-off runs of both levels
     - bank +36.1, top +66.8 (sign-off, SS)
     - 0
     - bank +9.8, top +7.0 (sign-off, FF)
     - none
     - 0
     - 2,687 (bank), 2,635 (top)
   * - 20
     - 2bdff71
     - both levels, both revisions
     - ``make signoff`` on a clean clone: bank SIGNOFF PASS; top failed ``rebuilt`` (pin order) only; boundary skew 66.4 ps against 60; respin OPEN on tool rows and the same two misses
     - bank +36.1, top +66.8, flat +36.1 (sign-off, SS)
     - 0
     - bank +9.8, top +7.0, flat +7.0 (sign-off, FF)
     - none
     - 0
     - 2,687 (bank), 2,635 (top)
   * - 21
     - e00a17b
     - both levels, both revisions
     - ``make signoff`` on a clean clone after the boundary skew's fix: bank and top SIGNOFF PASS, every project check passes (skew 53.9 ps); respin OPEN on the tool rows only; release runs of both base levels SIGNOFF PASS
     - bank +36.1, top +106.5, flat +36.1 (sign-off, SS)
     - 0
     - bank +9.8, top +7.3, flat +4.7 (sign-off, FF)
     - none
     - 0
     - 2,687 (bank), 2,610 (top)

Run 01: first bank placement
----------------------------

The bank's first RTL gave 13,242 cells and 2,064 um2 after synthesis, about
half the 24,000 cells of the estimate. ``SCORERS`` is therefore 8, the top of
its range, which is the value nearest the estimate. At 54% utilization the
bank came out at 107.19 x 127.98 um instead of 117 x 128. Placement met the
clock with 20 ps to spare:

.. code-block:: text

   u_issue.order_count -> r_time / r_tag        +20.3 ps
   g_scorer[1] score                            +35.5 ps
   minimum tree, first level (t1_ecn)           +52.0 ps
   memory outputs -> row register (M loop)     +568   ps

The minimum tree had 52 ps, against the 200 ps that the respin's tie rule
needs, which led to run 04's bound.

Run 02 and 03: top placement
----------------------------

On a stand-in view of the bank the top placed with +44.9 ps; the worst path
ran from an egress queue's free flag to ``rsp_data[14]``. Without rows in the
channels, the stream-order logic was left over the banks and then moved up to
65 um into either strip, and paths crossed the bank row three times (-55 to
-327 ps). Rows in the 4 um channels cured that.

On the real bank views the top fell to -355.8 ps. The bank's two scan chains
ended far from its scan pins, and the top's chains crossed the die to reach
them, while the bank's ``scan_en`` tree needed about 780 ps.

Run 04: scan chains and the tree reserve
----------------------------------------

The bank's chains now run north and back so both ends sit at the scan pins,
``scan_en`` gets a second cycle in the flow's own mode only, and the top runs
timing repair after placement: the top went from -355.8 to +62.0 ps. The
worst top paths are now ``scan_out[15]`` (+62.0 ps, bank 7's chain to the
west edge) and ``u_egress.rsp_data[13]`` (+71.4 ps).

Synthesis at 1.111 ns spends every spare picosecond on area, and placement
resizes cells down once a path has slack, so neither the RTL nor a tighter
synthesis clock kept the tree's reserve (a 400 ps synthesis margin still left
+71 ps). A bound of the period less 200 ps on every path into and out of the
tree's registers did:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - tree first level (T1)
     - +99.5 ps
     - +224.7 ps
   * - tree second stage (T2)
     - +97.7 ps
     - +288.4 ps
   * - tree registers to D
     - over +500 ps
     - +736.5 ps

It cost 3.8 um2 (0.2%).

Run 05: one cycle out of the lookup path
----------------------------------------

The bank registered its issue decision before the memory read, so it took
eight cycles from its input register to its response register, and a free
lookup could reach 17 cycles with slot alignment, a scrub and an egress
collision. The memories now take their addresses straight from the issue
choice. Slack at the new paths after placement, three seeds, no timing
repair:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - set address pins
     - +581 to +595 ps
     - +131 to +261 ps
   * - flowlet address pins
     - +841 to +863 ps
     - +228 to +311 ps
   * - memory outputs -> row register
     - +129 to +279 ps
     - +126 to +319 ps

The bench's largest free-lookup latency fell from 16 to 13 cycles and the
workload's largest latency from 24 to 20.

Run 06: the bank's first routed layout
--------------------------------------

The clock tree hangs the memory clock pins on the register tree and uses M5's
wire values; it came out at 148 to 160 ps of insertion delay at SS with
11.6 ps of skew among the registers, and hold repair added about 1,400
buffers. Global routing on M2 to M6 had no overflow. The first detailed route
left 35 violations, 11 of them shorts, all at north and south pins that the
floorplan had placed against the ends of the M5 supply straps, because pins
were placed before the grid existed:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:rsp_data[18] net:VSS
       bbox = (70.3920, 0.0000) - (70.4400, 0.0840) on Layer M5

The floorplan now keeps every M5 pin 0.1 um clear of each strap pair, taking
the grid's offset as the first strap's centre, and puts the clock pin in the
middle of a gap. Detailed routing then finished with no violation in under a
minute. The sign-off command's layout and timing checks on that layout
(``--only slack,electrical,routing,placement,macros,grid``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: cell_area_um2=2731 wire_length_um=2.1646e+05 setup_slack_ns=0.037998 hold_slack_ns=0.009207

Paths through the memories are estimates, since their timing views are
typical only. Antennas, power, IR drop, DRC, LVS and the other checks were
not run.

Run 07: the bank's first full sign-off run
------------------------------------------

The first complete ``signoff run`` of the bank, on run 06's layout, failed
four checks and passed the rest (setup +38.0 ps at SS, hold +9.2 ps at FF,
power 63.6 mW, lines 100% and branches 99.3%, mutants 93.3% and 75%):

.. code-block:: text

   FAIL  gatesim   bench assertion at the first clock edge in every run
   FAIL  drc       48 markers of V1.S.3
   FAIL  ir        1.66% on VDD, 1.46% on VSS (at most 1)
   FAIL  record    no runs/signoff.csv

The V1.S.3 markers sat where the grid stacked vias from the M1 rails
straight to M5, and the worst drop sat at the 64x28 tag memories, which had
only two M5 straps over them. The gate-level failure was read at first as an
effect of RTL then being edited, and was found in run 10.

Run 08: the bank's grid
-----------------------

The grid now doubles the rails on M2 and starts the stacks there, and the M5
straps stand every 2.7 um, so every memory has several pairs over it. The
sign-off layout checks (``--only drc,ir,grid,routing,slack,electrical,lvs,
placement,macros``) then passed DRC and IR drop (0.911%, 6.38 mV, at a tag
memory) but failed on three hold buffers in front of the memories whose
slew was over the limit. Timing repair now ends with a slew and capacitance
repair after the hold buffers, and the ECO stage repairs what is left.

Run 09: the top's first routed layout
-------------------------------------

The top's first global route overflowed M2 by three tracks beside the bank
pins and at the middle of the south strip:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:12 usage:13 congestion:1
       bbox = (266.1900, 148.7700) - (266.7600, 149.3400)

A lower placement density (0.5) with a site of padding moved the hot spots
but did not remove them, since the cells next to the bank pins took the M2
tracks on which the pins' wires turn along the strip. Six rows north and south
of each bank are now kept free of cells, and global routing then had no edge
over its track capacity (two gcell edges stay over the capacity kept for the
detailed router, with free tracks). One run was stopped by a congestion
report left from an earlier run, which the router does not rewrite when it
finds no congestion; the script now deletes it first.

Detailed routing then left 7,276 violations, all at the bank pins:

.. code-block:: text

   5,259 on M6, 1,128 on M5, 814 on V6, all within 0.1 um of a bank's
   north or south edge

The bank's abstract covered each layer with one rectangle that reached 23 nm
past the bank's outline, because the M5 strap ends stand out that far, so it
covered the edge pins too, and the router reached them from above through the
obstruction. The abstract is now trimmed to the outline, and the 172 shapes
that really stand outside are added back from the bank's GDS
(``scripts/abstract_edges.py``). Detailed routing then ended with no
violation. The ECO stage found hold at -8.0 ps on the extracted wires,
added 1,407 cells and routed 2,970 nets again, and ended at +77.9 ps setup and
+13.3 ps hold. The merged GDS holds the bank's layout in all eight instances.
The clock tree puts the bank clock pins at 209 to 215 ps and the top's
registers at 344 ps on average at SS, about as late as the bank's own
registers behind their pins.

Run 10: the bank's full sign-off run, and the gate-level runs
---------------------------------------------------------------

On the bank's current layout every check passed but one:

.. code-block:: text

   FAIL  gatesim  0 of 24 items passed
     fail synth/test=workload: %Error: pct_dispatch.sv:152: Assertion failed
       in euphrates_pct_tb.dut.u_dispatch.gen_credit[1]
   figures: setup_slack_ns=0.030439 hold_slack_ns=0.009136 power_mw=63.636

The gate-level runs start every register from random values, and the top's
reset reaches its logic through pipeline registers, so for the first edges
the design's own assertions judged random credit counts. The bench now
switches the design's assertions on only after eight edges of the first
reset. ``--only gatesim`` then passed 24 of 24, and the next full run of the
bank ended in SIGNOFF PASS, with its figures recorded in runs/signoff.csv.

Run 11: the top's IR drop
-------------------------

The top's first sign-off IR run (``--only ir,slack``), fed at points on a
40 um pitch per rail, gave 2.79% on VDD and 3.12% on VSS against the top's
2% share, with the worst drop where each bank draws its current and 1.5% on
average over the die. On a 20 um pitch per rail it gave 0.48% and 0.46%:

.. list-table::
   :header-rows: 1

   * - Feed pitch
     - VDD
     - VSS
     - Bank and top together
   * - 40 um
     - 2.79%
     - 3.12%
     - 4.03%
   * - 20 um
     - 0.48%
     - 0.46%
     - 1.39%

Run 12: the top's full sign-off runs
------------------------------------

The first complete ``signoff run`` of the top failed seven checks. Four of
them came from a bench that was being edited at the time and reached
inside the design, so it did not build for the gate-level, power, IR and
mutant runs. The other three were the design's own:

.. code-block:: text

   FAIL  structure  16 constant outputs: reg_rdata[16] ... ;
                    45 unread inputs: ack_data[69] ...
   FAIL  drc        rule/V6.S.1-2-3: 30041 of 'Min. spacing between V6 : 45nm'
                    at (473.94, 12.69) in euphrates_pct

The constant and unread bits are the ones that the interface leaves unused
(reserved acknowledgment bits, the low address bits, data above bit 15), and
they are now listed with that reason. The V6 markers lay in the via stacks
from the strips' M2 rails to the M7 straps, drawn at the default cut pitch;
those stacks now take the 78 nm pitch of the arrays onto the banks. With that
change the routes moved, and global routing left one or two gcell edges
over their M2 tracks at the edge of a bank pin band, in the north strip with
a band of six rows and in the south strip with one of eight. Each strip
therefore got four more rows (13.23 and 17.28 um), which moved the die from
899.75 x 160.65 um to 899.75 x 162.81 um, and global routing then had no
edge over its tracks.

The second run, on that layout, passed structure, power, IR drop and the
gate-level runs, and failed hold by 3.7 ps at FF on one path:

.. code-block:: text

   fail hold/func/FF: -0.003727 ns (at least 0), scan_in[17] to
        u_core_reset.gen_bank[0].reset_n$_DFF_P_/SI; 1 of 8799 endpoints miss

The router's extraction had given that path +5.0 ps, so the top's ECO now
repairs hold to 10 ps on the router's extraction, where the bank keeps 5 ps
(its sign-off hold is within 1 ps of the router's). The ECO added 1,636
cells and ended at +85.5 ps setup and +15.1 ps hold. The second run was
stopped during DRC, and the third ran on the final layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.50%, VSS 0.40%, at most 2)
   PASS  mutants      2 of 2 items passed   (27 of 30, 18 of 20)
   PASS  drc          3 of 3 items passed   (306 of the die's 1530 windows)
   FAIL  levels       pct_bank: no run of its own has judged this GDS
   figures: setup_slack_ns=0.087904 hold_slack_ns=0.011069
            die_area_um2=1.4649e+05 cell_area_um2=2743.3 synth_cells=8804

Every check of the top passed but levels. The flows had been rebuilt since
the bank's own run, and the bank's GDS, whose DEF and netlist came out the
same, carries the time it was written, so the top no longer saw a bank run
on the GDS it merged. After the bank's run was repeated on the
rebuilt GDS (SIGNOFF PASS again, with the same figures), ``--only levels``
passed, and a last full run of the top ended in SIGNOFF PASS, 29 checks
passed, with the figures above and the block's power, 516 mW at TT on the
workload, now that each bank counts with its own run. Both levels' figures
are in runs/signoff.csv.

The flat timing across the levels (``make flat-timing``) on these layouts
passed in both modes at SS and FF: setup +30.4 ps at SS (the bank's own
worst path), hold +9.1 ps at FF, and at most 31 ps at SS and 32 ps at FF
between the clock arrivals of a top register and a bank register on one path.

Run 14: the respin's spare trial
--------------------------------

The respin's two changes were tried as an ECO on the routed base bank
(``make bank-respin``) before the base was signed off, each time on a base
rebuilt with the provisions of the try before. Figures are the router's
extraction at SS against the tree's bound of the period less 200 ps, which
the constraints put on every path into the tree's registers.

.. list-table::
   :header-rows: 1

   * - Base provision
     - Respin in spares
     - Worst respin path
     - Slack (ps)
   * - tie input live at each node's compare, lowest bit
     - 37 gates: current path decode, level-two pick compare, sticky bit
     - ``tree_current_path_in`` to ``u_min_tree.g_eight.t1_ecn[19]``
     - -649.7
   * - current path decoded in the base
     - 28 gates
     - the decode (an AND4x1 with 16 fF of new wire) into the level-one
       compare's ripple, then the level-two spares
     - -360.1 (-273.4 through spares)
   * - the rule's gates in each node, switched by a tie cell
     - 15 gates
     - through the now-live rule, which repair had left alone
     - -512.3
   * - the rule's gates switched by a register that loads a tie cell
     - 15 gates, the tie rule one inverter
     - ``stat_word[15]`` through a spare NOR2 (bank output budget)
     - -9.2
   * - as above, bit 15 held inverted in its flop
     - 14 gates and the flop
     - the flop's input, after 7 spare gates and 60 um of wire
     - -18.0, then +94.9 with the flop half way
   * - as above, the flop on the nearest chain
     - 14 gates and the flop
     - none of the respin's; worst path of the bank
     - +29.0, hold +9.6

The tie input enters the synthesized compare at the first stage of its
ripple, and the spares are x1 cells with cluster wiring, so no mapping of
the rule's decode onto spares met the period behind the late level-one
picks: the path was still 73 ps over the period with the current path
decoded in the base. With the rule built into the base behind a register,
the tree keeps +64.9 ps against its bound with the rule's gates in, in the
base and in the respin alike, and the respin turns it on with one inverter.
A constant from a tie cell in place of the register hid the rule's paths
from timing, and repair never sized them (-512.3 ps once live).

The first complete respin put bit 15 through a spare NOR2 after the flop
and missed the bank's 300 ps output budget; holding the bit inverted lets
the flop's own output drive the pin (+73.7 ps). Put beside the status valid
register, the flop and its logic loaded that register's output, and
``stat_valid`` missed its budget by 4.1 ps; taking the chain and clock leaf
of the scan flop nearest the spare flop left every path met. The design
review of the respin's plan then showed the ECO emptying the D stage's
cluster of NAND2 (26.9 um from a free NAND2 afterwards); keeping each
cluster's last free spare of a master gave 15.7 um at no cost in timing.

On the final base, the ECO uses 14 spare gates and one spare scan flop,
routes 0 violations, and leaves setup +29.0 ps and hold +9.6 ps on the
router's extraction. The base itself is at 53.6% utilization with 2.25% of
spares.

Run 15: the first make signoff from a clean clone
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of c854d52,
with ``build/`` linked to an empty folder. Both levels built to GDS. The bank's
GDS and DEF came out byte for byte as in the working tree's build, now that
the GDS carries fixed time stamps. The bank passed (SIGNOFF PASS, 28 checks).
The top failed one item of its slack check:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 564 s
           fail output_setup/func/SS: -0.007155 ns (at least 0), u_bank_5/scan_out[1] to scan_out[11]; 1 of 63 endpoints miss

The path runs from bank 5's second scan chain to the west edge through nine
repeaters. On the router's extraction the timing ECO's hold buffers had
already left it 40.2 ps short (``eco: after, worst setup -40.2 ps``), and the
stage ended after its one round. Sign-off had passed the same layout
before, by a few ps, against an earlier mean clock arrival: the base's
constant bit 15, put under case analysis at the top for the ``constrained``
and ``crossings`` checks, took eight status registers out of the mean that
sign-off takes the port budgets from, and moved the reference pin from an
egress register to a dispatch register. Moving the case analysis after the
budgets in the constraints changed nothing (sign-off resolves the mean on
its own), so the fix is in the ECO: a second round when the first leaves
setup, hold or slew to repair. The top's second round resized four nets and
ended at +54.0 ps setup and +10.8 ps hold; sign-off's slack, electrical and
constrained checks then passed on it (setup +83.4 ps). The bank needs no
second round and is unchanged. The run was stopped before its respin steps.

Run 16: make signoff from a clean clone, base signed off
--------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8
SIGNOFF_JOBS=8`` on a clean clone of dbcea33, ``build/`` linked to an empty
folder. The base's steps all passed; runs/run16_signoff.txt has the verdict
and every check's line of each sign-off run and the lines of the project's
checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``pct_bank`` sign-off
     - SIGNOFF PASS, 28 checks; setup +37.4 ps, hold +6.2 ps, IR 0.91%
     - 925 s
   * - ``euphrates_pct`` sign-off
     - SIGNOFF PASS, 30 checks; setup +83.4 ps, hold +10.8 ps, IR 1.59%
     - 2,071 s
   * - ``sim``
     - 13 of 13 runs pass
     - 53 s
   * - ``scan-sim-bank``, ``scan-sim-top``
     - both bank chains and all 19 top chains shift end to end
     - 5 s, 272 s
   * - ``reset-x``
     - pass
     - 0 s
   * - ``flat-timing``
     - setup +32.1 ps at SS, hold +10.6 ps at FF, 55.5 ps of skew across
       the boundary at SS (limit 60)
     - 38 s
   * - ``check-targets``
     - 11 of 11 lines pass: utilization 53.6%, channels 3.98 to 4.03 um,
       SLVT 6.7%, spares 2.25% within 16.7 um, IR 2.42% (VDD) and 2.49% (VSS)
       of 3%, latency 13 cycles, throughput 100.00%
     - 36 s

The top's IR drop is now 1.51% (VDD) and 1.59% (VSS) of its 2%, against
0.50% and 0.40% in run 12; the bank's is unchanged at 0.91%. The top's power
is the same (515 mW at TT), so the difference lies in how the top's drop is
computed with the banks' own runs; it was not traced further. Both rails
keep 0.5% of the 3% between the levels.

The respin's steps then ran on the same clone. The respun bank's DEF and the
top's GDS with the respun banks came out byte for byte as in the working
tree's build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``pct_bank_respin`` sign-off
     - SIGNOFF OPEN, 28 checks passed; ``frozen`` open: 38 VIA12 landings on
       M1 differ from the base (signoff/pending); setup +36.6 ps, hold
       +6.1 ps, mutants 30/30 and 20/20
     - 1,116 s
   * - ``euphrates_pct_respin`` sign-off
     - SIGNOFF FAIL, 29 checks passed; ``frozen`` could not run, since the
       configuration named the base top's DEF as both start and final
       layout; ``levels`` open with the bank's run; setup +83.4 ps, hold
       +10.8 ps
     - 2,472 s
   * - ``sim-respin``
     - 16 of 16 runs and the bank bench pass, each replayed against the
       respin's model
     - 89 s
   * - scan shift, reset, flat timing, targets on the respin
     - all pass: setup +36.2 ps at SS and hold +10.7 ps at FF flat; spares
       2.19% within 16.7 um of a free spare of each kind
     - 364 s

The top's configuration now compares a copy of the base top's DEF, made by
``make top-respin``, with the base's; that was not run again in this
session.

Run 17: make signoff with the layer comparison, and the release runs
--------------------------------------------------------------------

Run 16 left the respin's layer comparison open on 38 nets whose V1 vias
(VIA12) on M1 pins differ from the base. We first looked for a way to keep
the vias. A trial ECO on the working tree, not kept, left the wires of the
base nets that only gain a pin in place, and the router went on from
them. It still landed new vias on the used spares' pins, moved some on the
pins of the nets it extended, and rerouted the spare ties that lose pins
(38 nets again). Each via that the change
lands sits on a pin, and a V1 via's M1 enclosure is 18 x 22 nm, so we then
compared the two GDS files themselves, layer by layer with every layer
merged. The bank and the top with the respun banks are the same on M1 and
on every layer below it; only V1 and the layers above differ, as the plan
allows. ``scripts/layer_compare.py`` makes that comparison, ``make
respin-layers`` runs it on both levels and ``make signoff`` runs it last.
Given a copy of the respin's bank GDS with one M1 rectangle added, it fails:

.. code-block:: text

   M1 19/0            162644   162645 merged shapes,     1 differing polygons,    0.0002 um2  FAIL
   layer_compare: FAIL M1 19/0 in cell pct_bank: differs at 15.000 15.000 15.005 15.050
   layer_compare: FAIL (1 differences below V1)

The sign-off command's frozen table counts each such via as a change on M1
whatever the M1 under it, and it refuses to compare the respin top, whose
layout is the base's byte for byte ("frozen.start is the final layout
itself"); the base top's database as start can't be read by it either
(database schema 0.139 against its 0.129). Both are now tool rows in
signoff/pending, with the layer comparison standing in.

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8
SIGNOFF_JOBS=8`` then ran on a clean clone of 3c29632 with ``build/``
linked to an empty folder, in 2 h 13 min. Every step passed, and
runs/signoff.csv came out unchanged. runs/run17_signoff.txt has every
check's line of each sign-off run and the lines of the project's checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``pct_bank`` sign-off
     - SIGNOFF PASS, 28 checks; setup +37.4 ps, hold +6.2 ps, IR 0.91%,
       mutants 28/30 and 20/20
     - 809 s
   * - ``euphrates_pct`` sign-off
     - SIGNOFF PASS, 30 checks; setup +83.4 ps, hold +10.8 ps, IR 1.51%
       (VDD) and 1.59% (VSS), mutants 29/30 and 18/20
     - 2,019 s
   * - base checks
     - ``sim`` 13 of 13 runs, both scan shifts, ``reset-x``, flat timing
       (setup +32.1 ps at SS, hold +10.6 ps at FF, 55.5 ps of boundary
       skew), ``check-targets`` 11 of 11 lines
     - 397 s
   * - ``pct_bank_respin`` sign-off
     - SIGNOFF OPEN, 28 checks passed; ``frozen`` open on the tool row
       (layer/M1, 38 nets; placement, base layers, pins, pin order,
       outline, ports and the clock tree but the new flop kept; 49 nets
       rerouted, no cell moved or resized); setup +36.6 ps, hold +6.1 ps,
       mutants 30/30 and 20/20
     - 1,052 s
   * - ``euphrates_pct_respin`` sign-off
     - SIGNOFF OPEN, 29 checks passed; ``frozen`` open on the tool row,
       ``levels`` open with the bank's run; setup +83.4 ps, hold +10.8 ps,
       IR 1.51% and 1.59%, mutants 28/30 and 18/20
     - 2,408 s
   * - respin checks
     - ``sim-respin`` 16 of 16 runs and the bank bench, both scan shifts
       (bank chain 0 now 1,591 flops), ``reset-x``, flat timing (setup
       +36.2 ps, hold +10.7 ps), ``check-targets`` 11 of 11 lines (spares
       2.19%, 16.7 um)
     - 539 s
   * - ``respin-layers``
     - bank and top: every layer below V1 the same; V1 differs in 244
       polygons, M2 to M6 in 257, 298, 148, 71 and 30
     - 354 s

The bank's ``frozen`` figures count two cells removed. They can only be the
base's two tie cells whose nets the change takes over: they are the only
cells left with no connection, both keep their place in the layout and in
the netlist, and the placement item finds no start cell moved or removed.

The release runs of the base followed on the same clone and build:
``signoff run signoff/pct_bank.toml --release -j 8`` gave SIGNOFF PASS
with 29 checks passed in 858 s, and ``signoff run
signoff/euphrates_pct.toml --release -j 8`` SIGNOFF PASS with 31 in
2,226 s; each also held its figures to runs/signoff.csv (``record``). The
respin's levels end in SIGNOFF OPEN, which a release run does not allow, so
none was made for them.

Run 18: release 1.0 measured again
----------------------------------

Release 1.1 recovers power, so release 1.0 was rebuilt from 3c29632 (its
layouts equal run 17's) and measured by part with ``--only`` runs of the
sign-off command and ``scripts/power_parts.py`` on each run's
``power/instances.tsv``. The top's figure holds the eight banks at the power
of the bank's own run, which the command adds to each bank instance.

.. list-table::
   :header-rows: 1

   * - Part (mW, TT, sustained workload)
     - Bank
     - Top's own
   * - memories, stated power (``power.macro_mw``)
     - 34.00
     - 0
   * - memories, Liberty internal power (1.345 pJ on every clock edge)
     - 21.90
     - 0
   * - memories, Liberty leakage
     - 1.16
     - 0
   * - scan flops
     - 3.88
     - 2.06
   * - clock tree buffers
     - 1.52
     - 1.57
   * - clock gates
     - 0
     - 0.03
   * - hold buffers
     - 0.16
     - 0.55
   * - the rest
     - 0.89
     - 2.94
   * - sum
     - 63.51
     - 7.15 (515.27 with the banks)

Hold repair names its buffers ``hold<N>``. The bank held 1,470 of them
(122.4 um2, 4.6% of its cell area) and the top 4,447 (356.4 um2, 12.5%).

The top's IR drop read 0.50% (VDD) and 0.40% (VSS) in run 12 and 1.51% and
1.59% in runs 16 and 17. Nothing that feeds the check changed between the
two runs: the feed points, the top's grid, ``scripts/feed_points.py``, the
bank's grid and the limit are the same. What changed is the power the banks
brought. A bank counts at the top with the power of its own sign-off run,
and only of a run that read the bank's GDS; its Liberty views state no
power, so without such a run a bank counts 0 mW. Run 12's IR figures came
from the run whose ``levels`` check found no bank run on that GDS, so the
top was judged on its own 7 mW. The same pair on one layout:

.. list-table::
   :header-rows: 1

   * - Top's inputs
     - Power
     - VDD
     - VSS
     - Worst drop
   * - banks without a run on their GDS, as in run 12
     - 7.15 mW
     - 0.46%
     - 0.59%
     - clock buffers in the strips
   * - banks with their own run, as in runs 16 and 17
     - 515.27 mW
     - 1.51%
     - 1.59%
     - the banks' supply connections (banks 5 and 6)

.. code-block:: text

   note: the power of pct_bank is only what Liberty and power.macro_mw state, if anything
   pass drop/VDD: 0.461 % (at most 2), 3.23 mV at clkbuf_7_4__f_clk (414.45, 149.85)
   note: each pct_bank counts with the 63.51 mW of its own run
   pass drop/VDD: 1.5084 % (at most 2), 10.6 mV at u_bank_6 (730.92, 59.668)

So 1.51% and 1.59% were right, and run 12's figures left out 98.6% of the
block's current. Run 11's 0.48% and 0.46% at the 20 um pitch are close to
the figure without banks and were most likely made the same way; that run
was not repeated. A top IR figure counts only where its power note says
that each bank counts with the power of its own run.

The respun bank's frozen table counts ``cells_removed 2``. No item of the
report names them. A comparison of the two final netlists names them: they
are ``u_min_tree.u_tie_rule.u_tie`` and ``u_status.u_reserved.u_tie``, the
two tie cells whose nets the change hands to a spare inverter (the tie
rule's switch) and a spare buffer (bit 15). Both keep their place and
master in the respun layout, with their one pin unconnected. The figure
counts only cells with a connected pin, so the two drop out of it, while
the placement item compares the place and master of every start cell and
finds both unchanged.

Run 19: layouts with the clock gates
------------------------------------

The first layouts with the gates hung each memory's gate on the nearest
register leaf by hand, as release 1.0 hung the memories. The gates then
brought the memories' clocks 250 ps after the registers', and the bank's
tree step needed 3,445 hold buffers:

.. code-block:: text

   454.03 source latency g_way[2].u_tag_ram.u_macro/clk ^
   -179.14 target latency row[12]$_DFF_P_/CLK ^
   repair: 55 cells from setup repair, 3445 from hold repair

Left to the tree builder, which sees only the gate's clock pin, the
memories came out at 233 ps against registers at 178 to 244 ps, and hold
repair took 1,124 buffers, as many as release 1.0's tree step. Some
memory gates had also landed on leaves behind other gates; the free-clock
test that prevents it now guards the respin's sticky flop.

The first sign-off power run of that bank failed its workload on the
final netlist (``response with no waiting lookup``), and the bank's unit
bench on the netlist of each stage showed the placed netlist right and the
tree's wrong. The new stitch after the tree had walked from a scan output
back through a buffer whose output also fed logic, and hung the new last
flop on it. The walk now stops at such a buffer, and the tree's netlist
passes the bench. The equivalence check in CI proves only the placed
netlist, so this was caught by the sign-off command's ``equiv`` and
``gatesim`` on the final one. The command's RTL reader took the queue
entries, written from one process each, as a memory; they are now packed
arrays.

On the layouts of 409f38a both levels passed every check but ``record``
(new figures), the top's ``rebuilt`` (views not written) and ``levels``
(the bank's verdict):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 17, 18)
     - Run 19
   * - bank power
     - 63.5 mW
     - 45.5 mW
   * - block power
     - 515.3 mW
     - 371.0 mW
   * - bank setup and hold
     - +37.4 / +6.2 ps
     - +36.1 / +9.8 ps
   * - top setup and hold
     - +83.4 / +10.8 ps
     - +66.8 / +7.0 ps
   * - hold buffers, bank and top's own
     - 1,470 and 4,447
     - 1,787 and 1,136
   * - clock tree buffers, bank and top
     - 78 and 408
     - 225 and 466

The top's chains, stitched again by leaf, cross between leaves 307 times,
and its hold buffers fell to a quarter. The bank gained 317, most of them
in the routing step's repair, as its 44 gates add subtrees that the builder
balances within its 30 ps bound.

Run 20: make signoff of release 1.1
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8
SIGNOFF_JOBS=8`` ran on a clean clone of 2bdff71 with ``build/`` linked to
an empty folder, in 2 h 34 min on 15 cores (beside a CI run for part of
it). Its final DEF files of both levels equal those of run 19 byte for
byte. runs/run20_signoff.txt holds the lines of every step.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``pct_bank`` sign-off
     - SIGNOFF PASS, 28 checks; setup +36.1 ps, hold +9.8 ps, power
       45.48 mW, IR 0.62%, mutants 28/30 and 20/20
     - 807 s
   * - ``euphrates_pct`` sign-off
     - SIGNOFF FAIL on ``rebuilt`` alone (29 passed): the layout placed 203
       pins in another order than doc/pin_order.csv; setup +66.8 ps, hold
       +7.0 ps, power 370.99 mW, IR 1.08% and 1.14%, mutants 28/30 and 18/20
     - 2,138 s
   * - base checks
     - ``sim`` 13 of 13, both scan shifts, ``reset-x`` pass; ``flat-timing``
       fails on 66.4 ps of boundary skew at SS (setup +36.1 ps, hold
       +7.0 ps); ``check-targets`` 10 of 11 lines, the same skew failing
     - 444 s
   * - ``pct_bank_respin`` sign-off
     - SIGNOFF OPEN, 28 passed; ``frozen`` open on the tool row (layer/M1,
       41 nets); setup +36.1 ps, hold +9.8 ps, power 45.48 mW
     - 1,358 s
   * - ``euphrates_pct_respin`` sign-off
     - SIGNOFF FAIL on ``rebuilt`` (the same pin order), ``frozen`` and
       ``levels`` open; power 371.01 mW
     - 2,982 s
   * - respin checks
     - ``sim-respin`` 16 of 16 and the bank bench, both scan shifts,
       ``reset-x`` pass; ``flat-timing`` (setup +18.1 ps, hold +7.0 ps) and
       ``check-targets`` fail on the same skew (spares 2.19%, 17.5 um)
     - 700 s
   * - ``respin-layers``
     - bank and top: every layer below V1 the same; V1 differs in 170
       polygons and M2 in 302 in the bank
     - 497 s

The boundary skew is the one new miss. The bank's boundary registers now
arrive 361 to 408 ps after the top's clock pin at SS, where release 1.0's
spread over about 10 ps, because the bank's tree balances its 44 gated
subtrees only within the builder's 30 ps bound and the free port registers
fall at the early end. The top's registers, balanced to the bank model's
mean, arrive at 388 to 431 ps, and the worst pair joined by a path,
``u_dispatch.lkp_tick[0]`` into bank 2's ``lkp_tick_q[0]``, is 66.4 ps
apart. Setup and hold across the levels still pass. It stands in
signoff/pending; the fix is a tighter bound at the bank's port registers or
a top balanced against their arrival, and another ``make signoff``.

The pin order moved because the pin placer orders each edge's pins by the
placed design, which the gated bank changed. Commit 9c5842e takes the new
order into doc/pin_order.csv. On the same build, the release run of the
bank, ``signoff run signoff/pct_bank.toml --release -j 6``, gave SIGNOFF
PASS with 29 checks, and the top's, from a clone at 9c5842e, gave SIGNOFF PASS with 31 checks, the recorded figures among them. So the top's sign-off passes at 9c5842e, but not within one ``make signoff`` run.

The top's mutant draw left four survivors, one of them new: bank 3's
pending-row gate clocked by the inverted clock, which no port sees. The
bank bench's phase check of bf77b96 fails on it (doc/verification.rst);
no sign-off run has drawn again since. The respin top's draw also left a
tag memory's address bit 5 stuck at 0 in bank 7, which was not analysed.

Run 21: the boundary skew, and make signoff of release 1.1 again
----------------------------------------------------------------

Run 20's one miss was 66.4 ps of clock skew at SS between
``u_dispatch.lkp_tick[0]`` and bank 2's ``lkp_tick_q[0]``. Its cause was
read on a rebuild of 3832e13 (the same layouts), timed flat as
``make flat-timing`` does but on the flow's own extraction, with every
register pair between the levels listed:

- The bank's boundary registers were not the cause. Behind each bank's
  clock pin they spread over 18 ps (177 to 197 ps), and the pins
  themselves over 20 ps (179 to 199 ps).
- The top's registers on those paths arrived at 377 to 398 ps, but for 16
  at 422 ps: the lookup bus's tick word. The placer had put it in the north
  strip beside its source, while the rest of the bus and every bank pin it
  drives are in the south strip. The bus's clock gate, placed between them
  in the channel between banks 2 and 3, fed both strips, and its north
  branch came 13 ps late on the tree's estimate and 32 ps late once routed.

Probes, each a top rebuilt from placement or from the tree, timed flat on
the flow's extraction at SS (run 20's 66.4 ps read 62.2 ps there):

.. list-table::
   :header-rows: 1

   * - Probe
     - Skew (ps)
     - Result
   * - ``-clone_clock_gates`` on the tree
     - 62.2
     - no gate was copied; the same tree
   * - ``repair_clock_tree`` after the tree and after routing
     - 69.4
     - worse, and setup failed by 6 ps
   * - a separate gate for the tick word in the RTL
     - not timed
     - 203 pins moved and global routing overflowed by a track
   * - placement regions holding each bus in its strip
     - not timed
     - the regions took the strips' middle from every other cell; 1,210
       nets had to cross one channel and global routing failed
   * - bus registers moved to their strip after global placement
     - 39.9
     - setup -6 ps: the inverters behind the moved flops stayed in the north
       strip
   * - the same, the logic placed again around the held registers
     - 58.7
     - now the top's status registers arrive late: its tree, balanced on
       estimates from wire values, put the bank pins 33 ps and its
       registers 12 ps later than extraction did
   * - the same, the tree estimated from the extraction rules
     - 39.8
     - setup +28.0 ps, hold +5.4 ps flat; kept (e00a17b); with a 20 ps setup
       margin in repair as well, 46.8 ps

Commit e00a17b holds the last probe. Its layouts equal the probe's, and the
pin order is unchanged.

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8
SIGNOFF_JOBS=8`` then ran on a clean clone of e00a17b with ``build/``
linked to an empty folder, in 1 h 30 min on 15 cores; nothing else ran
beside it. runs/run21_signoff.txt holds the lines of every step.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``pct_bank`` sign-off
     - SIGNOFF PASS, 28 checks; setup +36.1 ps, hold +9.8 ps, power
       45.48 mW, IR 0.62%, mutants 28/30 and 20/20 (the same layout as run 20)
     - 672 s
   * - ``euphrates_pct`` sign-off
     - SIGNOFF PASS, 30 checks; setup +106.5 ps, hold +7.3 ps, power
       370.36 mW, IR 1.14%, mutants 28/30 and 18/20
     - 1,453 s
   * - base checks
     - ``sim`` 13 of 13, both scan shifts and ``reset-x`` pass;
       ``flat-timing`` passes (setup +36.1 ps, hold +4.7 ps, skew 53.9 ps at
       SS and 35.9 ps at FF); ``check-targets`` 11 of 11 lines
     - 319 s
   * - ``pct_bank_respin`` sign-off
     - SIGNOFF OPEN, 28 passed; ``frozen`` open on its tool row (layer/M1,
       41 nets); mutants 30/30 and 20/20
     - 770 s
   * - ``euphrates_pct_respin`` sign-off
     - SIGNOFF OPEN, 29 passed; ``frozen`` open on its tool row and
       ``levels`` on the bank's verdict; power 370.39 mW
     - 1,444 s
   * - respin checks
     - ``sim-respin`` 16 of 16 and the bank bench, both scan shifts,
       ``reset-x``, ``flat-timing`` (setup +36.1 ps, hold +5.1 ps, skew
       53.9 ps) and ``check-targets`` (spares 2.19%, 17.5 um) pass
     - 302 s
   * - ``respin-layers``
     - bank and top: every layer below V1 the same
     - 164 s
   * - release runs, same clone and build
     - ``signoff run signoff/pct_bank.toml --release -j 8``: SIGNOFF PASS,
       29 checks (mutants 28/30 and 14/20, doc/verification.rst);
       ``signoff run signoff/euphrates_pct.toml --release -j 8``: SIGNOFF
       PASS, 31 checks, with the recorded figures
     - 537 s (beside a rebuild of the top) and 1,265 s (beside a CI run)

The top's boundary registers now arrive 370 to 407 ps after the clock pin
at SS and the banks' 346 to 381 ps; the worst pair on one path is bank 5's
status word into the top's ``u_config.stat_word[87]``, 53.9 ps apart. The
sign-off extraction reads the top's late end some 20 ps later than the
flow's did, so 6 ps of the budget remain. The top's own hold buffers are
1,537 (122.8 um2, 0.23 mW), against 1,136 in run 20, and its SLVT share
rose from 12.7% to 16.6% of its cells, with a tree balanced anew.

The base top's draw of mutants left the four survivors of run 20. The
respin top's draw left the inverted gate clock, the two scrub survivors and
the tag memory's address bit 5 stuck at 0 in bank 7 way 0, as in run 20;
the bank's unit bench catches the last on a scratch copy of the RTL
(doc/verification.rst).

