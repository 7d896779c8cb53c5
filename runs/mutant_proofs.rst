Formal checks of the surviving mutants
======================================

Three mutants survive the testbench in ``signoff``'s mutants check, within its bars, and
``signoff``'s own equivalence proof of each did not end within its time. We settle them with
SymbiYosys on the frozen RTL. Each mutation is applied by Yosys's ``mutate`` to the one netlist
cell that its source range selects, and the mutant is compared with the original in a miter.
Macro read data is a free input shared by both copies, and every macro write pin must match, so
both copies would hold the same macro contents.

The run: ``make mutant-proofs`` and ``make mutant-proofs-selftest`` on the files of commit
``af13dc8``, one job at a time, about 9 minutes in all (times from the SymbiYosys logs).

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
       three conditions of the top that are not proved here

For the partition's mutant 18, the wrapper holds these conditions:

* back-to-back probes carry the same stage enable (``cfg_enable``);
* only the results of releases (count, newest and largest) are compared, with every other output
  and every register but ``p2_evicted`` and ``p2_took_mask``;
* ``scan_en`` is low.

Without the first condition the mutant differs at the partition's boundary within five cycles: an
insert with the stage enabled, followed back to back by a release to the same index with it
disabled, leaves a different ``p2_valid_after``. The top never issues that pair, since the enables
change only on a configuration write, which takes a pipeline slot of its own, but no proof of it
exists. The second condition rests on the collector reading a stage's results only for releases,
also unproved. A k-induction attempt from an arbitrary state did not end within several minutes
and was stopped. So this mutant stays a survivor, covered by reasoning and a bounded check only.

Self-test
---------

``make mutant-proofs-selftest`` must find a counterexample in the base case, never only an
induction failure, an error or a time-out. All three failed as required: the counter with its
increment stuck at 0 (step 1), the table stage with the result mask select inverted (one-cycle
check), and the ahead check without the enable condition (step 5).

Weaknesses
----------

* In the partition's checks, flops behind clock gates are turned into enable flops on the main
  clock (194 flops), so that one step is one cycle. The conversion is a script of our own
  (tests/mutants/clock_enables.py), not a proof.
* The counter's proof uses the testbench's behavioural model of the kit's clock-gating cell.
* Memory contents are not modelled. Sharing read data between the copies is sound only because
  their write pins are compared.
