// One stage of the bucket table with its macros, slot valid bits and bucket bypass.
module table_stage
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               probe_valid,
  input  logic                               probe_kind,
  input  logic [INDEX_BITS-1:0]              probe_index,
  input  logic [bucket_tag_bits(SLOTS)-1:0]  probe_tag,
  // lint_off: bit 2 of the slot and the top timestamp bits are unused with four slots
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                         probe_slot,
  input  logic [31:0]                        probe_timestamp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               cfg_enable,
  input  logic [15:0]                        cfg_age_limit,
  output logic                               room,
  input  logic                               commit,
  output logic                               result_valid,
  output logic [3:0]                         result_count,
  output logic [23:0]                        result_newest,
  output logic [23:0]                        result_largest,
  output logic                               result_evicted,
  input  logic                               scan_en,
  // lint_off: the chains are stitched in the physical flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                         scan_out
);

  localparam int TAG_BITS = bucket_tag_bits(SLOTS);
  localparam int STAMP_BITS = stamp_bits(SLOTS);
  localparam int TIME_BITS = time_bits(SLOTS);
  localparam int SLOT_BITS = slot_bits(SLOTS);
  localparam int HEADER_BITS = (SLOTS == 8) ? 64 : TAG_BITS + STAMP_BITS;
  localparam int ROW_BITS = HEADER_BITS + SLOTS * TIME_BITS;
  localparam int MACROS = ROW_BITS / 64;
  localparam int STAMP_MSB = AGE_STAMP_LSB + STAMP_BITS - 1;

  // P0 INPUT FLOPS
  logic                  p0_valid;
  logic                  p0_clk;
  logic                  p0_kind;
  logic [INDEX_BITS-1:0] p0_index;
  logic [TAG_BITS-1:0]   p0_tag;
  logic [SLOT_BITS-1:0]  p0_slot;
  logic [TIME_BITS-1:0]  p0_time;
  logic [STAMP_BITS-1:0] p0_stamp;
  logic                  p0_enable;
  logic [15:0]           p0_age_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= probe_valid;
    end
  end

  clock_gate u_p0_gate (
    .clk(clk),
    .enable(probe_valid),
    .test_enable(scan_en),
    .gated_clk(p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_kind <= probe_kind;
    p0_index <= probe_index;
    p0_tag <= probe_tag;
    p0_slot <= probe_slot[SLOT_BITS-1:0];
    p0_time <= probe_timestamp[TIME_BITS-1:0];
    p0_stamp <= probe_timestamp[STAMP_MSB:AGE_STAMP_LSB];
    p0_enable <= cfg_enable;
    p0_age_limit <= cfg_age_limit;
  end

  // MACROS
  logic [ROW_BITS-1:0]   read_row;
  logic [ROW_BITS-1:0]   write_row;
  logic [ROW_BITS-1:0]   write_mask;
  logic                  commit_take;
  logic [INDEX_BITS-1:0] p2_index;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_2p_128x64 u_macro (
      .clk(clk),
      .read_enable(probe_valid),
      .read_address(probe_index),
      .read_data(read_row[64*m +: 64]),
      .write_enable(commit_take),
      .write_address(p2_index),
      .write_data(write_row[64*m +: 64]),
      .write_mask(write_mask[64*m +: 64])
    );
  end

  // SLOT VALID ARRAY
  logic [SLOTS-1:0] array_valid;
  logic             array_write;
  logic [SLOTS-1:0] array_write_valid;

  stage_valid_array #(
    .SLOTS(SLOTS)
  ) u_valid_array (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .read_index(p0_index),
    .read_valid(array_valid),
    .write_enable(array_write),
    .write_index(p2_index),
    .write_valid(array_write_valid)
  );

  // P1 READ FLOPS
  logic                  p1_valid;
  logic                  p1_clk;
  logic                  p1_kind;
  logic [INDEX_BITS-1:0] p1_index;
  logic [TAG_BITS-1:0]   p1_tag;
  logic [SLOTS-1:0]      p1_slot;            // one-hot
  logic [SLOTS-1:0]      p1_range;
  logic [TIME_BITS-1:0]  p1_time;
  logic [STAMP_BITS-1:0] p1_stamp;
  logic                  p1_enable;
  logic [15:0]           p1_age_limit;
  // lint_off: the unused header bits are registered and left to synthesis to remove
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_BITS-1:0]   p1_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0]      p1_slot_valid;
  logic                  p1_same_p2;         // same bucket as the event one ahead
  logic                  p1_same_p3;
  logic                  p1_same_p4;
  logic [INDEX_BITS-1:0] p3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  clock_gate u_p1_gate (
    .clk(clk),
    .enable(p0_valid),
    .test_enable(scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_kind <= p0_kind;
    p1_index <= p0_index;
    p1_tag <= p0_tag;
    p1_time <= p0_time;
    p1_stamp <= p0_stamp;
    p1_enable <= p0_enable;
    p1_age_limit <= p0_age_limit;
    p1_row <= read_row;
    p1_slot_valid <= array_valid;
    p1_same_p2 <= p0_index == p1_index;
    p1_same_p3 <= p0_index == p2_index;
    p1_same_p4 <= p0_index == p3_index;
    for (int k = 0; k < SLOTS; k++) begin
      p1_slot[k] <= p0_slot == SLOT_BITS'(k);
      p1_range[k] <= SLOT_BITS'(k) <= p0_slot;
    end
  end

  // P2 STATE OF THE EVENTS AHEAD
  logic                  p2_valid;
  logic                  p2_room;
  logic                  p2_kind;
  logic [TAG_BITS-1:0]   p2_tag;
  logic [SLOTS-1:0]      p2_slot;
  logic [TIME_BITS-1:0]  p2_time;
  logic [STAMP_BITS-1:0] p2_stamp;
  logic                  p2_started;
  logic                  p2_stale;
  logic [SLOTS-1:0]      p2_valid_before;
  logic [SLOTS-1:0]      p2_valid_after;

  logic                  p3_wrote_time;
  logic                  p3_wrote_tag;
  logic                  p3_wrote_valid;
  logic [SLOTS-1:0]      p3_slot;
  logic [TAG_BITS-1:0]   p3_tag;
  logic [STAMP_BITS-1:0] p3_stamp;
  logic [TIME_BITS-1:0]  p3_time;
  logic [SLOTS-1:0]      p3_valid_after;

  logic                  p4_wrote_time;
  logic                  p4_wrote_tag;
  logic [SLOTS-1:0]      p4_slot;
  logic [TAG_BITS-1:0]   p4_tag;
  logic [STAMP_BITS-1:0] p4_stamp;
  logic [TIME_BITS-1:0]  p4_time;

  // BUCKET BYPASS
  // The view without the event one ahead: the write registers two and three ahead, newest first,
  // over the read data. The valid array is read a cycle before the macro data is registered, so
  // it already holds the update of the event three ahead.
  logic [TAG_BITS-1:0]                  row_tag;
  logic [STAMP_BITS-1:0]                row_stamp;
  logic [SLOTS-1:0][TIME_BITS-1:0]      row_time;
  logic [TAG_BITS-1:0]                  view_tag;
  logic [STAMP_BITS-1:0]                view_stamp;
  logic [SLOTS-1:0][TIME_BITS-1:0]      view_time;
  logic [SLOTS-1:0]                     view_valid;

  assign row_tag = p1_row[TAG_BITS-1:0];
  assign row_stamp = p1_row[TAG_BITS +: STAMP_BITS];
  assign row_time = p1_row[ROW_BITS-1:HEADER_BITS];

  always_comb begin
    view_tag = row_tag;
    view_stamp = row_stamp;
    if (p1_same_p4 && p4_wrote_tag) begin
      view_tag = p4_tag;
      view_stamp = p4_stamp;
    end
    if (p1_same_p3 && p3_wrote_tag) begin
      view_tag = p3_tag;
      view_stamp = p3_stamp;
    end

    for (int k = 0; k < SLOTS; k++) begin
      view_time[k] = row_time[k];
      if (p1_same_p4 && p4_wrote_time && p4_slot[k]) begin
        view_time[k] = p4_time;
      end
      if (p1_same_p3 && p3_wrote_time && p3_slot[k]) begin
        view_time[k] = p3_time;
      end
    end

    view_valid = p1_slot_valid;
    if (p1_same_p3 && p3_wrote_valid) begin
      view_valid = p3_valid_after;
    end
    if (p1_same_p2 && p2_valid && p2_kind) begin
      view_valid = p2_valid_after;
    end
  end

  // The view if the insert one ahead commits here: its slot set, and its tag and stamp when it
  // started the bucket.
  logic                  ahead_insert;
  logic [TAG_BITS-1:0]   ahead_tag;
  logic [STAMP_BITS-1:0] ahead_stamp;

  assign ahead_insert = p1_same_p2 && p2_room;
  assign ahead_tag = p2_started ? p2_tag : view_tag;
  assign ahead_stamp = p2_started ? p2_stamp : view_stamp;

  // BUCKET CHECKS FOR BOTH OUTCOMES
  logic             fallback_room;
  logic             fallback_started;
  logic             fallback_stale;
  logic             fallback_evicted;
  logic [SLOTS-1:0] fallback_mask;
  logic [SLOTS-1:0] fallback_after;
  logic             ahead_room;
  logic             ahead_started;
  logic             ahead_stale;
  logic             ahead_evicted;
  logic [SLOTS-1:0] ahead_mask;
  logic [SLOTS-1:0] ahead_after;

  stage_bucket_check #(
    .SLOTS(SLOTS)
  ) u_fallback_check (
    .enable(p1_enable),
    .release_probe(p1_kind),
    .probe_tag(p1_tag),
    .probe_stamp(p1_stamp),
    .probe_slot(p1_slot),
    .release_range(p1_range),
    .age_limit(p1_age_limit),
    .bucket_tag(view_tag),
    .bucket_stamp(view_stamp),
    .bucket_valid(view_valid),
    .room(fallback_room),
    .started(fallback_started),
    .stale(fallback_stale),
    .evicted(fallback_evicted),
    .release_mask(fallback_mask),
    .valid_after(fallback_after)
  );

  stage_bucket_check #(
    .SLOTS(SLOTS)
  ) u_ahead_check (
    .enable(p1_enable),
    .release_probe(p1_kind),
    .probe_tag(p1_tag),
    .probe_stamp(p1_stamp),
    .probe_slot(p1_slot),
    .release_range(p1_range),
    .age_limit(p1_age_limit),
    .bucket_tag(ahead_tag),
    .bucket_stamp(ahead_stamp),
    .bucket_valid(p2_valid_after),
    .room(ahead_room),
    .started(ahead_started),
    .stale(ahead_stale),
    .evicted(ahead_evicted),
    .release_mask(ahead_mask),
    .valid_after(ahead_after)
  );

  // LATENCIES
  logic [SLOTS-1:0][TIME_BITS-1:0] latency;
  logic [SLOTS-1:0]                wrapped;
  logic [TIME_BITS-1:0]            ahead_latency;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      {wrapped[k], latency[k]} = {1'b0, p1_time} - {1'b0, view_time[k]};
    end
  end

  assign ahead_latency = p1_time - p2_time;

  // PARTIAL RELEASE RESULT
  // The slot that the insert one ahead may take is left out here and folded in at P3 with that
  // insert's commit registered, so the late commit selects no latency.
  logic [SLOTS-1:0]     fold_slot;
  logic [SLOTS-1:0]     others_mask;
  logic [3:0]           others_count;
  logic [TIME_BITS-1:0] others_newest;
  logic [TIME_BITS-1:0] others_largest;
  logic                 fallback_fold;
  logic                 ahead_fold;
  logic [TIME_BITS-1:0] fallback_fold_latency;

  assign fold_slot = ahead_insert ? p2_slot : '0;
  assign others_mask = fallback_mask & ~fold_slot;
  assign fallback_fold = |(fallback_mask & fold_slot);
  assign ahead_fold = |(ahead_mask & fold_slot);

  always_comb begin
    fallback_fold_latency = '0;
    for (int k = 0; k < SLOTS; k++) begin
      fallback_fold_latency = fallback_fold_latency | (latency[k] & {TIME_BITS{p2_slot[k]}});
    end
  end

  stage_latency_reduce #(
    .SLOTS(SLOTS),
    .TIME_BITS(TIME_BITS)
  ) u_reduce (
    .mask(others_mask),
    .request_time(view_time),
    .wrapped(wrapped),
    .latency(latency),
    .count(others_count),
    .newest(others_newest),
    .largest(others_largest)
  );

  // P2 FLOPS
  // ahead_took is the one late select: every P2 flop that depends on the outcome of the insert
  // one ahead takes one of two prepared values with it.
  logic                 ahead_took;
  logic                 p2_clk;
  logic                 p2_evicted;
  logic [3:0]           p2_others_count;
  logic [TIME_BITS-1:0] p2_others_newest;
  logic [TIME_BITS-1:0] p2_others_largest;
  logic                 p2_keep_others;
  logic                 p2_fold;
  logic                 p2_ahead_took;
  logic [TIME_BITS-1:0] p2_fallback_latency;
  logic [TIME_BITS-1:0] p2_ahead_latency;

  assign commit_take = commit && p2_room;
  assign ahead_took = commit_take && p1_same_p2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_room <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_room <= p1_valid && (ahead_took ? ahead_room : fallback_room);
    end
  end

  clock_gate u_p2_gate (
    .clk(clk),
    .enable(p1_valid),
    .test_enable(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_kind <= p1_kind;
    p2_index <= p1_index;
    p2_tag <= p1_tag;
    p2_slot <= p1_slot;
    p2_time <= p1_time;
    p2_stamp <= p1_stamp;
    p2_started <= ahead_took ? ahead_started : fallback_started;
    p2_stale <= ahead_took ? ahead_stale : fallback_stale;
    p2_evicted <= ahead_took ? ahead_evicted : fallback_evicted;
    p2_valid_before <= ahead_took ? p2_valid_after : view_valid;
    p2_valid_after <= ahead_took ? ahead_after : fallback_after;
    p2_others_count <= others_count;
    p2_others_newest <= others_newest;
    p2_others_largest <= others_largest;
    p2_keep_others <= !(ahead_took && p2_started);
    p2_fold <= ahead_took ? ahead_fold : fallback_fold;
    p2_ahead_took <= ahead_took;
    p2_fallback_latency <= fallback_fold_latency;
    p2_ahead_latency <= ahead_latency;
  end

  assign room = p2_room;

  // MACRO WRITE
  // An insert writes its own slot's time, and the tag and stamp (with the unused header bits
  // cleared) when it starts the bucket.
  logic [HEADER_BITS-1:0] write_header;

  assign write_header = HEADER_BITS'({p2_stamp, p2_tag});
  assign write_row = {{SLOTS{p2_time}}, write_header};

  always_comb begin
    write_mask = '0;
    write_mask[HEADER_BITS-1:0] = {HEADER_BITS{p2_started}};
    for (int k = 0; k < SLOTS; k++) begin
      write_mask[HEADER_BITS + k*TIME_BITS +: TIME_BITS] = {TIME_BITS{p2_slot[k]}};
    end
  end

  // VALID ARRAY WRITE
  // An insert with room rewrites its row with the old bits when it does not commit, so that commit
  // stays off the row clock enables.
  assign array_write = p2_valid && (p2_kind || p2_room);
  assign array_write_valid = (p2_kind || commit_take) ? p2_valid_after : p2_valid_before;

  // P3 RESULT
  logic [TIME_BITS-1:0] fold_latency;
  logic                 others_present;
  logic [3:0]           final_count;
  logic [TIME_BITS-1:0] final_newest;
  logic [TIME_BITS-1:0] final_largest;

  assign fold_latency = p2_ahead_took ? p2_ahead_latency : p2_fallback_latency;
  assign others_present = p2_keep_others && (p2_others_count != '0);

  always_comb begin
    final_count = (p2_keep_others ? p2_others_count : '0) + 4'(p2_fold);
    final_newest = others_present ? p2_others_newest : '0;
    final_largest = others_present ? p2_others_largest : '0;
    if (p2_fold && (!others_present || fold_latency < p2_others_newest)) begin
      final_newest = fold_latency;
    end
    if (p2_fold && (!others_present || fold_latency > p2_others_largest)) begin
      final_largest = fold_latency;
    end
  end

  logic p3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      p3_wrote_time <= 1'b0;
      p3_wrote_tag <= 1'b0;
      p3_wrote_valid <= 1'b0;
    end else begin
      result_valid <= p2_valid;
      p3_wrote_time <= commit_take;
      p3_wrote_tag <= commit_take && p2_started;
      p3_wrote_valid <= p2_valid && (p2_kind || commit_take);
    end
  end

  clock_gate u_p3_gate (
    .clk(clk),
    .enable(p2_valid),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    result_count <= final_count;
    result_newest <= 24'(final_newest);
    result_largest <= 24'(final_largest);
    result_evicted <= p2_kind ? p2_evicted : (commit_take && p2_stale);
    p3_index <= p2_index;
    p3_slot <= p2_slot;
    p3_tag <= p2_tag;
    p3_stamp <= p2_stamp;
    p3_time <= p2_time;
    p3_valid_after <= p2_valid_after;
  end

  // P4 WRITE REGISTER
  logic p4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_wrote_time <= 1'b0;
      p4_wrote_tag <= 1'b0;
    end else begin
      p4_wrote_time <= p3_wrote_time;
      p4_wrote_tag <= p3_wrote_tag;
    end
  end

  clock_gate u_p4_gate (
    .clk(clk),
    .enable(p3_wrote_time),
    .test_enable(scan_en),
    .gated_clk(p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_slot <= p3_slot;
    p4_tag <= p3_tag;
    p4_stamp <= p3_stamp;
    p4_time <= p3_time;
  end

  // SCAN
  assign scan_out = '0;

endmodule
