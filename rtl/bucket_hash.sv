// Bucket index of one table stage from the flow slot, the base and the stage seed.
module bucket_hash
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic [base_bits(SLOTS)-1:0] base,
  input  logic [FLOW_SLOT_BITS-1:0]   flow_slot,
  input  logic [4:0]                  rotation,
  input  logic [INDEX_BITS-1:0]       index_mask,
  output logic [INDEX_BITS-1:0]       index
);

  localparam int BASE_BITS = base_bits(SLOTS);

  logic [31:0] key;
  logic [31:0] rotated;

  assign key = {(32 - BASE_BITS - FLOW_SLOT_BITS)'(0), base, flow_slot};

  // ROTATE LEFT
  assign rotated = (key << rotation) | (key >> (6'd32 - 6'(rotation)));

  // FOLD
  assign index = rotated[6:0] ^ rotated[13:7] ^ rotated[20:14] ^ rotated[27:21] ^ {3'b000, rotated[31:28]} ^ index_mask;

endmodule
