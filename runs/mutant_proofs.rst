Formal checks of the surviving mutants
======================================

Three mutants survive the testbench in ``signoff``'s mutants check, within its bars, and
``signoff``'s own equivalence proof of each did not end within its time. We settle them with
SymbiYosys on the frozen RTL. Each mutation is applied by Yosys's ``mutate`` to the one netlist
cell that its source range selects, and the mutant is compared with the original in a miter.
Macro read data is a free input shared by both copies, and every macro write pin must match, so
both copies would hold the same macro contents.

The runs: ``make mutant-proofs`` and ``make mutant-proofs-selftest``, one job at a time, on the
files of commit ``af13dc8`` (the first three checks, about 9 minutes) and again, with the top's
conditions added and the scripts' shared parts moved into tests/mutants/common.tcl, on the files
of the commit that moves them (all checks, 11 minutes, and the self-tests, 17 seconds). Times are
from the SymbiYosys logs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - verdict
     - method and time
   * - top, 18
     - ``~rst_n`` stuck at 1 in the gate enable of ``u_collector.u_insert_overflows``, so the
       counter's clock gate is held open
     - equivalent, proved
     - ``event_counter`` with free inputs, both copies from one arbitrary state behind the
       testbench's latch model of the clock gate; k-induction closed at one step, under 1 s
   * - partition, 94
     - ``p2_room`` stuck at 1 in ``array_write``
     - equivalent, proved
     - one cycle of both copies from a shared arbitrary state agrees wherever the stage is in reset
       or its row invariant holds (93 s). The invariant, that a valid slot at P2 carries
       ``p2_valid_before`` equal to its row in the valid array, is proved on the original by
       k-induction from reset, closing at three cycles (about 110 s).
   * - partition, 18
     - ``enable && release_probe && occupied`` stuck at 1 in ``u_ahead_check.releases``
     - not proved; no difference within 9 cycles of reset
     - bounded model check (abc bmc3, 319 s) from an all-zero power-up state and a reset, under
       two conditions of the top that are proved there and one mode condition

For the partition's mutant 18, the wrapper holds these conditions:

* (A) back-to-back probes carry the same stage enable (``cfg_enable``);
* (O) only the results of releases (count, newest and largest) are compared, with every other
  output and every register but ``p2_evicted`` and ``p2_took_mask``;
* (S) ``scan_en`` is low.

Without A the mutant differs at the partition's boundary within five cycles: an insert with the
stage enabled, followed back to back by a release to the same index with it disabled, leaves a
different ``p2_valid_after``. A k-induction attempt from an arbitrary state did not end within
several minutes and was stopped. So this mutant stays a survivor, covered by the bounded check
and the proofs of its conditions below.

Conditions A and O in the top
-----------------------------

``make mutant-proof-top-conditions`` proves both on the unmodified top by k-induction, with the
table stages as boxes whose outputs are free in every cycle and the flow-state macros' read data
free. The top starts from an arbitrary state with ``rst_n`` low in the first cycle, and
``scan_en`` is held low, so S remains a stated mode condition.

* A, at each stage's pins: when ``probe_valid`` is high in two consecutive cycles, ``cfg_enable``
  is the same in both. The stage enables are written only by a configuration write from
  ``u_probe_issue``, which never coincides with a probe. Proved at depth 4 (1 s).
* O, first part: whenever the collector decodes a release (``delay_valid[3]`` with a release kind),
  each stage's probe four cycles earlier was a valid release. Proved with A.
* O, second part: two collectors that share every input, and whose ``result_count``,
  ``result_newest`` and ``result_largest`` agree only where a stage's result is valid during a
  release, keep equal outputs and registers. Proved at depth 3 (2 s).

Both checks prove their own helper invariants in the same run (queue pointers and credits, one
kind bit an entry, the release context against the release history, each stage's reset equal to
the top's), and none is assumed.
Self-test
---------

``make mutant-proofs-selftest`` must find a counterexample in the base case, never only an
induction failure, an error or a time-out. All six failed as required (16.6 s): the counter with
its increment stuck at 0 (step 1), the table stage with the result mask select inverted (one-cycle
check), the ahead check without the enable condition (step 5), the top with the stage enable
register written every cycle (step 8), the top with the release context select inverted (step 7),
and collectors that decode every probe as a release (step 1).

Weaknesses
----------

* In the partition's checks, flops behind clock gates are turned into enable flops on the main
  clock (194 flops), so that one step is one cycle. The conversion is a script of our own
  (tests/mutants/clock_enables.py), not a proof, and the top's checks use it too (9 and 10
  flops).
* The counter's proof uses the testbench's behavioural model of the kit's clock-gating cell. The
  top's checks read those models with Yosys's own reader, because the SystemVerilog front end
  rejects the synchronizer flop with both set and reset, which is then modelled by
  ``async2sync``.
* Memory contents are not modelled. Sharing read data between the copies is sound only because
  their write pins are compared.
