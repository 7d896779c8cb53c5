Targets and results before release 1.0
======================================

The README kept the table below until release 1.0. It mixes figures of the placement stage and
of the first synthesis with the signed-off ones, each with the run that gave it, and is kept here
as the history of the targets. The figures come from the RTL of commit ``933efc2``, the last that
changed ``rtl/``, except where the run named says otherwise. The README now gives only the figures
of the release run.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sustained rate
     - 1 event a cycle
     - 1000 events per 1000 cycles
     - ``signoff`` bench, workload run (CI)
   * - event to sample without contention
     - at most 16 cycles
     - 12, 15 for a four-bucket acknowledgment
     - ``signoff`` bench, workload run (CI)
   * - partition cells at first synthesis
     - about 22,000 planned
     - 11,842 (2,740 um2, 2,117 flops)
     - ``runs/table_stage_place.rst``
   * - partition utilization
     - 50%
     - 53.3% after placement, (cells + macros) / core
     - ``runs/table_stage_place.rst``
   * - partition placed WNS at SS
     - at or above -47 ps
     - -1.3 ps (TNS -6.1 ps) on the final RTL
     - ``runs/runs.rst``, place-5
   * - partition SLVT share
     - at most 32% of cells
     - 16.7% after placement
     - ``runs/table_stage_place.rst``
   * - top cells at first synthesis
     - about 15,000 planned
     - 21,452 own cells (22,006 after the output-stage change)
     - ``runs/latency_monitor_place.rst``
   * - top outline
     - near 2.5:1, 40 um strip in ``north``
     - ``base`` 332.2 x 136.1 um (2.44:1); ``north`` 332.2 x 125.3 um, 40.2 um strip
     - ``runs/latency_monitor_place.rst``
   * - top placed WNS at SS
     - at or above -47 ps
     - ``base`` +0.1 ps, ``north`` -3.2 ps (before the output-stage change)
     - ``runs/latency_monitor_place.rst``
   * - top SLVT share
     - at most 32% of cells
     - 10.2% at synthesis
     - ``runs/latency_monitor_place.rst``
   * - west, south and east pins of both revisions
     - identical
     - identical on the placed databases (``make latency_monitor-compare``)
     - ``runs/latency_monitor_place.rst``
   * - partition clock insertion delay
     - under 150 ps
     - 143.6 ps mean from the partition clock pin at SS (96.5 ps at FF)
     - partition views of route-5
   * - partition timing, sign-off extraction
     - no negative slack
     - func setup +13.9 ps SS, hold +13.2 ps FF; shift setup +2,771 ps
     - ``runs/table_stage_route.rst``, route-5
   * - partition static IR drop
     - at most 0.5% (its share of 3%)
     - 0.380% (2.66 mV), worst rail
     - ``runs/table_stage_route.rst``, route-5
   * - partition routing and decks
     - clean
     - 0 overflow, 0 router violations; ``signoff`` routing, drc and lvs pass
     - ``runs/table_stage_route.rst``, route-5
   * - partition scan chains
     - every chain shifts
     - four chains of 531 and 532 flops shift a random pattern on the routed netlist
     - ``make scan-stage`` on route-5
   * - partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks (runs/table_stage_signoff.txt, runs/signoff.csv)
     - ``runs/table_stage_route.rst``, route-5
   * - top clock alignment
     - partition flops with the top's
     - partition pins 262.8 to 266.5 ps against 265.6 ps, macros 401.5 to 413.9 ps against
       409.2 ps (``base``, SS, after the tree, placement parasitics)
     - ``runs/latency_monitor_route.rst``, base route-3
   * - top outline, channels, pins, SLVT (``base``)
     - near 2.5:1, channels at most 12 um, pin sides, SLVT at most 32%
     - 340.4 x 138.8 um (2.45:1), channels 10.04 um, 238 of 238 pins on their edges, 6.9% SLVT
     - ``make latency_monitor-check-top`` on the signed-off ``base`` (``north`` passes too, 340.4 x 128.0 um)
   * - west, south and east pins and partitions of both revisions
     - identical
     - identical on the final databases (``make latency_monitor-compare TOP_STAGE=6_final``)
     - ``runs/latency_monitor_route.rst``
   * - top scan chains (``base``)
     - every chain shifts
     - 20 chains (16 through the partitions, 4 of the top, up to 877 flops) shift a random
       pattern on the routed netlists, 24,066 bits checked, scan_en window asserted
     - ``make scan-top`` on both signed-off revisions
   * - top routing (``base``, ``north``)
     - no overflow, no router violation
     - both: 0 overflow, 0 router violations
     - ``runs/latency_monitor_route.rst``, route-4 of each
   * - top sign-off, ``base``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks: setup +5.6 ps at SS, hold +8.1 ps at FF, IR drop 1.94%
       (13.6 mV), 211.3 mW of which the macros 198.9 mW, clock slew 51.5 ps at TT
       (runs/latency_monitor_base_signoff.txt, runs/signoff.csv)
     - ``make signoff RECORD=--record``, clean checkout of ``44f583e``
   * - top sign-off, ``north``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks: setup +8.4 ps at SS, hold +12.2 ps at FF, IR drop 1.89%
       (13.2 mV), 212.8 mW (runs/latency_monitor_north_signoff.txt, runs/signoff.csv)
     - ``make signoff RECORD=--record``, clean checkout of ``44f583e``
   * - flat timing, both revisions
     - no negative slack, room to commit and partition boundary reported
     - ``base`` func setup +5.6 ps SS, hold +8.5 ps FF; ``north`` +2.3 ps and +11.2 ps; room to
       commit +187.8 and +181.6 ps setup (SS); boundary input hold +11.5 and +11.2 ps (FF)
     - ``make flat-timing`` within ``make signoff`` at ``44f583e``
   * - ``make signoff`` from a clean checkout
     - every step passes
     - at ``44f583e``: 16 of 16 steps passed, SIGNOFF PASS at all three levels (the lock
       compared), in 2 h 58 min
     - runs/make_signoff_clean.txt
