Release 1.3 (engineering change 1)
===================================

Release 1.3 is release 1.2 with engineering change 1 (specification, "Engineering changes"): a
reserved acknowledgment syndrome is queued and ignored, and sets bit 0 of STATUS at ``0x15``. It is
made as a metal-only patch on the spare cells of both top revisions. This record covers the
development runs of the patch stage and of the patched tops' sign-off, on the release 1.2 routed
databases of the release run of ``3cb5241`` (hard links into the build folder, so the start is
byte for byte that run's), and its release run from a clean checkout (last section).

Runs
----

Runs 1 to 13 were made at eight or fewer threads beside other work, so their times are rough;
run 14 ran at fourteen, seven a lane.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
   * - 1, ``base``, ``signoff --only logic,timing``
     - STATUS read gated into ``merged_data[0]``'s D pin, cells by kind nearest the flop
     - ``frozen`` 13 of 13, ``equiv`` and ``rtl`` pass; setup at SS -124.0 ps (``probe_field[1]``
       to ``merged_data[0]``), 47 pins over the slew limit (worst 0.418 ns at a spare input on
       an 83 um branch), 3 new nets without parasitics
   * - 2, ``north``, ``--only logic,timing,layout``
     - STATUS gated into the OR inputs of the last OAI21 of ``merged_data[0]``'s cone
     - setup at SS -60.0 ps (``candidate_largest[1]`` to ``merged_data[0]``); ``frozen``,
       ``equiv``, ``parasitics`` and ``electrical`` pass
   * - 3, ``north``, whole configuration (stopped)
     - STATUS merged behind the collector's output flops
     - 42 of 42 slack items pass, LVS passes; 3 pins over the slew limit (0.449 ns, on the STATUS
       flop's 130 um net)
   * - 4, both, whole configuration
     - a spare ``BUFx2`` on the STATUS net; each cone in one group where it fits
     - ``north``: 27 checks pass, among them slack (+24.2 ps setup, +10.9 ps hold), frozen,
       equivalence, RTL, bench, coverage, mutants, LVS, power and IR; ``routing`` and ``drc``
       fail on 20 corner-to-corner spacings (M2 to M4) between patch wiring and held nets, and
       ``levels`` on a stale partition record in the build folder. ``base``: the same 11
       spacings in ``routing``; stopped before its DRC
   * - 5, ``north``, whole configuration, ``--record``
     - the router's checker after each route; held wires at new violations given as blockages
     - SIGNOFF PASS, 30 checks (see "Sign-off of the patched tops"); the stage took three route
       attempts (21, 1, then 0 new violations)
   * - 5, ``base``, patch stage
     - the same stage
     - stopped after five attempts: 11, 11, 3, 3 and 3 new corner spacings (anchor retries
       included)
   * - 6 and 7, ``base``, patch stage
     - as run 5, and the nets at the violations routed with a spacing rule of twice, then one and
       a half times, the layer's spacing
     - the router itself ended with 9 spacing violations under the rule, at the pins in the
       collector's dense rows; both stopped
   * - 8, ``base``, whole configuration, ``--record``
     - run 4's database (no checker in the loop)
     - see "Sign-off of the patched tops"
   * - 9, ``base``, patch stage
     - as run 5, and from the fourth attempt the held nets at the remaining violations routed
       again with the patch
     - worse: 19 new violations in the fourth attempt, now between rerouted neighbours; stopped,
       and the change was taken back
   * - 10, both, patch stage
     - the reply merge's AOI21 takes over ``merged_data[0]``'s output net; the flop's output
       and scan load move to a new net (design review E12)
     - ``base``: router violations at one anchor, then 10 and 1 new violations, the one at an
       anchor pin of ``_03386_`` as in every earlier run; stopped in its fourth attempt.
       ``north``: 21, 1, then 0 new violations
   * - 11, both, patch stage
     - as run 10, and a branch net at a new violation gives up its anchor pin
     - ``base``: router violations, 10, then 0 new violations (three attempts); ``north``: 21,
       router violations, 2, 5, then 0 (five attempts)
   * - 12, ``base``, whole configuration (stopped after routing)
     - run 11's database
     - ``routing`` fails on one corner spacing on M3 of ``_01306_`` alone, between its new
       branch at the AOI21 and its held wiring; the stage's check had left markers on one net
       out
   * - 13, both, patch stage (the committed stage)
     - as run 11, and every new marker counts but end-of-line markers on one net; at a marker
       on one net the net's held wiring there is blocked
     - ``base``: router violations, 11, then 0 new violations (three attempts); ``north``: as
       in run 11 (five attempts)

Causes and fixes
----------------

Run 1 put the STATUS read where the bit is stored: an OR ahead of the ``merged_data[0]`` flop.
That flop's D cone ends on the collector's register select, the top's worst path, and two more
x1 gates and a 72 um wire took it to -124 ps. Run 2 moved the OR to the OAI21 beside the address
flops and gated its two early inputs, but in ``north`` the early input had only 44 ps to spare.
A SAT query of the netlist showed that the earlier input ``_18738_`` is 1 on every reply of
``0x15`` but the other can be 1 as well, so one input alone could not carry the gate. Run 3 took
the read out of the collector: the reply's address and kind are already in the output flops,
and STATUS, which only rises, can be read there (design review E7). The RTL patch was changed to
match, and equivalence holds.

The router in the scratch session treats a regular net that still has wiring as routed: in the
first route the new pins of eight tapped nets stayed open, and three new nets were never routed
(E8). Each tapped net now gets a branch net. The held tie nets of the used groups ran over the
pins that the patch took, and the router kept a short through 60 iterations (29 minutes), so the
tie nets of those groups are routed again and the route stops at eight iterations (E9). A
branch's anchor pin can be unreachable; the stage tries again with the anchor avoided (E10).

The router also does not hold new wiring to the corner spacing of special wires, so run 4 was
clean in the router and failed ``signoff`` routing (E11). The router's checker on the new and the
start database, in the changed nets' boxes, found the same 11 violations in ``base`` that
``signoff`` listed, and 4 end-of-line markers on one new net besides, against 175 that the start
database has too. Each new violation now becomes a blockage for another attempt.
Blockages do not help either. Run 5 gave the router each held wire at a violation as a blockage of
the same shape: ``north`` closed in three attempts, but in ``base`` the violations moved from
corner to corner around the reply merge's AOI21 (``spare_25_aoi21_0``) and stayed at three. A
spacing rule on the nets at the violations, which the router does hold against every shape, left
it no legal way into the pins there (runs 6 and 7). Routing the held neighbours at the
violations again (run 9) only moved the violations onto them. Run 5's stage was the committed one until run 13.

A repair in the whole database with the router's own incremental mode stopped at once (DRT-0626, guide loading failed), since the
database read back from DEF has no route guides for the held nets.

What stayed in ``base`` was the reply merge. The merge gave the functional loads of
``merged_data[0]`` a new net, and in ``base`` that flop drives nine gates directly, in the
collector's densest rows, so the patch drew new wiring to each of them there; every corner
spacing left after run 5 was in those rows. Run 10 lets the merge's AOI21 take over the flop's
output net, whose wiring to the nine gates stays, and moves only the flop's output pin and its
scan load (the next flop of the chain, about 2 um away) to a new net that feeds the merge (design
review E12). One violation then stayed where it had stayed in every run: the branch of
``_03386_`` (bit 54) met its anchor pin ``_20923_/A`` at a second access point 36 nm above the
old wiring's, a corner's width from ``net4018``. Run 11 lets a branch net at a violation that the
checker finds give up its anchor pin, as at one that the router reports, and both revisions
closed. The sign-off of ``base`` (run 12) then found one corner spacing that the stage's check
had passed: on ``_01306_`` alone, between its new branch and its own held wiring, which the
check had left out as a marker on one net. Run 13 counts every new marker but the end-of-line
markers on one net, which ``signoff`` does not count, and blocks a net's held wiring at a marker
of its own. The prune step also fails a net whose kept wiring no longer joins its kept pins,
since the router only adds branches; its self-test is ``make patch-prune-selftest``. The stage
allows eight attempts instead of five; both revisions closed within five.

Sign-off of the patched tops
----------------------------

Run 14 is ``make signoff THREADS=14 RECORD=--record RTL_LANES=`` in the development build
folder, on the patch stage of run 13 and the release 1.2 databases, with the lock compared. Every
stage's stamp matched, so nothing was built again; every sign-off run and own check ran. The
mutant proofs (``RTL_LANES``) were left out of it and run beside it on one thread
(``own-mutant-proofs-eco`` and its self-test: pass). It is not a release run.

=====================  ================================  ===================================
item                   ``base`` (run 14)                 ``north`` (run 14)
=====================  ================================  ===================================
verdict                SIGNOFF PASS, 30 checks           SIGNOFF PASS, 30 checks
frozen                 13 of 13 (ports, base layers,     13 of 13
                       pins, pin order, outline, M6 to
                       M9, V5 to V8)
goals                  0 cells added, removed, resized   as ``base``; 49 nets rerouted
                       or moved; 51 nets rerouted
setup, SS              +10.0 ps (release 1.2: +10.1)     +24.1 ps (release 1.2: +24.3)
hold, FF               +8.8 ps (release 1.2: +8.8)       +10.9 ps (release 1.2: +10.9)
equiv, rtl             pass                              pass
bench, coverage        pass                              pass
mutants                pass                              pass
routing, drc           pass                              pass
=====================  ================================  ===================================

In the same run the partition and both release 1.2 tops gave SIGNOFF PASS (28, 29 and 29
checks) with the figures of the release run of ``3cb5241``; runs/signoff.csv changed only in the
patched tops' rows.

Earlier sign-off runs of the patched tops: ``north`` passed in run 5 (+24.2 ps, +10.9 ps) on run
5's stage, and ``base`` failed in run 8 (11 corner spacings in routing, 9 in the DRC windows; +10.1
ps, +8.7 ps) on run 4's database.

Flat timing of the patched tops in run 14 (own check, SS TT FF): ``base`` +10.0 ps of setup at SS
and +7.5 ps of hold at FF (release 1.2: +10.1 and +7.4), ``north`` +24.1 ps and +6.6 ps (release
1.2: +24.3 and +6.2). Through the 23 patch cells the worst setup is +212.3 ps in ``base``
(``spare_14_inv_0`` to ``s1_nak``, SS) and +209.9 ps in ``north`` (the STATUS read to
``sample_data[0]``, SS), and the worst hold +31.5 ps and +30.7 ps (FF), on the STATUS flops
``spare_2_dff_0`` and ``spare_24_dff_0``. No level's worst slack, in sign-off or in flat
timing, fell by more than 2 ps from release 1.2.

Own checks
----------

Run on the patched tops by their make targets (``own-eco-*``) in run 14, each on its own folder, all passing:

* flat timing, SS TT FF, both modes, with a line for every patch cell in every session: pass in
  both revisions; its self-test fails the bad inputs;
* the patch reports: 0 errors in both; the self-test fails a net that gains M6 and a report
  without flat timing;
* scan shift through all 20 chains (longest 601): pass in both;
* top checks: pass in both, and the self-test's cases fail;
* the revision comparison of the patched tops: pass;
* cells that drive nothing: none in either patched top (the patch record lists no orphans), and
  the planted buffer fails on a patched database;
* the worst-paths record of the patched levels and its self-test: pass;
* hand-off views of both patched revisions (GDS, netlists, LEF, Liberty, SDC) built, and their
  LEF, Liberty, timing, port and pin-order checks pass, each with its self-test; their manifests
  are runs/latency_monitor-base_eco_handoff.sha1 and runs/latency_monitor-north_eco_handoff.sha1.

The own checks of release 1.2 in the same run passed too. In all, run 14 ended ``68 passed, 0
failed``: the five sign-off runs, the build, patch and synthesis steps (stamps matched) and every
own check and self-test of both releases but the mutant proofs.

Patch of each revision
----------------------

From the patch reports of run 13's databases, written in run 14 (``make latency_monitor-patch-report``;
excerpts in runs/release_1_3_patch_base.txt and runs/release_1_3_patch_north.txt):

=============================  ===================  ===================
figure                         ``base``             ``north``
=============================  ===================  ===================
spare cells used               23 in groups 2, 10,  23 in groups 9, 10,
                               14, 25               17, 24
STATUS flop, clock leaf        ``spare_2_dff_0``,   ``spare_24_dff_0``,
                               ``clknet_leaf_42``   ``clknet_leaf_85``
nets changed                   51                   51
wire drawn, removed            798.7 um, 93.8 um    658.8 um, 87.9 um
route attempts                 3                    5
layers with changed shapes     M1 to M5, V1 to V4   M1 to M5, V1 to V4
cells left without a load      none                 none
=============================  ===================  ===================

Every changed net keeps its layers above M5: the clock leaf of each revision has M6 wiring before
and after, and gains only a branch on M1 to M4. Tapped nets keep every element of their old
wiring (checked in the splice step), and the tie nets of the used groups are routed again inside
their groups on M1 to M4. The pictures runs/latency_monitor_base_patch.png and
runs/latency_monitor_north_patch.png show the patch's spare cells (red) and the changed nets'
wiring (green) over each patched top.

What was not run
----------------

* CI passed 14 of 14 in a fresh clone of ``6e39d9f`` with an empty HOME in 24.5 minutes, beside
  two patch routes and a sign-off run on the same machine, and again in a fresh clone of
  ``c0701a3`` in 17.1 minutes (1,027 s) with the machine otherwise idle. With the prune
  self-test added it passed 15 of 15 in a fresh clone of ``45d2d52`` in 14.4 minutes (865 s),
  the machine otherwise idle. The patched copy's mutants score 29 of 30 (96.7%) and 20 of 20 in control logic; the survivor
  is the counter gate's ``~rst_n`` stuck at 1, the mutant that the formal check
  ``counter_gate`` proves equivalent, which also passed on the patched copy.

Release run of 0ae0366
----------------------

Release 1.3 is commit ``0ae0366``. ``make signoff RECORD=--record THREADS=14`` ran in a clean
checkout of ``0ae0366`` whose build folder started empty, once and without a stop, from 18:32 to
21:47 UTC on 2026-12-27 (3 h 15 min). signoff compared the lock (``PASS lock`` at every level) and gave::

    SIGNOFF PASS table_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-north: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-eco-base: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-eco-north: 30 passed; not applicable: antenna, rebuilt, faults, record
    72 passed, 0 failed

The log excerpt is runs/release_1_3.txt. The run did, in order, what the requirements ask of it:

1. It built release 1.2 again and signed it off. The partition's final DEF, GDS, SPEF, netlist
   and SDC, and both tops' final DEF, GDS, SPEF and netlist, are byte for byte those of the
   release run of ``3cb5241`` (both build folders read after the run), and the hand-off
   manifests of release 1.2 that the run wrote (runs/\*_handoff.sha1) list the same SHA-1 for
   every view, GDS, netlist, SPEF, LEF and pin table as release 1.2's; only ``sources.sha1``,
   the checksum of the flow's sources, changed. signoff's figures of the three release 1.2
   configurations in runs/signoff.csv are unchanged.
2. It patched both revisions from those databases. The patch stage's DEFs (connected, pruned,
   routed, patched) are byte for byte those of development run 13, with the same attempts:
   ``base`` router violations at one anchor, 11, then 0 new violations (three attempts);
   ``north`` 21, router violations, 2, 5, then 0 (five attempts).
3. It signed off the patched tops and ran every own check and self-test on them.

==============================  =======================  =======================
figure (ps)                     patched ``base``         patched ``north``
==============================  =======================  =======================
verdict                         SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks
frozen                          13 of 13                 13 of 13
cells added, removed, resized,  0                        0
moved
nets rerouted                   51                       49
setup at SS (release 1.2)       +10.0 (+10.1)            +24.1 (+24.3)
hold at FF (release 1.2)        +8.8 (+8.8)              +10.9 (+10.9)
flat setup at SS (release 1.2)  +10.0 (+10.1)            +24.1 (+24.3)
flat hold at FF (release 1.2)   +7.5 (+7.4)             +6.6 (+6.2)
spare cells used                23, groups 2, 10, 14,    23, groups 9, 10, 17,
                                25                       24
STATUS flop, clock leaf         ``spare_2_dff_0``,       ``spare_24_dff_0``,
                                ``clknet_leaf_42``       ``clknet_leaf_85``
layers changed                  M1 to M5, V1 to V4       M1 to M5, V1 to V4
==============================  =======================  =======================

No level's worst setup or hold slack fell by more than 0.2 ps from release 1.2, in signoff or in
flat timing. The patched tops' hand-off manifests are runs/latency_monitor-base_eco_handoff.sha1 and
runs/latency_monitor-north_eco_handoff.sha1, equal to those of development run 14 but for
``sources.sha1``.

Stage times, from the build's stamps and the steps' status files (UTC): the partition to its
final database 18:32 to 18:44, its views by 18:46, both tops' synthesis by 18:47; the partition's
sign-off 18:59; the tops' final databases 19:30 (``base``) and 19:21 (``north``) and their ECO
20:25 and 20:39; sign-off of the tops 20:40 and 20:54; the patch 20:52 and 21:09; sign-off of the
patched tops 21:09 and 21:26; the own checks ended 21:47. The mutant proofs ran beside the build
from 18:32 to 18:51. The run took 3 h 15 min, against release 1.2's 3 h 55 min for fewer steps: from
floorplan to final database the tops took 31 and 34 minutes and their ECO 55 and 78, against 51
and 85 to 115 in that run. The cause was not looked into, since the builds' results are the same.
