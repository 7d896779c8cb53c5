Release 1.1
===========

Release 1.1 is commit ``a863ea6``. It was built by ``make signoff RECORD=--record THREADS=14`` in
a clean checkout whose build folder started empty, in one run without a stop, from 07:01 to
10:11 UTC on 2026-12-26. The run gave SIGNOFF PASS on the partition and on both revisions of the
top, with the lock compared, and all 28 steps of the project's own checks and self-tests passed::

    SIGNOFF PASS table_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS latency_monitor-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS latency_monitor-north: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    31 passed, 0 failed

The log excerpt is runs/release_1_1.txt.

What changed since release 1.0
------------------------------

Release 1.0 (``ce15462``, runs/release_1_0.rst) was not signed off, because flat timing of
``north`` read -0.1 ps of setup at SS from ``sample_ready`` to ``u_sample_fifo.sample_data[63]``,
where signoff read +3.5 ps. Flat timing counted the port budgets from the register nearest the
mean clock arrival of every register, the partitions' and the macros' included. The
specification counts them from the top's own registers, which arrive earlier:

=========  ======  ==========================  ===========================
revision   corner  mean of the top's own       mean of every register
                   3,508 registers             (12,036)
=========  ======  ==========================  ===========================
``base``   SS      412.9 ps                    413.4 ps
``base``   FF      259.9 ps                    265.1 ps
``north``  SS      402.1 ps                    406.9 ps
``north``  FF      247.6 ps                    256.7 ps
=========  ======  ==========================  ===========================

Commit ``a863ea6`` makes flat timing count from the register that signoff chose at the same mode
and corner, read from signoff's effective constraints, and fail one that lies inside a partition
or more than 5 ps from the top's own mean (design review D18). The top's constraints take that
register only where flat timing names it, so the flow and signoff are unchanged. Every stage
input is otherwise that of release 1.0, and at the same thread count the run rebuilt the same
design: the netlists, abstracts and Liberty views of all three levels have the checksums of
release 1.0, the GDS and SPEF differ only in the time they were written, and every signoff
figure but one (partition setup at FF, +59.5 against +59.6 ps) is equal. The layout pictures in
runs/ were drawn again from this run's databases and came out byte for byte the same.

In ``north``'s ECO the second and third rounds again stopped ``repair_timing`` with RSZ-0074 on
``net367`` and went on with the repairs made so far, as the ECO script provides.

Results
-------

Worst slack of every level, mode and corner (``own-worst-paths``, scripts/worst_paths.py on
signoff's reports), ps:

=============  =====  ==========================  ==========================
level          mode   setup SS / TT / FF          hold SS / TT / FF
=============  =====  ==========================  ==========================
table_stage    func   +13.9 / +44.0 / +59.5       +41.4 / +24.6 / +13.2
table_stage    shift  +2,770.6 / +2,838.7 /       +41.4 / +24.6 / +13.2
                      +2,877.4
``base``       func   +7.7 / +96.8 / +140.4       +38.3 / +27.0 / +11.3
``base``       shift  +436.2 / +460.2 / +473.3    +38.3 / +27.0 / +11.3
``north``      func   +3.5 / +82.8 / +123.0       +32.9 / +22.6 / +8.5
``north``      shift  +441.0 / +463.0 / +474.8    +32.9 / +22.6 / +8.5
=============  =====  ==========================  ==========================

TNS is 0 in every mode and corner. The worst paths are those of release 1.0, and the tables of
``own-worst-paths`` are unchanged. The tops' worst shift setup is the reset bound.

Flat timing (``own-flat-timing-*``), ps:

=====================================  ==============  ==============
item                                   ``base``        ``north``
=====================================  ==============  ==============
func setup, SS                         +7.7            +3.5
func hold, FF                          +5.4            +7.7
room to commit, setup SS               +159.5          +77.5
boundary input hold, FF                +5.4            +7.7
=====================================  ==============  ==============

Setup now equals signoff's in both revisions. Hold at FF is thinner than in release 1.0 (+10.6 and
+8.5 ps), since the earlier reference moves the inputs earlier. Both hold figures are on the
scan inputs into a partition's first scan flop (``scan_in[9]`` to ``u_stage2/p1_row[34]/SI`` in
``base``, ``scan_in[7]`` to ``u_stage1/p1_row[134]/SI`` in ``north``), where signoff, which times
the partitions by their views, reads +11.3 and +8.5 ps.

Goals, drop and power (signoff):

===================  ============  ============  ============
figure               partition     ``base``      ``north``
===================  ============  ============  ============
die area (goal)      6,173.8 um2   47,242.9 um2  43,566.4 um2
                     (6,200)       (47,300)      (47,300)
static IR drop       0.380%        1.94%         2.07%
                     (2.66 mV)     (13.6 mV)     (14.5 mV)
power, TT, workload  40.9 mW       211.3 mW      212.8 mW
clock slew, TT       33.5 ps       40.2 ps       31.3 ps
===================  ============  ============  ============

Power and drop are estimates, because the macros have typical-only views.

Own checks: scan shift passed on the partition (4 chains, 2,329 bits) and on both tops (20
chains, 24,066 bits, longest chain 877). The floorplan check (utilization 53.1%, SLVT 12.8%), the
top check (``base`` 2.453:1, channels 10.041 um, 238 of 238 pins on their edges), the revision
comparison, the pin order check and four-state simulation passed. Every self-test failed on its
bad input, flat timing's also on a reference register inside a partition.

Hand-off views
--------------

``own-views`` wrote the views of all three levels and every check of them passed: LEF pins and
size, Liberty pins and corner order, the hand-off timing session (worst slacks within 5 ps of
signoff's at every level, mode and corner) and the tops' views per port group (within the 80 ps
bound). The manifests runs/table_stage_handoff.sha1, runs/latency_monitor-base_handoff.sha1 and
runs/latency_monitor-north_handoff.sha1 are this run's. The partition views' error against flat
timing (``own-view-error``) is that of release 1.0: up to 12.9 ps of hold (``commit``, SS) and
10.5 ps of setup (``result_*``, FF).

Stage times
-----------

Wall times in minutes and seconds (minutes alone below the final stage), the partition at 14
threads, then both tops side by side at 4 threads each:

===================  ==========  ====================
stage                partition   each top
===================  ==========  ====================
synthesis            0:41        0:45
floorplan            0:46        0:53 to 0:54
placement            1:36        3:47 to 4:07
clock tree           0:51        2:29 to 2:35
route                9:35        37:05 to 39:54
final stage          1:04        2:22 to 2:27
ECO, three rounds    \-          78 and 82 minutes
sign-off             6           19, side by side
own checks           \-          15, in lanes
===================  ==========  ====================

The whole run took 3 hours 10 minutes.

Not run or not met
------------------

* The mutant proofs (runs/mutant_proofs.rst) were added after this commit and are not part of
  this run. They ran on their own.
* The partition views' error against flat timing stays open (signoff/pending), with the margins of
  the specification ("Timing budgets"). In this run its sessions still counted the port budgets
  from references of their own. Measured again after the fix, on this run's databases, the
  ``scan`` group's hold error rose to 9.4 ps at SS and 5.9 ps at FF, within the margins
  (runs/partition_views.rst, "Port budget reference").

After the release
-----------------

Later commits change no input of any stage, so they do not change the released design. Each
change to a step of ``make signoff`` was run on this run's build folder instead of a new full run:

* the formal mutant checks (``own-mutant-proofs`` and their self-test), all passing
  (runs/mutant_proofs.rst);
* the views' error sessions counting from signoff's reference register
  (runs/partition_views.rst, "Port budget reference");
* flat timing with its reference lookup moved into scripts/port_reference.tcl, which gave the
  figures above again, and its self-test, which failed on both bad inputs as required.

