Release 1.4 (clock trunk, engineering change 1 in the RTL)
==========================================================

Release 1.4 is commit ``2d6c0f8``, and it is signed off. It implements both top revisions again
from synthesis, with engineering change 1 in the RTL (``06ff3ad``) and one clock trunk that the
partitions and the top's register tree share (specification, "Clocks, scan and clock gates").
The partition is release 1.2's, byte for byte. Two targets of the respin are missed and listed in
signoff/pending: the mean clock arrival at SS (``clock_arrival_ss``) and two of the six crossing
directions (``crossing_slack``). The trunk's development runs are in runs/clock_trunk.rst; the
first release run, of ``41305fc``, failed and is kept below.

Release run of 2d6c0f8
----------------------

``make signoff RECORD=--record THREADS=14`` ran once from a clean checkout of ``2d6c0f8`` (a
sibling of the lock's folder, so the lock was compared) with an empty build folder, from 04:50:35
to 08:57:30 UTC on 2026-12-28 (4 h 07 min), without a stop. The continuous integration ran at low
priority beside it for its last minutes. It ended ``43 passed, 0 failed``: SIGNOFF PASS on the
partition (28 checks), ``base`` (29) and ``north`` (29), and every own check and self-test passed.
The excerpt of its log is runs/release_1_4.txt (scripts/run_excerpt.py), and runs/signoff.csv
holds its recorded figures.

Each top's routed ECO ran its three rounds and changed no cell in any of them: no hold buffer, no
delay buffer at a port register, no split net. Each round still ran a detailed route, and its
trunk check (wire length and entry count before and after the round's route) found all four
trunk nets changed and routed them again on the plan's guides. A probe of ``base``'s third round
(the trunk nets' length, count and every wire shape in the round's source and result databases,
read by ``openroad -python``) found each trunk net after the round equal to the net before it;
whether the round's route moved the trunk and the reroute restored it was not measured. Both
tops' trunks were connected at sign-off (``routing``, ``lvs`` and ``parasitics`` passed).

===========================  ==================  ==================  ==================
sign-off, ps                 partition           ``base``            ``north``
===========================  ==================  ==================  ==================
setup at SS, release 1.3     +15.4               +10.0               +24.1
setup at SS, release 1.4     +15.4               +26.7               +18.9
hold at FF, release 1.3      +12.9               +8.8                +10.9
hold at FF, release 1.4      +12.9               +13.3               +10.0
flat setup / hold, 1.3       --                  +10.0 / +7.5        +24.1 / +6.6
flat setup / hold, 1.4       --                  +26.7 / +12.9       +18.9 / +10.0
===========================  ==================  ==================  ==================

Release 1.3's figures are its patched tops' (runs/release_1_3.rst).

The floors (sign-off setup +10.0 ps and hold +8.8 ps, flat setup +10.0 ps and hold +6.6 ps) hold
at every level. Flat timing is ``own-flat-timing-*`` (func and shift, SS and FF).

Partition
---------

The package gained ``REG_STATUS``, which the partition does not read. The run rebuilt the
partition byte for byte: the synthesized netlist (``6d6279db``), and every file of the hand-off
manifest (GDS ``355fbcf6``, netlist ``f38081bc``, LEF ``cb16afe8``, SPEF ``b7567582``, both SDCs,
the three Liberty views and the pin table) equal release 1.2's (runs/table_stage_handoff.sha1).
Its sign-off passed (28 checks) at +15.4 ps setup and +12.9 ps hold, as in release 1.2. Only its
recorded power moved (40.8302 to 40.7493 mW), because the held testbench's reserved
acknowledgments change the workload's activity.

Clock of both tops
------------------

The own clock report (``own-clock-report-*``, scripts/clock_report.tcl on the final database
with sign-off's parasitics, each arrival midway between the early and the late clock, as sign-off
takes it for the port budgets) against release 1.3's patched tops
(runs/clock_report_release_1_3.txt):

=============================================  ==============  ==============
release 1.3 / release 1.4                      ``base``        ``north``
=============================================  ==============  ==============
mean clock arrival at the top's registers, SS  403.1 / 361.6   399.5 / 351.9
the same at TT                                 304.4 / 277.7   298.0 / 268.7
the same at FF                                 252.9 / 233.0   244.4 / 224.7
partition ``clk`` arrival at SS, 1.4           216.3 to 224.3  205.6 to 209.2
slew at the partitions' ``clk``, SS, most      59.9 / 17.3     53.4 / 16.0
port skew at SS (worst port register)          40.6 / 33.5     27.3 / 14.9
the same at TT and FF, 1.4                     25.0, 23.8      15.0, 16.6
port registers moved by the routed ECO         0 / 0           57 / 0
=============================================  ==============  ==============

All figures are in ps. Met: the partition pins' slew (at most 20 ps), port skew within 47.15 ps
at every corner, and no port register moved. Missed: the mean arrival of at most 350 ps at SS,
by 11.6 ps in ``base`` and 1.9 ps in ``north`` (signoff/pending, ``clock_arrival_ss``). The
release run of ``41305fc``, whose trunk had double width, gave 338.0 and 342.0 ps, but its
double-width jogs broke the kit's width rules; at the layers' own width with double spacing the
trunk's wires are slower. In ``base`` the far partition pin arrives 216.3 ps at SS, against
207.0 ps in ``north``. The trunk's buffers stand differently in the two revisions (the one
beside ``u_stage2`` in ``base``, beside ``u_stage1`` in ``north``, moves east past a macro's
halo); the cause of the 9 ps was not analysed further. Each partition pin arrives 137.4 to 146.3 ps before the mean
at SS, against the partitions' 142.1 ps of insertion.

.. image:: latency_monitor_base_6_final_clock_release_1_4.png
   :alt: base, final: the trunk in green along the partitions' top edge, with the drops, taps, sub-roots and delay buffers

.. image:: latency_monitor_north_6_final_clock_release_1_4.png
   :alt: north, final: the trunk in green, unbuffered under the flow-state macros, with the drops, taps, sub-roots and delay buffers

The pictures are both tops' final databases of the run, with the trunk's, taps', drops' and
sub-roots' wires and their buffers in green (``make latency_monitor-images TOP_STAGE=6_final``,
flow/latency_monitor/image.py with ``TOP_CLOCK=1``).

Crossings
---------

``own-flat-timing-*`` (crossing report of scripts/flat_timing.tcl): worst slack of each direction,
setup in ``func`` at SS and hold in ``func`` at FF, with the clock reconvergence credit on that
path, against release 1.3's patched tops (runs/crossings_release_1_3.txt). Partition to
partition is ``room`` to ``commit``.

=======================  =======  ================  ================  ================  ================
crossing                 check    ``base`` 1.3      ``base`` 1.4      ``north`` 1.3     ``north`` 1.4
=======================  =======  ================  ================  ================  ================
top to partition         setup    48.3 (CRPR 0)     39.7 (12.7)       74.6 (0)          38.0 (8.5)
partition to top         setup    452.5 (0)         503.8 (8.5)       461.7 (0)         482.7 (8.5)
partition to partition   setup    144.7 (0)         167.1 (8.5)       100.4 (0)         155.8 (8.5)
top to partition         hold     7.5 (0)           36.2 (11.9)       7.2 (0)           31.1 (11.2)
partition to top         hold     22.6 (0)          17.9 (16.3)       19.1 (0)          21.4 (11.2)
partition to partition   hold     72.3 (0)          99.8 (7.1)        78.3 (0)          94.2 (6.9)
=======================  =======  ================  ================  ================  ================

Slacks and credits in ps. Ten of the twelve are higher. Top to partition setup is lower in both
revisions, on the reset path from ``u_reset_stage.rst_n_stage[0]`` to a far partition's valid
array: in ``base`` the launching register is clocked at 378.7 ps on the late clock (the
registers' mean is 361.6 ps) and the capturing one at 333.4 ps on the early clock, through about
650 ps of reset fan-out logic. Partition to top hold is lower in
``base`` (``u_stage3`` to ``u_collector.candidate_newest[80]``): the tree is balanced at SS, and
at FF the far partition's pin arrives 17.6 ps after ``u_stage0``'s (at SS 7.7 ps before it).
That fits wire delay, which feeds the far drop, falling less from SS to FF than cell delay, which
delays the near drops; it was not analysed further. Both stand in signoff/pending
(``crossing_slack``). Every crossing path now carries a reconvergence credit, because the
partitions and the top share the trunk.

Power of the top's own logic
----------------------------

``own-power-groups-base`` and ``-north`` (scripts/power_groups.tcl; activity
build/signoff/latency_monitor-REV/activity/activity.tcl, the workload window of that sign-off,
4241.014 ns), against release 1.3's patched tops under the same held testbench
(runs/power_groups_release_1_3.txt):

===================  =====================  =====================
mW, TT, ``func``     ``base``, 1.3 / 1.4    ``north``, 1.3 / 1.4
===================  =====================  =====================
clock network        3.594995 / 3.322921    5.163619 / 4.526517
registers            4.938345 / 4.942771    5.045761 / 5.051835
combinational        3.872981 / 3.653323    3.647449 / 3.582548
top own              12.406321 / 11.919015  13.856829 / 13.160899
leakage (top own)    0.035960 / 0.033464    0.039661 / 0.037904
===================  =====================  =====================

Both targets are met in both revisions: the top's own power is lower (by 3.9% and 5.0%), and so
is its clock network (by 7.6% and 12.3%).

Held as released
----------------

From the same run: outlines and die areas unchanged (47,242.9 and 43,382.6 um2), the north strip
11.34 um, channels 10.04 um, pin tables and order as release 1.2's (``own-pin-order``,
``own-compare-revisions``); spare cells 448 and 464 (1.86% and 1.93% of cell area), at most
21.9 and 21.7 um from a register to its group; 20 scan chains of at most 601 flops in each top,
shifted on the routed netlists; no cell without a load (23,202 and 23,665 cells checked); SLVT
6.8% and 7.0% of the tops' cells; static IR drop 0.386% (partition), 1.93% (``base``) and 1.88%
(``north``); the tops' views within 12.0 ps of the netlist at every port and corner
(``own-views-ports``); the partition views' error against flat timing at most 10.9 ps of hold
(``commit``, SS) and 8.8 ps of setup (``rst_n``, SS), within the specification's margins
(``own-view-error``).

What is open
------------

* ``clock_arrival_ss`` and ``crossing_slack`` in signoff/pending, above.
* The ECO runs its three rounds, each with a full detailed route and a trunk reroute, even when
  a round changes no cell, as in both tops of this run.
* ``trunk_preroute`` and ``partition_view_error`` stay in signoff/pending.

Release run of 41305fc (failed)
-------------------------------

``make signoff RECORD=--record THREADS=14`` ran from a clean checkout of ``41305fc`` (a sibling
of the lock's folder, so the lock was compared) with an empty build folder, from 00:40:55 to 04:05:15 UTC on
2026-12-28 (3 h 24 min). It ended ``37 passed, 6 failed``; the failed steps were
``top-final-base``, ``signoff-top-base``, ``signoff-top-north``, ``own-flat-timing-base``,
``own-flat-timing-north`` and ``own-views-timing`` (which found the open trunk net as an
unannotated driver in the views' timing). The continuous integration ran at low priority beside it from 01:13 for 18 minutes,
and a stopped start of the next release run shared the machine for two minutes at 02:55. An
earlier release run of ``351684a`` was stopped in ``north``'s ECO stage at 00:30, because its
global route had sent the trunk's segment under the macros round the partitions
(runs/clock_trunk.rst).

The partition's sign-off passed (SIGNOFF PASS, 28 checks), and both tops' failed (SIGNOFF FAIL,
23 passed each, on the same six checks). ``base``'s ECO stopped in its third round with DRT-0206
(checkConnectivity) on ``clock_trunk_1_clk``, so its sign-off read the second round's database,
in which that net was already open. The log's excerpt is runs/release_1_4_41305fc.txt.

Sign-off of both tops failed six checks (23 passed each). Three faults caused them:

* ``grid`` and ``ir``: 168 supply pins of 84 clock cells in each top (the trunk, tap, drop and
  delay buffers) were on no supply net. The tree step marks those cells do not touch, and
  ``global_connect`` skips such a cell (ODB-0383), so the flow's later calls never joined them.
  ``ir`` could not count their current and ended in an error.
* ``routing``, ``lvs`` and ``parasitics``: ``clock_trunk_1_clk`` was open in both tops. In
  ``north`` it opened in the ECO's third round (``clock_trunk_1/Y`` on M1 at 131.204, 89.604 um
  does not reach ``clock_trunk_2/A``): the second round's database extracted with no open net,
  and the third round's route reported no violation. In ``base`` it opened in the second round,
  whose route ended with 6 violations, and the third round's route stopped on it (DRT-0206). The
  router had ripped up the trunk net beside the cells that the round changed and left it
  unfinished.
* ``drc`` and two ``routing`` rules: the trunk's double-width rule put jogs on M4 to M7 that the
  kit's width and bend rules forbid (M4.W.3, M4.W.5, M5.AUX.3, M5.W.3, M7.W.3, and the router's
  Rect_Only on M5 and Min_Area on M4 and M6), in ``north`` at x 81.3 and 90.2 um on
  ``clock_trunk_0_clk`` and at x 131.5 and 190.8 um on ``clock_trunk_1_clk``, in ``base`` at x
  129.6 to 149.2 and 296.3 um.

The fixes on main after this run (``c98b5d6``, ``565c32b`` and ``abf64e8``): the tree step runs
``global_connect`` before it marks the clock cells; the trunk's rule is double spacing at the
layers' own width; the ECO routes again from nothing, on the plan's guides, a trunk net whose
wiring its route changed, and one on which the route stops (DRT-0206, in ``abf64e8``, after the
release run of ``565c32b`` had started). A detailed route of the failed database with the open trunk net
routed again on the plan's guides was started as a check of the last step and stopped after three
iterations (59, 36 and 38 violations over the whole design, whose fill cells were left in), so
that step is unchecked. None of the three fixes has been through a release run; the release run
of ``565c32b`` was started with them.

Partition (41305fc)
~~~~~~~~~~~~~~~~~~~

The package gained ``REG_STATUS``, which the partition does not read. The run rebuilt the
partition byte for byte: the synthesized netlist (``6d6279db``), final DEF (``16b4a2cd``), GDS
(``355fbcf6``), netlist (``f38081bc``) and SPEF (``b7567582``) equal release 1.2's, the last four
as in its hand-off manifest (runs/table_stage_handoff.sha1). Its sign-off passed (28 checks), at
+15.4 ps setup and +12.9 ps hold, as in release 1.2.

Clock of both tops (41305fc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clock figures and the own clock report (``own-clock-report-*`` in the run; for
``north`` also by hand before the lanes, with the same figures), on the failed databases. The
trunk net ``clock_trunk_1_clk`` was open in both, so the arrivals behind it (``u_stage2``,
``u_stage3`` and the registers of their stretches) were timed on partial parasitics and are
approximate.

=============================================  ==============  ==============
release 1.3 / 41305fc                           ``base``        ``north``
=============================================  ==============  ==============
mean clock arrival at the top's registers, SS   403.1 / 338.0   399.5 / 342.0
the same at TT                                  304.4 / 258.9   298.0 / 262.1
the same at FF                                  252.9 / 216.7   244.4 / 219.8
slew at the partitions' ``clk``, SS, most       59.9 / 16.7     53.4 / 18.1
port skew (worst port register from the mean)   40.6 / 44.3     27.3 / 19.5
port registers moved by the routed ECO          0 / 0           57 / 0
setup at SS, sign-off                           +10.0 / +6.6    +24.1 / +10.4
hold at FF, sign-off                            +8.8 / +2.4     +10.9 / +6.8
=============================================  ==============  ==============

All figures are in ps. The mean arrival target (at most 350 ps at SS) and the partition pins'
slew bound (20 ps) were met in both tops, and no port register was moved by the ECO. The slack
floors were not: ``base``'s setup (+6.6 ps, ``u_flow_state.s3_psn[2]`` to
``u_event_queue.head_base[18]``) and hold (+2.4 ps, ``u_flow_state.s3_tag[7]`` to ``s3_tag[6]``),
and ``north``'s hold (+6.8 ps, ``u_flow_state.s2_read`` to ``u_event_queue.store[10][38]``),
on databases whose trunk net was open and, in ``base``, whose last ECO round did not finish.
``north``'s ECO read +12.9 ps of hold with its round's parasitics before the route that opened
the net. Every partition pin arrived 125.7 to 147.1 ps before the mean at SS, against the
partitions' 142.1 ps of insertion. The clock reconvergence credit on ``north``'s worst setup
path before the ECO, into ``u_stage1``, was 8.4 ps (release 1.3: none on any crossing).

.. image:: latency_monitor_north_trunk_41305fc.png
   :alt: north before its ECO: the trunk in green along the partitions' top edge, with the drops, taps, sub-roots and delay buffers

The picture is ``north`` of this run after routing and before its ECO (``6_final_pre_eco.odb``),
with the trunk's, taps', drops' and sub-roots' wires and their buffers in green
(``flow/latency_monitor/image.py`` with ``TOP_CLOCK=1``).

Power of the top's own logic (41305fc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``own-power-groups-base`` and ``-north`` of the run (activity
build/signoff/latency_monitor-REV/activity/activity.tcl, the workload window of that sign-off),
against release 1.3's patched tops under the same held testbench
(runs/power_groups_release_1_3.txt):

===================  =====================  =====================
mW, TT, ``func``     ``base``, 1.3 / 1.4    ``north``, 1.3 / 1.4
===================  =====================  =====================
clock network        3.594995 / 3.265422    5.163619 / 4.516450
registers            4.938345 / 4.940236    5.045761 / 5.048051
combinational        3.872981 / 3.658918    3.647449 / 4.056576
top own              12.406321 / 11.864575  13.856829 / 13.621076
leakage (top own)    0.035960 / 0.033001    0.039661 / 0.039471
===================  =====================  =====================

The open trunk net had partial parasitics here too, so the clock network figures are a little
low.

What failed or was not run (41305fc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.4 is not signed off. Its fixes have not been through a release run.
* Both tops failed sign-off (grid, ir, routing, lvs, parasitics, drc), as above, and the slack
  floors were missed on those databases.
* Flat timing of both tops stopped on the open trunk net in every session (``FLAT ERROR
  func/SS/annotation: 1 loaded nets without parasitics, such as clock_trunk_1/Y``), so there are
  no flat or crossing slacks of this run, and the crossing targets are unmeasured.
* Every other own check and self-test passed: scan shift of both tops and the partition, the
  four-state check, the floorplan and top checks, the revision comparison and pin order, the
  views' LEF, Liberty and port checks, the views' error, the worst paths, the unloaded-cell
  check, the clock reports, the power groups and the mutant proofs.
