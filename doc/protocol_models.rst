Protocol models
===============

We check the flow rules and the two forwarding paths of the monitor with three small Murphi
models in ``murphi/``, explored exhaustively by rumur. Each model is cut down to the smallest
size at which requests collide, and each compares the design's behaviour with a reference state
(a ghost) that is updated atomically, one event at a time. ``make model`` generates, compiles and
runs all three with four threads and fails when rumur is missing, reports an error or runs past
five minutes. ``make model-planted`` turns on each planted bug in turn and fails unless the model
catches it.

=======================  ==============================================  ==========  ========
model                    scope                                           states      run time
=======================  ==============================================  ==========  ========
``flow_protocol.m``      flow entry and buckets at event level           219,819     141 s
``bypass_pipeline.m``    one table stage, cycle by cycle, P0 to P5       10,911,471  248 s
``flow_state_loop.m``    flow-state read, update and write, edges 1-4    145,259     2 s
=======================  ==============================================  ==========  ========

Run times are for four threads on the build host (the bypass model is close to the limit), with rumur's generated C compiled by
``cc -O2 -mcx16``.

Flow protocol
-------------

The model follows "Flow behaviour" of the interface description at event level. Two flows share
one flow slot. A bucket has two slots, the base is 3 bits and the PSN 4 bits, so the four-bucket
window is half the PSN space, and the epoch is 2 bits. ``pending`` saturates at 8, which is
beyond the window, so both the window overflow and the saturation are reached. There are two
stages with one bucket each, so every base of the flow competes for the same two buckets.

Every event is a rule: a request of either flow with any PSN, an ACK or response with any PSN,
and a NAK with any PSN. A response acts exactly as an ACK, so one rule stands for both. An
``age tick`` rule marks any occupied bucket as over the age limit. Time is otherwise abstract.

Each slot carries a ghost of its request: the flow that sent it, and whether it is still tracked
(inserted, and neither released, evicted, aged nor given up by an epoch advance). We check:

* only a request allocates or replaces the flow entry;
* every tracked request sits in exactly one slot, and belongs to the entry's flow and epoch;
* every released slot holds a tracked request of the acknowledging flow, so no request is released
  twice and no latency comes from another flow's timestamp;
* after a release, no tracked request from ``first`` to the acknowledged PSN is left in a bucket;
* from every reachable state all buckets can still be emptied (a rumur liveness property), so no
  bucket stays occupied with no rule to free it.

We made these decisions where the description is silent:

* An insert into a bucket that holds its own tag with the slot free, but is over age, treats the
  bucket as stale: it is cleared, counted as an eviction and restarted.
* PSN jumps ahead are allowed, although the sender rules ask for consecutive PSNs. A request
  newer than the highest PSN has a rule, so nothing in the model needs the sender rule.
* A NAK whose ``n - 1`` is not outstanding releases nothing and still advances the epoch and sets
  ``highest = n - 1``. We read "releases as an ACK of ``n - 1`` would" literally.

No message falls outside the rules of the description. Every unexpected message (an ACK of the
displaced flow, a duplicate or stale ACK, an ACK beyond the highest PSN, a NAK of another flow)
changes nothing or acts as the description says, and the checks above hold.

Two guards keep the model inside what the age limit is meant to bound. Without them the model
finds two traces, both of which follow the description to the letter:

* Epoch aliasing (``EPOCH_GUARD``). A request is inserted in epoch 0, and four go-back-N
  retransmissions land in other buckets, so the model's small epoch returns to 0 while the first
  bucket is still young. The next ACK of that PSN releases the old request's slot with the old
  timestamp. The model has no time, so it cannot express the design's answer: a flow slot whose
  epoch wraps is retired, and inserts and releases nothing until every bucket that it started is
  over the age limit (interface description, "Flow behaviour"). The guard stands for that rule by
  refusing the wrapping advance while such a bucket is young. The rule itself is checked by the
  epoch cases of the bench run ``window``.
* PSN laps (``LAP_GUARD``). With ``pending`` saturated, ``first`` passes a tracked request
  without releasing it, and PSN jumps carry the highest PSN a whole lap round. A request of the
  same PSN, base and epoch then finds the old slot taken, is inserted in the next stage, and one
  ACK releases both. The description does not mention this case. At the real size it needs
  either PSN jumps (a sender rule broken) or 2^24 consecutive requests of one flow inside one age
  limit.

The guards refuse an event that would advance the epoch onto one held by a young bucket, and a
request that would put a tracked request a whole lap behind the highest PSN.

What the model leaves out: the hash (one index a stage), more than two stages, the counters and
the latency values, configuration traffic, the enable and the SAMPLE filter, reset, and timing.
States are stored with the highest PSN in base 0, the entry's epoch at 0 and the entry owned by
flow 0, which is exact only with one index a stage.

Bypass pipeline
---------------

The model runs one table stage cycle by cycle, following "Table stage" and "Bucket bypass" of the
specification. Each rule is one rising edge. At that edge the P3 event commits (macro write by
bit mask, slot valid bits set or cleared), the P1 event computes its P2 results from the bucket
it selects, and a new probe enters P0 and reads the macro. The read and the write of one row at
one edge happen in either order, chosen freely. The P2 bucket is taken from the P3 write register
when its event counts, then P4, then P5, then the read data.

The other stages are folded into one free bit: after this stage offers room, a lower-numbered
stage may take the insert, so the write register does not count. There are two indices, two
tags (two epochs of one flow slot and base, stale to each other), two slots and two timestamp
values. A probe may be over age for its bucket, chosen freely.

The reference holds one row per index and is updated at each commit in event order. At every P2
the selected bucket must equal the reference row, and the macro with its valid bits must always
equal the reference.

A run issues at most four probes, with any number of idle cycles, from a table with any contents
in one bucket and the other empty. From any table, four probes would cover every first error at
P2, because the bucket that an event sees depends only on the table as the events more than three
ahead left it, and on the three events ahead. Any contents in both buckets, or a fifth probe, did
not finish in five minutes, so a first error that needs prior contents in both buckets is not
covered.

We made these decisions:

* The slot valid bits are read at P0 with the macro. Because they are flip-flops, either order
  with the same edge's commit is possible, and the free order covers both.
* A release's write register counts when it changed the valid bits, that is when it released a
  request or cleared an over-age bucket. Read strictly, "released" leaves out the over-age clear.
  With that reading (``STRICT_RELEASE``) the model fails: an over-age release clears a full
  bucket at edge 9, an insert for that bucket follows one cycle later, and its P2 still sees both
  slots valid. In the design the insert then finds the bucket stale and counts a second eviction,
  or, if AGE_LIMIT was raised in between, finds no room.
* The late ``commit`` select, and the fold of the predecessor's slot into the count in P3, are
  modelled by their result: the bucket seen is the one after the predecessor's commit.

What the model leaves out: the age stamp, which travels in the same write register as the tag
and is replaced by a free over-age bit; the result values, which follow from the bucket; eight
slots; more than two buckets; the real priority encoder; reset.

Flow-state loop
---------------

The third model follows "Flow-state update and its loop". An event's entry is read at edge 1,
registered at edge 2, updated into the loop flop at edge 3 and written at edge 4, with the macro's
order at the edge of a read and a write free. The update takes the entry from the loop flop, the
first write register or the second write register by flow slot compare, newest first, and from
the read data otherwise. Two flow slots and two keys are enough. An entry holds its key and a
one-bit count of its updates, so any lost or repeated update shows. Only requests allocate.
Every update must see the entry that the reference holds, and the macro must equal the reference
once the loop flop has written it.

What the model leaves out: the field updates of the entry (the flow model checks those), the
probe list and the window check, and the queue behind the loop.

Planted bugs
------------

Each model caught its planted bug, and each bug was turned off again.

=======================  =====================================  ============================================
model                    planted bug                            failing trace
=======================  =====================================  ============================================
``flow_protocol.m``      an ACK of an empty slot allocates      one ACK from reset: the entry's owner is not
                         the entry (``BUG_ACK_ALLOCATES``)      the last request's flow
``bypass_pipeline.m``    no P5 bypass (``BUG_NO_P5``)           four inserts to one index in consecutive
                                                                cycles; the fourth reads at the first's
                                                                write edge, read first, and sees it empty
``flow_state_loop.m``    no forwarding from the second write    events on one flow slot three cycles apart,
                         register (``BUG_NO_THIRD``)            read first: the later one misses the update
=======================  =====================================  ============================================
