// Flow state with its high epoch bit invariant brought out for the proofs.
module flow_state_checked
  import latency_monitor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_admitted,
  input  logic [3:0]  bus_opcode,
  input  logic [31:0] bus_key,
  input  logic [23:0] bus_psn,
  input  logic [1:0]  bus_syndrome,
  input  logic [31:0] bus_timestamp,
  output logic        queue_in_valid,
  output logic        queue_in_insert,
  output logic        queue_in_untracked,
  output logic        queue_in_release,
  output logic        queue_in_read,
  output logic        queue_in_write,
  output logic [8:0]  queue_in_flow_slot,
  output logic [20:0] queue_in_base,
  output logic [4:0]  queue_in_epoch,
  output logic [2:0]  queue_in_slot,
  output logic [1:0]  queue_in_probes,
  output logic [31:0] queue_in_timestamp,
  output logic [7:0]  queue_in_address,
  output logic        lap_invariant,   // an event that updates no entry carries its slot's stored bit
  output logic        lap_stored       // every event does, which an epoch advance breaks
);

  flow_state u_flow (.*);

  assign lap_invariant = !u_flow.s3_valid || u_flow.s3_request || u_flow.s3_release
      || (u_flow.s3_epoch[EPOCH_BITS-1] == u_flow.entry_lap[u_flow.s3_slot]);
  assign lap_stored = !u_flow.s3_valid || (u_flow.s3_epoch[EPOCH_BITS-1] == u_flow.entry_lap[u_flow.s3_slot]);

endmodule
