// Table stage with the state behind the ahead check's release brought out for the proofs.
module table_stage_ahead_checked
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
  output logic        p0_valid,
  output logic        p0_kind,
  output logic        p0_enable,
  output logic        p1_valid,
  output logic        p1_kind,
  output logic        p1_enable,
  output logic        p1_one_slot,     // exactly one slot bit
  output logic        p2_valid,
  output logic        p2_kind,
  output logic        ahead_step_safe
);

  table_stage u_stage (.*);

  assign p0_valid = u_stage.p0_valid;
  assign p0_kind = u_stage.p0_kind;
  assign p0_enable = u_stage.p0_enable;
  assign p1_valid = u_stage.p1_valid;
  assign p1_kind = u_stage.p1_kind;
  assign p1_enable = u_stage.p1_enable;
  assign p1_one_slot = $countones(u_stage.p1_slot) == 1;
  assign p2_valid = u_stage.p2_valid;
  assign p2_kind = u_stage.p2_kind;

  // An insert with room ahead of a probe leaves its bucket occupied, and the probe behind it
  // carries the same stage enable, which was high. The ahead check then releases exactly when
  // the original would, whatever the mutation drops from its release term.
  assign ahead_step_safe = (!u_stage.p2_room || |u_stage.p2_valid_after)
      && (!(u_stage.p1_valid && u_stage.p2_room) || u_stage.p1_enable);

endmodule
