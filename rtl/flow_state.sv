// Per-flow entries with the one-cycle update loop and each event's probe list.
module flow_state
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE BUS FLOPS
  input  logic        bus_valid,
  input  logic        bus_admitted,
  input  logic [3:0]  bus_opcode,
  input  logic [31:0] bus_key,
  input  logic [23:0] bus_psn,
  input  logic [1:0]  bus_syndrome,
  input  logic [31:0] bus_timestamp,

  // TO THE EVENT QUEUE
  output logic                            queue_in_valid,
  output logic                            queue_in_insert,
  output logic                            queue_in_untracked,
  output logic                            queue_in_release,
  output logic                            queue_in_read,
  output logic                            queue_in_write,
  output logic [FLOW_SLOT_BITS-1:0]       queue_in_flow_slot,
  output logic [base_bits(SLOTS)-1:0]     queue_in_base,
  output logic [EPOCH_BITS-1:0]           queue_in_epoch,
  output logic [2:0]                      queue_in_slot,
  output logic [1:0]                      queue_in_probes,
  output logic [31:0]                     queue_in_timestamp,
  output logic [7:0]                      queue_in_address
);

  localparam int SLOT_BITS = slot_bits(SLOTS);
  localparam int BASE_BITS = base_bits(SLOTS);
  localparam int ENTRIES = 1 << FLOW_SLOT_BITS;
  localparam int WORD_BITS = FLOW_TAG_BITS + WORD_EPOCH_BITS + PSN_BITS + PENDING_BITS;
  localparam int LAP_BITS = EPOCH_BITS - WORD_EPOCH_BITS;
  localparam int PERIOD_BITS = 32 - time_bits(SLOTS);

  // A request is beyond the four-bucket window when pending >= 3 * SLOTS + 2 + psn slot, and a
  // release spans more than four buckets when (a - first) >= 3 * SLOTS + 1 + a slot.
  localparam logic [PENDING_BITS-1:0] REQUEST_WINDOW = PENDING_BITS'(3 * SLOTS + 2);
  localparam logic [PENDING_BITS-1:0] RELEASE_WINDOW = PENDING_BITS'(3 * SLOTS + 1);

  // STAGE 1: MACRO READ
  logic                      s1_valid;
  logic                      s1_request;
  logic                      s1_release;
  logic                      s1_nak;
  logic                      s1_read;
  logic                      s1_write;
  logic                      s1_flow_event;
  logic [31:0]               s1_key;
  logic [23:0]               s1_psn;
  logic [31:0]               s1_timestamp;

  // STAGE 2: READ DATA
  logic                      s2_valid;
  logic                      s2_request;
  logic                      s2_release;
  logic                      s2_nak;
  logic                      s2_read;
  logic                      s2_write;
  logic                      s2_flow_event;
  logic [31:0]               s2_key;
  logic [23:0]               s2_psn;        // ACK point: psn - 1 for a NAK
  logic [PSN_BITS-1:PENDING_BITS] s2_psn_high_up;
  logic [PSN_BITS-1:PENDING_BITS] s2_psn_high_down;
  logic [31:0]               s2_timestamp;
  logic [WORD_BITS-1:0]      s2_early_word;
  logic [LAP_BITS-1:0]       s2_early_lap;
  logic                      s2_early_valid;
  logic                      s2_retired_now;     // the slot's retirement as the event ahead left it
  logic                      s2_retired_before;
  logic                      s2_from_loop;

  // STAGE 3: LOOP FLOP
  logic                      s3_valid;
  logic                      s3_request;
  logic                      s3_release;
  logic                      s3_read;
  logic                      s3_write;
  logic [FLOW_SLOT_BITS-1:0] s3_slot;
  logic [23:0]               s3_psn;
  logic [31:0]               s3_timestamp;
  logic [FLOW_TAG_BITS-1:0]  s3_tag;
  logic [EPOCH_BITS-1:0]     s3_epoch;
  logic [PSN_BITS-1:0]       s3_highest;
  logic [PENDING_BITS-1:0]   s3_pending;
  logic                      s3_entry_valid;
  logic                      s3_held;            // request not inserted while its slot is retired
  logic                      s3_covered;
  logic [EPOCH_BITS-1:0]     s3_old_epoch;
  logic [PENDING_BITS-1:0]   s3_distance;   // a - first of a release
  logic [WORD_BITS-1:0]      s3_word;

  // WRITE REGISTER
  logic                      w1_valid;
  logic [FLOW_SLOT_BITS-1:0] w1_slot;
  logic [WORD_BITS-1:0]      w1_word;
  logic [LAP_BITS-1:0]       w1_lap;
  logic                      w1_entry_valid;

  logic [ENTRIES-1:0]        entry_valid;
  logic [LAP_BITS-1:0]       entry_lap [ENTRIES];
  logic [PERIOD_BITS-1:0]    period;
  logic [WORD_BITS-1:0]      macro_read_data [FLOW_MACROS];

  // STAGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= bus_admitted;
    end
  end

  always_ff @(posedge clk) begin
    s1_request <= bus_opcode == OP_REQUEST;
    s1_release <= (bus_opcode == OP_RESPONSE) || ((bus_opcode == OP_ACKNOWLEDGE) && (bus_syndrome != 2'b10));
    s1_nak <= (bus_opcode == OP_ACKNOWLEDGE) && bus_syndrome[0];
    s1_read <= bus_opcode == OP_CONFIG_READ;
    s1_write <= bus_opcode == OP_CONFIG_WRITE;
    s1_flow_event <= (bus_opcode == OP_REQUEST) || (bus_opcode == OP_RESPONSE) || (bus_opcode == OP_ACKNOWLEDGE);
    s1_key <= bus_key;
    s1_psn <= bus_psn;
    s1_timestamp <= bus_timestamp;
  end

  // FLOW-STATE MACROS
  // Every macro reads the row so that the select can wait for edge 2.
  for (genvar m = 0; m < FLOW_MACROS; m++) begin : g_macro
    logic write_enable;

    assign write_enable = s3_valid && (s3_request || s3_release) && (s3_slot[1:0] == 2'(m));

    sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (bus_valid),
      .read_address  (bus_key[FLOW_SLOT_BITS-1:2]),
      .read_data     (macro_read_data[m]),
      .write_enable  (write_enable),
      .write_address (s3_slot[FLOW_SLOT_BITS-1:2]),
      .write_data    (s3_word),
      .write_mask    ({WORD_BITS{1'b1}})
    );
  end

  // ENTRY VALID AND HIGH EPOCH BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (s3_valid && (s3_request || s3_release)) begin
      entry_valid[s3_slot] <= s3_entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && (s3_request || s3_release)) begin
      entry_lap[s3_slot] <= s3_epoch[EPOCH_BITS-1:WORD_EPOCH_BITS];
    end
  end

  // FORWARD SELECT
  // The events two and three ahead are already in the loop flop and the write register a
  // cycle before this event's update, so they are merged with the read data at edge 2 and
  // only the event one ahead is left for the mux inside the loop.
  logic [FLOW_SLOT_BITS-1:0] s1_slot;
  logic [23:0]               s1_point;
  logic                      near_loop;
  logic                      near_second;
  logic                      near_third;

  assign s1_slot = s1_key[FLOW_SLOT_BITS-1:0];
  assign s1_point = s1_nak ? s1_psn - 24'd1 : s1_psn;
  assign near_loop = s2_valid && (s2_request || s2_release) && (s2_key[FLOW_SLOT_BITS-1:0] == s1_slot);
  assign near_second = s3_valid && (s3_request || s3_release) && (s3_slot == s1_slot);
  assign near_third = w1_valid && (w1_slot == s1_slot);

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_request <= s1_request;
    s2_release <= s1_release;
    s2_nak <= s1_nak;
    s2_read <= s1_read;
    s2_write <= s1_write;
    s2_flow_event <= s1_flow_event;
    s2_key <= s1_key;
    s2_psn <= s1_point;
    s2_psn_high_up <= s1_point[PSN_BITS-1:PENDING_BITS] + 1'b1;
    s2_psn_high_down <= s1_point[PSN_BITS-1:PENDING_BITS] - 1'b1;
    s2_timestamp <= s1_timestamp;
    s2_from_loop <= near_loop;
    if (near_second) begin
      s2_early_word <= s3_word;
      s2_early_lap <= s3_epoch[EPOCH_BITS-1:WORD_EPOCH_BITS];
      s2_early_valid <= s3_entry_valid;
    end else if (near_third) begin
      s2_early_word <= w1_word;
      s2_early_lap <= w1_lap;
      s2_early_valid <= w1_entry_valid;
    end else begin
      s2_early_word <= macro_read_data[s1_key[1:0]];
      s2_early_lap <= entry_lap[s1_slot];
      s2_early_valid <= entry_valid[s1_slot];
    end
  end

  // UPDATE LOOP
  localparam int HIGH_BITS = PSN_BITS - PENDING_BITS;
  localparam int WIDE_BITS = PENDING_BITS + 2;

  logic [FLOW_TAG_BITS-1:0] old_tag;
  logic [WORD_EPOCH_BITS-1:0] old_epoch_low;
  logic [LAP_BITS-1:0]      old_lap;
  logic [EPOCH_BITS-1:0]    old_epoch;
  logic [PSN_BITS-1:0]      old_highest;
  logic [PENDING_BITS-1:0]  old_pending;
  logic                     old_valid;
  logic [PENDING_BITS-1:0]  psn_low;
  logic [PENDING_BITS-1:0]  highest_low;
  logic [HIGH_BITS-1:0]     psn_high;
  logic [HIGH_BITS-1:0]     highest_high;
  logic [PSN_BITS-1:0]      ahead;          // psn - highest
  logic                     ahead_borrow;   // psn below highest in the low bits
  logic                     behind_borrow;  // highest below psn in the low bits
  logic [WIDE_BITS-1:0]     grown;          // pending + psn - highest, low bits, signed
  logic [WIDE_BITS-1:0]     margin;         // highest - psn - pending, low bits, signed
  logic [PENDING_BITS-1:0]  behind;         // highest - psn, low bits
  logic [PENDING_BITS-1:0]  distance;       // psn - first
  logic                     ahead_small;    // psn - highest < 2^13
  logic                     behind_small;   // highest - psn < 2^13
  logic                     flow_match;
  logic                     newer;
  logic                     saturated;
  logic                     covered;
  logic [PENDING_BITS-1:0]  grown_pending;
  logic [FLOW_TAG_BITS-1:0] next_tag;
  logic [EPOCH_BITS-1:0]    next_epoch;
  logic [PSN_BITS-1:0]      next_highest;
  logic [PENDING_BITS-1:0]  next_pending;
  logic                     next_valid;

  assign {old_tag, old_epoch_low, old_highest, old_pending} = s2_from_loop ? s3_word : s2_early_word;
  assign old_lap = s2_from_loop ? s3_epoch[EPOCH_BITS-1:WORD_EPOCH_BITS] : s2_early_lap;
  assign old_epoch = {old_lap, old_epoch_low};
  assign old_valid = s2_from_loop ? s3_entry_valid : s2_early_valid;

  // The PSN differences are split at bit 13. The low part is a narrow three-operand sum with
  // pending, and the high part only needs equality with the event's high bits, plus or minus
  // the low borrow, whose increments were made a stage earlier.
  assign {psn_high, psn_low} = s2_psn;
  assign {highest_high, highest_low} = old_highest;

  assign ahead = s2_psn - old_highest;
  assign ahead_borrow = psn_low < highest_low;
  assign behind_borrow = highest_low < psn_low;
  assign grown = WIDE_BITS'(old_pending) + WIDE_BITS'(psn_low) - WIDE_BITS'(highest_low);
  assign margin = WIDE_BITS'(highest_low) - WIDE_BITS'(psn_low) - WIDE_BITS'(old_pending);
  assign behind = highest_low - psn_low;
  assign distance = psn_low + ~highest_low + old_pending;
  assign ahead_small = ahead_borrow ? (s2_psn_high_down == highest_high) : (psn_high == highest_high);
  assign behind_small = behind_borrow ? (s2_psn_high_up == highest_high) : (psn_high == highest_high);

  assign flow_match = old_valid && (old_tag == s2_key[31:FLOW_SLOT_BITS]);
  assign newer = (s2_psn != old_highest) && !ahead[PSN_BITS-1];

  // pending + (psn - highest) reaches 2^13
  assign saturated = !ahead_small || (ahead_borrow ? !grown[WIDE_BITS-1] : (!grown[WIDE_BITS-1] && grown[PENDING_BITS]));
  assign grown_pending = saturated ? PENDING_BITS'(PENDING_MAX) : grown[PENDING_BITS-1:0];

  // highest - psn < pending
  assign covered = behind_small && (behind_borrow ? (margin[WIDE_BITS-1] && !margin[PENDING_BITS]) : margin[WIDE_BITS-1]);

  always_comb begin
    next_tag = old_tag;
    next_epoch = old_epoch;
    next_highest = old_highest;
    next_pending = old_pending;
    next_valid = old_valid;
    if (s2_request) begin
      next_valid = 1'b1;
      next_highest = s2_psn;
      if (!flow_match) begin
        next_tag = s2_key[31:FLOW_SLOT_BITS];
        next_epoch = old_valid ? old_epoch + 1'b1 : '0;
        next_pending = PENDING_BITS'(1);
      end else if (newer) begin
        next_pending = grown_pending;
      end else begin
        next_epoch = old_epoch + 1'b1;
        next_pending = PENDING_BITS'(1);
      end
    end else if (s2_release && flow_match) begin
      if (s2_nak) begin
        next_epoch = old_epoch + 1'b1;
        next_highest = s2_psn;
        next_pending = '0;
      end else if (covered) begin
        next_pending = behind;
      end
    end
  end

  // RETIREMENT
  // A slot whose epoch wraps stays out of the table until two period boundaries have passed, by
  // when every bucket that it started is over any age limit, so that no old epoch can match.
  // Each flow slot has two flags: retired in the current period, and retired in the previous
  // one. A period change moves or clears all of them at once. A wrap is written a cycle after
  // its event, from the loop flop, so that the late loop result drives only that flop; the
  // event behind looks the slot up with that write forwarded.
  logic [PERIOD_BITS-1:0] event_period;
  logic                   period_next;     // the event opens the period after the current one
  logic                   period_other;    // the event opens any other period
  logic                   period_change;
  logic                   retired;         // the slot is retired when this event arrives
  logic                   advance;
  logic                   wrap;
  logic                   retire;
  logic                   s3_retire;       // the event in the loop flop retires s3_slot

  logic [ENTRIES-1:0]     retired_now;     // retired in the current period
  logic [ENTRIES-1:0]     retired_before;  // retired in the previous period
  logic [ENTRIES-1:0]     retiring;        // retired_now with the loop flop's wrap written

  assign event_period = s2_timestamp[31 -: PERIOD_BITS];
  assign period_next = s2_valid && s2_flow_event && (event_period == period + 1'b1);
  assign period_other = s2_valid && s2_flow_event && (event_period != period) && (event_period != period + 1'b1);
  assign period_change = period_next || period_other;
  assign retired = !period_other && (s2_retired_now || (!period_next && s2_retired_before));

  assign advance = s2_request ? (flow_match ? !newer : old_valid) : (s2_release && flow_match && s2_nak);
  assign wrap = advance && (old_epoch == '1);
  assign retire = s2_valid && wrap && !retired;

  // The loop flop's wrap happened in the period before this event's change.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_retiring
    assign retiring[entry] = retired_now[entry] || (s3_retire && (s3_slot == FLOW_SLOT_BITS'(entry)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= '0;
      s3_retire <= 1'b0;
      retired_now <= '0;
      retired_before <= '0;
    end else begin
      s3_retire <= retire;
      if (period_change) begin
        period <= event_period;
        retired_now <= '0;
        retired_before <= period_next ? retiring : '0;
      end else begin
        retired_now <= retiring;
      end
    end
  end

  // The event behind looks its slot up as this event's period change and wrap are applied.
  logic behind_now;     // retired_now of the event behind's slot, with the loop flop's wrap

  assign behind_now = retired_now[s1_slot] || (s3_retire && (s3_slot == s1_slot));

  always_ff @(posedge clk) begin
    s2_retired_now <= (!period_change && behind_now) || (retire && (s2_key[FLOW_SLOT_BITS-1:0] == s1_slot));
    s2_retired_before <= period_next ? behind_now : (!period_other && retired_before[s1_slot]);
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_request <= s2_request;
    s3_release <= s2_release;
    s3_read <= s2_read;
    s3_write <= s2_write;
    s3_slot <= s2_key[FLOW_SLOT_BITS-1:0];
    s3_psn <= s2_psn;
    s3_timestamp <= s2_timestamp;
    s3_tag <= next_tag;
    s3_epoch <= next_epoch;
    s3_highest <= next_highest;
    s3_pending <= next_pending;
    s3_entry_valid <= next_valid;
    s3_held <= retired || wrap;
    s3_covered <= s2_release && flow_match && covered && !retired;
    s3_old_epoch <= old_epoch;
    s3_distance <= distance;
  end

  assign s3_word = {s3_tag, s3_epoch[WORD_EPOCH_BITS-1:0], s3_highest, s3_pending};

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= s3_valid && (s3_request || s3_release);
    end
  end

  always_ff @(posedge clk) begin
    w1_slot <= s3_slot;
    w1_word <= s3_word;
    w1_lap <= s3_epoch[EPOCH_BITS-1:WORD_EPOCH_BITS];
    w1_entry_valid <= s3_entry_valid;
  end

  // WINDOW CHECK AND PROBE LIST
  logic [SLOT_BITS-1:0]    psn_slot;
  logic                    untracked;
  logic                    release_capped;
  logic [1:0]              release_span;
  logic [BASE_BITS-1:0]    window_end;     // base(first) + 3

  assign psn_slot = s3_psn[SLOT_BITS-1:0];
  assign untracked = s3_pending >= REQUEST_WINDOW + PENDING_BITS'(psn_slot);
  assign release_capped = s3_distance >= RELEASE_WINDOW + PENDING_BITS'(psn_slot);
  assign release_span = 2'((s3_distance[5:0] + 6'(SLOTS - 1) - 6'(psn_slot)) >> SLOT_BITS);
  assign window_end = BASE_BITS'((s3_psn - PSN_BITS'(s3_distance) + PSN_BITS'(3 * SLOTS)) >> SLOT_BITS);

  assign queue_in_valid = s3_valid;
  assign queue_in_insert = s3_valid && s3_request && !untracked && !s3_held;
  assign queue_in_untracked = s3_valid && s3_request && (untracked || s3_held);
  assign queue_in_release = s3_valid && s3_covered;
  assign queue_in_read = s3_valid && s3_read;
  assign queue_in_write = s3_valid && s3_write;
  assign queue_in_flow_slot = s3_slot;
  assign queue_in_timestamp = s3_timestamp;
  assign queue_in_address = s3_psn[7:0];

  always_comb begin
    queue_in_base = s3_psn[PSN_BITS-1:SLOT_BITS];
    queue_in_slot = 3'(psn_slot);
    queue_in_epoch = s3_epoch;
    queue_in_probes = 2'd0;
    if (s3_covered) begin
      queue_in_epoch = s3_old_epoch;
      queue_in_probes = release_span;
      if (release_capped) begin
        queue_in_base = window_end;
        queue_in_slot = 3'(SLOTS - 1);
        queue_in_probes = 2'd3;
      end
    end
  end

endmodule
