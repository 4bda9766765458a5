Run 13: four scorers per bank
=============================

The specification accepts 4 to 8 scorers per bank, and the delivered bank has
8. This run built the bank at ``SCORERS`` = 4 in synthesis and in its unit
bench, to see what the smaller bank saves and whether it still works. Both
take the value from make and write into folders of their own, so the
delivered netlist and the CI runs stay at 8:

.. code-block:: text

   make synth-bank-scorers SCORERS=4    build/pct_bank/scorers4/synth
   make sim-bank SCORERS=4              build/sim/bank-scorers4

The base was commit 8c55a55 with the bench and make changes that came with
this run. Synthesis at 8 is the delivered ``make synth-bank`` of the same tree.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``SCORERS`` = 8
     - ``SCORERS`` = 4
   * - cells, the 9 memories included
     - 13,996
     - 11,714
   * - registers
     - 3,180
     - 3,265
   * - standard-cell area
     - 2,134 um2
     - 1,842 um2
   * - SLVT share of cells
     - 3.3%
     - 2.8%
   * - worst slack, ideal clocks, before repair
     - -282.7 ps
     - -213.6 ps
   * - total negative slack, as above
     - -18,652 ps
     - -19,904 ps

Four scorers save 2,282 cells and 292 um2, 14% of the standard-cell area.
Registers grow by 85 net, since the second pass adds the upper half of the
row, a tree stage and two lane stages, while the registers of four scorers
go. The worst path is the same at both values, from the issue logic to
the data memories' address pins, which placement repairs in the delivered
bank:

.. code-block:: text

   Startpoint u_issue.queued$_DFF_P_/CLK, rising edge of clk
   Endpoint g_way[0].u_data_ram.u_macro/addr_in[1], slack -213.5874

Unit bench
----------

The bench builds with ``BANK_SCORERS`` defined and passes with every case
and check of the delivered run:

.. code-block:: text

   NOTE saturated from ready to slot 403, the scrub took slots 128 256 384
   NOTE 24 lookups of different words issued in 24 slots
   NOTE 156 lookups checked over 55614 cycles
   BENCH PASS

Two expectations depend on the scorers. A lookup of a word whose flowlet
write is still under way issues 10 cycles after the writer instead of 8,
because that write lands two cycles later. The bench now expects 10 at 4,
and fails with 8 there (``issued 10 cycles after the writer, not 8``).

The lookup rate does not halve, as the specification expects at 4. The row
is scored in two passes a cycle apart, and these fill the two cycles of the
slot, so lookups of different words still issue one per slot. The bench now
measures this at both values, 24 lookups in 24 slots. A temporary count in
the bench, not kept, gave 8 to 9 cycles from a lookup's input to its
response at 8 scorers and 10 to 11 at 4, the two cycles that the plan gives.

Not run
-------

Layout, timing after placement, the top-level bench and the sign-off checks
were not run at 4, so the figures above are synthesis estimates. The
top-level bench takes the bank as the RTL states it and has no build at
another value.
