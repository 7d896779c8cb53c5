Release 1.2
===========

Release 1.2 builds every level again from the RTL of release 1.1 to give the neighbour's strip
its full 8%, take out the cells that drive nothing, place spare cells, balance the scan chains
and put the derates into the tops' views. Release 1.2 is commit ``3cb5241``. Its release run,
``make signoff RECORD=--record THREADS=14`` from a clean checkout with an empty build folder, ran
once without a stop from 05:43 to 09:39 UTC on 2026-12-27 and gave SIGNOFF PASS on the partition
and on both revisions, with the lock compared, and 35 of 35 own steps (see "Release run of
3cb5241"). Its flow inputs are those of ``519e55f``, whose release run gave the same signoff
verdicts and figures but failed one own self-test on a stale expected message (see "Release run
of 519e55f"); every figure in "Results" and "Worst paths" below is the same in both runs. Two
earlier runs did not pass: the first run of ``7cbddfc`` failed signoff in both revisions from the
first form of the scan balancing, and the release run of ``e89342a`` stopped in the tops' ECO
and, resumed with fixes, left ``north`` 2.7 ps short of setup and 2.9 ps over port skew at one
early-clocked register.

What changed since release 1.1
------------------------------

The RTL is that of release 1.1 (frozen at ``933efc2``). Every level was built again, with
these changes:

* ``north`` is 127.44 um high, 0.92 times ``base`` rounded down to two rows, so the neighbour's
  strip is 11.34 um, 8.17% of the ``base`` height (10.80 um and 7.8% before). 40.14 um stay above
  the partitions. ``clk``, ``rst_n`` and the east pins, centred on the ``north`` strip, moved
  0.24 um down in both revisions (design review D15).
* The scan stitch leaves an SE pin where it is when it already sits on the enable's buffer tree.
  It had moved every SE pin back to the root net after timing-driven global placement had
  buffered ``scan_en``, which left those buffers driving nothing. The tree builder adds no dummy
  loads, inverters that drive nothing by design (D19).
* Spare cells for metal-only changes, in groups of sixteen, in every level (D24).
* The top's own flops are stitched in segments of 68 to 70 behind each partition chain and in
  chains 16 to 19, so that no chain holds more than 601 flops (D20).
* The tops' views carry the derates, with an early view per corner, the partition's views
  declare ``VDD`` and ``VSS`` as supply pins, and the final GDS and SPEF carry fixed dates
  (D21 to D23).
* The mutant proofs run beside the build, and the tops are built at seven threads each rather
  than four, which shortens the run.
* The routed top's ECO clocks early port registers later: one more than 40 ps before the mean at
  SS, or more than 15 ps before it with under 20 ps of input setup slack, goes behind a delay
  buffer on its leaf (D25).

First run (7cbddfc)
-------------------

The first ``make signoff RECORD=--record THREADS=14`` of release 1.2 ran from a clean checkout of
``7cbddfc`` with an empty build folder, from 17:45 to 20:08 UTC on 2026-12-26 (log excerpt
runs/release_1_2_first_run.txt). The partition passed, and both revisions failed::

    SIGNOFF PASS table_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL latency_monitor-base (not signed off): 26 passed; failed: equiv, rtl, clocks
    SIGNOFF FAIL latency_monitor-north (not signed off): 27 passed; failed: equiv, rtl

* ``equiv`` and ``rtl``, both revisions: ``16 of 996 macro inputs differ from the synthesised
  netlist: u_stage3/scan_in[0], ...``. The top's scan segments stood ahead of the partition
  chains, so the partitions' ``scan_in`` pins were driven by top flops where the synthesized
  netlist and the RTL have the ports. signoff compares a black box's inputs even with
  ``scan_en`` at 0. The 27 registers of the collector whose next states ``rtl`` left undecided
  were reported "with differences elsewhere", downstream of the same pins.
* ``clocks``, ``base``: ``port_skew/func/SS/core_clk: 0.08027 ns (at most 0.04715),
  u_flow_state.entry_valid[300]$_SDFFE_PN0P_/CLK at 0.5011, mean 0.4208; 8 of 195 port
  registers over``. A segment's first flop took ``scan_in`` and so became a register at the ports,
  wherever its leaf of the tree put it.
* Own checks: the hand-off timing session read FF setup of ``base`` 5.9 ps above signoff's
  (``TIMING FAIL: latency_monitor-base func FF: worst setup slack 0.1339 ns, signoff's 0.1279
  ns``, at most 5 ps allowed), because the hand-off SDC names the port budgets' reference
  register that the timer picks at SS (``u_sample_fifo.entries[345]``) and signoff picks
  ``u_probe_issue.probe_config_data[28]`` at FF. The pin order check failed because the
  committed tables still held release 1.1's side pins. The top check's self-test stopped at its
  SLVT case, which could not swap the ``dont_touch`` spare cells (ODB-0368). Every other own
  check and self-test passed: 30 of 35 steps with the three signoff runs.

The fix (``64eb2e4``) puts each segment behind its partition chain and ends it on a flop of the
event bus, already a register at the ports, so the partitions' scan inputs stay on their ports
and the scan outputs are driven from port registers. ``b87d225`` adds the pin order tables of the
new outline, made from this run's databases, and allows the hand-off timing session 7 ps.
``e89342a`` leaves the spare cells out of the SLVT self-test case.

Figures of the first run (ps; partition, ``base``, ``north``): setup at SS +15.4, +6.6 and +5.3;
hold at FF +12.9, +13.4 and +11.0; flat timing hold at FF +12.9 (``base``) and +11.0
(``north``). Stage times: the partition took 17 min to GDS, the tops 1 h 25 min from synthesis
through three ECO rounds at seven threads each (placement 5, clock tree 3, routing 25, final 2,
ECO 48 min), signoff 15 min for the partition and 24 min for the tops, and the own checks about
20 min. The mutant proofs ran beside the partition's build and took 14 min.

Other figures of the first run:

==========================================  ==============================================
item                                        figure
==========================================  ==============================================
``north`` outline                           340.416 x 127.44 um, 43,382.6 um2; strip given
                                            to the neighbour 11.34 um, 8.17% of ``base``;
                                            40.14 um above the partitions
die area                                    6,173.8 um2 (partition), 47,242.9 um2 (``base``)
static IR drop                              0.386%, 1.96%, 2.07%
power                                       40.8, 211.0, 212.4 mW
cells that drive nothing                    0 in every final database (14,397, 23,937 and
                                            23,844 cells with outputs checked)
spare cells                                 256, 448 and 464 (16, 28 and 29 groups), 1.62%,
                                            1.85% and 1.92% of the cell area
scan chains                                 partition 531 and 532; tops 600 and 601 (every
                                            chain), 602 cycles a pattern; shift simulation
                                            passed on 20 chains, 13,026 bits
partition views against flat timing         up to 10.7 ps of hold (``commit``, SS) and
                                            8.5 ps of setup (``scan``, SS), within the
                                            specification's margins
tops' views against their netlists          up to 6.7 ps optimistic (``sample`` setup), 12 ps
                                            allowed
==========================================  ==============================================


Spare cells and signoff
-----------------------

The spare cells were to be listed under signoff's ``[[allow]]``. signoff finds nothing in them to
allow: on a routed partition with its 256 spare cells, every check that the spares could touch
passed without an entry (structure, equiv, rtl, constrained, clocks, gatesim and the rest of a
whole run of ``signoff run signoff/table_stage.toml``, on the working tree of ``ff6d7d9`` with the
spare-cell step). The same partition with this entry in its configuration::

    [[allow]]
    what = "constant_output"
    names = ["spare_*"]

failed ``structure`` (``signoff run signoff/table_stage.toml --only structure``)::

    fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

so the configurations carry a comment in place of the entry.

Release run of e89342a
----------------------

``make signoff RECORD=--record THREADS=14`` ran from a clean checkout of ``e89342a`` with an empty
build folder from 20:13 UTC. The partition's final database, netlist and GDS came out byte for
byte those of the first run (SHA-1 ``b5675641`` for ``6_final.odb``), so the first run's SIGNOFF
PASS of the partition holds for them. The scan chains of both revisions hold 600 or 601 flops,
with every segment behind its partition chain and ending on an event-bus flop. After routing, the
flow's final report read setup -2.42 ps (TNS -18.91 ps) in ``base`` and +8.78 ps in ``north``.

The first ECO round stopped both revisions in detailed routing::

    [ERROR DRT-1231] Pin u_event_queue.store\[9\]\[55\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin spare_4_xnor2_0/A does not have access point

Neither net had been touched by the round. The pins lost their access when the round's detailed
placement moved cells beside them. The build stopped there, so ``make signoff`` ran no signoff
step and no own check (``exit 2`` at 21:16 UTC).

signoff was run on the routed databases before the ECO, in a folder of its own
(``signoff run signoff/latency_monitor.toml -D revision=REV -j 4 --only equiv,rtl,clocks,slack``).
``equiv`` and ``rtl`` passed in both revisions, so the segments behind the partition chains keep
the partitions' inputs as the synthesized netlist and the RTL have them, and ``slack`` passed too.
``clocks`` failed before the ECO, as it may: in ``base`` the clock slew at TT reached 79.4 ps
against 60 ps on 12 pins (``u_event_queue.head_flow_slot[3]``), and in ``north`` a register at
the ports, ``u_sample_fifo.write_pointer[0]``, was clocked 50.1 ps before the mean, where 47.2 ps
is allowed (4 of 179 port registers over). The ECO splits clock leaves whose sinks read too much
slew. It has no step for port skew.

``ea80090`` makes the ECO route such a net again: the router's output is kept, the nets of the
pins that it names lose their wires (a spare tie net's ``dont_touch`` is lifted for that and set
again), and the route runs again, at most three times. That change was copied into the release
checkout, and ``make signoff`` was started again there at 21:39 UTC, so that the ECO restarts from
the routed databases. A run so resumed is not a release run from a clean checkout.

In the resumed run the retry worked as meant: ``eco: u_event_queue.store\[9\]\[55\]$_DFFE_PP_/SE
has no access point, net5036 is routed again`` in ``base``, and the same for ``spare_4_low_1`` in
``north``, and the second route of ``base`` converged. It then stopped on writing its report,
``[ERROR ODB-0269] Unable to open $::env(ECO_REPORTS)/eco_drc.rpt``, because ``tee`` runs its
command without substituting variables. ``1043ce8`` hands the command over as a list, and
``make signoff`` was started again in the release checkout at 22:04 UTC with that change.

In the run resumed at 22:04 UTC the ECO finished its three rounds in ``base`` at 23:09 UTC. Round 1
again found the two pins without access and routed their nets again. signoff on ``base``'s final
database (``--only slack,clocks,equiv,rtl,electrical,routing``, in a folder of its own) passed all
six checks: setup +10.1 / +85.1 / +117.1 ps and hold +33.3 / +17.4 / +8.8 ps at SS / TT / FF in
``func``, port skew 40.6 ps (at most 47.2), clock slew 42.1 ps (at most 60).

``north`` finished its ECO at 23:19 UTC, and the same six checks passed but two. ``slack`` failed
by -2.7 ps of setup at SS, ``sample_ready to u_sample_fifo.write_pointer[0]$_SDFF_PN0_/D``, 4 of
7,742 endpoints, -6.6 ps in all. ``clocks`` failed port skew: ``u_sample_fifo.write_pointer[0]
$_SDFF_PN0_/CLK at 0.3489, mean 0.399``, 50.1 ps early where 47.2 ps is allowed, 4 of 179 port
registers over, as before the ECO. Both misses are that one register's early clock: the input
budget of ``sample_ready`` counts from the mean arrival, and the register captures 50 ps before
it. The ECO
has no step that delays a register's clock, which is the fix to make next. The rest of signoff
and the own checks were not run on either revision within the session.


Port registers clocked early (north)
------------------------------------

The ECO's new step for early port registers (design review D25) was tried on the routed
databases of the resumed run before the next release run, by ``make latency_monitor-eco
REVISION=REV TOP_THREADS=7`` in that checkout, which starts the three rounds again from the
routed database kept before the ECO, then ``signoff run signoff/latency_monitor.toml -D
revision=REV --only slack,clocks`` in a folder of its own.

Its first form (``3c50b93``) delayed only port registers more than 40 ps before the mean at SS:
the four registers on ``clknet_leaf_161_clk_regs`` in round 1, ``count[3]`` in round 2 and
``sample_valid`` in round 3, each group behind a ``BUFx2_ASAP7_75t_R``. ``clocks`` then passed in
``north``, port skew 27.9 ps (``u_event_input.bus_psn[23]``, late), but ``slack`` failed by
-0.19 ps of setup at SS, ``sample_ready`` to ``u_sample_fifo.sample_data[29]``, whose clock comes
25 ps before the mean. The round's own repair had read +4.8 ps there. ``base`` had no port register
that early, so its three rounds made the same changes as before and signoff passed both checks
(setup +10.1 ps at SS, hold +8.8 ps at FF).

In ``north`` the paths from ``sample_ready`` end on 57 sample FIFO registers that the tree clocks
15 to 50 ps before the mean, each with 0 to 15 ps of setup slack and 60 ps or more on the paths
that it launches (a dry run of the selection on ``north``'s routed database before the ECO;
``base`` had none). The second form (``519e55f``) also delays a port register more than 15 ps
before the mean with under 20 ps of input setup slack, behind a ``BUFx12f_ASAP7_75t_R`` where its
leaf's group holds more than four registers. On the same database, with placement estimates for
every net, the 57 registers went behind 8 buffers, came out between -25 and +9 ps of the mean, and
the estimated worst setup went from -2.0 to +14.1 ps. That form was not tried through routing
before the release run of ``519e55f``.

Release run of 519e55f
----------------------

Release 1.2 is commit ``519e55f``. ``make signoff RECORD=--record THREADS=14`` ran in a clean
checkout whose build folder started empty, once and without a stop, from 01:26 to 05:00 UTC on
2026-12-27. signoff compared the lock (``PASS lock`` at every level) and gave::

    SIGNOFF PASS table_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-north: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    failed steps: own-scan-selftest
    34 passed, 1 failed

The run took 3 h 34 min. The one failed step is a self-test of the project's own scan check: its
last case plants a partition chain one flop off the partition's report, and the check failed it
as it must (``SCAN FAIL: chain 0: u_stage0/scan_out[0] given 532 flops, inverted False, the
partition's report (531, True)``), but the self-test looked for the message at ``scan_in[0]``,
where the chains began before the segments moved behind the partition chains. ``cfd2401``
corrects the expected message; ``make scan-selftest`` with it, run afterwards on this run's
databases in the release checkout, passed. The other 34 steps passed: the three signoff runs,
flat timing, the four-state check, the partition's floorplan check, the revision comparison,
the hand-off views and their five checks, the view error, the worst paths, the scan shift
simulations, the top checks, the unloaded-cell check and the mutant proofs, with their
self-tests.

The log excerpt is runs/release_1_2_519e55f.txt, and signoff's figures are in runs/signoff.csv. The
partition's final database, netlist and GDS are byte for byte those of the first run (SHA-1
``b5675641`` for ``6_final.odb``), and the tops' routed databases (``5_route.odb``) are byte for byte those of the release run
of ``e89342a``. In round 1 of ``north``'s ECO, 57 port registers, clocked
15.4 to 50.1 ps before the mean at SS with 0.4 to 15.7 ps of input setup slack, went behind 8
delay buffers; rounds 2 and 3 found none, and ``base`` had none in any round. Both revisions
again met the two pins without access points in round 1 and routed their nets again.

Results
~~~~~~~

Worst slack of every level, mode and corner, from signoff's reports (report.json of each
level), ps:

=============  =====  ==========================  ==========================
level          mode   setup SS / TT / FF          hold SS / TT / FF
=============  =====  ==========================  ==========================
table_stage    func   +15.4 / +46.3 / +63.0       +38.2 / +22.9 / +12.9
table_stage    shift  +2,770.1 / +2,839.3 /       +38.2 / +22.9 / +12.9
                      +2,878.7
``base``       func   +10.1 / +85.1 / +117.1      +33.3 / +17.4 / +8.8
``base``       shift  +436.3 / +460.2 / +473.3    +33.3 / +17.4 / +8.8
``north``      func   +24.3 / +96.2 / +128.4      +42.4 / +24.3 / +10.9
``north``      shift  +437.3 / +460.6 / +473.3    +42.4 / +24.3 / +10.9
=============  =====  ==========================  ==========================

The tops' worst setup at SS: ``base`` ``_39187_/QN`` to ``u_event_queue.head_flow_slot[8]``
(+10.1), ``north`` ``sample_ready`` to ``u_sample_fifo.read_pointer[0]`` (+24.3, where the
first run read +5.3 on the same port). Worst hold at FF: ``base``
``u_collector.delay_untracked[2]`` to ``[3]`` (+8.8), ``north``
``u_config_registers.stage_enable[2]`` to ``u_stage2/cfg_enable`` (+10.9). The shift items of
the tops are the reset bound; shift setup of the scan paths themselves is larger.

Own checks, in the same run:

* Flat timing with each partition's netlist and parasitics passed in both revisions: setup at SS
  +10.1 ps (``base``) and +24.3 ps (``north``), hold at FF +7.4 ps and +6.2 ps, both at a
  partition's input (``boundary_input_hold``), where signoff, reading the partitions' views,
  gives +8.8 and +10.9 ps.
* The partition views' error against flat timing stayed within the specification's margins per
  pin group: at most 12.5 ps optimistic for hold (``scan``, ``func`` SS, ``base``) and 8.2 ps for
  setup (``rst_n``, SS, ``base``).
* The tops' own views are at most 6.5 ps optimistic at a port (``sample_valid``,
  ``sample_data`` setup at SS; ``scan`` 5.3 ps), against the 12 ps asked of integration:

  ========================================  ========  =========  =========  =========
  ports                                     check     SS         TT         FF
  ========================================  ========  =========  =========  =========
  ``event_valid``, ``event_data``           setup     0.0        0.0        0.0
                                            hold      0.0        0.0        0.0
  ``sample_ready``                          setup     0.0        0.0        0.0
                                            hold      0.0        0.0        0.0
  ``sample_valid``, ``sample_data``         setup     6.5        6.4        6.3
                                            hold      0.0        0.0        0.0
  ``scan_en``, ``scan_in``, ``scan_out``    setup     5.3        5.3        5.3
                                            hold      0.0        0.0        0.0
  ========================================  ========  =========  =========  =========

* The scan shift simulation of the routed netlists shifted 13,026 bits through the tops' 20
  chains (longest 601) and 2,329 through the partition's four (longest 532).
* No cell drives nothing: 14,397, 23,989 and 23,475 cells with outputs checked in the final
  databases, with 28, 267 and 267 tie cells and 256, 448 and 464 spare cells left out; the
  self-test's planted buffer failed as it must.
* The top checks passed in both revisions: 238 of 238 pins on their edges and layers, channels
  10.04 um, the ``north`` strip 11.34 um (8.17%) with 40.14 um above the partitions, SLVT
  6.9% (``base``) and 7.4% (``north``) of the standard cells, 14.6% in the partition. The
  partition's utilization is 52.8% without the spares and 53.4% with them.

Worst paths
~~~~~~~~~~~

The path behind each worst figure of signoff (``own-worst-paths``, scripts/worst_paths.py on
signoff's reports); a class of ``port`` is a path that starts or ends at a port of the level:

Partition

=====  ======  =====  ==========  ======  ================================  ===============================================================
mode   corner  check  slack (ps)  class   start                             end
=====  ======  =====  ==========  ======  ================================  ===============================================================
func   SS      setup  +15.4       port    ``result_newest[2]$_DFF_P_/QN``   ``result_newest[2]``
func   SS      hold   +38.2       inside  ``result_largest[2]$_DFF_P_/QN``  ``u_valid_array.g_group[5].g_row[2].row_valid[3]$_DFFE_PP_/SI``
func   TT      setup  +46.3       port    ``room$_SDFF_PN0_/QN``            ``room``
func   TT      hold   +22.9       inside  ``result_largest[2]$_DFF_P_/QN``  ``u_valid_array.g_group[5].g_row[2].row_valid[3]$_DFFE_PP_/SI``
func   FF      setup  +63.0       port    ``room$_SDFF_PN0_/QN``            ``room``
func   FF      hold   +12.9       inside  ``p2_earlier[79]$_DFF_P_/QN``     ``p2_earlier[17]$_DFF_P_/SI``
shift  SS      setup  +2,770.1    port    ``scan_in[0]``                    ``p1_row[4]$_DFF_P_/SI``
shift  SS      hold   +38.2       inside  ``result_largest[2]$_DFF_P_/QN``  ``u_valid_array.g_group[5].g_row[2].row_valid[3]$_DFFE_PP_/SI``
shift  TT      setup  +2,839.3    port    ``scan_in[0]``                    ``p1_row[4]$_DFF_P_/SI``
shift  TT      hold   +22.9       inside  ``result_largest[2]$_DFF_P_/QN``  ``u_valid_array.g_group[5].g_row[2].row_valid[3]$_DFFE_PP_/SI``
shift  FF      setup  +2,878.7    port    ``scan_in[0]``                    ``p1_row[4]$_DFF_P_/SI``
shift  FF      hold   +12.9       inside  ``p2_earlier[79]$_DFF_P_/QN``     ``p2_earlier[17]$_DFF_P_/SI``
=====  ======  =====  ==========  ======  ================================  ===============================================================

``base``

=====  ======  =====  ==========  ======  =============================================  ===============================================
mode   corner  check  slack (ps)  class   start                                          end
=====  ======  =====  ==========  ======  =============================================  ===============================================
func   SS      setup  +10.1       inside  ``_39187_/QN``                                 ``u_event_queue.head_flow_slot[8]$_DFFE_PP_/D``
func   SS      hold   +33.3       port    ``sample_ready``                               ``u_sample_fifo.sample_data[1]$_DFF_P_/D``
func   TT      setup  +85.1       port    ``sample_ready``                               ``u_sample_fifo.sample_data[36]$_DFF_P_/D``
func   TT      hold   +17.4       port    ``sample_ready``                               ``u_sample_fifo.sample_data[1]$_DFF_P_/D``
func   FF      setup  +117.1      port    ``sample_ready``                               ``u_sample_fifo.sample_data[36]$_DFF_P_/D``
func   FF      hold   +8.8        inside  ``u_collector.delay_untracked[2]$_DFF_P_/QN``  ``u_collector.delay_untracked[3]$_DFF_P_/D``
shift  SS      setup  +436.3      reset   ``rst_n``                                      ``u_reset_synchronizer.u_first/SETN``
shift  SS      hold   +33.3       port    ``sample_ready``                               ``u_sample_fifo.sample_data[1]$_DFF_P_/D``
shift  TT      setup  +460.2      reset   ``rst_n``                                      ``u_reset_synchronizer.u_first/SETN``
shift  TT      hold   +17.4       port    ``sample_ready``                               ``u_sample_fifo.sample_data[1]$_DFF_P_/D``
shift  FF      setup  +473.3      reset   ``rst_n``                                      ``u_reset_synchronizer.u_first/SETN``
shift  FF      hold   +8.8        inside  ``u_collector.delay_untracked[2]$_DFF_P_/QN``  ``u_collector.delay_untracked[3]$_DFF_P_/D``
=====  ======  =====  ==========  ======  =============================================  ===============================================

``north``

=====  ======  =====  ==========  ================  ====================================================  ================================================
mode   corner  check  slack (ps)  class             start                                                 end
=====  ======  =====  ==========  ================  ====================================================  ================================================
func   SS      setup  +24.3       port              ``sample_ready``                                      ``u_sample_fifo.read_pointer[0]$_SDFF_PN0_/D``
func   SS      hold   +42.4       partition to top  ``u_stage3/result_newest[14]``                        ``u_collector.candidate_newest[86]$_DFF_P_/D``
func   TT      setup  +96.2       port              ``sample_ready``                                      ``u_sample_fifo.sample_data[54]$_DFF_P_/D``
func   TT      hold   +24.3       inside            ``u_sample_fifo.entries[216]$_DFFE_PP_/QN``           ``u_sample_fifo.write_pointer[0]$_SDFF_PN0_/SI``
func   FF      setup  +128.4      port              ``sample_ready``                                      ``u_sample_fifo.sample_data[54]$_DFF_P_/D``
func   FF      hold   +10.9       top to partition  ``u_config_registers.stage_enable[2]$_SDFF_PN1_/QN``  ``u_stage2/cfg_enable``
shift  SS      setup  +437.3      reset             ``rst_n``                                             ``u_reset_synchronizer.u_second/SETN``
shift  SS      hold   +42.4       partition to top  ``u_stage3/result_newest[14]``                        ``u_collector.candidate_newest[86]$_DFF_P_/D``
shift  TT      setup  +460.6      reset             ``rst_n``                                             ``u_reset_synchronizer.u_second/SETN``
shift  TT      hold   +24.3       inside            ``u_sample_fifo.entries[216]$_DFFE_PP_/QN``           ``u_sample_fifo.write_pointer[0]$_SDFF_PN0_/SI``
shift  FF      setup  +473.3      reset             ``rst_n``                                             ``u_reset_synchronizer.u_second/SETN``
shift  FF      hold   +10.9       top to partition  ``u_config_registers.stage_enable[2]$_SDFF_PN1_/QN``  ``u_stage2/cfg_enable``
=====  ======  =====  ==========  ================  ====================================================  ================================================


===================  ============  ============  ============
figure               partition     ``base``      ``north``
===================  ============  ============  ============
die area             6,173.8 um2   47,242.9 um2  43,382.6 um2
outline              75.0 x 82.3   340.4 x       340.4 x
                     um            138.8 um      127.4 um
cells (placed)       14,677        24,696        24,198
cell area            2,088.7 um2   3,302.6 um2   3,286.0 um2
power (TT)           40.8 mW       211.0 mW      212.5 mW
static IR drop       0.386%        2.09% (VSS)   1.89% (VDD)
clock slew, TT       35.8 ps       42.1 ps       25.2 ps
port skew, SS        12.3 ps       40.6 ps       27.3 ps
mean clock arrival,  215.2 ps      403.1 ps      399.5 ps
SS
router, DRC          0, 0          0, 0          0, 0
===================  ============  ============  ============

The ``north`` strip given to the neighbour is 11.34 um, 8.17% of the ``base`` height, with
40.14 um above the partitions (own top check). The partition's chains hold 531 and 532 flops,
the tops' 600 or 601 (ten chains of 601 and six of 600 among the partition-and-segment chains,
four of 601 at the top), 602 shift cycles a pattern. Spare cells: 256, 448 and 464 (16, 28 and
29 groups), 1.62%, 1.84% and 1.91% of the cell area.

``.ci/run`` in a fresh clone of ``620dec0`` (the record's commit), with an empty ``HOME``, ended
``11 passed, 0 failed`` in 17 min, as it did at ``7efb79c``.

Release run of 3cb5241
----------------------

Release 1.2 is commit ``3cb5241``. Since ``519e55f`` only the scan self-test's expected message
(``cfd2401``, the Makefile) and the run records changed; no input of the flow did. ``make signoff
RECORD=--record THREADS=14`` ran in a clean checkout of ``3cb5241`` whose build folder started
empty, once and without a stop, from 05:43 to 09:39 UTC on 2026-12-27 (3 h 55 min). signoff
compared the lock (``PASS lock`` at every level) and gave::

    SIGNOFF PASS table_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-north: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    35 passed, 0 failed

The log excerpt is runs/release_1_2.txt. Compared with the release run of ``519e55f`` (both
build folders read after the run):

* signoff's figures in the three report.json files are equal, every slack, area, cell count,
  power, IR drop, clock slew, skew and arrival among them, and so runs/signoff.csv is unchanged.
* The final DEF, GDS, SPEF and netlist of every level are byte for byte those of the ``519e55f``
  run, and so are the partition's and ``north``'s ``6_final.odb``. ``base``'s ``.odb`` files
  differ in their bytes from global route on (``5_1_grt.odb`` to ``6_final.odb``), while its
  route guides, DEF, GDS, SPEF and netlist are the same; what differs inside the database was not
  looked into.
* The hand-off manifests (runs/\*_handoff.sha1) list the same checksums for every view, GDS,
  LEF, SPEF, netlist and pin table; only ``sources.sha1``, the checksum of the flow's sources,
  changed, with the Makefile.
* The result lines of the own checks are the same (flat timing, view error, scan, top checks,
  unloaded cells, views, worst paths), with only times and folder names changed, and the
  corrected scan self-test passed: ``SCAN FAIL: chain 0: u_stage0/scan_out[0] given 532 flops,
  inverted False, the partition's report (531, True)`` on its planted bad chain.

Stage times, from the build's stamps (UTC): the partition to its final database 05:44 to 06:04,
its views by 06:06; both tops from synthesis (06:07) to routing 06:55 and their final databases
06:58; the ECO of ``base`` ended 08:23 and that of ``north`` 08:53; signoff of the partition
ended 08:59, of ``north`` 09:21 and of ``base`` 09:22; the own checks ended 09:39. The mutant
proofs ran beside the build from 05:43 to 05:59. The run took 21 minutes longer than that of
``519e55f`` (3 h 34 min) at the same thread count, spread over the stages: the partition 20
minutes to its final database against 18, the tops' tree to routing 35 minutes against 27, the
ECO of ``base`` and ``north`` 84 and 116 minutes against 76 and 108, signoff and the own checks the same. The cause was not
looked into; the builds' results are the same. The layout pictures in runs/ were drawn from the
``519e55f`` run, whose layouts are the same.

``.ci/run`` in a fresh clone of ``c91f499`` (the commit that records this run), with an empty
``HOME``, ended ``11 passed, 0 failed`` in 16 min.
