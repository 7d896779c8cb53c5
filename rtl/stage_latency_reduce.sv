// Count, smallest and largest of the masked latencies of one bucket from the order of their times.
module stage_latency_reduce #(
  parameter int VALUES = 9,
  parameter int TIME_BITS = 24
) (
  input  logic [VALUES-1:0]                mask,
  // lint_off: the diagonal of the order matrix is never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [VALUES*VALUES-1:0]         earlier,       // bit i*VALUES+j: request time i below j
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [VALUES-1:0]                wrapped,       // request time above the probe's
  input  logic [VALUES-1:0][TIME_BITS-1:0] latency,
  output logic [3:0]                       count,
  output logic [TIME_BITS-1:0]             newest,
  output logic [TIME_BITS-1:0]             largest
);

  logic [VALUES*VALUES-1:0] longer;    // bit i*VALUES+j: latency i above latency j
  logic [VALUES-1:0]        shortest;
  logic [VALUES-1:0]        longest;

  // PAIRWISE ORDER
  // Latencies are ordered by {wrapped, ~request_time}, so the time order from the cycle before
  // and the borrows of the subtractions give the latency order without another compare.
  always_comb begin
    longer = '0;
    for (int i = 0; i < VALUES; i++) begin
      for (int j = 0; j < VALUES; j++) begin
        if (j != i) begin
          longer[i*VALUES+j] = (wrapped[i] != wrapped[j]) ? wrapped[i] : earlier[i*VALUES+j];
        end
      end
    end
  end

  // WINNERS
  // Equal latencies may select several values at once, which the OR below tolerates.
  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      shortest[i] = mask[i];
      longest[i] = mask[i];
      for (int j = 0; j < VALUES; j++) begin
        if (j != i && mask[j] && longer[i*VALUES+j]) begin
          shortest[i] = 1'b0;
        end
        if (j != i && mask[j] && longer[j*VALUES+i]) begin
          longest[i] = 1'b0;
        end
      end
    end
  end

  // SELECT AND COUNT
  always_comb begin
    newest = '0;
    largest = '0;
    count = '0;
    for (int i = 0; i < VALUES; i++) begin
      newest = newest | (latency[i] & {TIME_BITS{shortest[i]}});
      largest = largest | (latency[i] & {TIME_BITS{longest[i]}});
      count = count + 4'(mask[i]);
    end
  end

endmodule
