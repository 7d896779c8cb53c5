// Two collectors whose stage counts and latencies may differ wherever no release reads them.
module top_collector_proof
  import latency_monitor_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         context_valid,
  input  logic [1:0]                   context_kind,
  input  logic                         context_last,
  input  logic [FLOW_SLOT_BITS-1:0]    context_flow_slot,
  input  logic                         context_untracked,
  input  logic [7:0]                   context_address,
  input  logic [STAGES-1:0]            room,
  input  logic [STAGES-1:0]            result_valid,
  input  logic [STAGES-1:0]            result_evicted,
  input  logic [STAGES-1:0][3:0]       gold_count,
  input  logic [STAGES-1:0][23:0]      gold_newest,
  input  logic [STAGES-1:0][23:0]      gold_largest,
  input  logic [STAGES-1:0][3:0]       other_count,
  input  logic [STAGES-1:0][23:0]      other_newest,
  input  logic [STAGES-1:0][23:0]      other_largest,
  input  logic                         event_dropped,
  input  logic                         sample_dropped,
  input  logic [31:0]                  read_data
);

  logic [7:0]  gold_address;
  logic [7:0]  other_address;
  logic        gold_valid;
  logic        other_valid;
  logic        gold_reply;
  logic        other_reply;
  logic [63:0] gold_data;
  logic [63:0] other_data;

  collector u_gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .context_valid     (context_valid),
    .context_kind      (context_kind),
    .context_last      (context_last),
    .context_flow_slot (context_flow_slot),
    .context_untracked (context_untracked),
    .context_address   (context_address),
    .room              (room),
    .result_valid      (result_valid),
    .result_count      (gold_count),
    .result_newest     (gold_newest),
    .result_largest    (gold_largest),
    .result_evicted    (result_evicted),
    .event_dropped     (event_dropped),
    .sample_dropped    (sample_dropped),
    .read_address      (gold_address),
    .read_data         (read_data),
    .merged_valid      (gold_valid),
    .merged_reply      (gold_reply),
    .merged_data       (gold_data)
  );

  collector u_other (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .context_valid     (context_valid),
    .context_kind      (context_kind),
    .context_last      (context_last),
    .context_flow_slot (context_flow_slot),
    .context_untracked (context_untracked),
    .context_address   (context_address),
    .room              (room),
    .result_valid      (result_valid),
    .result_count      (other_count),
    .result_newest     (other_newest),
    .result_largest    (other_largest),
    .result_evicted    (result_evicted),
    .event_dropped     (event_dropped),
    .sample_dropped    (sample_dropped),
    .read_address      (other_address),
    .read_data         (read_data),
    .merged_valid      (other_valid),
    .merged_reply      (other_reply),
    .merged_data       (other_data)
  );

  // RELEASE READS
  // A stage's results taken at this edge meet a release in the probe decode one cycle later.
  logic release_next;

  assign release_next = u_gold.delay_valid[3] && (u_gold.delay_kind[3] == 2'd2);

  always @* begin
    for (int stage = 0; stage < STAGES; stage++) begin
      if (result_valid[stage] && release_next) begin
        assume (other_count[stage] == gold_count[stage]);
        assume (other_newest[stage] == gold_newest[stage]);
        assume (other_largest[stage] == gold_largest[stage]);
      end
    end
  end

  // MATCHING STATE
  // Every register but the three result input flops matches, and those match wherever the
  // probe decode holds a release and the stage result is valid.
  logic shared_match;
  logic [STAGES-1:0] result_match;

  assign shared_match =
    (u_gold.delay_valid == u_other.delay_valid) && (u_gold.delay_kind == u_other.delay_kind)
    && (u_gold.delay_last == u_other.delay_last) && (u_gold.delay_untracked == u_other.delay_untracked)
    && (u_gold.delay_field == u_other.delay_field) && (u_gold.room_found == u_other.room_found)
    && (u_gold.inserted == u_other.inserted) && (u_gold.stage_valid == u_other.stage_valid)
    && (u_gold.stage_evicted == u_other.stage_evicted) && (u_gold.merge_open == u_other.merge_open)
    && (u_gold.merge_count == u_other.merge_count) && (u_gold.merge_newest == u_other.merge_newest)
    && (u_gold.merge_largest == u_other.merge_largest)
    && (u_gold.dropped_event_pulse == u_other.dropped_event_pulse)
    && (u_gold.match_count == u_other.match_count) && (u_gold.insert_overflows == u_other.insert_overflows)
    && (u_gold.evictions == u_other.evictions) && (u_gold.dropped_events == u_other.dropped_events)
    && (u_gold.dropped_samples == u_other.dropped_samples)
    && (gold_valid == other_valid) && (gold_reply == other_reply) && (gold_data == other_data);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign result_match[stage] = !(u_gold.is_release && u_gold.stage_valid[stage])
                                 || ((u_gold.stage_count[stage] == u_other.stage_count[stage])
                                     && (u_gold.stage_newest[stage] == u_other.stage_newest[stage])
                                     && (u_gold.stage_largest[stage] == u_other.stage_largest[stage]));
  end

  // POWER-UP
  // Both copies start from one arbitrary state, then their outputs and state must match.
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (shared_match && (&result_match));
    end else begin
      assert (gold_address == other_address);
      assert (gold_valid == other_valid);
      assert (gold_reply == other_reply);
      assert (gold_data == other_data);
      assert (shared_match);
      assert (&result_match);
    end
  end

endmodule
