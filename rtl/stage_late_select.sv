// Late select of prepared values by the commit of the insert ahead.
(* keep_hierarchy *)
module stage_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             commit,
  input  logic             possible,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] otherwise,
  output logic [WIDTH-1:0] result
);

  // The hierarchy is kept so that synthesis leaves commit on the last gate before the flops.
  assign result = (commit && possible) ? taken : otherwise;

endmodule
