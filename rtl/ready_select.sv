// Late select of prepared next values by the telemetry block's ready.
(* keep_hierarchy *)
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] when_ready,
  input  logic [WIDTH-1:0] when_held,
  output logic [WIDTH-1:0] result
);

  // The hierarchy is kept so that synthesis leaves ready on the last gate before the flops.
  assign result = ready ? when_ready : when_held;

endmodule
