Formal checks of the surviving mutants
======================================

Mutants that survive the testbench in ``signoff``'s mutants check, within its bars, and whose
equivalence ``signoff``'s own proof did not settle within its time, are settled here with
SymbiYosys on the frozen RTL, or else given a testbench case. Each mutation is applied by Yosys's
``mutate`` to the one netlist cell that its source range selects, and the mutant is compared with
the original in a miter. Macro read data is a free input shared by both copies, and every macro
write pin must match, so both copies would hold the same macro contents.

In the sign-off run of ``61e15da`` the partition's survivors were 18 and 94 and the top's 1, 18
and 98. Four are proved equivalent below. The top's mutant 1 (``retiring[123]`` stuck at 0, so
flow slot 123 is never retired) changes the function, and the testbench gained a case for it
("Top, mutant 1"). In release 1.5's release run mutant 1 is caught, and the survivors are 18 and
94 in the partition, 18 and 98 in ``base`` and 18 in ``north``, where sign-off set 98 aside by its
rule for control mutants and drew another (runs/release_1_5.rst, "Mutants").

The runs: ``make mutant-proofs`` and ``make mutant-proofs-selftest``, one job at a time. The
first three checks ran on the files of commit ``af13dc8`` (about 9 minutes). The proof of the
partition's mutant 18 and the top's conditions came later, then the proof of the top's mutant 98
(``9238b5a``). Every check and self-test ran again in the release run of release 1.5 on the RTL of
``c977dad``: ``own-mutant-proofs`` took 14 min 49 s beside the start of the run, and its self-test
passed.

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
   * - top, 98
     - ``s3_request || s3_release`` stuck at 1 in the write enable of ``u_flow_state.entry_lap``,
       so the high epoch bit is also written for events that update no entry
     - equivalent, proved
     - those events carry the bit already stored for their slot, an invariant of the original
       proved by k-induction from reset (``flow_state_checked``, ``make
       mutant-proof-lap-write``), so the extra write stores the value that is there
   * - partition, 94
     - ``p2_room`` stuck at 1 in ``array_write``
     - equivalent, proved
     - one cycle of both copies from a shared arbitrary state agrees wherever the stage is in reset
       or its row invariant holds (93 s). The invariant, that a valid slot at P2 carries
       ``p2_valid_before`` equal to its row in the valid array, is proved on the original by
       k-induction from reset, closing at three cycles (about 110 s).
   * - partition, 18
     - ``enable && release_probe && occupied`` stuck at 1 in ``u_ahead_check.releases``
     - equivalent where the collector reads, proved under a mode condition
     - one cycle of both copies agrees (85 to 101 s) under the original's ahead invariant, which is
       proved by k-induction from reset (under 1 s), under the conditions below; also a bounded
       model check (abc bmc3, about 6 minutes, no difference within 9 cycles of reset)

For the partition's mutant 18, the wrapper holds these conditions:

* (A) back-to-back probes carry the same stage enable (``cfg_enable``);
* (O) only the results of releases (count, newest and largest) are compared, with every other
  output and every register but ``p2_evicted`` and ``p2_took_mask``;
* (S) ``scan_en`` is low.

Without A the mutant differs at the partition's boundary within five cycles: an insert with the
stage enabled, followed back to back by a release to the same index with it disabled, leaves a
different ``p2_valid_after``. A and O are proved in the top (below). S is a mode condition: the
mutation check judges functional behaviour.

The proof (``make mutant-proof-ahead-release-step``) cuts every register into a present-state
input and compares one cycle of both copies. Five registers are kept apart in each copy
(``p2_evicted``, ``p2_took_mask`` and the three results), since the mutant may leave them
different. The step assumes the original's ahead invariant and that the two copies'
``p2_evicted`` agree when P2 holds a valid release, and their ``p2_took_mask`` too when it took the
ahead path. It asserts every other next state and output, the macro write pins included, the same
agreement one cycle later, and equal results wherever a valid release is at P2. The ahead
invariant says that an insert with room at P2 leaves its bucket occupied and that the probe behind
it carries the same high stage enable. It is proved with its helper invariants on the original
alone, from the all-zero power-up state and a reset in the first cycle, under A and S, and closes
at one step. Both copies start from that one state, so the step covers every cycle.

Without the ahead invariant the step fails in 3 s (a valid release at P1 with its stage disabled
behind a committing insert with room), and without the ``p2_evicted`` agreement in 5 s. These runs
are not in the makefile. A property-directed reachability run (abc pdr) on the first miter gave no
verdict within about 100 s and was stopped.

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
Top, mutant 1
-------------

``retiring[123]`` stuck at 0 leaves flow slot 123 without its retirement flag, so its requests
are inserted again in the period in which its epoch wrapped. The window run's retirement cases
used a few slots, none of them 123. The testbench's case ``retirement_every_slot`` (bench run
``window``) wraps every slot but one in one period on a full table, and requires each slot's
later request to count an insert overflow, its ACK in the next period to release nothing, and the
remaining slot to wrap last. On copies of the flow state with ``retiring[123]``, ``[0]`` or
``[511]`` held at 0 the run fails with INSERT_OVERFLOWS at 510 where the model has 511 (``BENCH
FAIL cycle 19732: sample mismatch: expected 80110000000001ff, got 80110000000001fe``), and with
``[218]``, the slot left for last at seed 1, when that slot's ACK releases a request after its
wrap. Those copies were built outside the flow (Verilator at -O0) and are not in the makefile.
In the release run of release 1.5 (``2c2bcaf``) sign-off's mutants check caught mutant 1 in
both revisions.

Self-test
---------

``make mutant-proofs-selftest`` must find a counterexample in the base case, never only an
induction failure, an error or a time-out. All nine failed as required in the release run of
release 1.5: the counter with
its increment stuck at 0 (step 1), the table stage with the result mask select inverted (one-cycle
check), the ahead check without the enable condition (step 5), the ahead step with the release
term stuck at 0, the ahead invariant without the enable condition, the top with the stage enable
register written every cycle (step 8), the top with the release context select inverted (step 7),
collectors that decode every probe as a release (step 1), and the high epoch bit required of
every event, which an epoch advance breaks (step 4).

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
* The partition's ahead proof needs the one all-zero power-up state that both copies share, as
  the bounded check does. From another power-up the ahead invariant can fail in the reset cycle,
  and ``p2_valid_after`` can then differ one cycle later, though not in a result that is read.
* The step checks leave every miter input that they do not name free (``setundef -undriven
  -anyseq``). The failing runs above show that these inputs are free, but no self-test covers it.
* Memory contents are not modelled. Sharing read data between the copies is sound only because
  their write pins are compared.
