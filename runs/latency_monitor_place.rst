Top placement, both revisions
=============================

The top was synthesized with ``table_stage`` as a hardened block, floorplanned from the placed
partition's abstract (72.998 x 80.082 um) and placed with
``make -f flow/top.mk latency_monitor-place latency_monitor-timing REVISION=base`` and then
``REVISION=north``, in ``build/latency_monitor``. Timing is at SS with placement parasitics,
scan flops and clock gates in, derates and uncertainty, ideal clocks. The partition's view came
from its placed database, so its clock insertion delay counts as 0 here.

Outline
-------

============  ======================  ==========================
revision      die (um)                strip above the partitions
============  ======================  ==========================
``base``      332.208 x 136.08        51.0 um
``north``     332.208 x 125.28        40.2 um
============  ======================  ==========================

The partitions stand at x = 5.04, 88.08, 171.12 and 254.16 um, 5 um above the south edge, with
10.04 um channels. The first synthesis gave 21,452 of the top's own cells (RVT 19,027, LVT 244,
SLVT 2,181, so 10.2% SLVT).

Result
------

From ``latency_monitor.3_place.slow.log`` of each revision::

    timing: latency_monitor.sdc 3_place.odb setup WNS -12.6 ps TNS -34.2 ps, hold WNS 51.1 ps   (base)
    timing: latency_monitor.sdc 3_place.odb setup WNS -3.2 ps TNS -23.4 ps, hold WNS 51.1 ps    (north)

Both are within the placement target of -47 ps. In both revisions the worst path runs from
``sample_ready`` (arriving 613 ps into the cycle) into the FIFO count and the output enables,
through five gates that synthesis had merged behind it. The first run, against a placeholder
partition view, missed there by 71 ps.

Fix. The output stage of ``sample_fifo`` now prepares every next value for both outcomes, and
``sample_ready`` selects them in ``ready_select``, a module that synthesis keeps, so it drives one
mux level before the flops (design review D5). The rerun of ``base`` on that RTL
(``make -f flow/top.mk latency_monitor-place latency_monitor-timing REVISION=base``) gave::

    timing: latency_monitor.sdc 3_place.odb setup WNS 0.1 ps TNS 0.0 ps, hold WNS 51.1 ps
    timing: latency_monitor_shift.sdc 3_place.odb setup WNS 429.7 ps TNS 0.0 ps, hold WNS 51.1 ps

==========================  =========  =========
``base``, SS, func          before     after
==========================  =========  =========
WNS (ps)                    -12.6      +0.1
TNS (ps)                    -34.2      0.0
own cells at synthesis      21,452     22,006
==========================  =========  =========

``north`` was not placed again on the new RTL.

What failed on the way
----------------------

* ``table_stage`` read as a Liberty black box broke synthesis, so synthesis now takes its RTL as
  a black box declaration.
* The placed partition's view put a 901 ps setup on ``scan_en``, so the repair at placement runs
  with ``scan_en`` held at 0; shift mode has 4 ns.
* Nothing after placement has run at the top: clock tree, routing, the ECO stage and the sign-off
  runs are open.
