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

