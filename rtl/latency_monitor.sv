// RDMA completion-latency monitor with four table-stage partitions.
module latency_monitor
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = BUCKET_SLOTS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // EVENT BUS
  input  logic                  event_valid,
  input  logic [EVENT_BITS-1:0] event_data,

  // SAMPLE STREAM
  output logic                  sample_valid,
  output logic [63:0]           sample_data,
  input  logic                  sample_ready,

  // SCAN
  input  logic                  scan_en,
  // Chains 16 to 19 are stitched by the flow, so their inputs are open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]           scan_out
);

  // The stages take their slot count from the package
  if (SLOTS != BUCKET_SLOTS) begin : g_slots_check
    $error("SLOTS must equal BUCKET_SLOTS; set LATENCY_MONITOR_SLOTS to build four slots");
  end

  localparam int TAG_BITS = bucket_tag_bits(SLOTS);
  localparam int BASE_BITS = base_bits(SLOTS);
  localparam int LATENCY_BITS = 24;

  // RESET
  logic              rst_n_sync;
  logic              rst_n_top;
  logic [STAGES-1:0] rst_n_stage;

  reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_sync)
  );

  reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .rst_n_top   (rst_n_top),
    .rst_n_stage (rst_n_stage)
  );

  // CONFIGURATION
  logic                           monitor_enable;
  logic [FLOW_SLOT_BITS-1:0]      sample_mask;
  logic [FLOW_SLOT_BITS-1:0]      sample_match;
  logic [STAGES-1:0]              stage_enable;
  logic [15:0]                    age_limit;
  logic [STAGES-1:0][15:0]        seed;
  logic                           input_config_write;
  logic [7:0]                     input_config_address;
  logic [31:0]                    input_config_data;
  logic                           probe_config_write;
  logic [7:0]                     probe_config_address;
  logic [31:0]                    probe_config_data;
  logic [7:0]                     read_address;
  logic [31:0]                    read_data;
  logic                           reserved_acknowledge;
  logic                           reserved_seen;

  config_registers #(
    .SLOTS (SLOTS)
  ) u_config_registers (
    .clk                  (clk),
    .rst_n                (rst_n_top),
    .scan_en              (scan_en),
    .input_config_write   (input_config_write),
    .input_config_address (input_config_address),
    .input_config_data    (input_config_data),
    .probe_config_write   (probe_config_write),
    .probe_config_address (probe_config_address),
    .probe_config_data    (probe_config_data),
    .reserved_acknowledge (reserved_acknowledge),
    .reserved_seen        (reserved_seen),
    .read_address         (read_address),
    .read_data            (read_data),
    .monitor_enable       (monitor_enable),
    .sample_mask          (sample_mask),
    .sample_match         (sample_match),
    .stage_enable         (stage_enable),
    .age_limit            (age_limit),
    .seed                 (seed)
  );

  // EVENT INPUT
  logic        event_dropped;
  logic        queue_dequeue;
  logic        bus_valid;
  logic        bus_admitted;
  logic [3:0]  bus_opcode;
  logic [31:0] bus_key;
  logic [23:0] bus_psn;
  logic [1:0]  bus_syndrome;
  logic [31:0] bus_timestamp;

  event_input u_event_input (
    .clk                  (clk),
    .rst_n                (rst_n_top),
    .event_valid          (event_valid),
    .event_data           (event_data),
    .monitor_enable       (monitor_enable),
    .sample_mask          (sample_mask),
    .sample_match         (sample_match),
    .input_config_write   (input_config_write),
    .input_config_address (input_config_address),
    .input_config_data    (input_config_data),
    .event_dropped        (event_dropped),
    .reserved_acknowledge (reserved_acknowledge),
    .queue_dequeue        (queue_dequeue),
    .bus_valid            (bus_valid),
    .bus_admitted         (bus_admitted),
    .bus_opcode           (bus_opcode),
    .bus_key              (bus_key),
    .bus_psn              (bus_psn),
    .bus_syndrome         (bus_syndrome),
    .bus_timestamp        (bus_timestamp)
  );

  // FLOW STATE
  logic                      queue_in_valid;
  logic                      queue_in_insert;
  logic                      queue_in_untracked;
  logic                      queue_in_release;
  logic                      queue_in_read;
  logic                      queue_in_write;
  logic [FLOW_SLOT_BITS-1:0] queue_in_flow_slot;
  logic [BASE_BITS-1:0]      queue_in_base;
  logic [EPOCH_BITS-1:0]     queue_in_epoch;
  logic [2:0]                queue_in_slot;
  logic [1:0]                queue_in_probes;
  logic [31:0]               queue_in_timestamp;
  logic [7:0]                queue_in_address;

  flow_state #(
    .SLOTS (SLOTS)
  ) u_flow_state (
    .clk                (clk),
    .rst_n              (rst_n_top),
    .bus_valid          (bus_valid),
    .bus_admitted       (bus_admitted),
    .bus_opcode         (bus_opcode),
    .bus_key            (bus_key),
    .bus_psn            (bus_psn),
    .bus_syndrome       (bus_syndrome),
    .bus_timestamp      (bus_timestamp),
    .queue_in_valid     (queue_in_valid),
    .queue_in_insert    (queue_in_insert),
    .queue_in_untracked (queue_in_untracked),
    .queue_in_release   (queue_in_release),
    .queue_in_read      (queue_in_read),
    .queue_in_write     (queue_in_write),
    .queue_in_flow_slot (queue_in_flow_slot),
    .queue_in_base      (queue_in_base),
    .queue_in_epoch     (queue_in_epoch),
    .queue_in_slot      (queue_in_slot),
    .queue_in_probes    (queue_in_probes),
    .queue_in_timestamp (queue_in_timestamp),
    .queue_in_address   (queue_in_address)
  );

  // EVENT QUEUE
  logic                      head_valid;
  logic                      head_insert;
  logic                      head_untracked;
  logic                      head_release;
  logic                      head_read;
  logic                      head_write;
  logic [FLOW_SLOT_BITS-1:0] head_flow_slot;
  logic [BASE_BITS-1:0]      head_base;
  logic [EPOCH_BITS-1:0]     head_epoch;
  logic [2:0]                head_slot;
  logic [1:0]                head_probes;
  logic [31:0]               head_timestamp;
  logic [7:0]                head_address;

  event_queue #(
    .SLOTS (SLOTS)
  ) u_event_queue (
    .clk                (clk),
    .rst_n              (rst_n_top),
    .queue_in_valid     (queue_in_valid),
    .queue_in_insert    (queue_in_insert),
    .queue_in_untracked (queue_in_untracked),
    .queue_in_release   (queue_in_release),
    .queue_in_read      (queue_in_read),
    .queue_in_write     (queue_in_write),
    .queue_in_flow_slot (queue_in_flow_slot),
    .queue_in_base      (queue_in_base),
    .queue_in_epoch     (queue_in_epoch),
    .queue_in_slot      (queue_in_slot),
    .queue_in_probes    (queue_in_probes),
    .queue_in_timestamp (queue_in_timestamp),
    .queue_in_address   (queue_in_address),
    .head_valid         (head_valid),
    .head_insert        (head_insert),
    .head_untracked     (head_untracked),
    .head_release       (head_release),
    .head_read          (head_read),
    .head_write         (head_write),
    .head_flow_slot     (head_flow_slot),
    .head_base          (head_base),
    .head_epoch         (head_epoch),
    .head_slot          (head_slot),
    .head_probes        (head_probes),
    .head_timestamp     (head_timestamp),
    .head_address       (head_address),
    .queue_dequeue      (queue_dequeue)
  );

  // PROBE ISSUE
  logic                              probe_valid;
  logic                              probe_kind;
  logic [STAGES-1:0][INDEX_BITS-1:0] probe_index;
  logic [TAG_BITS-1:0]               probe_tag;
  logic [2:0]                        probe_slot;
  logic [31:0]                       probe_timestamp;
  logic                              context_valid;
  logic [1:0]                        context_kind;
  logic                              context_last;
  logic [FLOW_SLOT_BITS-1:0]         context_flow_slot;
  logic                              context_untracked;
  logic [7:0]                        context_address;

  probe_issue #(
    .SLOTS (SLOTS)
  ) u_probe_issue (
    .clk                  (clk),
    .rst_n                (rst_n_top),
    .head_valid           (head_valid),
    .head_insert          (head_insert),
    .head_untracked       (head_untracked),
    .head_release         (head_release),
    .head_read            (head_read),
    .head_write           (head_write),
    .head_flow_slot       (head_flow_slot),
    .head_base            (head_base),
    .head_epoch           (head_epoch),
    .head_slot            (head_slot),
    .head_probes          (head_probes),
    .head_timestamp       (head_timestamp),
    .head_address         (head_address),
    .seed                 (seed),
    .probe_valid          (probe_valid),
    .probe_kind           (probe_kind),
    .probe_index          (probe_index),
    .probe_tag            (probe_tag),
    .probe_slot           (probe_slot),
    .probe_timestamp      (probe_timestamp),
    .context_valid        (context_valid),
    .context_kind         (context_kind),
    .context_last         (context_last),
    .context_flow_slot    (context_flow_slot),
    .context_untracked    (context_untracked),
    .context_address      (context_address),
    .probe_config_write   (probe_config_write),
    .probe_config_address (probe_config_address),
    .probe_config_data    (probe_config_data)
  );

  // TABLE STAGES
  logic [STAGES-1:0]                   room;
  logic [STAGES-1:0]                   commit;
  logic [STAGES-1:0]                   result_valid;
  logic [STAGES-1:0][3:0]              result_count;
  logic [STAGES-1:0][LATENCY_BITS-1:0] result_newest;
  logic [STAGES-1:0][LATENCY_BITS-1:0] result_largest;
  logic [STAGES-1:0]                   result_evicted;

  insert_priority u_insert_priority (
    .room   (room),
    .commit (commit)
  );

  table_stage u_stage0 (
    .clk             (clk),
    .rst_n           (rst_n_stage[0]),
    .probe_valid     (probe_valid),
    .probe_kind      (probe_kind),
    .probe_index     (probe_index[0]),
    .probe_tag       (probe_tag),
    .probe_slot      (probe_slot),
    .probe_timestamp (probe_timestamp),
    .cfg_enable      (stage_enable[0]),
    .cfg_age_limit   (age_limit),
    .room            (room[0]),
    .commit          (commit[0]),
    .result_valid    (result_valid[0]),
    .result_count    (result_count[0]),
    .result_newest   (result_newest[0]),
    .result_largest  (result_largest[0]),
    .result_evicted  (result_evicted[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  table_stage u_stage1 (
    .clk             (clk),
    .rst_n           (rst_n_stage[1]),
    .probe_valid     (probe_valid),
    .probe_kind      (probe_kind),
    .probe_index     (probe_index[1]),
    .probe_tag       (probe_tag),
    .probe_slot      (probe_slot),
    .probe_timestamp (probe_timestamp),
    .cfg_enable      (stage_enable[1]),
    .cfg_age_limit   (age_limit),
    .room            (room[1]),
    .commit          (commit[1]),
    .result_valid    (result_valid[1]),
    .result_count    (result_count[1]),
    .result_newest   (result_newest[1]),
    .result_largest  (result_largest[1]),
    .result_evicted  (result_evicted[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  table_stage u_stage2 (
    .clk             (clk),
    .rst_n           (rst_n_stage[2]),
    .probe_valid     (probe_valid),
    .probe_kind      (probe_kind),
    .probe_index     (probe_index[2]),
    .probe_tag       (probe_tag),
    .probe_slot      (probe_slot),
    .probe_timestamp (probe_timestamp),
    .cfg_enable      (stage_enable[2]),
    .cfg_age_limit   (age_limit),
    .room            (room[2]),
    .commit          (commit[2]),
    .result_valid    (result_valid[2]),
    .result_count    (result_count[2]),
    .result_newest   (result_newest[2]),
    .result_largest  (result_largest[2]),
    .result_evicted  (result_evicted[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  table_stage u_stage3 (
    .clk             (clk),
    .rst_n           (rst_n_stage[3]),
    .probe_valid     (probe_valid),
    .probe_kind      (probe_kind),
    .probe_index     (probe_index[3]),
    .probe_tag       (probe_tag),
    .probe_slot      (probe_slot),
    .probe_timestamp (probe_timestamp),
    .cfg_enable      (stage_enable[3]),
    .cfg_age_limit   (age_limit),
    .room            (room[3]),
    .commit          (commit[3]),
    .result_valid    (result_valid[3]),
    .result_count    (result_count[3]),
    .result_newest   (result_newest[3]),
    .result_largest  (result_largest[3]),
    .result_evicted  (result_evicted[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  assign scan_out[19:16] = '0;

  // COLLECTOR
  logic        merged_valid;
  logic        merged_reply;
  logic [63:0] merged_data;
  logic [63:0] reply_data;
  logic        sample_dropped;

  collector u_collector (
    .clk               (clk),
    .rst_n             (rst_n_top),
    .scan_en           (scan_en),
    .context_valid     (context_valid),
    .context_kind      (context_kind),
    .context_last      (context_last),
    .context_flow_slot (context_flow_slot),
    .context_untracked (context_untracked),
    .context_address   (context_address),
    .room              (room),
    .result_valid      (result_valid),
    .result_count      (result_count),
    .result_newest     (result_newest),
    .result_largest    (result_largest),
    .result_evicted    (result_evicted),
    .event_dropped     (event_dropped),
    .sample_dropped    (sample_dropped),
    .read_address      (read_address),
    .read_data         (read_data),
    .merged_valid      (merged_valid),
    .merged_reply      (merged_reply),
    .merged_data       (merged_data)
  );

  // STATUS READ
  // A reply of 0x15 reads 0 from the collector and takes STATUS behind its output flops, where
  // the collector's late register select is already done.
  assign reply_data[63:1] = merged_data[63:1];
  assign reply_data[0] = merged_data[0] | (merged_reply & (merged_data[55:48] == REG_STATUS) & reserved_seen);

  // SAMPLE FIFO
  sample_fifo u_sample_fifo (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .in_valid     (merged_valid),
    .in_reply     (merged_reply),
    .in_data      (reply_data),
    .dropped      (sample_dropped),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data)
  );

endmodule
