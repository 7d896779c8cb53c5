// Merges table-stage results into latency samples and replies, and keeps the statistics counters.
module collector
  import latency_monitor_pkg::*;
#(
  localparam int LATENCY_BITS = 24
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Context from probe issue, loaded at edge 5
  input  logic                             context_valid,
  input  logic [1:0]                       context_kind,
  input  logic                             context_last,
  input  logic [FLOW_SLOT_BITS-1:0]        context_flow_slot,
  input  logic                             context_untracked,
  input  logic [7:0]                       context_address,

  // Stage outputs
  input  logic [STAGES-1:0]                room,
  input  logic [STAGES-1:0]                result_valid,
  input  logic [STAGES-1:0][3:0]           result_count,
  input  logic [STAGES-1:0][LATENCY_BITS-1:0] result_newest,
  input  logic [STAGES-1:0][LATENCY_BITS-1:0] result_largest,
  input  logic [STAGES-1:0]                result_evicted,

  // Drops
  input  logic                             event_dropped,
  input  logic                             sample_dropped,

  // Configuration register read
  output logic [7:0]                       read_address,
  input  logic [31:0]                      read_data,

  // Merged sample to the sample FIFO, loaded at edge 11
  output logic                             merged_valid,
  output logic                             merged_reply,
  output logic [63:0]                      merged_data
);

  localparam logic [1:0] CONTEXT_INSERT = 2'd1;
  localparam logic [1:0] CONTEXT_RELEASE = 2'd2;
  localparam logic [1:0] CONTEXT_READ = 2'd3;
  localparam int DELAY = 5;
  localparam int CANDIDATES = STAGES + 1;
  localparam int TOTAL_BITS = 8;
  localparam int RELEASED_MAX = 32;

  // CONTEXT DELAY
  // Entry k loads at edge 6 + k, so entry 2 holds the probe whose room is on the stage pins and
  // the last entry meets the stage results in the input flops.
  logic [DELAY-1:0]                      delay_valid;
  logic [DELAY-1:0][1:0]                 delay_kind;
  logic [DELAY-1:0]                      delay_last;
  logic [DELAY-1:0]                      delay_untracked;
  logic [DELAY-1:0][FLOW_SLOT_BITS-1:0]  delay_field;
  logic                                  room_found;
  logic                                  inserted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], context_valid};
    end
  end

  // Flow slot of a probe and address of a read share one field
  always_ff @(posedge clk) begin
    delay_kind <= {delay_kind[DELAY-2:0], context_kind};
    delay_last <= {delay_last[DELAY-2:0], context_last};
    delay_untracked <= {delay_untracked[DELAY-2:0], context_untracked};
    delay_field <= {delay_field[DELAY-2:0],
                    (context_kind == CONTEXT_READ) ? {1'b0, context_address} : context_flow_slot};
    room_found <= |room;
    inserted <= room_found;
  end

  // STAGE RESULT INPUT FLOPS
  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0][3:0]              stage_count;
  logic [STAGES-1:0][LATENCY_BITS-1:0] stage_newest;
  logic [STAGES-1:0][LATENCY_BITS-1:0] stage_largest;
  logic [STAGES-1:0]                   stage_evicted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_count <= result_count;
    stage_newest <= result_newest;
    stage_largest <= result_largest;
    stage_evicted <= result_evicted;
  end

  // PROBE DECODE
  logic                      probe_valid;
  logic [1:0]                probe_kind;
  logic                      probe_last;
  logic                      probe_untracked;
  logic [FLOW_SLOT_BITS-1:0] probe_field;
  logic                      is_insert;
  logic                      is_release;
  logic                      is_read;

  assign probe_valid = delay_valid[DELAY-1];
  assign probe_kind = delay_kind[DELAY-1];
  assign probe_last = delay_last[DELAY-1];
  assign probe_untracked = delay_untracked[DELAY-1];
  assign probe_field = delay_field[DELAY-1];
  assign is_insert = probe_valid & (probe_kind == CONTEXT_INSERT);
  assign is_release = probe_valid & (probe_kind == CONTEXT_RELEASE);
  assign is_read = probe_valid & (probe_kind == CONTEXT_READ);

  // COUNTS OF THIS PROBE
  logic [STAGES-1:0]     stage_live;
  logic [STAGES-1:0]     stage_eviction;
  logic [5:0]            probe_count;
  logic [2:0]            probe_evictions;
  logic                  probe_overflow;

  always_comb begin
    probe_count = '0;
    probe_evictions = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_live[stage] = is_release & stage_valid[stage] & (stage_count[stage] != '0);
      probe_count = probe_count + (stage_live[stage] ? 6'(stage_count[stage]) : 6'd0);
      stage_eviction[stage] = (is_insert | is_release) & stage_valid[stage] & stage_evicted[stage];
      probe_evictions = probe_evictions + 3'(stage_eviction[stage]);
    end
  end

  // A request beyond the window sends no probe and overflows like one that found no room
  assign probe_overflow = is_insert & (~inserted | probe_untracked);

  // MERGE ACROSS STAGES AND PROBES
  // All pairs are compared at once rather than in a tree, which keeps the smallest and largest
  // latency to one comparator delay before the select.
  logic                                    merge_open;
  logic [TOTAL_BITS-1:0]                   merge_count;
  logic [LATENCY_BITS-1:0]                 merge_newest;
  logic [LATENCY_BITS-1:0]                 merge_largest;
  logic [CANDIDATES-1:0]                   candidate_live;
  logic [CANDIDATES-1:0][LATENCY_BITS-1:0] candidate_newest;
  logic [CANDIDATES-1:0][LATENCY_BITS-1:0] candidate_largest;
  logic [CANDIDATES-1:0]                   newest_pick;
  logic [CANDIDATES-1:0]                   largest_pick;
  logic [LATENCY_BITS-1:0]                 newest;
  logic [LATENCY_BITS-1:0]                 largest;
  logic [TOTAL_BITS-1:0]                   total_count;
  logic [4:0]                              released_minus_one;

  assign candidate_live = {merge_open & (merge_count != '0), stage_live};
  assign candidate_newest = {merge_newest, stage_newest};
  assign candidate_largest = {merge_largest, stage_largest};

  always_comb begin
    newest_pick = candidate_live;
    largest_pick = candidate_live;
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = first + 1; second < CANDIDATES; second++) begin
        if (candidate_live[first] && candidate_live[second]) begin
          if (candidate_newest[first] <= candidate_newest[second]) begin
            newest_pick[second] = 1'b0;
          end else begin
            newest_pick[first] = 1'b0;
          end
          if (candidate_largest[first] >= candidate_largest[second]) begin
            largest_pick[second] = 1'b0;
          end else begin
            largest_pick[first] = 1'b0;
          end
        end
      end
    end

    newest = '0;
    largest = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      newest = newest | (newest_pick[candidate] ? candidate_newest[candidate] : '0);
      largest = largest | (largest_pick[candidate] ? candidate_largest[candidate] : '0);
    end
  end

  assign total_count = (merge_open ? merge_count : '0) + TOTAL_BITS'(probe_count);

  // The field holds 1 to 32, so a larger count saturates
  assign released_minus_one = (total_count > TOTAL_BITS'(RELEASED_MAX)) ? 5'd31
                                                                         : 5'(total_count - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_open <= 1'b0;
    end else if (is_release) begin
      merge_open <= ~probe_last;
    end
  end

  always_ff @(posedge clk) begin
    if (is_release) begin
      merge_count <= total_count;
      merge_newest <= newest;
      merge_largest <= largest;
    end
  end

  // COUNTERS
  logic        dropped_event_pulse;
  logic [31:0] match_count;
  logic [31:0] insert_overflows;
  logic [31:0] evictions;
  logic [31:0] dropped_events;
  logic [31:0] dropped_samples;

  // Registered once more because the pulse comes from the far side of the top, and the order of
  // drops against a read is free for twelve cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event_pulse <= 1'b0;
    end else begin
      dropped_event_pulse <= event_dropped;
    end
  end

  event_counter #(.INCREMENT_BITS(6)) u_matches (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (probe_count),
    .count     (match_count)
  );

  event_counter #(.INCREMENT_BITS(1)) u_insert_overflows (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (probe_overflow),
    .count     (insert_overflows)
  );

  event_counter #(.INCREMENT_BITS(3)) u_evictions (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (probe_evictions),
    .count     (evictions)
  );

  event_counter #(.INCREMENT_BITS(1)) u_dropped_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (dropped_event_pulse),
    .count     (dropped_events)
  );

  event_counter #(.INCREMENT_BITS(1)) u_dropped_samples (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (sample_dropped),
    .count     (dropped_samples)
  );

  // REGISTER READ
  logic [31:0] register_value;

  assign read_address = probe_field[7:0];

  always_comb begin
    case (read_address)
      REG_MATCHES:          register_value = match_count;
      REG_INSERT_OVERFLOWS: register_value = insert_overflows;
      REG_EVICTIONS:        register_value = evictions;
      REG_DROPPED_EVENTS:   register_value = dropped_events;
      REG_DROPPED_SAMPLES:  register_value = dropped_samples;
      default:              register_value = read_data;
    endcase
  end

  // SAMPLE FORMATION
  logic latency_sample;

  assign latency_sample = is_release & probe_last & (total_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= latency_sample | is_read;
    end
  end

  always_ff @(posedge clk) begin
    merged_reply <= is_read;
    if (is_read) begin
      merged_data <= {KIND_CONFIG_REPLY, 6'd0, read_address, 16'd0, register_value};
    end else begin
      merged_data <= {KIND_LATENCY, probe_field, released_minus_one, newest, largest};
    end
  end

endmodule
