// Table stage with its slot valid invariant brought out for the proofs.
module table_stage_checked
  import latency_monitor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        probe_valid,
  input  logic        probe_kind,
  input  logic [6:0]  probe_index,
  input  logic [34:0] probe_tag,
  input  logic [2:0]  probe_slot,
  input  logic [31:0] probe_timestamp,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_age_limit,
  output logic        room,
  input  logic        commit,
  output logic        result_valid,
  output logic [3:0]  result_count,
  output logic [23:0] result_newest,
  output logic [23:0] result_largest,
  output logic        result_evicted,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic        row_invariant,   // event two ahead holds its row's bits
  output logic        row_step_safe
);

  table_stage u_stage (.*);

  // The event two ahead carries the slot valid bits of its row, which already hold every
  // event ahead of it. An insert that rewrites its row without room then leaves it unchanged.
  assign row_invariant = !u_stage.p2_valid
      || (u_stage.p2_valid_before == u_stage.u_valid_array.slot_valid[u_stage.p2_index]);

  // A reset clears every row whatever is written
  assign row_step_safe = !rst_n || row_invariant;

endmodule
