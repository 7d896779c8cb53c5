// Picks the lowest-numbered table stage with room for an insert.
module insert_priority
  import latency_monitor_pkg::*;
(
  input  logic [STAGES-1:0] room,
  output logic [STAGES-1:0] commit
);

  // This is the only path between partitions that is not registered, so it stays a flat
  // priority encoder without any qualifier.
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      commit[stage] = room[stage];
      for (int lower = 0; lower < stage; lower++) begin
        commit[stage] = commit[stage] & ~room[lower];
      end
    end
  end

endmodule
