// Registered reset fan-out, one flop for the top logic and one for each table stage.
module reset_stage
  import latency_monitor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n_sync,
  output logic              rst_n_top,
  output logic [STAGES-1:0] rst_n_stage
);

  // Each flop is placed next to the logic that its net serves. The flops are identical, so the
  // keep attribute stops synthesis from merging them into one.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n_top <= rst_n_sync;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_stage[stage] <= rst_n_sync;
    end
  end

endmodule
