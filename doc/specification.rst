Specification of the RDMA completion-latency monitor
====================================================

The monitor sits beside one ingress pipeline of a 51.2 Tb/s switch and measures how long each
RDMA request waits for its response or acknowledgment. It takes one 128-bit event per cycle at
943 ps (1.06 GHz at SS, 0.63 V, 100 C) and returns 64-bit latency samples to the telemetry block.
The switch has eight of them, one per ingress pipeline.

It is built in ASAP7 as two levels. The partition ``table_stage`` is one stage of the bucket table,
hardened once and placed four times (``u_stage0`` in the west to ``u_stage3`` in the east). The top
``latency_monitor`` holds the event input, the flow state, the event queue, the hash and probe
issue, the insert priority, the collector and the configuration registers. A second revision of
the top, ``north``, gives a strip along the north edge to a parser stage of the neighbouring
pipeline and reuses the partition unchanged.

The ports, formats, registers and ordering rules are in the interface description, which this
document does not repeat. Names of levels, clocks, modes and ports are fixed.

Names
-----

=========================  ==================================================================
item                       name
=========================  ==================================================================
top level                  ``latency_monitor``, revisions ``base`` and ``north``
partition                  ``table_stage``, instances ``u_stage0`` to ``u_stage3``
modes                      ``func``, ``shift``
clocks                     ``core_clk`` on ``clk``, 943 ps, mode ``func``;
                           ``scan_clk`` on ``clk``, 4 ns, mode ``shift``
reset                      ``rst_n``, active low, asserted asynchronously, released through
                           ``reset_synchronizer``
SRAM                       ``fakeregfile_128x64`` (two ports, 128 x 64, separate ``rclk`` and
                           ``wclk`` tied to one clock) behind ``sram_2p_128x64``
clock gate                 ``ICGx*`` behind ``clock_gate``
=========================  ==================================================================

Data structures
---------------

Flow state
~~~~~~~~~~

The flow state is direct-mapped on the low nine bits of the flow key (the flow slot), 512 entries
in four macros. Slot bits 1:0 select the macro and bits 8:2 the row. An entry is one 64-bit word:

=======  ==========  ===============================================
bits     field       meaning
=======  ==========  ===============================================
63:41    tag         flow key bits 31:9
40:37    epoch       retransmit epoch, bits 3:0
36:13    highest     highest request PSN
12:0     pending     outstanding PSNs, saturating at 8191
=======  ==========  ===============================================

The 512 entry valid bits are flip-flops, so reset empties the flow state in one cycle. Epoch bit 4
of each entry is a flip-flop too (512), written and forwarded with the word. The two retired sets
of the interface description are a bit for each flow slot in each set (1,024 flip-flops), which a
period change moves or clears at once, beside the current period number.

Bucket
~~~~~~

A bucket is one row across the four macros of a stage (256 bits) and holds up to eight
consecutive PSNs of one flow and epoch. The slot of a PSN is ``psn[2:0]`` and its base is
``psn[23:3]``.

=======  ==========  =======  =============================================================
macro    bits        width    field
=======  ==========  =======  =============================================================
0        34:0        35       tag ``{flow_slot[8:0], base[20:0], epoch[4:0]}``
0        50:35       16       age stamp, ``timestamp[31:16]`` of the insert that started it
0        63:51       13       unused, written 0
1        63:0        64       request ``timestamp[23:0]`` of slots 0 and 1, and bits 15:0 of
                              slot 2
2        63:0        64       bits 23:16 of slot 2, slots 3 and 4, bits 7:0 of slot 5
3        63:0        64       bits 23:8 of slot 5, slots 6 and 7
=======  ==========  =======  =============================================================

Put plainly, macros 1 to 3 hold the 192-bit concatenation ``{ts7, ts6, ..., ts0}`` with slot 0 in
the least significant bits of macro 1. The eight slot valid bits of each of the 128 buckets are
flip-flops (1,024 a stage). A write uses the macro's bit mask, so an insert writes its own slot's
timestamp, and the tag and age stamp only when it starts the bucket.

``SLOTS`` selects the bucket size. With 4 slots a bucket is 128 bits in two macros: a 36-bit tag
(22-bit base) in bits 35:0, the 16-bit age stamp (``timestamp[31:16]``) in bits 51:36 and four
19-bit timestamps from bit 52 up. ``probe_slot`` keeps 3 bits, of which bits 1:0 are used. The
latency range is 2^19 ticks and the age limit is capped at 6, its reset value. The stage then
has two macros. The plan and every run use 8. Because the partition is instantiated without
parameters, ``SLOTS`` of every level defaults to the package's ``BUCKET_SLOTS``, which a build
sets to 4 with the define ``LATENCY_MONITOR_SLOTS=4``. The top stops elaboration with an error
when its own ``SLOTS`` differs from the package's.

Pipeline
--------

Each row is one rising edge, counted from the edge that loads the event into the bus flops.

=====  ======================  ===================================================================
edge   unit                    what loads
=====  ======================  ===================================================================
0      event input             bus flops at the north pins, admission, filter; the flops drive
                               the flow-state read address
1      flow state              the macro takes the read address
2      flow state              read data flops
3      flow state              the updated entry (the one-cycle loop); written to the macro at 4
4      event queue             12 entries; an empty queue passes the event to its output flops
5      probe issue             four bucket indices and the probe fields; a release over N buckets
                               holds the queue head for N - 1 more cycles
6      table stage P0          the macros take the index from the top's probe flops; the stage's
                               input flops take the other probe fields
7      table stage P1          read data flops
8      table stage P2          bypass and compute: ``room``, write register, partial results
9      table stage P3          commit: valid bits, macro write, final results
10     collector               input flops of the four stage results
11     collector               merge across stages and across the probes of one event
12     collector               8-entry sample FIFO with pass-through; output flops at the east pins
=====  ======================  ===================================================================

An event is therefore sampled on ``sample_data`` after edge 12, and after edge 11 + N for a release
over N buckets, when nothing waits ahead of it.

Event input and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

The bus flops take ``event_valid`` and ``event_data`` at every edge. An event is admitted when the
queue will have an entry for it four edges later. The input keeps a count of queue entries that are
free and not promised to events still in the flow-state stages. An entry that the head frees at
an edge already counts for the event sampled at that edge. A request, response or
acknowledgment is admitted while at least two such entries are free; a configuration packet while
at least one is free. So the last entry is kept for configuration packets. Because the head of the
queue leaves at least once every four cycles, one kept entry is enough when configuration packets
are four or more cycles apart. An event that is not admitted is dropped at edge 0, counted in
DROPPED_EVENTS, and changes no state.

The monitor enable and the SAMPLE filter are applied at edge 0 as well. A discarded event is not
admitted and not counted. A configuration write to SAMPLE or to the monitor enable of CONTROL
takes effect at the edge after the packet is admitted, so every later event sees it.

Flow-state update and its loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules are those of the interface description ("Flow behaviour"). The update is one cycle
because a flow's next event may follow at once. An entry is read at edge 1 and written at edge 4,
so the word read from the macro is stale when one of the three events ahead used the same flow
slot. The event one ahead is in the loop flop and is forwarded inside the loop by a 2:1 mux. The
events two and three ahead have already left the loop when this event's read data is registered
at edge 2, so they are merged into the read data flops there, newest first, and the loop sees one
merged word. Valid bits are forwarded the same way.

The loop path is flop, 2:1 forward mux, PSN compare, select of the new fields, flop. To fit the
cycle the PSN difference is split at bit 13. The low 13 bits are summed with ``pending`` in one
three-input adder, and the high 11 bits are compared for equality against the event's own high
bits and their neighbours plus and minus one, which are computed a stage earlier. The window check
and the probe list are closed forms of the loop flop's fields and do not feed back.

Retirement is decided in the loop stage too. Each event's slot bits of the two retired sets are
registered with its read data at edge 2, already updated for the event one ahead (its period
change and its retirement), and the event's own period change is applied in the loop stage, so
the event sees its slot as every earlier event left it. The period number and a period change
are written at edge 3. A wrap is written to its slot's bit a cycle later, from the loop flop, so
that the loop result drives one flop, and the lookup of the event behind takes that write as a
forward. A held request leaves the stage as an insert overflow, and a held release with no
probes.

The flow-state stage also gives each event its probe list: for a request that is inserted, one
insert probe; for a release that covers PSNs from ``first`` to ``a``, probes from base
``min(base(a), base(first) + 3)`` down to ``base(first)``, each with the old epoch. The newest
probe carries ``probe_slot = a[2:0]`` when its base is ``base(a)``; every other probe carries 7.

Event queue and probe issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds twelve events, its output flops included. An empty queue passes an event straight to its output flops, so a
plain event spends one cycle there. The probe stage takes the head, computes the four stage
indices by the hash of the interface description, and loads the probe flops. A release with N
probes holds the head for N - 1 more cycles, decrementing the base. The per-stage seeds are
applied here, so a write of SEEDn takes effect for every event that leaves the queue after the
packet. AGE_LIMIT and the stage enables of CONTROL are written at the same point, because the
table stages use them; the three events ahead of the write are already in the table stages and
may see either value.

Table stage
~~~~~~~~~~~

Each stage reads the bucket at its index at edge 6 (P0), registers the read data at edge 7 (P1),
computes at P2 and commits at P3.

``cfg_enable`` and ``cfg_age_limit`` are registered with each probe at P0. In P2 the stage takes
the bucket, compares the probe's tag and computes:

* for an insert, ``room``: the stage is enabled and the bucket is empty, or holds the probe's tag
  with the slot free, or is stale (same flow slot and base with another epoch, or age over the
  limit). It also prepares the write register: tag and age stamp when the bucket starts (empty or
  stale), the slot's timestamp, and the masks;
* for a release, the release mask: valid slots up to ``probe_slot`` when the tag matches and the
  bucket is not over age; the eight latencies ``probe_timestamp[23:0] - ts[slot]`` in parallel,
  and their count, smallest and largest over the released slots.

In P3 the top returns ``commit`` for the insert. A stage with ``commit`` writes the macro row by
mask and sets the slot's valid bit; a stale bucket has its other valid bits cleared. A release
clears the released valid bits, or every valid bit of an over-age bucket. The results leave on the
result pins from P3 flops.

Bucket bypass
~~~~~~~~~~~~~

Consecutive PSNs of one flow share a bucket, so back-to-back events hit one row in every stage.
Event e is read at edge 6 and written at edge 9. Events e+1 and e+2 read before the write, and
e+3 reads at the same edge, where the macro's order is free. In P2 the bucket is therefore taken
from the write registers of the three events ahead, which are in P3, P4 and P5, by index compare,
newest first, and from the read data otherwise.

A write register holds only what its event changed: the slot's timestamp, and the tag and age
stamp when the event started the bucket (empty or stale), so a bucket started by a reclaim
carries its new age stamp. The bypass is made field by field, newest first. A write register
counts only if its event committed in this stage. The slot valid bits are read into the P1 flops,
so only the events one and two ahead are bypassed for them; a release counts as a write of the
valid bits. The index compares are made in P1 and registered.

Each candidate header (the read data and the three events ahead) is compared with the probe in
parallel, and only one-bit results are selected. Whether e committed is known only late in e's
P3, which is e+1's P2. So e+1's P2 computes its one-bit results (tag match, room) for both outcomes
and ``commit`` selects them late. Every late select is kept as its own small module, so that
``commit`` is the last gate before the flops. For a release, P2 registers nine latencies (the
ninth is the insert one ahead, if it commits), the pairwise order of the request times and the
borrows, and P3 picks the mask with that insert's registered commit and selects the smallest and
largest. This keeps the 53-bit result select off the late ``commit`` path.

An insert with room that does not commit writes its unchanged valid bits back, which keeps
``commit`` off the clock-gate enables. An over-age bucket that holds the probe's own tag is
reclaimed and counts an eviction. A release match and staleness need at least one valid bit.
Insert results carry a count and latencies of 0, and so does a release that frees nothing.

Insert priority and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``room`` leaves each stage from a P2 flop, crosses the top to a four-input priority encoder at the
centre and returns as one-hot ``commit`` to every stage, where it selects the late results and
gates the valid-bit and macro-write updates. ``commit`` is 0 in every stage for a release or an
empty probe. This is the only combinational path between partitions.

Collector
~~~~~~~~~

The collector takes the four stage results at edge 10 and, at edge 11, merges them with the probes
of the same event: the counts add, the smallest and largest latencies reduce. On the event's last
probe it forms a latency sample if anything was released, and counts matches, insert overflows
(no stage had room, or the request lay beyond the window) and evictions. A configuration read's
reply is formed at edge 11 from the registers.

The sample FIFO has eight entries behind the output flops at the east pins, and a pass-through when
empty.
``sample_ready`` goes straight into the flop that controls the output stage. A latency sample is
queued while at most six entries are held, a reply while at most seven are, counted before the edge.
Otherwise the sample is
dropped and counted in DROPPED_SAMPLES, because the event bus cannot be stalled.

Reset
-----

``rst_n`` is asserted asynchronously into ``reset_synchronizer`` (two ``DFFASRHQNx1`` stages,
not on a scan chain) and released synchronously. One registered stage then drives one flop for each
partition and one for the top logic, where it is a synchronous reset of the control state only.
Data path flops have no reset. ``clock_gate`` holds its enable on while the internal reset is
asserted, so that gated control flops see the reset edge.

Minimum length. If ``rst_n`` falls just before an edge, the reset stage may take the synchronizer's
output late, so the first edge guaranteed to load the internal reset is the second one, and the
control flops are cleared at the third. ``rst_n`` must therefore be low across three rising edges.
Every pipeline is cleared in that one cycle, because each valid bit, the 512 flow valid bits and
the 1,024 slot valid bits of each stage are reset together. The sample handshake is cleared with
it: ``sample_valid`` goes low, and the telemetry block sees no transfer.

Release. After ``rst_n`` rises, the two synchronizer stages and the reset stage take three edges,
so the bus flops accept an event at the fourth. There is only one clock domain, so a reset of one
domain alone does not arise. ``scan_clk`` shares the clock pin and is used only in shift mode,
where the reset is not exercised.

Clocks, scan and clock gates
----------------------------

One clock enters at the west edge (``clk``, y 107.388 um). A root buffer beside the pin drives
one clock trunk that runs down the west margin and east along a single M4 track just above the
partition row (y 88.908 um), under the flow-state macros. That track is free in both revisions,
since ``north`` leaves 3.3 um between the partitions and the macros and no rows there. The
floorplan script finds the partitions' clock pins and the macros by query and keeps the trunk's
layer, track and buffer positions on the block for the tree step. The trunk has a ``BUFx12f`` on
the first row above it beside each of the first three partition pins (moved east past a macro
where one covers that row), so its segments are 60 to 90 um long. Its nets carry a non-default
rule of double spacing, at the layers' own width, because double-width jogs broke the kit's M4
and M5 width and bend rules. They are not drawn ahead of global routing, because the global
router takes a net with wiring for routed and the detailed router then leaves it unfinished.
Instead, once global routing is done, the trunk nets' route guides are replaced by the plan's:
M4 over the track's row, the row below it and the two above (y 87.78 to 90.06 um), with an M5
column to any pin outside them. The global router had sent ``north``'s segment under the macros
down a channel and along the south edge (324 um of wire for 87 um), because the rows above the
partitions are busy with their pins' escapes. Detailed routing then lays the trunk in those
rows, on the track or beside it. Every partition ``clk`` is fed by a drop from the
trunk point above it that ends in a ``BUFx12f`` beside the pin, which drives the pin (8.5 fF) and
about 2 um of wire. The slew at each partition ``clk`` must stay at most 20 ps at SS, the bound
for which the partition's views hold, and ``make signoff`` fails where it is over.

Each partition builds its own tree (142.1 ps of insertion at SS, 95.7 ps at FF), and the top
delivers the partition pins early by that delay, so that the top's and the partitions' flops are
aligned. The far pin (``u_stage3``, x 297.7 um) therefore sets the top's mean arrival:

==========================================================  ============
item                                                        ps at SS
==========================================================  ============
port edge into the root buffer (``BUFx2`` drive, 10 fF)     about 62
root ``BUFx12f``                                            about 7
300 um of trunk and a 20 um drop at 0.33 to 0.42 ps/um      105 to 133
5% late derate                                              9 to 10
partition's own insertion                                   142.1
mean arrival at the top's registers                         325 to 355
==========================================================  ============

The target is a mean arrival of at most 350 ps at SS. Release 1.4 measures 361.6 ps (``base``)
and 351.9 ps (``north``) in its release run (runs/release_1_4.rst), above the table's range for
``base``, whose far partition pin arrives 9 ps later than ``north``'s. At double width the trunk
gave 338.0 and 342.0 ps in the first release run, but broke the kit's width rules at its jogs
(runs/release_1_4.rst, "Release run of 41305fc (failed)"). The target is missed and stands in signoff/pending
(``clock_arrival_ss``). The top's register tree is built from
sub-roots on the trunk, one for each partition's stretch of the strip and one more for the port
registers of that stretch, so that the top's registers and the partition pins share the trunk up
to their branch points. The tree builder grows a tree below each sub-root and below each clock
gate, and nothing above them. After the tree is built, delay buffers go in ahead of each
sub-root and each near drop, beside it, until its arrival lies within half a stage of the far
pin's. No delay stage stands between the port and the trunk. The flow-state macros' ``rclk`` and
``wclk`` are hung on the register tree at the registers' mean. The top's port registers are
clocked within 47.15 ps of the mean at every corner. Their own sub-roots balance them as built,
and the routed top's ECO still puts a port register that comes more than 40 ps before the mean at
SS, or more than 15 ps before it with under 20 ps of setup slack at its data input, behind a delay
buffer on its leaf, where the paths that it launches keep 60 ps. The partition's timing views are
written one corner per session, from an SDC without a driving cell on the clock port.

Scan is mux-D (``SDFHx*``). A flow script swaps the flops after the floorplan and stitches four
chains in each partition and four at the top by location after global placement. In ``shift``,
``scan_en`` is held at 1 by case analysis and ``scan_clk`` runs at 250 MHz; in ``func`` it is held
at 0. The RTL declares the scan ports with the outputs tied low. Clock gates sit on the stage
registers, the configuration registers and the counters, with ``scan_en`` on the test enable.

Timing budgets
--------------

Cycle at SS. After clock-to-output (about 50 ps), setup (about 20 ps), 28 ps of uncertainty and
5% derate, about 770 ps of logic fits a cycle. The macros have only a typical view, so they carry
a 10% derate. Their read data arrives about 240 ps after the edge and is registered before use.
Their pins need about 50 ps of hold at every corner, so room is left beside them for hold buffers.

Port budgets of the top are counted from the mean clock arrival at the top's own registers, as
the integration notes require of the telemetry and pipeline blocks' clocks. The partitions'
registers and the macros' clock pins, which arrive up to 9 ps later, do not count, because
sign-off reads the partitions as blocks. Flat timing, which reads the partitions' netlists, counts from the
register that sign-off chose at the same mode and corner, and fails if it is not one of the top's
own or lies more than 5 ps from their mean.

================  ================  ==========================================================
port              budget            consequence
================  ================  ==========================================================
``event_*``       arrives 425 ps    straight into the bus flops under the north pins
``sample_ready``  arrives 613 ps    one flop and the output-stage enable at the east pins
``sample_*``      leave 613 ps      output flops at the east pins; 943 - 28 - 613 = 302 ps
                  before the edge   for clock-to-output, the port buffer and skew
``rst_n``         bounded delay     ``set_max_delay``, no hold check (asynchronous assertion)
================  ================  ==========================================================

Commit path. At SS it has (943 - 28) / 1.05 = 871 ps, less about 25 ps of derate on the two
partitions' unshared clock trees while each insertion delay stays under 150 ps. It is split as
125 ps from the clock to the ``room`` pin, 320 ps across the top and 370 ps inside the receiving
partition, 815 ps in all. The ``room`` and ``commit`` pins of ``u_stage0`` and ``u_stage3`` stay
under 330 um apart. If the path cannot close, the fallback is a registered ``commit`` with P2's
late select widened to the two youngest inserts.

Partition pin budgets follow from that and from full-cycle crossings for everything else:

==================================  =========================  ===================================
pins                                budget at the pin          inside the partition
==================================  =========================  ===================================
``room``                            out, 790 ps before edge    125 ps from the clock
``commit``                          in, 545 ps after edge      370 ps to the flops and macro pins
``probe_*``, ``cfg_*``, ``rst_n``   in, 300 ps after edge      615 ps
``result_*``                        out, 765 ps before edge    150 ps from the clock
``scan_in``, ``scan_out`` (shift)   1000 ps each way           of 4000 ps
==================================  =========================  ===================================

The top's constraints set the cells' own 320 ps limit on every data pin of the clock, the
partition pins included, and the top's repair buffers long nets into them. The partition's timing
views give each input a single setup and a single hold value, so each is written at the edge that
makes it pessimistic: setup at a 320 ps data slew, which the view also sets as the input's
``max_transition``, and hold at a 5 ps data edge against a 20 ps clock edge, with no driving cell
on any port. Measured against flat timing of the tops of ``44f583e``, of release 1.0 and of
release 1.5, the views then remain optimistic by up to the margins below (ps, worst of both
revisions and all three builds, ``func``), because the clock-to-output arcs of ``room`` and
``result_*`` and the paths that start at them are read 3 to 10 ps early, and because hold inside
the partition depends on its input edge more than the single value can hold. The largest setup
error, 15.2 ps on ``commit`` in release 1.5's ``north``, is on a path that reaches the pin over
a long detour with a 132 ps edge; its split between the launching arc and the logic behind the
pin was not analysed. A top timed with these views must keep these margins on the paths through the
partition pins. Flat timing of the top, which needs no such margin, is part of sign-off, and the
measured errors are in the integration notes ("Hand-off views").

==========  ========  =======  ========  =======
group       setup SS  hold SS  setup FF  hold FF
==========  ========  =======  ========  =======
``probe``   0         2        0         5
``cfg``     2         5        0         4
``commit``  16        17       9         10
``room``    16        7        9         8
``result``  8         12       11        6
``rst_n``   10        3        0         4
scan        0         12       0         6
==========  ========  =======  ========  =======

No multicycle or false path is planned inside ``core_clk``. The flow alone, which leaves
``scan_en`` free so that shift paths get hold repair, gives paths from ``scan_en`` four cycles,
because it changes only under the 4 ns scan clock. The scan shift bench asserts that no clock
edge follows a change of ``scan_en`` within those four cycles, and sign-off's modes hold it
constant.

Floorplan
---------

Partition. The core area is the synthesized area, macros included (4 x 280.9 = 1,124 um2 of it),
divided by 0.5, with the core 1.1 times as tall as wide. The first synthesis gave 2,740 um2 and a
core of 70.8 x 77.8 um (die 73.0 x 80.1 um). The final RTL synthesizes to 2,897 um2 and gives a
die of 75.0 x 82.3 um by the same rule. The four macros stand in two columns of two at the west
and east edges, pins facing inward (the west column mirrored), with the compute logic and the
valid-bit array between them and the probe and result pins above.

Top. A rectangle near 2.5:1. The partitions stand in a row 5 um above the south edge with 10 um
channels (12 allowed) and 5 um side margins, so the width is four partition widths plus 40 um. The
``base`` height is the larger of the width over 2.5 and (5 + partition height + 40) / 0.92, and the
``north`` height is 0.92 times the ``base`` height. The top's own logic fills the strip above the
partitions: the event input flops under the north pins, the flow-state macros and the queue at the
centre, and the collector and the output stage at the east end, next to the telemetry pins. The
west, south and east pins lie between the partitions' top edge and the ``north`` outline from the
start, so that ``north`` keeps them.

Widths are rounded up to 0.216 um and heights to 0.54 um (two rows), except the ``north`` height,
which is rounded down so that the strip given to the neighbour is never under 8% of the ``base``
height. Should the rounding leave less than 40 um above the partitions in ``north``, ``base`` grows
by two rows. The final partition, 75.015 x 82.301 um, makes the top 340.416 um wide. The height is
the larger of 340.4 / 2.5 = 136.2 um and (5 + 82.3 + 40) / 0.92 = 138.4 um, so ``base`` is
340.416 x 138.78 um (2.45:1) and ``north`` 340.416 x 127.44 um (0.92 x 138.78 = 127.68 um rounded
down), which leaves 40.14 um above the partitions. (The first partition, 73.0 x 80.1 um, gave
332.2 x 136.1 um by the same rule.)

Revision ``north`` gives the neighbour a strip of 11.34 um along the north edge, 8.17% of the
``base`` height, and keeps the width. North pins keep their order and x positions and move down
with the edge. The flow-state macros (33.6 um tall, 37.6 um with the 2 um
halo) still fit upright in the 40 um strip, but they leave only 3.3 um above and below them, so in
``north`` they stand west of the event pins (5 um clear of them) rather than under them. Both
revisions are placed at a density of 0.55. Over the macros M6 is the only free horizontal layer,
and the western macros' buses cross the eastern ones there, so ``north`` reserves 10% of M6 in
global routing rather than the usual 25%.

Power
-----

The partitions route signals on M1 to M6 and carry their supply pins as M6 straps over M5, with M1
and M2 followpins. The top routes signals on M1 to M7 and uses M8 and M9 for the supply mesh only,
with via stacks through M7 to the partition straps. Static IR drop, at 3 mW per macro, is shared
0.5% to the partition and 2.5% to the top, because the partition row alone carries 48 mW of macro
power. The top is fed on M9 at modelled bump pads, each pad's footprint on the straps. Over the
flow-state macros the top's M5 straps stand at 2.7 um, half the core pitch, as in the partition,
because at 5.4 um a single strap of each net carried a whole macro's current.

Size
----

The requirements estimate 22,000 cells for each partition and 15,000 for the top's own logic.
``SLOTS`` is already at its largest, 8, so nothing moves the partition toward that estimate, and
nothing is added to reach it. The first synthesis gave the sizes below, which replace the
estimates as the planned sizes. The partition outline follows from them.

===================  ==========  ===========================================================
level                cells       first synthesis
===================  ==========  ===========================================================
``table_stage``      11,842      2,740 um2 with the four macros, 2,117 flops
``latency_monitor``  21,452      own cells, about 3,520 flops and clock gates, 10% SLVT
===================  ==========  ===========================================================

The partition is half the estimate because its valid array and pipeline registers are the bulk
of it and the release reduction maps to few cells. The top is larger than estimated because the
flow-state forwarding, the twelve-entry queue and the 64-bit sample path are wide.

The sign-off limits set ``cells`` to 44,000 for the partition and 30,000 for the top, twice the
requirements' estimates. That figure is no plan of size. ``signoff`` reads it only as a ceiling on
synthesis growth, at 1.5 times its value, and the sizes above stay the planned ones.

Verification
------------

The reference model (``model/``) implements the interface description at event level. The
self-checking testbench drives the top ports, predicts every sample and every counter from the
model, and checks the throughput and the event-to-sample latency. The protocol models in
``murphi/`` check the flow rules and the bypass pipeline at the smallest size where requests
collide.

RTL freeze
----------

The RTL is frozen at ``c977dad``, the last commit that changed ``rtl/``. It and ``62815be`` repair
six faults found by directed simulation at the top's ports: epoch aliasing, a CONTROL read that
mixed two writes, four slots that did not reach the stages, the four-slot age stamp, the merged
reset stage, and the retirement of every flow slot once eight had wrapped. Before them the RTL was frozen at ``06ff3ad`` (engineering change 1, release 1.4) and at
``933efc2`` (releases 1.2 and 1.3). A later change needs a reason from a
report, a review finding or a failing test, given in its commit message and in the design review
or a run record.

At RTL freeze the outline joins the sign-off limits as a goal on the die area of each level:

=====================  ==================  ====================================================
level                  die area, at most   outline it stands for
=====================  ==================  ====================================================
``table_stage``        6,200 um2           the 50% utilization outline, 75.0 x 82.3 um routed
``latency_monitor``    47,300 um2          the ``base`` outline, 340.4 x 138.8 um; ``north``
                                           (340.4 x 128.0 um) lies under it
=====================  ==================  ====================================================

A floorplan change that grows either outline past its goal fails sign-off.

Engineering changes
-------------------

Engineering change 1 is in the RTL, the model and the testbench, and ``make signoff`` builds and
signs off both levels with it like any other source. The partition does not use the change.

Release 1.3 (``0ae0366``) stays what it was signed off as: release 1.2 with engineering change 1
as a metal-only patch on the spare cells of both top revisions, from RTL, model and testbench
patches applied to a copy of the sources. That stage and its sign-off configuration are described
and kept at that commit, and release 1.3 is rebuilt from it (``git checkout 0ae0366; make
signoff``).

Engineering change 1
~~~~~~~~~~~~~~~~~~~~

The AETH syndrome of the InfiniBand transport codes an acknowledgment as ACK (00), RNR NAK (01),
NAK (11) or reserved (10). Release 1.2 reads every value other than 00 as a NAK. Take a flow with
requests carrying PSNs 100 to 107. An acknowledgment with ``syndrome[6:5]`` = 10 and PSN 104
releases 100 to 103, starts a new epoch and sets pending to 0, so the later ACK of 107 finds no
entry of that epoch, 104 to 107 are never sampled, and their buckets wait for the age rule.

With the change a reserved acknowledgment is filtered, queued or dropped like every
acknowledgment, and once queued it does nothing but set bit 0 of the read-only register STATUS at
``0x15`` (interface, "Event format" and "Configuration registers"):

=====================  ========================================================================
source                 change
=====================  ========================================================================
``event_input``        flags an admitted acknowledgment with syndrome 10
``flow_state``         loads ``s1_release`` only for a response or a syndrome other than 10, and
                       ``s1_nak`` for syndrome bit 0
``config_registers``   holds the STATUS flop, on the free-running clock with the synchronous
                       reset
``latency_monitor``    merges STATUS into bit 0 of a reply of ``0x15`` behind the collector's
                       output flops, where the reply reads 0 from the collector
reference model        the rule and the register
testbench              directed cases, and the reserved syndrome in the random stimulus
=====================  ========================================================================

STATUS is merged behind the collector's output flops because ``merged_data[0]``'s own cone ends
on the collector's register select, the top's worst path. In a first patch of release 1.3 that
gated that cone, the two added gates took 60 to 124 ps of setup at SS (runs/release_1_3.rst).
Behind the flops the address and reply flag are flop outputs, and STATUS, which only ever rises,
can be read one cycle later, within the order that the interface leaves free.

STATUS is an ordinary register of the top. The flow swaps it for a scan flop and stitches it into
a chain like every other register.
