Integration notes for the latency monitor
=========================================

The top ``latency_monitor`` is a rectangle of about 2.5:1 that holds four hardened copies of
``table_stage`` in a row along its south edge and its own logic in the strip above them. Revision
``north`` has the same width and is 8% lower, so that a parser stage of the neighbouring pipeline
can use the strip along its north edge. Both revisions have the same partitions at the same places
and the same west, south and east pins.

Outline
-------

The outline follows from the size of the partition's abstract, width *w* and height *h*:

* the partitions stand 5 um above the south edge, 5 um from the west edge, with channels of at
  least 10 um (the partition origins are kept on the 48 nm grid of the M5 tracks, so a channel is
  up to 48 nm wider);
* the width is 4 *w* + 40 um, rounded up so that the east margin is also at least 5 um;
* the ``base`` height is the larger of width / 2.5 and (5 + *h* + 40) / 0.92 um;
* the ``north`` height is 0.92 times the ``base`` height, which leaves a strip of 40 um above the
  partitions.

Widths are rounded up to 0.216 um and heights to 0.54 um (two rows). With the placed partition's
abstract, 72.998 x 80.082 um, that gives:

============================  ===============================  ===============================
item                          ``base``                         ``north``
============================  ===============================  ===============================
die                           332.208 x 136.08 um              332.208 x 125.28 um
partition origins (y = 5 um)  x = 5.04, 88.08, 171.12,         the same
                              254.16 um
channels and margins          10.042 um channels, 5.04 um      the same
                              west and 5.05 um east margins
strip above the partitions    51.00 um                         40.20 um
============================  ===============================  ===============================

The numbers are recomputed by the flow from the partition's abstract, so they move with it.

The four flow-state macros stand upright at the centre of the strip, 24 um apart, centred
vertically in the ``north`` strip, with their pins facing west. The event input flops sit under
the north pins and the collector and output stage at the east end.

Pins
----

North and south pins are on M5, west and east pins on M4, 24 nm wide and 192 nm deep, on the
tracks of their layer.

==========================================================  =====  ============================================
pins                                                        edge   position
==========================================================  =====  ============================================
``clk``                                                     west   middle of the ``north`` strip, at
                                                                   *y*\ :sub:`m` = (5 + *h* + *H*\ :sub:`north`) / 2
``rst_n``                                                   west   1.92 um below ``clk``
``event_valid``, ``event_data[0]`` to ``event_data[127]``   north  0.576 um apart from west to east in this
                                                                   order, centred on the die's vertical axis
``sample_ready``, ``sample_valid``, ``sample_data[0:63]``   east   0.48 um apart from north to south in this
                                                                   order, ``sample_data`` from bit 0, centred
                                                                   on *y*\ :sub:`m`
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
databases of both revisions.

Clock and reset
---------------

One clock enters at ``clk``. Its tree feeds the top's flops and clock gates. The four flow-state
macros and the four partitions' clock pins are taken off the clock net before the tree is built
and clocked afterwards through buffer chains of their own:

* a partition's ``clk`` (at the centre of its north edge) gets a chain straight from the clock
  port, one buffer for every 60 um, and stages beside the pin until it arrives at the top's mean
  less the partition's own insertion delay;
* delay stages go in between the port and the top's tree until the mean arrival at the top's
  registers is the latest partition pin plus that insertion delay, because the far partitions
  lie 300 um from the port;
* a macro's ``rclk`` and ``wclk`` get a chain from the register tree that arrives at the mean.

The insertion delay is the mean clock arrival at the partition's registers, measured on the
routed partition when the partition's views are written (143.6 ps at SS and 96.5 ps at FF for the
signed-off partition). The mean arrival at the top's registers is then about 408 ps at SS from the
clock pin. The flow reports the targets and the arrivals at each clocked pin
(``clock_pins.txt``).

``rst_n`` is asserted asynchronously into ``reset_synchronizer`` (two ``DFFASRHQNx1``, set through
``SETN``) and released on the clock. It needs no timing from outside: the constraints bound its
path to the synchronizer to 500 ps and check no hold on it. It must be low across three rising
edges of ``clk``. The reset stage behind the synchronizer drives one flop for each partition's
``rst_n`` and one for the top's control logic.

In shift mode ``scan_en`` is 1 and ``clk`` runs at 4 ns. Chains 0 to 15 run through the
partitions, four each, and chains 16 to 19 through the top. A chain's shift data leaves inverted
when the chain holds an odd number of flops, because the scan flops have only an inverting
output. The flow writes the length and polarity of the top's chains to its reports.

Port budgets
------------

Port budgets are counted from the mean clock arrival at the top's port registers, not from the
clock pin. Chip integration must balance the clocks of the pipeline block (``event_*``) and of the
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

The top takes its supply on M9 from bumps. The flow's drop analysis models them as follows:

* bumps on a 25 um checkerboard centred on the die, VDD and VSS alternating, so each rail's
  bumps are 50 um apart along rows and columns;
* each bump has a 16 um square pad and feeds the M9 straps of its net under the pad, at the
  pad's centre line and 6 um above and below it.

The mesh is M9 (1.6 um straps, a VDD and VSS pair every 8 um) over M8 (1.6 um, a pair every
10.8 um) over M7 (0.544 um, a pair every 10.8 um). The M7 straps cross the partitions, and the
via stacks from them land on the partitions' M6 supply straps. The drop is shared 2.5% to the
top and 0.5% to the partition.

Hand-off views
--------------

=========================  ======================================================================
view                       content
=========================  ======================================================================
GDS                        the top with the partitions' layouts merged
netlist                    the top's final netlist; the partitions appear as ``table_stage`` cells
constraints                ``func`` and ``shift`` constraints of the top
partition views            abstract LEF and Liberty at the slow and fast corners, one corner a
                           session, written from the routed partition without a driving cell on
                           its clock port; the partition's insertion delay
power sources              the bump feed points of each revision, for the drop analysis
=========================  ======================================================================

The partition's Liberty views give each input a fixed setup and hold and no slew limit, so a
slow edge into a partition pin shows in neither the views' timing nor a slew check. An
integrator who times the top with them must set a data-path slew limit at the top, as our
constraints do with the cells' 320 ps (``set_max_transition -data_path`` on the clock).
