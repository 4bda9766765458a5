Euphrates-PCT integration notes
===============================

Euphrates-PCT (``euphrates_pct``) is delivered as one hard block in ASAP7,
899.748 x 162.810 um, with eight copies of the hardened partition
``pct_bank`` in a row and 72 memories inside them. It sits between the
transport engine on its north side and the packet scheduler on its south
side, with the register port and scan on its west edge. Nothing connects on
the east edge. What the ports and registers do is specified in
doc/interface.rst, and how the block is built in doc/plan.rst. These notes
give what the chip team needs to place, connect, time and feed the block,
and which files it gets.

Outline and layers
------------------

The top routes its signals on M2 to M7 and the banks theirs on M2 to M6,
with M1 for the cells' pins and rails. M8 and M9 carry only power. The
block's abstract obstructs M1 to M9 over the whole outline, so no chip wire
may cross it, and the supply pins are reached on M9 only. Signal pins are on M5 on the north and south
edges and on M4 on the west edge.

The memories (``fakeram7_64x256``, ``fakeram7_64x28`` and ``fakeram_256x64``)
are the platform's abstract macros. Their cells in the GDS are empty, so the
memory layouts must be merged in by cell name before the chip's DRC and LVS.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Function
     - ``func``
     - ``shift``
   * - ``clk``
     - south, x = 449.868 um
     - core clock
     - 1.000 ns (1.0 GHz; 1.111 ns in releases 1.0 and 1.1)
     - 10 ns
   * - ``rst_n``
     - south
     - core reset, active low
     - asynchronous
     - asynchronous
   * - ``reg_clk``
     - west
     - register port clock, asynchronous to ``clk``
     - 5.0 ns (200 MHz)
     - 10 ns
   * - ``reg_rst_n``
     - west
     - register port reset, active low
     - asynchronous
     - asynchronous

Both clocks are timed with 30 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation. Each reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain, so the reset pins need no
timing against the clocks beyond a bound of one period of their own clock
from the pin to the synchronizer.

Inside the block most of ``clk`` is gated. Each bank gates the clock of
every memory by the memory's own enable and the clocks of its queue
entries, pipeline fields, scorers, lanes and minimum tree by the pipeline's
valid bits, and the top gates its ingress and response queues and spine
buses. The gating changes nothing at the ports, and its timing is inside the
block's models. Every gate passes every edge while ``scan_en`` is 1, so a
shift clocks every flop and every memory, and the memories' contents are not
kept across a shift.

The two resets are independent, and each can be used alone.

* ``rst_n`` alone resets the core: the destination table, the flowlet table,
  the queues, the time base, the configuration registers and the status
  words. ``ack_ready``, ``lkp_ready`` and ``rsp_valid`` fall within four
  ``clk`` edges after ``rst_n`` is first sampled low. Acknowledgments
  accepted before the reset takes effect are dropped, and accepted lookups
  that have not been answered get no response. The three outputs stay low
  until every bank has cleared its tables, at most 600 cycles after the
  release edge (the second ``clk`` edge at which ``rst_n`` is sampled
  high). The register port keeps working. An
  access that the core had already carried out completes with its earlier
  result, and one that it had not waits and is then carried out on the
  reset values. Software must write the weights and the flowlet gap again
  after a core reset.
* ``reg_rst_n`` alone resets the register port front end and the core side
  of its handshake. ``reg_ack`` is low from the first ``reg_clk`` edge after
  ``reg_rst_n`` falls, and a ``reg_ack`` already high then completes its
  access. An access under way is carried out at most once and gets no
  ``reg_ack``, and a status read cut off after its bank captured the word
  loses the events in it. Traffic on the acknowledgment, lookup and response
  ports goes on undisturbed.

``rst_n`` must be the NIC's core reset, because the block's time base counts
``clk`` cycles from its release and the echoed send times in the
acknowledgments are expected on the same count (doc/interface.rst, Time
base). ``rst_n`` must be held low for at least one ``clk`` edge.

Ports and timing budgets
------------------------

Every output comes from a register. Every input goes to a register next to
its pin, except ``rsp_ready``, which loads the two-entry output skid buffer
beside the south pins directly. The budgets below are the delays outside the
block, as the specification sets them and ``constraints/euphrates_pct.sdc``
applies them. An input budget is the latest arrival of the input after the
clock edge, and an output budget the time that the neighbor's capture
needs after the pin. Every minimum delay is 0, so hold is checked as if
the neighbors' registers sat at the pins with no delay between.

.. list-table:: Budgets by mode
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - ``func`` in / out
     - ``shift`` in / out
   * - Acknowledgments
     - ``ack_valid``, ``ack_data[95:0]`` in, ``ack_ready`` out
     - north
     - ``clk``
     - 500 / 500 ps
     - 2.0 / 2.0 ns
   * - Lookups
     - ``lkp_valid``, ``lkp_data[63:0]`` in, ``lkp_ready`` out
     - south
     - ``clk``
     - 450 / 450 ps
     - 2.0 / 2.0 ns
   * - Responses
     - ``rsp_ready`` in, ``rsp_valid``, ``rsp_data[23:0]`` out
     - south
     - ``clk``
     - 560 / 560 ps
     - 2.0 / 2.0 ns
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]`` in,
       ``reg_ack``, ``reg_rdata[31:0]`` out
     - west
     - ``reg_clk``
     - 2.0 / 2.4 ns
     - 2.0 / 2.0 ns
   * - Core scan chains
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - west
     - ``clk``
     - 200 / 200 ps
     - 2.0 / 2.0 ns
   * - Register port scan chain
     - ``scan_in[18]``, ``scan_out[18]``
     - west
     - ``reg_clk``
     - 1.0 / 1.0 ns
     - 2.0 / 2.0 ns
   * - Scan enable
     - ``scan_en``
     - west
     -
     - held at 0
     - held at 1

An interface's budget holds for its signals in both directions, so each
ready has the budget of its own interface. The scan ports have a fifth of
their clock's period in ``func``, and every port has a fifth of the 10 ns
period in ``shift``. Each input is timed as driven by a
``BUFx4_ASAP7_75t_L`` and each output into 5 fF, so a neighbor that loads a
pin with more needs a buffer next to it.

The budgets are counted from the clock edge as it reaches the block's own
registers, not from the ``clk`` pin (the mode SDCs below name one register
clock pin as ``-reference_pin``). The chip's tree must therefore bring
``clk`` to the neighbors' port registers at about the time it reaches this
block's registers. The top's timing models give that insertion delay, here
for a sharp edge at the pin:

.. list-table:: Clock insertion from the pin, from the base timing models of run 27
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 359 to 445 ps
     - 272 to 332 ps
     - 221 to 276 ps
   * - ``reg_clk``
     - 95 to 100 ps
     - 76 to 80 ps
     - 65 to 68 ps

``scan_en`` drives a buffer tree into every bank, which takes nearly a
whole functional cycle (the SS model asks for 1.07 ns of setup before
``clk``). It must change only while the clocks run at the shift rate or are
stopped. The register port and the core exchange each access through a four-phase
handshake with two-flop synchronizers, so no path between ``reg_clk`` and
``clk`` needs to be timed outside the block.

Pin order
---------

``doc/pin_order.csv`` lists every signal pin with its direction, layer,
edge, order along the edge and the centre of its shape in um from the die's
lower left corner. It was generated by ``scripts/pin_order.py`` from the
top's final DEF of release 1.1 and must not be edited. Order counts from 1,
west to east on the north and south edges and south to north on the west
edge.

The top's floorplan places every signal pin from this file, at the centre
and on the layer of its row, with release 1.1's shape of 0.024 x 0.084 um,
so the pins stay where release 1.1 put them. The bank's floorplan does the
same from ``doc/pct_bank_pin_order.csv``, written from the bank's final DEF
of release 1.1, so the bank's abstract keeps its pins too. A port that is
missing from its file, or a row that names no port, stops the floorplan. A
new port therefore needs a row in the file first. ``make pin-order`` writes
both files again from the final layouts into ``build/views/base/``, and the
top's sign-off run holds the committed top file equal to the rebuilt one.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Pins
     - Span (um)
   * - north
     - M5
     - 1 to 98
     - the acknowledgment port
     - x 395.724 to 504.012
   * - south
     - M5
     - 1 to 67
     - the lookup port, with ``rst_n`` at 65
     - x 395.724 to 420.876
   * - south
     - M5
     - 68
     - ``clk``
     - x 449.868
   * - south
     - M5
     - 69 to 94
     - the response port
     - x 459.468 to 476.652
   * - west
     - M4
     - 1 to 39
     - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - y 2.220 to 18.828
   * - west
     - M4
     - 40 to 116
     - the register port with ``reg_clk`` (89) and ``reg_rst_n`` (108)
     - y 148.044 to 160.620
   * - east
     -
     -
     - none
     -

Within a group most pins stand on neighboring tracks, 0.096 um apart.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at
SS and 0.77 V at FF). Its supply pins are the M9 straps: 83 vertical straps
a net, 1.6 um wide, over the full height of the core (y 2.151 to
160.659 um), a ``VDD`` and ``VSS`` pair every 10.8 um with the first ``VSS``
at x = 4.36 um and the first ``VDD`` at x = 7.16 um. M8 straps of the same
width and pitch run across them, and M7 straps carry the current down onto
the banks' M6 supply pins and the rails in the strips.

The block is fed at points on its M9 straps, each rail on a grid of about
20 um (45 columns by 8 rows, 360 points a rail), each point on the nearest
strap of its net. The points stand in the ``[power]`` table of
``signoff/euphrates_pct.toml``, where ``scripts/feed_points.py --pitch 20``
writes them from the top's DEF. The chip's grid or bumps must feed at least
as densely. The static IR-drop limit of 3% a rail is shared as 1% inside a
bank and 2% at the top. With this feed the sign-off runs of release 1.2
read 1.10% on ``VDD`` and 1.16% on ``VSS`` at the top and 0.65% inside a
bank (runs/README.rst, run 27), at 379 mW for the block at TT on the
workload at 1.0 GHz. A top figure counts only where the power check says that each
bank counts with the power of its own run (run 18). These figures are
estimates (see `Estimates`_).

Views
-----

``make views`` writes the hand-off set of one revision into
``build/views/REVISION/`` (``VIEWS_REVISION``, ``base`` by default) in about
half a minute, from the final layouts of both levels and the bank's views
that ``bank-views`` already made. It fails when any file is missing or
empty.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``euphrates_pct.gds``
     - the top's layout with the eight banks' layouts merged in
     - the top flow's GDS step, copied
   * - ``euphrates_pct.lef``
     - the top's abstract: outline, signal pins on M4 and M5, supply pins
       on M9, obstructions over the outline on every layer
     - ``write_abstract_lef -bloat_occupied_layers`` in
       ``flow/euphrates_pct/views.tcl``
   * - ``pct_bank.lef``
     - the bank's abstract, trimmed to its outline
     - ``bank-views``, copied
   * - ``euphrates_pct_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the top's timing models
     - ``write_timing_model``, one session a corner with that corner's
       libraries and the bank's model of the same corner
   * - ``pct_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the bank's timing models
     - ``bank-views``, copied
   * - ``euphrates_pct.v``, ``pct_bank.v``
     - the final netlists without taps and fillers
     - the final stage of each level, copied
   * - ``euphrates_pct_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top's own nets, the banks as abstracts
     - ``extract_parasitics`` in each corner's session
   * - ``pct_bank_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the bank's nets
     - ``bank-views``, copied
   * - ``euphrates_pct_func.sdc``, ``euphrates_pct_shift.sdc``
     - the top's constraints of each mode, in ps and fF
     - ``write_sdc`` after reading ``constraints/euphrates_pct.sdc`` with
       the mode set, on the extracted layout at SS. The base's hold each
       bank's ``stat_word[15]`` at 0 by case analysis, since it is a tie
       cell there; the respin's are written with ``RESPIN=1`` and time it
   * - ``pin_order.csv``
     - the pin order
     - ``scripts/pin_order.py``

A few points about them:

* Each timing model is written in a session of its own corner. With several
  corners loaded, a fast model takes the slow corner's clock-to-output,
  which would hide hold misses at the chip level.
* The models are written from the constraints without
  ``set_driving_cell``, because the model adds the driving cell's delay to
  every arc. They are written in the flow's mode, with the functional clocks
  and ``scan_en`` free, so they carry the scan arcs as well as the
  functional ones. The timer leaves out the exceptions between the two
  clocks when it writes a model, so the model is, if anything, too tight.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same values up to rounding. They leave out via resistance, which
  the sign-off command's own extraction includes, so timing read on them can
  come out better than sign-off's.
* The constraint files name internal register clock pins, so each fits the
  netlist of its own revision.
* For flat timing, the bank's netlist and SPEF are read for each of the
  eight instances ``u_bank_0`` to ``u_bank_7``, as ``scripts/flat_timing.tcl``
  does.

Estimates
---------

The memories have a typical view only. The flow times them at every corner
with twice the derate of the cells (10%), and their power comes from that
Liberty alone. The figures below rest on it and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Why it is an estimate
   * - Bank setup slack at SS (sign-off, run 27)
     - +27.6 ps
     - paths from the memories' outputs, among them the merge into the row
       register, use the typical view
   * - Bank hold slack at FF (sign-off, run 27)
     - +12.5 ps
     - the memories' own checks and clock-to-output are typical figures
   * - Minimum period in the bank's timing models
     - 960.9 ps at SS in the base views
     - it covers the paths through the memories
   * - Block power at TT on the workload
     - 379 mW at 1.0 GHz (release 1.1: 370 mW at 900 MHz)
     - memory power from Liberty only
   * - Static IR drop
     - 0.65% bank, 1.10% and 1.16% top
     - follows from the power above

The bank's models describe only paths between its pins and the registers
next to them, none of which passes through a memory, so their arcs do not
rest on the memory views.

Revisions
---------

Two revisions are delivered. The respin is a metal-only change of the base
that uses spare cells in every bank, changes V1 and above only, and keeps
every instance, master, pin and the clock tree except one new flop's leaf.
Its outline, pins and pin order are those of the base, and its GDS equals
the base's on every layer below V1 at both levels (``make respin-layers``).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Respin
   * - Tie in the minimum score for a new flowlet
     - the lowest-numbered path
     - the flowlet's current path, when it ties the minimum
   * - Bit 15 of ``BANK_STATUS[k]``
     - reserved, reads 0 (a tie cell in each bank)
     - sticky and clear on read, set when the chosen path's ECN fraction is
       saturated
   * - ``stat_word[15]`` in the bank's model
     - no timing arc (a constant)
     - an arc from ``clk`` through the new flop and a spare buffer
   * - Views
     - ``make views``, in ``build/views/base/``
     - ``make views VIEWS_REVISION=respin``, with the respin's layouts
       given by the ``VIEWS_*`` input variables of ``mk/views.mk``, in
       ``build/views/respin/``

The respin's ``pin_order.csv`` must equal ``doc/pin_order.csv``.

Derivative with 256 sets
------------------------

The derivative, release 1.3, is a block of its own, ``euphrates_pct_s256``,
with eight copies of ``pct_bank_s256``. Each bank holds 256 sets in place of
64 (doc/interface.rst, "Derivative with 256 sets"). For the chip team it
differs from the base only in its height:

.. list-table::
   :header-rows: 1

   * - Item
     - Base (release 1.2)
     - Derivative (release 1.3)
   * - block outline
     - 899.748 x 162.810 um
     - 899.748 x 224.640 um
   * - bank outline
     - 108.432 x 127.980 um
     - 108.432 x 189.810 um
   * - memories in a bank
     - ``fakeram7_64x256``, ``fakeram7_64x28``, ``fakeram_256x64``
     - ``fakeram7_256x256``, ``fakeram7_256x32``, ``fakeram_256x64``
   * - pin order
     - doc/pin_order.csv
     - doc/euphrates_pct_s256_pin_order.csv
   * - views
     - ``make views``, in ``build/views/base/``
     - ``make SETS=256 views``, in ``build/views/s256/``

Every pin on the north and south edges has the base's layer and x, the north
ones on the taller block's north edge, so the transport engine and the packet
scheduler see the same edges. The west edge keeps its order: the scan pins
stand where they were, and the register port pins stand 61.824 um further
north, beside the north strip, which moved by the bank's growth of 61.83 um
rounded down to whole M4 tracks. The ports, clocks, resets, budgets, layers
and supply scheme are those of the base, and the supply feed points keep the
20 um grid on the taller die.

Inside the block, the bank's set ports gain two bits and its tag ports lose
two. Each bit of the 29-bit tag and set bus keeps the base's pin place:
``ack_set[7:6]`` and ``lkp_set[7:6]`` take the places of the base's
``ack_tag[1:0]`` and ``lkp_tag[1:0]``, and ``ack_tag[k]`` and ``lkp_tag[k]``
that of the base's ``ack_tag[k+2]`` and ``lkp_tag[k+2]``
(doc/pct_bank_s256_pin_order.csv). No respin of the derivative is made.

Loss reroute
------------

The loss reroute, release 1.4, is a functional ECO of both products
(doc/interface.rst, "Loss reroute"): ``euphrates_pct_reroute`` with eight
``pct_bank_reroute``, and ``euphrates_pct_s256_reroute`` with eight
``pct_bank_s256_reroute``. It changes one rule of the flowlet decision, so
the transport engine and the packet scheduler see the same ports, protocol,
latency and throughput, and only the paths given to flows whose path just
reported a loss differ. It does not contain the respin's two changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Released (1.2 and 1.3)
     - Reroute (1.4)
   * - block and bank outlines, pins, pin order, layers, supply grid
     - as released
     - the same: the top layouts are the released DEFs byte for byte, the
       banks' LEFs equal the released ones (``make bank-reroute-views``
       stops otherwise), and each bank's supply nets are the released ones
       (``make reroute-check``)
   * - a live flowlet whose path's newest acknowledgment reported a loss
     - keeps its path
     - takes the best path as a new flowlet
   * - bank netlist and timing models
     - release netlist and Liberty
     - about 40 to 65 added cells a bank in front of one register; the
       models are written again from the rerouted banks
   * - views
     - ``make views`` and ``make SETS=256 views``
     - ``make views VIEWS_REVISION=reroute`` and ``make SETS=256 views
       VIEWS_REVISION=s256_reroute``, with the rerouted layouts given by
       the ``VIEWS_*`` input variables (``make signoff-reroute`` does both),
       in ``build/views/reroute/`` and ``build/views/s256_reroute/``

The reroute's ``pin_order.csv`` files must equal ``doc/pin_order.csv`` and
``doc/euphrates_pct_s256_pin_order.csv``, which each top's sign-off checks.
