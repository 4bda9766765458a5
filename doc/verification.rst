Verification
============

The block is checked at its ports against the interface specification
(doc/interface.rst) by a self-checking testbench with its own model, and
every run's trace is replayed through an independent Python model. A unit
bench of one bank reaches what the top-level runs are too short for, and two
Murphi models check the protocols. This page says what each covers, what was
run, and what is left.

Top-level bench
---------------

``tb/euphrates_pct_tb.sv`` instantiates ``euphrates_pct`` and drives its
ports from the specification. Its model applies accepted operations in
acceptance order, per bank, and checks every response, status word and
register read. Where the specification leaves a window (a configuration
write, a status read in traffic), the model tries both outcomes and keeps the
one the response shows. Each run prints ``TRACE`` lines, which
``model/check_trace.py`` replays through ``model/pct_model.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - both inputs every cycle, each group of eight acknowledgments and eight
       lookups spread over the eight banks in random order, ``rsp_ready``
       high; prints ``FIGURE throughput_pct`` and the largest latency; it is
       also the power workload
   * - ``idle_latency``
     - lookups to free banks, alone, after a burst to busy banks and against
       a backlog built while ``rsp_ready`` was low; prints
       ``FIGURE idle_lookup_latency`` and fails above 16; then the egress
       order of free and stored responses, checked response by response in
       48 rounds (see `Mutants`_)
   * - ``same_row``
     - two operations on one set at every spacing, acknowledgment and lookup
       at one edge, miss then hit; 90 ECN marks on one path, which take its
       ECN fraction to the 1023 limit, read back through a live flowlet
   * - ``flowlet``
     - lookups of one flow at every slot spacing up to four slots, alone and
       between acknowledgments and other flows; two flows in one flowlet
       word; two new flows choosing a victim in one word
   * - ``replacement``
     - more than four destinations in one set, SRRIP aging and allocation
   * - ``backpressure``, ``backpressure`` seed 2
     - random ``rsp_ready``; every tag answered exactly once
   * - ``config``
     - weights and gap changed in mid-traffic, in two passes on fresh
       destinations
   * - ``core_reset``
     - a core reset alone in mid-traffic, acknowledgments echoing send times
       from before it, a register access across it, and an access in the
       first cycle that the ports are ready again; status reads cut by a
       core reset at every offset from 6 to 25 cycles after ``reg_req``
       rises, which covers the read's whole time in the core domain
   * - ``reg_reset``
     - a register port reset alone with an access half done, and an access
       in the first cycle after it
   * - ``status_regs``
     - status events around clear-on-read reads, every register, unmapped
       addresses and the gap clamp
   * - ``hol_latency``
     - one bank kept saturated with lookups, and every third lookup to one of
       the seven other banks whose earlier lookups have all been answered;
       then responses of three busy banks starved in the egress behind
       rounds of free lookups to the other five; prints
       ``FIGURE hol_lookup_latency`` and ``FIGURE starve_free_latency``,
       fails above 16, and fails unless ``lkp_ready`` was held low while the
       starved responses waited

The sign-off command takes at most twelve runs of a bench, so ``config``
seed 3 runs only in ``make sim`` and in the bank's list, and ``hol_latency``
takes its place in the top's list. ``config`` makes two passes, each on fresh
destinations with its own random gaps, to make up for the lost seed. The
twelve runs take about 2.6 s in the simulator after a two-minute build, and
none takes more than 0.5 s.

``hol_latency`` holds the lookup latency to the target of the block
implementation specification (a path within 16 cycles when its bank is
free) while another bank is saturated. The lookup ingress lets a lookup pass
an older lookup of another bank, so a lookup to a free bank does not wait
behind the saturated bank's lookups. The run passes with
``FIGURE hol_lookup_latency 13``.

The second phase of ``hol_latency`` covers responses that wait in the
egress. Three neighbouring banks get six lookups of one flow each while
``rsp_ready`` is low, and it stays low for 52 more cycles, so the oldest of
these responses have waited about 48 cycles when it rises. Rounds of free
lookups to the other five banks, one per bank every 14 cycles, then win the
output while the backlog keeps waiting. The phase holds every lookup that
finds its bank free to 16 cycles, checks that each starved lookup is answered
exactly once, and fails unless ``lkp_ready`` was low in at least 8 cycles
with a lookup offered while a starved response was still unanswered.

The backlog is aged with ``rsp_ready`` low because free responses alone can
not starve the others at this design's ports. A bank marks a response free
only when all its response credits are home, which allows one free response
per bank in about 11 cycles. A stream of one lookup per cycle over six banks,
as in finding 5.2 of the design review, therefore gives no free response
after its first round, and the other banks' responses leave by age.

.. list-table:: Starvation phase, seed 1
   :header-rows: 1

   * - Design
     - Largest free latency
     - Cycles with ``lkp_ready`` low and a lookup offered
     - Largest starved latency
     - Result
   * - as built (``lkp_ready`` low from 48 cycles)
     - 13
     - 13
     - 81
     - pass
   * - copy with ``lkp_ready`` low only from 64 cycles
     - 13
     - 0
     - 81
     - fail

The copy fails on the missing hold, not on latency. The free lookups of
this phase leave within 13 cycles under both rules, so the 17 and 18 cycles
of the review's case were not reproduced at the ports.

``workload`` also holds each stream's rate to 99%, and ``backpressure``
saturates one bank with each stream in turn and counts its operations
against the scrub rule.

Dispatch order bench
~~~~~~~~~~~~~~~~~~~~

Dispatch lets the second lookup of the lookup queue go ahead of the head
whenever the second can go (doc/interface.rst, "Throughput and latency"), but
it must still keep the order of doc/interface.rst, "Order": a lookup never
passes an older acknowledgment of its own bank. An older acknowledgment at
the head of its queue holds the second lookup back only in a cycle in which
that acknowledgment waits for a credit of the same bank, and the locked
bench never makes such a cycle. A scratch copy of the RTL that printed every
cycle in which that hold decides (acknowledgment head older than the second
lookup, both to one bank, no acknowledgment credit, a lookup credit free,
the lookup head to another bank) printed none in the 13 runs of ``make sim``.
So a copy with the first comparison of ``lkp_second_blocked`` inverted
(``rtl/top/pct_dispatch.sv``, ``lkp_second_older == 2'd0``) passes all 13
runs and their trace replays.

``tests/dispatch_order_tb.sv`` drives the top at its ports and makes that
cycle on purpose. In each round one bank gets four to six acknowledgments of
one destination, which spend its acknowledgment credits, and then the first
acknowledgment of a new destination, which marks path 0 with ECN and a loss.
A second bank gets five or six lookups of one flow, so that its lookup head
waits for a credit, and behind them a lookup of the new destination, sent
once that acknowledgment has been accepted. The acknowledgment allocates the
destination, so the lookup must hit and take path 1 as a new flowlet with
ECN level 0. If it passes the acknowledgment, it misses and takes path 0.
The acknowledgment head waits for a credit only until the bank's next slot
returns one, so the rounds move the lookups' start over nine cycles against
the acknowledgments', with each pair of run lengths, in 108 rounds over
rotating pairs of banks. The bench checks the whole response of each such
lookup and that every tag is answered once, and ``trace-check`` replays its
trace. It takes 0.6 s in the simulator.

.. list-table:: Dispatch order bench, 108 rounds
   :header-rows: 1

   * - RTL
     - Rounds in which the hold decides
     - Rounds failed
   * - as built, 64 and 256 sets
     - 12 at each set count
     - none
   * - ``lkp_second_blocked`` comparison inverted, 64 and 256 sets
     - not counted
     - 12 at each set count

The inverted comparison also holds the second lookup back behind a younger
acknowledgment head of its bank that waits for a credit. That only delays a
lookup whose bank's acknowledgment credits are spent, so the bank is not
free and doc/interface.rst bounds no latency for it, and that half of the
fault changes nothing that the interface fixes.

The bench runs in ``make sim`` at both set counts and as an extra bench of
both tops' sign-off configurations. The sign-off command therefore counts it
in its coverage and mutant checks, but not in its ``bench`` check or at a
release, which run the locked bench alone. A ``[[fault]]`` entry in
``signoff/euphrates_pct.toml`` plants the inverted comparison
(``tests/cases/dispatch_second_blocked.patch``) in a copy of the tree and
requires ``make sim-order`` to pass without it and to fail with it.
``signoff run signoff/euphrates_pct.toml --only faults`` passed in 16 s, and
the same check passed in the whole sign-off of run 41 and in its release run.
The copy failed first on this round:

.. code-block:: text

   ERROR edge 524: round 4 (banks 3 and 4, 4 acknowledgments and 5 lookups ahead, offset 0): got tag 0x018 path 0 new_destination 1 new_flowlet 1 ecn_level 0, expected tag 0x018 path 1 new_destination 0 new_flowlet 1 ecn_level 0

With the bench added, ``make bench-check-top`` and ``make
bench-check-top-s256`` (``-j 6``) drew the same mutants as before and passed
with the same figures and survivors: 28 of 30 and 18 of 20 control mutants at
the base's top, 27 of 30 and 18 of 20 at the derivative's, and 100% of lines
and branches at both. No mutant of the draw lies in ``lkp_second_blocked``.

The respin and the loss reroute keep the base's dispatch. Built on their
patched copies of the RTL (``make respin-src reroute-src``) at 64 sets, the
bench passes on both, but it is not one of their sign-off configurations'
benches.

Bank unit bench
---------------

``tests/pct_bank_tb.sv`` drives one ``pct_bank`` through its boundary ports
and sets the tick directly. It takes a flow idle past one 16-bit tick wrap
(the scrub must keep it expired) and tests the largest gap, 32,768 ticks,
exactly at and one above. It also takes one path's ECN fraction to its
limit. It runs in CI and as an extra bench of the bank's sign-off
configuration.

The clock gates added phases that a wrong enable would fail, with a model of
the replacement state and of the status word, which is read after every
phase:

* resets that cut a burst in mid-traffic, with an acknowledgment or a lookup
  in each of the first four cycles after clearing ends;
* 28 pairs of operations on one set, back to back from both streams and one
  to three slots apart (acknowledgment and lookup in each order, misses,
  hits on the allocated way, evictions);
* lookups of one flowlet word back to back, of one flow and of two flows
  sharing the word, live and past the gap, and a full scrub pass between
  them;
* idle gaps of 40 to 2,500 cycles before an operation on another set, way
  or row;
* both queues held full, then the response credits held back so that
  exactly six lookups issue;
* the rising edges of every gate's clock counted over 1,024 idle cycles with
  eight scrubs and around one lookup and one acknowledgment, against the
  counts that the enables of doc/plan.rst ("Clock gating") give. A gate
  that passes more edges than its enable allows changes nothing at the
  ports, so only this count sees it: the pending flowlet word's gate with
  its enable stuck at 1 fails it (1,024 edges against 8), and so do the M
  fields' gate stuck at 1 and the tree's gate enabled one stage too long.
  The counter is bound to every clock gate cell, so the same bench counts
  on the RTL and on the flat netlists of the sign-off command's mutants.

Two copies of the RTL with a wrong memory enable (tag writes of invalid
words dropped, and a data write after a read of the same row dropped) pass
the bench of release 1.0 and fail this one.

Reference model
---------------

``tests/test_model.py`` holds 48 hand-worked cases of the Python model and
of the trace replay. The replay was seen to reject each of twelve bad traces
in ``tests/cases/`` (a wrong path, a missing or extra response, responses of
one bank out of order, an acknowledgment moved after its lookup, a reserved
status bit and others).

Protocol models
---------------

formal/README.rst gives what the two Murphi models cover, their sizes and
what they leave out. Both run clean, and each was seen to fail on a changed
copy.

Mutants
-------

The sign-off command draws mutants of the RTL and runs the benches on each.
Both levels pass its bars. Every survivor of the first draw got a better
test where one could exist: random weights and loss histories with all eight
scores near one target, one bank saturated per stream taking exactly 1,016
operations in 1,024 slots (the scrub's one slot in 128), each stream's rate
held to 99% in the workload, and idle flows past a wrap in flowlet words
that cover every index bit at 0 and 1.

.. list-table:: Mutant checks, from ``make test``
   :header-rows: 1

   * - Level
     - First draw, all / control
     - With the new tests
   * - ``pct_bank``
     - 29/30, 17/20
     - 30/30, 20/20 (the bank's own bench alone: 93.3%, 75%); 28/30, 20/20
       once the tie rule's gates were built into the base
   * - ``euphrates_pct``
     - 27/30, 15/20
     - 29/30, 18/20

The top's figures with the new tests are from
``signoff run signoff/euphrates_pct.toml --only mutants -j 4`` after the
egress order phase was added to ``idle_latency``. Two more mutants were
proved equivalent and two were set aside by the command's rule. The
survivors are the three below.

The egress order phase answers two survivors of the earlier draw, bank 5's
egress queue with the overdue flag of one slot stuck at 1 and bank 1's
acknowledgment queue with ``empty`` stuck at 1. Both only change which
response the egress takes next, and the latency bound never saw them, so
the phase checks the order itself. In each of its 48 rounds ``rsp_ready``
is low while free lookups to two banks fill the output stage, five lookups
go to a busy bank, two banks get an acknowledgment and one edge later a
lookup, and the last three banks get a free lookup each. When
``rsp_ready`` rises, every response waits in the egress, and each one that
leaves must be the oldest of the waiting free responses, as long as one
waits. The busy bank's second response then sits once in each of its
queue's six slots, and every bank gets its acknowledgment in both cycles
of its slot. Copies of the RTL with the acknowledgment fault, or with the
overdue flag stuck in any one of the six slots, fail the run, while the
design as built answers every round in the specified order.

.. list-table:: Survivors of the top's draw
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - bank 3's lookup flow bit 6 inverted in its port register
     - Every read, write and hold compare of the bank's lookups uses the
       same inverted word, so the words are only renumbered. The scrub counts
       words on its own and visits them in another order, which moves only
       clamps of entries older than 49,152 ticks, expired at any gap, and
       the slot that an overdue scrub takes in a saturated bank. Neither is
       seen at the ports, and the 4.2-million-cycle run of the next row
       passes on it as well.
   * - bank 7's next scrub-pending value inverted
     - Equivalent, although the proof does not finish in the command's
       time. The flag is then wrong only in the second cycle of each slot,
       where it alternates, and everything that reads it is gated by the
       read cycle.
   * - bank 4's scrubs never write (the scrub lane held in reset)
     - Seen only once an idle entry reaches 65,536 ticks and its 16-bit
       last-seen time wraps. A directed run that lets every bank's flows
       stand idle that long (4.2 million cycles) caught it, but took 75 s
       in the simulator, more than the 40 s that the sign-off command allows
       for all runs together, so the bench does not carry it. The bank's
       unit bench catches the same fault at its level.

In release 1.1 (run 20) the top's draw left four survivors. Two are the
scrub survivors of the table above (bank 4's scrub lane held in reset, bank
7's next scrub-pending value inverted). Bank 5's ``t1_current_valid``
inverted sits behind the tie rule's switch, as below. The fourth is new:
bank 3's pending-row gate clocked by the inverted clock. Its flops then load
half a cycle early, from a row that is already settled in a simulation
without delays, so no port sees it; the bank bench's phase check, which
requires every gated clock to rise with the bench's clock, fails on it
(commit bf77b96, after run 20):

.. code-block:: text

   ERROR cycle 269 tick 0: clock gate pct_bank_tb.dut.u_row_pending_gate.u_icg rose at 299.128 ns, off the rising edge of clk at 298.572 ns

Run 21 drew the same four survivors at the top. The respin top's draw left
four: the same inverted gate clock and two scrub survivors, and bank 7's
way-0 tag memory with address bit 5 stuck at 0, which run 20 had left
unanalysed. That fault folds the 64 sets of one way onto 32, so two live
flows whose sets differ only in bit 5 share one tag entry of way 0. The
top's benches evidently never make that sharing visible at the ports in
bank 7 (not traced further), and the top's bench is locked. The bank's unit bench does catch it: on
a scratch copy of the RTL with the fault in way 0, ``make sim-bank`` fails
at its window of one lookup and one acknowledgment, where one data access
goes to way 1 rather than way 0:

.. code-block:: text

   ERROR cycle 127360 tick 63475: window of one lookup and one acknowledgment: g_way[0].u_data_ram.u_gate passed 2 clock edges, expected 3
   ERROR cycle 127360 tick 63475: window of one lookup and one acknowledgment: g_way[1].u_data_ram.u_gate passed 3 clock edges, expected 2

Release 1.2 changes no RTL and no bench. Its runs at 1.000 ns (runs 26 and
27) drew the same survivors as run 21: four at the top, four at the respin
top and the two behind the tie rule's switch in the bank, and none in the
respun bank.

A release run counts only the locked benches, not the bank's unit bench
(an extra bench in ``signoff/pct_bank.toml``). Its draw for the bank in run
21, and again in release 1.2's release run after run 27, caught 28 of 30 and
14 of 20 control mutants, exactly the bar. The six
control survivors are all in the bank's issue logic: the scrub's word
counter advancing by 0, with bit 3 stuck at 1 or with bit 0 stuck at 0,
the slot counter's bit 4 inverted, ``u_scrub`` stuck at 0, and
``candidate_lkp`` stuck at 1 in the lookup's credit block, which then also
holds back acknowledgments while the credits are spent. The unit bench
catches all six: each was written into a scratch copy of the RTL and
``make sim-bank`` failed on it, for example on the counter that does not
advance:

.. code-block:: text

   ERROR cycle 55346 tick 65863: age 65541 at gap 16 in word 85: got tag 0x096 path 2 new_destination 0 new_flowlet 0 ecn_level 0, expected tag 0x096 path 2 new_destination 0 new_flowlet 1 ecn_level 0

The bank's two survivors since the tie rule's gates went into the base
(``current_valid`` stuck at 1 in a level-one node, and one bit of the
current path stuck at 1 in a level-two compare) sit behind the rule's
switch register, which loads 0 in the base. No sequence at the ports of the
base reaches them. The respin's benches run those gates live (see
`Respin`_).

Respin
------

The respin's benches are the base's with ``eco/verify_respin.patch``
applied to a copy of the tree. The top-level bench's own model follows the
respin's tie rule and status bit 15, and three runs are added; the bank's
unit bench adds the respin's ties and captures of bit 15 at each cycle
around a read. ``make sim-respin sim-bank-respin`` runs the base's 13 runs
and the three new ones on the patched tree, each replayed with
``check_trace.py --revision respin``. All 16 pass, and so does the bank
bench.

.. list-table:: The respin's own runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``respin_tie``
     - ties between the current path and a lower-numbered path at every
       level of the tree, three-way ties, ties with no matched entry, a live
       flow, the current path leaving the tie, a new destination, and a
       lookup one edge behind another of its flow, which needs the flowlet
       hold
   * - ``respin_status``
     - a saturated ECN fraction sets bit 15 and a read clears it, 1022 sets
       nothing, two lookups before one read, and lookups swept around a read
       so that some are returned by it and some kept for the next
   * - ``respin_reset``
     - a core reset with bit 15 set, idle and with lookups in flight, reads
       right after the clearing, and the bit set again afterwards

Nine broken copies of the respin's RTL were tried. The bank bench fails on
all nine and the top runs on eight. The ninth captures bit 15 in the same
cycle as bits 6:0; it still reports every event exactly once, so nothing
at the ports tells it apart, and only the bank bench's check of the capture
cycle sees it. The trace replay is weaker than the bench on status bits: it
checks that no read returns a bit without an event, so a missing bit 15 is
left to the bench.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over every
run of a level, counting both arms of each ``if`` and ``?:`` and each case
item. Each level must reach 90% of both. The bank's figures come from the
top-level runs, where its eight instances count as one module, together with
its unit bench. Alone, the check takes about 2.5 minutes a level with four
jobs, most of it in the instrumented build. ``make bench-check`` runs it at
both levels beside the bench and mutant checks, and the whole target took
21 minutes with four jobs.

The figures below are from ``make bench-check SIGNOFF_JOBS=4``, which runs
``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
at each level, on the working tree with today's RTL, on which every run of
``make sim`` passes. The first column is ``--only coverage`` with the
committed bench on the same RTL, with no exclusions.

.. list-table:: Coverage, lines / branches
   :header-rows: 1

   * - Level
     - Committed bench
     - Now
     - Excluded points
   * - ``pct_bank``
     - 100.0% / 99.33%
     - 100.0% (323 of 323) / 100.0% (149 of 149)
     - none
   * - ``euphrates_pct``
     - 98.96% / 98.38%
     - 100.0% (665 of 665) / 100.0% (304 of 304)
     - 4 of 413

Without its exclusions the top now misses four lines and three branch arms,
all in the register port's state machines (99.40% of lines and 99.03% of
branches). The top-level runs alone reach every line and branch of the
bank.

Two sequences were added for the points that the committed bench missed.
The 90 ECN marks in ``same_row`` and in the bank unit bench take an ECN
fraction to its 1023 limit, so the clamp in ``pct_bank_record_update`` is
taken. The status reads cut by a core reset in ``core_reset`` take
``pct_reg_handshake`` from ``ACCESS`` back to ``IDLE``.

What no legal sequence at the ports can reach is excluded in the top's
sign-off configuration, with the reason written there:

.. list-table:: Coverage exclusions
   :header-rows: 1

   * - Module and line
     - Why no port reaches it
   * - ``pct_reg_port``, ``default`` arm of the state machine
     - The state register leaves reset in ``IDLE`` and is only loaded with
       its three named states, so the fourth code never occurs.
   * - ``pct_reg_handshake``, ``default`` arm of the state machine
     - The same holds for the core side's state register.
   * - ``pct_reg_port``, ``PENDING`` waiting for ``busy`` and ``done`` to fall
     - The requester holds ``reg_req`` until it samples ``reg_ack`` and then
       drives it low for a cycle. The next access therefore enters
       ``PENDING`` four ``reg_clk`` edges after the edge that raised
       ``reg_ack``, and first reads the synchronized ``busy`` and ``done``
       as they were at the third edge, 15 ns later. The core side drops both
       within four ``clk`` cycles (4.4 ns) of ``request`` falling. A register
       port reset holds the core side in reset until after the front end has
       left it, so both are low then too. The exclusion matches the line,
       so it also takes out the arm that is taken.

Note that the 90% bar is loose for this bench. The ``reg_reset`` run alone
reaches about 99% of the top's lines and 94% of its branches, so the figures
are worth watching and not only the verdict. An exclusion that matches
nothing fails the check, so one that the RTL has outgrown is seen at once.

Layout checks
-------------

``scripts/check_floorplan.py`` and ``scripts/check_scan.py`` hold both levels'
placed layouts to the floorplan and scan targets. Each was seen to fail on an
edited DEF: a pin with no constraint, ``lkp_first`` on the wrong edge, a data
memory's orientation flipped, a chain ending on a synchronizer, a reset
synchronizer on a chain, and a broken link.

Gate-level and reset runs
-------------------------

The sign-off command runs every bench run on the synthesized and the routed
netlists of each level, from three random starts and from all ones. The
design's own assertions are switched on only after eight edges of the first
reset, because the top's reset reaches its logic through pipeline
registers and the state before that is arbitrary.

``make scan-sim-bank`` and ``make scan-sim-top`` shift a pattern through every
chain of the routed netlists, in four states with the kit's cell models, and
check it at the far end: the bank's two chains, and at the top the sixteen
chains that run through the banks, the two chains of the top's ``clk``
flops and the ``reg_clk`` chain. The chains are traced in the DEF, so a
netlist that has lost a link fails against its layout. The runs were seen to
fail on a bank netlist with one link cut (1,588 of 4,790 bits wrong), on a
top netlist with two chains' links swapped and on one with a link cut.
``make reset-x`` runs the RTL in four states and fails when any control
output is unknown after either reset; it was seen to fail with the reset
taken out of ``pct_ingress_queue`` and of ``pct_reg_port``.

Project checks
--------------

Two make targets cover what the sign-off command leaves out. Both read the
outputs of the last sign-off run of each level, so ``make signoff`` runs them
after both levels.

``make flat-timing`` times the top with all eight banks flat, in one layout
session for each mode (``func``, ``shift``) and corner (SS, FF). Every bank
copy gets the bank's netlist and its extracted parasitics under its instance
path, and the top's constraints apply, so a path from a spine register into a
bank is timed with both clock trees as built. A session fails on negative
setup or hold slack, on a loaded driver without parasitics, and on a clock
skew above 60 ps between two registers that a path joins across the bank
boundary. The slacks are the check that binds, and the skew limit is the
project's own secondary check (doc/plan.rst, "Budgets at 1.000 ns"). The
four sessions take about a minute.

``make check-targets`` holds the routed layouts, both sign-off reports, the
flat timing summary and the testbench's logs to the remaining targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured on
   * - bank utilization
     - 54%, to the whole percent
     - standard cells without fill or decap, over the core less the
       memories and their 2 um halos
   * - channels between banks
     - at most 10 um
     - the top's layout
   * - SLVT share
     - at most 28% of cells
     - eight banks and the top, without fill, decap and taps
   * - spare area
     - at least 2% of the bank's standard-cell area
     - cells of the spare clusters, tie cells left out
   * - spare reach
     - 20 um to a spare of each kind
     - every point of the bank's rows, on a 0.5 um grid
   * - static IR drop
     - 3% per rail
     - the bank's and the top's worst drop from their sign-off reports,
       added
   * - clock skew between levels
     - 60 ps
     - all four flat timing runs
   * - latency
     - 16 cycles
     - ``idle_lookup_latency`` and ``hol_lookup_latency`` of runs that
       passed
   * - throughput
     - 100% of one acknowledgment and one lookup per cycle
     - ``throughput_pct`` of ``workload``

Points without a row (the memories, their halos and the corners beside them)
hold no cell that a spare could replace, so the reach over the whole core is
printed but not judged. The IR drop adds each level's worst drop, which need
not lie at the same place, so it overstates the drop. Each check was seen to
fail on a bad copy of its input: a bank SPEF missing or short of 40 nets, a
clock period of 800 ps, a weak clock buffer in front of one bank, spares
removed, cells turned SLVT, banks moved apart, the placed bank's DEF (50.6%
utilization), a report without its ``ir`` section, and bench logs with a
latency of 17 or a throughput of 99.5%. The figures of the latest runs are in
the README and in runs/README.rst.

Derivative with 256 sets
------------------------

The derivative (``pct_bank_s256`` and ``euphrates_pct_s256``) has the
base's ports and behaviour, and differs only in its set count, its fold and
the widths that follow (doc/interface.rst, "Derivative with 256 sets"). It is
checked by the base's benches at 256 sets, and ``make SETS=256`` runs each
target of this page on the derivative's levels. Without ``SETS`` every target
runs the base as before.

Benches
~~~~~~~

The derivative's top-level bench is the locked bench with
``tests/tb_s256.patch`` applied. ``make tb-s256`` copies tb/ into
``build/tb_s256`` and applies the patch there without fuzz, so any change to
the locked files stops the build. The patch changes only what follows from
the set count: ``SETS`` in the package, the fold and its inverse, the 21-bit
tags of the bench's model, the eight index bits that the ``replacement``
run's set pairs walk through, and the design under test. ``make SETS=256
sim`` runs the base's 13 runs on it, and ``make trace-check-s256`` replays
them through the Python model at 256 sets.

The bank bench runs at both sizes. ``make sim-bank SETS=256`` builds it with
``BANK_SETS=256`` and the derivative's package, so it tests ``pct_bank_s256``
with 8-bit sets and 21-bit tags. Three cases were added for the set count,
and they run at both sizes. They use sets a quarter of the table apart (64
sets at 256, 16 at 64), which differ only in their top two bits. At 256 sets
such sets agree in the six bits that made up the whole set in the base.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - sets that agree in their low bits
     - Four such sets (13, 77, 141 and 205 at 256 sets) take the same four
       tags, and each destination has an unmarked path of its own, so every
       response shows whose row was read. A fifth tag then evicts a way in
       two of the sets, by a lookup in one and an acknowledgment in the
       other, and all 20 destinations are looked up again.
   * - the clear against early operations, and cut clears
     - Before each reset, destinations are set up at the first and last set
       of every quarter, with live flows in flowlet words 0, 63, 64, 127,
       128, 191, 192 and 255. A second reset cuts the clear after 1, 2, 3,
       128, 255 and 256 cycles. ``ready`` must rise exactly 257 cycles after
       the last release, an operation comes in each of its first four
       cycles, and every destination and flow must then be new.
   * - rows written one slot ahead of a read
     - 12 sequences of operations two cycles apart on one row, nine of them
       with an operation in between on a set of equal low bits (the same tag
       looked up, written or allocated there). Each operation must issue two
       cycles after the one ahead, so it reads its row before that one has
       written it.

Planted faults
~~~~~~~~~~~~~~

Six faults were planted, each in a scratch copy of the RTL. Each copy ran
the bank bench as committed, the same bench with the three cases above taken
out, and the 13 top-level runs at the same set count. The 64-set fault also
ran the bank bench as it was before the three cases were added, and passed.

.. list-table:: Planted faults, bank bench and top-level runs
   :header-rows: 1

   * - Fault
     - Sets
     - Bank bench
     - Without the three cases
     - Top-level runs failed
   * - merge compare on set bits 5:0 only
     - 256
     - fails at equal low bits
     - passes
     - 9 of 13
   * - tag macro address bit 7 dropped
     - 256
     - fails at equal low bits
     - passes
     - 3 (``replacement``, ``core_reset``, ``backpressure`` seed 2)
   * - clear writes only 64 sets
     - 256
     - fails at the clear
     - passes
     - 1 (``core_reset``)
   * - clear address not reset
     - 256
     - fails at the cut clears
     - passes
     - none
   * - top hash without the ``d[12:11]`` term
     - 256
     - passes (the hash is outside the bank)
     - passes
     - 3 (``same_row``, ``replacement``, ``status_regs``)
   * - merge compare on set bits 3:0 only
     - 64
     - fails at equal low bits
     - passes
     - 9 of 13

The three cases catch every fault in the bank, and the bank bench's other
cases catch none of them. The top-level runs catch all but the clear
address. That counter wraps to 0 at the end of every whole clear, so only a
reset that cuts a clear leaves it elsewhere, and the top-level bench never
cuts one. The bank bench then sees ``ready`` early:

.. code-block:: text

   ERROR cycle 128830 tick 85: ready 256 cycles after the release, not 257 (clear cut at 1)

The hash fault is seen only at the top, by the bench and by the trace
replay of ``same_row`` and ``replacement``. Without the term the design files
some destinations in other sets than the model does, so hits and evictions
differ.

Gate-level checks
~~~~~~~~~~~~~~~~~

``make SETS=256 scan-sim-bank scan-sim-top reset-x`` runs the project's own
gate-level checks on the derivative. The shift runs take its routed layouts
(``6_final``), and the benches are built with ``BANK_SETS=256``, so they
instantiate ``pct_bank_s256`` and ``euphrates_pct_s256`` at their own widths
and read only the derivative's memory models. The reset run takes the
derivative's bank, top and memory wrappers from the simulator's file lists.
On the routed layouts of run 31 all three pass:

.. list-table:: Gate-level checks of the derivative
   :header-rows: 1

   * - Check
     - What it saw
     - Result
   * - ``scan-sim-bank``
     - two chains of 1,583 flops, 4,757 bits checked on each
     - pass, none wrong
   * - ``scan-sim-top``
     - 16 chains of 1,583 flops through the banks, 1,750 and 1,749 in the
       top's ``clk`` flops, 72 in its ``reg_clk`` flops
     - pass, none wrong, in 197 s
   * - ``reset-x``
     - 1,735 ``clk`` and 205 ``reg_clk`` falling edges
     - pass

Each was seen to fail on a bad input. A bank netlist with one link cut
(``ack_loss_q`` taking its scan input from ahead of ``ack_ecn_q``) got 3,155
of 4,757 bits wrong on chain 0, a top netlist with one link cut in the
acknowledgment ingress got 3,457 of 5,259 wrong on chain 17, and the reset
run with the occupancy reset taken out of ``pct_ingress_queue`` left
``ack_ready``, ``lkp_ready`` and ``rsp_valid`` unknown after the release.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``make SETS=256 bench-check`` runs ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage`` on the derivative's two levels. Their
configurations read the top-level bench from ``build/tb_s256``, which make
writes first. The figures below were taken with ``-j 6`` for the bank
(4.5 minutes) and ``-j 4`` for the top (10 minutes), on the RTL and benches
of this page.

.. list-table:: Function checks of the derivative
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``pct_bank_s256``
     - 100% (325 of 325)
     - 100% (148 of 148)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
   * - ``euphrates_pct_s256``
     - 100% (667 of 667)
     - 100% (303 of 303)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)

Both levels pass every bar. The top keeps the base's three coverage
exclusions (4 of 414 points), and each still matches. The bank's figures
count its unit bench. Its locked bench alone, which is what binds at a
release, caught 27 of 30 and 14 of 20 control mutants, so the control figure
sits exactly on the bar there, as in the base.

The bank's two survivors are the base's, behind the tie rule's switch
(``current_valid`` stuck at 1 in a level-one node, and bit 1 of the current
path stuck at 1 in a level-two compare). Four of the top's five survivors are
the base's as well: bank 5's ``t1_current_valid`` inverted, bank 3's
pending-row gate on the inverted clock, bank 4's scrub lane with its reset
condition inverted and bank 7's next scrub-pending value inverted (see
`Mutants`_). The fifth is new: bank 4's way-2 tag macro with write data
bit 22 stuck at 1. In the 24-bit tag word of the derivative that is the high
bit of the re-reference value, so the way looks older than it is once read
back from the macro. No top-level run shows it in bank 4. With the same
fault in way 2 of every bank, the top-level runs ``same_row`` and
``replacement`` fail, and the bank bench fails at its pairs of
acknowledgments two slots apart, with or without the three new cases, so
the bench was not changed for it.

Not run
-------

The top-level bench has no run with ``SCORERS`` = 4, since a run can not
override a parameter. The bank's unit bench runs at 4 with ``make sim-bank
SCORERS=4`` (runs/README.rst, run 13), outside CI.

For the derivative, neither the sign-off command's ``gatesim`` check nor a
whole sign-off run of either level was run with these benches, and the bank
bench was not run at 256 sets with ``SCORERS`` = 4.

Loss reroute
------------

The reroute's benches are the release's with ``eco/reroute/bench_top.patch``
and ``eco/reroute/bench_bank.patch`` applied to a copy of the tree, beside
the RTL patch (``make reroute-src``). The top bench's own model follows the
reroute rule and keeps unwrapped last-seen ticks, and the reference model
takes ``reroute`` as a revision, so ``check_trace.py --revision reroute``
replays every run at both set counts. The released tree's benches are
unchanged and still pass on the released RTL; on the reroute RTL the
released bank bench fails (8 errors), as it should.

.. list-table:: The reroute's own runs (times at 64 and 256 sets)
   :header-rows: 1

   * - Run
     - What it covers
   * - ``reroute_loss`` (2.1 s, 2.1 s)
     - a live flow whose path's newest acknowledgment reported a loss; that
       acknowledgment 0 to 6 edges ahead of the lookup at both edge
       parities (same edge, one slot, two slots); a loss and then a clean
       acknowledgment; a loss on another path and on the same path of
       another destination in the same set; a destination that misses, and
       one replaced 0 to 5 edges ahead; the moved flow's next lookups; two
       flows in one word; ``NEW_FLOWLET`` status words around reads
   * - ``reroute_ack_flow`` (0.2 s, 0.2 s)
     - bank 0's response credits spent with ``rsp_ready`` low, then one
       acknowledgment offered each edge, which bank 0 must keep taking
   * - ``reroute_scrub`` (about 380 s, 350 s)
     - flows in every bank idle past the 16-bit tick wrap (4.19 million
       cycles), which only the scrub keeps expired

The bank's unit bench adds 34 rerouted lookups at both set counts and at
``SCORERS`` = 4: a loss on each path, the loss acknowledgment in the same
cycle as the lookup, one, two and three slots ahead and behind it, losses
cleared from memory, in the merge and in the same cycle, losses on other
paths, ways, sets and destinations, a miss and a replaced way, the flowlet
hold behind a rerouted lookup, two flows in one word, scrubs of words with
rerouted entries and status reads. Run on the released RTL it fails (82
errors, first ``ERROR cycle 55931 tick 141: live flow after a loss on its
path 0: got ... path 0 ... new_flowlet 0 ..., expected ... path 3 ...
new_flowlet 1``), and so do copies of the patch that read bit 27 or always
entry 0's path. ``make sim-bank SCORERS=4`` builds and passes with and
without the patch.

The release draws its control mutants with the locked top bench alone, and
the base bank's release run met the bar exactly (14 of 20): six survivors in
the bank's issue logic were caught only by its unit bench. The reroute's
port-level runs catch five of them, each written into bank 0 of a scratch
copy:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``candidate_lkp`` stuck at 1 in the lookup's credit block
     - ``reroute_ack_flow`` at both set counts (``ERROR edge 756: 8 lookups
       of bank 0 held by rsp_ready low: bank 0 accepted 6 of 48 ...,
       expected 24``)
   * - the scrub's word counter advancing by 0; its bit 0 stuck at 0; its
       bit 3 stuck at 1; ``u_scrub`` stuck at 0
     - ``reroute_scrub`` (``ERROR edge 4194822: flow of bank 0 in word 0x01
       idle for 65537 ticks: ... new_flowlet 0 ..., expected ...
       new_flowlet 1``)
   * - the slot counter's bit 4 inverted
     - no run: it keeps one scrub every 64 slots and only shifts them by 16
       slots after the clear, and no document fixes that phase

``reroute_loss`` and ``reroute_ack_flow`` are among the twelve bench runs
of each reroute level, so the sign-off command's draw includes them.
``reroute_scrub`` is not: the command allows 40 s for all of a level's bench
runs, so the four scrub mutants still survive its draw, and the reroute's
sign-off runs ``reroute_scrub`` in ``make sim-reroute`` instead.

The bench also showed that the interface's first statement on
acknowledgments under response backpressure was too broad: once a bank-0
lookup waits for a credit, later acknowledgments wait behind it in order,
and a full queue holds back the acknowledgments of every bank (2 of 48
accepted with 13 bank-0 lookups sent). doc/interface.rst now states the
limit.
