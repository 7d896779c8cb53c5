// One cycle of the table stage and its mutant from present states that differ only where the
// mutant's ahead check may leave different values.
module table_stage_ahead_step (
  input logic       rst_n,
  input logic       scan_en,
  input logic       p2_valid,
  input logic       p2_kind,
  input logic       p2_ahead_took,
  input logic [1:0] p2_evicted,        // original, mutant
  input logic [1:0][8:0] p2_took_mask
);

`include "matches_count.svh"

  logic [MATCHES-1:0]  matches;
  logic                step_safe;
  logic                next_valid;
  logic                next_kind;
  logic                next_ahead_took;
  logic [1:0]          next_evicted;
  logic [1:0][8:0]     next_took_mask;
  logic [1:0][3:0]     next_count;
  logic [1:0][23:0]    next_newest;
  logic [1:0][23:0]    next_largest;

  miter u_miter (
    .in_rst_n                               (rst_n),
    .in_scan_en                             (scan_en),
    .\in_p2_valid.q                         (p2_valid),
    .\in_p2_kind.q                          (p2_kind),
    .\in_u_stage.p2_ahead_took.q            (p2_ahead_took),
    .\in_u_stage.p2_evicted.q               (p2_evicted[0]),
    .\in_u_stage.p2_evicted.q.gate          (p2_evicted[1]),
    .\in_u_stage.p2_took_mask.q             (p2_took_mask[0]),
    .\in_u_stage.p2_took_mask.q.gate        (p2_took_mask[1]),
    .gold_ahead_step_safe                   (step_safe),
    .\gold_p2_valid.d                       (next_valid),
    .\gold_p2_kind.d                        (next_kind),
    .\gold_u_stage.p2_ahead_took.d          (next_ahead_took),
    .\gold_u_stage.p2_evicted.d             (next_evicted[0]),
    .\gate_u_stage.p2_evicted.d             (next_evicted[1]),
    .\gold_u_stage.p2_took_mask.d           (next_took_mask[0]),
    .\gate_u_stage.p2_took_mask.d           (next_took_mask[1]),
    .\gold_result_count.d                   (next_count[0]),
    .\gate_result_count.d                   (next_count[1]),
    .\gold_result_newest.d                  (next_newest[0]),
    .\gate_result_newest.d                  (next_newest[1]),
    .\gold_result_largest.d                 (next_largest[0]),
    .\gate_result_largest.d                 (next_largest[1]),
`include "matches.svh"
    .trigger                                ()
  );

  // PRESENT STATE
  // The original's invariant holds, and the separate registers agree wherever they are read
  // for a release. The result registers of the two copies are free.
  always @* begin
    assume (!scan_en);
    assume (step_safe);
    if (p2_valid && p2_kind) begin
      assume (p2_evicted[0] == p2_evicted[1]);
      if (p2_ahead_took) begin
        assume (p2_took_mask[0] == p2_took_mask[1]);
      end
    end
  end

  // NEXT STATE AND OUTPUTS
  always @* begin
    assert (&matches);
    if (next_valid && next_kind) begin
      assert (next_evicted[0] == next_evicted[1]);
      if (next_ahead_took) begin
        assert (next_took_mask[0] == next_took_mask[1]);
      end
    end
    if (rst_n && p2_valid && p2_kind) begin
      assert (next_count[0] == next_count[1]);
      assert (next_newest[0] == next_newest[1]);
      assert (next_largest[0] == next_largest[1]);
    end
  end

endmodule
