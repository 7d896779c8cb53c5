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
of the lock's folder, so the lock was compared) with an empty build folder, from 00:40:55 UTC on
2026-12-28. The continuous integration ran at low priority beside it from 01:13 for 18 minutes,
and a stopped start of the next release run shared the machine for two minutes at 02:55. An
earlier release run of ``351684a`` was stopped in ``north``'s ECO stage at 00:30, because its
global route had sent the trunk's segment under the macros round the partitions
(runs/clock_trunk.rst).

The partition's sign-off passed (SIGNOFF PASS, 28 checks) and ``north``'s failed (SIGNOFF FAIL,
23 passed). At the time of this record ``base`` was in its third ECO round, whose route had 83 violations after its first pass (its second round had ended with 6), so its sign-off and the own checks of both tops had not run. The log's excerpt is runs/release_1_4.txt.

Sign-off of ``latency_monitor-north`` failed six checks (23 passed). Three faults caused them:

* ``grid`` and ``ir``: 168 supply pins of 84 clock cells (the trunk, tap, drop and delay
  buffers) were on no supply net. The tree step marks those cells do not touch, and
  ``global_connect`` skips such a cell (ODB-0383), so the flow's later calls never joined them.
  ``ir`` could not count their current and ended in an error.
* ``routing``, ``lvs`` and ``parasitics``: ``clock_trunk_1_clk`` was open after the ECO's third
  round (``clock_trunk_1/Y`` on M1 at 131.204, 89.604 um does not reach ``clock_trunk_2/A``).
  The second round's database extracted with no open net, and the third round's route reported
  no violation. The router had ripped up the trunk net beside the cells that the round changed
  and left it unfinished.
* ``drc`` and two ``routing`` rules: the trunk's double-width rule put jogs on M4 and M5 that the
  kit's width and bend rules forbid (M4.W.3, M4.W.5, M5.AUX.3, M5.W.3, and the router's
  Rect_Only on M5), at x 81.3 and 90.2 um on ``clock_trunk_0_clk`` and at x 131.5 and 190.8 um
  on ``clock_trunk_1_clk``.

The fixes on main after this run (``c98b5d6`` and ``565c32b``): the tree step runs
``global_connect`` before it marks the clock cells; the trunk's rule is double spacing at the
layers' own width; the ECO routes again from nothing, on the plan's guides, a trunk net whose
wiring its route changed. A detailed route of the failed database with the open trunk net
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

Clock of ``north``
------------------

Sign-off's clock figures and the own clock report, on the failed database. The trunk net
``clock_trunk_1_clk`` was open in it, so the arrivals behind it (``u_stage2``, ``u_stage3`` and the
registers of their stretches) were timed on partial parasitics and are approximate.

=============================================  ============  ============
``north``                                       release 1.3   41305fc
=============================================  ============  ============
mean clock arrival at the top's registers, SS   399.5 ps      342.0 ps
the same at TT                                  298.0 ps      262.1 ps
the same at FF                                  244.4 ps      219.8 ps
slew at the partitions' ``clk``, SS             14.7 to 53.4  14.4 to 18.1
                                                ps            ps
port skew (worst port register from the mean)   27.3 ps       19.5 ps
port registers moved by the routed ECO          57            0
setup at SS / hold at FF, sign-off              +24.1 / +10.9 +10.4 / +6.8
                                                ps            ps
=============================================  ============  ============

The hold of +6.8 ps (``u_flow_state.s2_read`` to ``u_event_queue.store[10][38]``) is below the
floor of +8.8 ps; the ECO's own timing with the round's parasitics read +12.9 ps before the
route that opened the trunk net. The setup floor (+10.0 ps) held by 0.4 ps. Every partition pin
arrived 127.0 to 147.1 ps before the mean at SS, against the partitions' 142.1 ps of insertion.
The clock reconvergence credit on the flow's worst setup path before the ECO was 8.4 ps (release
1.3: none on any crossing).

.. image:: latency_monitor_north_trunk_41305fc.png
   :alt: north before its ECO: the trunk in green along the partitions' top edge, with the drops, taps, sub-roots and delay buffers

The picture is ``north`` of this run after routing and before its ECO (``6_final_pre_eco.odb``),
with the trunk's, taps', drops' and sub-roots' wires and their buffers in green
(``flow/latency_monitor/image.py`` with ``TOP_CLOCK=1``).

Power of ``north``'s own logic
------------------------------

``make power-groups REVISION=north`` on the run's sign-off (activity
build/signoff/latency_monitor-north/activity/activity.tcl, workload window of that run), against
release 1.3's patched top under the same held testbench (runs/power_groups_release_1_3.txt):

===================  ============  ============
mW, TT, ``func``     release 1.3   41305fc
===================  ============  ============
clock network        5.163619      4.516450
registers            5.045761      5.048051
combinational        3.647449      4.056576
top own              13.856829     13.621076
leakage (top own)    0.039661      0.039471
===================  ============  ============

The open trunk net had partial parasitics here too, so the clock network figure is a little low.

What failed or was not run
--------------------------

* Release 1.4 is not signed off. Its fixes have not been through a release run.
* ``north`` failed sign-off (grid, ir, routing, lvs, parasitics, drc), as above. Hold at FF
  (+6.8 ps) is below the floor of +8.8 ps on that database.
* Flat timing of ``north`` (``make flat-timing REVISION=north``, run by hand on the run's
  database) stopped on the open trunk net in every session (``FLAT ERROR func/SS/annotation: 1
  loaded nets without parasitics, such as clock_trunk_1/Y``), so there are no flat or crossing
  slacks of this run, and the crossing targets are unmeasured.
* The clock report and the power groups of ``north`` above were run by hand on the run's
  sign-off (``make clock-report`` and ``make power-groups``, ``REVISION=north``), not by the run.
  The clock report passed (``clock report: pass, 0 failures, 0 errors``).
* ``base``'s figures, its sign-off and every own check of the tops are missing from this run.
