// Pairwise order of the request times of one bucket.
module stage_latency_order #(
  parameter int VALUES = 9,
  parameter int TIME_BITS = 24
) (
  input  logic [VALUES-1:0][TIME_BITS-1:0] request_time,
  output logic [VALUES*VALUES-1:0]         earlier        // bit i*VALUES+j: time i below time j
);

  always_comb begin
    earlier = '0;
    for (int i = 0; i < VALUES; i++) begin
      for (int j = i + 1; j < VALUES; j++) begin
        earlier[i*VALUES+j] = request_time[i] < request_time[j];
        earlier[j*VALUES+i] = request_time[j] < request_time[i];
      end
    end
  end

endmodule
