table_stage clock tree and routing at 943 ps
============================================

The partition was taken from synthesis to GDS with ``make table_stage-final`` in
build/table_stage, on the RTL with the valid array gated in eight groups of sixteen rows. The
netlist has 13,870 cells (2,897 um2) with 13 clock gates and 2,127 scan flops in four chains of
531 or 532. The die is 75.015 x 82.301 um. Timing after the tree is read at each corner on its own
(``flow/common/report_timing.tcl`` style, placement parasitics, M5 clock wires), in mode ``func``.

Clock tree
----------

With the macros' clock pins and 13 gates on the root, the tree builder still treats the gates as
macro sinks, clusters them by four and balances the 8 ungated flops behind a chain of eight to ten
BUFx12f delay buffers. A flop behind a gate sees, at SS::

    72.2   ^ clk (in)                      BUFx2 driver of the SDC
    25.1   ^ clkbuf_0_clk/Y                BUFx12f_ASAP7_75t_SL
    19.1   ^ clkbuf_1_0__f_clk/Y
    21.1   ^ clkbuf_leaf_2_clk/Y
    29.3   ^ u_p1_gate.u_icg/GCLK          ICGx1_ASAP7_75t_R
    19.2   ^ clkbuf_0_p1_clk/Y
    27.2   ^ clkbuf_1_0__f_p1_clk/Y
    31.5   ^ clkbuf_leaf_15_p1_clk/Y
   238.4   ^ p1_row[170]$_DFF_P_/CLK

Three changes were kept:

- the tree is built of BUFx12f in SLVT only (CTS_BUF_LIST), with leaf clusters of 30 within
  40 um;
- the gates are swapped to ICGx4_ASAP7_75t_SL before the tree (ICG* is barred from sizing),
  which took 17 ps off the mean arrival;
- the macros' clock pins leave the net before the tree. After it, each macro gets a BUFx16f
  beside its pins, fed from the nearest leaf net of the gates' tree through one to three BUFx2
  stages, added one at a time until the macro is within 10 ps of the flops' mean arrival.
  Hung one level up the tree, the macros were 84 ps early and commit missed setup into wen_in by
  3.5 ps; hung on the ungated flops' tree, they were 70 ps late, behind the delay chain.

Insertion delay (mean clock arrival at the flops, macros aside):

==========================================  ==========  ==========  ==========
corner                                      mean (ps)   min (ps)    max (ps)
==========================================  ==========  ==========  ==========
SS, BUFx2 on the clock port (sign-off SDC)  226.4       196.2       252.6
SS, clock pin undriven (as the views)       145.6       121.2       165.7
FF, BUFx2 on the clock port                 131.9       113.9       149.9
==========================================  ==========  ==========  ==========

The 150 ps target is met from the partition's clock pin, on the mean, and missed by 16 ps at the
latest flop. The BUFx2 that the SDC puts on the port adds about 80 ps at SS, because it drives
the root buffer's input. The latest flops are behind a gate, 2 to 3 levels of the gated tree and
2 to 3 levels of the gates' tree. A shorter tree would need the gates clustered by hand, which
was not tried.

The four macros end at 221 to 226 ps against a mean of 226 ps (SS, driven port).

Routing
-------

The first detailed route stopped in its first pass::

    [WARNING DRT-0418] Term g_macro\[0\].u_macro.u_regfile/rdata_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net macro_clk_3_0 in worker of routeBox ( 63840 63840 ) ( 67830 67830 ).

Every net that failed ends on a macro pin. The macros stood on the core's south edge at
y = 1.080 um, which puts their M4 pins 24 nm off the M4 tracks (offset 0.012, pitch 0.048). The
stack is now raised to the first position that puts the pins on the tracks (y = 1.104 um), and
the router found every pin. Global route had no overflow in either run (21.8% of the M2 to M6
resources used). Detailed routing took 32 minutes on 8 threads, from 4,683 violations after the
first pass to 17 after the fourth and none at the end.

========================  ==========  ==========  ==========  ==========
stage                     WNS SS      hold SS     WNS FF      hold FF
========================  ==========  ==========  ==========  ==========
after the tree            +8.9        +40.0       +59.2       +15.0
global route (flow)       +11.7 (SS and FF together, hold +15.0)
sign-off, func            +11.4       +40.8       +58.4       +13.2
sign-off, shift           +2,757      +40.8       +2,871      +13.2
========================  ==========  ==========  ==========  ==========

Slack is in ps. Sign-off's TT figures are +42.3 (setup) and +24.8 (hold). The four hold repairs
added 404 buffers after the tree and 33 after global route.

The views were written from 6_final.odb with ``make table_stage-views``. The slow view's mean
clock arrival is 142.1 ps and the fast view's 95.9 ps, from the undriven clock pin.

Sign-off
--------

``signoff run signoff/table_stage.toml`` was run in two parts: the RTL checks (lock, design,
bench, coverage, mutants) while the layout was built, and the rest on the final layout. Two
checks failed and are listed as pending:

- electrical: 62 SE pins of the valid array (71 at FF) have 0.384 ns of slew at SS against
  0.32 ns, on the scan enable net. Global route estimated them under the limit, so its repair
  left them. The flow now repairs with a 20% slew margin after global route (SLEW_MARGIN).
- parasitics: 16 of 14,706 loaded nets lack full parasitics. Those named end on the scan port
  buffers that the stitch created, whose names carried the port's brackets
  (``scan_out[2]_buffer``). The stitch now names them ``scan_out_2_buffer``.

The same names stopped power and ir (``instance scan_out\[1\]_buffer:A not found``), so neither
was measured. Routing passed with no marker, open or short, so the nets are whole. Neither fix
has been run yet; both need the flow again from the floorplan.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, drc, lvs, corners, slack, clocks, sdc,
constrained, exceptions. The verdict is FAIL on electrical, parasitics, power, ir and record
(no row in runs/signoff.csv yet), all listed as pending. drc ran on 36 of 72 windows and found
no judged marker (10,300 markers in rules that stock blocks break too). N/A: antenna (no rules in the kit), frozen, rebuilt.

Second run: slew margin and scan buffer names (route-3)
--------------------------------------------------------

The flow was run again from the floorplan with both fixes (``make table_stage-final``, 8
threads, 52 minutes). Global route ended with no overflow and setup at -8.5 ps against the flow's
10 ps margin. ``signoff run signoff/table_stage.toml -j 6`` took 22 minutes::

    SIGNOFF FAIL table_stage (not signed off): 23 passed; failed: power, parasitics, electrical;
    open: ir, record
    fail pending/slew/*: nothing fails under the pending row table_stage:electrical:slew/*: remove the row
    fail pending/*: nothing fails under the pending row table_stage:parasitics:*: remove the row
    fail drop/VDD: 0.70814 % (at most 0.5), 4.96 mV at g_macro[2].u_macro.u_regfile (69.746, 18.048)

Electrical, parasitics and power failed only because their pending rows no longer matched a
miss, so the rows were removed. Setup was +12.9 ps and hold +11.4 ps; power 40.9 mW.

The static drop missed the partition's 0.5% share on both rails, at the four macros (0.70% to
0.71%). The largest currents in ir/VDD.current.csv are the M5 to M6 vias above the macros, about
1.1 mA each: a macro's 4.3 mA leaves the grid through the one or two M5 straps that cross its
8.36 um width at a 5.4 um pitch. The M5 pitch was halved to 2.7 um, which puts three or four
straps over each macro and doubles the M4 to M5 vias into its rails.

Third and fourth runs: partition supply grid (route-4, route-5)
---------------------------------------------------------------

With M5 at 2.7 um (route-4) the drop fell to 0.585% on VDD, and VSS passed. The worst point was
no longer a macro but its clock buffers::

    fail drop/VDD: 0.585 % (at most 0.5), 4.09 mV at macro_clkbuf_2_0 (62.856, 32.67)

The BUFx16f that drives a macro's clock pins was placed on the pins and legalized to the row end
beside the macro, where the macro's own current already drops the rail. Route-5 put M6 at 2.7 um
as well (30 supply pin shapes a net in place of 15) and placed those buffers 4 um inward of the
pins. ``signoff run signoff/table_stage.toml -j 6 --record`` on route-5 (23 minutes)::

    SIGNOFF PASS table_stage: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==========  ==========  ==========
figure                      route-3     route-4     route-5
==========================  ==========  ==========  ==========
IR drop, worst rail         0.708%      0.585%      0.380%
setup slack, func SS (ps)   +12.9       +14.0       +13.9
hold slack, func FF (ps)    +11.4       +12.0       +13.2
power (mW)                  40.9        40.9        40.9
cell area (um2)             2,083       2,083       2,083
==========================  ==========  ==========  ==========

Route-5's other figures: shift setup +2,771 ps, clock latency 216 ps from the driven port
(SS), skew 24.7 ps, port skew 13.8 ps, clock slew 33.5 ps, wire length 86,120 um, 13,866 cells at
synthesis. An earlier run of the route-5 database failed only on the pending rows of ir and
record, which no longer matched a miss, so those rows were removed and the run repeated. The
figures are in runs/signoff.csv, and the tool's verdict lines in table_stage_signoff.txt.

A scan shift simulation through the four chains passed on route-5 (``make scan-stage``: 2,329
bits checked, longest chain 532), as did the floorplan check on the placed database (42 items).

The hand-off views of route-5 were written with ``make handoff-table_stage`` (2 minutes); their
checksums, as that target writes them, are in table_stage_handoff.sha1.
