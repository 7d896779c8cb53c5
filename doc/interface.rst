Interface of the latency monitor
================================

The monitor takes one event per cycle from the ingress pipeline and returns latency samples and
configuration read replies on a valid/ready stream. Everything here is seen at the ports of
``latency_monitor`` or of the partition ``table_stage``. The internal pipeline that produces it is
described in the specification. The monitor is built with eight slots a bucket (``SLOTS`` = 8).
A build with the define ``LATENCY_MONITOR_SLOTS=4`` gives four (``SLOTS`` = 4), and the figures
that change with it stand beside the eight-slot ones.

Top-level ports
---------------

All ports are synchronous to ``clk`` except ``rst_n``.

==================  =====  =====  ======  =====================================================
port                dir    width  edge    meaning
==================  =====  =====  ======  =====================================================
``clk``             in     1      west    core clock, 943 ps (``core_clk``); 4 ns in scan shift
``rst_n``           in     1      west    reset, active low, asserted asynchronously
``event_valid``     in     1      north   an event is on ``event_data`` in this cycle
``event_data``      in     128    north   the event, format below
``sample_valid``    out    1      east    a sample is on ``sample_data``
``sample_data``     out    64     east    the sample, format below
``sample_ready``    in     1      east    the telemetry block takes the sample
``scan_en``         in     1      south   scan shift enable, 0 in functional mode
``scan_in``         in     20     south   scan chain inputs
``scan_out``        out    20     south   scan chain outputs
==================  =====  =====  ======  =====================================================

The event bus is valid-only. The monitor cannot stall it, so an event that cannot be queued is
dropped and counted. The sample stream follows the usual valid/ready rules. A sample moves at a
rising edge of ``clk`` where ``sample_valid`` and ``sample_ready`` are both 1. Once
``sample_valid`` is 1 it stays 1, and ``sample_data`` stays unchanged, until that edge.
``sample_ready`` may change in any cycle and may be 1 without a sample.

Chains 4P to 4P+3 run through partition ``u_stageP`` and chains 16 to 19 through the top. In
functional mode ``scan_en`` is 0 and ``scan_out`` carries no meaning.

Reset
-----

``rst_n`` low clears every control register within three rising edges of ``clk``. That is the
minimum reset length: ``rst_n`` must stay low across three rising edges. The data path, the macro
contents and the flow-state entries themselves are not reset, because their valid bits are.

After ``rst_n`` rises the internal reset stays asserted for three more rising edges (two
synchronizer stages and the reset stage). The first event that the monitor can accept is the one
sampled at the fourth rising edge after ``rst_n`` is seen high, counting the edge at which the
first synchronizer stage loads 1 as the first. Events offered earlier are ignored and are not
counted. While the internal reset is asserted ``sample_valid`` is 0. It falls at the second or, when
``rst_n`` falls just before an edge, the third rising edge after ``rst_n`` falls. Until then the
port behaves normally, so a sample can still move at those edges; one that has not moved by then is
withdrawn without a transfer and is lost.

What reset restores:

* every flow-state entry and every bucket slot is empty;
* the event queue, the probe stage, the table-stage pipelines, the collector and the sample FIFO
  are empty;
* the configuration registers take the reset values in the register table;
* all five counters read 0.

Event format
------------

=============  ========  ===========================================================
bits           field     meaning
=============  ========  ===========================================================
127:124        opcode    see the opcode table
123:92         flow_key  normalized flow key; bits 8:0 are the flow slot, 31:9 the tag
91:68          psn       24-bit packet sequence number; configuration address
67:60          syndrome  acknowledgment syndrome (ACK or NAK)
59:32          reserved  configuration write data bits 59:32 (ignored)
31:0           timestamp event time in ticks; configuration write data bits 31:0
=============  ========  ===========================================================

========  ====================  ==============================================================
opcode    name                  action
========  ====================  ==============================================================
``0x1``   request               allocates or updates the flow entry and inserts its PSN
``0x2``   response              releases every tracked PSN of the flow up to ``psn``
``0x3``   acknowledgment        ``syndrome[6:5]`` = 00 is an ACK and acts as a response;
                                01 (RNR NAK) and 11 (NAK) are NAKs, which release every PSN
                                before ``psn`` and start a new epoch; 10 is reserved (see
                                below); release 1.2 reads 10 as a NAK
``0x8``   configuration write   writes ``timestamp`` to the register at ``psn[7:0]``
``0x9``   configuration read    returns the register at ``psn[7:0]`` as a reply sample
other     none                  takes a queue entry and does nothing else
========  ====================  ==============================================================

An acknowledgment with the reserved syndrome (``syndrome[6:5]`` = 10) is filtered, queued or
dropped, and counted when dropped, like every acknowledgment. Once queued it takes a queue entry
and does nothing else: it releases nothing, sends no sample, and
leaves the flow entry and its epoch as they were. It sets bit 0 of STATUS. A reserved
acknowledgment that the input discards, or that is dropped at a full queue, sets nothing.

``psn[23:8]`` of a configuration packet is ignored. A write to an address that is not in the
register table, or to a read-only register, changes nothing. A read of such an address replies 0.

Sample format
-------------

Latency sample, ``kind`` = 01:

=======  ===================  =========================================================
bits     field                meaning
=======  ===================  =========================================================
63:62    kind                 01
61:53    flow_slot            flow slot of the acknowledgment or response
52:48    released_minus_one   number of requests released, minus one (1 to 32)
47:24    newest_latency       smallest latency among the released requests
23:0     largest_latency      largest latency among the released requests
=======  ===================  =========================================================

The latency of one request is the acknowledgment's ``timestamp[23:0]`` minus the request's
``timestamp[23:0]``, modulo 2^24. With ``SLOTS`` = 4 latencies are 19 bits, ``timestamp[18:0]``
differences modulo 2^19, zero-extended in both fields. The newest request is the one with the
smallest latency.

Configuration read reply, ``kind`` = 10:

=======  ========  ==========================================
bits     field     meaning
=======  ========  ==========================================
63:62    kind      10
61:56    zero      0
55:48    address   ``psn[7:0]`` of the read
47:32    zero      0
31:0     data      register value
=======  ========  ==========================================

A sample of kind 00 or 11 is never sent.

Configuration registers
-----------------------

===========  =====================  ====  ============  ===============================================
address      name                   type  reset         fields
===========  =====================  ====  ============  ===============================================
``0x00``     CONTROL                RW    ``0x000000F1`` bit 0 monitor enable; bits 7:4 stage enables
                                                        (bit 4 is ``u_stage0``); other bits read 0
``0x01``     SAMPLE                 RW    ``0``         bits 8:0 slot mask; bits 24:16 slot match
``0x02``     AGE_LIMIT              RW    ``0x000000FE`` bits 15:0 age limit in units of 2^16 ticks;
                                                        a value above 254 is stored as 254; with
                                                        ``SLOTS`` = 4 the reset value and the cap
                                                        are 6
``0x04``     SEED0                  RW    ``0x00000000`` bits 4:0 rotation; bits 14:8 index mask
``0x05``     SEED1                  RW    ``0x00002A07`` as SEED0, for ``u_stage1``
``0x06``     SEED2                  RW    ``0x0000550D`` as SEED0, for ``u_stage2``
``0x07``     SEED3                  RW    ``0x00007F13`` as SEED0, for ``u_stage3``
``0x10``     MATCHES                RO    ``0``         requests released
``0x11``     INSERT_OVERFLOWS       RO    ``0``         requests that were not inserted
``0x12``     EVICTIONS              RO    ``0``         buckets reclaimed or found over age
``0x13``     DROPPED_EVENTS         RO    ``0``         events not admitted to the queue
``0x14``     DROPPED_SAMPLES        RO    ``0``         samples lost to a full sample FIFO
``0x15``     STATUS                 RO    ``0``         bit 0 reserved acknowledgment seen; other
                                                        bits read 0
===========  =====================  ====  ============  ===============================================

Bits that a register does not define are written as anything, stored as 0 and read as 0. The five
counters are 32 bits wide, wrap modulo 2^32 and are cleared only by reset.

STATUS bit 0 is set at the edge after a reserved acknowledgment is admitted to the queue, stays
set until reset, and is cleared only by reset. A write to ``0x15`` changes nothing. Release 1.2
has no STATUS, and a read of ``0x15`` replies 0 there.

With the monitor enable at 0, requests, responses and acknowledgments are discarded at the input
and change nothing; configuration packets still act. A request, response or acknowledgment is
also discarded at the input when its flow slot fails the SAMPLE filter, that is when
``(flow_slot & mask) != (match & mask)``. Discarded events are not counted anywhere.

A stage whose enable is 0 offers no room to requests and releases nothing for acknowledgments. Its
buckets keep their contents, and the age rule reclaims them after the stage is enabled again.

Flow behaviour
--------------

For each flow slot the monitor keeps one entry: the key tag, a 5-bit epoch, the highest request
PSN and the number of outstanding PSNs (``pending``, 0 to 8191, saturating). The first
unacknowledged PSN is ``highest - pending + 1``. A bucket covers eight consecutive PSNs, those
with equal ``psn[23:3]`` (the base). All PSN and base arithmetic is modulo 2^24 and 2^21.

A PSN ``p`` is newer than ``h`` when ``(p - h) mod 2^24`` lies between 1 and 2^23 - 1.

* A request whose key does not match the entry of its slot, or whose slot is empty, replaces the
  entry: tag from the key, epoch one above the old entry's (0 for an empty slot), highest = PSN,
  pending = 1.
* A request of the entry's flow that is newer than the highest PSN sets highest to its PSN and adds
  the difference to pending.
* A request of the entry's flow that is not newer is a go-back-N retransmission: the epoch
  advances, highest = PSN and pending = 1.
* A response or ACK of the entry's flow with PSN ``a`` that lies among the outstanding PSNs
  (``(a - first) mod 2^24 < pending``) releases the PSNs from the first unacknowledged one to
  ``a`` and sets pending to ``highest - a``. Any other response or ACK changes nothing.
* A NAK of the entry's flow with PSN ``n`` releases as an ACK of ``n - 1`` would, then advances the
  epoch and sets highest = ``n - 1`` and pending = 0.
* A response, ACK or NAK whose key does not match, or whose slot is empty, changes nothing and
  releases nothing. Only a request allocates or replaces an entry.

The monitor tracks a flow's requests within a window of four buckets, from the bucket of the first
unacknowledged PSN. A request whose bucket lies further ahead (``base(p) - base(first) > 3``)
updates the entry but is not inserted, and counts as an insert overflow. A release therefore
covers at most four buckets, and every tracked request that it covers is released.

A request that is inserted takes its slot (``psn[2:0]``) in the bucket of its flow, base and epoch
in the lowest-numbered stage that has room. A stage has room when its bucket at the hashed index is
empty, holds the same flow slot, base and epoch with this slot free, or is stale. A bucket is stale
when it holds another epoch of the same flow slot and base, or when its age is over the age limit.
The age is the request's ``timestamp[31:16]`` minus the bucket's age stamp, modulo 2^16. The age
stamp is the ``timestamp[31:16]`` of the insert that started the bucket, when it was empty or
stale. Both are 16 bits with either ``SLOTS``. A stale bucket is cleared and reused, and counts as
one eviction. A request with no room in any stage counts as an insert overflow.

A release probes one bucket per covered base, newest first. In each stage, a bucket that holds the
probe's flow slot, base and epoch releases its valid slots up to the acknowledged slot (every slot
for a base older than the acknowledged one's). If such a bucket is over the age limit it releases
nothing, is cleared, and counts as one eviction. The released entries of all probes and stages of
one event form one latency sample, sent if at least one request was released. MATCHES counts the
released requests.

The age limit is capped at 254 units of 2^16 ticks (6 with ``SLOTS`` = 4), so a bucket is reclaimed
before any of its timestamps can be 2^24 ticks old (2^19) and no latency wraps silently. The age
stamp wraps after 2^32 ticks, so a bucket left untouched for that long looks young again.

The epoch counts modulo 32, and a flow slot whose epoch wraps is retired until every bucket that it
can have started is over any age limit. Time is divided into periods of 2^24 ticks, numbered by
``timestamp[31:24]`` (2^19 ticks and ``timestamp[31:19]`` with ``SLOTS`` = 4). The monitor keeps
the number of the current period and two sets of retired flow slots, those of the current period
and those of the previous one. After reset the number is 0 and both sets are empty. Every request,
response and acknowledgment (reserved syndrome too) that is admitted to the queue first updates
them from its own timestamp:

* when its period number is one above the current one (modulo 2^8, or 2^13), the current set
  becomes the previous set and the current set is emptied;
* when it is any other number than the current one, both sets are emptied;
* in both cases its number becomes the current one.

Configuration packets, other opcodes and events that are not admitted leave them alone. A flow
slot is retired while it is in either set. An event of a slot that is not retired and that
advances the epoch from 31 to 0 (a replacing request, a retransmission or a NAK) puts the slot in
the current set. Any number of flow slots can be retired at once, and only a slot that wrapped
is retired. While its slot is retired, and for the request that retires it, a request updates
the entry as usual but is not inserted, and counts as an insert overflow. A response, ACK or NAK
of a retired slot updates the entry as usual and releases nothing. A NAK that retires its slot
still releases as an ACK of ``n - 1`` would, in the old epoch. A slot retired in period ``q``
returns once an event of period ``q + 2`` or later arrives, when every bucket that it started is
at least 256 units old (8 with ``SLOTS`` = 4), so an entry of an older epoch never matches again.
The rule takes event timestamps as never decreasing. A timestamp that moves back into an earlier
period empties both sets like a jump forward, and then an older epoch can match again.

The hash for stage ``s`` takes ``x = {2'b00, base[20:0], flow_slot[8:0]}`` (32 bits; with
``SLOTS`` = 4, ``x = {1'b0, base[21:0], flow_slot[8:0]}``), rotates it
left by ``SEEDs[4:0]`` bits, and folds it: the index is ``r[6:0] ^ r[13:7] ^ r[20:14] ^ r[27:21]
^ {3'b000, r[31:28]} ^ SEEDs[14:8]``.

Timing at the ports
-------------------

==========================================  ===================================================
case                                        cycles
==========================================  ===================================================
event to sample, one bucket                 12: an event sampled at edge 0 gives a sample on the
                                            port after edge 12
event to sample, N buckets (N = 2 to 4)     11 + N
configuration read to reply                 12
sustained rate                              one event per cycle, when acknowledgments cover
                                            one bucket each
cost of a release over N buckets            N - 1 extra cycles at the head of the queue
==========================================  ===================================================

These hold when ``sample_ready`` is 1 and the queue and FIFO are empty ("without contention").

Where requests meet
-------------------

=============================================================  ==========================================================
case                                                           outcome
=============================================================  ==========================================================
back-to-back events on one bucket                              each event sees the bucket as every earlier event left it
an insert and a release of one bucket in consecutive cycles    processed in event order; a release right behind the
                                                               insert of its PSN releases that PSN
events on one flow slot in consecutive cycles                  processed in event order, as if one at a time
two flows on one flow slot                                     the later request replaces the entry; releases of the
                                                               displaced flow change nothing
a configuration write and the events around it                 CONTROL and SAMPLE apply to every event that arrives
                                                               after the write, and to none before it. SEEDn applies to
                                                               every event after the write and none before it. AGE_LIMIT
                                                               and the stage enables of CONTROL apply to every event
                                                               after the write, and the order is free for the three
                                                               events just before it
a configuration read and the events around it                  the reply shows every write before the read, and the
                                                               order is free for writes after it until its reply
                                                               leaves the collector. MATCHES,
                                                               INSERT_OVERFLOWS and EVICTIONS count exactly the events
                                                               before the read. DROPPED_EVENTS counts every event
                                                               dropped before the read, and the order is free for
                                                               events that arrive after it until its reply leaves the
                                                               collector (12 cycles when the queue is empty).
                                                               DROPPED_SAMPLES counts every sample dropped before the
                                                               one event ahead of the read; the order is free for
                                                               that one. STATUS shows every reserved
                                                               acknowledgment queued before the read, and the order
                                                               is free for those queued after it until its reply
                                                               leaves the collector
a configuration read when the sample FIFO is full              the last FIFO entry is kept for replies, so the reply is
                                                               queued while only one read is outstanding
a full event queue                                             the last queue entry is kept for configuration packets;
                                                               a configuration packet is never dropped while packets
                                                               are at least four cycles apart. Other events are
                                                               dropped and counted
a second configuration read before the first reply             the sender must not do this; the second reply is
                                                               dropped and counted if the FIFO is full
read and write of one macro row at one rising edge             the order is free inside the macro; the design bypasses
                                                               every such read, so the ports see event order
=============================================================  ==========================================================

Rules for the sender
--------------------

* Configuration packets are at least four cycles apart (three other cycles between two).
* At most one configuration read is outstanding: the next read follows the reply.
* A flow's requests carry consecutive PSNs, except across a go-back-N retransmission.

When a rule is broken, the monitor may drop a configuration packet or a reply. The drop is
counted as a dropped event or a dropped sample.

Partition ports
---------------

``table_stage`` is one table stage. All functional pins are on its north edge and the scan pins on
its south edge. Every input is taken by a flop or by the macro address pins, and every output comes
from a flop, except ``room`` to ``commit``, which is the one combinational path across the top.

======================  =====  =====  ===============================================================
pin                     dir    width  meaning
======================  =====  =====  ===============================================================
``clk``                 in     1      clock
``rst_n``               in     1      synchronous reset, active low, from the top's reset stage
``probe_valid``         in     1      a probe is on the probe pins
``probe_kind``          in     1      0 insert (request), 1 release (response, ACK or NAK)
``probe_index``         in     7      bucket index for this stage, straight to the macro read address
``probe_tag``           in     35     ``{flow_slot[8:0], base[20:0], epoch[4:0]}``
``probe_slot``          in     3      insert: the request's slot; release: highest slot released
``probe_timestamp``     in     32     the event's timestamp
``cfg_enable``          in     1      stage enable from CONTROL
``cfg_age_limit``       in     16     age limit from AGE_LIMIT
``room``                out    1      this stage has room for the insert in P2 (from a flop)
``commit``              in     1      this stage takes the insert in P3 (one-hot across stages)
``result_valid``        out    1      P3 result of a probe
``result_count``        out    4      requests released (0 to 8)
``result_newest``       out    24     smallest released latency
``result_largest``      out    24     largest released latency
``result_evicted``      out    1      a bucket was reclaimed (insert) or found over age (release)
``scan_en``             in     1      scan shift enable
``scan_in``             in     4      scan chain inputs
``scan_out``            out    4      scan chain outputs
======================  =====  =====  ===============================================================

The probe pins are sampled at the rising edge after the top's probe flops load them (edge 6);
``probe_index`` is sampled by the macros at that same edge. ``room`` is valid from edge 8 for the
probe sampled at edge 6, and ``commit`` must be valid before edge 9. The result pins change at edge
9 and are sampled by the top at edge 10. With ``SLOTS`` = 4 the tag is 36 bits
(``{flow_slot[8:0], base[21:0], epoch[4:0]}``) and the latencies are 19 bits, zero-extended on the
result pins.
