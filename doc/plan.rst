Euphrates-PCT implementation plan
=================================

Euphrates-PCT is the path-congestion table of an 800G NIC. It is built in
ASAP7 as one top level, ``euphrates_pct``, holding eight copies of one
hardened partition, ``pct_bank``. Releases 1.0 and 1.1 run the core clock at
the specification's 900 MHz, and release 1.2 serves the NIC's faster grade at
1.0 GHz (section "Speed grade"). Each bank holds the destination cache,
path records, scorers and flowlet table for one eighth of the destinations.
The top hashes destinations to banks, carries the acknowledgment and lookup
streams along the die, and collects the responses. What the ports and
registers do is in doc/interface.rst. This document covers how it is built.

The set-associative lookup, the interleaving of destinations over banks and
the re-reference replacement follow the reference chapter "Cache Design",
sections "Cache Mapping", "Banked and Multi-Ported Caches" and "Replacement
Policies".

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.000 ns (1.0 GHz) from release 1.2, 1.111 ns (900 MHz) before
     - everything but the register port front end
   * - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous
     - register port capture and handshake

Each reset is synchronized in its own domain (asynchronous assertion,
synchronous release) and then used as a synchronous reset, because ASAP7 scan
flip-flops have no asynchronous reset. The top passes the synchronized core
reset to the banks through two pipeline registers, the same for every bank,
so every bank leaves reset in the same cycle. The top's own core logic takes
its reset from a copy of the same depth, so a short ``rst_n`` pulse resets
the top and the banks in the same cycles and no credit or response crosses
from before the reset to after it.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Clock gates are ASAP7 integrated clock gates behind a
wrapper, with their test enable on ``scan_en``.

Bank boundary
-------------

Every bank output comes from a register, and every bank input goes to a
register next to its pin, so a spine wire has a whole cycle less the two
registers. The top may send an acknowledgment and a lookup to one bank in
the same cycle, and then says which of the two was accepted first.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock; synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - the bank's two scan chains
   * - ``ack_valid``, ``ack_set[5:0]``, ``ack_tag[22:0]``, ``ack_path[2:0]``,
       ``ack_ecn``, ``ack_loss``, ``ack_rtt_valid``, ``ack_rtt[15:0]``
     - in
     - one acknowledgment with its RTT sample (``ack_rtt_valid`` is 0 when
       the sample was dropped)
   * - ``lkp_first``
     - in
     - with ``ack_valid`` and ``lkp_valid`` both high, the lookup was
       accepted before the acknowledgment
   * - ``ack_credit``
     - out
     - one pulse for each acknowledgment that leaves the bank's queue
   * - ``lkp_valid``, ``lkp_set[5:0]``, ``lkp_tag[22:0]``, ``lkp_flow[19:0]``,
       ``lkp_id[11:0]``, ``lkp_tick[15:0]``, ``lkp_seq[7:0]``
     - in
     - one lookup with its tag (``lkp_id``), acceptance tick and
       acceptance sequence number
   * - ``lkp_credit``
     - out
     - one pulse for each lookup that leaves the bank's queue
   * - ``rsp_valid``, ``rsp_data[23:0]``, ``rsp_seq[7:0]``, ``rsp_free``
     - out
     - one response, in the port's format, with its lookup's sequence
       number and whether the lookup found the bank free
   * - ``rsp_credit``
     - in
     - one pulse for each of this bank's responses that leaves the egress
       queue
   * - ``cfg_weight_ecn[7:0]``, ``cfg_weight_rtt[7:0]``,
       ``cfg_weight_loss[7:0]``, ``cfg_gap[15:0]``
     - in
     - configuration, held steady between writes
   * - ``tick[15:0]``
     - in
     - the current tick, for the scrub
   * - ``stat_read``
     - in
     - one-cycle read strobe of the status word
   * - ``stat_valid``, ``stat_word[15:0]``
     - out
     - the captured status word, one cycle
   * - ``ready``
     - out
     - the bank has cleared its tables after reset

Bank
----

Each bank contains four 64x28 tag macros (``fakeram7_64x28``, one per way),
four 64x256 data macros (``fakeram7_64x256``, one per way) and one 256x64
flowlet macro (``fakeram_256x64``), 72 macros in the block. Each macro sits
behind its own wrapper. A tag word holds the 23-bit tag in bits 22:0, the
re-reference value in bits 24:23 and the valid bit in bit 25; bits 27:26 are
0. A data row holds eight records, record p in bits 32p+31:32p with ``ecn`` in
9:0, ``srtt`` in 25:10 and ``loss`` in 31:26. A flowlet word holds entry 0 in
bits 31:0 and entry 1 in bits 63:32, each with the path in 2:0, the
last-seen time in 18:3, the partial flow tag in 30:19 and the valid bit in 31.

The macros have one port each and no write mask, so the bank works in
two-cycle slots and writes whole words. In the read cycle (even) of a slot
every macro reads for the operation that issues in it, and in the write cycle
(odd) every macro that has something to write writes it for an earlier
operation. The bank therefore issues at most one operation every second
cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Q
     -
     - the operation waits in its stream's queue; the oldest arrival issues
   * - R
     - 0 (even)
     - tag, data and flowlet addresses go to the macros
   * - M
     - 1
     - macro outputs arrive; tags and row are merged with the write register
       of the operation one slot ahead; tags compared; way selected into the
       row register; the flowlet word is registered
   * - U / S1
     - 2
     - an acknowledgment updates its record into the row; replacement state
       updated; the write register is loaded; a lookup starts scoring
   * - W / S2
     - 3
     - tags and row are written; scoring ends
   * - T1, T2
     - 4, 5
     - the minimum tree
   * - D
     - 6
     - the path chosen from the flowlet decision made in U; the response
       register is loaded
   * - FW
     - 7 (odd)
     - the flowlet word is written

The merge in M is the bank's timing loop. An operation reads its set two
cycles after the operation ahead of it, and one cycle before that operation
writes back, so it takes the pending tags and row from the write register in
the cycle the macro data arrives. Nothing can be added to this loop, so the
path from the macro outputs to the row register is the bank's critical path
and is floorplanned first.

Order between streams
~~~~~~~~~~~~~~~~~~~~~

The bank keeps one bit per waiting operation in arrival order, saying which
queue it is in, and issues from the queue that the oldest bit names. When an
acknowledgment and a lookup arrive together, ``lkp_first`` gives their order.
Since the top dispatches in acceptance order per bank (see `Hash and
dispatch`_) and both streams take the same number of cycles from dispatch to
the bank, operations issue in the order they were accepted at the ports.

Each input queue holds ``QUEUE_DEPTH`` = 4 operations. The request credit
loop (dispatch, spine, issue, credit back) is five cycles, so three credits
would keep one stream at its full rate into one bank. The bank holds
``RSP_CREDITS`` = 6 response credits, one for each entry of its queue in the
egress. The response credit loop (issue, eight cycles to the egress,
dequeue, credit back) is about eleven cycles, so six credits let a bank
answer one lookup per slot while the egress keeps up.

Flowlet hold
~~~~~~~~~~~~

A lookup's flowlet word is written in cycle 7 of its slot, so a lookup or
scrub that issues in one of the next three slots would read the word before
it lands. The bank therefore holds a lookup in its queue, and a pending
scrub, while a lookup that writes the same word issued in one of the last
three slots. Every lookup then reads its flowlet word with every earlier
lookup's change in it, and the current path read in M is exact. That path is
carried to the minimum tree for the respin's tie rule. The hold replaces a
history of written words, which would cost three 72-bit registers and a merge
in D and still leave the path read in M stale.

A lookup is not held behind a scrub. The scrub only changes entries older
than 49,152 ticks, which are expired at any gap, so a lookup that read the
word before the scrub's write decides the same way. A lookup applies the
scrub's clamp to the entry of the word that it keeps, and gives the entry it
writes its own tick, so its later write loses nothing that the scrub did.

The flowlet decision (live or new, and the victim entry) is made in U from
the word registered in M, which the hold makes exact. D then only chooses
between the best path and the flowlet's path.

Scoring and the minimum tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SCORERS`` scorers (planned 8, range 4 to 8) compute the score given in
doc/interface.rst over two cycles. The minimum tree compares keys of score and
priority. At each node the right input, which holds the higher path numbers,
has priority 0, and the left input's priority is the node's tie input. The
tie input is set when the tie rule is on and the right input holds the
flow's current path, which rides along with the row from M. In the base
revision a switch register in the tree keeps the rule off, so a tie goes to
the lowest-numbered path; the respin turns it on (see `Respin`_). With four
scorers the rule is not built. With four scorers every lookup is
scored in two passes a cycle apart, and the tree adds a stage to join them,
so D moves to cycle 8, the flowlet write to cycle 9 and the hold covers four
slots. The slot rate stays the same, but a flow's back-to-back lookups wait
one slot more, and latency grows by two cycles. Other values than 4 and 8
stop elaboration. The tree and the path choice keep a setup reserve of at
least 200 ps at the slow corner, with the tie rule's gates in their paths.

Scrub
~~~~~

Every 64 slots a scrub of the next flowlet word becomes pending. It takes a
slot in which no request is waiting or arriving and its word is not held.
Once it has been pending for 64 slots it takes the next slot whose word is
not held, ahead of any request. The scrub reads the word and, for each valid
entry whose age against the current ``tick`` is above 49,152 ticks, sets its
last-seen time to ``tick`` - 49,152. It writes the word in cycle 7 like a
lookup. One pass over 256 words takes at most 256 x 128 slots, 65,536 cycles
or 1,024 ticks, so no stored age grows past 50,176 ticks plus the longest
wait of a lookup, and last-seen times never wrap. A free lookup loses a slot
to a scrub only after its bank has been busy for 64 slots in a row.

Status word
~~~~~~~~~~~

Status bits are set in D (lookups) or U (acknowledgments). ``stat_read``
captures the word into ``stat_word`` and clears the bits it captured, while a
set in the same cycle wins. Bit 15 is reserved and reads 0 from a tie cell of
its own. The chosen record's whole 10-bit ECN fraction reaches D and is kept
there by name, so the respin's saturation bit is one spare flop and a few
gates (see `Respin`_).

Clearing
~~~~~~~~

After reset the bank writes every tag word and every flowlet word with its
valid bit 0, in 256 cycles, and then raises ``ready``.

Top level
---------

Ingress
~~~~~~~

Each input stream has a register at its pins, then a two-entry skid buffer,
because ``ack_ready`` and ``lkp_ready`` are registered. The pin register
counts as a buffer entry: ready for the next cycle is high only when the
buffer can take everything already in flight, so a stream holds at most two
requests at the top, and dispatch can take the one in the pin register
directly. The acknowledgment ingress turns the echoed send time into the RTT
sample against the time base at the accepting edge. The lookup ingress
stamps each lookup with its tick and an 8-bit acceptance sequence number.

Hash and dispatch
~~~~~~~~~~~~~~~~~

Hash and dispatch take one cycle. The top holds, for each bank and stream,
the free entries of that bank's input queue. A request is dispatched when its
bank has a credit and no older request that is still waiting at the top goes
to the same bank. Acknowledgments leave from the head of their stream, in
order. For lookups, dispatch looks at both requests the ingress can hold and
sends the younger when it can go, else the older. A lookup finds its bank
free (``doc/interface.rst``, "Throughput and latency") when every earlier lookup of its bank
has been answered, none still waits at the top, and the bank holds no earlier
acknowledgment, waiting or under way, as it arrives. A lookup that has waited
at the top never finds its bank free, because it waited for an earlier
operation of its bank, which is still in the bank when it arrives, while the
lookup behind it may, so the younger takes the cycle.
The older then loses at most two cycles, since ``lkp_ready`` admits a new
lookup only every second cycle while one waits. The younger never passes a
lookup of its own bank, so each bank still gets its lookups in acceptance
order, while lookups of different banks leave in any order. A lookup to a free
bank is therefore always dispatched in the cycle after the pin register takes
it, whatever waits at the top for other banks. The acknowledgment head's
decision takes the second lookup's credit and order terms rather than its
go, which is exact because a second lookup to the same bank as an older
lookup head can not go anyway, so the decisions form no combinational loop.

Per-bank lookup queues at the top would remove the wait as well, but they
cost eight queues and a ready rule over all of them. With at most two lookups
held at the top, a choice between two entries does the same. It adds a second
credit check, a bank compare and a 2:1 multiplexer in front of the lookup
bus, and the decision now arrives later at the lookup credit counters, which
therefore choose between two counts computed early. Hash and dispatch still
fit in one cycle.

An acknowledgment and a lookup may go to one bank in one cycle, and
``lkp_first`` then gives their order, the acknowledgment being the older at
the same edge. Age between the streams is kept as a relative order among the
waiting entries, not as time stamps, so a long stall can not make an old
entry look young. Each entry counts the waiting requests of the other stream
that are older than itself. These are always the first entries of the other
stream, and a count falls only when one of them leaves. For an
acknowledgment's count that is the lookup head, or the second lookup when
both lookups are counted.

Spine
~~~~~

Request and response buses cross at most half the die (about 440 um) in one
cycle, from a dispatch register in the strip to an input register inside the
partition, and back.

Egress
~~~~~~

Each bank sends responses to its own queue of six entries in the egress, on
credit. A bank
issues a lookup only when it holds a response credit, so a stalled response
never blocks its pipeline. The egress serves, in this order: the oldest of
the responses that have waited 64 cycles; the oldest response whose lookup
found its bank free; the oldest response. An empty queue is bypassed. From
the time a response has waited 48 cycles, ``lkp_ready`` is low. The 16 cycles left before it
turns overdue let the lookups in flight, at most one accepted per cycle and
about 12 cycles from the port to the egress, leave first, so an overdue
response never takes the output from a lookup that found its bank free. With
``lkp_ready`` low only from 64 cycles, the review of the dispatch change
worked a case in which six responses of two busy banks starve behind a stream
of free lookups and then each take one output cycle, which puts ten free
lookups at 17 and 18 cycles.
The output stage is a two-entry skid buffer beside the south pins, loaded
under ``rsp_ready`` directly.

Register port
~~~~~~~~~~~~~

The front end sits at the west end, in ``reg_clk``. A four-phase
request/acknowledge handshake through two-flip-flop synchronizers carries
each access into the ``clk`` domain, to the register block in the middle of
the north strip, where the configuration registers live. From there the
configuration, the tick and the status strobes reach every bank within half
the die in one cycle. A status read sends ``stat_read`` to its bank and
returns when ``stat_valid`` has come back. The core side of the handshake is
reset by ``reg_rst_n`` brought into ``clk``, not by ``rst_n``, and carries
out an access only while the core is out of reset and cleared.

A status read is the longest access. Counted in ``reg_clk`` edges from the
edge that samples ``reg_req`` high, the front end takes the access at edge 1
and raises the request at edge 2. The request synchronizer takes 2 ``clk``
edges, or 3 when its first flop samples the change late, and the core side
then needs 7 ``clk`` cycles: the start, the strobe, the bank's input
register, the capture, the top's status register, the result and ``done``.
So ``done`` rises at most 10 ``clk`` cycles after edge 2, 11.1 ns at 900 MHz,
which is before edge 5. The ``done`` synchronizer takes 2 more edges, or 3,
and ``reg_ack`` rises at the edge after that, at edge 8 at most. The
interface therefore gives 8 ``reg_clk`` cycles, which hold at 1.0 GHz as
well.

An access right behind another waits for nothing more. Its requester samples
``reg_req`` high no earlier than 3 edges after the previous ``reg_ack`` rose.
By then the core side has seen the request fall (4 ``clk`` cycles at most),
and ``busy`` and ``done`` are low again on the front end's side one edge
before the new access looks at them.

Time base
~~~~~~~~~

The time base is a 32-bit count of ``clk`` cycles from the release of the
core reset, reading 0 at the release edge whatever the depth of the reset
pipeline. The current tick (bits 21:6) is broadcast to the banks for the
scrub.

Latency
-------

A lookup accepted at edge e, to a free bank, with ``rsp_ready`` high:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - e
     - lookup pin register
   * - e+1
     - dispatch register (hash and dispatch)
   * - e+2
     - bank input register; the R cycle follows if it is even
   * - e+3
     - macros take the address (R)
   * - e+4
     - row register (M)
   * - e+5, e+6
     - S1, S2
   * - e+7, e+8
     - T1, T2
   * - e+9
     - bank response register (D)
   * - e+10
     - egress input register
   * - e+11
     - output register; the response is valid at edge e+12

That is 12 cycles. Slot alignment adds at most 1, a scrub in the lookup's
slot 2, and another free response reaching the egress in the same cycle 1,
so a free lookup is answered within 16 cycles. With ``SCORERS`` = 4 every
lookup takes 2 more, and the bound then holds only without a scrub in its
slot.

Floorplan
---------

The die is long and narrow, because the block sits between the transport
engine on the north side and the packet scheduler on the south side. The
eight banks stand in one row along the long axis, in bank order from west to
east. A north strip carries the acknowledgment ingress and its spine, the
register block, the configuration broadcast and the status reads. A south
strip carries the lookup ingress and its spine, the response returns and the
egress. The register port and scan pins sit on the west edge. M7 is vertical,
so the horizontal spines can not run over the banks and need these strips.
M7 over the banks carries the top's north-south wires and clock branches.

Utilization is the standard-cell area (logic, scan flops, clock tree, repair
buffers, spares, taps and ties, but no fill or decap) over the core area less
the macros and their halos. The macros take about 60% of a bank, so counting
them would hide the logic density that drives congestion. The target is 54%.

.. list-table:: Bank outline, from synthesis
   :header-rows: 1

   * - Item
     - First synthesis
     - Latest CI run
   * - cells after synthesis
     - 13,242
     - 14,034
   * - standard-cell area after synthesis
     - 2,064 um2
     - 1,919 um2
   * - memories with 2 um halos
     - 8,060 um2
     - 8,060 um2
   * - bank outline at 54%
     - 107.19 x 127.98 um
     - 108.43 x 127.98 um
   * - utilization after placement, with scan, spares and taps
     - 50.7%
     - 50.7%

The floorplan script grows the netlist's area by the scan flops' extra width,
one tap for every 25 um of row, 2.5% for spares and 10% for the tree, timing
repair and the hold buffers at the memory inputs, and sizes the bank to 54%
of that. The first estimate was 117 x 128 um for 3,400 um2 of cells;
synthesis gave fewer cells, so the bank is narrower. The height stays at 474
rows, so that the strips keep their widths whatever the cell count does.

``SCORERS`` sets the bank's size most. At 8, the top of its range, a bank
synthesizes to 13,996 cells with 2,134 um2 of standard cells, and at 4 to
11,714 cells with 1,842 um2 (run 13), both below the estimate of 24,000, so
``SCORERS`` is 8, the value nearest the estimate. The bank's unit bench
passes at 4 as well. Its lookups of different flowlet words still issue one
per slot there, because the two passes fill the two cycles of the slot, so
the lookup rate does not halve as the specification expects.

The planned sizes that the sign-off configurations hold are twice the first
synthesis at ``SCORERS`` = 8: 28,000 cells for a bank (14,025 then) and
18,000 for the top (8,804). They replace the specification's estimates of
about 24,000 cells a partition, about 15,000 for the top and about 207,000
as placed, which came before any synthesis. ``SCORERS`` is at the top of its
range and every unit and memory is at full size, so the block is smaller
than estimated because its logic is, not because anything was left out.

.. list-table:: Sizes against the estimates (run 16)
   :header-rows: 1

   * - Level
     - Estimate
     - Planned size (locked)
     - After synthesis
     - Placed
   * - ``pct_bank``
     - about 24,000
     - 28,000
     - 13,987
     - 17,490
   * - ``euphrates_pct``, its own logic
     - about 15,000
     - 18,000
     - 8,804
     - 18,145
   * - all levels (``all_levels_cells``: the top and eight banks)
     - about 207,000 as placed
     -
     - 120,631
     - 158,065

Placed counts are standard cells with the scan flops, the clock trees, repair
buffers, spares and ties, without taps, fill or memories.

Inside a bank the data memories stand in two columns against the west and
east edges, ways 0 and 1 mirrored on the west side and ways 2 and 3 on the
east side, so that every pin faces the logic in the middle. Each tag memory
sits against its column's edge at mid-height, between the two data memories
it selects from, so the tag compare lies beside both. The flowlet memory
stands at the south edge, where lookups enter. The way select is split, with
a 2:1 stage beside each column, so only 512 bits cross the middle.
Acknowledgments, configuration, status and the tick enter on the bank's
north edge. Lookups enter, responses leave and the clock and reset enter on
its south edge. The two scan chains enter and leave on the west edge, below
the first data memory, the only stretch of that edge free of memory pins.

.. list-table:: Die, from the bank outline
   :header-rows: 1

   * - Item
     - Figure
   * - eight banks
     - 8 x 108.43 um
   * - seven channels between banks
     - 4 um each (the limit is 10 um)
   * - margins west and east
     - 2 um each
   * - die width
     - about 900 um (899.75 um)
   * - north strip, bank row, south strip, margins
     - 13.2 + 128 + 17.3 + 2 x 2.2 um
   * - die height
     - about 163 um (162.81 um), so the die is about 5.5:1

The north strip holds the acknowledgment spine (one 52-bit bus with a valid
per bank), the configuration and tick broadcast, the status returns and the
register block, about 4,000 cells in all. The south strip is wider because it
holds the lookup spine, eight 34-bit response returns converging on the
egress, and the egress itself, about 3,000 cells at its middle. At the widest
cross-section about 230 wires run side by side in the south strip, against
more than 300 tracks on M4 alone in 16 um. Eight rows of each strip next to
the banks are kept free of cells, because the wires of the bank pins turn
along the strip there. The first routed layouts, with strips of 12.15 and
16.2 um, left one or two gcell edges over their M2 tracks at the edge of
that band in either strip (runs/README.rst, runs 09 and 12), so each strip
has four more rows: 13.23 and 17.28 um.

Spine timing
~~~~~~~~~~~~

A request or response crosses at most half the die, about 445 um, in one
cycle from a register in the strip to a register inside the bank. The
budget of that cycle is derived at 1.000 ns in `Budgets at 1.000 ns`_, and
the bank's port budgets in constraints/pct_bank.sdc are its figures.

Power
~~~~~

Banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.
Each bank has M1 rails, M5 and M6 straps and its supply pins on M6. The top
drops from M8 and M9 through M7 onto those pins.

The IR-drop limit of 3% per rail is shared as 1% inside a bank and 2% at the
top. Bank power is about 50 mW (6 mW for each 64x256 memory, 1.5 mW for each
64x28, 4 mW for the 256x64, and about 20 mW of logic), so the die draws about
450 mW, or 3.2 W/mm2. The top is fed at points on its M9 straps, each rail
on a square grid, each point on the nearest strap of its net
(``scripts/feed_points.py`` writes them into the sign-off configuration).
An early estimate from a mesh on this kit (1.3% at 1.6 W/mm2 with a 50 um
pitch, growing with power density and with the square of the pitch) gave
about 1.7% at a 40 um pitch. The first sign-off run of the routed top
measured 2.79% on VDD and 3.12% on VSS at 40 um, over the top's 2% share,
with the worst drop where each bank draws its current, so the top is fed on
a 20 um pitch. There release 1.0 measured 1.51% and 1.59% with each bank at
the power of its own run (runs 17 and 18; earlier figures of about 0.5% left
the banks' power out), and release 1.1, with the gated banks at 45.5 mW,
1.08% and 1.14%. Together with the bank's 0.62% that is 1.71% and 1.76%
per rail, against 3%.

Clock
~~~~~

``clk`` enters at the middle of the south edge. The top builds a balanced
trunk along the south strip to the eight bank clock pins and to its own
registers, and balances it against the latency inside the banks, because the
spine registers at each bank boundary talk to registers inside the bank.
Inside a bank the tree starts at the south-edge clock pin, and the memories'
clock pins hang on the register tree rather than on a tree of their own.
``reg_clk`` enters on the west edge and clocks only the register port front
end.

In the routed layout the top's tree reaches the bank clock pins at 225 to
237 ps and the top's registers at 361 ps on average at SS, while the bank's
own tree adds 100 to 130 ps behind its pin. Across every path between a top
register and a bank register the two arrivals differ by at most 31 ps at SS
and 32 ps at FF, inside the 60 ps limit of the project's own skew check
(``make flat-timing`` on the layouts of runs 10 and 12, see `Budgets at
1.000 ns`_).
With the bank's clocks gated (release 1.1) the first layouts put the worst
pair on one path 66.4 ps apart at SS, over the budget (run 20). Two causes
were read from the layouts, neither of them the bank's gating:

* The lookup bus's tick word was placed in the north strip beside its
  source, while the rest of the bus and every bank pin it drives are in the
  south strip. The bus's clock gate, placed between them in a channel, fed
  both strips, and its north branch arrived about 30 ps after the south one;
  the 16 tick registers were the late end of every worst pair. The top's
  placement now moves any dispatch bus register found in the other strip to
  its bus's strip and places the logic around it again, so each bus gate
  drives one strip.
* The tree was balanced on estimates from wire values alone, which put the
  bank clock pins about 33 ps later and the top's registers about 12 ps
  later than extraction did, so the routed top clocked its registers some
  20 ps after the bank registers they exchange data with. The tree step now
  estimates from the kit's extraction rules.

In run 21 the top's registers at the bank boundary arrive 370 to 407 ps
after the clock pin at SS and the banks' boundary registers 346 to 381 ps;
the worst pair on one path is 53.9 ps apart at SS and 35.9 ps at FF
(``make flat-timing``). The bank's own tree is unchanged.

Clock gating
~~~~~~~~~~~~

Release 1.0 drew 63.5 mW a bank at TT on the sustained workload, of which
34 mW is the memories' stated power. The rest is mostly clock. The memories'
Liberty models charge 1.345 pJ on every clock edge whatever ``ce_in`` is,
which came to 21.9 mW a bank, and the 3,187 scan flops and their tree drew
5.4 mW although a bank takes an operation in only about one cycle in four on
that workload. From release 1.1 the bank gates the clock of each memory and
of every register group that loads at most once a slot. The top's own gates
(ingress queues, response queues, spine buses) are as before.

Every gate is an ASAP7 integrated clock gate in the ``pct_clock_gate``
wrapper, with ``scan_en`` on its test enable, so a shift clocks every flop
and every memory. The gate latches its enable while the clock is low, so a
group clocked through it loads at exactly the edges where the enable was true
in the cycle before, as ``if (enable) q <= d`` would. The rule for each
group is that its enable is true in every cycle in which the ungated design
loads a value that is read later. Extra loads are harmless, because every
gated group is a pipeline or storage register whose value is read only after
a load that the enable covers.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable
   * - each memory (9)
     - memory clock pin
     - 1 each
     - the memory's own ``ce_in``: a read cycle with a request present
       (the flowlet memory: a lookup candidate or a scrub pending), a
       write pending, or clearing
   * - ack and lookup queue entries
     - 51 and 86 an entry
     - 1 an entry (8)
     - push into that entry
   * - M stage fields
     - about 100
     - 1
     - read cycle with a request present or a scrub pending
   * - U stage row, tags and fields
     - 256 and about 270
     - 2
     - an acknowledgment, lookup or scrub in M
   * - pending row and pending tags
     - 256 and 104
     - 2
     - an operation in U, reset or clearing
   * - scorer products and sums
     - 52 and 35 a scorer
     - 2 a scorer (16)
     - a lookup in U (products) or in S2 (sums); with four scorers also the
       second pass
   * - lookup lanes, one gate a stage
     - 104 a stage
     - 4 (6 with four scorers)
     - a lookup or scrub in the stage that feeds it
   * - minimum tree
     - about 100
     - 1
     - a lookup or scrub in T1 or T2 (any lane stage with four scorers)
   * - pending flowlet word
     - 64
     - 1
     - a lookup or scrub in D, reset or clearing

Scrubs pass their kept path through the tree's current-path registers, so the
tree and the lanes are enabled for scrubs as well as lookups. The bank's
boundary registers (port registers, credits, response registers, status),
the issue and slot control and the tie-rule switch stay on the free clock.
The boundary registers then stay within the 60 ps skew limit without counting
a gate's delay, and the tie-rule switch loads in the first
cycle after reset, before any lookup reaches the tree.

The memory gates rest on the macro model. In the cycle before an edge the
gate and the macro see the same enable. Where it is high the edge passes and
the macro reads or writes as before. Where it is low the macro, ungated,
would neither read nor write its memory, and its read data is read only in
the M cycle that follows an enabled read. So a held-back edge changes nothing
that the bank reads, whether the macro holds ``rd_out`` at such an edge (our
model) or makes it unknown (the kit's behavioural model). This holds for all
three memory types, which share one model of the port, and it includes the
write cycle that follows a read of the same row, since the reading operation
has already captured ``rd_out`` at the edge that writes.

The gates of a group stand next to the flops or memory that they drive.
The tree builder treats each register group's gate as a sink, builds a
subtree behind it, and balances the gated subtrees against the free leaves
within its skew bound of 30 ps. What it leaves is repaired for hold, and
the hold buffers of both levels are counted against release 1.0. The memory gates are placed beside their memory's clock
pin. Release 1.0 took the memories' clock pins off before the tree and hung
them on the nearest leaf after it, since the builder gives macros a tree of
their own. Behind a gate the builder sees only the gate's clock pin, so the
memories are balanced with the registers. Hung on a leaf by hand instead, the
gates brought the memories' clocks 250 ps after the registers' and needed
3,400 hold buffers in the bank. Gate enables leave registers of the free clock. Their setup and
hold at the gates are library checks of the integrated clock gate, which
sign-off's slack includes at SS and FF in both modes.

Every enable above is known a cycle ahead from registers, so none is
derived from the issue decision itself, which is late. A memory reads in
every read cycle with a request present, whether or not the request issues,
because a read that issues nothing is harmless.

The respin's sticky status flop joins a leaf of the free clock, next to the
status register, since a gated leaf would pass no edge for a set or a clear
on an idle bank.

In release 1.0 the top's chains were stitched by place after global
placement. About 1,700 of the top's 4,447 hold buffers then sat in front of
scan inputs, mostly on links from the egress queues' gated leaves to flops on
other leaves, clocked up to 31 ps apart at FF. From release 1.1 the chains of both
levels are stitched again once the tree is built, leaf by leaf. Each chain
keeps its ports and its clock. The leaves are taken in a loop that starts and
ends beside the scan ports, out along one half of the layout and back along
the other (at the top along the south strip and back along the north one, in
the bank north through the west half and back south through the east half),
and the flops of a leaf follow in placement order, so almost every link joins
two flops of one leaf. The few links between leaves are left to hold repair.
The ``reg_clk`` flops keep a chain of their own, so no chain changes clock.

Speed grade
-----------

Release 1.2 serves the NIC's faster grade, with the core clock at 1.0 GHz
(1.000 ns) at the same slow corner, OCV and uncertainties. Every register
path loses 111 ps. The port budgets stay the specification's absolute delays
against the mean clock arrival, so the response output keeps 440 ps of its
cycle where it kept 551 ps, and the lookup input 550 ps where it kept 661 ps.
Every other target is unchanged, the power goals included, which now hold at
1.0 GHz.

Release 1.1 at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~

We first timed release 1.1's routed layouts (run 21) at 1.000 ns, without
any change, on the sign-off extraction and on the router's own (run 22,
``scripts/path_classes.tcl``). The worst path of each class, in ps at SS,
with the failing endpoints and their total negative slack:

.. list-table::
   :header-rows: 1

   * - Class
     - At 1.111 ns, sign-off
     - At 1.000 ns, sign-off
     - At 1.000 ns, router
   * - scorers, S1 products and S2 sum
     - +36.1
     - -74.9 (143, -4.76 ns)
     - -83.0 (146, -5.89 ns)
   * - record update, U stage into the write register
     - +63.4
     - -47.6 (87, -1.84 ns)
     - -56.7 (101, -2.59 ns)
   * - minimum tree, T1 (bound: period less 200 ps)
     - +64.1
     - -46.9 (46, -1.68 ns)
     - -54.1 (49, -2.04 ns)
   * - record merge, memory outputs to the row register
     - +181.7
     - +70.7
     - met
   * - issue logic to the memories' address pins
     - +167.9
     - +56.9
     - met
   * - clock-gate enables
     - +218.5
     - +107.5
     - met
   * - spine hops, top to bank (flat)
     - +125.8
     - +14.8
     - -26.6 (3)
   * - egress and response stage (flat)
     - +113.4
     - +2.4
     - -16.0 (4)
   * - register port status read (flat)
     - +106.2
     - -4.8 (1)
     - -46.6 (2)

Hold does not depend on the period and stayed at +9.9 ps in the bank and
+4.7 ps flat at FF. The sign-off command's own runs agree: the bank missed by
74.9 ps on 274 endpoints (-7.53 ns) and the top by 4.5 ps on one, where the
bank's model also gave a minimum period of 1.083 ns.

Causes and fixes
~~~~~~~~~~~~~~~~

The three bank classes are arithmetic built for the old clock. The S2 sum is
a 25-bit add whose carry runs through twelve full adders in series, the S1
products and the U stage's RTT update end in the same kind of chain, and the
tree's first level compares 25-bit keys through a chain of AO and OA gates.
Synthesis builds each carry network as narrow as its clock allows, and the
layout's repair had no reason to touch paths that met 1.111 ns, so these
chains were mostly RVT cells with 36 to 64 ps to spare. The fix is at that
cause: synthesis now builds for 1.000 ns, and the layout's repair sizes the
chains and moves them to faster threshold cells. The scorers keep their two
stages and the tree its two, so no stage is added and the latency stays at 12
cycles to the response (13 with slot alignment), with one acknowledgment and
one lookup per cycle. The merge in M met 1.000 ns on release 1.1 with 70.7 ps
to spare and is unchanged, as the specification's "Known risks" requires. The
tree keeps its 200 ps reserve for the respin's tie rule, whose gate depth has
not changed.

The top's classes are wires. The status read selects one of eight status
words held along the north strip with the access address, and the spine
hops and the egress missed only on the router's extraction. The repair at
the new clock buffers them. Under this change the strobe from the status
read to bank 6 first came out at +11.9 ps on the router's extraction but
+1.7 ps at sign-off, which set the ECO margins below.

Three things in the layout changed with the grade, each for a reason found
in the runs:

* Pins. Both levels place every signal pin from the committed pin order of
  release 1.1 (doc/pin_order.csv and doc/pct_bank_pin_order.csv), so the
  neighbors and the bank abstract see no change.
* ECO margins. The timing ECO on the routed database repairs setup up to
  15 ps at the top and 5 ps in the bank on the router's extraction (section
  "Correlation").
* Bank clock pins. The top's tree balances each bank's clock pin against the
  insertion delay in the bank's model, which is that of the bank's latest
  registers. The registers at the bank's boundary are reached sooner, so on
  the first layouts at 1.000 ns the top's boundary registers were clocked
  34 ps after the bank registers they exchange data with, on average, and
  the boundary skew reached 63.3 ps at SS. The buffers that drive each bank
  clock pin alone are now sized down until the pin comes 30 ps later, which
  brought the skew to 34.6 ps at SS and 41.0 ps at FF (runs 24 and 25).

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

A spine hop must close in one cycle. No stage can be added to it, because a
free lookup's 16 cycles are all spent: 12 to the response, 1 for slot
alignment, 2 for a scrub and 1 for a collision at the egress. Of the 1,000 ps
cycle 30 ps are setup uncertainty. The bank gets 270 ps (its input and
output delays of 700 ps), enough for its pin register's 100 ps and any hold
buffer that repair puts in front of it. The other 700 ps hold the top's hop
and the skew between the two clock trees together, so the skew is not a
reserve of its own: a hop that takes 655 ps leaves 45 ps for skew. Flat
timing with both real trees is the check that binds (doc/design_review.rst,
10.3). Beside it, ``make flat-timing`` holds the clock skew between any two
registers that a path joins across the bank boundary to 60 ps at SS and FF.
That limit is the project's own secondary check of skew, not a share of the
cycle.

The first estimate of the hop (360 ps on M7 with BUFx8 every 110 um) does
not describe the routed spine. The strips run horizontally, so the spine
wires are on M4 and M6, M7 being vertical, and the layout's repair buffers
them with small cells where timing allows. On release 1.2's layout the
worst hop from the top to a bank, the tick word from the middle of the north
strip to bank 0, takes 98 ps from clock to output, about 555 ps through seven
repair buffers of the strip (BUFx2 to BUFx4, 60 to 95 ps each, about 60 um
apart), and 147 ps through the bank's input buffer and a hold buffer before
its register, and keeps 69 ps at SS (run 25). The longest hop thus spends
about 655 of the 700 ps that it shares with the skew, and the bank about 200
of its 270 ps. The repair's pitch of about 60 um follows from the small buffers;
larger ones at 110 um would be faster but need no change while the hop
meets its cycle.

Correlation
~~~~~~~~~~~

Each layout is judged on the router's extraction before sign-off extracts it
again with the kit's via resistances and per-corner rules. We measured the
difference on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Run 21 at 1.000 ns, router / sign-off
     - Run 24, router / sign-off
     - Run 25, router / sign-off
   * - bank setup, SS
     - -83.0 / -74.9
     - +26.8 / +27.6
     - (bank of run 24)
   * - bank hold, FF
     - +10.0 / +9.9
     - +12.7 / +12.5
     -
   * - top setup, SS
     -
     - +11.9 / +1.7
     - +25.9 / +42.2
   * - flat hold, FF
     - +5.4 / +4.7
     - -
     - +5.1 / +4.8
   * - boundary skew, SS
     - 39.8 / 53.9 (release 1.1)
     - -
     - 34.8 / 34.6
   * - boundary skew, FF
     -
     -
     - 37.0 / 41.0

Sign-off read setup up to 10.2 ps lower than the router (the top in run 24),
hold up to 1.7 ps lower, and the boundary skew up to 14.1 ps higher (run 21).
The flow therefore closes setup with 15 ps at the top and 5 ps in the bank
and hold with 10 ps at the top and 5 ps in the bank (the ECO margins). Before
sign-off, ``make judge-layout`` times both routed levels flat on the router's
extraction and holds them to 15 ps of setup, 2 ps of hold and 45 ps of
boundary skew, which keeps 15 ps of the 60 ps skew limit for the difference;
``make signoff`` stops on a layout that misses it.

Power and IR drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the logic's share of the power grows with the clock. Of the bank's
45.5 mW at 900 MHz, 34 mW is the memories' stated power, which the goals
take as fixed, and the rest, 11.5 mW, grows to about 12.8 mW at 1.0 GHz, so
a bank should draw about 47 mW against its 52 mW goal and the block about
385 mW against 425 mW. The static IR drop follows the current, about 3%
more than release 1.1's 1.71% and 1.76% summed per rail. Release 1.2's
measured figures are in the README.

RTL freeze and die outline
--------------------------

The RTL was frozen at commit a815d70. From there on an RTL change needs a
reason from a report, a review or a failing test, and it is recorded in
``runs/`` or in doc/design_review.rst with that reason. Since the freeze the
bank changed once, for the respin's provisions (doc/design_review.rst, 6.1
to 6.3), with its function unchanged.

At the freeze the die outline follows from the bank at 54% utilization, as
this plan defines it. The floorplan script sizes the bank from its
synthesized area with the allowances above. On the routed bank the cells
that count take 2,768 um2 of the 5,097 um2 of core left beside the memories
and their halos, which is 54.3% (``make check-targets`` on the layout of the
bank's sign-off run). The die is then fixed by the bank, the channels, the
strips and the margins:

.. list-table:: Die outline at RTL freeze
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - bank
     - 108.432
     - 127.980
     - 13,877.1
   * - die: 8 banks, 7 channels of 3.996 um, 2 margins of 2.16 um
     - 899.748
     -
     -
   * - die: margin, south strip 17.28 um, bank, north strip 13.23 um, margin
     -
     - 162.810
     -
   * - die
     - 899.748
     - 162.810
     - 146,488.0

The die is 5.5:1, and its area of 146,488.0 um2 (0.1465 mm2) is a sign-off
goal from the freeze on, as is the bank's of 13,877.1 um2. Both outlines are
written into the floorplan scripts as these frozen numbers, so that a
netlist change moves no memory and no pin. The bank's floorplan still works
out the width that its netlist needs at 54% and stops with a message when
that exceeds 108.432 um; the top's stops on a bank abstract of another
size, and its channels and north strip follow from the die.

Respin
------

The respin carries two changes into every bank as a metal-only change on the
base's routed layout: the tie rule of the minimum tree and the sticky ECN
status bit 15 (their behaviour is in doc/interface.rst). Both are written as
RTL patches in ``eco/``, which ``make respin-src`` applies to a copy of the
tree, and as one block of logic on the base's nets,
``eco/pct_bank_respin_logic.sv``. Synthesis maps that block onto the spare
cells' own masters, and ``flow/pct_bank/respin_edits.tcl`` wires each of its
gates into the nearest free spare of the same master on the base's final
database. ``make bank-respin-trial`` does the mapping alone and changes
nothing.

Tie rule
~~~~~~~~

Each tree node takes the right input on a score tie when the rule is on and
the right input holds the flow's current path (plan, "Minimum tree"). The
rule's gates are part of the base. A switch register in the tree loads the
output of a tie cell, so the rule is off, and since a register and not a
constant feeds the gates, synthesis, placement and repair time them like the
rest of the tree. The respin drives the switch register's input high from
one spare inverter whose input stays on its cluster's tie.

We built it so after trying the rule as spare gates on the tree's paths
first (runs/README.rst, run 14). With the decode of the current path and the
level-two compare of the level-one pick in spares, the paths into the T1
registers missed the tree's bound of the period less 200 ps by 273 ps, and
the period itself by 73 ps. The level-one picks come late in the cycle, the
spare gates are x1 cells with cluster wiring, and the tie input enters the
compare at its least significant bit, where the synthesized compare ripples
from. Built into the base, the rule costs nothing in the respin, and the tree
keeps its reserve.

Sticky ECN status bit
~~~~~~~~~~~~~~~~~~~~~

Bit 15 is one spare scan flop. It holds the bit inverted, because a spare
scan flop has only an inverted output, and that output reaches
``stat_word[15]`` through a spare buffer, which takes over the net of the
base's tie cell. Its
input is the saturation of the chosen record's ECN fraction in D (all ten
bits and a lookup), the bit itself while no read is out, and the core reset,
in 13 spare gates. The flop joins the clock leaf and scan chain of the
nearest base scan flop whose output feeds the next scan input, so a bank's
chain grows by one flop and no clock buffer is added. Since the flop itself
is the read-out, ``stat_word[15]`` shows the bit in every cycle, not only
while ``stat_valid`` is high as the other bits do; the top takes a bank's
word only with its ``stat_valid``, so the register port sees no difference.

.. list-table:: Spares of the respin on the base layout (run 14)
   :header-rows: 1

   * - Change
     - Gates
     - Masters
     - Distance to the logic joined
   * - tie rule
     - 1
     - INVx2
     - 2.3 um
   * - sticky bit 15
     - 13 and one flop
     - 6 NAND2, 4 NOR2, 2 INVx2, 1 AOI22, SDFHx1
     - 3.3 to 27.8 um, mean 10.5 um; flop 7.4 um

The full mapping, gate by gate with its spare and place, is written to
``build/pct_bank_respin/respin_map.csv`` by each run.

.. list-table:: Timing of the respin's paths at SS and FF (run 14)
   :header-rows: 1

   * - Path
     - SS slack (ps)
     - FF hold slack (ps)
   * - into the T1 registers, with the rule on (bound: period less 200 ps)
     - +64.6
     - unchanged
   * - sticky flop input (D)
     - +94.9
     - +89.9
   * - ``stat_word[15]`` against the bank's 300 ps output budget
     - +73.7
     - +67.5
   * - scan path into and out of the new flop
     - +800.7
     - +33.5

The spare mix changed with the trial: each cluster now holds two buffers, two
OAI22 and three of each other gate. The respin uses neither of the first two,
and their area pays for the tie rule's gates in the base, which keeps the
bank at its 54% utilization.

Layers through M1
~~~~~~~~~~~~~~~~~

The changed nets are routed on M2 and above. Every pin they reach is on M1,
so the router lands a V1 via on it, and the via's M1 enclosure (18 x 22 nm)
lies within M1 that the base already has there.
The respin therefore changes V1 and the layers above it, as the plan allows,
and no mask below V1.

``make respin-layers`` shows this for both levels. ``scripts/layer_compare.py``
reads the base and respin GDS, merges the shapes of every layer and fails
on any difference below V1. A cell with the same subcells in both layouts is
compared on its own shapes, and one whose subcells differ (the bank, whose
routing places via cells) is compared flat, since a via cell's M1 enclosure
belongs to M1. Given a respin GDS with one M1 rectangle added, it fails.

The sign-off command's frozen table cannot show the same. Its M1 comparison
counts each V1 via that the change adds or moves on a pin as a change on
M1, whatever the M1 under it, and it refuses to compare the respin top,
whose layout is the base's byte for byte. Both items stand in
signoff/pending as faults of the command, with this comparison in their
place.

Derivative: 256 sets
--------------------

The NIC's larger variant tracks four times as many destinations. Its
derivative of the block, release 1.3, gives each bank's destination cache
256 sets instead of 64 and is built as two levels of its own,
``pct_bank_s256`` and ``euphrates_pct_s256``, closed at 1.000 ns like
release 1.2. The released levels ``pct_bank`` and ``euphrates_pct`` stay as
they are. Nothing else changes at the ports: the same pins, protocol,
register map and status words, one acknowledgment and one lookup per cycle
with destinations spread over the banks (each bank once in every eight
requests of each stream), and a free lookup answered within 16 cycles.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Base (64 sets)
     - Derivative (256 sets)
   * - tag macros, one per way
     - ``fakeram7_64x28``, 14.63 x 6.0 um
     - ``fakeram7_256x32``, 8.36 x 42.0 um
   * - row macros, one per way
     - ``fakeram7_64x256``, 33.25 x 46.8 um
     - ``fakeram7_256x256``, 33.25 x 84.0 um
   * - flowlet macro
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - the same
   * - index of the hash (bank and set)
     - 9 bits
     - 11 bits
   * - set and tag
     - 6 and 23 bits
     - 8 and 21 bits
   * - tag word: valid, re-reference value, tag
     - 26 of 28 bits
     - 24 of 32 bits
   * - clear after reset
     - 256 cycles
     - 256 cycles

The hash keeps the base's fold for the bank and the low six set bits and
adds two set bits from the next destination bits:

.. code-block:: text

   index[8:0]  = d[8:0] ^ d[17:9] ^ d[26:18] ^ {4'b0000, d[31:27]}
   index[10:9] = d[10:9] ^ d[12:11]
   bank = index[2:0], set = index[10:3], tag = d[31:11]

A destination therefore stays in the bank it had in the base, and in a set
whose low six bits are the base's set, so the bank spread, the status word
that records an event and the response order of a workload are those of the
base. The tag with the index gives the destination back (``d[10:9]`` from
``index[10:9]`` and the tag, then ``d[8:0]`` as in the base), so no two
destinations share a tag in one set. Two destinations whose sets agree in
their low six bits, which shared a set in the base, now differ in
``index[10:9]`` and land in different sets when ``d[10:9] ^ d[12:11]``
differs.

The clear after reset is not longer. The bank writes one flowlet word a
cycle for all 256 words, and in the same cycles writes every tag macro at
the low bits of the same count. The base wrote each of its 64 sets four
times, and the derivative writes each of its 256 sets once. Ports are
ready at most 600 cycles after the release edge at either size
(doc/interface.rst, "Reset and clearing").

How the set count reaches the code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SETS`` is a parameter of the bank, the top, the reference model and the
benches, and every width that follows from it (set, tag, tag word, memory
address, fold) is derived from it. Each level instantiates its hardened
bank with no parameter override, so the derivative's bank is a module of
its own whose default is 256. The bank body is shared: ``pct_bank`` and
``pct_bank_s256`` each hold only their header and include one body, and the
same holds for the two tops. A generate block would put a scope into every
name inside it, and the base's instance and register names must not move,
so the body is included rather than wrapped. The memory wrappers are per
memory size and are chosen by each level's file list (designs/NAME.json).

The base's RTL at its defaults synthesizes to release 1.2's netlists byte
for byte, and ``make signoff`` of the base and the respin rebuilds run 27's
layouts. The derivative's top bench is the locked bench with its set count
changed, made from tb/ by a committed patch, so the difference is plain.
The bank's unit bench and the model's tests run at both sizes.

Bank floorplan
~~~~~~~~~~~~~~

The bank keeps its width of 108.432 um and its pins along the north and
south edges, so the top sees the same edges and only a taller bank. The row
macros are 84 um tall where the base's were 46.8 um, and two of them stacked
in each column already take 176 um with halos. The tag macros are now tall
and narrow (8.36 x 42 um) and no longer fit between the row macros without
making the bank far taller than 54% allows. They stand instead in a spine
down the middle of the bank together with the flowlet macro, which is
exactly as wide as two tag macros back to back.

.. code-block:: text

      north edge: acknowledgments, configuration, status, tick    y = 187.9
    +-----------+---------------------------------+-----------+
    |           |  ack queue, issue, scorers,     |           |
    |  row      |  minimum tree                   |  row      |
    |  way 1    +-----+-------+-------+-----+     |  way 3    |  y = 144.1
    |  (MY)     | way | tag 1 | tag 3 | way |     |  (R0)     |
    |  read     | 0/1 | (R0)  | (MY)  | 2/3 |     |  read     |
    |  data ----> sel |  rd v | v rd  | sel <----- data       |  y = 96.1
    |  read     | and | tag 0 | tag 2 | and |     |  read     |
    |  data ----> merge (MX) | (R180)| merge<----- data       |
    |  row      |     +-------+-------+-----+     |  row      |  y = 52.1
    |  way 0    | FW  | flowlet (R0)  |           |  way 2    |
    |  (R180)   |     |               |           |  (MX)     |
    +-----------+-----+---------------+-----------+-----------+  y = 8.1
      south strip: lookup and response registers, clock, reset      y = 0
    x = 0       33.25   45.86   54.22  62.58     75.18     108.43

.. list-table:: Macro places (lower left corner, um) and orientations
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - row, way 0 (west, lower)
     - 0, 8.1
     - R180
     - east, read data at the top
   * - row, way 1 (west, upper)
     - 0, 96.1
     - MY
     - east, read data at the bottom
   * - row, way 2 (east, lower)
     - 75.182, 8.1
     - MX
     - west, read data at the top
   * - row, way 3 (east, upper)
     - 75.182, 96.1
     - R0
     - west, read data at the bottom
   * - flowlet
     - 45.856, 8.1
     - R0
     - west
   * - tag, way 0 and way 2 (lower pair)
     - 45.856 and 54.216, 54.1
     - MX and R180
     - west and east, read data at the top
   * - tag, way 1 and way 3 (upper pair)
     - 45.856 and 54.216, 100.1
     - R0 and MY
     - west and east, read data at the bottom

Every macro's pins are on one long edge, the read data at one end of it and
the write data, address and controls beyond (``rd_out`` takes 0 to 36.8 um
of a row macro's 84 um edge, ``wd_in`` 39.7 to 76.5 um, the address and
controls the last 4.6 um; ``rd_out`` takes the first 16.4 um of a tag
macro). The lower macros are flipped, so that the read data of all eight
ends at the bank's mid-height, y = 94 um. The west tag pair faces the west
channel, where ways 0 and 1 are merged and selected, and the east pair the
east channel with ways 2 and 3. Those channels are 8.6 um wide beside the
spine, and the north part of the middle, 37.9 x 44 um above the spine,
holds the scorers and the minimum tree. The flowlet's pins face the
south-west channel, where lookups enter. The scan pins stay on the west edge
in the south strip, the only part of that edge free of macros.

Merge loop
~~~~~~~~~~

The merge in M takes no stage (specification, "Known risks"), so the wire
that the taller macros add must fit in its slack. On release 1.2 the class
"record merge" met 1.000 ns with 99.9 ps to spare (run 27, memories timed by
their Liberty views, an estimate). The macros' views are the same for both
sizes (218 ps from clock to ``rd_out``, 50 ps of setup), so only the wire
grows:

* Read data. Bit i of a row macro's ``rd_out`` sits 0.144 i um from the
  macro's read end, against 0.048 i um in the base. The 2:1 select of a way
  pair takes bit i from the lower and upper macro, 4 + 0.288 i um apart,
  so the farthest input of bit 255 comes about 39 um along the channel
  where the base's came about 12 um.
* Way select. The tag compare's result drives 256 selects spread over the
  77 um of the pair's read data instead of about 30 um.
* Middle. The 256 bits that cross between the channels pass over the tag
  spine on M5 and M6, about 29 um from channel to channel.

With about 0.4 ps per um for a buffered M4 or M5 wire at SS and a buffer
level more on the select's fanout, the loop gains about 40 to 60 ps, which
leaves 40 to 60 ps of its 99.9 ps (20 to 30 ps by the review's count with
a whole buffer level, doc/design_review.rst, 10.1). The plan accepts that and judges it at
placement and global route, class by class (``scripts/path_classes.tcl``).
Should the merge miss, the first remedies are in the floorplan: the row
register is placed in halves in the two channels and the middle select
moved to the east half, and the selects are pulled to mid-height by a
region. No stage is added.

The issue logic drives the address pins of nine macros, which now span
165 um in y. On release 1.2's bank that class kept 128.4 ps at 1.000 ns
(run 27), and the longer wire and a buffer level take about 85 ps of it.
Should it miss, the candidate addresses, known a cycle ahead, are
registered beside each macro group and only the late choice travels.

1,024 bits and the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel takes 512 read bits and 512 write bits of its two row macros,
plus the two tag macros' 75 pins. The read pins of a row macro stand at a
pitch of 0.144 um, three M4 tracks, against one track in the base, so pin
access is easier than in the base; the write data spreads over the rest of
the edge. The 512 merge selects, 256 pair selects and the row register's
share in one channel need about 200 um2 of cells against the channel's
1,190 um2 (640 um2 at 54%). The write register's 256 bits must reach the
write pins of all four row macros, 120 um apart in y. Those are whole-cycle
paths from a register, as in the base. The row register feeds the scorers
in the north of the middle, up to about 60 um away, which the scorers' two
stages take.

Height from 54%
~~~~~~~~~~~~~~~

The floorplan script sizes the bank as it sized the base's width: the
netlist's area grows by the scan flops' extra width, 10% for the tree,
repair and hold buffers and 2.5% for spares, plus one tap for every 25 um of
row, and that must be 54% of the core left beside the macros and their
2 um halos. Here the width is fixed and the height follows, in whole rows of
0.27 um.

.. list-table:: Bank outline at 54% (estimate from release 1.2's cells)
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - macros with their halos inside the core
     - 8,780 um2
     - 15,267 um2 (two columns of 6,204 um2, three spine blocks of 953 um2)
   * - standard cells of the routed bank (release 1.2)
     - 2,756 um2
     - about the same
   * - core left for them at 54%
     - 5,104 um2
     - 5,104 um2
   * - outline
     - 108.432 x 127.980 um (474 rows)
     - 108.432 x about 188 um (about 696 rows)
   * - area
     - 13,877 um2
     - about 20,400 um2

The row macros' columns end at 182.1 um with their halos, so the north
edge's pins and registers keep about 6 um of rows above them, where the
base kept 2.3 um.

Top outline
~~~~~~~~~~~

The die keeps release 1.2's width of 899.748 um, its strips (17.28 um south,
13.23 um north), its margins of 2.16 um and its 4 um channels, and grows in
height by the bank's growth only: 2.16 + 17.28 + 188 + 13.23 + 2.16 = about
223 um, about 200,500 um2 and 4.0:1. Every pin on the north and south edges
keeps its position (doc/pin_order.csv), and the west edge keeps its order:
the scan pins stay at the south strip and the register port pins move north
with the north strip, by the bank's growth. The bank's pins keep their x
positions (doc/pct_bank_pin_order.csv), with the north pins on the new north
edge. The bank's set ports gain two bits and its tag ports lose two, and each
bit of the 29-bit tag and set bus keeps the base's place: ``set[7:6]`` take
the places of the base's ``tag[1:0]`` and ``tag[k]`` that of the base's
``tag[k+2]``. The derivative's own pin order files are written from its layouts,
and doc/integration.rst says what the neighbors see: a taller block.

Power and IR drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's stated memory power is 7.5 mW for each 256x256 macro,
2.1 mW for each 256x32 and 4.0 mW for the 256x64, 42.4 mW a bank against
the base's 34 mW. The logic is the base's, 12.5 mW at 1.0 GHz on release
1.2's workload, so a bank should draw about 55 mW against its goal of
60.4 mW, and the block, with the top's own 7.5 mW, about 447 mW against
492.2 mW.

The power density falls, because the die grows by more than the power:
2.2 W/mm2 against 2.6 for release 1.2, and 2.7 mW per 1,000 um2 in a bank
against 3.3. The grids, their pitches and the 20 um feed points of the top
stay as they are, so we expect the drops to follow the density: about 0.55%
in the bank against its 1% share (release 1.2: 0.65%) and about 1.0% at the
top against its 2% (release 1.2: 1.16%). A row macro now draws 7.5 mW
through the M5 straps that cross its M4 bars, 12 pairs over its 33.25 um
width as in the base, at a lower density than the base's 6 mW over 46.8 um.

Clock and boundary skew
~~~~~~~~~~~~~~~~~~~~~~~

The bank's clock enters at the middle of the south edge as before, and its
tree must now reach registers 188 um north of the pin, so its insertion
delay grows, and more so for the north boundary registers than the south
ones. The top's tree balances each bank clock pin against the insertion
delay of the bank's timing model, which is that of the bank's latest
registers, so the bank's boundary registers, which are reached sooner, are
clocked early against the top's registers they exchange data with. Release
1.2 corrects this by driving each bank clock pin a constant 30 ps later,
found on one layout. The derivative derives the offset from its bank's own
figures: the SS model's largest clock-tree path less the mean SS clock
arrival of the bank registers that a port reaches or that reach a port.
The views step writes the offset with the bank's views
(``scripts/bank_clock_offset.tcl``), and the derivative's top tree takes it
from there. A bank pin whose driver also feeds top registers first gets a
buffer of its own, so that every pin takes the offset.

.. list-table:: Clock-pin offset derived from the bank (ps)
   :header-rows: 1

   * - Bank
     - Model's latest clock-tree path, SS
     - Mean arrival at the 250 port registers, SS
     - Offset, SS
     - Offset, FF
   * - ``pct_bank``, release 1.2 (run 27)
     - 201.8
     - 180.0
     - 21.8
     - 10.9
   * - ``pct_bank_s256`` (run 31)
     - 261.2
     - 240.7
     - 20.5
     - 9.6

On release 1.2's bank the derivation gives 21.8 ps where the layout was
closed with 30 ps. The other 8 ps are the top tree's own balance error: on
run 24 the top's boundary registers came 34 ps after the bank registers
they talk to, against the 22 ps that the bank's figures account for. The
base keeps its released 30 ps. The derivative takes its derived 20.5 ps,
and its boundary skew is judged on the routed layouts at SS and FF. The boundary
skew limit stays 60 ps at both corners, held to 45 ps by
``make judge-layout`` on the router's extraction.

Respin provisions
~~~~~~~~~~~~~~~~~

The derivative keeps the base's provisions, though no respin of it is made
here: the tie cell of status bit 15, the chosen ECN fraction kept to D, the
200 ps reserve of the minimum tree and spare clusters on a 25 um grid with
one more in the tree's area. The spare grid follows the bank's height, so
every point of the taller bank stays within 20 um of a spare of each type.

Outline freeze
~~~~~~~~~~~~~~

The first routed derivative bank, sized with the base's 10% allowance for
the tree and repair, read 55.7% (run 28), because its longer wires took more
repair and hold buffers: the logic grew by 17% from synthesis to routing.
With an allowance of 14.5% the bank takes 703 rows and reads 53.9%, 54% to
the whole percent (run 31), and both levels route with no fault. The
outline is frozen there, in the floorplan scripts and here:

.. list-table:: Derivative outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - bank ``pct_bank_s256`` (703 rows)
     - 108.432
     - 189.810
     - 20,581.5
   * - die: margin 2.16 um, south strip 17.28 um, bank, north strip 13.23 um, margin 2.16 um
     - 899.748
     - 224.640
     - 202,119.4

The die is 4.0:1. The bank's floorplan still works out the rows its netlist
needs at 54% and stops when they exceed 703, and the top's stops on a bank
abstract of another size.

Measured against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The signed-off derivative (run 33) against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 33
   * - merge from the memories to the row register, SS (estimate: typical-only memory views)
     - 40 to 60 ps of release 1.2's 99.9 ps left
     - +137.6 ps
   * - merge from the write register's side (row and tag registers)
     - not estimated
     - +63.0 ps, against +101.1 ps in release 1.2
   * - issue logic to the memories' address pins
     - about +40 ps
     - +139.4 ps
   * - bank outline at 54%
     - about 188 um, 696 rows
     - 189.810 um, 703 rows, 53.9%
   * - power of a bank and of the block, TT
     - about 55 and 447 mW
     - 55.11 and 448.88 mW
   * - static IR drop, bank and top
     - about 0.55% and 1.0%
     - 0.15% and 0.98% (VDD)
   * - boundary skew, SS and FF
     - within 60 ps, 45 ps on the router's extraction
     - 47.3 and 38.2 ps; 42.9 and 32.7 ps on the router's

The merge from the memories came out faster than the base's, because the
flipped row memories bring all read data to mid-height, next to the tag
memories' read data, so the select logic sits in one place. The bank's drop
is far below the estimate because the base's worst point was its small tag
memory, which the derivative does not have. The address path's estimate
counted the whole 165 um span for every pin. Where the layout saves that was
not traced, since the class keeps far more than the bank's worst slack.

Functional ECO: loss reroute
----------------------------

The loss reroute (doc/interface.rst, "Loss reroute") changes one rule of the
flowlet decision after both products were frozen: a live flowlet whose path
has just reported a loss starts a new flowlet on the best path. We make it as
a functional ECO on the released routed banks of release 1.2 (``pct_bank``)
and release 1.3 (``pct_bank_s256``), so the released RTL, benches and scripts
stay as they are and ``make`` still rebuilds both releases. The change is an
RTL patch, ``eco/reroute/loss_reroute.patch``, that serves both set counts,
with bench patches beside it, and one layout script for both banks. The
revision's levels are ``pct_bank_reroute`` and ``euphrates_pct_reroute``, and
``pct_bank_s256_reroute`` and ``euphrates_pct_s256_reroute``.

Where the rule sits
~~~~~~~~~~~~~~~~~~~

The flowlet decision is made in U from the flowlet word registered in M, and
the row register beside it holds the lookup's eight records with every
earlier acknowledgment merged in (the merge in M, see `Bank`_). Bit 26 of
each record is the newest loss indication. So the rule needs no new state and
no new stage: it reads the eight loss bits from the row register and the two
entries' paths from the flowlet word register, and clears ``live`` where the
matched entry's path lost. A miss selects no way, so its row is neutral and
its loss bits are 0. A scrub keeps its paths whatever its row holds, since
the decision keeps a scrub's ``live`` set as in the base (a scrub that takes
the slot behind an operation on the set that the memories read can be given
that operation's row in the merge). The live bit rides to D in the first lane stage as before, and D then
gives the best path, writes the matched entry with the best path, and counts
``NEW_FLOWLET``, exactly as for an expired entry.

The match comes late in U, because it waits for the 12-bit tag compare on the
flowlet word. The patch therefore takes each entry's loss bit through its own
8:1 select on that entry's registered path, which is early, and the match only
picks between the two, next to the existing pick of the entry's age compare.

No register is added. One register changes its input: the live bit of the
first lane stage (``u_lanes.stage[80]``). Its scan chain and clock leaf stay
as released.

Cells and timing
~~~~~~~~~~~~~~~~

Synthesis of the patched bank changes the input function of that one
register at both set counts, and every other register, memory input and
output keeps its function. Copied into the released layout as described
below, the cone takes 29 cells in the base bank and 31 in the derivative's
(two 8:1 selects, the pick and the gate on the released ``live`` net), and
the trial ECOs' repair added 13 and 32 buffers. We plan for at most 80 cells
in either bank (0.5% of its cells); the figures of each ECO are in runs/.

The rule's paths start at the flowlet word and row registers and end at the
lane register, one cycle later. In the released layouts (sign-off, SS) they
stand as follows:

.. list-table:: Path classes that the rule touches, slack at SS in ps
   :header-rows: 1

   * - Class
     - Release 1.2 (run 32)
     - Release 1.3 (run 33)
   * - live bit into the first lane stage (the rule's endpoint)
     - +167.2
     - +137.1
   * - chosen ECN fraction into the lane (the same select on the current path)
     - +134.4
     - +114.1
   * - record update and write register (the lane's worst bit)
     - +60.8
     - +43.4
   * - scorers
     - +45.9
     - +42.5
   * - minimum tree, against the period less 200 ps
     - +50.6
     - +112.5
   * - whole bank
     - +27.6
     - +18.5

The rule adds no gate to the scorers' or the tree's paths, so the tree
keeps the respin's 200 ps reserve. Each loss bit also feeds its scorer and
the record update, and the router takes a touched net whole, so those
classes are read before and after the ECO. The risk is the added load on released nets, since each of
the eight row bits and the six path bits of the flowlet word gets one more
input, some of them far from the new cells. The trial ECO on run 32's bank
read the bank at -28.4 ps before repair on the router's extraction, with the
slack lost to x1 cells driving the path bits' long wires and 4 slew faults on
the loaded nets; one round of repair (13 buffers on the new cells' nets,
larger new cells) brought it to +26.7 ps setup and +12.7 ps hold. The
derivative's bank is taller and its row registers spread over 77 um, so its
cone spans more wire: its trial read -100.6 ps and 30 slew faults before
repair and +15.5 ps and +11.9 ps after one round with 32 buffers. The new
paths are new for hold too (the row register never fed the live bit), with
two or three cells between registers on different gated branches, so their
hold is read at FF on both banks.

Method
~~~~~~

#. The patched RTL is synthesized as the released bank was
   (``make bank-reroute-synth``).
#. ``scripts/eco_cones.py`` compares every register input, clock-gate
   enable, memory input and output of the new netlist with the released
   layout's netlist by random simulation from their shared registers,
   memories and ports (register names match, gate and net names do not). For
   each endpoint whose function changed it copies the new netlist's fan-in
   cone, and takes every net of the cone whose function the released
   netlist already has from the released net instead. The simulation runs
   4,096 vectors in eight groups at biases from 1/32 to 31/32, so wide
   compares such as the 12-bit partial tag also match; it only proposes,
   and the sign-off command's ``equiv`` proves the result against the
   patched netlist. Where the new function
   is the released one gated by another signal, one gate on the released net
   replaces the whole cone if that takes no more cells, so no released cell
   is left without a load. The result is a script of database edits and a
   report (``eco/patch.rpt`` in the level's build folder).
#. ``flow/pct_bank/reroute.tcl`` makes the edits on the released
   ``6_final.odb``, places each new cell at the middle of the released pins
   it connects to, takes out the fill and legalizes with every released cell
   locked, so only the new cells move. The changed nets lose their wires and
   are routed incrementally on M2 to M6.
#. ``flow/pct_bank/reroute_timing.tcl`` runs the released bank's timing
   rounds (``flow/common/timing_eco.tcl``) on the router's extraction with
   the bank's correlation margins of 5 ps, with every released cell locked and
   untouchable, so repair may only resize the new cells and buffer their
   nets.
#. The released bank's own final step (``flow/pct_bank/finish.tcl``) puts
   the fill back and writes the final database, and the views are made as for
   the release.

The ECO takes no spare cell, since the spares belong to the respin. The
reroute tops are the released top layouts with the rerouted banks, as the
respin's top is.

Targets of the revision
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Held by
   * - no released cell moved or removed, fill aside
     - ``[frozen]`` placement
   * - pins, pin order, outline and ports as released
     - ``[frozen]`` pins, pin_order, outline, ports; the bank's LEF compared
       with the released one by ``make bank-reroute-views``
   * - the top's layout as released
     - ``make reroute-check`` (the DEF byte for byte); ``[frozen]`` netlist
       and ports from the released top's netlist, since the command does
       not compare a layout with itself
   * - clock tree as released (no register added)
     - ``[frozen]`` clock_tree
   * - power grid as released
     - the supply nets' wiring compared with the released DEF
   * - spares unused: share and 20 um figure as released
     - ``check-targets``
   * - cells added within 80 a bank
     - the ECO's report
   * - every limit of the patched level, at 1.000 ns
     - the sign-off command on each reroute level
