Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) in mode ``func``,
with placement or global-route parasitics as the stage gives, scan flops, clock gates, 5% derate
(10% on the macros) and 28 ps of setup uncertainty. Hold is at FF unless noted. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - table_stage
     - place-1: first RTL, stock place stage
     - placement
     - -350.5
     - -149,404
     - \-
     - \-
     - \-
     - 2,740 (synthesis)
   * - table_stage
     - place-2: same database, scan_en over four cycles in the flow SDC
     - placement
     - -58.7
     - -589
     - \-
     - \-
     - \-
     - \-
   * - table_stage
     - place-3: scan flops sized, setup repair after resizing
     - placement
     - -1.6
     - -1.6
     - \-
     - \-
     - \-
     - \-
   * - table_stage
     - place-4: RTL of 21:31, same flow
     - clock tree
     - -0.4 (placed); +3.6 after the tree
     - -0.4
     - -8.7 SS, -20.1 FF after the tree
     - \-
     - \-
     - \-
   * - table_stage
     - place-5: final RTL (grouped valid-array gates), ``make ci`` in a fresh clone
     - placement
     - -1.3
     - -6.1
     - \-
     - \-
     - \-
     - 2,897 (synthesis, 13,870 cells)
   * - latency_monitor base
     - place-1: partition abstract from the placed partition
     - placement
     - -12.6
     - -34.2
     - \-
     - \-
     - \-
     - \-
   * - latency_monitor north
     - place-1: same flow, 8% lower outline
     - placement
     - -3.2
     - -23.4
     - \-
     - \-
     - \-
     - \-

   * - latency_monitor base
     - place-2: output stage selected by sample_ready alone
     - placement
     - +0.1
     - 0.0
     - \-
     - \-
     - \-
     - 3,838 (synthesis)
   * - table_stage
     - route-1: RTL with grouped valid gates, macros on the core edge
     - detailed routing, stopped (DRT-0255 at macro pins)
     - +7.9 (global route)
     - 0
     - +15.2 (global route, both corners)
     - 0
     - \-
     - \-
   * - table_stage
     - route-2: macro pins on the M4 tracks
     - GDS and sign-off
     - +11.4 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0 (router and deck; 10,300 stock markers not judged)
     - 2,075 (14,512 cells, macros aside)
   * - table_stage
     - route-3: 20% slew margin, scan buffers without brackets
     - GDS and sign-off (FAIL: ir 0.708%)
     - +12.9 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 0
     - 2,083 (macros aside)
   * - table_stage
     - route-4: M5 straps at 2.7 um
     - GDS and sign-off (FAIL: ir 0.585%)
     - +14.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 2,083
   * - table_stage
     - route-5: M6 straps at 2.7 um, macro clock buffers 4 um inward
     - GDS and sign-off, SIGNOFF PASS (ir 0.380%)
     - +13.9 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - 2,083
   * - latency_monitor base
     - route-1: partition chains from the port, root delay, views of route-5
     - GDS
     - -22.9 (flow's final report); -34.5 at global route
     - -27.6
     - -8.4 (flow's final report)
     - 0
     - 0 (router)
     - 3,404 (standard cells)
   * - latency_monitor north
     - route-1: macros west of the event pins, density 0.40
     - detailed routing done (0 router violations), final stage running
     - -147.1 (global route)
     - \-
     - \-
     - 0 (after 27 extra iterations)
     - 0 (router)
     - \-
   * - latency_monitor north
     - trial: macros facing east, density 0.50
     - global routing failed (GRT-0116, 12 overflowed cells)
     - \-
     - \-
     - \-
     - 12
     - \-
     - \-
   * - table_stage
     - route-5 rebuilt from an empty build folder (8 threads)
     - GDS, ``signoff`` SIGNOFF PASS (27 checks)
     - +13.9 (signoff)
     - 0
     - +13.2 (signoff)
     - 0
     - 0 (router)
     - 2,083 (signoff)
   * - latency_monitor north
     - trial: macros west of the event pins at 0.55, early partition views
     - global route failed (GRT-0116, 3 cells over on M6)
     - -4.0 (after the tree)
     - -24.3
     - +45.0 (SS, after the tree)
     - 3
     - \-
     - \-
   * - latency_monitor north
     - trial: macros split either side of the event pins at 0.55
     - global route failed (GRT-0116, 29 cells over)
     - +12.3 (after the tree)
     - 0
     - +37.4 (SS, after the tree)
     - 29
     - \-
     - \-
   * - latency_monitor north
     - trial: west macros at 0.55, M6 reserved at 10%
     - global route
     - -19.4 (global route)
     - -330
     - +19.4 (global route)
     - 0
     - \-
     - \-
   * - latency_monitor base
     - route-2: repair margins 20 ps and 20% slew, tree as built
     - global route, stopped for the tree
     - +11.0 (global route)
     - 0
     - -45.7 (global route)
     - 0
     - \-
     - \-
   * - latency_monitor base
     - route-3: long tree nets buffered every 40 um
     - GDS, then ECO
     - +19.7 (flow's final report); +7.8 at global route
     - 0
     - -3.2 (flow's final report); -5.0 at signoff on 3 endpoints
     - 0
     - 0 (router)
     - 29,205 (design area with the partitions)
   * - latency_monitor north
     - route-2: density 0.55, M6 at 10%, long tree nets buffered
     - global route, stopped for the leaf nets
     - -15.9 (global route)
     - -88.6
     - -256.7 (global route)
     - 0
     - \-
     - \-
   * - latency_monitor north
     - route-3: clusters of 15 within 20 um
     - GDS, then ECO
     - -36.5 (flow's final report, room to commit); -14.6 at global route
     - -36.8
     - -168.0 (flow's final report, one stranded clock pin)
     - 0
     - 0 (router)
     - 29,280 (design area with the partitions)
   * - latency_monitor base
     - route-3 after the ECO stage (one round)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +20.6 (signoff)
     - 0
     - +5.0 (signoff)
     - 0
     - 0 (router)
     - 3,223 (standard cells, signoff)
   * - latency_monitor north
     - route-3 after one ECO round
     - GDS, ``signoff`` FAIL (placement, lvs on 4 overlaps), then FAIL on ir, slack, electrical
     - -7.6 (signoff)
     - -7.6
     - \-
     - 0
     - 0 (router)
     - \-
   * - latency_monitor north
     - route-3 after two ECO rounds
     - GDS, ``signoff`` OPEN (26 passed; ir, slack, electrical)
     - -0.68 (signoff)
     - -0.8
     - +10.8 (signoff)
     - 0
     - 0 (router)
     - 3,309 (standard cells, signoff)
   * - latency_monitor base
     - route-4: data-path slew limit, macro M5 straps at 2.7 um (clean checkout)
     - GDS
     - +7.9 (flow's final report); +17.6 at global route
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
   * - latency_monitor north
     - route-4: as base
     - GDS
     - +12.6 (flow's final report); -6.1 at global route
     - 0 (final); -37.6 at global route
     - \-
     - 0
     - 0 (router)
     - \-
   * - latency_monitor north
     - route-4 after two ECO rounds without the bus split
     - GDS, ``signoff`` FAIL (stale pending rows of slack and ir; electrical open on 74 partition pins)
     - +7.7 (signoff)
     - 0
     - +13.1 (signoff)
     - 0
     - 0 (router)
     - 3,246 (standard cells, signoff)

   * - latency_monitor base
     - route-4, ECO of feb6553 (bus split, two rounds), clean checkout
     - GDS, ``signoff`` FAIL (clocks: 60.6 ps at TT on one leaf; electrical: one ECO buffer)
     - +7.9 (signoff)
     - 0
     - +9.3 (signoff)
     - 0
     - 0 (router)
     - 3,261 (standard cells, signoff)
   * - latency_monitor north
     - route-4, ECO of feb6553 (bus split, two rounds), clean checkout
     - GDS, ``signoff`` SIGNOFF PASS (28 checks; lock compared only in the working checkout)
     - +8.2 (signoff)
     - 0
     - +12.1 (signoff)
     - 0
     - 0 (router)
     - 3,259 (standard cells, signoff)
   * - latency_monitor base
     - route-4, ECO of c29ec8f (leaf and bus split, three rounds)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +5.6 (signoff)
     - 0
     - +8.1 (signoff)
     - 0
     - 0 (router)
     - 3,263 (standard cells, signoff)
   * - latency_monitor north
     - route-4, ECO of c29ec8f (leaf and bus split, three rounds)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +8.4 (signoff)
     - 0
     - +12.2 (signoff)
     - 0
     - 0 (router)
     - 3,260 (standard cells, signoff)
   * - table_stage
     - clean make signoff at 44f583e (route-5 flow rebuilt from an empty build folder)
     - GDS, ``signoff`` SIGNOFF PASS (27 checks, lock compared)
     - +13.9 (signoff)
     - 0
     - +13.2 (signoff)
     - 0
     - 0 (router)
     - 2,083 (standard cells, signoff)
   * - latency_monitor base
     - clean make signoff at 44f583e (route-4 and three ECO rounds rebuilt)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +5.6 (signoff)
     - 0
     - +8.1 (signoff)
     - 0
     - 0 (router)
     - 3,263 (standard cells, signoff)
   * - latency_monitor north
     - clean make signoff at 44f583e (route-4 and three ECO rounds rebuilt)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +8.4 (signoff)
     - 0
     - +12.2 (signoff)
     - 0
     - 0 (router)
     - 3,260 (standard cells, signoff)

   * - latency_monitor base
     - release 1.0, first attempt at 8352902, final stage before the ECO
     - GDS before the ECO, then stopped in the ECO (tool crash)
     - -8.8 (flow's final report)
     - -8.8
     - \-
     - 0
     - 0 (router)
     - \-
   * - latency_monitor north
     - release 1.0, first attempt at 8352902, final stage before the ECO
     - GDS before the ECO, then stopped in the ECO (RSZ-0074)
     - +9.1 (flow's final report)
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
   * - table_stage
     - release 1.0 (ce15462 with the step order of de705a6)
     - GDS, ``signoff`` SIGNOFF PASS (28 checks, lock compared)
     - +13.9 (signoff)
     - 0
     - +13.2 (signoff)
     - 0
     - 0 (router)
     - 2,083 (standard cells, signoff)
   * - latency_monitor base
     - release 1.0, ECO of 928bda1
     - GDS, ``signoff`` SIGNOFF PASS (29 checks, repeated after the partition's run)
     - +7.7 (signoff)
     - 0
     - +11.3 (signoff)
     - 0
     - 0 (router)
     - 3,263 (standard cells, signoff)
   * - latency_monitor north
     - release 1.0, ECO of 928bda1
     - GDS, ``signoff`` SIGNOFF PASS (29 checks, repeated after the partition's run); flat timing -0.1 ps
     - +3.5 (signoff)
     - 0
     - +8.5 (signoff)
     - 0
     - 0 (router)
     - 3,286 (standard cells, signoff)
   * - table_stage
     - release 1.1 (a863ea6), one run from an empty build folder
     - GDS, ``signoff`` SIGNOFF PASS (28 checks)
     - +13.9 (signoff)
     - 0
     - +13.2 (signoff)
     - 0
     - 0 (router)
     - 2,083 (standard cells, signoff)
   * - latency_monitor base
     - release 1.1 (a863ea6)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +7.7 / +5.4
     - +7.7 (signoff)
     - 0
     - +11.3 (signoff)
     - 0
     - 0 (router)
     - 3,263 (standard cells, signoff)
   * - latency_monitor north
     - release 1.1 (a863ea6)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +3.5 / +7.7
     - +3.5 (signoff)
     - 0
     - +8.5 (signoff)
     - 0
     - 0 (router)
     - 3,286 (standard cells, signoff)
   * - table_stage
     - release 1.2, first run (7cbddfc), one run from an empty build folder
     - GDS, ``signoff`` SIGNOFF PASS (28 checks)
     - +15.4 (signoff)
     - 0
     - +12.9 (signoff)
     - 0
     - 0 (router)
     - 2,089 (standard cells and spares, signoff)
   * - latency_monitor base
     - release 1.2, first run (7cbddfc)
     - GDS, ``signoff`` SIGNOFF FAIL (equiv, rtl, clocks); flat timing +6.6 / +12.9
     - +6.6 (signoff)
     - 0
     - +13.4 (signoff)
     - 0
     - 0 (router)
     - 3,303 (standard cells and spares, signoff)
   * - latency_monitor north
     - release 1.2, first run (7cbddfc)
     - GDS, ``signoff`` SIGNOFF FAIL (equiv, rtl); flat timing +5.3 / +11.0
     - +5.3 (signoff)
     - 0
     - +11.0 (signoff)
     - 0
     - 0 (router)
     - 3,308 (standard cells and spares, signoff)
   * - latency_monitor north
     - ECO with the 40 ps port register rule (3c50b93) on the resumed release databases of e89342a, three rounds at seven threads
     - GDS, ``signoff --only slack,clocks``: clocks PASS (port skew 27.9), slack FAIL
     - -0.19 (signoff)
     - -0.19
     - +10.6 (signoff)
     - 0
     - \-
     - \-
   * - table_stage
     - release 1.2 (519e55f), release run from an empty build folder
     - GDS, ``signoff`` SIGNOFF PASS (28 checks)
     - +15.4 (signoff)
     - 0
     - +12.9 (signoff)
     - 0
     - 0 (router)
     - 2,089 (standard cells and spares, signoff)
   * - latency_monitor base
     - release 1.2 (519e55f)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +10.1 / +7.4
     - +10.1 (signoff)
     - 0
     - +8.8 (signoff)
     - 0
     - 0 (router)
     - 3,303 (standard cells and spares, signoff)
   * - latency_monitor north
     - release 1.2 (519e55f), 57 early port registers behind 8 delay buffers in the ECO
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +24.3 / +6.2
     - +24.3 (signoff)
     - 0
     - +10.9 (signoff)
     - 0
     - 0 (router)
     - 3,286 (standard cells and spares, signoff)
   * - table_stage
     - release 1.2 (3cb5241), release run from an empty build folder; own steps 35 of 35
     - GDS, ``signoff`` SIGNOFF PASS (28 checks); final DEF, GDS, SPEF and netlist as in the 519e55f run
     - +15.4 (signoff)
     - 0
     - +12.9 (signoff)
     - 0
     - 0 (router)
     - 2,089 (standard cells and spares, signoff)
   * - latency_monitor base
     - release 1.2 (3cb5241)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +10.1 / +7.4; final DEF, GDS, SPEF and netlist as in the 519e55f run
     - +10.1 (signoff)
     - 0
     - +8.8 (signoff)
     - 0
     - 0 (router)
     - 3,303 (standard cells and spares, signoff)
   * - latency_monitor north
     - release 1.2 (3cb5241)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +24.3 / +6.2; final DEF, GDS, SPEF and netlist as in the 519e55f run
     - +24.3 (signoff)
     - 0
     - +10.9 (signoff)
     - 0
     - 0 (router)
     - 3,286 (standard cells and spares, signoff)
   * - latency_monitor north, patched
     - release 1.3 (0ae0366): engineering change 1, release run (release_1_3.rst, "Release run of 0ae0366"; development runs 13 and 14 gave the same)
     - GDS, ``signoff`` (ECO configuration) SIGNOFF PASS (30 checks); frozen 13 of 13; flat timing +24.1 / +6.6; 23 spare cells, 49 nets rerouted; patch closed in 5 route attempts
     - +24.1 (signoff)
     - 0
     - +10.9 (signoff)
     - 0
     - 0 (router, checker and signoff routing)
     - 3,286 (standard cells and spares, signoff)
   * - latency_monitor base, patched
     - release 1.3 (0ae0366): engineering change 1, release run (release_1_3.rst, "Release run of 0ae0366"; development runs 13 and 14 gave the same)
     - GDS, ``signoff`` (ECO configuration) SIGNOFF PASS (30 checks); frozen 13 of 13; flat timing +10.0 / +7.5; 23 spare cells, 51 nets rerouted; patch closed in 3 route attempts
     - +10.0 (signoff)
     - 0
     - +8.8 (signoff)
     - 0
     - 0 (router, checker and signoff routing)
     - 3,303 (standard cells and spares, signoff)
   * - latency_monitor north
     - release 1.4 candidate (41305fc): clock trunk, engineering change 1 in the RTL, release run (release_1_4.rst)
     - GDS, ``signoff`` SIGNOFF FAIL (23 passed; grid, ir, routing, lvs, parasitics and drc failed on the trunk's cells and nets); mean clock arrival 342.0 ps at SS
     - +10.4 (signoff)
     - 0
     - +6.8 (signoff)
     - 0 (global route)
     - 8 router-rule markers and 13 DRC markers on trunk nets, one trunk net open
     - \-
   * - latency_monitor north
     - trunk development run 6 (clock_trunk.rst): trunk guides replaced after global route
     - detailed route of the first 351684a run's global route
     - \-
     - \-
     - \-
     - 0 (global route)
     - 0 (router)
     - \-
   * - table_stage
     - release 1.4 (2d6c0f8): release run (release_1_4.rst, "Release run of 2d6c0f8")
     - GDS, ``signoff`` SIGNOFF PASS (28 checks); byte for byte release 1.2
     - +15.4 (signoff)
     - 0
     - +12.9 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 2,089 (signoff)
   * - latency_monitor base
     - release 1.4 (2d6c0f8): clock trunk at single width with double spacing, engineering change 1 in the RTL, release run (release_1_4.rst)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +26.7 / +12.9; mean clock arrival 361.6 ps at SS; ECO changed no cell in 3 rounds
     - +26.7 (signoff)
     - 0
     - +13.3 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 3,222 (signoff)
   * - latency_monitor north
     - release 1.4 (2d6c0f8): as ``base``, release run (release_1_4.rst)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +18.9 / +10.0; mean clock arrival 351.9 ps at SS; ECO changed no cell in 3 rounds
     - +18.9 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 3,283 (signoff)
   * - table_stage
     - run of 9238b5a (RTL of ef429c6, first repair): make signoff from an empty build folder, 45 passed, 3 failed (release_1_5.rst, "Run of 9238b5a")
     - GDS, ``signoff`` SIGNOFF PASS (28 checks); the same layout as release 1.5
     - +11.7 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 2,082 (signoff)
   * - latency_monitor base
     - run of 9238b5a: as the partition; own top check failed (reset flop 43.2 um from its pin)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +6.5 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - \-
   * - latency_monitor north
     - run of 9238b5a: as the partition
     - GDS, ``signoff`` SIGNOFF PASS (29 checks)
     - +3.7 (signoff)
     - 0
     - +10.7 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - \-
   * - table_stage
     - release 1.5: RTL of c977dad (six faults repaired), built from an empty build folder, make signoff 48 passed, 0 failed (release_1_5.rst)
     - GDS, ``signoff`` SIGNOFF PASS (28 checks); 5-bit epoch widens the bucket tag
     - +11.7 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 2,082 (signoff)
   * - latency_monitor base
     - release 1.5: as the partition; ECO route attempts in sessions of their own (release_1_5.rst)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +10.4 / +11.2; mean clock arrival 351.2 ps at SS; ECO added no cell
     - +10.4 (signoff)
     - 0
     - +13.2 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 4,509 (signoff)
   * - latency_monitor north
     - release 1.5: as ``base`` (release_1_5.rst)
     - GDS, ``signoff`` SIGNOFF PASS (29 checks); flat timing +2.3 / +11.1; mean clock arrival 353.8 ps at SS; ECO put 31 port registers behind 5 delay buffers
     - +6.9 (signoff)
     - 0
     - +11.1 (signoff)
     - 0
     - 0 (router, signoff routing and drc)
     - 4,643 (signoff)

Records: ``table_stage_place.rst`` (partition placement and first clock tree),
``latency_monitor_place.rst`` (top placement of both revisions), ``table_stage_route.rst``
(partition clock tree, routing and sign-off), ``latency_monitor_route.rst`` (top clock
tree, routing of both revisions), ``make_signoff_clean.txt`` (the clean-checkout run at ``44f583e``), ``worst_paths.rst``,
``partition_views.rst``, ``handoff_views.rst``, ``release_1_0.rst`` (release 1.0),
``release_1_1.rst`` (release 1.1), ``release_1_2.rst`` (release 1.2), ``release_1_3.rst`` (release 1.3), ``release_1_4.rst`` (release 1.4), ``release_1_5.rst`` (release 1.5), ``clock_trunk.rst`` (the tops' clock trunk) and ``mutant_proofs.rst`` (formal checks of the surviving
mutants).
