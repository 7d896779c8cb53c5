// One stage of the bucket table with its macros, slot valid bits and bucket bypass.
module table_stage
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = BUCKET_SLOTS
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

  // WRITE REGISTERS OF THE EVENTS AHEAD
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
  logic [SLOTS-1:0]      p3_slot;
  logic [TAG_BITS-1:0]   p3_tag;
  logic [STAMP_BITS-1:0] p3_stamp;
  logic [TIME_BITS-1:0]  p3_time;
  logic [SLOTS-1:0]      p3_valid_after;

  logic [TAG_BITS-1:0]   p4_tag;
  logic [STAMP_BITS-1:0] p4_stamp;
  logic [TIME_BITS-1:0]  p4_time;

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
  logic [STAMP_BITS-1:0] p1_window_low;      // oldest stamp within the age limit
  logic                  p1_window_wraps;
  logic                  p1_window_all;
  // lint_off: the unused header bits are registered and left to synthesis to remove
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_BITS-1:0]   p1_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0]      p1_slot_valid;
  logic                  p1_same_p2;         // same bucket as the event one ahead
  logic                  p1_header_p3;       // bypass selects of the write registers
  logic                  p1_header_p4;
  logic [SLOTS-1:0]      p1_time_p3;
  logic [SLOTS-1:0]      p1_time_p4;
  logic                  p1_valid_p2;
  logic                  p1_valid_p3;
  logic [INDEX_BITS-1:0] p3_index;

  // BYPASS SELECTS
  // The selects of the write registers are registered with the read data. The event two ahead
  // commits in this cycle, so its selects take commit late.
  logic             same_one_ahead;
  logic             same_two_ahead;
  logic             same_three_ahead;
  logic             bypass_header;
  logic [SLOTS-1:0] bypass_time;
  logic             bypass_valid;

  assign same_one_ahead = p0_index == p1_index;
  assign same_two_ahead = p0_index == p2_index;
  assign same_three_ahead = p0_index == p3_index;

  stage_late_select #(
    .WIDTH(SLOTS + 2)
  ) u_bypass_select (
    .commit(commit),
    .possible(p2_room),
    .taken({same_two_ahead && p2_started, same_two_ahead ? p2_slot : '0, same_two_ahead}),
    .otherwise({1'b0, {SLOTS{1'b0}}, same_two_ahead && p2_valid && p2_kind}),
    .result({bypass_header, bypass_time, bypass_valid})
  );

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
    p1_window_low <= p0_stamp - STAMP_BITS'(p0_age_limit);
    p1_window_wraps <= STAMP_BITS'(p0_stamp - STAMP_BITS'(p0_age_limit)) > p0_stamp;
    p1_window_all <= 32'(p0_age_limit) >= (1 << STAMP_BITS) - 1;
    p1_row <= read_row;
    p1_slot_valid <= array_valid;
    p1_same_p2 <= same_one_ahead;
    p1_header_p3 <= bypass_header;
    p1_header_p4 <= same_three_ahead && p3_wrote_tag;
    p1_time_p3 <= bypass_time;
    p1_time_p4 <= (same_three_ahead && p3_wrote_time) ? p3_slot : '0;
    p1_valid_p2 <= same_one_ahead && p1_valid && p1_kind;
    p1_valid_p3 <= bypass_valid;
    for (int k = 0; k < SLOTS; k++) begin
      p1_slot[k] <= p0_slot == SLOT_BITS'(k);
      p1_range[k] <= SLOT_BITS'(k) <= p0_slot;
    end
  end

  // BUCKET BYPASS
  // The view without the event one ahead: the write registers two and three ahead, newest first,
  // over the read data. The valid array is read a cycle before the macro data is registered, so
  // it already holds the update of the event three ahead. Every candidate header is compared with
  // the probe in parallel and only the one-bit results are selected.
  localparam int HEADERS = 4;   // read data, two ahead, three ahead, one ahead

  logic [SLOTS-1:0][TIME_BITS-1:0]        row_time;
  logic [HEADERS-1:0][TAG_BITS-1:0]       header_tag;
  logic [HEADERS-1:0][STAMP_BITS-1:0]     header_stamp;
  logic [HEADERS-1:0]                     header_same_tag;
  logic [HEADERS-1:0]                     header_other_epoch;
  logic [HEADERS-1:0]                     header_over_age;
  logic                                   view_same_tag;
  logic                                   view_other_epoch;
  logic                                   view_over_age;
  logic [SLOTS-1:0][TIME_BITS-1:0]        view_time;
  logic [SLOTS-1:0]                       view_valid;

  assign row_time = p1_row[ROW_BITS-1:HEADER_BITS];
  assign header_tag = {p2_tag, p4_tag, p3_tag, p1_row[TAG_BITS-1:0]};
  assign header_stamp = {p2_stamp, p4_stamp, p3_stamp, p1_row[TAG_BITS +: STAMP_BITS]};

  for (genvar h = 0; h < HEADERS; h++) begin : g_header
    stage_bucket_match #(
      .SLOTS(SLOTS)
    ) u_match (
      .probe_tag(p1_tag),
      .probe_stamp(p1_stamp),
      .window_low(p1_window_low),
      .window_wraps(p1_window_wraps),
      .window_all(p1_window_all),
      .bucket_tag(header_tag[h]),
      .bucket_stamp(header_stamp[h]),
      .same_tag(header_same_tag[h]),
      .other_epoch(header_other_epoch[h]),
      .over_age(header_over_age[h])
    );
  end

  always_comb begin
    {view_same_tag, view_other_epoch, view_over_age} =
        {header_same_tag[0], header_other_epoch[0], header_over_age[0]};
    if (p1_header_p4) begin
      {view_same_tag, view_other_epoch, view_over_age} =
          {header_same_tag[2], header_other_epoch[2], header_over_age[2]};
    end
    if (p1_header_p3) begin
      {view_same_tag, view_other_epoch, view_over_age} =
          {header_same_tag[1], header_other_epoch[1], header_over_age[1]};
    end

    for (int k = 0; k < SLOTS; k++) begin
      view_time[k] = row_time[k];
      if (p1_time_p4[k]) begin
        view_time[k] = p4_time;
      end
      if (p1_time_p3[k]) begin
        view_time[k] = p3_time;
      end
    end

    view_valid = p1_slot_valid;
    if (p1_valid_p3) begin
      view_valid = p3_valid_after;
    end
    if (p1_valid_p2) begin
      view_valid = p2_valid_after;
    end
  end

  // The view if the insert one ahead commits here: its slot set, and its tag and stamp when it
  // started the bucket.
  logic ahead_same_tag;
  logic ahead_other_epoch;
  logic ahead_over_age;

  assign {ahead_same_tag, ahead_other_epoch, ahead_over_age} = p2_started
      ? {header_same_tag[3], header_other_epoch[3], header_over_age[3]}
      : {view_same_tag, view_other_epoch, view_over_age};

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
    .probe_slot(p1_slot),
    .release_range(p1_range),
    .same_tag(view_same_tag),
    .other_epoch(view_other_epoch),
    .over_age(view_over_age),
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
    .probe_slot(p1_slot),
    .release_range(p1_range),
    .same_tag(ahead_same_tag),
    .other_epoch(ahead_other_epoch),
    .over_age(ahead_over_age),
    .bucket_valid(p2_valid_after),
    .room(ahead_room),
    .started(ahead_started),
    .stale(ahead_stale),
    .evicted(ahead_evicted),
    .release_mask(ahead_mask),
    .valid_after(ahead_after)
  );

  // LATENCIES
  // The ninth value is the time of the insert one ahead, for the outcome where it commits here.
  localparam int VALUES = SLOTS + 1;

  logic [VALUES-1:0][TIME_BITS-1:0] request_time;
  logic [VALUES-1:0][TIME_BITS-1:0] latency;
  logic [VALUES-1:0]                wrapped;
  logic [VALUES*VALUES-1:0]         earlier;

  assign request_time = {p2_time, view_time};

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      {wrapped[k], latency[k]} = {1'b0, p1_time} - {1'b0, request_time[k]};
    end
  end

  stage_latency_order #(
    .VALUES(VALUES),
    .TIME_BITS(TIME_BITS)
  ) u_order (
    .request_time(request_time),
    .earlier(earlier)
  );

  // RELEASE MASKS FOR BOTH OUTCOMES
  // If the insert one ahead commits here, its slot counts from the ninth value, and the other
  // slots count only when it joined the bucket rather than started it.
  logic [VALUES-1:0] took_mask;

  assign took_mask = {|(ahead_mask & p2_slot), p2_started ? '0 : (fallback_mask & ~p2_slot)};

  // P2 FLOPS
  logic                     ahead_possible;
  logic                     ahead_took;
  logic                     late_room;
  logic                     p2_clk;
  logic                     p2_evicted;
  logic [SLOTS-1:0]         p2_fallback_mask;
  logic [VALUES-1:0]        p2_took_mask;
  logic                     p2_ahead_took;
  logic [VALUES-1:0][TIME_BITS-1:0] p2_latency;
  logic [VALUES*VALUES-1:0] p2_earlier;
  logic [VALUES-1:0]        p2_wrapped;
  logic                     late_started;
  logic                     late_stale;
  logic                     late_evicted;
  logic [SLOTS-1:0]         late_valid_before;
  logic [SLOTS-1:0]         late_valid_after;

  assign ahead_possible = p1_same_p2 && p2_room;

  stage_late_select #(
    .WIDTH(4 + 2*SLOTS + 1)
  ) u_ahead_select (
    .commit(commit),
    .possible(ahead_possible),
    .taken({ahead_room, ahead_started, ahead_stale, ahead_evicted, p2_valid_after, ahead_after, 1'b1}),
    .otherwise({fallback_room, fallback_started, fallback_stale, fallback_evicted, view_valid,
                fallback_after, 1'b0}),
    .result({late_room, late_started, late_stale, late_evicted, late_valid_before, late_valid_after,
             ahead_took})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_room <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_room <= p1_valid && late_room;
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
    p2_started <= late_started;
    p2_stale <= late_stale;
    p2_evicted <= late_evicted;
    p2_valid_before <= late_valid_before;
    p2_valid_after <= late_valid_after;
    p2_fallback_mask <= fallback_mask;
    p2_took_mask <= took_mask;
    p2_ahead_took <= ahead_took;
    p2_latency <= latency;
    p2_earlier <= earlier;
    p2_wrapped <= wrapped;
  end

  assign room = p2_room;

  // COMMIT OF THIS EVENT
  logic             own_wrote_time;
  logic             own_wrote_tag;
  logic             own_evicted;

  stage_late_select #(
    .WIDTH(SLOTS + 3)
  ) u_own_select (
    .commit(commit),
    .possible(p2_room),
    .taken({p2_valid_after, 1'b1, p2_started, p2_stale}),
    .otherwise({p2_kind ? p2_valid_after : p2_valid_before, 1'b0, 1'b0, p2_kind && p2_evicted}),
    .result({array_write_valid, own_wrote_time, own_wrote_tag, own_evicted})
  );

  assign commit_take = own_wrote_time;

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

  // P3 RESULT
  logic [VALUES-1:0]    result_mask;
  logic [3:0]           final_count;
  logic [TIME_BITS-1:0] final_newest;
  logic [TIME_BITS-1:0] final_largest;

  assign result_mask = p2_ahead_took ? p2_took_mask : {1'b0, p2_fallback_mask};

  stage_latency_reduce #(
    .VALUES(VALUES),
    .TIME_BITS(TIME_BITS)
  ) u_reduce (
    .mask(result_mask),
    .earlier(p2_earlier),
    .wrapped(p2_wrapped),
    .latency(p2_latency),
    .count(final_count),
    .newest(final_newest),
    .largest(final_largest)
  );

  logic p3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      p3_wrote_time <= 1'b0;
      p3_wrote_tag <= 1'b0;
    end else begin
      result_valid <= p2_valid;
      p3_wrote_time <= own_wrote_time;
      p3_wrote_tag <= own_wrote_tag;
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
    result_evicted <= own_evicted;
    p3_index <= p2_index;
    p3_slot <= p2_slot;
    p3_tag <= p2_tag;
    p3_stamp <= p2_stamp;
    p3_time <= p2_time;
    p3_valid_after <= p2_valid_after;
  end

  // P4 WRITE REGISTER
  logic p4_clk;

  clock_gate u_p4_gate (
    .clk(clk),
    .enable(p3_wrote_time),
    .test_enable(scan_en),
    .gated_clk(p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_tag <= p3_tag;
    p4_stamp <= p3_stamp;
    p4_time <= p3_time;
  end

  // SCAN
  assign scan_out = '0;

endmodule
