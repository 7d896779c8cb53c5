// Pairwise order of the latencies of one bucket, taken from the stored request times.
module stage_latency_order #(
  parameter int VALUES = 9,
  parameter int TIME_BITS = 24
) (
  input  logic [VALUES-1:0][TIME_BITS-1:0] request_time,
  input  logic [VALUES-1:0]                wrapped,       // request time above the probe's
  output logic [VALUES*VALUES-1:0]         longer         // bit i*VALUES+j: latency i above latency j
);

  // Latencies are ordered by {wrapped, ~request_time}, so the pairs are compared on the stored
  // times in parallel with the subtractions instead of after them.
  always_comb begin
    longer = '0;
    for (int i = 0; i < VALUES; i++) begin
      for (int j = i + 1; j < VALUES; j++) begin
        if (wrapped[i] != wrapped[j]) begin
          longer[i*VALUES+j] = wrapped[i];
          longer[j*VALUES+i] = wrapped[j];
        end else begin
          longer[i*VALUES+j] = request_time[i] < request_time[j];
          longer[j*VALUES+i] = request_time[j] < request_time[i];
        end
      end
    end
  end

endmodule
