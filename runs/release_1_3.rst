Release 1.3 (engineering change 1)
===================================

Release 1.3 is release 1.2 with engineering change 1 (specification, "Engineering changes"): a
reserved acknowledgment syndrome is queued and ignored, and sets bit 0 of STATUS at ``0x15``. It is
made as a metal-only patch on the spare cells of both top revisions. This record covers the
development runs of the patch stage and of the patched tops' sign-off, on the release 1.2 routed
databases of the release run of ``3cb5241`` (hard links into the build folder, so the start is
byte for byte that run's). The release run of release 1.3 from a clean checkout has not been made
yet; until it passes, release 1.2 stays the signed-off release.

Runs
----

All runs here were made at eight or fewer threads beside other work, so their times are rough.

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
   * - 5, both
     - the router's checker after each route, new violations as blockages
     - see "Sign-off of the patched tops"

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
