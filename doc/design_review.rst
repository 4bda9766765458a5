Design review
=============

The plan was reviewed three times before and during the first RTL, each
time by reviewers who had no part in it and who got only the requirements
and the plan. They worked concrete cases through it and reported faults that
they could show. Each fault below has its failing case in short, its
severity, what was done, and the test or run that covers it. Test names are
runs of the top-level bench (``tb/euphrates_pct_tb.sv``, ``+test=NAME``),
the bank's unit bench (``tests/pct_bank_tb.sv``) or the protocol models in
``formal/``.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - Two lookups of one flow read the flowlet word four cycles apart; the
       second misses the first one's write, which lands after its read, and
       the flow goes out on two paths.
     - high
     - A lookup is held in its queue while a lookup to the same flowlet word
       issued in the last three slots has not written (plan, "Flowlet
       hold"). This replaces the history of written words.
     - ``flowlet`` (one flow at every slot spacing up to four slots, alone
       and between acknowledgments); ``formal/bank_pipeline.m``
   * - 1.2
     - Two flows share a flowlet word; the second writes the whole word back
       with the first flow's old entry, since the memory has no write mask.
     - high
     - Decisions and writes work on whole words, and the hold covers the
       word, so the second lookup reads the first one's entry.
     - ``flowlet`` (two flows in one word within three slots; two new flows
       choosing a victim in one word)
   * - 1.3
     - A registered ``rsp_ready`` either repeats a response or halves the
       response rate.
     - high
     - ``rsp_ready`` drives the load enable of a two-entry output skid
       buffer beside the pins directly.
     - ``workload`` (rate with ``rsp_ready`` high); ``backpressure`` (random
       ``rsp_ready``, every tag exactly once)
   * - 1.4
     - Status copies at the west end are old; a bit set between copy and
       clear is lost.
     - high
     - Status words live in the banks; a read strobe captures the word and
       clears exactly the captured bits, a set in the same cycle winning.
     - ``status_regs``
   * - 1.5
     - A 16-bit last-seen time in cycles wraps every 72.8 us, so an idle
       flow looks live again.
     - high
     - Times are in ticks of 64 cycles, the gap is at most 2^15 ticks, and
       a scrub clamps the age of expired entries.
     - ``tests/pct_bank_tb.sv`` (idle past one wrap, largest gap)
   * - 1.6
     - The respin's tie rule has no current path at the tree and no slack
       for about 25 gates.
     - high
     - Tree nodes compare keys of score and priority; the current path read
       in M is carried to the tree; the tree keeps 200 ps of setup reserve
       at SS.
     - placed timing of the bank at SS (see `Open items`_)
   * - 1.7
     - No register holds the chosen path's ECN fraction in D, so the
       respin's saturation bit needs far more than 12 gates.
     - high
     - The chosen record's whole ECN fraction reaches D, and status bit 15
       has its flip-flop in the base.
     - the synthesized bank netlist (see `Open items`_)
   * - 1.8
     - A second scoring pass and egress collisions spend the 16-cycle
       latency.
     - medium
     - Hash and dispatch in one cycle, empty queues bypassed, free lookups
       served first at the egress.
     - ``idle_latency``
   * - 1.9
     - After a core reset the block's time base restarts while echoed send
       times continue, so an RTT sample wraps the smoothed RTT.
     - medium
     - The time base equals the NIC's count from ``rst_n``; a sample whose
       difference has bit 31 set is dropped and others are clamped.
     - ``core_reset`` (acknowledgments echoing send times from before the
       reset)
   * - 1.10
     - The first bank estimate gave 55.3% utilization, not 54%.
     - low
     - The bank outline is derived from the first synthesis (plan,
       "Floorplan").
     - ``scripts/check_floorplan.py`` on the placed bank

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.1
     - Banks learn the time only from lookup stamps, so an idle bank's scrub
       finds age 0 and a flowlet idle for 4.66 ms looks live again.
     - high
     - The top broadcasts the current tick to every bank for the scrub,
       which clamps ages above 49,152 ticks.
     - ``tests/pct_bank_tb.sv`` (idle past one wrap)
   * - 2.2
     - The current path read in M misses an earlier lookup's flowlet write,
       so the respin's tie rule would keep a stale path.
     - high
     - The flowlet hold makes the read in M exact.
     - ``flowlet``; ``formal/bank_pipeline.m``
   * - 2.3
     - With oldest-first egress, a backlog from one bank makes free-bank
       lookups wait 18 cycles, and a condition added to the plan hid it.
     - high
     - Free lookups are served first, oldest first; a response that has
       waited 64 cycles goes first and holds ``lkp_ready`` low. The added
       condition is gone from the target.
     - ``idle_latency`` (twelve lookups to one bank, then lookups rotating
       over the other seven)
   * - 2.4
     - The order between an acknowledgment and a later lookup of the same
       destination was undefined, so no port-level model could check every
       response.
     - medium
     - Within a bank, operations take effect in acceptance order,
       acknowledgment first at the same edge (interface, "Order"); dispatch
       and the bank's order bits keep it.
     - ``same_row``; ``workload``; ``formal/credit.m``

Third review, of the revised plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - The plan had no floorplan, power or clock sections, so the fit of
       nine memories and the cells could not be shown.
     - high
     - Floorplan, spine timing, power and clock sections derived from the
       first synthesis.
     - bank and top placement; ``scripts/check_floorplan.py``
   * - 3.2
     - Dispatch never sent both streams to one bank in one cycle, which
       caps the block at 1.875 operations per cycle.
     - high
     - A bank takes an acknowledgment and a lookup together, with
       ``lkp_first`` giving their order.
     - ``workload`` (``FIGURE throughput_pct``)
   * - 3.3
     - A free lookup could wait for a scrub and then for the hold behind
       it, 21 to 22 cycles.
     - high
     - Scrubs no longer hold lookups; a lookup applies the scrub's clamp to
       the word it writes.
     - ``idle_latency``; ``flowlet``
   * - 3.4
     - A scrub that reads a word in the three slots after a lookup writes
       the old word back over the lookup's entry.
     - high
     - A pending scrub waits while a lookup to its word is in flight.
     - ``formal/bank_pipeline.m``; ``flowlet``
   * - 3.5
     - A configuration write reaches lookups accepted before its
       ``reg_req`` rose, against the interface as then written.
     - high
     - The interface now gives the rule as built: a write applies to every
       lookup accepted after its ``reg_ack``, and earlier ones may use
       either value.
     - ``config``
   * - 3.6
     - A core reset during a register read clears the held data, and
       ``reg_ack`` can rise during the reset with 0.
     - high
     - The core side of the handshake is reset by ``reg_rst_n`` and not by
       ``rst_n``, and its held data is never cleared by a core reset.
     - ``core_reset``
   * - 3.7
     - A short ``rst_n`` pulse reset the top before the banks, so credits
       and responses crossed the reset.
     - medium
     - The top's core logic takes its reset from a copy of the banks'
       depth.
     - ``core_reset``
   * - 3.8
     - Synchronous resets leave ready and valid high at the first edge
       that samples ``rst_n`` low.
     - medium
     - The interface states it: they fall within four edges, and a
       transfer at those edges is dropped by the reset.
     - ``core_reset``
   * - 3.9
     - A status read cut off by ``reg_rst_n`` after the capture loses its
       events.
     - medium
     - The interface states the loss.
     - ``reg_reset``
   * - 3.10
     - With four scorers the stage table no longer held.
     - medium
     - The plan gives the four-scorer pipeline as built: D at cycle 8, a
       four-slot hold, two more cycles of latency.
     - ``make sim-bank SCORERS=4`` and ``make synth-bank-scorers
       SCORERS=4`` (runs/README.rst, run 13)
   * - 3.11
     - A two-entry skid buffer overflows unless the pin register counts as
       an entry.
     - medium
     - It does, and ready is high only when the buffer can take all in
       flight.
     - ``backpressure``; ``workload``
   * - 3.12
     - Queue and credit depths were not derived.
     - medium
     - Four entries per stream and six response credits per bank, derived
       from the credit loops (plan, "Order between streams").
     - ``workload``; ``idle_latency``
   * - 3.13
     - The register block at the west end is 830 um from bank 7, twice the
       one-cycle reach of the broadcast and status strobes.
     - medium
     - The register block sits in the middle of the north strip.
     - top placement timing at SS
   * - 3.14
     - Synthesis removes status bit 15 and the low ECN bits, which the
       respin needs.
     - medium
     - As 1.7.
     - the synthesized bank netlist (see `Open items`_)
   * - 3.15
     - Stamp ages between the streams wrap after a long stall.
     - low
     - Relative order among the waiting entries, no stamps.
     - ``backpressure``
   * - 3.16
     - At a wait of exactly 2^14 ticks the clamped age equals the largest
       gap and reads as live.
     - low
     - The interface bounds the wait at fewer than 2^14 ticks.
     - ``tests/test_model.py``
   * - 3.17
     - The ready outputs and ``rsp_ready`` have no budget.
     - low
     - No fault: each interface's budget applies to its signals in both
       directions, and the SDC sets them.
     - ``signoff run --early`` (sdc, constrained)

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4.1
     - Read literally, the hold applied to queued operations only, so a
       scrub one to three slots after a new flow's lookup read the empty
       word, and wrote it back over the lookup's new entry at cycle 9.
     - high
     - A pending scrub is held like a lookup (plan, "Flowlet hold"); while
       it waits a request may take the slot.
     - ``formal/bank_pipeline.m`` (the unheld scrub gives this
       counterexample); ``tests/pct_bank_tb.sv``

Review of the dispatch change
-----------------------------

Dispatch was changed so that a lookup may pass an older lookup of another
bank (plan, "Hash and dispatch"). A reviewer with no part in it got only the
requirements and the revised plan, worked cases through it by hand and in a
small model of the plan's rules, and reported the following.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5.1
     - An acknowledgment X for bank 1 waits behind one for a full bank, and
       lookup B for bank 1 waits behind X. A younger lookup C to bank 2 then
       takes the lookup bus, B leaves a cycle after X, finds the bank's queue
       empty and is answered after 19 cycles, although the plan says a
       lookup that waited at the top never finds its bank free.
     - high, as read from the plan
     - No design change. The plan now states the interface's definition of
       a free bank, under which B does not find its bank free, because X is
       under way in bank 1 as B arrives. The bank's free flag follows the
       same definition (no earlier acknowledgment waiting, arriving with the
       lookup or under way, and every response credit home), so B gets no
       egress priority either.
     - ``hol_latency``, ``idle_latency`` (free lookups held to 16 cycles by
       the interface's definition); ``formal/credit.m``
   * - 5.2
     - Two banks' lookups are not free and starve in the egress behind a
       steady stream of free lookups. At 64 cycles each takes one output
       cycle, and ``lkp_ready`` falls only then, with about ten free lookups
       already in flight, which reach 17 and 18 cycles (24 with five busy
       banks).
     - high, as read from the plan
     - ``lkp_ready`` is now low from 48 cycles of waiting, while the
       priority stays at 64, so the lookups in flight leave first
       (``pct_response_queue``, ``pct_egress``). The case itself does not
       arise at the ports: the bank marks a response free only with all its
       response credits home, about once in 11 cycles, so free responses
       alone never hold the output long enough to starve the others.
     - ``hol_latency``, second phase (a backlog aged with ``rsp_ready`` low,
       then free rounds; fails unless ``lkp_ready`` falls while it waits,
       and fails on a copy with the old rule)
   * - 5.3
     - "Free" is not defined in the plan, and with a bank-side reading a
       lookup behind a flowlet hold, one without a response credit, one
       behind unanswered responses of its bank, or one right after reset
       exceeds 16 cycles.
     - medium, as read from the plan
     - No design change. Under the interface's definition none of these
       finds its bank free, and no port accepts a transfer until every bank
       has cleared. The plan now states the definition.
     - ``flowlet``, ``backpressure``, ``core_reset``
   * - 5.4
     - The acknowledgment head's decision needs the older lookup's go,
       which needs the younger's, which needs the acknowledgment's, so the
       rule as written is a combinational loop.
     - low
     - The design takes the younger lookup's credit and order terms, not its
       go, which is exact. The plan now says so.
     - lint in every build; ``design`` and ``sdc`` checks of the sign-off
       command
   * - 5.5
     - Ready is registered, so transfers are still accepted in the edges
       after ``rst_n`` falls, while the reset travels through its pipeline.
     - low
     - No change. The interface states that ready falls within four edges,
       that transfers at those edges take place and that they are dropped
       with everything accepted before the reset takes effect.
     - ``core_reset``
   * - 5.6
     - With a gap above 49,152 ticks the scrub's clamp makes an expired
       flow look live again.
     - medium, as read from the plan
     - No change. A written gap is clamped to 32,768 ticks
       (``doc/interface.rst``, configuration registers), which the clamp
       allows for.
     - ``status_regs`` (the gap clamp); ``tests/pct_bank_tb.sv`` (largest
       gap)

The reviewer's model also held these: each bank received its requests in
acceptance order over 400 random runs, the ``lkp_first`` case in which the
second lookup goes with an acknowledgment older than itself, the counts of
older requests against the true order, a passed lookup losing at most one
cycle, at most two lookups held at the top with full acceptance rates, no
deadlock under long ``rsp_ready`` stalls, and the credit loops (5 and 12
cycles).

Respin provisions after the freeze
----------------------------------

A review of the frozen base and the respin's trial on the base's spares
(plan, "Respin"; runs/README.rst, run 14) changed the base after the RTL
freeze. Each change keeps the base's function. The failing cases below come
from that review and from the trial's routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 6.1
     - The base held the sticky ECN bit's flop and its read register, kept
       with the set input tied low. The specification adds that bit in the
       respin as one spare flop and about 12 gates, so the base carried two
       flops that serve no function and the respin would have had nothing
       to add.
     - medium
     - Both flops are removed. Bit 15 reads 0 from its own tie cell, the
       chosen record's whole ECN fraction stays in D by name, and the respin
       puts the bit into one spare scan flop that drives ``stat_word[15]``
       directly.
     - ``status_regs``; the respin's runs and sign-off
   * - 6.2
     - With constant leaf priorities synthesis folds each node's priority
       compare into a plain score compare, so the tie rule would need an
       equality term a node. With a live tie input at the compare's lowest
       bit and the rule's decode in spare gates, the T1 registers missed the
       tree's bound (period less 200 ps) by 650 ps, and by 273 ps once the
       current path came decoded from the base: the tie input enters a
       ripple compare at its first stage, after x1 spares with cluster
       wiring.
     - high
     - The rule's gates are built into every node of the base and fed by a
       switch register that loads a tie cell's 0, so the rule is off and
       timing sees its paths. The respin turns it on with one spare
       inverter. The tree keeps +64.9 ps against its bound with the rule's
       gates in.
     - run 14; the respin's ``tie_rule`` runs and sign-off at SS
   * - 6.3
     - A tie cell's constant hides the gates behind it from timing: with
       the rule gated by a tie cell in each node, repair left those paths
       untouched and the respin read -512 ps.
     - high
     - The switch is a register, as in 6.2.
     - run 14
   * - 6.4
     - Repair renamed a net that the respin joins (a level-one pick), so
       the ECO could not find it.
     - medium
     - Placement sets ``dont_touch`` on the nets the respin joins (the
       chosen ECN fraction).
     - the ECO stage, which stops on a missing net
   * - 6.5
     - Bit 15 through a spare NOR2 after the flop missed the bank's 300 ps
       output budget by 9 ps, and putting the flop in the chain after the
       status valid register slowed ``stat_valid`` by 4 ps past its budget.
     - medium
     - The flop holds the bit inverted and its output drives the pin; it
       joins the chain and clock leaf of the scan flop nearest to it.
     - run 14: ``stat_word[15]`` +73.7 ps, every path met

Review of the respin's plan
---------------------------

A reviewer with no part in the design got the requirements, the plan, the
respin's plan (plan, "Respin", with the tree and the status word), the RTL
patches, the respin's logic and the ECO's edit script, and worked cases
through them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7.1
     - The ECO took each gate's nearest free spare, so the D stage's cluster
       gave up all three NAND2. After the change a point of the bank was
       26.9 um from a free NAND2, against the 20 um target.
     - medium
     - A cluster keeps its last free spare of each master while another
       cluster has one, and ``check-targets`` counts only free spares for
       the respin. A spare used as a constant (its input left on the tie)
       is no longer taken as free.
     - ``check-targets`` on the respin: 15.7 um for NAND2
   * - 7.2
     - With four scorers every node gets the rule off, so the tie rule
       patch changes nothing there, and the ECO names the D-stage register
       of the eight-scorer pipeline.
     - medium
     - No change. The respin is made on the delivered design, with
       ``SCORERS`` = 8; doc/interface.rst states that the respin's tie rule
       holds for eight scorers only.
     - doc/interface.rst, respin section
   * - 7.3
     - Bit 15 is read from its flop in the cycle after the strobe, so its
       window ends one cycle later than bits 6:0 of the same word: an event
       in the strobe's cycle is returned by this read for bit 15 and by the
       next read for the others.
     - low
     - Kept, as one flop can not capture in the strobe's cycle. The window
       is stated in doc/interface.rst and the reference model, and a
       directed run sets the bit in that cycle.
     - ``respin_status``
   * - 7.4
     - The spare mix's change saves about 6.6 um2, which can not bring a
       bank at 54.5% under 54.5%.
     - low
     - The 54.5% was an intermediate layout. With the rule's gates in and
       the trimmed mix the bank is at 53.6% and its spares at 2.25% (run
       14).
     - ``check-targets``
   * - 7.5
     - In the base the rule is off, so a mutant of its gates behaves like
       the base and no base test can kill it.
     - low
     - The respin's benches run those gates live; the base's mutant run is
       read for such survivors (doc/verification.rst).
     - mutants of the base and the respin's runs
   * - 7.6
     - In the base ``stat_word[15]`` is a constant, so the top's eight paths
       from a bank's bit 15 to its status register were never timed or
       repaired, and they become real in the respin.
     - low
     - Measured: bank 7's path keeps +22.9 ps at SS with the respun bank's
       model on the base top's routed layout, and the respin's top sign-off
       times all eight.
     - the respin's top sign-off

Review of the clock gating
--------------------------

Release 1.1 gates the clocks of the bank's memories and register groups and
stitches the chains of both levels again after the tree (doc/plan.rst,
"Clock gating"). This changes the clocking of the frozen RTL, because the
power run of release 1.0 (run 17) put 29.5 mW of a bank's 63.5 mW in the
memories' clock pins, flops and tree, nearly all of it clocking state that
holds. A reviewer with no part in the design got the requirements and the
plan with the clock gating and the tree plan added, and worked cases through
them before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8.1
     - The respin's sticky flop joins the leaf of the nearest scan flop,
       which is now gated in nine cases of ten. On a lane or U-stage leaf no
       edge comes in the cycle that sets the bit, and on the pending flowlet
       leaf a read of an idle bank does not clear it.
     - high
     - The ECO joins the flop to a leaf of the free clock only
       (``on_free_clock`` in the flow), and the plan says so.
     - the respin's ECO log; ``respin_status``
   * - 8.2
     - The plan said that in a read cycle every macro reads for the
       operation that issues in it, which would put the late issue decision
       on the memory gates' enables.
     - medium
     - No change to the design: ``ce_in`` is already a read cycle with a
       request present, a write pending or clearing, all from registers.
       The plan now states it.
     - the gates' enable checks in sign-off's ``slack``
   * - 8.3
     - "An operation in M" could be read as a request only. A scrub after
       an idle time would then take the flowlet word of the last lookup and
       write its entries into another word.
     - medium
     - The U-stage enable is an acknowledgment, lookup or scrub in M, as
       built. The plan now says so.
     - unit bench, scrub after an idle time
   * - 8.4
     - No latency relation between gated and free leaves was set. Gated
       leaves later than free ones cost hold on port registers into queue
       entries and setup from the tree into the response register.
     - medium
     - The tree builder balances the gates' subtrees within its 30 ps
       bound. The memories' gates are left to it too, since hung on a leaf
       by hand they put the memories' clocks 250 ps late. Hold buffers are
       counted against release 1.0, and flat timing runs on the gated
       layouts.
     - ``flat-timing``; runs/ hold buffer table
   * - 8.5
     - The bank's chains, stitched by place, would link gated and free
       leaves at nearly every step, as the top's did in release 1.0.
     - medium
     - The bank's chains are stitched again after its tree, leaf by leaf,
       like the top's.
     - ``scan-sim-bank``; hold buffer table
   * - 8.6
     - A chain that visits the leaves once along the strip ends at the far
       end of the die, about 900 um from its scan output.
     - low
     - Each chain runs out along one half of the layout and back along the
       other, so both ends lie beside the scan ports.
     - ``scan-sim-top``; the routed top
   * - 8.7
     - Links between ``clk`` and ``reg_clk`` flops are not covered by the
       lockup rule.
     - low
     - No change: the ``reg_clk`` flops keep a chain of their own and no
       chain changes clock (``check_scan.py``).
     - ``check-floorplan``
   * - 8.8
     - The kit's behavioural model of the memories makes ``rd_out``
       unknown on an edge with ``ce_in`` low rather than holding it.
     - low
     - The argument does not depend on it, since read data is read only in
       the cycle after an enabled read. The plan now says so.
     - the locked benches on the gated RTL

Review of the speed grade
-------------------------

Release 1.2 runs the core clock at 1.000 ns (doc/plan.rst, "Speed grade").
A reviewer with no part in the design got the requirements and the plan with
that section, before any change to the RTL, and worked the cases below
through it at 1.000 ns: a write two cycles ahead of a read of its row, an
added scorer or tree stage against the tie rule and its reserve, a
clock-gate enable derived a cycle earlier, the credit loops with an added
spine stage, hold at FF with more SLVT cells and the bank clock pins moved
later, power and IR drop, the spine and port budgets, and the correlation
margins.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9.1
     - The respin's sticky ECN flop had +94.9 ps at 1.111 ns (run 14), so
       about -16 ps at 1.000 ns, on spare gates that a metal-only change
       cannot size.
     - high
     - The path starts at the tree's chosen-ECN register, so the base's
       reserve bound (the period less 200 ps) applied to it in the respin
       too, although the respin has spent that reserve on the tie rule. At
       sign-off it kept +3.4 ps against 800 ps, and the router's extraction
       read -24.3 ps (run 26). The respin is now timed against the whole
       cycle (``RESPIN`` = 1 in its sign-off configuration, ECO and views);
       the base keeps the reserve.
     - ``pct_bank_respin`` sign-off, setup at SS and hold at FF (runs 26
       and 27)
   * - 9.2
     - The spine estimate (360 ps on M7) does not describe the spine: M7 is
       vertical and the strips route on M4 and M6, and the measured hops
       spend far more of the cycle than the estimate, so the 280 ps for
       detours does not exist. No spine stage can be added either, since a
       free lookup's 16 cycles are spent (12, alignment 1, scrub 2, egress
       1).
     - medium
     - The plan now derives the hop from the routed layout (plan, "Budgets
       at 1.000 ns") and says that the spine must close in one cycle. Every
       run record gives the spine, egress and status-read classes on both
       extractions.
     - ``scripts/path_classes.tcl`` in runs 22 and 26
   * - 9.3
     - The merge in M rests on memory views that are typical only, derated
       10%; its 70.7 ps at 1.000 ns came from release 1.1's layout and was
       not marked as an estimate.
     - medium
     - Marked as an estimate. On release 1.2's bank the merge keeps
       99.9 ps at the 10% derate and 56.3 ps at 30%, so it fails only if
       the memories are 1.56 times slower than their typical view.
     - path classes with ``PATHS_MEMORY_DERATE`` 1.10 and 1.30 (run 26)
   * - 9.4
     - The layout judgement held flat setup to 10 ps on the router's
       extraction, while sign-off read setup up to 10.2 ps lower, so a
       layout at +10 ps could fail sign-off.
     - low
     - The judgement uses 15 ps, the top's ECO margin (658d7b8). The hold
       difference of up to 1.7 ps is the top's in run 24, now in the
       plan's table.
     - ``make judge-layout``, seen to fail with a 30 ps setup margin on
       run 25's layout
   * - 9.5
     - Flat hold at FF (+4.8 ps in run 25) is under the top's 10 ps hold
       margin, and moving the bank clock pins later tightens top-to-bank
       hold.
     - low
     - No change. The worst flat hold is ``lkp_valid`` into its pin
       register, a port path whose reference in a flat run counts the
       banks' registers in the mean clock arrival; the top's own sign-off
       reads it at +8.9 ps. The paths between the levels keep +64.6 ps
       (top to banks) and +43.3 ps (banks to top) of hold at FF.
     - ``make flat-timing`` in run 26
   * - 9.6
     - The die outline's row (2.16 + 16.2 + 127.98 + 12.15 + 2.16) adds up
       to 160.65 um, not 162.810 um.
     - low
     - Corrected to the frozen strips of 17.28 um (south) and 13.23 um
       (north), which the floorplan script holds.
     - ``check-floorplan``

The reviewer's model also held these: not adding a stage is forced by the
latency budget, and the tree's first level fits its 800 ps bound on release
1.2's bank (+50.6 ps); an enable derived a cycle early would never load the
U group, since it would be true only in even cycles, and the plan's rule
forbids it (enable slack +202.9 ps on release 1.2, so nothing needs it); the
request loop needs 3 of 4 credits and the response loop 6 of 6; a bank
should draw about 46.8 mW and the block about 385 mW, within 52 and
425 mW, with IR drop about 1.81% of 3%; the port registers keep 470, 520 and
410 ps after the acknowledgment, lookup and response budgets; and 45 ps of
skew on the router's extraction plus the 14.1 ps difference stays within
60 ps.

Review of the derivative with 256 sets
--------------------------------------

The derivative gives each bank 256 sets (doc/plan.rst, "Derivative: 256
sets"). A reviewer with no part in the design got the requirements, the
derivative's description and the plan with that section, before any change
to the RTL, and worked these cases through it: the merge loop from the
farthest data pins at 1.000 ns, two destinations whose set index differs
only in the two new bits, a write two cycles ahead of a read of its row, a
lookup during and right after the clear, the respin's provisions and the
spares' 20 um rule in a taller bank, IR drop with the heavier memories, the
top's tree and boundary skew with taller banks, and the pins at release
1.2's positions.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10.1
     - The memories' address pins span 165 um in y and 42 um in x. From the
       issue logic in the north of the middle to way 0's address pins is
       about 159 um, about 90 um more than in the base, which costs about
       36 ps of wire and a buffer level (49 ps). Taken against release
       1.1's +56.9 ps at 1.000 ns the class misses by about 28 ps. The row
       register to the scorers grows by about 19 ps the same way.
     - high
     - No change before placement. The class kept +128.4 ps on release
       1.2's bank (run 27), so about +40 ps remain after the wire and buffer,
       and the scorers kept +45.9 ps. Both classes are judged on the first
       placed and routed derivative. Should the address class miss, the
       candidate addresses, known a cycle ahead, are registered and
       selected beside each macro group's pins, so that only the late
       choice travels.
     - ``scripts/path_classes.tcl`` on the derivative's layouts (run 28 on
       the router's extraction, run 33 at sign-off: addresses +139.4 ps,
       scorers +42.5 ps)
   * - 10.2
     - An 11-bit fold in 11-bit chunks moves 7 of 8 destinations to
       another bank than the base's (0x00000600 and 0x00300000 go to banks
       3 and 4 in the base and both to bank 0 in the derivative), which the
       ports show in the status words and the response order. The plan's
       claim that sets agreeing in their low six bits shared a set in the
       base was not true of that fold either.
     - medium
     - The derivative keeps the base's 9-bit fold for the bank and the low
       six set bits and adds ``index[10:9] = d[10:9] ^ d[12:11]``, with tag
       ``d[31:11]`` (plan and doc/interface.rst). It is invertible and
       keeps every destination's bank and low set bits.
     - model tests at both set counts (fold, inverse, bank kept); the
       derivative's bench runs; bank unit bench aliasing test
   * - 10.3
     - Release 1.2's spine budget adds up to 30 + 60 + 700 + 270 = 1,060 ps
       in a 1,000 ps cycle, so the 60 ps of skew is not reserved by the
       budgets themselves: a hop that spends both shares with 45 ps of
       skew misses by 45 ps.
     - medium
     - The bank's 270 ps (its input and output delays of 700 ps) and the
       uncertainty leave 700 ps, which holds the top's hop and the skew
       together. The worst hop takes 655 ps (run 25), which leaves 45 ps for
       skew, and flat timing with both real trees is the check that binds.
       The plan's text now says so. The constraints are unchanged.
     - ``make flat-timing`` and ``make judge-layout`` on both revisions
   * - 10.4
     - A single clock-pin offset, derived from the mean of the bank's north
       and south port registers, leaves half their split on each side. The
       taller bank's tree reaches its north registers later than its
       south ones, and FF was the worse corner in release 1.2 (41.0 ps).
     - medium
     - The offset is derived at SS and FF, and the boundary skew of the
       first derivative top is judged on each corner, per strip. Should a
       strip exceed the 45 ps of the judgement, its boundary leaves get a
       target of their own in the top's tree.
     - ``make judge-layout`` and ``make flat-timing`` on the derivative
       (run 33: 47.3 ps at SS and 38.2 ps at FF at sign-off, 42.9 and
       32.7 ps on the router's extraction; no strip target was needed)
   * - 10.5
     - The memory power of 7.5 and 2.1 mW is not in the specification,
       which states only the base's memories.
     - low
     - No change. The figures are the derivative's stated memory power,
       held in its locked limits (signoff/pct_bank_s256.limits.toml).
     - sign-off ``power`` and ``ir``
   * - 10.6
     - ``ack_set`` and ``lkp_set`` gain bits 7:6 and ``ack_tag`` and
       ``lkp_tag`` lose bits 22:21, so the bank's pin order has no row for
       the new pins and the floorplan stops.
     - low
     - Each bit of the 29-bit tag and set bus keeps the base's position:
       ``set[7:6]`` take the places of the base's ``tag[1:0]`` and
       ``tag[k]`` the place of the base's ``tag[k+2]``. The derivative's
       pin order file lists its pins; the renames are in
       doc/integration.rst.
     - the derivative's floorplan, which stops on a pin not in its order;
       doc/pct_bank_s256_pin_order.csv written from run 33's layout
   * - 10.7
     - On the 25 um grid a 188 um bank takes about 33 spare clusters
       against 21, which may need more than the 2.5% that the height
       allows; and the top's paths between its strips grow by 60 um, which
       costs about 24 ps where the top kept 10.9 ps over its judgement.
     - low
     - The clusters are sized to 2.5% of the cell area, and the placed
       bank's utilization is read before routing. The paths between the
       strips are read on the first placed derivative top.
     - ``make check-targets`` and ``scripts/path_classes.tcl`` on the
       derivative (run 33: spares 2.32% within 16.4 um, utilization 53.9%
       after the allowance of run 28; the top's dispatch +83.7 ps)

The reviewer found no fault in these cases: the merge loop (the farthest
inputs 38.8 um from their select, about 84 um of added wire, 20 to 30 ps of
its 99.9 ps left, which is less than the plan's 40 to 60 ps, so its
floorplan remedies may be needed); two destinations that differ only in the
new bits (no aliasing, the fold inverts); a write two cycles ahead of a read
of its row (the 8-bit set compare is registered in R; the write data spans
157 um, a whole-cycle path); the clear (all 256 flowlet words and every set
of the four tag macros written once with a zero word in 256 cycles); the
respin's provisions and the 20 um rule when clusters on a memory are moved,
not dropped (worst point 14.1 um); IR drop (about 0.52% in a bank and 0.98%
at the top, 1.63% at worst per rail); the height at 54% (696 rows, 187.92
um); the macro arrangement (4 um gaps, 8.606 um channels, nothing blocked);
and the die (899.748 x 222.75 um, 4.0:1).

Loss reroute, an RTL change after the freeze
--------------------------------------------

Both products were frozen and signed off when the loss reroute came in
(doc/interface.rst, "Loss reroute"). Until then a flow kept its path for as
long as its gaps stayed within ``FLOWLET_GAP``, even while that path was
dropping packets, so a flow on a path that had just lost a packet kept
sending into the loss until it paused. The reroute moves such a flow at its
next lookup, onto the best path by score, with no new state: the newest
loss indication is already in the record that the lookup is scored on. It is
made as a functional ECO on the released routed banks of both products
(doc/plan.rst, "Functional ECO: loss reroute").

A reviewer with no part in the design got the requirements, the change and
the plan with that section, before the RTL patch was written, and worked
these cases through it: a live flowlet whose path's newest acknowledgment
reported a loss; that acknowledgment at the same edge as the lookup, one slot
and two slots ahead; a loss set and then cleared before the lookup; a
destination that misses or whose way was just replaced; the scrub and the
flowlet hold on a rerouted entry; the clock gating of the registers that the
rule reads; hold on the new paths at FF; legalization next to locked cells;
and the derivative's taller bank.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11.1
     - The plan said that a scrub keeps its paths because it selects no
       way, so its row is neutral. That is not shown: a scrub that has
       waited 64 slots can take the slot right behind an operation on the
       set that the memories read, and the merge in M can then give it that
       operation's pending row. With a loss in the record of entry 0's path
       the scrub would write the best path instead of keeping its own.
     - medium
     - The rule applies to lookups only: the flowlet decision keeps a
       scrub's ``live`` set whatever its row holds, as in the base, and the
       plan's text says so.
     - bank unit bench (scrubs of words with rerouted entries); reset-x
       on the patched RTL
   * - 11.2
     - The ECO tool's random simulation cannot prove that only one
       register changed, or that a reused net equals the copied one: the
       rule shows only where a 12-bit partial tag matches, which uniform
       vectors hit about once in 4,096, so a net that differs only by the
       loss term could be taken as equal and the rule dropped.
     - medium
     - The tool's 4,096 vectors are drawn in eight groups at biases from
       1/32 to 31/32, so wide compares match in the biased groups, and its
       result is only a candidate: the sign-off command's ``equiv`` proves
       the rerouted netlist against the patched netlist and ``rtl``
       against the patched RTL, register by register.
     - ``equiv`` and ``rtl`` on both reroute banks
   * - 11.3
     - The reroute tops keep the released tops' layouts byte for byte, and
       the sign-off command refused such a comparison for the respin's top
       ("frozen.start is the final layout itself"), so a frozen table with
       the released DEF as start cannot run.
     - medium
     - The tops' frozen tables start from the released top's netlist and
       keep the netlist and ports; ``make reroute-check`` compares the
       reroute top's DEF with the released one byte for byte, and the
       bank's supply nets with the released bank's.
     - ``frozen`` on both reroute tops; ``make reroute-check``
   * - 11.4
     - The plan's hold argument compared new paths with old ones, but the
       row register never fed the live bit, so there is no old path. The
       shortest new path runs from a row or flowlet word register through
       the select and the pick into the lane register, two to three cells
       between registers on different gated branches.
     - low
     - The hold of the new paths is read at FF on both rerouted banks
       and recorded with the ECO.
     - sign-off ``slack`` at FF; the ECO's report of the new paths
   * - 11.5
     - The plan gave a trial only for the base. The derivative's bank
       starts 30 ps lower and its loss bits lie about three times as far
       apart, so its cone should read near -90 ps before repair.
     - low
     - A trial on run 33's bank was made before the patch was final: -100.6
       ps and 30 slew faults before repair, +15.5 ps and +11.9 ps after one
       round with 32 buffers. The plan gives both trials.
     - the ECO's record in runs/ for both banks
   * - 11.6
     - "The scorers are untouched" is not true: each loss bit also feeds
       its scorer and the record update, and the ECO routes those nets again
       while every released cell is locked, so a longer branch to a scorer
       could not be repaired by resizing its driver.
     - low
     - Only the new branch is needed, but the router takes a touched net
       whole. The scorer, tree and record-update classes are read before and
       after the ECO on each bank, and repair may still buffer a released
       net.
     - ``scripts/path_classes.tcl`` on the released and rerouted banks
   * - 11.7
     - The bank's stage table put the flowlet decision in D, while the plan
       and the rule make it in U.
     - low
     - The table now gives U the flowlet decision and D the choice of the
       path.
     - document

The reviewer found no fault in these cases: a loss on the entry's path; an
acknowledgment at the same edge, which issues first, one slot ahead, which
is merged in M, and two slots ahead, which is read from the memory after its
write; a loss set and then cleared, since bit 0 is the newest indication; a
miss or a just-replaced way, whose records are neutral; the flowlet hold
behind a rerouted lookup, which reads the rewritten entry; the clock gating,
since the row and flowlet word registers load under the U gate for every
lookup; legalization with the released cells locked; and the top.

Open items
----------

* 8.4, the latency between gated and free leaves. Closed in run 21: the
  boundary skew of run 20 (66.4 ps at SS against 60 ps) came from the top,
  whose lookup bus gate fed both strips and whose tree was balanced on
  estimates that extraction did not bear out (doc/plan.rst, "Clock").
  Release 1.2 (run 27) measures 34.6 ps at SS and 41.0 ps at FF, so 25.4 ps
  and 19.0 ps of the 60 ps limit remain.
* 1.6 and 3.14, the respin's provisions, are settled by 6.1 to 6.5.
* 3.10, four scorers. The bank's unit bench and synthesis now run at
  ``SCORERS`` = 4 (run 13), but layout and the top-level bench do not. The
  bank's lookup rate does not halve at 4, as the specification expects: the
  two scoring passes fill the two cycles of a slot, so lookups of different
  flowlet words still issue one a slot. The respin's tie rule is not built
  at 4 (7.2).
* The respin that 1.6 and 1.7 provide for is made as an ECO on the base's
  routed bank. Its GDS equals the base's on every layer below V1 at both
  levels (``make respin-layers``), but the sign-off command's frozen table
  counts the change's V1 vias on M1 pins as M1 changes and cannot compare
  the respin top, whose layout is the base's. Both stand in signoff/pending
  as faults of the command (doc/plan.rst, "Layers through M1").
