// Probe and context flops loaded from the queue head, with the per-stage bucket hash.
module probe_issue
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // QUEUE HEAD
  input  logic                                  head_valid,
  input  logic                                  head_insert,
  input  logic                                  head_untracked,
  input  logic                                  head_release,
  input  logic                                  head_read,
  input  logic                                  head_write,
  input  logic [FLOW_SLOT_BITS-1:0]             head_flow_slot,
  input  logic [base_bits(SLOTS)-1:0]           head_base,
  input  logic [EPOCH_BITS-1:0]                 head_epoch,
  input  logic [2:0]                            head_slot,
  input  logic [1:0]                            head_probes,
  input  logic [31:0]                           head_timestamp,
  input  logic [7:0]                            head_address,

  // SEEDS
  input  logic [STAGES-1:0][15:0]               seed,

  // TO THE TABLE STAGES
  output logic                                  probe_valid,
  output logic                                  probe_kind,
  output logic [STAGES-1:0][INDEX_BITS-1:0]     probe_index,
  output logic [bucket_tag_bits(SLOTS)-1:0]     probe_tag,
  output logic [2:0]                            probe_slot,
  output logic [31:0]                           probe_timestamp,

  // TO THE COLLECTOR
  output logic                                  context_valid,
  output logic [1:0]                            context_kind,
  output logic                                  context_last,
  output logic [FLOW_SLOT_BITS-1:0]             context_flow_slot,
  output logic                                  context_untracked,
  output logic [7:0]                            context_address,

  // TO THE CONFIGURATION REGISTERS
  output logic                                  probe_config_write,
  output logic [7:0]                            probe_config_address,
  output logic [31:0]                           probe_config_data
);

  localparam logic [1:0] CONTEXT_INSERT = 2'd1;
  localparam logic [1:0] CONTEXT_RELEASE = 2'd2;
  localparam logic [1:0] CONTEXT_READ = 2'd3;

  // SEED BYPASS
  // A SEEDn write in the probe flops reaches the register only at the next edge, so the
  // event right behind it takes the new seed from here.
  logic [STAGES-1:0]       seed_written;
  logic [STAGES-1:0][15:0] stage_seed;
  logic [STAGES-1:0][INDEX_BITS-1:0] probe_index_next;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    assign stage_seed[s] = seed_written[s] ? probe_config_data[15:0] : seed[s];

    bucket_hash #(
      .SLOTS (SLOTS)
    ) u_hash (
      .base       (head_base),
      .flow_slot  (head_flow_slot),
      .rotation   (stage_seed[s][4:0]),
      .index_mask (stage_seed[s][14:8]),
      .index      (probe_index_next[s])
    );
  end

  // CONTROL FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      context_valid <= 1'b0;
      probe_config_write <= 1'b0;
      seed_written <= '0;
    end else begin
      probe_valid <= head_valid && (head_insert || head_release);
      context_valid <= head_valid && (head_insert || head_untracked || head_release || head_read);
      probe_config_write <= head_valid && head_write;
      for (int s = 0; s < STAGES; s++) begin
        seed_written[s] <= head_valid && head_write && (head_address == REG_SEED0 + 8'(s));
      end
    end
  end

  // DATA FLOPS
  always_ff @(posedge clk) begin
    probe_kind <= head_release;
    probe_index <= probe_index_next;
    probe_tag <= {head_flow_slot, head_base, head_epoch};
    probe_slot <= head_slot;
    probe_timestamp <= head_timestamp;
    context_kind <= head_read ? CONTEXT_READ : (head_release ? CONTEXT_RELEASE : CONTEXT_INSERT);
    context_last <= head_probes == 2'd0;
    context_flow_slot <= head_flow_slot;
    context_untracked <= head_untracked;
    context_address <= head_address;
    probe_config_address <= head_address;
    probe_config_data <= head_timestamp;
  end

endmodule
