Clock trunk of the tops
=======================

The trunk and its balancing were developed on copies of release 1.3's placed tops
(``3_place.odb`` of the release run of ``0ae0366``, so without STATUS), by running the flow's
tree step and then its global route step in a scratch work folder at three threads a revision.
Figures are the tree step's own estimates at SS (placement parasitics, clock wires at M5's
resistance, no derate), read from its log (``post_cts:`` lines) and ``clock_pins.txt``. The
release run of release 1.4 (runs/release_1_4.rst) gives the sign-off figures.

Layer and track
---------------

The floorplan script reads the partitions' top edge (87.301 um) and the lowest macro edge
(90.576 um, the same in both revisions, because the macros are centred in ``north``'s strip).
It puts the trunk on the M4 track 1.6 um above the partitions, y 88.908 um, which has 1.7 um to
the macros. M4 is the lowest horizontal layer that the macros leave free outside their
footprints, and M6, the next, is the layer that ``north``'s buses use over the macros. The
trunk's buffers stand on the first row above the partitions' halo (y 89.301 um) beside the pins
of ``u_stage0`` to ``u_stage2``. In both revisions a macro's halo covers that row from x 45.7 to
130.1 um (``north``) or over the centred macros (``base``), so the buffer beside ``u_stage1``
(``north``) or ``u_stage2`` (``base``) moves east past it. The segments are then 59 to 89 um,
and the one under ``north``'s macros is unbuffered for 87 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result (``base`` / ``north``)
   * - 1
     - ``BUFx12f`` trunk, drops and sub-roots straight on the trunk, sub-roots at their sinks'
       centres
     - far pin ``u_stage3`` 213.8 / 213.5 ps, so a mean of 355.9 / 355.6 ps; the balancing read
       every register in every round and did not end in 4 minutes
   * - 2
     - ``BUFx24`` trunk buffers
     - worse: 364.0 / 365.4 ps, because their input capacitance sits at the far end of each
       segment's wire
   * - 3
     - ``BUFx12f`` again; sub-roots on the trunk's row; a group's mean read once and then
       followed at its sub-root's output
     - as run 1 as built; after balancing the far pin read 10.7 ps earlier (345.2 ps, ``base``),
       because delay buffers (``BUFx2``) had taken the place of sub-root inputs (``BUFx12f``)
       on the trunk
   * - 4
     - one delay buffer ahead of every branch but the far drop before measuring
     - ``u_stage2``'s drop, now the latest, set the target (357.7 ps) and the mean came out at
       364.1 ps (``base``)
   * - 5
     - every branch but the far drop leaves the trunk through a ``BUFx2`` tap from the start,
       and a stretch taps the net that arrives at the trunk buffer beside its pin (the
       committed tree step)
     - far pin 195.1 / 189.6 ps, unchanged by the balancing; mean 339.7 / 332.7 ps (release 1.3:
       406.0 / 420.0 ps in the same estimate); groups within 330.0 to 344.9 / 326.7 to
       337.6 ps; 63 / 62 delay buffers
   * - 5, global route
     - run 5's tree step and the flow's global route
     - no overflow on any layer in either revision; setup slack +15.7 / +20.8 ps after the
       stage's repair
   * - first release run of 351684a, ``north`` (stopped)
     - the committed tree step on the new RTL, routed by the flow
     - no global-route overflow, but global route sent ``clock_trunk_0_clk`` (T0 to T1, under
       the macros) down the channel east of ``u_stage0``, along the south margin at y 4.5 um and
       back up east of ``u_stage1``: 154 um of M4 and 170 um of M5 for an 87 um segment. The M4
       rows above ``u_stage1`` carry its pins' escapes, and global route's 0.57 um cells there
       had no room for a net of the trunk's double-width rule. Routed parasitics would have put the partitions
       behind that segment about 70 ps late, so the run was stopped
   * - 6, ``north``, detailed route of that run's global route
     - the trunk nets' route guides replaced after global route by the plan's (M4 over y 87.78
       to 90.06 um, M5 columns to pins outside), trunk_guides.tcl
     - the trunk lies in the band: ``clock_trunk_0_clk`` 90.9 um of M4 (79.2 um at y 89.532 um)
       and 8.8 um of M2 and M3 at its pins; detailed route ended with 0 violations in 16.8
       minutes at eight threads (the flow's own route of the same run: 22.2 minutes at seven)

Drawing the trunk as wiring ahead of global routing was tried on a copy of the tree step's
``north`` database with only the trunk's nets left. Global route takes a net with wiring for
routed and gives it no guides, and detailed route then keeps the wiring and connects none of its
pins, and still reports no violation. Wiring drawn to every pin (V1 on the pin, M2, M3 down to the
M4 run) was connected but left four same-net M1 spacings at ``BUFx2`` pins, and detailed route
stops with DRT-0255 on a net whose own wiring it has to rip up without guides. The guides above
keep the trunk in its rows without that risk, but not on the exact track (signoff/pending,
``trunk_preroute``).

Width of the trunk's rule
-------------------------

The release run of ``41305fc`` routed the trunk at double width and spacing, and the kit's M4 to
M7 width and bend rules failed at its jogs (runs/release_1_4.rst), so ``565c32b`` keeps double
spacing at the layers' own width. The tree step's estimate reads the rule's width: in the
release run of ``565c32b`` the far pin came out 366.2 ps (``base``) and 359.7 ps (``north``) as
built, against 337.4 and 333.0 ps at double width, so the estimated mean rose by about 27 ps.
Extracted, the difference is smaller. On ``north``'s routed database before its ECO, with the
ECO's own extraction of sign-off (``SS.spef``), the registers' mean with a 5% late clock derate
read 353.7 ps, against 350.8 ps on the final database of ``41305fc`` read the same way, where
sign-off's mean was 342.0 ps.

Release run
-----------

In the release run of ``2d6c0f8`` (runs/release_1_4.rst), with the single-width rule, the
sign-off databases gave a mean arrival at SS of 361.6 ps (``base``) and 351.9 ps (``north``), and
the far partition pin arrived at 216.3 and 207.0 ps. The tree step's estimates of the same run
were not read for this record. The double-width run of ``41305fc`` had given 338.0 and 342.0 ps,
so the single width cost 23.6 ps in ``base`` and 9.9 ps in ``north`` at sign-off.

Trunk on M6
-----------

A probe of the trunk's layer, after the release run and outside the flow, on that run's
databases (build of ``2d6c0f8``). ``scripts/trunk_layer_probe.tcl`` read each top's global-route
database (``5_1_grt.odb``), gave the trunk nets the plan's guides with the long run on M6 over the
same rows (y 87.78 to 90.06 um) and M5 columns from every pin (``::trunk_band_layer`` in
flow/latency_monitor/trunk_guides.tcl; the flow keeps M4), routed the whole design in detail at
seven threads (22.6 and 23.3 minutes, 0 violations in both) and extracted it with the platform's
RC rules. The release run's own routed databases (``5_route.odb``, trunk on M4) were extracted the
same way as the reference. ``scripts/trunk_layer_measure.sh`` then ran the clock report's SS
session on each. The tree and its delay buffers are the release run's, balanced for M4; nothing
was balanced again.

=============================================  =================  =================
SS, probe extraction, ps                       ``base`` M4 / M6   ``north`` M4 / M6
=============================================  =================  =================
far partition pin ``u_stage3/clk``             215.9 / 200.2      209.0 / 194.1
nearest partition pin ``u_stage0/clk``         225.1 / 223.0      207.7 / 205.8
mean clock arrival at the top's registers      361.2 / 350.3      353.7 / 344.1
=============================================  =================  =================

The reference reads within 1.8 ps of sign-off's means (361.6 and 351.9 ps). On M6 the trunk nets
lay 78.6 to 99.4 um of M6 each and under 20 um of M5 (``base``). The far pin came 15 ps earlier
in both revisions, and the mean 10 to 11 ps earlier without any new balancing; the near drops
and the groups, still delayed for the M4 trunk, now arrive up to 23 ps after the far pin, so a
tree balanced for M6 should bring the mean close to the far pin plus the partition's insertion,
about 345 ps in ``base``. That was not run. Neither probe database went through sign-off (its
``drc`` reads M6 jogs by the kit's rules, which the router's 0 violations do not prove).
