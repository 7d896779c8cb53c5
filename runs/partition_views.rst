Partition views against flat timing
===================================

The top is signed off with each ``table_stage`` instance replaced by the partition's Liberty view.
Here we measure how far the views are from flat timing at the partition pins, trace the causes,
and try a fix. All figures come from the routed databases of commit 44f583e in the working build
(partition ``6_final``, both tops' ``6_final.v``, sign-off's extracted SPEF of each level) and from
our own ``sta`` sessions. Nothing in the build was rebuilt.

The north gap
-------------

Flat timing reads +2.3 ps on north at SS func setup, where sign-off reads +8.4 ps. Both are the
same path, and it does not pass through a partition:

``sample_ready`` > ``input368`` > ``u_sample_fifo.u_ready_select/place4464`` > ``hold6354`` >
``_213_`` > ``_214_`` > ``u_sample_fifo.sample_data[9]$_DFF_P_/D``

==========================  ================================  ================================
stage                       sign-off (views)                  flat
==========================  ================================  ================================
input delay reference       ``u_collector.candidate_largest   ``u_event_input.bus_psn[9]``,
                            [76]``, 438.7 ps                  444.7 ps
data path, port to D        206.2 ps                          206.3 ps
required time               1266.3 ps                         1266.3 ps
slack                       8.4 ps                            2.3 ps
==========================  ================================  ================================

Only the reference of the 613 ps input budget differs (6.0 ps). ``at_mean_arrival`` takes the
register nearest the mean clock arrival of all registers in the session. Flat timing sees the
partitions' registers, and in ``sta`` the macros' clock pins too, so the chosen register moves
later (411.4 ps mid arrival against the top's own 3,508 registers at 407.5 ps, from the flat
report). With views neither is visible. The specification counts the port budgets from the top's
port registers, so the gap comes from the flat session's reference, not from a view arc. No
partition stage differs on this path.

Error by pin group
------------------

The error is the worst slack through a group's partition pins with the views less the same in
flat timing, so a positive figure is an optimistic view. The table was made by::

   make -f flow/view_error.mk view-error VIEW_ERROR_OUT=<folder> VIEW_ERROR_THREADS=1

which runs ``scripts/view_error.tcl`` in one ``sta`` session a revision, mode, corner and kind
(flat, then views), 16 sessions, each under a minute. Func mode, before the fix (ps):

=======  =====  =======  =======  ========  ========
group    check  base SS  base FF  north SS  north FF
=======  =====  =======  =======  ========  ========
probe    setup  +26.7    +19.6    +36.6     +14.8
probe    hold   +2.4     +9.8     +11.5     +8.8
cfg      setup  +34.6    +21.5    +53.0     +35.8
cfg      hold   -1.2     +0.9     +5.5      +4.0
commit   setup  +20.9    +10.8    +5.3      +5.6
commit   hold   +34.4    +17.9    +30.9     +16.5
room     setup  +20.9    +10.8    +5.3      +5.6
room     hold   +5.8     +12.4    +6.4      +3.1
result   setup  +3.4     +6.7     +7.5      +7.8
result   hold   +9.9     +5.9     +6.2      +3.5
rst_n    setup  +29.2    +20.4    +26.6     +15.6
rst_n    hold   +14.6    +7.4     +11.8     +7.0
scan     setup  +2.7     +5.6     +9.3      +10.4
scan     hold   +18.6    +8.9     +14.4     +1.9
=======  =====  =======  =======  ========  ========

The views are optimistic almost everywhere, by up to 53.0 ps. This does not move the top's worst
slack, because every group keeps a wide margin in flat timing. The smallest flat slacks through
partition pins are 37.2 ps setup (base, SS, ``rst_n``) and 9.9 ps hold (base, FF, ``result_*``).
The shift-mode rows are not listed here but are in the table that the target writes. In that mode ``cfg_*`` has no path in either session, and
``scan`` has paths only with the views.

Causes
------

We compared the worst path of each group in both sessions. Four causes were found:

* Input slew. Each input gets a single setup value, written at the slew of the SDC's
  ``BUFx2_ASAP7_75t_R`` driving 10 fF. The top delivers up to 243 ps at
  ``u_stage0/cfg_age_limit[9]`` (north, SS), where the pin's first buffer
  (``u_stage0/hold2172``) takes 73.1 ps. The view's setup there is -32.4 ps, and flat timing
  costs 53 ps more. The pin capacitance and the pin's slew agree in both sessions (37.8 fF and
  243 ps on the driver), so the load is not the cause.
* Driving cell in the checks. The SDC's input driver is counted into every input's setup and
  hold. That delays the data, which the top's own wire already does, so every hold is optimistic
  by one buffer delay (``commit`` hold at SS is 77.0 ps in the view, and 101.4 ps without it).
* Clock pin slew. The views are written with an ideal edge on ``clk``, while the top's chains
  deliver 14.6 ps to 17.4 ps. The partition's capture clock is later in flat timing, which adds
  to the hold error.
* Output arcs. The clock-to-``room`` and clock-to-``result_*`` arcs are a single table, and the
  top derates it. The result is 3 ps to 10 ps optimistic for setup and for hold alike. We did not
  find the cause of this in the time available.

A hazard found along the way: any timing update ahead of ``write_timing_model`` in the same
session changes the output arcs it writes (room moved by 8.8 ps at SS). The signed-off views were
not affected.

Fix
---

The partition's views for the top (``make latency_monitor-views``, ``flow/latency_monitor/views.tcl``)
are now written in two sessions a corner and merged by ``flow/common/merge_views.py``:

* no driving cell on any port;
* setup pass at a 320 ps data slew, which is the top's data slew limit (``set_max_transition
  -data_path 320`` in the top's constraints), and the delay arcs, clock tree arcs and
  capacitances from the same pass;
* hold pass at a 5 ps data slew, no load on the data ports and 20 ps on ``clk``;
* the merged view gives every data input ``max_transition : 320``. The setup values hold only up
  to that slew.

The same sessions were run on the signed-off partition in a scratch folder, and the top was timed
again with the merged views on its existing netlists and SPEF. For this we ran only the view
sessions of ``scripts/view_error.tcl`` (``VIEW_ERROR_TIMING=view``, the views given by
``VIEW_ERROR_STAGE_VIEW``) against the flat results of the first run, because flat timing does not
depend on the views. ``make latency_monitor-views`` was then run on the signed-off partition into a
scratch folder. Its slow view equals the prototype's line for line, apart from the date, and the
insertion delays are unchanged (143.6, 112.7 and 96.5 ps). The earlier second writer of the same
views, ``make table_stage-views``, was removed. Func mode, error before and after (ps):

=======  =====  ==============  ==============  ==============  ==============
group    check  base SS         base FF         north SS        north FF
=======  =====  ==============  ==============  ==============  ==============
probe    setup  +26.7 / -22.7   +19.6 / -18.0   +36.6 / -11.2   +14.8 / -17.4
probe    hold   +2.4 / -10.6    +9.8 / +4.6     +11.5 / +1.9    +8.8 / +3.5
cfg      setup  +34.6 / -16.1   +21.5 / -14.4   +53.0 / +1.5    +35.8 / -2.6
cfg      hold   -1.2 / -10.3    +0.9 / -3.1     +5.5 / -3.5     +4.0 / +0.1
commit   setup  +20.9 / +6.5    +10.8 / -4.0    +5.3 / +3.2     +5.6 / +6.3
commit   hold   +34.4 / +12.1   +17.9 / +7.9    +30.9 / +8.6    +16.5 / +6.5
room     setup  +20.9 / +6.5    +10.8 / -4.0    +5.3 / +3.2     +5.6 / +6.3
room     hold   +5.8 / +5.8     +12.4 / +7.9    +6.4 / +6.4     +3.1 / +3.1
result   setup  +3.4 / +3.4     +6.7 / +6.7     +7.5 / +7.5     +7.8 / +7.8
result   hold   +9.9 / +9.9     +5.9 / +5.9     +6.2 / +6.2     +3.5 / +3.5
rst_n    setup  +29.2 / +9.9    +20.4 / -12.2   +26.6 / +7.4    +15.6 / -11.9
rst_n    hold   +14.6 / -1.3    +7.4 / +0.0     +11.8 / -4.1    +7.0 / -0.5
scan     setup  +2.7 / -52.4    +5.6 / -33.7    +9.3 / -46.9    +10.4 / -29.0
scan     hold   +18.6 / +11.3   +8.9 / +5.7     +14.4 / +7.3    +1.9 / -1.6
=======  =====  ==============  ==============  ==============  ==============

The input setup errors are gone except ``rst_n`` at SS (+9.9 ps) and ``cfg`` on north at SS
(+1.5 ps). Input hold is within 4.6 ps except ``commit`` and ``scan``. The output arcs are
unchanged. The ``commit`` rows follow ``room``, because their worst path starts at ``room``.

Effect on the top. With the new views the worst slack through partition pins becomes 47.1 ps
setup (base SS, ``rst_n``, from 66.4 ps) and 9.6 ps hold (north FF, ``scan``, from 13.1 ps). Both
stay above the top's signed-off worst slacks (5.6 ps and 8.4 ps setup at SS, 8.1 ps and 12.2 ps hold
at FF), which come from port paths. The top's signed-off slack therefore does not move, and no
rebuild is needed for timing. We did not run the top's slew check against the new 320 ps input
limit. It equals the limit that the top's constraints already set on these pins.

What remains
------------

The remaining optimism needs a margin at the top, per group and corner (func mode, largest
figure of both revisions after the fix):

=======  ========  =======  ========  =======
group    setup SS  hold SS  setup FF  hold FF
=======  ========  =======  ========  =======
probe    0         2        0         5
cfg      2         0        0         1
commit   7         13       7         8
room     7         7        7         8
result   8         10       8         6
rst_n    10        0        0         0
scan     0         12       0         6
=======  ========  =======  ========  =======

* The tops signed off at ``44f583e`` were built with the old views. The fixed views reach the
  tops in the next full rebuild, and ``make signoff`` measures this table again (``own-view-error``).
* The output arcs' 3 ps to 10 ps and the residual ``commit``, ``scan`` and ``rst_n`` errors have
  no fix yet.
* In shift mode the flat session finds no path through the ``scan`` pins, although the views do.
  We did not find why.
* Our view sessions run in ``sta``, which counts the macros' clock pins into the mean arrival. In
  sign-off they are left out, so the port-budget reference differs slightly from sign-off's.
  This is fixed below.

Port budget reference
---------------------

Each session of ``scripts/view_error.tcl`` took the register nearest the mean arrival of the
registers that it saw. Flat sessions see the partitions' registers too, and their reference lay
up to 9.2 ps later than the view sessions' (``north``, FF: 256.7 against 247.5 ps). Paths from the
top's ports into the partitions were then compared against different references, which hid up to
that much of the views' optimism on input hold. Both kinds of session now count from the register
that signoff chose at the same mode and corner, read from its effective constraints, as flat timing
does (design review D18).

Run again on the databases of release 1.1 (``make view-error`` with ``VIEW_ERROR_BUILD`` set to
that run's build folder), only the ``scan`` group moved, ps of error, largest of both revisions
and modes:

=======  =====  ==================  ==================
group    check  SS, before / after  FF, before / after
=======  =====  ==================  ==================
scan     hold   8.2 / 9.4           1.0 / 5.9
scan     setup  -48.0 / -51.8       -26.3 / -33.7
=======  =====  ==================  ==================

Both stay within the specification's margins for ``scan`` (12 ps and 6 ps of hold). Every other
group's figure is unchanged.
