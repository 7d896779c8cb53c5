latency_monitor clock tree and routing at 943 ps
================================================

Both revisions were taken from synthesis to GDS with ``make latency_monitor-final`` (4 threads
each, side by side), against the views of the routed partition.

Clock tree
----------

The first run to reach the tree stopped in the hook that hangs the macros and partitions on the
built tree::

    Error: cts.tcl, 90 post_cts: no clock arrival at u_flow_state.g_macro\[0\].u_sram.u_regfile/rclk in corner slow

The arrivals are read from the timer's paths, which exist only after a timing update, so the
hook now updates timing before it reads one. The next run built the tree but hung every
partition from one net near the root, and the stock tree (BUFx24 in RVT) put the registers' mean
arrival at 405 ps at SS:

==================  ============  ============
pin                 target (ps)   SS (ps)
==================  ============  ============
u_stage0/clk        263.0         251.4
u_stage3/clk        263.0         277.5
g_macro[0] rclk     405.1         497.4
==================  ============  ============

With the partition's tree settings (BUFx12f in SLVT, clusters of 30 within 40 um, gates swapped
to ICGx4 in SLVT) the registers' mean fell to 294 ps. The partitions were then due at 152 ps,
but u_stage3's pin lies about 300 um from the clock port and the hook's best net reached it at
246 ps. A trial from the port itself, through a chain of BUFx12f every 60 um, arrived at 260 ps.

So the far partitions set the clock: each partition pin now has its own chain from the clock
port, and delay stages go in between the port and the top's tree until the registers' mean is
the latest partition pin plus the partition's insertion delay (142.5 ps at SS). The macros hang
on chains from the register tree, restarted from an earlier net while late, and every chain
that is early gets a stage beside its pins. In a trial on the placed ``base`` database (partition views of route-3) that took six delay
stages and put every pin within 7 ps of its target at SS:

==================  ============  ============  ============
pin                 target (ps)   SS (ps)       FF (ps)
==================  ============  ============  ============
u_stage0/clk        264.7         262.7         158.5
u_stage1/clk        264.7         264.2         163.8
u_stage2/clk        264.7         266.4         170.4
u_stage3/clk        264.7         263.4         174.8
g_macro[0] rclk     407.2         403.6         252.9
g_macro[3] rclk     407.2         404.5         252.1
==================  ============  ============  ============

The fast-corner target is 166.6 ps (262.4 - 95.8). The cost is a mean insertion delay of
407 ps at the top, as with the stock tree, and crossings between the levels whose clock paths
share only the port.

Global routing of north
-----------------------

``base`` routed globally with no overflow (11.6% of the M2 to M7 resources used). ``north``, on
the same flow, did not converge: after 25 extra iterations the congestion report still listed
4,041 cells over capacity::

    violation type: Horizontal congestion
        comment: capacity:26 usage:27 overflow:1
        bbox = (181.2600, 124.8300) - (181.8300, 125.4000) on Layer -

==============================================  ======
overflowed cells (congestion-25.rpt)            count
==============================================  ======
strip, horizontal                               885
over the partitions, horizontal (capacity 0)    2,145
over the partitions, vertical (capacity 0)      752
south band and elsewhere                        259
==============================================  ======

The strip cells over capacity all lie between x = 120 and 200 um, beside and between the
flow-state macros, over the strip's whole height; the rest are routes pushed over the partitions,
where no top layer below M7 is free. The macros stand 33.6 um tall in a 40.7 um strip, so every
horizontal route past them on M2 and M4 has 7 um of height, against 18 um in ``base``, and the
placer had packed the logic around them at the density of 0.55. ``north`` is now placed at 0.40.

At a density of 0.40 the logic filled the strip from end to end, but global routing again went
into extra iterations and had not converged after 13 of them. The event bus enters at the
centre of the north edge (x = 133 to 207 um), right above the macros (x = 134 to 215 um), so the
event input flops and every route past the macros share the 3.5 um above them. In ``north`` the
macros now stand west of the event pins, with 5 um to spare (x = 47.7 to 128.0 um); ``base``
keeps them under the pins.

Runs on the signed-off partition
--------------------------------

Both revisions were then built again from synthesis on the views of route-5 (insertion delay
143.6 ps at SS, 96.5 ps at FF). The clocked pins after the tree, at SS (ps):

==================  ============  ============  ============  ============
pin                 base target   base          north target  north
==================  ============  ============  ============  ============
u_stage0/clk        264.7         262.9         260.6         263.9
u_stage1/clk        264.7         264.3         260.6         265.4
u_stage2/clk        264.7         266.6         260.6         254.4
u_stage3/clk        264.7         263.7         260.6         264.8
g_macro[0] rclk     408.3         409.2         404.2         404.1
g_macro[1] rclk     408.3         401.4         404.2         401.0
g_macro[2] rclk     408.3         403.3         404.2         400.2
g_macro[3] rclk     408.3         400.7         404.2         400.8
==================  ============  ============  ============  ============

``base`` took six delay stages at the root and ``north`` five. Global routing of ``base`` ended
with no overflow (11.6% of the resources) and setup at -34.5 ps in the flow's estimate
(u_collector.merged_data[13]); ``north`` needed 27 extra iterations to reach no overflow (17.7%),
and its setup estimate after repair was -147.1 ps on u_flow_state.s2_early_word[14], the
flow-state read data, which now travels from the macros west of the event pins. In detailed
routing ``base`` had 8,666 violations after the first pass, mostly end-of-line keep-out, recheck
and shorts on M2, then 890, 420, 6 and none; ``north`` went from 8,274 to none in as many passes.

``base`` was written to GDS (``make latency_monitor-final``, 122 minutes from synthesis on 4
threads). The flow's own final report, with both corners in one session and ``scan_en`` free,
reads setup WNS -22.9 ps (TNS -27.6 ps), hold WNS -8.4 ps and 57 pins over their slew limit, by
up to 0.268 ns; sign-off's reading was not yet available when this record was written. The
floorplan, pin and VT check passed on the final database::

    PASS aspect_ratio: die 340.416 x 138.780 um, 2.453:1, allowed 2.250 to 2.750
    PASS channels: channels ['10.041', '10.041', '10.041'] um, allowed 10 to 12
    PASS slvt_share: 1552 of 24179 standard cells SLVT (6.4%), at most 32%
    PASS pin_sides: 238 of 238 pins on their edge (clk and rst_n west, event_* north, sample_* east, scan_* south)
    PASS partition_utilization: (synthesized cells 1795.8 + 4 macros 1123.6) / core 5821.9 um2 = 50.1%, target 50% +/- 2 (13866 synthesized cells)

The first ``signoff`` structure check of ``base`` failed on 34 unread inputs, the reserved bits
59:32 of ``event_data`` and the syndrome bits that carry no ACK or NAK type. They are now listed
under ``[[allow]]`` with that reason, which the interface's event format gives.

A trial variant of ``north`` with the macros turned to face east (MY) and a density of 0.50
failed global routing after 30 extra iterations with 12 overflowed cells (GRT-0116), so
``north`` keeps R0 and 0.40.

``north`` reached GDS as well; its final report reads setup -129.8 ps (TNS -2,125 ps), hold
-55.0 ps and 51 slew misses. The revision comparison passed on the final databases::

    edge    base  north
    west       2      2
    south     41     41
    east      66     66
    north    129    129
    compare_revisions: PASS

Flat timing of ``base`` (``make flat-timing``, the flow's one-corner SPEF for the top and
sign-off's for each partition copy):

==========================  =========  =========  =========  =========
item (ps)                   func SS    func FF    shift SS   shift FF
==========================  =========  =========  =========  =========
setup WNS                   -22.9      +145.8     +446.5     +476.8
hold WNS                    +34.8      -11.7      +45.2      -11.7
room to commit, setup       +73.7      +385.2     +3,136.1   +3,442.2
room to commit, hold        +121.3     +63.4      +173.3     +85.9
boundary hold, inputs       +34.8      -6.0       +82.5      +4.3
boundary hold, outputs      +41.8      +27.4      +91.8      +49.9
==========================  =========  =========  =========  =========

The setup and hold misses are the top's own (the flow-state pipeline and five scan-in pins in
u_flow_state), the same that sign-off reports; the -6.0 ps is a path into a partition input at
FF that the top's run, with the partition as a Liberty view, does not see.

The scan shift simulation through the top passed on the final ``base`` after its bench
generator was fixed (it had numbered the top's chains twice and crashed Icarus)::

    SCAN PASS: 20 chains, 24066 bits checked, longest chain 877

North at the base density
-------------------------

The routed ``north`` above read setup -129.8 ps in its final report, on the flow-state read data
and the loop behind it, where ``base`` read -22.9 ps. Two trials were run to global route on
views of the placed partition (``make latency_monitor-route REVISION=north`` in copies of the
tree, three threads each), both at the base density of 0.55:

======================================  ==========================  ===============  ==============
trial                                   global route                setup after the  setup after
                                                                    tree (ps)        GRT repair (ps)
======================================  ==========================  ===============  ==============
macros west of the event pins (R0)      3 cells over on M6          -4.0             \-
macros two and two either side, facing  29 cells over (M2, M4, M6)  +12.3            \-
the event pins (MY west, R0 east)
first trial, M6 reserved at 10%         no overflow (15 extra       -4.0             -19.4
                                        iterations, 13.3% used)
======================================  ==========================  ===============  ==============

Both failed global routing at the stock adjustment with GRT-0116. The congestion reports put
every overflowed cell over the macros nearest the event pins, on M6::

    violation type: Horizontal congestion
        srcs: ... net:u_flow_state.g_macro\[0\].u_sram.write_data\[9\] net:u_flow_state.g_macro\[2\].u_sram.read_data\[30\]
        comment: capacity:6 usage:7 overflow:1
        bbox = (97.4700, 101.4600) - (98.0400, 102.0300) on Layer -

The macros block M1 to M4, so M6 is the only horizontal layer over them, and the write bus and
the read data of the western macros cross the eastern ones there. With M6 reserved at 10% rather
than 25% the first trial routed with no overflow, and its repair after global route left setup at
-19.4 ps (u_sample_fifo.write_pointer[1]) and hold at +19.4 ps. The split trial with the same
setting read -2,079.6 ps at global route (u_stage3/commit, behind detours past the congested
macro) and was stopped. ``north`` now keeps the macros west of the event pins and is placed at
0.55, with M6 at 10% in global routing (design review D12).

Long nets in the top's tree
---------------------------

The next ``base`` run, with the repair margins of the flow raised (setup and hold 20 ps, slew
20%), reached global route with setup at +11.0 ps after repair, but hold repair stopped short::

    final |       0 |      22 |            0 |    +0.3% | -45.741 | -53.462 | u_flow_state.s3_distance[10]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path is one scan link between neighbouring registers, s3_distance[9] to s3_distance[10],
whose clocks came 132 ps apart at FF. The capture clock passes clkbuf_3_0_0_clk_regs, one
BUFx12f that the tree builder gave 19 leaf buffers spread over 72 x 30 um (93 fF), and the leaf
buffer on that net took 130.9 ps. The leaf inputs read, at FF:

==========================  ======================  ======================  ======================
leaf input                  placement, as built     global route, as built  placement, buffered
==========================  ======================  ======================  ======================
clkbuf_leaf_5 A, slew       125.5 ps                338.5 ps                32.3 ps
clkbuf_leaf_108 A, slew     180.2 ps                406.5 ps                30.3 ps
==========================  ======================  ======================  ======================

406 ps is the largest of the 57 slew misses of the first sign-off reading of ``base``, which were
most likely these leaf inputs (their pins were not listed in what was kept of that run). The
hook after the tree now runs ``repair_clock_nets -max_wire_length 40`` before it hangs the
partitions and macros; on the built tree of this run that put 39 buffers into 27 nets (last
column). Both revisions were started again from the tree.

With the trunk buffered, ``base`` reached global route with setup at +7.8 ps and hold at -1.0 ps
after repair. ``north`` read setup -15.9 ps but hold -256.7 ps, on scan links into entry_valid
registers whose leaf net (clknet_leaf_108_clk_regs, 22 registers) is split between the strip
and the channel west of u_stage1. At FF the far clock pins read 882.7 ps of slew and 293 ps of
wire delay. The net's guides lie on M2 (168 um) and M3 (184 um). A separate global route of the
same tree with ``set_routing_layers -clock M4-M7`` gave the same guides: the router holds the
trunk nets to the clock layers (M1 to M3 only at their pins) and takes leaf nets on the signal
layers. ``north`` was started again from synthesis with clusters of at most 15 registers within
20 um (30 within 40 um in ``base``), so that its leaf nets stay short.

ECO and sign-off of base
------------------------

``base`` was rebuilt with the buffered trunk (route-3) and reached GDS with no router violation.
The flow's final report read setup +19.7 ps, hold -3.2 ps on three endpoints and one slew miss.
A partial sign-off run of that database (``--only`` timing, structure, gatesim and levels, in a
folder of its own) failed only two checks::

    fail slew/func/SS: 1 pins over; worst _30755_/Y 0.3256 ns (at most 0.32)
    fail hold/func/FF: -0.005013 ns (at least 0), sample_ready to u_sample_fifo.write_pointer[2]$_SDFF_PN0_/D; 3 of 7742 endpoints miss, by 0.01449 ns in all

The ECO stage (``make latency_monitor-eco``) runs sign-off's extraction on the routed database,
repairs from those parasitics and routes the touched nets again. Its first pass read the SDC
before the parasitics, so the port budgets' mean arrival came out 6 ps off and it saw hold at
+0.9 ps on those pins. It now reads them in sign-off's order. repair_timing then left the same
hold misses (RSZ-0064) without inserting a buffer, although their setup had 36 to 60 ps of room,
so the ECO puts a BUFx2 in front of each hold miss whose setup keeps 45 ps. In its own timing that
took hold from -11.5 to -1.6 ps (15 buffers) with setup at +17.9 ps; slew repair resized one cell
and added one buffer. Detailed routing of the 34 touched nets ended with no violation.

The first ECO run stopped at filler placement (DPL-0050, no fillers for LVTN): the stage named
only the RVT fillers. It now takes the flow's own list of every flavour in use.

``make signoff-top-base RECORD=--record`` on the ECO'd database::

    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ============  ===========
figure                      before ECO    after ECO
==========================  ============  ===========
setup, func SS (ps)         +19.7 (flow)  +20.6
hold, func FF (ps)          -5.0          +5.0
slew misses                 1             0
IR drop                     \-            2.45% (17.2 mV)
power (mW)                  \-            211.2, of which macros 198.9
==========================  ============  ===========

Flat timing of the signed-off ``base`` (``make flat-timing``, sign-off's SPEF for the top and for
each partition copy):

==========================  =========  =========  =========  =========
item (ps)                   func SS    func FF    shift SS   shift FF
==========================  =========  =========  =========  =========
setup WNS                   +17.7      +126.1     +435.6     +473.0
hold WNS                    +41.5      +9.0       +41.7      +6.3
room to commit, setup       +64.1      +397.3     +3,136.6   +3,454.3
room to commit, hold        +120.1     +65.4      +172.1     +89.2
boundary hold, inputs       +80.0      +9.0       +108.3     +11.1
boundary hold, outputs      +46.5      +27.7      +64.8      +46.9
==========================  =========  =========  =========  =========

The scan shift simulation passed through all 20 chains with the scan_en window asserted::

    SCAN PASS: 20 chains, 24066 bits checked, longest chain 877

and the top target check passed on the final database (340.4 x 138.8 um, 2.45:1, channels
10.04 um, 6.9% SLVT at the top and 15.0% in the partition, partition utilization 50.1%).

ECO and sign-off of north
-------------------------

``north`` route-3 (clusters of 15 within 20 um) reached GDS with no router violation. Its
final report read setup -36.5 ps on room to commit (u_stage0 to u_stage3, across the die) and
hold -168.0 ps at entry_valid[75], whose leaf net had detoured in global routing. The ECO's
first round copied the leaf buffer beside that register::

    eco: u_flow_state.entry_valid[75]$_SDFFE_PN0P_/CLK read 617.9 ps of clock slew on clknet_leaf_0_clk_regs, now on eco_clock_leaf_0

Its first sign-off reading failed placement and lvs on four overlaps: the ECO had locked every
cell that existed before it, resized ones too, so legalization could not move them. The ECO now
locks only cells that kept their master and place. The ECO run before that one stopped at its
end on a script error; the stage was run again each time from the routed database.

After that round ``make signoff-top-north RECORD=--record`` reads::

    fail slew/func/SS: 10 pins over; worst hold7221/A 0.6374 ns (at most 0.32), wire7264/Y 0.6358 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst load_slew7267/Y 35.21 fF (at most 23.04), wire7264/Y 32.91 fF (at most 23.04)
    fail setup/func/SS: -0.007595 ns (at least 0), u_stage0/room to u_stage3/commit; 1 of 7742 endpoints miss, by 0.007595 ns in all
    fail drop/VDD: 2.675 % (at most 2.5), 18.7 mV at u_flow_state.g_macro[2].u_sram.u_regfile (99.876, 107.808)

The slew and capacitance misses sit on buffers that the round's own repair added, whose wires
the round could only guess before routing. The ECO stage therefore runs a second round in
``north``, on the routed result of the first with fresh parasitics. The drop is at the western
macros, where ``base`` has no macro, and its cause (the modelled bumps or the grid there) has
not been looked into.

Flat timing of ``north`` after the first round passes hold, the boundary and shift, but reads
func setup -72.5 ps at SS (TNS -591.6 ps) on u_probe_issue.probe_config_data[11] into
u_stage0's p0_time[11], through a 532 ps stage from the top's driver to the partition's first
buffer, and room to commit -6.2 ps. The top's sign-off run, which times the partition by its
Liberty view, does not report that path.

The second round (``make latency_monitor-eco-round REVISION=north``, the step that the ECO stage
now repeats in ``north``) repaired 7 slew misses with 9 buffers and brought setup to +5.5 ps in
its own timing. Sign-off of the result (``make signoff-top-north RECORD=--record``)::

    fail slew/func/SS: 10 pins over; worst hold7177/A 0.7065 ns (at most 0.32), wire7269/Y 0.7062 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst wire7273/Y 32.41 fF (at most 23.04), wire7275/Y 30.86 fF (at most 23.04)
    fail setup/func/SS: -0.00068 ns (at least 0), u_stage0/room to u_stage3/commit; 2 of 7742 endpoints miss, by 0.000815 ns in all
    fail drop/VDD: 2.675 % (at most 2.5), 18.7 mV at u_flow_state.g_macro[2].u_sram.u_regfile (99.876, 107.808)
    SIGNOFF OPEN latency_monitor-north (not signed off): 26 passed; open: ir, slack, electrical

The slew and capacitance misses moved to the second round's own repeaters (wire7269 to
wire7277), each driving 25 to 32 fF: the repair places them along the estimated route, and
legalization in the crowded strip sets them apart, so a further round would chase the same
misses. A fix needs room for them in the strip, or a repair that sizes the repeaters for the
routed load. Flat timing after the second round reads func setup -73.4 ps at SS (TNS
-424.5 ps) on the same path into u_stage0, and room to commit +0.7 ps; hold and the boundary
pass.

On the final ``north`` the scan shift simulation passed through all 20 chains
(``SCAN PASS: 20 chains, 24066 bits checked, longest chain 877``), the top target check passed
(340.4 x 128.0 um, 2.66:1, 7.2% SLVT) and the revision comparison passed on the final databases.

Partition input slew, macro feed and the ECO's cell list
--------------------------------------------------------

Reading north's slew and capacitance misses in sta on sign-off's own database and parasitics
showed that the five worst were HB1xp67 repeaters. The ECO session read the libraries without
the flow's list of barred cells, so its repair took that weak cell as a repeater. The same
session showed a larger hole. The partitions' timing views give their inputs a fixed setup and
hold and no slew limit, so neither the top's repair nor sign-off checked the slew there. With
``set_max_transition -data_path 320`` on the clock, 52 partition inputs of ``north`` read over
the limit::

    u_stage0/cfg_age_limit[3]             320.0 1192.8 -872.8 (VIOLATED)
    u_stage0/probe_timestamp[11]          320.0 1082.2 -762.2 (VIOLATED)
    u_stage0/probe_tag[28]                320.0  962.1 -642.1 (VIOLATED)

The second of these is the -73.4 ps path of flat timing. An INVx6 drove 111 fF over the die into
four partitions, and the view's scalar setup ignored the 1.08 ns edge. Both tops' SDCs now set
that limit on every data pin of the clock (design review D13).

North's drop sat at the flow-state macros (18.7 mV against 12 to 13 mV at the partitions). One
M5 strap of each net crossed each 8.36 um macro at the core pitch of 5.4 um and carried its
whole current through six M5-to-M6 vias. On a copy of north's final database we removed the grid
and built it again with M5 straps in the macro grid, then ran OpenROAD's ``analyze_power_grid``
with the feed points and instance powers of sign-off's run::

    grid as built              worst 18.7 mV
    macro M5 at 2.7 um         worst 13.2 mV
    macro M5 at 1.62 um        worst 12.9 mV

The finer pitch gains little more, so the macro grid takes 2.7 um (design review D14).

Both tops were built again from synthesis with these changes (commit ``1633748``) at four
threads each. At global route ``base`` read +17.6 ps and ``north`` -6.1 ps (TNS -37.6 ps, on
``sample_ready`` into the output FIFO), with no overflow in either. ``north`` then routed with no
violation, and its final report read +12.6 ps, TNS 0.

Two faults of the build stopped this run. The base route was killed by the kernel at 13.9 GB
(the machine has 48 GB) while the clean-checkout run below also routed both tops. And the final
stage of ``north`` failed because ORFS started ``do-gds`` before ``do-finish`` had written the
DEF: ``make signoff`` runs the two tops under ``make -j2``, and ORFS's ``do-`` steps declare no
order among themselves. The flow now calls ORFS with ``-j1``.

The ECO stage (two rounds, with the flow's barred cells) then ran on that ``north``, and
``make signoff-top-north RECORD=--record`` read it::

    OPEN  electrical   7 of 13 items passed, 67 s
        fail slew/func/SS: 74 pins over; worst u_stage0/probe_timestamp[13] 0.4417 ns (at most 0.32)
    SIGNOFF FAIL latency_monitor-north (not signed off): 26 passed; failed: ir, slack; open: electrical

The slack and drop checks failed only on their stale pending rows. Setup read +7.7 ps (SS),
hold +13.1 ps (FF), and the drop 13.2 mV (1.89%), the figure of the regridded probe above. The
capacitance misses of the earlier rounds were gone. The 74 slew misses are the new limit at
work. The probe and configuration buses run along the partition row from one driver near the
middle to all four partitions, 260 um end to end, and the far pins read up to 0.44 ns. The
flow's repair, with placement parasitics and a 20% margin, left them. The ECO's repair has no
routed parasitics (EST-0027, wire load models) and counted 16 of these nets in its second round
without changing any.

The ECO now handles them itself. Where a partition pin reads over 90% of the limit, the loads
on its side of the driver beyond 40 um get a BUFx4f placed halfway out to the farthest of them.
On that database it split 70 nets with 109 buffers. Both revisions now take two rounds, so that
the second reads the split nets on their routed wires.

Clean checkout, ``make signoff`` at commit feb6553
--------------------------------------------------

``make signoff RECORD=--record`` ran in a fresh clone whose build folder started empty. It was
started at commit ``c2e5c49`` (8 threads), stopped in the tops' first ECO round once the bus
split was written, and resumed at ``feb6553`` with ``THREADS=14`` (sign-off jobs only; the flow's
stages keep 8 threads for the partition and 4 for each top, and were not run again). Its
``north`` before the ECO was byte for byte the working checkout's. It ended
``15 passed, 1 failed``::

    SIGNOFF PASS table_stage: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL latency_monitor-base (not signed off): 26 passed; failed: clocks, electrical
        fail slew/func/SS: 1 pins over; worst eco_split_457485/A 0.3823 ns (at most 0.32)
        fail slew/func/TT: 60.591 ps (at most 60), u_flow_state.w1_word[41]$_DFF_P_/CLK; 6 of 3508 pins over
    SIGNOFF PASS latency_monitor-north: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock is not applicable there because the clone has no locked limits beside it; the working
checkout's runs compare it. The project's own checks all passed: the scan shift through every
chain of the partition (2,329 bits) and of both tops (24,066 bits each), the four-state run,
the floorplan and top target checks, the revision comparison, every self-test, and flat timing.

=====================  ==========  ==========  ==========
flat timing            base        north       level
=====================  ==========  ==========  ==========
func setup, SS         +10.4 ps    +4.4 ps     flat
func hold, FF          +10.7 ps    +11.4 ps    flat
room to commit, SS     +187.4 ps   +180.8 ps   setup
boundary input hold    +11.1 ps    +11.4 ps    FF
=====================  ==========  ==========  ==========

``north`` thus signed off at ``feb6553``: setup +8.2 ps (SS), hold +12.1 ps (FF), drop 1.89%
(13.2 mV), 212.8 mW, clock skew 121 ps. The -73.4 ps flat path of route-3 is gone with the
slew limit. ``base`` missed on two items. One leaf net (``clknet_leaf_67_clk_regs``, 30 flops
about 30 um west of its buffer) read 60.6 ps at TT against the 60 ps clock slew limit (65.6 ps
at SS). And one buffer that the second round's split had placed read 0.38 ns at its input,
which no later round measured. The ECO (commit ``c29ec8f``) therefore gives the far half of a
leaf's sinks to a copy of its buffer where a sink reads over 58 ps at SS, applies the split to
every data pin, and runs three rounds. On ``base``'s signed-off database a trial of that code
split the leaf and three nets (four buffers) in 38 s.

ECO in three rounds and sign-off of both tops
---------------------------------------------

The ECO stage of commit ``c29ec8f`` ran in the working checkout with
``make -j2 top-final-base top-final-north``, on route-4 databases equal to the clean run's. The
``north`` database was byte for byte the same, and ``base`` was copied from the clean run's
build with its stage stamps. The rounds read:

========  =============================================  ====================================
round     ``base``                                       ``north``
========  =============================================  ====================================
1         leaf 67 split (15 of 30 sinks); 77 nets split  70 nets split with 108 buffers
          with 99 buffers; 274 nets routed again         191 nets routed again
2         5 nets split with 5 buffers; 30 nets routed    10 nets split with 11 buffers; 30 nets
          again                                          routed again
3         nothing to change                              nothing to change
========  =============================================  ====================================

``make signoff-top-base RECORD=--record`` and ``make signoff-top-north RECORD=--record`` were run
side by side at 7 jobs each, with the lock compared::

    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-north: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  =================  =================
figure (signoff)        ``base``           ``north``
======================  =================  =================
setup, func SS          +5.6 ps            +8.4 ps
setup, func TT          +102.4 ps          +87.4 ps
setup, func FF          +140.5 ps          +129.6 ps
hold, func SS           +27.0 ps           +39.4 ps
hold, func TT           +22.4 ps           +26.7 ps
hold, func FF           +8.1 ps            +12.2 ps
setup, shift SS         +2,664.0 ps        +2,662.7 ps
recovery, SS            +435.2 ps          +437.8 ps
clock slew (TT)         51.5 ps            37.5 ps
clock skew              117 ps             121 ps
IR drop                 1.94% (13.6 mV)    1.89% (13.2 mV)
power                   211.3 mW           212.8 mW
of which macros         198.9 mW           198.9 mW
standard-cell area      3,263 um2          3,260 um2
======================  =================  =================

The project's own checks on these databases, by their make targets: scan shift through all
20 chains of each (24,066 bits), the top target check of each, and the revision comparison
passed. ``make flat-timing`` passed every item. Setup at SS read +5.6 ps in ``base`` and +2.3 ps
in ``north``, and hold at FF +8.5 ps and +11.2 ps. Room to commit read +187.8 ps and +181.6 ps,
and boundary input hold +11.5 ps and +11.2 ps. The partition's sign-off and own checks are those
of the clean run, since nothing of the partition changed. No single ``make signoff`` has run at
``c29ec8f``.

Clean-checkout make signoff at 44f583e
--------------------------------------

``make signoff RECORD=--record THREADS=14`` ran on a fresh clone of commit ``44f583e`` with an
empty build folder, beside the lock, from 20:06 to 23:04 (2 h 58 min). It ended::

    SIGNOFF PASS table_stage: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-north: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    16 passed, 0 failed

All 13 of the project's own steps passed, the self-tests among them (runs/make_signoff_clean.txt).
The final DEF and netlist of every level are byte for byte those of the working checkout on which
the tops signed off earlier. The GDS files differ only in their time stamps, and ``base``'s
databases in their byte layout. The stage stamps of both ECOs carry the same hashes, and every
sign-off figure came out the same. The rounds of the ECO read as in the table of the last
section. That table had given the counts of rerouted nets of round 1 the wrong way round, which
the per-revision ``eco.log`` of this run put right (``base`` 274, ``north`` 191).

Sign-off slack of this run (ps; TNS is 0 in every mode and corner, since no endpoint fails):

==========  =========  =========  =========  =========  =========  =========
level       setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
==========  =========  =========  =========  =========  =========  =========
partition   +13.9      +44.0      +59.6      +41.4      +24.6      +13.2
``base``    +5.6       +102.4     +140.5     +27.0      +22.4      +8.1
``north``   +8.4       +87.4      +129.6     +39.4      +26.7      +12.2
==========  =========  =========  =========  =========  =========  =========

Each figure is the worse of the register and output-port items. The partition's setup at SS is
its ``room`` output, and its register-to-register setup reads +14.1, +101.4 and +143.9 ps. In
``shift``, setup reads +2,770.6 ps in the partition and +2,664.0 and +2,662.7 ps in the tops, and
hold equals that of ``func`` at each corner. The reset recovery
arc (``rst_n`` to the synchronizer) reads +435.2 and +437.8 ps. It is also the shift-mode setup
WNS of flat timing, which counts recovery with setup. The table of the last section had shown it
as the tops' shift setup, and now shows both.

Flat timing (``make flat-timing`` within the run):

=====================  ==========  ==========  ==========
item                   ``base``    ``north``   corner
=====================  ==========  ==========  ==========
func setup             +5.6 ps     +2.3 ps     SS
func hold              +8.5 ps     +11.2 ps    FF
room to commit, setup  +187.8 ps   +181.6 ps   SS
boundary input hold    +11.5 ps    +11.2 ps    FF
=====================  ==========  ==========  ==========

Wall time of each stage, from the time stamps of the run's results and stamps. The tops ran side
by side at four threads each, the rest at 14:

==============================  =========================  =============
stage                           partition                  each top
==============================  =========================  =============
synthesis                       0:41                       0:50 (views and both tops 2:15)
floorplan                       0:44                       1:05
placement                       1:39                       3:55
clock tree                      0:49                       2:45
global and detailed route       8:43                       35:30 to 36:20
fill, reports and GDS           0:54                       2:10 to 2:30
ECO, three rounds               \-                         71:30 to 74:00
``signoff``                     5:47                       9:02 (``base``), 8:31 (``north``)
own checks, all levels          18:39                      \-
==============================  =========================  =============

Each ECO round takes 23 to 26 minutes, and most of it is the flow's report and GDS steps and
sign-off's extraction. The third round changed nothing in either revision, as before. Detailed
routing peaked at 14.1 GB (``base``) and 13.2 GB (``north``), by the flow's log.

``signoff``'s mutants check passed at every level, with survivors that no test catches:

* Partition, mutant 18 (``stage_bucket_check``, ``releases`` of the ahead check reduced to
  ``same_tag``). The ahead check is used only behind an insert with room that commits, so its
  bucket is occupied. For an insert probe the changed mask and eviction flag reach only results
  that the collector reads for releases. And the stage enables change only on a configuration
  write, which takes a pipeline slot of its own, so a release cannot see another enable than the
  insert just ahead of it.
* Partition, mutant 94 (``array_write`` with ``p2_room`` held at 1). An insert without room then
  writes its row with ``p2_valid_before``, which equals the row's contents by the same bypass that
  gives releases their masks.
* Top, mutant 18 (the clock gate of the insert-overflow counter held open). The extra edges add 0
  to the count.

This is reasoning, not a proof: ``signoff``'s own proof of each did not end within its time. A
probe outside the repository (it reads inside the design, which the bench may not) watched the
bench's runs for the two partition cases. It found no insert without room whose row differed
from ``p2_valid_before`` (about 40,000 cases in four stages), and no release behind a taken
ahead path with its stage disabled. Every draw passes its bar: 29 of 30 caught in the
partition's general draw and 19 of 20 in its control draw, 29 of 30 and 20 of 20 in the top's
(the bars are 26 and 14).
