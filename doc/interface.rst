Euphrates-PCT interface
=======================

Euphrates-PCT keeps congestion records for the paths to recently seen
destinations and picks a path for every transmit lookup. Acknowledgments
from the transport engine update the records, lookups from the packet
scheduler read them, and a register port sets the score weights and the
flowlet gap. This document gives what is seen at the ports and registers,
fully enough to build a checking model from. The figures that the
implementation derives (queue depths, pipeline stages) are in the plan
document, doc/plan.rst.

Three revisions of the base are delivered: the base, a metal-only respin
and the loss reroute. Everything in this document describes the base, and
holds for the other two as well, except where `Metal-only respin`_ and
`Loss reroute`_ say otherwise. The reroute is also delivered for the
derivative with 256 sets (see `Derivative with 256 sets`_).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - core clock, 1.0 GHz (1.000 ns) from release 1.2, 900 MHz (1.111 ns)
       in releases 1.0 and 1.1
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - register port reset, active low, asynchronous assertion

Every input and output belongs to one clock. The register port signals
(``reg_*``) belong to ``reg_clk``. All other data ports belong to ``clk``.
Inputs are sampled at the rising edge and outputs change after it.

Each reset is synchronized in its own domain by two flip-flops. An edge is
called the *release edge* of ``rst_n`` when it is the second rising edge of
``clk`` at which ``rst_n`` is sampled high. The same holds for ``reg_rst_n``
and ``reg_clk``.

``reg_clk`` may be stopped while ``reg_rst_n`` is held low, and the
configuration registers then keep the values last written, or their reset
values if none was written. Note that
``reg_ack`` and ``reg_rdata`` take their reset at a ``reg_clk`` edge, so they
are undefined until ``reg_clk`` has run.

Acknowledgment port (north edge)
--------------------------------

A transfer happens at a rising edge of ``clk`` at which ``ack_valid`` and
``ack_ready`` are both high. ``ack_ready`` comes from a register and does not
depend on ``ack_valid``. ``ack_valid`` may rise or fall in any cycle, and
``ack_data`` need only be stable while ``ack_valid`` is high.

.. list-table:: ``ack_data[95:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - destination
     - destination address
   * - 34:32
     - path
     - path (0 to 7) that the acknowledged packet took
   * - 35
     - ecn
     - the packet carried an ECN congestion mark
   * - 36
     - loss
     - the transport engine detected a loss on this path
   * - 68:37
     - send_time
     - the send time echoed by the receiver, in ``clk`` cycles
   * - 95:69
     - reserved
     - ignored; drive 0

Lookup port (south edge)
------------------------

The handshake is the same as the acknowledgment port's, on ``lkp_valid``,
``lkp_ready`` and ``lkp_data``.

.. list-table:: ``lkp_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - destination
     - destination address
   * - 51:32
     - flow
     - flow hash; bits 39:32 index the flowlet table and bits 51:40 are the
       partial flow tag
   * - 63:52
     - tag
     - returned unchanged with the response

Response port (south edge)
--------------------------

A response is transferred at a rising edge at which ``rsp_valid`` and
``rsp_ready`` are both high. ``rsp_valid`` and ``rsp_data`` come from
registers. Once ``rsp_valid`` is high it stays high, with ``rsp_data``
unchanged, until the response is transferred. ``rsp_ready`` may change in any
cycle and is not registered at the pin. Responses may come out in another
order than their lookups were accepted, and the tag tells them apart.

.. list-table:: ``rsp_data[23:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - tag
     - the lookup's tag
   * - 14:12
     - path
     - the chosen path
   * - 15
     - new_destination
     - the destination was not in the table and has just been added
   * - 16
     - new_flowlet
     - the flow started a new flowlet and its path was chosen by score
   * - 23:17
     - ecn_level
     - bits 9:3 of the chosen path's ECN fraction

Register port (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``reg_req``
     - in
     - an access is requested
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - the access is complete (one ``reg_clk`` cycle)
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while the ``reg_ack`` of a read is high, 0 otherwise

An access starts when the port is idle and samples ``reg_req`` high. The
requester keeps ``reg_req`` high and ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable until it samples ``reg_ack`` high. It then drives
``reg_req`` low for at least one cycle before it starts the next access. A
``reg_req`` that is still high in the cycle after ``reg_ack`` is taken as a
new access once it has been low, never before, so an access can not be
repeated by accident. An access that the core domain has not yet carried out
waits while the core domain is in reset or clearing. Outside a core reset and
the clearing after it, an access gets its ``reg_ack`` within 8 ``reg_clk``
cycles of the edge that samples ``reg_req`` high, also when it starts right
behind another (doc/plan.rst, "Register port").

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``WEIGHT_ECN``
     - read/write
     - 32
     - bits 7:0, weight of the ECN fraction in the score
   * - 0x04
     - ``WEIGHT_RTT``
     - read/write
     - 1
     - bits 7:0, weight of the smoothed RTT
   * - 0x08
     - ``WEIGHT_LOSS``
     - read/write
     - 128
     - bits 7:0, weight of the loss count
   * - 0x0C
     - ``FLOWLET_GAP``
     - read/write
     - 16
     - bits 15:0, the flowlet gap in ticks of 64 cycles; a written value
       above 32768 is stored as 32768
   * - 0x20 + 4k
     - ``BANK_STATUS[k]``
     - read, clear on read
     - 0
     - bits 15:0, status word of bank k (k = 0 to 7)

Unused bits read 0 and are ignored on write. A read of an unmapped address
returns 0, and a write to one, or to a status word, changes nothing. The
configuration registers live in the core domain and take their reset values
on a core reset, so software writes them again after one.

.. list-table:: ``BANK_STATUS[k]`` bits (all clear on read)
   :header-rows: 1

   * - Bit
     - Name
     - Set when, in bank k
   * - 0
     - ``ACK_MISS``
     - an acknowledgment's destination was not in the table
   * - 1
     - ``LKP_MISS``
     - a lookup's destination was not in the table
   * - 2
     - ``EVICT``
     - a valid destination was replaced
   * - 3
     - ``LOSS``
     - an acknowledgment carried a loss indication
   * - 4
     - ``ECN``
     - an acknowledgment carried an ECN mark
   * - 5
     - ``RTT_DROP``
     - an acknowledgment's RTT sample was dropped (see below)
   * - 6
     - ``NEW_FLOWLET``
     - a lookup started a new flowlet
   * - 14:7
     - reserved
     - read 0
   * - 15
     - reserved
     - reads 0 in the base revision; ``ECN_SATURATED`` in the respin (see
       `ECN saturation bit`_)

A bit is set by an operation in the cycle the operation is decided inside the
bank, and stays set until a read of ``BANK_STATUS[k]`` returns it. A read
captures the word and clears exactly the bits it returns in the same cycle.
If an event sets a bit in that same cycle, the bit stays set and the next
read returns it. Every event is therefore reported by exactly one read.

Scan
----

``scan_en`` selects the scan path in every flip-flop but the reset
synchronizers. ``scan_in[18:0]`` and ``scan_out[18:0]`` are the chains:
bits 2k and 2k+1 are the two chains of bank k, bits 16 and 17 the top's
``clk`` chains and bit 18 its ``reg_clk`` chain. In the RTL the chains are
not stitched yet and ``scan_out`` is 0. In functional mode ``scan_en`` is
held at 0. In shift mode both clocks run at 100 MHz.

The table
---------

The block keeps a table of destinations in eight banks. A destination's
bank and set come from an XOR fold of its 32 bits:

.. code-block:: text

   index[8:0] = d[8:0] ^ d[17:9] ^ d[26:18] ^ {4'b0000, d[31:27]}
   bank       = index[2:0]
   set        = index[8:3]
   tag        = d[31:9]

The tag and the index give back the destination, so no two destinations in
one set share a tag. Each set holds four ways. A way holds a valid bit, the
tag, a 2-bit re-reference value and eight path records. A record holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``ecn``
     - 10
     - ECN fraction, 0 to 1023
   * - ``srtt``
     - 16
     - smoothed RTT in cycles, 0 to 65535
   * - ``loss``
     - 6
     - loss history, the last six acknowledgments' loss indications

A record is *neutral* when all three fields are 0.

Every operation (acknowledgment or lookup) looks up its destination in its
set. A hit is a valid way with the same tag. On a miss the operation
allocates a way, writes the tag and eight neutral records into it, and then
goes on as if it had hit. Re-reference replacement (2-bit SRRIP) works as
follows:

* On a hit, the way's re-reference value becomes 0.
* On a miss, the lowest-numbered invalid way is taken. If every way is
  valid, let m be the largest re-reference value in the set. Every way's
  value is raised by 3 - m, and the lowest-numbered way whose value is then 3
  is taken. The new way's value is 2.

Acknowledgment
~~~~~~~~~~~~~~

The block turns the echoed send time into an RTT sample when it accepts the
acknowledgment. Let T be the time base at the accepting edge (see
`Time base`_). The difference (T - send_time) mod 2^32 is dropped when its
bit 31 is set, and is otherwise clamped to 65535 to give the sample S. The
record of the acknowledged path is then updated:

.. code-block:: text

   ecn  = min(1023, ecn - (ecn >> 4) + (ecn_mark ? 64 : 0))
   srtt = sample_dropped ? srtt : srtt - (srtt >> 3) + (S >> 3)
   loss = {loss[4:0], loss_indication}

An acknowledgment produces no response.

Lookup
~~~~~~

A lookup scores the eight records of its destination and decides its path
through the flowlet table:

.. code-block:: text

   score(p) = WEIGHT_ECN * ecn(p) + WEIGHT_RTT * srtt(p) + WEIGHT_LOSS * popcount(loss(p))

The score is 25 bits wide and never overflows. The *best* path is the one
with the lowest score, and of equal scores the lowest-numbered path. (The
respin changes the choice between equal scores for some new flowlets, see
`Tie rule`_.)

The flowlet table has 256 words per bank, each with two entries. An entry
holds a valid bit, a 12-bit partial flow tag, a 16-bit last-seen time in
ticks and a 3-bit path. The lookup's word is ``flow[7:0]`` and its partial
tag ``flow[19:8]`` (``lkp_data[39:32]`` and ``lkp_data[51:40]``). The
lookup's time t is its acceptance tick (see `Time base`_), and an entry's
age is t minus its last-seen time.

* The lookup *matches* an entry that is valid and has its partial tag.
* If it matches an entry whose age is at most ``FLOWLET_GAP``, the flowlet
  is live. The response gives that entry's path, ``new_flowlet`` is 0, and
  the entry's last-seen time becomes t.
* Otherwise the flowlet is new. The response gives the best path and
  ``new_flowlet`` is 1. The entry written is the matched one if there is
  one, else the lowest-numbered invalid entry, else the lowest-numbered
  expired entry (age above ``FLOWLET_GAP``), else the entry with the larger
  age (entry 0 on a tie). It becomes valid with the lookup's partial tag,
  last-seen time t and the best path.

The flowlet decision does not depend on whether the destination hit.
``new_destination`` is 1 when the destination missed, and ``ecn_level`` is
bits 9:3 of the record of the path given in the response. A lookup changes
no record.

The bank keeps ages exact up to 2^14 ticks past ``FLOWLET_GAP`` and treats
older entries as expired at any gap: it scrubs every flowlet word at least
once in 1,025 ticks, so last-seen times never wrap (see the plan document). This holds as
long as every lookup waits inside the block for fewer than 2^14 ticks (about
1.05 ms at 1.0 GHz, 1.2 ms at 900 MHz).

Time base
---------

The time base T is a 32-bit count of ``clk`` cycles. At the release edge of
``rst_n`` it is 0, and it rises by one at every later edge, wrapping at
2^32. The transport engine's send times are the same count (``rst_n`` is the
NIC's core reset). A transfer at edge e has time T(e). A lookup's tick is
bits 21:6 of T at its accepting edge.

Order
-----

Operations on different banks are independent. Within one bank, operations
take effect in the order in which they were accepted at the ports. An
acknowledgment and a lookup accepted at the same edge take effect
acknowledgment first. So a lookup sees every acknowledgment to its bank
accepted at or before its own accepting edge, and none accepted later, and
the same holds for the replacement state and the flowlet table. A sequential
model that applies the accepted operations in this order predicts every
response and the status bits that each operation sets.

Responses to lookups in different banks leave in the order given under
`Throughput and latency`_. Responses from one bank leave in the order of
their lookups.

Configuration changes
---------------------

A write to a weight or to ``FLOWLET_GAP`` applies to every lookup accepted
after the write's ``reg_ack`` pulse has ended. A lookup accepted before that
may use the old or the new value, depending on whether the write reached its
bank before the lookup was scored (weights) or decided (gap). One write
changes one register, so a lookup never sees half of a write.

Status reads
------------

A read of ``BANK_STATUS[k]`` returns every event of bank k that was decided
before the word was captured and was not returned by an earlier read. When
every accepted lookup has been answered and nothing has been accepted for 32
cycles before ``reg_req`` rises, the read returns every event not returned
before. Events of operations accepted after the read's ``reg_ack`` pulse has
ended are never among them. An acknowledgment's events are decided four cycles
earlier in its slot than a lookup's, so a read can return the events of an
acknowledgment without those of the lookup of its bank accepted just before
it. The next read returns them.

Throughput and latency
----------------------

The block accepts one acknowledgment and one lookup per cycle when their
destinations spread over the banks (each bank once in every eight requests of
each stream) and ``rsp_ready`` is held high. A bank
takes one operation every second cycle. Acknowledgments need no response
credits: while ``rsp_ready`` is low, a bank whose lookups have spent its
credits still takes acknowledgments at that rate, as long as none of its
lookups waits for a credit. Operations of one bank take effect in
acceptance order (see `Order`_), so acknowledgments accepted after a lookup
that waits for a credit wait behind it, and once that bank's queue is full
they hold back the acknowledgments of every bank at the top. A scrub takes an idle slot, or one
slot in 128 when the bank is busy for that long.

Lookups of one bank reach it in the order they were accepted. Lookups of
different banks are not kept in order, and a lookup that waits at the top
for its bank is passed by later lookups to other banks that can go. While a
lookup waits there, ``lkp_ready`` admits a new lookup at most every second
cycle.

A lookup's latency is the number of ``clk`` edges from its accepting edge to
the first edge at which its response is valid on the port. A lookup is said
to find its bank free when every earlier lookup of its bank has been taken
by the output stage (its response is on ``rsp_data``, waits behind it there,
or has been answered), no earlier lookup is still waiting at the top for a
queue entry in its bank, and its bank holds no earlier acknowledgment,
waiting or under way, when it arrives there (an acknowledgment accepted while
its bank has no other work is no longer under way for a lookup accepted 5 or
more cycles after it, nor in one of the bank's two slot phases for one
accepted 4 cycles after it). Its latency is at most 16
cycles, whatever the lookups and responses of other banks are doing, as long
as ``rsp_ready`` is high.

To keep that bound, the output stage holds the response on ``rsp_data`` and
at most one response picked to follow it. In each cycle in which it has
room, the egress picks one of the responses that have reached it: first the
oldest of the responses that have waited 64 cycles in its egress queue,
counted from the cycle it was stored there (a response taken on arrival never
waits), else the oldest response whose lookup found its bank free, else the
oldest response. The response of a lookup that found its bank free is stored
in its egress queue 10 or 11 cycles after the lookup's accepting edge, and 2
cycles later when a scrub takes the lookup's slot. Oldest
means the earliest accepted lookup. While ``rsp_ready`` is low at most two
responses are picked, and once it is high the rest follow one a cycle in
this order, so no response waits for ever. To keep a response that has
waited long from delaying lookups that found their bank free,
``lkp_ready`` is low while any response has waited 48 cycles or more, and the
lookups already in flight leave before it reaches 64.

Reset and clearing
------------------

``rst_n`` resets the core domain: the table, the flowlet table, the queues,
the time base, the configuration registers and the status words. The reset
is synchronous inside the block, so ``ack_ready``, ``lkp_ready`` and
``rsp_valid`` fall within four edges after the first edge at which ``rst_n``
is sampled low. A transfer at one of those edges still takes place at the
port. Every acknowledgment accepted before the reset takes effect is
dropped, and every accepted lookup that has not been answered gets no
response. The three outputs then stay low until every bank has cleared its
table, which takes at most 600 cycles after the release edge. The first
acknowledgment or lookup is accepted at the first edge at which its ready is
high, and is handled like any later one. ``rst_n`` must stay low for at
least one ``clk`` edge.

``reg_rst_n`` resets the register port front end and the core side of its
handshake. ``reg_ack`` is low from the first ``reg_clk`` edge after
``reg_rst_n`` falls, and a ``reg_ack`` already high then completes its access.
The requester drives ``reg_req`` low while ``reg_rst_n`` is low, and a
``reg_req`` that is high when it is released is taken as a new access only
after it has been low. An access that was under way
is either carried out in the core domain or dropped, but it is never
carried out twice and it gets no ``reg_ack``. A status read cut off this way
after the bank captured its word loses the events in that word. An access
may start at the first ``reg_clk`` edge after the release edge of
``reg_rst_n``, and it completes once the core domain has seen the end of the
access that was under way.

A core reset does not touch the register port or its handshake. An access
that the core domain had already carried out when the reset took effect
completes with its result from before the reset (a write is then undone by
the reset). An access not yet carried out waits until the core domain has
left reset and cleared, is then carried out on the reset values, and gets
its ``reg_ack``. A status read carried out then returns the word as it
stands after the reset.

Neither reset affects the other domain's logic, and a reset of either
domain never makes a port accept a transfer while the logic behind it is in
reset or clearing.

Metal-only respin
-----------------

The respin is the base with two changes in every bank: a tie rule in the
choice of a new flowlet's path, and a sticky status bit that reports a
lookup given a path with a saturated ECN fraction. The ports, the timing at
the ports, the register map and every other rule of this document are those
of the base. The statements in this section hold for the respin only.

Tie rule
~~~~~~~~

A lookup's *current path* is the path held in the flowlet entry that it
matches (valid, with the lookup's partial tag). A lookup that starts a new
flowlet and matches an entry is one whose entry has expired. For such a
lookup the respin chooses:

* the current path, if its score equals the lowest score of the eight;
* else the best path of the base, the lowest-numbered path of lowest score.

A new flowlet that matches no entry takes the base's best path, the
lowest-numbered of equal scores. A live flowlet gives its entry's path, as
in the base. Either way the path chosen is the one in the response, in
``ecn_level`` and in the entry written.

The current path is the path given to the latest earlier lookup of the same
flow (``lkp_data[51:32]``) in the same bank, whatever its destination, as
long as no other flow has taken that entry since. It is exact for every
lookup accepted before, even in the cycle before: the bank holds a lookup
while an earlier lookup that writes the same flowlet word is still on its
way (plan document, "Flowlet hold"), so the entry is read with that write
in it. A core reset clears the flowlet table, so no lookup matches an entry
written before it.

For example, let a destination's paths 0 and 3 have an ECN fraction of 64,
the other six 124, and every smoothed RTT and loss history 0, at the reset
weights. A flow whose entry holds path 3 then gets:

.. list-table::
   :header-rows: 1

   * - Lookup
     - Base
     - Respin
   * - the flow, its entry expired
     - path 0
     - path 3
   * - a new flow, no entry matched
     - path 0
     - path 0
   * - the flow again, within the gap
     - path 0 (live)
     - path 3 (live)
   * - the flow, expired again after one more ECN mark on path 3
     - path 0
     - path 0

A destination that is new has eight neutral records, which all tie, so an
expired flow keeps its path on it in the respin where the base gives path 0.

The rule holds for the delivered banks, which have eight scorers. A bank
built with four scorers keeps the base's rule.

ECN saturation bit
~~~~~~~~~~~~~~~~~~

In the respin bit 15 of ``BANK_STATUS[k]`` is ``ECN_SATURATED``. It is set
when a lookup of bank k is given a path whose record has an ECN fraction of
1023, all ten bits set. The path is the one in the response, from a live
flowlet or chosen by score, and the record is the one the lookup was scored
on, with every earlier acknowledgment in it (see `Order`_). An
``ecn_level`` of 127 does not by itself mean saturation, since fractions
1016 to 1022 give it too. An acknowledgment never sets the bit, and neither
does a lookup whose destination was new, because its records are neutral.
From 0, the 73rd ECN mark in a row takes a fraction to 1023.

The bit is clear on read like bits 6:0, and every lookup that sets it is
reported by exactly one read. The rules of `Status reads`_ hold for it. A
read takes bit 15 one ``clk`` cycle later than bits 6:0 and clears it in
that later cycle. Let c be the cycle in which the bank captures bits 6:0 for
a read. The events of one lookup are all decided in one cycle, and they are
returned as follows:

.. list-table::
   :header-rows: 1

   * - Lookup decided in
     - Its bits 6:0
     - Its bit 15
   * - a cycle before c
     - this read
     - this read
   * - cycle c
     - the next read
     - this read
   * - cycle c + 1 or later
     - the next read
     - the next read

So a set in the cycle in which bit 15 is captured stays for the next read.
A lookup's bit 15 is never returned by a later read than its
``NEW_FLOWLET``, ``LKP_MISS`` or ``EVICT`` bit, but it may be returned by
the read before. The bit is read in ``reg_rdata[15]``, and bits 14:7 still
read 0. A write to a status word changes nothing.

A core reset clears the bit with the rest of the status word. A read carried
out after the reset returns it clear until a lookup after the reset is given
a saturated path. A register port reset does not touch the bit, and a read
cut off by one after the bank captured its word loses bit 15 with the rest.

Loss reroute
------------

The reroute revision (levels ``pct_bank_reroute`` and
``euphrates_pct_reroute``, and ``pct_bank_s256_reroute`` and
``euphrates_pct_s256_reroute`` for the derivative) moves a flow off a path
as soon as that path reports a loss. It changes one rule of `Lookup`_ in
every bank. The ports, the protocol, the register map, the status words,
latency, throughput and the clear after reset are those of the base, at
both set counts. It does not contain the respin's two changes.

A lookup that matches an entry whose age is at most ``FLOWLET_GAP`` is live
only if bit 0 of ``loss`` (the newest loss indication) is 0 in the record of
the entry's path in the lookup's destination. The record is the one that
the lookup is scored on, with every acknowledgment to its bank accepted at
or before its own accepting edge in it (see `Order`_). If that bit is 1,
the flowlet is new, exactly as if the entry had expired: the response gives
the best path with ``new_flowlet`` = 1, the matched entry is written with
the lookup's partial tag, last-seen time t and the best path, and the other
entry of the word is kept. ``NEW_FLOWLET`` counts the lookup, and
``ecn_level`` is that of the best path.

Everything else follows from the record. A destination that missed has
neutral records, so its flowlets are decided as in the base. A later
acknowledgment of the same path with no loss shifts a 0 into bit 0, after
which the flow's lookups are live again on whatever path its entry holds.
The rerouted lookup rewrites its entry, so the flow's next lookups keep the
best path for as long as that path reports no loss. Where the best path is
the lossy path itself (all other paths score worse), the lookup is still new
and is given that path again.

For example, let a flow's entry hold path 5 with an age within the gap:

.. list-table::
   :header-rows: 1

   * - Acknowledgments of path 5 accepted before or with the lookup
     - Base
     - Reroute
   * - none, or the newest with no loss
     - path 5, live
     - path 5, live
   * - the newest with a loss, at the same edge as the lookup
     - path 5, live
     - best path, new flowlet
   * - one with a loss, then one with no loss
     - path 5, live
     - path 5, live
   * - one with a loss, for another destination of the bank
     - path 5, live
     - path 5, live

Derivative with 256 sets
------------------------

The derivative (``euphrates_pct_s256``, banks ``pct_bank_s256``) holds 256
sets in each bank instead of 64. Its ports, protocol, register map, status
words, latency and throughput are those of this document. The fold adds
two set bits and takes two from the tag:

.. code-block:: text

   index[8:0]  = d[8:0] ^ d[17:9] ^ d[26:18] ^ {4'b0000, d[31:27]}
   index[10:9] = d[10:9] ^ d[12:11]
   bank        = index[2:0]
   set         = index[10:3]
   tag         = d[31:11]

A destination is in the same bank as in the base, and the low six bits of
its set are the base's set. The tag and the index again give back the
destination, so no two destinations in one set share a tag. Two
destinations whose sets agree in their low six bits and differ in
``index[10:9]`` are in different sets, and neither evicts the other.

The clear after a core reset writes the 256 flowlet words and, in the same
cycles, all 256 sets of the tag table, so it takes 256 cycles as in the
base, and the ports are ready again at most 600 cycles after the release
edge. Every other statement of this document, the respin's section aside,
holds for the derivative. No respin of the derivative is defined. The loss
reroute applies to the derivative as it does to the base.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an acknowledgment and a lookup for one destination
     - in acceptance order, acknowledgment first at the same edge
   * - two operations on one set, back to back
     - the later one sees the earlier one's tags, records and replacement
       state
   * - two lookups of one flow, or two flows in one flowlet word, back to
       back
     - the later one sees the earlier one's flowlet entry; the bank holds it
       until that entry is written
   * - an acknowledgment to a destination that is not in the table
     - allocates a way with neutral records, then updates the path's record
   * - two new flows that pick a victim in one flowlet word
     - the first takes its entry by the victim rule, the second applies the
       rule to the word as the first left it
   * - a status read and a new event in one cycle
     - the event is kept for the next read
   * - a register access across a core reset
     - completes with its earlier result if already carried out, else after
       the reset and clearing, on reset values
   * - a register access across a register port reset
     - carried out at most once, with no ``reg_ack``
   * - a configuration write and lookups in flight
     - see `Configuration changes`_
   * - respin: a status read and a saturated choice in one cycle
     - see `ECN saturation bit`_; a choice in the cycle in which bit 15 is
       captured is kept for the next read
   * - respin: a new flowlet right behind the same flow's previous lookup
     - its current path is the path that lookup gave
   * - reroute: a lookup and an acknowledgment with a loss for its entry's
       path, at the same edge or earlier
     - the lookup sees the loss and starts a new flowlet on the best path
