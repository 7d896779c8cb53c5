Release 1.4 (clock trunk, engineering change 1 in the RTL)
==========================================================

Release 1.4 implements both top revisions again from synthesis, with engineering change 1 in the
RTL (``06ff3ad``) and one clock trunk that the partitions and the top's register tree share
(specification, "Clocks, scan and clock gates"). The partition is release 1.2's. It is not
signed off yet: its first complete release run failed on faults of the new clock scripts, which
are fixed on main but not yet run through a release run. Release 1.3 (``0ae0366``) stays the
signed-off release. The trunk's development runs are in runs/clock_trunk.rst.

Release run of 41305fc
----------------------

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
in which that net was already open. The log's excerpt is runs/release_1_4.txt.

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

Partition
---------

The package gained ``REG_STATUS``, which the partition does not read. The run rebuilt the
partition byte for byte: the synthesized netlist (``6d6279db``), final DEF (``16b4a2cd``), GDS
(``355fbcf6``), netlist (``f38081bc``) and SPEF (``b7567582``) equal release 1.2's, the last four
as in its hand-off manifest (runs/table_stage_handoff.sha1). Its sign-off passed (28 checks), at
+15.4 ps setup and +12.9 ps hold, as in release 1.2.

Clock of both tops
------------------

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

Power of the top's own logic
----------------------------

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

What failed or was not run
--------------------------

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
