table_stage placement at 943 ps
===============================

The partition was synthesized, floorplanned and placed with ``make ci-table_stage-place``, then
taken through the clock tree with ``make table_stage-cts``, in build/table_stage. Timing below is
the slow corner (SS, 0.63 V, 100 C) with the flow's constraints, placement parasitics, scan flops,
clock gates, derates and uncertainty, read by ``make table_stage-timing-place`` on 3_place.odb.
The layout image is table_stage_place.png (``make table_stage-image``).

This record covers the RTL before the valid array was gated in groups. The runs after it are in
table_stage_route.rst.

Size and outline
----------------

The first synthesis gave 11,842 cells with the four macros (2,740 um2, 2,117 flops). The RTL
changed during the session, and the last run had 11,717 cells and 2,119 flops.

=============================================  ======================================
item                                           value
=============================================  ======================================
die                                            73.00 x 80.08 um
core                                           (1.08, 1.08) to (71.87, 78.84), 5,505 um2
height / width                                 1.098
utilization after placement                    53.3% (cells and macros over the core)
SLVT share after placement                     16.7% of cells
scan chains                                    4 of 529 to 530 flops, all SDFH
clock gates on scan_en                         133
=============================================  ======================================

Cause and fix
-------------

The first placed run missed by 350 ps. Every worst path ran from scan_en to an SE pin. The flow
leaves scan_en free, so it was timed at 943 ps with the probe budget, and the fanout repair had
strung eight BUFx24 in a row. scan_en only changes under the 4 ns scan clock, so the flow branch
of the SDC now gives it four cycles. Sign-off holds it by case analysis and never reads that
branch.

The port paths were left. room took 184 ps from the clock against 125, because SDF* was barred
from sizing and the stock place stage runs no setup repair. scan_out took 207 ps against 150. The
scan flops may now be sized after synthesis, a setup repair follows the resize step, and scan_out
has a budget of half the cycle in functional mode.

===============================================  =========  =========  ==================================
run                                              WNS (ps)   TNS (ps)   worst path
===============================================  =========  =========  ==================================
first RTL, stock place stage                     -350.5     -149,404   scan_en to SE through 8 buffers
same database, scan_en over four cycles          -58.7      -589       room flop to room, 184 ps
first RTL, scan flops sized, setup repair        -1.6       -1.6       result_largest[22] flop to pin
last RTL, same flow                              -0.4       -0.4       result_largest[7] flop to pin
===============================================  =========  =========  ==================================

In the last run room has 14 ps to spare and commit 16 ps. The worst path between registers has
1.4 ps: p3_wrote_tag to p2_valid_after[3], 17 gates through the late select.

After the clock tree
--------------------

Setup holds at SS (worst +3.6 ps), but the tree misses its targets:

- insertion delay at SS is 307 to 487 ps against 150, with 155 to 181 ps of skew. The root net
  has the four macros and 133 clock gates as its sinks, and the builder puts them on a macro tree
  clustered by four. A flop behind its gate sees 69 ps at the port (the BUFx2 driver), 66 in the
  root buffer, 62 in two balancing buffers, 82 in the H-tree, 39 in the ICGx1 and 87 in the gated
  tree. Clustering the gates by 30 within 25 um and freeing ICG sizing changed nothing (302 to
  457 ps).
- hold misses by 8.7 ps at SS and 20.1 ps at FF, from commit to the macros' wen_in, where the
  repair stopped with RSZ-0064.

Routing, the final report and the hand-off views were not run.
