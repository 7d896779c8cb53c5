Worst paths of the signed-off design
====================================

This record reads the design of commit ``44f583e``. The worst paths of release 1.2 are in
runs/release_1_2.rst ("Worst paths"), from its release run.

The three signed-off levels are the partition ``table_stage`` and the two top revisions
``base`` and ``north`` of ``latency_monitor``, at 943 ps. We name here the path behind every
worst setup and hold figure of sign-off, and behind the setup and hold figures of flat timing,
and say what limits the three thinnest margins.

The sign-off figures are read from ``signoff``'s timing reports of the routed databases of commit
``44f583e`` in the working build (build/signoff/table_stage, latency_monitor-base and
latency_monitor-north). The clean-checkout run of the same commit gave byte-identical databases and the same figures
(see the run record "latency_monitor clock tree and routing at 943 ps", section "Clean-checkout
make signoff at 44f583e"). ``signoff`` was not run again. The tables were made with::

    make -f flow/worst_paths.mk WORST_PATHS_SIGNOFF=build/signoff WORST_PATHS_OUT=<folder> worst-paths
    make -f flow/worst_paths.mk WORST_PATHS_SIGNOFF=build/signoff WORST_PATHS_OUT=<folder> worst-paths-selftest

Flat timing was run again from the working tree at ``c78bef4``, on the same netlists and
parasitics, with ``scripts/flat_timing.tcl`` now naming the path of each figure (one session at a
time, two threads)::

    make -f flow/flat_timing.mk REVISION=base FLAT_OUT=<folder>/flat_base FLAT_THREADS=2 flat-timing
    make -f flow/flat_timing.mk REVISION=north FLAT_OUT=<folder>/flat_north FLAT_THREADS=2 flat-timing
    make -f flow/flat_timing.mk FLAT_OUT=<folder>/flat_selftest FLAT_THREADS=2 flat-timing-selftest

Both revisions passed every item in 3 min 3 s each, and each of the 72 ``FLAT PASS`` lines reads
exactly as in the clean-checkout run. The self-test failed the annotation with the partition's
SPEF at the top, as it must.

Reading the reports
-------------------

``signoff`` writes each report with ``report_checks -group_path_count 5``, so a report lists
the five worst paths of each path group, group by group, each group from its worst path on. The
setup reports of the tops hold two groups, ``path delay`` (the 500 ps bound from ``rst_n`` into
the reset synchronizer, a recovery check) first and then the clock group. Their first path is
therefore not the worst. The hold reports hold the clock group only, since ``rst_n`` has no
hold check. ``scripts/worst_paths.py`` takes the worst slack over all paths of a report, checks
that each group's paths come in order, and requires it to match ``report.json``'s
``setup_slack_MODE_CORNER_ns`` or ``hold_slack_MODE_CORNER_ns`` within 0.051 ps (the report
prints 0.1 ps). Every one of the 36 figures matched. A missing report, a report without a path, a
path without a slack line or an unparsed slack line stops it with status 2, a disagreement with
status 1. Its self-test copies the partition's reports and breaks them one way at a time (slack
lines removed, slack figures garbled, a report deleted, a report emptied, one figure of
``report.json`` moved by 1 ps). Every case failed with its own error line, after the intact copy
had passed.

A path is classed by its first matching rule:

===========================  ============================================================================
class                        rule
===========================  ============================================================================
reset                        starts at ``rst_n``, or ends in a recovery or removal check
port                         starts at an input port or ends at an output port
macro pin                    starts or ends at a pin of ``fakeregfile_128x64``
partition to partition       starts at a partition output and ends at a partition input
partition to top             starts at an output of ``u_stage0`` to ``u_stage3``
top to partition             ends at a pin of ``u_stage0`` to ``u_stage3`` (the partition's Liberty check)
inside                       none of the above
===========================  ============================================================================

A path from a top port into a partition is thus a port path. Start and end are given as the
launching output pin and the checked pin.

Partition
---------

=====  ======  =====  ==========  ======  ================================================================  ===============================================================
mode   corner  check  slack (ps)  class   start                                                             end
=====  ======  =====  ==========  ======  ================================================================  ===============================================================
func   SS      setup  +13.9       port    ``room$_SDFF_PN0_/QN``                                            ``room``
func   SS      hold   +41.4       inside  ``result_newest[2]$_DFF_P_/QN``                                   ``u_valid_array.g_group[7].g_row[0].row_valid[5]$_DFFE_PP_/SI``
func   TT      setup  +44.0       port    ``room$_SDFF_PN0_/QN``                                            ``room``
func   TT      hold   +24.6       inside  ``result_newest[2]$_DFF_P_/QN``                                   ``u_valid_array.g_group[7].g_row[0].row_valid[5]$_DFFE_PP_/SI``
func   FF      setup  +59.6       port    ``room$_SDFF_PN0_/QN``                                            ``room``
func   FF      hold   +13.2       inside  ``u_valid_array.g_group[1].g_row[15].row_valid[1]$_DFFE_PP_/QN``  ``p2_latency[157]$_DFF_P_/SI``
shift  SS      setup  +2,770.6    port    ``scan_in[2]``                                                    ``p2_latency[118]$_DFF_P_/SI``
shift  SS      hold   +41.4       inside  ``result_newest[2]$_DFF_P_/QN``                                   ``u_valid_array.g_group[7].g_row[0].row_valid[5]$_DFFE_PP_/SI``
shift  TT      setup  +2,838.7    port    ``scan_in[2]``                                                    ``p2_latency[118]$_DFF_P_/SI``
shift  TT      hold   +24.6       inside  ``result_newest[2]$_DFF_P_/QN``                                   ``u_valid_array.g_group[7].g_row[0].row_valid[5]$_DFFE_PP_/SI``
shift  FF      setup  +2,877.4    port    ``scan_in[2]``                                                    ``p2_latency[118]$_DFF_P_/SI``
shift  FF      hold   +13.2       inside  ``u_valid_array.g_group[1].g_row[15].row_valid[1]$_DFFE_PP_/QN``  ``p2_latency[157]$_DFF_P_/SI``
=====  ======  =====  ==========  ======  ================================================================  ===============================================================

The partition's setup is limited by its ``room`` output against the 790 ps output budget, and its
hold by scan connections from one flop's QN to the next one's SI, with at most one hold buffer
between them.

``base``
--------

=====  ======  =====  ==========  ======  ===============================================  ===========================================
mode   corner  check  slack (ps)  class   start                                            end
=====  ======  =====  ==========  ======  ===============================================  ===========================================
func   SS      setup  +5.6        inside  ``u_collector.candidate_newest[11]$_DFF_P_/QN``  ``u_collector.merged_data[26]$_DFF_P_/D``
func   SS      hold   +27.0       port    ``scan_in[18]``                                  ``u_probe_issue.probe_tag[5]$_DFF_P_/SI``
func   TT      setup  +102.4      port    ``sample_ready``                                 ``u_sample_fifo.count[3]$_SDFF_PN0_/D``
func   TT      hold   +22.4       port    ``scan_in[18]``                                  ``u_probe_issue.probe_tag[5]$_DFF_P_/SI``
func   FF      setup  +140.5      port    ``sample_ready``                                 ``u_sample_fifo.sample_data[5]$_DFF_P_/D``
func   FF      hold   +8.1        port    ``sample_ready``                                 ``u_sample_fifo.sample_data[14]$_DFF_P_/D``
shift  SS      setup  +435.2      reset   ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
shift  SS      hold   +27.0       port    ``scan_in[18]``                                  ``u_probe_issue.probe_tag[5]$_DFF_P_/SI``
shift  TT      setup  +459.4      reset   ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
shift  TT      hold   +22.4       port    ``scan_in[18]``                                  ``u_probe_issue.probe_tag[5]$_DFF_P_/SI``
shift  FF      setup  +472.7      reset   ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
shift  FF      hold   +8.1        port    ``sample_ready``                                 ``u_sample_fifo.sample_data[14]$_DFF_P_/D``
=====  ======  =====  ==========  ======  ===============================================  ===========================================

``north``
---------

=====  ======  =====  ==========  ================  ==============================  ================================================
mode   corner  check  slack (ps)  class             start                           end
=====  ======  =====  ==========  ================  ==============================  ================================================
func   SS      setup  +8.4        port              ``sample_ready``                ``u_sample_fifo.sample_data[9]$_DFF_P_/D``
func   SS      hold   +39.4       partition to top  ``u_stage3/result_newest[17]``  ``u_collector.candidate_newest[89]$_DFF_P_/D``
func   TT      setup  +87.4       port              ``sample_ready``                ``u_sample_fifo.write_pointer[2]$_SDFF_PN0_/D``
func   TT      hold   +26.7       port              ``scan_in[18]``                 ``u_probe_issue.probe_tag[8]$_DFF_P_/SI``
func   FF      setup  +129.6      port              ``sample_ready``                ``u_sample_fifo.write_pointer[2]$_SDFF_PN0_/D``
func   FF      hold   +12.2       port              ``scan_in[16]``                 ``u_flow_state.entry_valid[68]$_SDFFE_PN0P_/SI``
shift  SS      setup  +437.8      reset             ``rst_n``                       ``u_reset_synchronizer.u_second/SETN``
shift  SS      hold   +39.4       partition to top  ``u_stage3/result_newest[17]``  ``u_collector.candidate_newest[89]$_DFF_P_/D``
shift  TT      setup  +460.7      reset             ``rst_n``                       ``u_reset_synchronizer.u_second/SETN``
shift  TT      hold   +26.7       port              ``scan_in[18]``                 ``u_probe_issue.probe_tag[8]$_DFF_P_/SI``
shift  FF      setup  +473.3      reset             ``rst_n``                       ``u_reset_synchronizer.u_second/SETN``
shift  FF      hold   +12.2       port              ``scan_in[16]``                 ``u_flow_state.entry_valid[68]$_SDFFE_PN0P_/SI``
=====  ======  =====  ==========  ================  ==============================  ================================================

In both tops the worst paths are ports and the reset bound, except ``base``'s setup at SS
(inside ``u_collector``) and ``north``'s hold at SS (partition ``u_stage3`` into
``u_collector``). ``shift`` mode repeats the hold paths of ``func``, and its setup is the reset
bound, since the scan clock is slow.

Flat timing
-----------

Flat timing links both levels' final netlists, reads the top's and the partition's own SPEF, and
times each mode at SS and FF. Classes in the partitions' netlists follow the same rules, with the
partition's own pins in place of its Liberty view.

=========  =====  ======  =====  ==========  ================  ===============================================  ================================================
revision   mode   corner  check  slack (ps)  class             start                                            end
=========  =====  ======  =====  ==========  ================  ===============================================  ================================================
``base``   func   SS      setup  +5.6        inside            ``u_collector.candidate_newest[11]$_DFF_P_/QN``  ``u_collector.merged_data[26]$_DFF_P_/D``
``base``   func   SS      hold   +24.8       port              ``scan_in[18]``                                  ``u_probe_issue.probe_tag[5]$_DFF_P_/SI``
``base``   func   FF      setup  +140.6      port              ``sample_ready``                                 ``u_sample_fifo.sample_data[5]$_DFF_P_/D``
``base``   func   FF      hold   +8.5        port              ``sample_ready``                                 ``u_sample_fifo.sample_data[14]$_DFF_P_/D``
``base``   shift  SS      setup  +435.2      reset             ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
``base``   shift  SS      hold   +29.8       port              ``scan_in[18]``                                  ``u_probe_issue.probe_tag[5]$_DFF_P_/SI``
``base``   shift  FF      setup  +472.7      reset             ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
``base``   shift  FF      hold   +9.8        port              ``sample_ready``                                 ``u_sample_fifo.sample_data[14]$_DFF_P_/D``
``north``  func   SS      setup  +2.3        port              ``sample_ready``                                 ``u_sample_fifo.sample_data[9]$_DFF_P_/D``
``north``  func   SS      hold   +33.2       partition to top  ``u_stage3/result_largest[18]$_DFF_P_/QN``       ``u_collector.candidate_largest[90]$_DFF_P_/D``
``north``  func   FF      setup  +121.9      port              ``sample_ready``                                 ``u_sample_fifo.write_pointer[2]$_SDFF_PN0_/D``
``north``  func   FF      hold   +11.2       port              ``scan_in[4]``                                   ``u_stage1/p1_row[4]$_DFF_P_/SI``
``north``  shift  SS      setup  +437.8      reset             ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
``north``  shift  SS      hold   +43.4       port              ``scan_in[18]``                                  ``u_probe_issue.probe_tag[8]$_DFF_P_/SI``
``north``  shift  FF      setup  +473.3      reset             ``rst_n``                                        ``u_reset_synchronizer.u_second/SETN``
``north``  shift  FF      hold   +13.1       port              ``scan_in[16]``                                  ``u_flow_state.entry_valid[68]$_SDFFE_PN0P_/SI``
=========  =====  ======  =====  ==========  ================  ===============================================  ================================================

Only ``north``'s setup at SS differs from sign-off in its figure (+2.3 against +8.4 ps) while the
path is the same. The port budget counts from the register nearest the mean clock arrival, and
the flat mean takes in the partitions' registers and the macros. Flat timing picks
``u_event_input.bus_psn[9]`` at 444.7 ps where sign-off picked
``u_collector.candidate_largest[76]`` at 438.7 ps, so the input arrives 6.0 ps later. The same
holds for ``base``'s hold at FF (+8.5 against +8.1 ps, references 249.6 and 249.3 ps).
Each session's other items (room to commit, boundary input and output hold) are named by the
``FLAT PATH`` lines of its log and their paths are in its report.

Report excerpts
---------------

The lines below are cut from the reports named above the excerpt. The columns are fanout, load
(fF), slew, delay and time (ns in sign-off's reports, ps in flat timing's). Most lines of the
clock trees are left out, and flat timing's reports also list the input pins, whose delay is the
wire's.

Partition, ``func`` setup at SS (timing/func/SS/setup.rpt)::

     1    2.4105    0.0078    0.0145    0.2079 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
     2    6.6017    0.0116    0.0159    0.2237 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
     5    5.7581    0.0109    0.0174    0.2411 ^ clkbuf_1_0__f_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
                    0.0111    0.0008    0.2419 ^ room$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_SL)
     3    3.1429    0.0345    0.0589    0.3008 v room$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_SL)
     2    4.5009    0.0263    0.0165    0.3172 ^ _12972_/Y (INVx3_ASAP7_75t_SL)
     1   10.1271    0.0230    0.0267    0.3440 ^ output185/Y (BUFx6f_ASAP7_75t_SL)
                    0.0232    0.0012    0.3451 ^ room (out)
                                        0.3451   data arrival time

     5   15.4794    0.0202    0.0206    1.0953 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    2.5326    0.0129    0.0232    1.1186 ^ u_valid_array.g_group[1].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
    16   42.0833    0.0473    0.0292    1.1477 ^ clkbuf_0_u_valid_array.g_group[1].group_clk/Y (BUFx12f_ASAP7_75t_SL)
     9    5.8101    0.0132    0.0287    1.1764 ^ clkbuf_4_10_0_u_valid_array.g_group[1].group_clk/Y (BUFx12f_ASAP7_75t_SL)
                    0.0133    0.0006    1.1770 ^ u_valid_array.g_group[1].g_row[1].row_valid[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0280    1.1490   clock uncertainty
                              0.0000    1.1490   clock reconvergence pessimism
                             -0.7900    0.3590   output external delay
                                        0.0139   slack (MET)

Partition, ``func`` hold at FF (timing/func/FF/hold.rpt)::

     5   14.4460    0.0113    0.0113    0.0730 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    2.5847    0.0071    0.0130    0.0860 ^ u_valid_array.g_group[1].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
    16   42.9174    0.0271    0.0142    0.1002 ^ clkbuf_0_u_valid_array.g_group[1].group_clk/Y (BUFx12f_ASAP7_75t_SL)
    10    6.0753    0.0080    0.0183    0.1184 ^ clkbuf_4_1_0_u_valid_array.g_group[1].group_clk/Y (BUFx12f_ASAP7_75t_SL)
                    0.0093    0.0015    0.1200 ^ u_valid_array.g_group[1].g_row[15].row_valid[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     3    2.4627    0.0232    0.0401    0.1600 v u_valid_array.g_group[1].g_row[15].row_valid[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                    0.0232    0.0002    0.1603 v p2_latency[157]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                        0.1603   data arrival time

     4   12.7260    0.0104    0.0141    0.0730 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    3.8196    0.0087    0.0141    0.0871 ^ u_p2_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     2    8.4484    0.0082    0.0118    0.0989 ^ clkbuf_0_p2_clk/Y (BUFx12f_ASAP7_75t_SL)
     7   28.3150    0.0184    0.0137    0.1125 ^ clkbuf_1_1__f_p2_clk/Y (BUFx12f_ASAP7_75t_SL)
    31   22.8297    0.0155    0.0176    0.1301 ^ clkbuf_leaf_2_p2_clk/Y (BUFx12f_ASAP7_75t_SL)
                    0.0282    0.0081    0.1381 ^ p2_latency[157]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1461   clock uncertainty
                             -0.0061    0.1401   clock reconvergence pessimism
                              0.0070    0.1471   library hold time
                                        0.0132   slack (MET)

``base``, ``func`` setup at SS::

                    0.0237    0.0016    0.4381 ^ u_collector.candidate_newest[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     7   13.0178    0.1584    0.1635    0.6016 v u_collector.candidate_newest[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     8    6.0547    0.1009    0.0676    0.6693 ^ _27363_/Y (INVx1_ASAP7_75t_SL)
     1    1.1381    0.0284    0.0380    0.7072 ^ _27739_/Y (AO221x1_ASAP7_75t_SL)
     2    1.7608    0.0543    0.0222    0.7295 v _27740_/Y (AOI21x1_ASAP7_75t_R)
     1    1.4517    0.0269    0.0772    0.8067 v _27749_/Y (AO222x2_ASAP7_75t_R)
     1    0.9603    0.0193    0.0481    0.8547 v _27750_/Y (MAJx2_ASAP7_75t_R)
     1    0.6255    0.0163    0.0359    0.8907 v _27751_/Y (AO21x1_ASAP7_75t_R)
     1    3.6887    0.0461    0.0500    0.9407 v _27753_/Y (AO21x1_ASAP7_75t_R)
     1    0.6290    0.0178    0.0537    0.9945 v _27754_/Y (OR3x1_ASAP7_75t_R)
     2    2.6248    0.0278    0.0299    1.0243 v _27773_/Y (AO21x1_ASAP7_75t_SL)
     9    6.4882    0.1096    0.0598    1.0841 ^ _28055_/Y (NOR3x1_ASAP7_75t_R)
     1    1.0755    0.0200    0.0394    1.1236 ^ _28101_/Y (AO222x2_ASAP7_75t_SL)
     2    3.7810    0.0879    0.0309    1.1545 v _28102_/Y (AOI221x1_ASAP7_75t_SL)
     1    9.9304    0.1680    0.0980    1.2525 ^ _28113_/Y (AOI21x1_ASAP7_75t_R)
                    0.1684    0.0052    1.2577 ^ u_collector.merged_data[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        1.2577   data arrival time

                    0.0223    0.0020    1.3060 ^ u_collector.merged_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0280    1.2780   clock uncertainty
                              0.0477    1.3257   clock reconvergence pessimism
                             -0.0625    1.2632   library setup time
                                        0.0056   slack (MET)

``base``, ``func`` hold at FF::

                    0.0147    0.0014    0.2493 ^ u_probe_issue.probe_tag[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.2493 ^ input external delay
     1   14.0230    0.0462    0.0207    0.2700 ^ sample_ready (in)
     3    2.7004    0.0075    0.0119    0.2818 ^ input368/Y (BUFx6f_ASAP7_75t_SL)
     3    4.6906    0.0109    0.0114    0.2933 ^ u_sample_fifo.u_ready_select/hold7596/Y (BUFx3_ASAP7_75t_SL)
    13   11.3427    0.0163    0.0074    0.3007 v u_sample_fifo.u_ready_select/_092_/Y (INVx4_ASAP7_75t_SL)
    31   22.0136    0.0238    0.0149    0.3156 v u_sample_fifo.u_ready_select/place4446/Y (BUFx6f_ASAP7_75t_L)
     1    0.5677    0.0047    0.0165    0.3321 v u_sample_fifo.u_ready_select/_202_/Y (AO21x2_ASAP7_75t_SL)
                    0.0047    0.0000    0.3321 v u_sample_fifo.sample_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        0.3321   data arrival time

                    0.0192    0.0031    0.3085 ^ u_sample_fifo.sample_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.3165   clock uncertainty
                              0.0000    0.3165   clock reconvergence pessimism
                              0.0075    0.3240   library hold time
                                        0.0081   slack (MET)

``north``, ``func`` setup at SS::

                    0.0170    0.0009    0.4387 ^ u_collector.candidate_largest[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.6130    1.0517 ^ input external delay
     1   14.1289    0.1100    0.0514    1.1031 ^ sample_ready (in)
     5    7.2668    0.0176    0.0262    1.1293 ^ input368/Y (BUFx12f_ASAP7_75t_SL)
    21   13.4517    0.0746    0.0467    1.1760 ^ u_sample_fifo.u_ready_select/place4464/Y (BUFx2_ASAP7_75t_SL)
     1    0.8710    0.0151    0.0478    1.2238 ^ u_sample_fifo.u_ready_select/hold6354/Y (BUFx2_ASAP7_75t_R)
     1    0.6212    0.0187    0.0177    1.2416 ^ u_sample_fifo.u_ready_select/_213_/Y (AND2x2_ASAP7_75t_SL)
     1    0.5532    0.0129    0.0163    1.2579 ^ u_sample_fifo.u_ready_select/_214_/Y (AO21x2_ASAP7_75t_SL)
                    0.0129    0.0000    1.2579 ^ u_sample_fifo.sample_data[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        1.2579   data arrival time

                    0.0244    0.0046    1.3264 ^ u_sample_fifo.sample_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0280    1.2984   clock uncertainty
                              0.0000    1.2984   clock reconvergence pessimism
                             -0.0321    1.2663   library setup time
                                        0.0084   slack (MET)

``north``, ``func`` hold at FF::

                    0.0192    0.0046    0.2352 ^ u_probe_issue.probe_tag[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.2352 v input external delay
     1   10.5752    0.0303    0.0134    0.2486 v scan_in[16] (in)
     1    0.4906    0.0056    0.0181    0.2667 v hold6500/Y (BUFx2_ASAP7_75t_R)
     1    3.9077    0.0143    0.0157    0.2824 v scan_in_16_buffer/Y (BUFx2_ASAP7_75t_R)
     1    8.0756    0.0068    0.0134    0.2958 v wire4493/Y (BUFx6f_ASAP7_75t_L)
     1    3.0235    0.0069    0.0270    0.3228 v wire4492/Y (BUFx6f_ASAP7_75t_L)
                    0.0087    0.0017    0.3246 v u_flow_state.entry_valid[68]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_R)
                                        0.3246   data arrival time

                    0.0190    0.0047    0.2957 ^ u_flow_state.entry_valid[68]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.3037   clock uncertainty
                              0.0000    0.3037   clock reconvergence pessimism
                              0.0086    0.3124   library hold time
                                        0.0122   slack (MET)

Flat ``north``, ``func`` setup at SS (func_SS.rpt)::

                17.4    0.3  444.7 ^ u_event_input.bus_psn[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      613.0 1057.7 ^ input external delay
     1   14.1  110.0   51.4 1109.1 ^ sample_ready (in)
               110.1    0.0 1109.1 ^ input368/A (BUFx12f_ASAP7_75t_SL)
     5    7.3   17.6   26.2 1135.3 ^ input368/Y (BUFx12f_ASAP7_75t_SL)
                17.7    0.5 1135.8 ^ u_sample_fifo.u_ready_select/place4464/A (BUFx2_ASAP7_75t_SL)
    21   13.5   74.6   46.2 1182.1 ^ u_sample_fifo.u_ready_select/place4464/Y (BUFx2_ASAP7_75t_SL)
                74.8    2.3 1184.3 ^ u_sample_fifo.u_ready_select/hold6354/A (BUFx2_ASAP7_75t_R)
     1    0.9   15.1   45.6 1229.9 ^ u_sample_fifo.u_ready_select/hold6354/Y (BUFx2_ASAP7_75t_R)
                15.1    0.2 1230.1 ^ u_sample_fifo.u_ready_select/_213_/A (AND2x2_ASAP7_75t_SL)
     1    0.6   18.7   17.6 1247.6 ^ u_sample_fifo.u_ready_select/_213_/Y (AND2x2_ASAP7_75t_SL)
                18.7    0.0 1247.7 ^ u_sample_fifo.u_ready_select/_214_/B (AO21x2_ASAP7_75t_SL)
     1    0.6   12.9   16.3 1263.9 ^ u_sample_fifo.u_ready_select/_214_/Y (AO21x2_ASAP7_75t_SL)
                12.9    0.0 1264.0 ^ u_sample_fifo.sample_data[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            1264.0   data arrival time

                24.4    4.6 1326.4 ^ u_sample_fifo.sample_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -28.0 1298.4   clock uncertainty
                        0.0 1298.4   clock reconvergence pessimism
                      -32.1 1266.3   library setup time
                               2.3   slack (MET)

Flat ``base``, ``func`` hold at FF (func_FF.rpt)::

                15.7    2.1  249.6 ^ u_event_queue.store[1][76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0  249.6 ^ input external delay
     1   14.0   46.2   20.7  270.3 ^ sample_ready (in)
                46.5    0.0  270.3 ^ input368/A (BUFx6f_ASAP7_75t_SL)
     3    2.7    7.5   11.9  282.2 ^ input368/Y (BUFx6f_ASAP7_75t_SL)
                 7.5    0.2  282.4 ^ u_sample_fifo.u_ready_select/hold7596/A (BUFx3_ASAP7_75t_SL)
     3    4.7   10.9   11.2  293.6 ^ u_sample_fifo.u_ready_select/hold7596/Y (BUFx3_ASAP7_75t_SL)
                11.0    0.5  294.2 ^ u_sample_fifo.u_ready_select/_092_/A (INVx4_ASAP7_75t_SL)
    13   11.3   16.3    6.9  301.0 v u_sample_fifo.u_ready_select/_092_/Y (INVx4_ASAP7_75t_SL)
                16.3    0.4  301.4 v u_sample_fifo.u_ready_select/place4446/A (BUFx6f_ASAP7_75t_L)
    31   22.0   23.8   14.6  316.0 v u_sample_fifo.u_ready_select/place4446/Y (BUFx6f_ASAP7_75t_L)
                24.1    1.4  317.4 v u_sample_fifo.u_ready_select/_202_/A1 (AO21x2_ASAP7_75t_SL)
     1    0.6    4.7   15.0  332.4 v u_sample_fifo.u_ready_select/_202_/Y (AO21x2_ASAP7_75t_SL)
                 4.7    0.0  332.5 v u_sample_fifo.sample_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             332.5   data arrival time

                19.2    3.1  308.5 ^ u_sample_fifo.sample_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  316.5   clock uncertainty
                        0.0  316.5   clock reconvergence pessimism
                        7.5  324.0   library hold time
                               8.5   slack (MET)

Flat ``north``, ``func`` hold at FF (func_FF.rpt)::

                16.7    3.0  242.0 ^ u_stage2/p2_latency[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0  242.0 v input external delay
     1   10.6   30.2   13.4  255.3 v scan_in[4] (in)
                30.2    0.0  255.3 v hold5163/A (BUFx2_ASAP7_75t_R)
     1    0.5    5.7   18.2  273.5 v hold5163/Y (BUFx2_ASAP7_75t_R)
                 5.7    0.0  273.6 v input380/A (BUFx2_ASAP7_75t_L)
     1    1.4    6.4   10.7  284.3 v input380/Y (BUFx2_ASAP7_75t_L)
                 6.5    0.4  284.7 v u_stage1/hold2220/A (BUFx2_ASAP7_75t_R)
     1    0.5    4.7   11.9  296.6 v u_stage1/hold2220/Y (BUFx2_ASAP7_75t_R)
                 4.7    0.0  296.6 v u_stage1/scan_in_0_buffer/A (BUFx2_ASAP7_75t_R)
     1    0.7    5.1   11.5  308.1 v u_stage1/scan_in_0_buffer/Y (BUFx2_ASAP7_75t_R)
                 5.1    0.1  308.2 v u_stage1/hold2221/A (BUFx2_ASAP7_75t_R)
     1    0.8    5.4   11.8  320.0 v u_stage1/hold2221/Y (BUFx2_ASAP7_75t_R)
                 5.4    0.1  320.1 v u_stage1/p1_row[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                             320.1   data arrival time

                16.2    2.8  292.5 ^ u_stage1/p1_row[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  300.5   clock uncertainty
                        0.0  300.5   clock reconvergence pessimism
                        8.5  308.9   library hold time
                              11.2   slack (MET)

Flat ``base``'s setup at SS is the path of sign-off's ``base`` excerpt, point for point and to
0.1 ps (launch 438.1 ps, arrival 1257.7 ps, required 1263.2 ps).

Margins
-------

``base``, ``func`` setup at SS, +5.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path lies in the top's own logic, from ``u_collector.candidate_newest[11]`` to
``u_collector.merged_data[26]``. It has no partition arc and no repeater. Wire delays are taken
from flat timing's report of the same path, which lists input pins.

==============================================================  ==========
stage                                                           ps
==============================================================  ==========
launch clock latency (to candidate_newest[11]/CLK)              438.1
clock to QN (SDFHx1, 7 loads, 13.0 fF, 158 ps slew)             163.5
INVx1 _27363_ (8 loads)                                         66.0
11 gates, _27739_ to _28102_                                    480.8
AOI21x1 _28113_ driving 9.9 fF                                  96.7
wire, all 14 nets                                               12.6
arrival at D                                                    1,257.7
capture clock latency (merged_data[26]/CLK, less one period)    363.0
clock reconvergence pessimism removed                           +47.7
uncertainty                                                     -28.0
setup time (at 168 ps D slew)                                   -62.5
required                                                        1,263.2
==============================================================  ==========

The two clock paths part at ``clkbuf_1_1_0_clk_regs``. Behind it the launch branch
(``clkbuf_3_4_0``, ``max_length4958``, ``clkbuf_leaf_90``) takes 94.8 ps and the capture branch
(``clkbuf_3_5_0``, ``wire4955``, ``clkbuf_leaf_71``) 67.5 ps, so 27.3 ps of skew works against
the path. The data side is logic depth, 13 gates after the flop, with two loaded stages. The
last gate, an AOI21x1, drives 9.9 fF on a single load, takes 96.7 ps, the most of any gate on
the path, and leaves a 168 ps edge at D. That edge costs setup time as well: the same flop type
reads 32.1 ps at a 13 ps edge in ``north``'s setup excerpt, against 62.5 ps here. The
launching flop, an SDFHx1, drives 13.0 fF and takes 163.5 ps to QN.

The next margin is on the last net: a buffer beside ``_28113_``, or ``merged_data[26]`` placed
nearer to it, shortens the stage and the setup time together. The clock offers a second step.
Sign-off's endpoint slacks give ``candidate_newest[11]/D`` +516.4 ps of setup at SS and
+114.3 ps of hold at FF, and ``merged_data[26]/D`` +68.7 ps of hold at FF, so an earlier launch
or a later capture clock is supported from these two D pins. The other paths through the two
flops are not in these reports and would have to be timed again. A stronger launching flop would
also help, since it and the INVx1 behind it take 229.5 ps together.

Flat ``north``, ``func`` setup at SS, +2.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path runs from the input port ``sample_ready`` to ``u_sample_fifo.sample_data[9]``. It is
bounded by the port budget (613 ps after the reference register) and has no partition arc.

==============================================================  ==========
stage                                                           ps
==============================================================  ==========
reference clock arrival (u_event_input.bus_psn[9]/CLK)          444.7
input external delay                                            613.0
port net ``sample_ready`` (14.1 fF, 110 ps slew)                51.4
input368 (BUFx12f)                                              26.2
place4464 (BUFx2, 21 loads, 13.5 fF)                            46.2
hold6354 (BUFx2, hold buffer)                                   45.6
AND2x2 _213_ and AO21x2 _214_                                   33.9
wire inside the top                                             3.0
arrival at D                                                    1,264.0
capture clock latency (sample_data[9]/CLK, less one period)     383.4
uncertainty                                                     -28.0
setup time                                                      -32.1
required                                                        1,266.3
==============================================================  ==========

The capture register is clocked 61.3 ps ahead of the reference register, and no pessimism is
removed, because the launch is an input delay. Of the 206.3 ps from the port to D, 118.0 ps is
buffering, and two BUFx2 take 91.8 ps of it. The first, ``place4464``, drives 21 loads with a
74.6 ps edge. The second is a hold buffer, which sits on this setup path.

The next margin is in these two buffers. Sign-off's endpoint slacks give ``sample_data[9]/D``
+31.4 ps of hold at FF, so part of ``hold6354``'s delay can go, and a stronger buffer in place of
``place4464`` speeds both stages. The FF delay of ``hold6354`` is not in these reports, so how
much of it can go must be timed. A later capture clock at ``sample_data[9]`` would trade against
the same +31.4 ps. Sign-off reads this path at +8.4 ps, since only the reference register differs.

``base``, ``func`` hold at FF, +8.1 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path runs from the input port ``sample_ready`` to ``u_sample_fifo.sample_data[14]``, with the
input delay at 0 ps after the reference register ``u_probe_issue.probe_tag[5]``.

==============================================================  ==========
stage                                                           ps
==============================================================  ==========
reference clock arrival (u_probe_issue.probe_tag[5]/CLK)        249.3
input external delay                                            0.0
port net ``sample_ready``                                       20.7
input368 (BUFx6f)                                               11.9
hold7596 (BUFx3, hold buffer)                                   11.4
INVx4 _092_ (13 loads)                                          7.4
place4446 (BUFx6f, 31 loads)                                    14.9
AO21x2 _202_                                                    16.5
arrival at D                                                    332.1
capture clock latency (sample_data[14]/CLK)                     308.5
uncertainty                                                     +8.0
hold time                                                       +7.5
required                                                        324.0
==============================================================  ==========

The capture register is clocked 59.2 ps after the reference register. Its branch leaves the
reference's at ``clkbuf_1_1_0_clk_regs`` and passes ``wire4955``, ``max_length4954`` (27.5 ps)
and ``clkbuf_leaf_76`` (35.6 ps). The two clock paths read 182.4 and 209.4 ps at that buffer,
and none of the 27.0 ps between them is removed as reconvergence pessimism, because the launch is
an input delay. The data takes 82.8 ps from the reference arrival to D.

The front of this path (the port, ``input368``, ``hold7596`` and ``_092_``) also carries
``base``'s setup at SS into ``u_sample_fifo.write_pointer[2]`` (+7.9 ps, excerpt below), so delay
added there is taken from that setup margin. The room is on the branch from ``_202_`` to
``sample_data[14]``, or in an earlier capture clock at that flop. Sign-off's endpoint slacks give
``sample_data[14]/D`` +20.7 ps of setup at SS. At the ratio of about two between SS and FF that
``input368`` and ``hold7596`` show, that is worth about 10 ps of hold at FF.

``base``, ``func`` setup at SS into ``write_pointer[2]``::

                    0.0277    0.0041    0.4536 ^ u_event_queue.store[6][76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.6130    1.0666 ^ input external delay
     1   14.0066    0.1091    0.0513    1.1178 ^ sample_ready (in)
     3    2.7234    0.0152    0.0253    1.1431 ^ input368/Y (BUFx6f_ASAP7_75t_SL)
     3    4.8177    0.0213    0.0231    1.1662 ^ u_sample_fifo.u_ready_select/hold7596/Y (BUFx3_ASAP7_75t_SL)
    13   11.7949    0.0285    0.0167    1.1828 v u_sample_fifo.u_ready_select/_092_/Y (INVx4_ASAP7_75t_SL)
     1    0.5382    0.0118    0.0309    1.2138 v u_sample_fifo.u_ready_select/_242_/Y (AO21x2_ASAP7_75t_SL)
     1    0.7261    0.0113    0.0291    1.2429 v hold7581/Y (BUFx2_ASAP7_75t_R)
     1    0.6572    0.0165    0.0187    1.2615 v _25196_/Y (AND2x2_ASAP7_75t_SL)
     1    0.6624    0.0110    0.0307    1.2922 v hold7582/Y (BUFx2_ASAP7_75t_R)
                    0.0110    0.0001    1.2923 v u_sample_fifo.write_pointer[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                                        1.2923   data arrival time

                    0.0243    0.0020    1.3475 ^ u_sample_fifo.write_pointer[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0280    1.3195   clock uncertainty
                              0.0000    1.3195   clock reconvergence pessimism
                             -0.0193    1.3002   library setup time
                                        0.0079   slack (MET)

Unchecked and weaknesses
------------------------

- The reports list five paths a group, so only each report's worst path is named. The endpoint
  slacks quoted in "Margins" come from ``signoff``'s per-endpoint list (timing/MODE/CORNER/sta.tsv),
  which keeps one path per endpoint, so the other paths through the flops named there are unknown.
- The class rests on the cell names in the report lines (``table_stage``, ``fakeregfile_128x64``,
  ``in``, ``out``) and on the port ``rst_n``. A renamed cell or port would move paths to
  ``inside`` without an error.
- The script checks the figures against ``report.json`` of the same folder, which ``signoff``
  wrote from the same session. It is not a check against an independent timer, and flat timing
  differs from it where the port budget's reference register differs.
- No change to the design or flow was tried. The gains named in "Margins" come from the paths
  alone and were not timed.

Release 1.0
-----------

``make signoff`` now writes these tables itself (``own-worst-paths``). The release run's worst
paths are in the record "Release 1.0". Its thinnest margins moved: ``base`` setup is +7.7 ps on
``u_collector.stage_evicted[1]`` to ``u_collector.u_evictions.count[30]``, and ``north`` setup
+3.5 ps on ``sample_ready`` to ``u_sample_fifo.sample_data[63]``, the port path analysed above
for ``north``. No margin fix from this section went into the release, because none was timed and
no requirement asks for more margin.
