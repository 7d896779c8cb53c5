Release 1.5 (RTL repairs)
=========================

Release 1.5 implements every level again from the RTL of ``c977dad``, which repairs six faults of
the RTL of ``06ff3ad`` found by directed simulation at the top's ports. The rules are in the
specification, the interface description and the design review (D7, R6); this record gives the
faults, the cases that show them, and the runs. The partition and both revisions pass
``signoff`` (SIGNOFF PASS), and every own check and self-test passes. Three targets of earlier
releases are missed and listed in signoff/pending: the mean clock arrival at SS
(``clock_arrival_ss``), six crossing directions against release 1.3 (``crossing_slack``) and the
top's own power against release 1.3 (``top_power``).


Faults and cases
----------------

Each case is in the project's testbench or in the four-slot directed testbench. Faults 1 to 5 were
run on the RTL of ``3a29723`` (the files of ``06ff3ad``), fault 6 on the RTL of ``ef429c6`` (the
first repair), each with the new testbench and reference model, where they failed, and on the
repaired RTL, where they passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - fault
     - case
     - before the repair
     - mend
   * - 1
     - bench run ``window``, epoch cases: flow F in ``u_stage1``, then 16 NAKs and retransmissions in ``u_stage0``
     - ACK of F: ``48c70000640000ca``, 8 released, largest 0xCA (the first transmission's)
     - 5-bit epoch; a slot whose epoch wraps is retired for two period boundaries of 2^24 ticks
   * - 2
     - bench run ``config``: CONTROL 0x71, read, 0x10 written 5 to 9 cycles later
     - reply ``0x70``
     - the input keeps its own copy of the stage enables for reads
   * - 3
     - four-slot testbench: C's request on A's bucket after a SEED0 write
     - C's ACK releases A's and C's requests; latency 0xFF1AB2 for 0x071AB2
     - ``BUCKET_SLOTS`` in the package sets every level's slot count
   * - 4
     - four-slot testbench: ACK 2^29 + 1000 ticks after its request
     - passes on ``3a29723`` (eight-slot stages); a sample of about 1000 ticks once fault 3 alone is mended (planted copy)
     - 16-bit four-slot age stamp, 19-bit times, cap 6
   * - 5
     - reset-flop check of the synthesized netlist
     - one flop (release 1.4's netlist)
     - keep attribute on each flop's always block
   * - 6
     - bench run ``window``, epoch case ``nine_wraps``: X waits in ``u_stage0`` while nine flows wrap their epochs
     - no sample for X's ACK, MATCHES stays 0 (eight retired entries, then every slot retired)
     - a flag pair for every flow slot (1,024 flops), moved or cleared at a period change

Fault 3's case reads "A's ACK releases A" only with SEED0 back at its reset value before that ACK,
since A hashes to another index under the written seed; the testbench restores it. Fault 4's case
cannot fail on ``3a29723`` by itself, because the stages there are built with eight slots whatever
the top's parameter; it fails on a copy with fault 3 mended and the short stamp planted
(``make slots4-selftest``).

Retirement costs samples by design: a slot whose epoch wraps (32 retransmissions, NAKs or
replacing requests) counts its requests as insert overflows and its acknowledgments release
nothing for 2^24 to 2 x 2^24 ticks (16.8 to 33.6 ms at 1 ns a tick). The first repair held the
retired slots in eight entries and retired every slot when a ninth wrapped; the second gives every
flow slot its own pair of flags. Throughput (one event a cycle) and event-to-sample latency are
unchanged by both.

Implementation run
------------------

The layout was built in a clean checkout with an empty build folder, at fixed thread counts, in
the steps below. Each stage ran once except the top's ECO, which was stopped and run again from
the kept routed database:

* ``make signoff-build THREADS=14`` at ``35d740d`` (partition to GDS, its views, both tops'
  synthesis), from 04:00 UTC on 2026-12-29, then ``make top-final-base`` and ``top-final-north``
  side by side at seven threads each. Both tops reached their routed database at 05:21, which the
  ECO keeps as ``6_final_pre_eco``.
* The ECO of that commit stopped in both tops: round 1's detailed route ended on DRT-1231 (no
  access point at ``u_sample_fifo.entries[137]``/SE in ``base`` and
  ``u_collector.u_evictions.count[23]``/SI in ``north``), and the route that the same session then
  started again went through the whole design (11,539 and 12,657 violations in its first
  iteration) and stalled at 141 in ``base``. Both were stopped at 06:40.
* At ``d699661`` each round's detailed route runs in sessions of its own, and an attempt that
  stops on a pin without access starts again from the round's database with that pin's net
  routed afresh. The ECO stage ran again from the kept routed database, from 06:40 to 08:45
  (``make top-final-*`` at seven threads; the earlier stages were up to date by content).
* ``make signoff RECORD=--record THREADS=14`` at ``61e15da``, in a new checkout at the same path
  on that build folder, from 14:37:53 to 16:08:35 UTC (1 h 31 min). Every layout stage was up to
  date by the content of its inputs, so it built nothing and ran the sign-off and the own checks.
  It ended ``48 passed, 0 failed``: SIGNOFF PASS on the partition (28 checks), ``base`` (29) and
  ``north`` (29), and all 43 own steps and both tops' build steps. The lock was compared. Its mutants check left the top's
  mutant 1 alive (see "Mutants"), and the testbench gained a case for it.
* The release run: ``make signoff RECORD=--record THREADS=14`` at ``2c2bcaf``, the release
  commit, on the same checkout and build folder, from 17:38:32 to 19:09:26 UTC (1 h 31 min). Every layout stage was again up to
  date by content. It ended ``48 passed, 0 failed``: SIGNOFF PASS on the partition (28 checks),
  ``base`` (29) and ``north`` (29), and all 43 own steps and both tops' build steps, with the lock compared. The continuous
  integration ran at the lowest priority beside it, in a fresh clone of the same commit with an
  empty HOME, and passed 15 of 15 in 1677 s.

The commits between ``35d740d`` and the release change the testbench, the documents, the hand-off
timing check and the ECO's route step, and no input of a stage before the ECO. Figures of the
layout, its timing and the own checks were the same in both sign-off runs, line for line in
their excerpts, except the mutants check (see "Mutants"). The release run's
excerpt is runs/release_1_5.txt (scripts/run_excerpt.py), and runs/signoff.csv holds its recorded
figures. Figures below come from that run unless another is named.

ECO rounds
~~~~~~~~~~

=====  ===================================================  ===================================================
round  ``base``                                             ``north``
=====  ===================================================  ===================================================
1      no cell added, hold 12.6 ps; 12 nets routed again;   4 clock delay buffers behind 29 early
       the first route stopped on DRT-1231 (one pin), the   ``sample_data`` port registers, 1 net split at a
       second routed it                                     slow pin, hold 11.7 ps; 24 nets routed again; the
                                                            first route stopped on DRT-1231, the second
                                                            routed it
2      nothing changed, hold 13.2 ps                        1 clock delay buffer behind 2 port registers,
                                                            hold 11.6 ps; 8 nets routed again
3      nothing changed, hold 13.1 ps                        nothing changed, hold 11.1 ps
=====  ===================================================  ===================================================

In every round the trunk check found all four trunk nets changed by the round's route and routed
them again on the plan's guides, as in release 1.4.

Sign-off
--------

===========================  ==================  ==================  ==================
sign-off, ps                 partition           ``base``            ``north``
===========================  ==================  ==================  ==================
setup at SS, release 1.4     +15.4               +26.7               +18.9
setup at SS, release 1.5     +11.7               +10.4               +6.9
hold at FF, release 1.4      +12.9               +13.3               +10.0
hold at FF, release 1.5      +11.2               +13.2               +11.1
flat setup / hold, 1.4       --                  +26.7 / +12.9       +18.9 / +10.0
flat setup / hold, 1.5       --                  +10.4 / +11.2       +2.3 / +11.1
die area, um2                6,192.6             47,272.9            43,410.1
cell area, um2               2,081.6             4,509.5             4,643.3
===========================  ==================  ==================  ==================

Each worst path of release 1.5:

* partition setup, the output ``room`` (budget of the port); hold, ``p4_stamp[14]`` to the scan
  input of ``p1_window_low[1]``;
* ``base`` setup, ``u_flow_state.s1_key[2]`` to ``s2_retired_before``, the new 512-way lookup of
  the retirement flags; hold, a sample-queue entry to a counter's scan input;
* ``north`` setup, ``u_event_input.bus_psn[1]`` to ``scan_out[1]`` (the 300 ps outside budget of
  the scan ports in ``func``); hold, a sample-queue entry to a ``sample_data`` scan input;
* ``north`` flat setup, ``u_stage0``'s ``room`` to ``u_stage1``'s valid array (see
  "Crossings").

The 5-bit epoch widens the bucket tag by one bit, so the partition changed: 13,892 synthesized
cells against 13,866, a die of 75.129 x 82.426 um (6,192.6 um2, goal at most 6,200) against
75.015 x 82.301 um, and a new hand-off manifest (runs/table_stage_handoff.sha1). The tops grew with
the partition's abstract to 340.632 um (47,272.9 um2 in ``base``, goal at most 47,300), and the
top's logic gained the 1,024 retirement flags and their 512-way lookup: 30,489 synthesized cells
against 21,670, and 5,084 clocked registers against 3,509.

Clock of both tops
------------------

The own clock report (``own-clock-report-*``, scripts/clock_report.tcl on the final database with
sign-off's parasitics, each arrival midway between the early and the late clock):

=============================================  ==============  ==============
release 1.4 / release 1.5                      ``base``        ``north``
=============================================  ==============  ==============
mean clock arrival at the top's registers, SS  361.6 / 351.2   351.9 / 353.8
the same at TT                                 277.7 / 269.5   268.7 / 270.0
the same at FF                                 233.0 / 226.0   224.7 / 225.4
partition ``clk`` arrival at SS, 1.5           209.8 to 216.5  201.7 to 211.2
slew at the partitions' ``clk``, SS, most      17.3 / 17.0     16.0 / 17.5
port skew at SS (worst port register)          33.5 / 29.1     14.9 / 21.0
the same at TT and FF, 1.5                     21.0, 16.5      12.0, 13.5
port registers moved by the routed ECO         0 / 0           0 / 31
=============================================  ==============  ==============

All figures are in ps. Met: the partition pins' slew (at most 20 ps) and port skew within 47.15 ps
at every corner. Missed: the mean arrival of at most 350 ps at SS, by 1.2 ps in ``base`` and
3.8 ps in ``north`` (signoff/pending, ``clock_arrival_ss``). The mean now covers 5,084 registers,
1,024 of them the retirement flags. The ECO put 31 of ``north``'s ``sample_data`` port registers, clocked 15 to 19 ps before the mean
with 8.5 to 18.7 ps of setup slack at their inputs, behind five delay buffers.

.. image:: latency_monitor_base_6_final_clock.png
   :alt: base, final: the trunk in green along the partitions' top edge, with the drops, taps, sub-roots and delay buffers

.. image:: latency_monitor_north_6_final_clock.png
   :alt: north, final: the trunk in green along the partitions' top edge, with the drops, taps, sub-roots and delay buffers

The pictures are both tops' final databases (``make latency_monitor-images TOP_STAGE=6_final``,
flow/latency_monitor/image.py with ``TOP_CLOCK=1``), with the trunk's, taps', drops' and
sub-roots' wires and their buffers in green.

Reset flops
-----------

The five reset-stage flops stay apart in synthesis (``own-reset-flops-*``: each drives only its
own partition's ``rst_n`` or the top's 811 loads). The top flow puts each partition's flop beside
that partition's ``rst_n`` pin after global placement (flow/latency_monitor/reset_place.tcl), and
the top check measures 3.6, 2.6, 7.2 and 4.0 um in ``base`` and 3.0, 6.1, 3.0 and 3.5 um in
``north`` from each flop to its pin (at most 40 um). Release 1.4's single flop launched the worst
top to partition setup path (39.7 ps in ``base``); that path now has 175.8 ps.

Crossings
---------

``own-flat-timing-*`` (crossing report of scripts/flat_timing.tcl): worst slack of each direction,
setup in ``func`` at SS and hold in ``func`` at FF, with the clock reconvergence credit on that
path, against release 1.3's patched tops (runs/crossings_release_1_3.txt), the target of the
clock respin.

=======================  =======  ================  ================  ================  ================
crossing                 check    ``base`` 1.3      ``base`` 1.5      ``north`` 1.3     ``north`` 1.5
=======================  =======  ================  ================  ================  ================
top to partition         setup    48.3 (CRPR 0)     175.8 (12.7)      74.6 (0)          28.3 (8.5)
partition to top         setup    452.5 (0)         484.4 (8.5)       461.7 (0)         203.1 (8.5)
partition to partition   setup    144.7 (0)         126.6 (8.5)       100.4 (0)         2.3 (8.5)
top to partition         hold     7.5 (0)           25.5 (11.1)       7.2 (0)           37.6 (15.8)
partition to top         hold     22.6 (0)          17.6 (11.1)       19.1 (0)          18.8 (10.7)
partition to partition   hold     72.3 (0)          113.8 (7.1)       78.3 (0)          114.6 (6.5)
=======================  =======  ================  ================  ================  ================

Slacks and credits in ps. Every direction is positive. Six of the twelve are lower than release
1.3's (signoff/pending, ``crossing_slack``):

* ``north``, partition to partition setup, 2.3 ps: ``u_stage0``'s ``room`` reaches the top's
  gates at x 209 um through four wire buffers that the resizer placed on a route round
  ``u_stage0`` (at x 36.8 um above it, then 1.7 um in the west margin, 31.7 um in the south
  margin and 82.3 um in the first channel), about 490 ps from ``u_stage0``'s output buffer to
  ``u_stage1``'s input buffer, and a ``BUFx2`` then drives 23 fF to ``u_stage1`` at a 132 ps
  slew. In ``base`` the worst path between the same pins has 126.6 ps. Sign-off, which times the
  partitions by their views, reads 17.5 ps on that path; the views' error is in "Partition
  views" below.
* ``north``, top to partition setup, 28.3 ps: ``u_probe_issue.probe_config_data[3]`` to
  ``u_stage0``'s ``p0_time``.
* ``north``, partition to top setup, 203.1 ps, and hold, 18.8 ps; ``base``, partition to
  partition setup, 126.6 ps, and partition to top hold, 17.6 ps (``u_stage2`` to the collector).

Why the router took ``north``'s net round the partition was not analysed.

Power of the top's own logic
----------------------------

``own-power-groups-base`` and ``-north`` (scripts/power_groups.tcl; activity of sign-off's
workload window, 4241.014 ns), against release 1.3's patched tops under the same testbench
(runs/power_groups_release_1_3.txt) and release 1.4:

===================  ==============================  ==============================
mW, TT, ``func``     ``base``, 1.3 / 1.4 / 1.5       ``north``, 1.3 / 1.4 / 1.5
===================  ==============================  ==============================
clock network        3.595 / 3.323 / 4.483           5.164 / 4.527 / 6.360
registers            4.938 / 4.943 / 6.959           5.046 / 5.052 / 7.080
combinational        3.873 / 3.653 / 4.897           3.647 / 3.583 / 5.332
top own              12.406 / 11.919 / 16.339        13.857 / 13.161 / 18.773
leakage (top own)    0.036 / 0.033 / 0.043           0.040 / 0.038 / 0.052
===================  ==============================  ==============================

The repairs add 1,596 registers to the top (5,160 in ``base`` against release 1.3's 3,564), most of them the
retirement flags, which are clocked every cycle, and their lookup. The top's own power is 32% and
35% over release 1.3's and its clock network 25% and 23%, so the release 1.4 target of no higher
power than release 1.3 is missed (signoff/pending, ``top_power``). Total power at TT is 211.3 mW
(``base``) and 213.8 mW (``north``), of which the macros take 195.0 mW.

Partition views
---------------

``own-view-error`` times both tops with the partition's views and flat with its netlist and
parasitics, and compares the worst slack through each pin group. The largest errors on the
optimistic side (``func``, both revisions):

==========  ========  =======  ========  =======
group       setup SS  hold SS  setup FF  hold FF
==========  ========  =======  ========  =======
``probe``   --        1.2      --        3.9
``cfg``     --        5.0      --        3.6
``commit``  15.2      16.2     9.0       9.7
``room``    15.2      6.3      9.0       3.4
``result``  3.6       11.6     3.3       5.9
``rst_n``   8.0       3.0      --        3.4
scan        --        8.2      --        5.6
==========  ========  =======  ========  =======

ps; a dash where the views are pessimistic. Ten figures exceeded the margins that the
specification gave ("Timing budgets"), most on ``north``'s ``room`` to ``commit`` path above,
where the flat path is 15.2 ps slower than the views read; how that error splits between the
launching arc and the logic behind ``u_stage1``'s pin was not analysed. The specification's margins are now the larger of the earlier measurements and these,
and each top keeps them in this run: every group's worst view slack, in each revision, corner
and check of ``func``, is at least its margin, the closest being ``north``'s 17.5 ps through
``commit`` and ``room`` at SS against 16 ps.

Held figures
------------

From the same run: SLVT 14.0% of the partition's placed cells and 6.3% and 7.0% of the tops';
static IR drop 0.341% (partition), 1.96% (``base``) and 1.90% (``north``) of the supply; spare
cells 240, 608 and 624 (1.52%, 1.81% and 1.84% of the cell area before them), at most 20.9, 21.2
and 21.1 um from a register to its group; no cell without a load (14,300, 31,627 and 32,169 cells
with outputs checked); 20 scan chains of 680 and 681 flops in each top (13,614 flops, 5,082 of
them the top's), all shifted on the routed netlists; pin tables equal to the committed ones and
the north pins in order (``own-pin-order``), both revisions' partitions and west, south and east
pins identical (``own-compare-revisions``); the tops' views within 12.0 ps of the netlist at
every port and corner (``own-views-ports``), and every hand-off view's timing within 7 ps of
sign-off's at its own reference register (``own-views-timing``).

Mutants
-------

In the run of ``61e15da`` sign-off's mutants check passed at every level. In the partition the same two mutants survive as
before (18 and 94), both proved equivalent (runs/mutant_proofs.rst). In the top three survive:
18 (the counter's clock gate, proved), 98 (the high epoch bit written for events that update no
entry, proved equivalent by k-induction from reset) and 1, ``retiring[123]`` stuck at 0, which
leaves flow slot 123 unretired after its epoch wraps. That mutant changes the function: the
retirement cases used a few slots, and none was slot 123.
The testbench then gained ``retirement_every_slot`` (runs/mutant_proofs.rst, "Top, mutant 1").
In the release run mutant 1 is caught in both revisions. ``base``'s survivors are 18 and 98. In
``north`` sign-off set 98 aside by its rule for mutants that change only a RAM's idle pins,
unused reads, the order of words or scan mode, and drew another, which was caught, so 18 alone
survives there. The partition's survivors are again 18 and 94.

Run of 9238b5a (not a release)
------------------------------

Before the second repair, ``make signoff RECORD=--record THREADS=14`` ran once from a clean
checkout of ``9238b5a`` (the RTL of ``ef429c6``, with the eight-entry retirement) with an empty
build folder, from 20:48 on 2026-12-28 to 01:31 UTC on 2026-12-29 (4 h 43 min). It ended
``45 passed, 3 failed``. Every level passed ``signoff``, with the same partition as release 1.5
(its GDS ``0263803f`` and netlist ``b3259975`` byte for byte; +11.7 ps setup, +11.2 ps hold), ``base`` at +6.5 / +10.0 ps and ``north`` at +3.7 / +10.7 ps.
The three failed steps were own checks, each mended on main before the implementation run:

* ``own-check-top-base``: ``rst_n_stage[0]``'s flop stood 43.2 um from ``u_stage0``'s ``rst_n``
  pin (at most 40). The flow now places each partition's flop at its pin (``35d740d``).
* ``own-pin-order``: the committed pin tables were release 1.4's, and the wider partition moves
  the pins; the tables were written again from that run's layout (``35d740d``).
* ``own-views-timing``: at FF the hand-off SDC's port budgets counted from the register that the
  timer picks at SS, 7.5 ps from sign-off's worst setup. The check now moves the budgets to the
  reference register of each corner's sign-off SDC (``8ced16f``).

What is open
------------

* ``clock_arrival_ss``, ``crossing_slack`` and ``top_power`` in signoff/pending, above.
* ``trunk_preroute`` and ``partition_view_error`` stay in signoff/pending.
* ``north``'s flat setup of 2.3 ps on the ``room`` to ``commit`` path, whose detour was not
  analysed.
* The top ECO's hold margins at partition inputs (flow/latency_monitor/eco.tcl) keep the earlier
  FF figures of ``commit``, ``cfg`` and ``rst_n`` (9, 3 and 3 ps against 10, 4 and 4), because a
  change to the script would run the ECO stage again; this layout meets the raised margins.
* The ECO still runs its three rounds with a full detailed route and a trunk reroute each, even
  when a round changes no cell.
