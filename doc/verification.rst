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
       ``FIGURE idle_lookup_latency`` and fails above 16
   * - ``same_row``
     - two operations on one set at every spacing, acknowledgment and lookup
       at one edge, miss then hit
   * - ``flowlet``
     - lookups of one flow at every slot spacing up to four slots, alone and
       between acknowledgments and other flows; two flows in one flowlet
       word; two new flows choosing a victim in one word
   * - ``replacement``
     - more than four destinations in one set, SRRIP aging and allocation
   * - ``backpressure``, ``backpressure`` seed 2
     - random ``rsp_ready``; every tag answered exactly once
   * - ``config``, ``config`` seed 3
     - weights and gap changed in mid-traffic
   * - ``core_reset``
     - a core reset alone in mid-traffic, acknowledgments echoing send times
       from before it, a register access across it, and an access in the
       first cycle that the ports are ready again
   * - ``reg_reset``
     - a register port reset alone with an access half done, and an access
       in the first cycle after it
   * - ``status_regs``
     - status events around clear-on-read reads, every register, unmapped
       addresses and the gap clamp

The twelve runs take about 2.4 s in the simulator after a two-minute build.
``workload`` also holds each stream's rate to 99%, and ``backpressure``
saturates one bank with each stream in turn and counts its operations
against the scrub rule.

Bank unit bench
---------------

``tests/pct_bank_tb.sv`` drives one ``pct_bank`` through its boundary ports
and sets the tick directly. It takes a flow idle past one 16-bit tick wrap
(the scrub must keep it expired) and tests the largest gap, 32,768 ticks,
exactly at and one above. It runs in CI and as an extra bench of the bank's
sign-off configuration.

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
     - 30/30, 20/20 (the bank's own bench alone: 93.3%, 75%)
   * - ``euphrates_pct``
     - 27/30, 15/20
     - 28/30, 18/20

.. list-table:: Survivors that no port-level test reaches
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - bank 1's acknowledgment queue ``empty`` stuck at 1
     - It only marks a lookup with an acknowledgment queued ahead as free,
       so that lookup may leave the egress a cycle ahead of another bank's
       free response. Order between banks is free, and the worst free
       latency stays at 15 cycles.
   * - bank 3's flowlet word index bit 6 inverted
     - Every read, write and hold compare uses the same inverted word, so
       the words are only renumbered; only the scrub's visiting order
       changes, which nothing specifies.
   * - bank 7's next scrub-pending value inverted
     - Equivalent: it differs only in write cycles, where nothing reads it.
   * - bank 4's scrubs never write
     - Seen only once an idle entry reaches 65,536 ticks, about 4.2 million
       cycles or 100 s of top-level simulation. The bank's unit bench
       catches the same fault at its level.

Layout checks
-------------

``scripts/check_floorplan.py`` and ``scripts/check_scan.py`` hold both levels'
placed layouts to the floorplan and scan targets. Each was seen to fail on an
edited DEF: a pin with no constraint, ``lkp_first`` on the wrong edge, a data
memory's orientation flipped, a chain ending on a synchronizer, a reset
synchronizer on a chain, and a broken link.

Not run yet
-----------

Coverage, gate-level simulation, the scan shift simulation and the
four-state reset simulation are part of the first full pass to GDS.
