Design review
=============

The plan was checked against the requirements before design work, and again while the
specification was written. Each row is a fault shown by a concrete
case, with the fix that went into the specification and the test or run that covers it. Rows
R1 to R15 are the review of the plan. Rows S1 to S5 come from a second reading of the plan, and
rows D1 onwards were found while the specification and the RTL were written. Rows E1 to E6 are
the review of the plan for engineering change 1 (specification, "Engineering changes"), read
against the requirements, the interface, the RTL and the sign-off tool's ``[frozen]`` rules, and
rows E7 onwards were found while the change was made. The patch stage that E7 to E12 cover
left the main branch when the change moved into the RTL; its checks stand with release 1.3's
commit (``0ae0366``). Rows C1 to C5 are the review of the plan for the clock distribution respin
of release 1.4 (specification, "Clocks, scan and clock gates"), read against the requirements,
the specification, the integration notes, the top's clock scripts and release 1.3's figures, and
rows C6 onwards were found while the trunk was built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Stage 1 bucket 40 holds flow C, slot 3 valid at 5000. Flow A's request for slot 3 at the
       same index commits in stage 0, but its timestamp 6000 was forwarded to stage 1 anyway, so
       C's acknowledgment reads 1000 instead of 2000.
     - serious
     - A macro write happens only on commit, and the bypass follows the commit.
     - bench run ``collide``
   * - R2
     - Request PSN 9 then ACK 9 back to back in one stage. The ACK's 53 bits of results depend on
       the request's commit, which arrives 450 ps into the cycle.
     - serious
     - Only one-bit results are selected late in P2; the predecessor's slot is folded into the
       count and latencies in P3 with its commit registered.
     - bench run ``collide``; bypass model
   * - R3
     - The flow entry kept only the last acknowledged bucket, so ACK 8 after ACK 7 probed one
       bucket twice, or ACK 11 after ACK 3 never released PSNs 4 to 7.
     - serious
     - The entry keeps the number of outstanding PSNs.
     - bench run ``pipeline``
   * - R4
     - A four-bucket ACK on an idle monitor left after 17 or 18 cycles, against 16.
     - serious
     - The top's probe flops drive the macro address, one collector merge cycle, FIFO
       pass-through: 12 cycles, 15 for four buckets.
     - bench figure ``event_to_sample_cycles``
   * - R5
     - ACK 23, an event of another flow, then request 24: with two forwarding sources the request
       stored a distance of 3 instead of 1.
     - serious
     - Forward from the events one, two and three ahead.
     - bench run ``pipeline``; flow-state loop model
   * - R6
     - With four slots the bucket needed 147 bits against 128, and a 13-bit age stamp would wrap
       after 2^29 ticks, far inside the timestamp's range.
     - minor
     - Four-slot layout of a 36-bit tag, the same 16-bit age stamp as eight slots and four 19-bit
       timestamps, with the age limit capped at 6.
     - four-slot testbench (own check); no layout run, ``SLOTS`` stays 8
   * - R7
     - During reset no configuration write arrives, so gated configuration flops get no edge and
       stay unknown; a counter reset in mid-traffic keeps its value.
     - serious
     - ``clock_gate`` is enabled while the internal reset is asserted.
     - four-state simulation after reset; bench run ``reset``
   * - R8
     - The age stamp was refreshed on every insert, so a slot refilled every 10 M ticks wrapped
       its 24-bit latency unseen after 20 M ticks.
     - serious
     - The stamp is written when a bucket starts; the age limit is capped at 254 units of 2^16
       ticks; an over-age bucket releases nothing and counts an eviction.
     - bench run ``ageing``
   * - R9
     - With a 71 um partition the ``north`` strip was 36 um, too small for the 37.6 um flow-state
       macros with halo.
     - serious
     - The top's height is the larger of width over 2.5 and the height that leaves 40 um in
       ``north``.
     - floorplan check on both revisions
   * - R10
     - Four-bucket ACKs at full rate filled the queue and a configuration write behind them was
       dropped; with ``sample_ready`` low a counter read lost its own reply.
     - serious
     - The last queue entry and the last FIFO entry are kept for configuration traffic; one read
       outstanding.
     - bench run ``overflow``
   * - R11
     - Epoch 15 wraps to 0, and an unsigned compare called the old bucket newer, so it blocked
       the stage until it aged out.
     - minor
     - Any other epoch at the same flow slot and base is stale.
     - bench run ``window`` (20 or more retransmissions)
   * - R12
     - "7,000 um2 gives 80 by 88 um" read as cell area makes 115% utilization with the macros.
     - serious
     - Core area is (cells + macros) / 0.5, from the first synthesis.
     - floorplan check (utilization by the specification's measure)
   * - R13
     - At one feed point a bump, the partition row read about 2.6% of drop at the top alone,
       against a 2.0% share.
     - serious
     - Shares of 0.5% to the partition and 2.5% to the top; bumps modelled as pad footprints.
     - ``signoff`` ir at both levels
   * - R14
     - Commit path from ``u_stage0`` to ``u_stage3``: a 100 / 350 / 400 ps split left 21 ps,
       while clock derate costs 22 to 27 ps and a port buffer 35 ps.
     - serious
     - 125 / 320 / 370 ps split, pins under 330 um apart, partition insertion under 150 ps.
     - partition port budgets; flat timing at SS
   * - R15
     - A top balanced to a partition view that counted the clock port's driving cell missed hold
       by 27 ps.
     - minor
     - Views from the routed partition, one corner per session, from an SDC without that cell.
     - flat timing at FF
   * - S1
     - Age limit 0x80, a stale bucket with stamp 0x0010 reclaimed at 0x0200 by request 40: the
       stamp stayed, so request 41 reclaimed it again and ACK 41 found it over age.
     - serious
     - The age stamp is written on every insert that starts a bucket, empty or reclaimed, and the
       write registers of the bypass carry it.
     - bench run ``ageing``
   * - S2
     - A configuration write takes the reserved queue entry while the head runs four probes, and
       a read in the next cycle is dropped; the sender waits for its reply forever.
     - serious
     - Configuration packets must be at least four cycles apart. The head leaves at least every
       four cycles, so one reserved entry is then enough.
     - bench run ``overflow``
   * - S3
     - Flows A and B share a flow slot. A's request replaces B's entry; B's ACK then replaced A's
       entry too, so neither flow was sampled.
     - serious
     - Only requests allocate or replace an entry. A release whose key does not match changes
       nothing and issues no probe.
     - bench run ``collide``
   * - S4
     - From the ``clk`` pin, 943 - 28 - 613 = 302 ps reach the sample pins, while the port flops
       are clocked after the top's trunk and up to 150 ps of partition-aligned insertion.
     - serious
     - Port delays count from the mean clock arrival at the port registers, and the integration
       notes ask the telemetry block's clock to be balanced to it. Output flops sit at the pins.
     - ``signoff`` timing, port budgets and port skew
   * - S5
     - Requests 0 to 39 outstanding and one ACK 39: four probes left 0 to 7 in place, unreleased
       and never probed again.
     - serious
     - A flow's requests are tracked within four buckets of its first unacknowledged PSN. A
       request beyond is not inserted and counts as an insert overflow, so every tracked request
       that an ACK covers is released within four probes.
     - bench run ``window``
   * - D1
     - Go-back-N from PSN 10 with highest 20: if every retransmitted request that is not newer
       than the highest advanced the epoch, PSNs 10 to 20 would each land in a new epoch and no
       later ACK would match them.
     - serious
     - A retransmission sets the highest PSN to its own, so only its first request advances the
       epoch.
     - bench run ``window``
   * - D2
     - A request finds the lowest stage empty while older PSNs of its bucket sit in stage 2, so
       one bucket is split across two stages and "newest" has no single source.
     - minor
     - The sample's newest latency is the smallest released latency, so the merge is free of
       order across stages.
     - bench run ``collide``
   * - D3
     - A configuration write of AGE_LIMIT is applied where the seeds are, at the probe stage,
       while the three events ahead are still in the table stages.
     - minor
     - The interface description states that the order is free for those three events.
     - bench run ``config``
   * - D4
     - A write of CONTROL that turns stage 0 off, one cycle behind the ACK of a request held in
       stage 0: the stage enables were written at the input, so the ACK, still ahead in the
       pipeline, found the stage disabled and no sample came out.
     - serious
     - The stage enables are written where AGE_LIMIT is, at the probe stage, so the order is
       free only for the three events ahead, as for AGE_LIMIT.
     - bench runs ``collide``, ``config`` and ``random``
   * - D5
     - Placed top: ``sample_ready`` arrives 613 ps into the cycle and synthesis left five gates
       behind it into the FIFO count and the output enables, so 190 ps remained and the first
       placement missed by 71 ps.
     - serious
     - The output stage prepares its next values for both outcomes, and ``sample_ready`` only
       selects between them in a module that synthesis keeps.
     - placed top timing at SS; bench run ``backpressure``
   * - D6
     - Partition clock tree: a gate for each of the 128 valid-array rows put 133 gates under the
       tree and gave 307 to 487 ps of insertion delay against 150.
     - serious
     - One gate for each sixteen rows, with a row enable, leaves 13 gates.
     - partition clock tree run
   * - D7
     - Request 200, then sixteen retransmissions of 190 in sixteen events: the epoch is back where
       it was, so ACK 200 also releases the stale 200 of the first epoch. The age limit bounds the
       age of a bucket, not the number of advances.
     - serious
     - A 5-bit epoch, and a flow slot whose epoch wraps is retired until two period boundaries of
       2^24 ticks have passed, by when every bucket that it started is over any age limit
       (interface description, "Flow behaviour").
     - bench run ``window`` (its epoch cases); flow protocol model (``EPOCH_GUARD``)
   * - D8
     - With ``pending`` saturated at 8191, a tracked request can fall behind the first
       unacknowledged PSN, and a PSN jump can bring the same PSN back in the same epoch, so one
       ACK releases both.
     - minor
     - None. It needs PSN jumps, which break the sender's rules, or 2^24 requests within one age
       limit.
     - flow protocol model (``LAP_GUARD``)
   * - D9
     - u_stage3's clock pin lies about 300 um from the clock port. The plan delivers it early by
       the partition's 142 ps of insertion delay, 152 ps at SS against the top's 294 ps mean,
       but no tree net near it arrives early enough: hung from the tree it came at 246 ps, and a
       buffer chain straight from the port takes 260 ps.
     - major
     - Each partition pin gets a chain of its own from the clock port, and delay stages go in
       ahead of the top's tree until its registers' mean is the latest partition pin plus the
       insertion delay (about 407 ps). The crossings then share only the port, so they carry the
       derate of both clock paths (specification, "Clocks, scan and clock gates").
     - runs/latency_monitor_route.rst; signoff clocks and slack at the top
   * - D10
     - Partition drop at 3 mW a macro: 0.71% at the macros against the 0.5% share, because one or
       two M5 straps at a 5.4 um pitch cross a macro's 8.36 um. At a 2.7 um M5 pitch the worst
       point moved to the macro clock buffers at the row ends beside the macros (0.585%).
     - major
     - M5 and M6 straps at 2.7 um, and the macro clock buffers 4 um inward of the macro pins.
     - runs/table_stage_route.rst; signoff ir of the partition
   * - D11
     - Revision ``north``: the strip is 40.7 um high, and the flow-state macros stand 33.6 um tall
       in it. Placed at the density of ``base`` (0.55), the logic beside the macros overflowed
       global routing (885 strip cells over capacity, and routes pushed over the partitions).
     - major
     - At a density of 0.40 alone global routing still had not converged after 13 extra
       iterations. In ``north`` the macros now stand west of the event pins, so the event input
       flops under the pins have the strip's whole height, and the density stays at 0.40.
     - runs/latency_monitor_route.rst; global route of ``north``
   * - D12
     - Revision ``north`` after D11: at a density of 0.40 the top's logic spread along the whole
       strip, and global route read setup at -147 ps on the flow-state read data (-130 ps in the
       final report), against -35 ps in ``base``.
     - major
     - ``north`` is placed at 0.55 like ``base``, with the macros kept west of the event pins.
       The three M6 cells that then stayed over capacity lie over the macros, where M6 is the
       only horizontal layer above the macros' own, so ``north`` reserves 10% of M6 in global
       routing rather than 25%. A trial with the macros split two and two either side of the
       event pins, facing them, overflowed 29 cells and read -2.08 ns at global route.
     - runs/latency_monitor_route.rst; global route and signoff of ``north``

   * - D13
     - Partition inputs: the partitions' timing views carry a fixed setup and hold and no slew
       limit on their inputs, so neither the top's repair nor its sign-off saw the slew there.
       In ``north`` 52 partition inputs read over 320 ps, up to 1.19 ns at ``cfg_age_limit[3]``
       of ``u_stage0``, and flat timing read -73.4 ps through the slow edge into ``p0_time``.
     - major
     - The top's constraints set the cells' 320 ps limit on every data pin of the clock, the
       partition pins included (specification, "Timing budgets"), and both tops are rebuilt.
     - runs/latency_monitor_route.rst; signoff electrical and flat timing of both tops
   * - D14
     - Top drop at 3 mW a macro: 2.675% in ``north`` and 2.45% in ``base``, both at a flow-state
       macro, against the top's 2.5% share. One M5 strap of each net at the core pitch of 5.4 um
       crossed the 8.36 um macro and carried its whole current, as in the partition (D10).
     - major
     - M5 straps at 2.7 um in the top's macro grid, joined to M6. North's final layout with the
       grid rebuilt so read 13.2 mV (1.9%), against 18.7 mV, in sign-off's drop analysis.
     - runs/latency_monitor_route.rst; signoff ir of both tops
   * - D15
     - The neighbour's strip in ``north``: the outline rule took 0.92 times the ``base`` height
       and rounded it up to two rows, so 0.92 x 138.78 um = 127.68 um became 127.98 um and the
       strip was 10.80 um, 7.8% of the outline's height, where the requirements ask for 8% (11.10 um).
     - minor
     - The ``north`` height rounds down (127.44 um, a strip of 11.34 um or 8.17%), and ``base``
       grows by two rows should that leave less than 40 um above the partitions (40.14 um now).
       ``clk``, ``rst_n`` and the east pins, centred on the ``north`` strip, moved 0.24 um down in
       both revisions (release 1.2, whose release runs of ``519e55f`` and ``3cb5241`` pass the item).
     - own top check, item ``neighbour_strip``, with a self-test on the earlier rule's height
   * - D16
     - Partition views: each input's setup and hold was a single value written at the slew of a
       BUFx2 driving 10 fF, with that driver counted into the check. Against flat timing of the
       signed-off tops the views were optimistic by up to 53.0 ps (``cfg_*`` setup, ``north``,
       SS) and 34.4 ps (``commit`` hold, ``base``, SS).
     - major
     - The views are written in two passes a corner with no driving cell: setup at the top's
       320 ps data slew, set as the inputs' ``max_transition``, and hold at a 5 ps data edge and
       a 20 ps clock edge, merged. The remaining error, up to 12.9 ps of hold and 10.5 ps of
       setup in the release run, is a margin per pin group in the specification ("Timing budgets") and an open item.
     - runs/partition_views.rst; ``make view-error`` within ``make signoff``
   * - D17
     - Top's hand-off views: written as the partition's first were, they were optimistic at every
       port group by 25 to 93 ps against the top's netlist, most of it the 5% derate that the
       view writer leaves out, and ``rst_n``'s 500 ps bound became a setup value 381 ps looser
       than the netlist's.
     - major
     - The same two-pass views, with no check on ``rst_n``, which is asynchronous. The derate
       cannot be written into a view, so the integration notes ask for 80 ps of margin at the
       ports, and ``make signoff`` fails a view that is more optimistic than that.
     - runs/handoff_views.rst; ``make views-check-ports`` within ``make signoff``
   * - D18
     - Port budgets were said to count from the mean arrival at "the port registers". Flat timing
       of release 1.0 took the mean of every register, the partitions' and the macros' included,
       which lies 4.8 ps (SS) and 9.1 ps (FF) after the mean of the top's own registers in
       ``north``. It read -0.1 ps from ``sample_ready`` where sign-off read +3.5 ps.
     - minor
     - The specification ("Timing budgets") names the top's own registers. Flat timing counts
       from the register that sign-off chose at the same mode and corner, and fails one inside a
       partition or more than 5 ps from the top's own mean. On the release 1.0 databases it then
       read +3.5 ps.
     - ``make flat-timing`` and ``make flat-timing-selftest`` within ``make signoff``
   * - D19
     - Every level held repair buffers that drive nothing: 32 in the partition, 47 in ``base`` and
       52 in ``north`` in release 1.1, with 144, 38 and 28 clock-tree dummy loads. Timing-driven
       global placement buffers ``scan_en``, and the scan stitch then moved every SE pin back to
       the enable's root net, which left the buffer tree without loads.
     - minor
     - The stitch leaves an SE pin where it is when it already sits on the enable's buffer tree,
       and the tree builder adds no dummy loads (its skew in the partition moved from 140 to
       137 ps).
     - own unloaded-cell check of every final database, with a self-test on a planted buffer
   * - D20
     - The top's own 3,506 flops were stitched into chains 16 to 19 alone, 877 flops against the
       partitions' 532, so a pattern took 878 shift cycles where 603 suffice.
     - minor
     - Segments of 68 to 70 top flops stand behind each partition chain, each ending on a flop
       of the event bus, and the rest fill chains 16 to 19: 601 flops at most, 602 cycles a
       pattern. Segments ahead of the partition chains changed the partitions' scan inputs, which
       signoff's equivalence and RTL checks compare, and made their first flops registers at the
       ports, eight of them clocked up to 80 ps from the mean in ``base``.
     - scan shift simulation of the routed netlists, with self-tests on a wrong segment and a
       wrong partition length
   * - D21
     - The tops' timing views carried no on-chip variation, so integration was asked for 80 ps of
       margin at our ports against up to 59.8 ps of measured optimism (``scan`` hold at SS).
     - major
     - Each writer session measures the ports with and without the derates, and the merge moves
       the arcs by the difference, never towards optimism; an early view per corner carries the
       early clock-to-output. The margin asked falls to 12 ps (integration notes, "Hand-off
       views").
     - own view-port check, with self-tests on a fast view and on a view without derates
   * - D22
     - The partition's Liberty views listed ``VDD`` and ``VSS`` as plain inputs, which a timer
       sees unconnected on every partition instance.
     - minor
     - Supply pins (``pg_pin``) under a voltage map.
     - own Liberty check of the views, with a self-test on a plain ``VDD`` pin
   * - D23
     - The GDS and SPEF carried the time of writing, so the hand-off manifests changed on every
       rebuild of one commit.
     - minor
     - The final stages write fixed dates into both.
     - the manifests of two builds (runs/handoff_views.rst)
   * - D24
     - No spare cells were placed, so a later functional change would need new base layers.
     - major
     - Groups of spare cells (``spare_*``) in each partition and in the top's strip, inputs tied,
       outputs open, clocks tied (integration notes, "Spare cells").
     - the place stage's spare-cell report; ``signoff`` structure, equivalence and RTL checks
       pass with the spares in place, and need no ``[[allow]]`` entry for them
   * - D25
     - The tree builder clocks the top's port registers where their leaves fall, and only the
       partitions' and macros' clock pins are balanced after it. In ``north`` of release 1.2 four
       sample FIFO registers on one leaf came 50.1 ps before the mean at SS, over signoff's port
       skew of 47.15 ps, and ``sample_ready`` missed their setup by 2.7 ps; 57 sample FIFO
       registers sat 15 to 50 ps early with 0 to 15 ps of input setup slack.
     - major
     - The routed top's ECO puts a port register more than 40 ps before the mean at SS, or more
       than 15 ps before it with under 20 ps of input setup slack, behind a delay buffer on its
       leaf, while the paths that it launches keep 60 ps (specification, "Clocks, scan and clock
       gates"). The first form, for the 40 ps rule alone, passed port skew (27.9 ps) and left
       ``sample_data[29]`` at -0.2 ps of setup (runs/release_1_2.rst).
     - ``signoff`` clocks (port skew) and slack of the release run
   * - D26
     - In ``north`` of release 1.5, ``u_stage0``'s ``room`` reaches ``u_stage1``'s ``commit``
       over a 490 ps detour with a 132 ps edge at the pin. Flat timing reads 2.3 ps of setup
       at SS where the partition's views read 17.5 ps, 15.2 ps of error against a margin of
       7 ps; nine other group figures also exceeded their margins (up to 16.2 ps of hold on
       ``commit``).
     - major
     - The margins per pin group are the largest error measured in any build, this one
       included (specification, "Timing budgets"), and flat timing stays part of sign-off.
       Open: the top ECO's hold margins at partition inputs keep the earlier FF figures
       (``commit`` 9, ``cfg`` 3, ``rst_n`` 3 ps against 10, 4 and 4), since a change to the
       script reruns the ECO stage; release 1.5's layout meets the raised margins.
     - own view-error check and own flat timing of the release run (runs/release_1_5.rst)
   * - E1
     - ``[frozen]`` holds M6 to M9. A net that the patch must reroute (a clock leaf, a reset or an
       opcode branch near the flow-state macros, where M6 is the only free horizontal layer)
       already has M6 or M7 shapes, and rerouting it removes them, so a correct patch fails
       ``layer/M6``.
     - serious
     - A changed net keeps its wiring and gains only branches, routed with M5 as the top layer;
       taps, leaf and groups are chosen so that nothing above M5 is needed. The patch report
       gives each changed net's layers before and after.
     - ``signoff`` frozen (layers) on both patched tops; the patch report
   * - E2
     - "As an unknown opcode does" and "acknowledgment" disagree on admission: with the monitor
       enable at 0 an unknown opcode is queued and an acknowledgment is discarded; at a full
       queue the event is dropped and counted in DROPPED_EVENTS, against "no counter".
     - serious
     - A reserved acknowledgment is filtered, queued or dropped and counted like every
       acknowledgment; once queued it does nothing. Only a queued one sets STATUS.
     - directed bench cases with the monitor disabled, a filtered slot and a full queue
   * - E3
     - The start database's DEF and ``6_final`` files are not in release 1.2's manifests, which
       hold the hand-off views, and the ``.odb`` bytes differ between identical runs.
     - minor
     - The hand-off views (GDS, netlist, SPEF) built from the rebuilt start are compared with
       release 1.2's manifests; ``.odb`` bytes are never compared.
     - manifest comparison in the release record
   * - E4
     - STATUS behind a configuration clock gate whose enable is not held during reset stays X,
       and a read of ``0x15`` returns X; the four-state check ran on the frozen RTL only.
     - serious
     - STATUS is on the free-running clock with a synchronous reset, and the four-state check
       and its self-test run on the patched copy too, with a read of ``0x15`` after reset.
     - four-state simulation of the patched RTL
   * - E5
     - STATUS was called "the one flop outside scan", but the reset synchronizer's two flops and
       every unused spare flop are outside scan too.
     - minor
     - STATUS is listed as the third working flop outside scan, beside the synchronizer's.
     - specification ("Engineering changes") and integration notes
   * - E6
     - Replacing the D cone of ``s1_release`` and ``s1_nak`` with spare gates leaves the old
       cone's gates without a load, and the unloaded-cell check then fails the patched tops.
     - serious
     - The patch gates the existing cones (new = old AND NOT reserved acknowledgment). A cell
       that the patch still orphans is listed by name in the patch report, and the unloaded-cell
       check of the patched tops takes exactly that list.
     - own unloaded-cell check of the patched tops
   * - E7
     - Gating ``merged_data[0]``'s cone where it ends, at the flop or at its last OAI21, adds two
       x1 gates to the collector's register select, the top's worst path: setup at SS missed by
       124 ps (``base``) and by 60 ps (``north``) in the first patched runs.
     - serious
     - STATUS is merged into a reply of ``0x15`` behind the collector's output flops, from their
       address and reply bits; the RTL patch makes the same change, so equivalence holds.
     - ``signoff`` slack of the patched tops; runs/release_1_3.rst
   * - E8
     - In the scratch routing session a net with wiring left and new pins is taken as routed:
       the new pins of eight tapped nets stayed open, and three new nets that only fed moved
       flop pins were not routed at all (signoff parasitics: partial parasitics).
     - serious
     - A net with wiring left gets a branch net of its new pins and its old pin nearest them,
       which the router joins; every new net is a changed net from its creation.
     - the splice step fails a net that gained pins but no wiring; ``signoff`` parasitics and
       routing of the patched tops
   * - E9
     - The tie nets of a used group, held as special wiring, run over the spare pins that the
       patch now uses, and the router kept a short against them through 60 iterations
       (29 minutes).
     - minor
     - The tie nets of every group that gives a cell are routed again inside the group, on M1
       to M3; the route stops after eight iterations, and a violation fails the stage.
     - the patch stage's route reports (0 violations)
   * - E10
     - A branch net's anchor pin, already reached by its parent net's held wiring, or crossed by
       another net's, leaves the router a short it cannot clear.
     - minor
     - The stage tries again with the anchors of the branch nets in the violations avoided, up
       to eight attempts in all; a violation without a branch net stops it.
     - the patch stage's route reports (``base`` needed a second attempt)
   * - E11
     - The router in the scratch session does not hold new wiring to the corner spacing of the
       held special wires: the first patched tops, clean in the router, failed ``signoff``
       routing and DRC with 11 (``base``) and 20 (``north``) corner-to-corner spacings on M2
       to M4 between patch wiring and held nets.
     - serious
     - After each route the router's checker runs on the new and the start database in the
       changed nets' boxes. For a violation new in the patch, the next attempt gives the held
       wires at it to the router as blockages of the same shape, and a branch net at it gives up
       its anchor pin. Blockages alone closed ``north`` but left ``base`` with 3 corner spacings
       at best; blockages over the gaps, a spacing rule of twice and of one and a half times the
       spacing, and routing the held neighbours again did no better (runs/release_1_3.rst). With
       E12 and the anchor rule, ``base`` closed in three attempts and ``north`` in five.
     - ``signoff`` routing and drc of the patched tops
   * - E12
     - The reply merge moved the functional loads of ``merged_data[0]`` to a new net. In
       ``base`` that net drives nine gates in the collector's densest rows, so the patch drew
       new wiring to each of them there, and the corner spacings that stayed were all in those
       rows; one recurred in every attempt where a branch met its anchor pin at a second access
       point beside the old wiring's.
     - serious
     - The merge's AOI21 takes over the flop's output net with its wiring to the loads; the
       flop's output pin and its scan load move to a new net that feeds the merge. A branch net
       at a violation that the checker finds gives up its anchor pin, as at one that the router
       reports. A new marker on one net counts too, unless it is an end-of-line marker: the
       first sign-off of the closed ``base`` found a corner spacing between a branch and its own
       net's held wiring that the stage had passed. The prune step fails a net whose remaining
       wiring no longer joins its remaining pins (self-test ``make patch-prune-selftest``).
     - the patch stage of both revisions (0 new violations); ``signoff`` of the patched tops
   * - C1
     - A mean arrival of 320 ps needs the far partition pin (x 297.7 um) at 177.9 ps. The port's
       ``BUFx2`` drive with 10 fF gives about 62 ps, the root buffer 7 ps and 317 um of
       repeated ``BUFx12f`` at 0.33 to 0.42 ps/um 105 to 133 ps, so with 5% derate the pin lands
       at 185 to 212 ps and the mean at 327 to 355 ps.
     - serious
     - The target is derived from that budget and set at 350 ps at SS. The trunk's layer,
       track and buffer positions are named by the floorplan.
     - own clock report of both tops at SS: 361.6 and 351.9 ps in the release run of ``2d6c0f8``, target missed (C10) (runs/release_1_4.rst)
   * - C2
     - ``clk`` (y 107.4 um) lies inside the flow-state macro row in both revisions. In ``north``
       the macros cover x 47.7 to 128.1 um with no rows beside them, so trunk buffers cannot
       stand at a fixed pitch there, and M6 over the macros is already full.
     - serious
     - The trunk runs on an M4 track in the band between the partitions and the macros, free in
       both revisions, unbuffered under the macros, with its buffers on the first row above the
       band where no macro covers it. ``north``'s global route is read for overflow. Global route
       still sent ``north``'s segment under the macros round the partitions (324 um for 87),
       so the trunk nets' guides are replaced by the plan's after global routing. Drawing the
       trunk ahead of global routing was tried and left unconnected or unroutable nets (listed
       in signoff/pending).
     - global route of ``north`` (runs/clock_trunk.rst); ``signoff`` routing
   * - C3
     - A flat hold floor of +8 ps was never met: release 1.3 has +7.5 and +6.6 ps at partition
       inputs, where sign-off on the views reads +8.8 and +10.9 ps, since the views overstate
       hold at FF by up to 9 ps (``commit``). A floor of "no figure worse" also capped port
       skew at 27.3 ps in ``north``, against the 47.15 ps stated.
     - serious
     - The floors are release 1.3's thinnest figures (sign-off +10.0 / +8.8 ps, flat +10.0 /
       +6.6 ps). The routed top's ECO keeps the specification's FF hold margin for each pin
       group at partition inputs. Port skew is held to 47.15 ps.
     - flat timing at FF of both tops; ``signoff`` clocks
   * - C4
     - The top's ``power_mw`` counts the four partitions at their own runs' power (163 of
       211 mW), and the held testbench adds 2% reserved acknowledgments, which moves the
       partitions' activity by about as much as the clock saves. ``north``'s stated baseline
       (212.5 mW) was below release 1.3's 212.539 mW.
     - minor
     - The top's own groups are compared, without partitions and macros, against release 1.3's
       databases under the held testbench, at full precision.
     - own power by group (runs/power_groups_release_1_3.txt, runs/release_1_4.rst)
   * - C5
     - A drop taken straight off the trunk loads a trunk buffer with 18 fF or more, which gives a
       22 to 28 ps edge at SS, while the partition's views hold only up to 20 ps of clock slew.
     - minor
     - Each drop ends in a ``BUFx12f`` beside the pin, which drives the pin and about 2 um of
       wire. The slew at each partition ``clk`` is measured at SS, and ``make signoff`` fails
       where it is over 20 ps.
     - own clock report (``own-clock-report-*``)
   * - C6
     - The tree step marks the trunk's, taps', drops' and delay buffers do not touch, and
       ``global_connect`` skips such a cell (ODB-0383): in the release run of ``41305fc`` 168
       supply pins of ``north`` were on no net, and ``grid`` and ``ir`` failed.
     - serious
     - The tree step runs ``global_connect`` before it marks the cells.
     - ``signoff`` grid and ir of both tops (release run of ``2d6c0f8``: pass)
   * - C7
     - The router rips up and lays again the neighbours of the cells that an ECO round changes.
       In ``north``'s third round it left ``clock_trunk_1_clk`` open and reported no violation;
       ``routing``, ``lvs`` and ``parasitics`` failed.
     - serious
     - The ECO compares each trunk net's wiring before and after its route, and routes a
       changed one again from nothing on the plan's guides.
     - ``signoff`` routing, lvs and parasitics of both tops (release run of ``2d6c0f8``: pass)
   * - C8
     - At double width the trunk's jogs broke the kit's M4 and M5 width and bend rules (M4.W.3,
       M4.W.5, M5.AUX.3, M5.W.3) in ``north``.
     - minor
     - The trunk's rule is double spacing at the layers' own width.
     - ``signoff`` drc of both tops (release run of ``2d6c0f8``: pass)
   * - C9
     - The ECO's trunk check compares each trunk net's wire length and entry count before and
       after the round's route. In the release run of ``2d6c0f8`` it found all four trunk nets
       changed in every round of both tops and routed them again, and every round ran a full
       detailed route although no round changed a cell. A probe of ``base``'s third round
       (length, count and every wire shape, read by ``openroad -python``) found each trunk net
       after the round equal to the net before it; whether the round's route moved the trunk
       and the reroute restored it, or the route only wrote it again, was not measured.
     - minor
     - Open: end the ECO at the first round that changes no cell, and find which route changes
       the trunk. The extra routes cost run time, not correctness: both tops' trunks were
       connected at sign-off.
     - ECO log of both tops (runs/release_1_4.rst)
   * - C10
     - At the layers' own width (C8) the trunk's wires are slower: the mean arrival at SS rose
       from 338.0 and 342.0 ps (``41305fc``, double width) to 361.6 and 351.9 ps, over the
       350 ps target of C1.
     - serious
     - Open, in signoff/pending (``clock_arrival_ss``). A probe with the long run on M6 (lower
       resistance, same rows, single width) brought the far partition pin 15 ps earlier and the
       mean to 350.3 and 344.1 ps before any new balancing; the next step is that trunk with
       the tree balanced for it, through sign-off.
     - own clock report of both tops (runs/release_1_4.rst); trunk layer probe
       (runs/clock_trunk.rst, "Trunk on M6")
