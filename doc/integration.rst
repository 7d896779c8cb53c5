Integration notes for the latency monitor
=========================================

The top ``latency_monitor`` is a rectangle of about 2.5:1 that holds four hardened copies of
``table_stage`` in a row along its south edge and its own logic in the strip above them. It is
delivered in two revisions. ``north`` has the same width as ``base`` and is 10.8 um lower, so that
a parser stage of the neighbouring pipeline can use the strip along its north edge. Both
revisions have the same partitions at the same places and the same west, south and east pins.
Figures come from the release run of release 1.5 (runs/release_1_5.rst) unless another run is
named.

Outline
-------

The outline follows from the size of the partition's abstract, 75.129 x 82.426 um:

* the partitions stand 5 um above the south edge, 5.04 um from the west edge, with channels of
  10.023 um (the partition origins are kept on the 48 nm grid of the M5 tracks);
* the width is four partition widths plus 40 um, rounded up to 0.216 um;
* the ``base`` height is the larger of width / 2.5 and (5 + 82.301 + 40) / 0.92 um, rounded up
  to 0.54 um (two rows);
* the ``north`` height is 0.92 times the ``base`` height, rounded down to two rows, so that the
  strip given to the neighbour is at least 8% of the ``base`` height.

=================================  ===========================  ===========================
item                               ``base``                     ``north``
=================================  ===========================  ===========================
die                                340.632 x 138.78 um          340.632 x 127.44 um
die area, goal at most 47,300 um2  47,273 um2                   43,410 um2
partition origins                  x = 5.04, 90.192, 175.344,   the same
                                   260.496 um, y = 5.0 um
strip above the partitions         51.354 um                    40.014 um
strip given to the neighbour       none                         11.34 um along the north edge,
                                                                8.17% of the ``base`` height
=================================  ===========================  ===========================

Release 1.1 rounded the ``north`` height up, to 127.98 um, which left the neighbour 10.80 um or
7.8% (design review, D15). The partition's own die is 75.129 x 82.426 um (6,193 um2, goal at most
6,200 um2). Release 1.5's partition is 0.114 um wider and 0.125 um taller than release 1.4's,
because the 5-bit epoch widens its bucket tag.

The four flow-state macros stand upright in the strip, 24 um apart (x = 134.316 to 206.316 um in
``base``), with their pins facing west. The event input flops sit under the north pins and the
collector and output stage at the east end.

Pins
----

North and south pins are on M5, west and east pins on M4, 24 nm wide and 192 nm deep, on the
tracks of their layer. The generated tables ``runs/pin_order_base.csv`` and
``runs/pin_order_north.csv`` give every pin's edge, layer, coordinates and order along its edge.

==========================================================  =====  ============================================
pins                                                        edge   position
==========================================================  =====  ============================================
``clk``                                                     west   *y* = 107.436 um, the middle of the strip
                                                                   of ``north`` above the partitions
``rst_n``                                                   west   1.92 um below ``clk``
``event_valid``, ``event_data[0]`` to ``event_data[127]``   north  0.576 um apart from west to east in this
                                                                   order, centred on the die's vertical axis
``sample_ready``, ``sample_valid``, ``sample_data[0:63]``   east   0.48 um apart from north to south in this
                                                                   order, ``sample_data`` from bit 0, centred
                                                                   on the ``clk`` height
``scan_in[4P+k]``, ``scan_out[4P+k]``                       south  right under ``scan_in[k]`` and
                                                                   ``scan_out[k]`` of ``u_stageP``
``scan_in[16]`` to ``scan_in[19]``                          south  0.96 um west of the middle of the west
                                                                   margin (16) and of the three channels
``scan_out[16]`` to ``scan_out[19]``                        south  0.96 um east of the same points
``scan_en``                                                 south  2.88 um east of the middle of the channel
                                                                   between ``u_stage1`` and ``u_stage2``
==========================================================  =====  ============================================

The north pins keep their order and x positions in ``north`` and move down with the edge. The
west and east pins lie between the partitions' top edge and the ``north`` outline, so both
revisions have them at the same coordinates. The flow's revision comparison checks this on the
final databases of both revisions, and the pin order check compares the two tables.

Against release 1.4 the wider and taller partition moved the pins in both revisions: the north
pins 0.096 um east (they stay centred on a die 0.216 um wider), the west and east pins 0.048 um
up and the east edge 0.216 um east, and the south scan pins with their partitions' pins, by 0 to
0.480 um east. Their order is unchanged.

Clock
-----

One clock enters at ``clk``. A root buffer beside the pin drives a trunk that runs down the west
margin and east on M4 just above the partition row, under the flow-state macros, with a buffer
beside each of the first three partition pins (specification, "Clocks, scan and clock gates"):

* each partition's ``clk`` (at the centre of its north edge) is fed by a drop from the trunk
  point above it, which ends in a ``BUFx12f`` beside the pin;
* the top's registers hang on trees that the tree builder grows below sub-roots on the trunk,
  one for each partition's stretch of the strip and one for that stretch's port registers, so
  that a crossing between the top and a partition, or between two partitions, shares the trunk
  up to the branch point;
* every branch but the far partition's drop leaves the trunk through a ``BUFx2`` tap, and
  delay buffers behind the taps bring every group and every near drop to the far partition
  pin's arrival plus the partition's insertion delay;
* a macro's ``rclk`` and ``wclk`` get a chain from the register tree that arrives at the mean;
* after routing, the ECO still puts a port register that the tree clocks more than 40 ps before
  the mean at SS, or more than 15 ps before it with under 20 ps of setup slack at its data input,
  behind a delay buffer (``eco_clock_delay*``) on its leaf; in release 1.5 it moved 31 of
  ``north``'s ``sample_data`` registers behind five buffers, and none in ``base``.

The mean clock arrival at the registers, from ``clk`` with a ``BUFx2_ASAP7_75t_R`` driving it, is
the insertion delay that chip integration balances the neighbours' clocks to. Port budgets count
from it.

===================================================  ========  ========  ========
mean clock arrival at the registers                  SS        TT        FF
===================================================  ========  ========  ========
top ``base``, from ``clk``, release 1.5              351.2 ps  269.5 ps  226.0 ps
top ``north``, from ``clk``, release 1.5             353.8 ps  270.0 ps  225.4 ps
top ``base``, release 1.4                            361.6 ps  277.7 ps  233.0 ps
top ``north``, release 1.4                           351.9 ps  268.7 ps  224.7 ps
partition, from its ``clk`` pin (its views)          141.8 ps  111.3 ps  95.4 ps
===================================================  ========  ========  ========

The figures that neighbours balance to change with release 1.5 to its rows above. They are the
own clock report's means over the top's 5,084 clocked registers, each arrival midway between the
early and the late clock, as signoff takes it for the port budgets (``own-clock-report-*`` of the
release run; runs/release_1_5.rst, "Clock of both tops"). The target was at most 350 ps at SS;
``base`` misses it by 1.2 ps and ``north`` by 3.8 ps (signoff/pending, ``clock_arrival_ss``).
The partition's are
measured on the routed partition when its views are written, with no driving cell on its clock
pin.

At the partition pins, release 1.5 measures at SS:

======================  ==================  ==================
                        ``base``            ``north``
======================  ==================  ==================
``clk`` arrival         209.8 to 216.5 ps   201.7 to 211.2 ps
``clk`` slew, most      17.0 ps             17.5 ps
======================  ==================  ==================

The partition's views hold for a ``clk`` slew of at most 20 ps at SS, and the own clock report
fails above it. Port registers lie within 29.1 ps (``base``) and 21.0 ps (``north``) of the mean
at SS, TT and FF, against 47.15 ps allowed. Every path between the top and a partition, or
between two partitions, shares the trunk up to its branch point and carries a clock
reconvergence credit of 6.5 to 15.8 ps on its worst path.

Reset
-----

``rst_n`` is asserted asynchronously into ``reset_synchronizer`` (two ``DFFASRHQNx1``, set through
``SETN``) and released on the clock. It needs no timing from outside: the constraints bound its
path to the synchronizer to 500 ps and check no hold on it. It must be low across three rising
edges of ``clk`` (specification, "Reset"), and the monitor accepts events from the fourth rising
edge after it rises. The reset stage behind the synchronizer drives one flop for each partition's
``rst_n`` and one for the top's control logic. Each partition's flop is placed beside that
partition's ``rst_n`` pin, at most 7.2 um from it in either revision.

Scan
----

In shift mode ``scan_en`` is 1 and ``clk`` runs at 250 MHz (4 ns). There are 20 chains on 20
pairs of scan ports. Chain 4P+k enters at ``scan_in[4P+k]``, runs through chain k of
``u_stageP``, then through 146 to 148 of the top's own flops, and leaves at ``scan_out[4P+k]``.
Chains 16 to 19 run through the top's own flops alone. A chain's shift data leaves inverted when
the chain holds an odd number of flops, because the scan flops have only an inverting output.

=====================================  =========  ==========================  =======  ================
chains                                 top flops  partition chain             flops    shift data
=====================================  =========  ==========================  =======  ================
0 to 2, 4 to 6, 8, 9                   148        chains 0 to 2, 533 flops    681      inverted
3, 7                                   147        chain 3, 534 flops          681      inverted
10, 12 to 14                           147        chains 0 to 2, 533 flops    680      as shifted in
11, 15                                 146        chain 3, 534 flops          680      as shifted in
16 to 19                               681        none                        681      inverted
=====================================  =========  ==========================  =======  ================

The chains hold 13,614 flops (8,532 in the partitions and 5,082 in the top), a mean of 680.7, and
are the same in both revisions. With the unload of one pattern overlapped with the load of the
next, a pattern takes 681 shift cycles and one capture cycle, 682 cycles or 2.73 us at 250 MHz,
and *N* patterns take (682 *N* + 681) cycles. The chains are 80 flops longer than release 1.4's,
mostly with the flow state's retirement flags.

The top's chains are stitched after global placement. The stitch reads the partition's own
stitch report and sizes each segment so that every chain is within one flop of the mean. Each
segment takes the top flops nearest in x to its partition's scan output pin, and ends on a flop
of the event bus (``u_event_input.bus_timestamp``), whose input port already makes it a register
at the ports: the flop that drives a scan output port is timed against the port budget and must
be clocked near the mean arrival, which an arbitrary flop of the strip is not. The segments stand
behind the partition chains, so that the partitions' scan inputs stay on their ports, as the
synthesized netlist and the RTL have them. The stitch report gives each chain's partition chain
and segment, and the scan shift check compares them with the partition's report before it
shifts every chain of the routed netlist.

Spare cells
-----------

Every level holds groups of spare cells for metal-only changes. They are placed after global
placement, the scan stitch and resizing, and detailed placement legalizes them. Each group holds
16 cells (1.98 um2):

==============================================================  ======  ==================================================
cells (all ``_ASAP7_75t_R``)                                    count   inputs
==============================================================  ======  ==================================================
``DFFASRHQNx1``                                                 2       ``D`` and ``CLK`` low, ``SETN`` and ``RESETN`` high
``NAND2x1``, ``NOR2x1``, ``INVx1``                              2 each  low
``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``BUFx2``    1 each  low
``TIELOx1``, ``TIEHIx1``                                        2, 1    the group's own ties
==============================================================  ======  ==================================================

Outputs are left open. Half the planned groups sit on the registers where late changes usually
fall: in the partition the configuration registers and the release and match registers of the
bucket checks, in the top the collector and its counters, the configuration registers and the
flow-state update. The rest are added until every register has a group within 22 um. Gates and
ties are ``dont_touch``. The flops are left free, because the tree builder stops on a
``dont_touch`` flop, and their clocks are tied, so they are on no clock tree and in no scan chain.
Every cell and net is named ``spare_<group>_<kind>_<index>``. A change disconnects the tie from
the pins it needs and routes to them.

=============  ======  =====  ===========  ==========================  ==================
level          groups  cells  spare area   share of the cell area      farthest register
                                           before the spares           from a group
=============  ======  =====  ===========  ==========================  ==================
partition      15      240    29.74 um2    1.52% of 1,955.5 um2        20.89 um
``base``       38      608    75.35 um2    1.81% of 4,168.6 um2        21.21 um
``north``      39      624    77.33 um2    1.84% of 4,203.1 um2        21.05 um
=============  ======  =====  ===========  ==========================  ==================

Eight groups of the partition and sixteen of each top sit at the registers where late changes
fall; the rest cover. The tops need more than 1.5% because the strip and the channels are long
and narrow. Distances are Manhattan, from a register to its group's point before legalization.
The figures are the place stage's spare-cell report. The partition's utilization is 52.6%
without the spares and 53.1% with them, against the plan's 50% (own floorplan check).

signoff finds nothing to list for the spare cells: its structure check passes with them in
place, and an ``[[allow]]`` entry naming them fails as a name that matches no finding.

Engineering change 1
--------------------

Engineering change 1 (specification, "Engineering changes") is in the RTL: an acknowledgment with
the reserved syndrome 10 is queued and does nothing, and sets bit 0 of the read-only register
STATUS at ``0x15``. The partition does not use the change. STATUS is a register of the top like any other, on the free-running clock with a synchronous
reset, so it is swapped for a scan flop and stitched into a chain with the rest.

Release 1.3 (``0ae0366``) has the same function as a metal-only patch of release 1.2's tops on
their spare cells, with the STATUS flop outside scan. Its spare use and patch records are kept
with that commit (runs/release_1_3.rst), and it is rebuilt from there.

Port budgets
------------

Port budgets are counted from the mean clock arrival at the top's registers, not from the clock
pin. Chip integration must balance the clocks of the pipeline block (``event_*``) and of the
telemetry block (``sample_*``) to that arrival.

=======================================  =====  ======================================================
ports                                    mode   budget
=======================================  =====  ======================================================
``event_valid``, ``event_data``          func   input arrives at most 425 ps after the edge
``sample_ready``                         func   input arrives at most 613 ps after the edge
``sample_valid``, ``sample_data``        func   output is needed at most 613 ps before the edge
``scan_en``, ``scan_in``, ``scan_out``   func   300 ps outside each way (no meaning in this mode)
``scan_in``, ``scan_out``                shift  1000 ps each way, of 4000 ps
``rst_n``                                both   asynchronous, 500 ps bound to the synchronizer
=======================================  =====  ======================================================

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every port carries 10 fF. Hold is met with
arrivals from 0 ps.

Power feed
----------

The top takes its supply on M9 from bumps. The drop analysis models them as follows:

* bumps on a 25 um checkerboard centred on the die, VDD and VSS alternating, so each rail's
  bumps are 50 um apart along rows and columns;
* each bump has a 16 um square pad and feeds the M9 straps of its net under the pad, at the
  pad's centre line and 6 um above and below it.

The mesh is M9 (1.6 um straps, a VDD and VSS pair every 8 um) over M8 (1.6 um, a pair every
10.8 um) over M7 (0.544 um, a pair every 10.8 um). The M7 straps cross the partitions, and the
via stacks from them land on the partitions' M6 supply straps. Over the flow-state macros the
top's M5 straps stand at 2.7 um.

The requirements allow 3% of static drop per rail. It is shared between the levels, because their
drops add:

==================  =======  ====================================================
level               share    measured (signoff ir, TT, workload activity)
==================  =======  ====================================================
partition           0.5%     0.341% (2.38 mV), from its own M6 pins
top ``base``        2.5%     1.96% (13.7 mV), from the bumps
top ``north``       2.5%     1.90% (13.3 mV), from the bumps
==================  =======  ====================================================

Power at TT with the workload's activity is 211.3 mW for ``base`` and 213.8 mW for ``north``,
of which the macros take about 195.0 mW at the 3 mW a macro that the requirements give. The
top's own logic, by group (own power groups, scripts/power_groups.tcl, with signoff's workload
activity; runs/release_1_5.rst, "Power of the top's own logic"):

===================  ==============================  ==============================
mW, TT, ``func``     ``base``, 1.3 / 1.4 / 1.5       ``north``, 1.3 / 1.4 / 1.5
===================  ==============================  ==============================
clock network        3.595 / 3.323 / 4.483           5.164 / 4.527 / 6.360
registers            4.938 / 4.943 / 6.959           5.046 / 5.052 / 7.080
combinational        3.873 / 3.653 / 4.897           3.647 / 3.583 / 5.332
top own              12.406 / 11.919 / 16.339        13.857 / 13.161 / 18.773
leakage (top own)    0.036 / 0.033 / 0.043           0.040 / 0.038 / 0.052
===================  ==============================  ==============================

Release 1.5's retirement flags (1,024 flops, clocked every cycle) and their lookup raise the
top's own power over release 1.3's (signoff/pending, ``top_power``).

Hand-off views
--------------

``make views`` writes the views of each level and revision from its signed-off database, and
``make signoff`` builds and checks them. The manifests of checksums are kept as
``runs/table_stage_handoff.sha1``, ``runs/latency_monitor-base_handoff.sha1`` and
``runs/latency_monitor-north_handoff.sha1``.

=========================  ======================================================================
view                       content
=========================  ======================================================================
GDS                        the layout; the top's holds the partitions' layouts merged
netlist                    the final netlist; in the top the partitions appear as ``table_stage``
                           cells
LEF abstract               pins with their layers and shapes, obstructions, the outline as SIZE
Liberty                    slow (SS), typical (TT) and fast (FF) timing models, one corner a
                           session, written without a driving cell on the clock port; the tops
                           add an early view of each corner (``_min``)
SPEF                       the flow's extraction of the routed layout (one RC corner)
constraints                the ``func`` and ``shift`` SDCs
pin order                  edge, layer, coordinates and order of every pin
=========================  ======================================================================

Every timing view gives each input a single setup and a single hold value and each output a
clock-to-output table over its load. Each value is written at the edge that makes it
pessimistic: setup at a 320 ps data slew, hold at a 5 ps data edge against a clock edge of 20 ps
at the partition's ``clk`` and 60 ps at the top's. The views are valid within these ranges:

===================  =======================================================================
quantity             valid range
===================  =======================================================================
data input slew      up to 320 ps, set as ``max_transition`` on every data input
clock slew at clk    up to 20 ps (partition) and 60 ps (top) for the hold values
output load          1.44 to 92.16 fF (2.88 to 184.3 fF on the four strongest outputs)
corners              SS (0.63 V, 100 C), TT and FF, one view each, not to be mixed in one
                     session with another corner's view of the same cell
===================  =======================================================================

The top's views carry the sign-off derates (5% on cells and wires, 10% on the flow-state
macro). The view writer leaves them out, so each writer session times every port again from and
to ``clk``, as written and with the derates, and the merge shifts the setup and hold values by
the slack that the derates take and scales the clock-to-output and clock-tree arcs by the ratio
of the arrivals, never towards optimism. A Liberty arc holds one delay, so each corner comes as
two files with the same setup and hold values: ``latency_monitor_CORNER.lib`` holds the late
clock-to-output and is read as the corner's maximum library, and ``latency_monitor_CORNER_min.lib``
holds the early one for hold analysis (``read_liberty -min`` in OpenSTA). A timer given only the
first file reads the late clock-to-output in hold analysis as well. Our instance needs no
further derate. ``rst_n`` has no check in the top's views, because it is asynchronous (see
"Reset"). The partition's views declare ``VDD`` and ``VSS`` as supply pins under a voltage map.

The partition's views remain optimistic against flat timing by the margins per pin group that
the specification gives ("Timing budgets"). In release 1.5 the largest errors are 15.2 ps of
setup and 16.2 ps of hold, both at ``commit`` at SS in ``north`` (runs/release_1_5.rst,
"Partition views"). The top's views, against timing of the top's own
netlist and SPEF with the derates, are optimistic by at most the figures below (ps, worst port of
each group and corner of both revisions, ``func`` mode; 0.0 where the view is pessimistic).
What remains is the wire delay of the output ports' nets, which the writer session does not see.
An integrator who times with the views must keep 12 ps of margin at our ports, which
``make signoff`` checks, or time our netlist and SPEF with our SDCs.

========================================  ========  =========  =========  =========
ports                                     check     SS         TT         FF
========================================  ========  =========  =========  =========
``event_valid``, ``event_data``           setup     0.0        0.0        0.0
                                          hold      0.0        0.0        0.0
``sample_ready``                          setup     0.0        0.0        0.0
                                          hold      0.0        0.0        0.0
``sample_valid``, ``sample_data``         setup     4.4        4.3        4.7
                                          hold      0.0        0.0        0.0
``scan_en``, ``scan_in``, ``scan_out``    setup     1.2        1.1        1.0
                                          hold      0.0        0.0        0.0
========================================  ========  =========  =========  =========

These figures come from ``own-views-ports`` of the release run of release 1.5.

The GDS and SPEF are written with fixed dates (zero in the GDS, 1 January 1970 in the SPEF), so
two builds of one commit at one thread count give the same manifests.

Estimates
---------

The macro ``fakeregfile_128x64`` has only a typical timing view and no power of its own. Its
delays at SS and FF are the typical ones with a 10% derate, its power is the 3 mW a macro of the
requirements, and its layout is its LEF pins and obstructions. The power, the IR drop and every
path through a macro pin are therefore estimates.

Open weaknesses
---------------

* A flow slot whose 5-bit epoch wraps (32 retransmissions, NAKs or replacing requests) is
  retired for 2^24 to 2 x 2^24 ticks (16.8 to 33.6 ms at 1 ns a tick): its requests count as
  insert overflows and its acknowledgments give no sample, so that no old epoch can match
  (interface, "Flow behaviour"). Only the slots that wrapped are retired. Telemetry should read
  a burst of insert overflows on one slot this way.
* The mean clock arrival at SS is over its 350 ps target (351.2 ps in ``base``, 353.8 ps in
  ``north``): the trunk is routed at the layers' own width with double spacing, since double
  width broke the kit's width rules at its jogs (signoff/pending, ``clock_arrival_ss``). A probe
  with the trunk on M6 read 15 ps less at the far partition pin (runs/clock_trunk.rst, "Trunk on
  M6", on release 1.4's layout); it is not in a release.
* Six crossing directions have less slack than in release 1.3, all positive
  (signoff/pending, ``crossing_slack``). The smallest is ``north``'s partition to partition
  setup at SS, 2.3 ps in flat timing: ``u_stage0``'s ``room`` reaches the insert-priority gates
  through four wire buffers on a route round ``u_stage0`` and arrives at ``u_stage1``'s
  ``commit`` with a 132 ps edge. The detour was not analysed further.
* The clock trunk is steered onto its rows by route guides, not drawn ahead of routing, so the
  router chooses its track and rips it up when it reroutes neighbours. The ECO routes a trunk
  net again on the plan's guides whenever its wiring changed (length or entry count); in
  release 1.5 it did so for all four trunk nets in every round of both tops, also in the rounds
  that changed no cell. A round's detailed route can stop on a pin without an access point
  (DRT-1231, once in each top's first round); the ECO then starts the route again from the
  round's database.
* Margins: setup at SS is +6.9 ps in ``north`` (``bus_psn[1]`` to ``scan_out[1]`` against the
  scan ports' 300 ps budget in ``func``) and +10.4 ps in ``base`` (the retirement lookup), and
  flat setup in ``north`` is +2.3 ps (above); hold at FF is +11.1 ps in ``north`` and +13.2 ps in
  ``base`` (flat +11.2 ps).
* Port registers are balanced by their own sub-roots, and the ECO would move an early one later
  behind a delay buffer (31 of ``north``'s in release 1.5). A register that the tree clocks late is not moved,
  and the ECO does not look at TT or FF.
* The partition's views remain optimistic against flat timing by the margins per pin group that
  the specification gives, up to 16.2 ps at ``commit``. The partition's views carry no derate of
  their own. The top ECO still holds partition inputs to the earlier FF hold margins
  (``commit`` 9, ``cfg`` 3 and ``rst_n`` 3 ps, against 10, 4 and 4 now); in release 1.5 every
  group's view slack is at least its raised margin.
* The tops' views remain optimistic by up to 4.7 ps at the output ports (see "Hand-off views"),
  the output nets' wire delay. A timer that reads only the late view of a top reads the late
  clock-to-output in hold analysis too, and the tops' views have no supply pins.
* In the release run mutants 18 and 94 of the partition and 18 and 98 of the top survive
  sign-off's mutants check, within its bars (98 only in ``base``). Formal checks of our own prove
  all four equivalent where the design's outputs are read (runs/mutant_proofs.rst); the proof of
  the ahead check's release term in the partition holds in functional mode only (``scan_en`` low)
  and from one shared power-up state. Flow slot 123's retirement flag held at 0 survived the run
  before the release; the testbench's case that retires every flow slot catches it.
* The spare flops are kept only by being untimed: the flow's repairs leave them alone, but they
  carry no ``dont_touch``, because the tree builder stops on one. The tops hold 1.81% and
  1.84% of spare area against the 1.5% planned, to cover the long strip within 22 um.
* The top's own power is 32% (``base``) and 35% (``north``) over release 1.3's, because the
  retirement flags are clocked every cycle (signoff/pending, ``top_power``).
* A reply of ``0x15`` takes STATUS one cycle after the collector decides the reply,
  within the order that the interface leaves free. The testbench allows a later reserved
  acknowledgment to show until the reply reaches the port, looser than the interface; its drop
  case assumes that two equal floods from an empty queue drop at the same places; and with 2%
  reserved acknowledgments in the random runs STATUS sets early, so only the directed run
  exercises its changes.
* Of seeds 2 to 30, tried beside signoff's seed 1, the testbench's random run fails at seeds 3
  and 30, and its ageing-random and reset runs at seed 30: a read of SAMPLE with a SAMPLE write 7 to 10 cycles after it replies
  the later value, which the interface allows (writes after a read are free until its reply
  leaves the collector), but the testbench allows it for CONTROL only. The collide run stops at
  seeds 5 and 10 before any output is compared, because the model places the request that the
  scenario plants in another stage than the one it builds for. All fail the same way with the
  earlier eight-entry retirement.
* The last flop of each partition chain's segment is an event-bus flop, so 16 scan paths cross
  the strip from the centre to the south edge (up to about 300 um). Shift timing has 4 ns for
  them.
* The hand-off SDC names the port budgets' reference register that the timer picks at SS, so at
  TT and FF its worst slack may differ from signoff's by up to 5.9 ps.
