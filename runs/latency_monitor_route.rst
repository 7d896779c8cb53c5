latency_monitor clock tree and routing at 943 ps
================================================

Both revisions were taken from synthesis to GDS with ``make latency_monitor-final`` (4 threads
each, side by side), against the views of the routed partition.

Clock tree
----------

The first run to reach the tree stopped in the hook that hangs the macros and partitions on the
built tree::

    Error: cts.tcl, 90 post_cts: no clock arrival at u_flow_state.g_macro\[0\].u_sram.u_regfile/rclk in corner slow

The arrivals are read from the timer's paths, which exist only after a timing update, so the
hook now updates timing before it reads one. The next run built the tree but hung every
partition from one net near the root, and the stock tree (BUFx24 in RVT) put the registers' mean
arrival at 405 ps at SS:

==================  ============  ============
pin                 target (ps)   SS (ps)
==================  ============  ============
u_stage0/clk        263.0         251.4
u_stage3/clk        263.0         277.5
g_macro[0] rclk     405.1         497.4
==================  ============  ============

With the partition's tree settings (BUFx12f in SLVT, clusters of 30 within 40 um, gates swapped
to ICGx4 in SLVT) the registers' mean fell to 294 ps. The partitions were then due at 152 ps,
but u_stage3's pin lies about 300 um from the clock port and the hook's best net reached it at
246 ps. A trial from the port itself, through a chain of BUFx12f every 60 um, arrived at 260 ps.

So the far partitions set the clock: each partition pin now has its own chain from the clock
port, and delay stages go in between the port and the top's tree until the registers' mean is
the latest partition pin plus the partition's insertion delay (142.5 ps at SS). The macros hang
on chains from the register tree, restarted from an earlier net while late, and every chain
that is early gets a stage beside its pins. In the trial database that took six delay stages and
put every pin within 7 ps of its target at SS:

==================  ============  ============  ============
pin                 target (ps)   SS (ps)       FF (ps)
==================  ============  ============  ============
u_stage0/clk        264.7         262.7         158.5
u_stage1/clk        264.7         264.2         163.8
u_stage2/clk        264.7         266.4         170.4
u_stage3/clk        264.7         263.4         174.8
g_macro[0] rclk     407.2         403.6         252.9
g_macro[3] rclk     407.2         404.5         252.1
==================  ============  ============  ============

The fast-corner target is 166.6 ps (262.4 - 95.8). The cost is a mean insertion delay of
407 ps at the top, as with the stock tree, and crossings between the levels whose clock paths
share only the port.
