// Count, smallest and largest of the masked latencies of one bucket.
module stage_latency_reduce #(
  parameter int SLOTS = 8,
  parameter int TIME_BITS = 24
) (
  input  logic [SLOTS-1:0]                 mask,
  input  logic [SLOTS-1:0][TIME_BITS-1:0]  request_time,
  input  logic [SLOTS-1:0]                 wrapped,       // request time above the probe's
  input  logic [SLOTS-1:0][TIME_BITS-1:0]  latency,
  output logic [3:0]                       count,
  output logic [TIME_BITS-1:0]             newest,
  output logic [TIME_BITS-1:0]             largest
);

  logic [SLOTS*SLOTS-1:0]      longer;     // bit i*SLOTS+j: latency i above latency j
  logic [SLOTS-1:0]            shortest;
  logic [SLOTS-1:0]            longest;

  // PAIRWISE ORDER
  // Latencies are ordered by {wrapped, ~request_time}, so every pair is compared on the stored
  // times in parallel with the subtractions instead of after them.
  always_comb begin
    longer = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (wrapped[i] != wrapped[j]) begin
          longer[i*SLOTS+j] = wrapped[i];
          longer[j*SLOTS+i] = wrapped[j];
        end else begin
          longer[i*SLOTS+j] = request_time[i] < request_time[j];
          longer[j*SLOTS+i] = request_time[j] < request_time[i];
        end
      end
    end
  end

  // WINNERS
  // Equal latencies may select several slots at once, which the OR below tolerates.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      shortest[i] = mask[i];
      longest[i] = mask[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && mask[j] && longer[i*SLOTS+j]) begin
          shortest[i] = 1'b0;
        end
        if (j != i && mask[j] && longer[j*SLOTS+i]) begin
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
    for (int i = 0; i < SLOTS; i++) begin
      newest = newest | (latency[i] & {TIME_BITS{shortest[i]}});
      largest = largest | (latency[i] & {TIME_BITS{longest[i]}});
      count = count + 4'(mask[i]);
    end
  end

endmodule
