// Event-level reference model of the RDMA completion-latency monitor.
package latency_monitor_model_pkg;
  import latency_monitor_pkg::*;

  localparam int FLOW_SLOTS = 1 << FLOW_SLOT_BITS;
  localparam int BUCKET_SLOTS = 8;
  localparam logic [7:0] STATUS_REGISTER = 8'h15;
  // the 8-slot build: 5-bit epochs, retirement periods of 2^24 ticks numbered by timestamp[31:24]
  localparam int MODEL_EPOCH_BITS = 5;
  localparam int MODEL_TAG_BITS = FLOW_SLOT_BITS + 21 + MODEL_EPOCH_BITS;
  localparam int PERIOD_LSB = 24;
  localparam int PERIOD_BITS = 8;

  // What one event did
  typedef struct {
    bit          admitted;    // 0 when the enable or the SAMPLE filter discarded it
    bit          has_sample;  // a latency sample or a read reply is sent
    bit          is_reply;
    logic [63:0] sample;
    logic [7:0]  address;     // configuration address of a read or write
    int          probes;      // cycles the event holds the head of the queue
    int          released;
    int          evicted;
    bit          overflow;    // a request that was not inserted
    bit          retired;     // the flow slot was retired for this event (after the period update)
    bit          reserved;    // an acknowledgment with the reserved syndrome
    int          stage;       // stage that took the insert, else -1
  } outcome_t;

  function automatic logic [6:0] bucket_hash(logic [15:0] seed, logic [20:0] base, logic [8:0] slot);
    logic [31:0] x;
    logic [63:0] twice;
    logic [31:0] r;
    x = {2'b00, base, slot};
    twice = {x, x} << seed[4:0];
    r = twice[63:32];
    return r[6:0] ^ r[13:7] ^ r[20:14] ^ r[27:21] ^ {3'b000, r[31:28]} ^ seed[14:8];
  endfunction

  function automatic bit psn_newer(logic [23:0] p, logic [23:0] h);
    logic [23:0] d;
    d = p - h;
    return d != 24'd0 && d < 24'h80_0000;
  endfunction

  class latency_monitor_model;

    // CONFIGURATION AND COUNTERS
    logic [31:0] control;
    logic [31:0] sample_filter;
    logic [31:0] age_limit;
    logic [15:0] seed [STAGES];
    logic [31:0] match_count;
    logic [31:0] insert_overflows;
    logic [31:0] evictions;
    logic [31:0] dropped_events;   // the model admits everything; the bench sets this after a deliberate overflow
    logic [31:0] dropped_samples;  // likewise, from what the sample port missed
    logic [31:0] status;           // bit 0 reserved acknowledgment seen; the bench withholds a dropped one

    // FLOW STATE
    bit          flow_valid   [FLOW_SLOTS];
    logic [22:0] flow_tag     [FLOW_SLOTS];
    logic [MODEL_EPOCH_BITS-1:0] flow_epoch [FLOW_SLOTS];
    logic [23:0] flow_highest [FLOW_SLOTS];
    logic [12:0] flow_pending [FLOW_SLOTS];

    // RETIREMENT: the current period's number and the flow slots retired in it and in the period before
    logic [PERIOD_BITS-1:0] period;
    bit          retired_now  [FLOW_SLOTS];
    bit          retired_prev [FLOW_SLOTS];

    // BUCKETS
    logic [7:0]  bucket_valid [STAGES][BUCKETS];
    logic [MODEL_TAG_BITS-1:0] bucket_tag [STAGES][BUCKETS];
    logic [15:0] bucket_stamp [STAGES][BUCKETS];
    logic [23:0] bucket_time  [STAGES][BUCKETS][BUCKET_SLOTS];

    // release accumulators of the current event
    int          release_count;
    int          release_evicted;
    logic [23:0] release_newest;
    logic [23:0] release_largest;

    function new();
      reset();
    endfunction

    function void reset();
      control = CONTROL_RESET;
      sample_filter = '0;
      age_limit = 32'd254;
      seed[0] = SEED0_RESET;
      seed[1] = SEED1_RESET;
      seed[2] = SEED2_RESET;
      seed[3] = SEED3_RESET;
      match_count = '0;
      insert_overflows = '0;
      evictions = '0;
      dropped_events = '0;
      dropped_samples = '0;
      status = '0;
      period = '0;
      for (int i = 0; i < FLOW_SLOTS; i++) begin
        retired_now[i] = 1'b0;
        retired_prev[i] = 1'b0;
        flow_valid[i] = 1'b0;
        flow_tag[i] = '0;
        flow_epoch[i] = '0;
        flow_highest[i] = '0;
        flow_pending[i] = '0;
      end
      for (int s = 0; s < STAGES; s++)
        for (int i = 0; i < BUCKETS; i++) begin
          bucket_valid[s][i] = '0;
          bucket_tag[s][i] = '0;
          bucket_stamp[s][i] = '0;
          for (int j = 0; j < BUCKET_SLOTS; j++) bucket_time[s][i][j] = '0;
        end
    endfunction

    // QUERIES
    function bit stage_enabled(int s);
      return control[4 + s];
    endfunction

    function logic [6:0] index_of(int s, logic [20:0] base, logic [8:0] slot);
      return bucket_hash(seed[s], base, slot);
    endfunction

    function logic [23:0] flow_first(logic [8:0] slot);
      return flow_highest[slot] - 24'(flow_pending[slot]) + 24'd1;
    endfunction

    function bit flow_owns(logic [31:0] key);
      return flow_valid[key[8:0]] && flow_tag[key[8:0]] == key[31:9];
    endfunction

    function bit bucket_busy(int s, logic [6:0] index);
      return bucket_valid[s][index] != 8'd0;
    endfunction

    // lowest stage whose bucket holds this PSN of the flow's current epoch, else -1
    function int stage_holding(logic [8:0] slot, logic [23:0] psn);
      logic [MODEL_TAG_BITS-1:0] tag;
      logic [6:0]  index;
      tag = {slot, psn[23:3], flow_epoch[slot]};
      for (int s = 0; s < STAGES; s++) begin
        index = index_of(s, psn[23:3], slot);
        if (bucket_tag[s][index] == tag && bucket_valid[s][index][psn[2:0]]) return s;
      end
      return -1;
    endfunction

    function bit over_age(int s, logic [6:0] index, logic [31:0] stamp_time);
      logic [15:0] age;
      age = stamp_time[31:16] - bucket_stamp[s][index];
      return 32'(age) > age_limit;
    endfunction

    function bit slot_retired(logic [8:0] slot);
      return retired_now[slot] || retired_prev[slot];
    endfunction

    // RETIREMENT
    // an admitted request, response or acknowledgment moves the period to its own timestamp's
    function void update_period(logic [31:0] stamp_time);
      logic [PERIOD_BITS-1:0] number;
      number = stamp_time[PERIOD_LSB +: PERIOD_BITS];
      if (number == period) return;
      for (int i = 0; i < FLOW_SLOTS; i++) begin
        retired_prev[i] = (number == period + 1'b1) ? retired_now[i] : 1'b0;
        retired_now[i] = 1'b0;
      end
      period = number;
    endfunction

    // advances the epoch of the slot; a slot that is not retired and wraps to 0 is retired in the
    // current period, however many other slots are
    function void advance_epoch(logic [8:0] slot);
      if (flow_epoch[slot] == '1 && !slot_retired(slot)) retired_now[slot] = 1'b1;
      flow_epoch[slot] = flow_epoch[slot] + 1'b1;
    endfunction

    // CONFIGURATION
    function logic [31:0] register_value(logic [7:0] address);
      case (address)
        REG_CONTROL:          return control;
        REG_SAMPLE:           return sample_filter;
        REG_AGE_LIMIT:        return age_limit;
        REG_SEED0:            return {16'd0, seed[0]};
        REG_SEED1:            return {16'd0, seed[1]};
        REG_SEED2:            return {16'd0, seed[2]};
        REG_SEED3:            return {16'd0, seed[3]};
        REG_MATCHES:          return match_count;
        REG_INSERT_OVERFLOWS: return insert_overflows;
        REG_EVICTIONS:        return evictions;
        REG_DROPPED_EVENTS:   return dropped_events;
        REG_DROPPED_SAMPLES:  return dropped_samples;
        STATUS_REGISTER:      return status;
        default:              return '0;
      endcase
    endfunction

    function void register_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL:   control = data & 32'h0000_00F1;
        REG_SAMPLE:    sample_filter = data & 32'h01FF_01FF;
        REG_AGE_LIMIT: age_limit = (data[15:0] > 16'd254) ? 32'd254 : {16'd0, data[15:0]};
        REG_SEED0:     seed[0] = data[15:0] & 16'h7F1F;
        REG_SEED1:     seed[1] = data[15:0] & 16'h7F1F;
        REG_SEED2:     seed[2] = data[15:0] & 16'h7F1F;
        REG_SEED3:     seed[3] = data[15:0] & 16'h7F1F;
        default:       ;
      endcase
    endfunction

    // INSERT
    function int insert(logic [8:0] slot, logic [23:0] psn, logic [31:0] stamp_time, output bit reclaimed);
      logic [MODEL_TAG_BITS-1:0] tag;
      logic [6:0]  index;
      logic [7:0]  valid;
      bit          stale;
      bit          start;
      tag = {slot, psn[23:3], flow_epoch[slot]};
      reclaimed = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        if (!stage_enabled(s)) continue;
        index = index_of(s, psn[23:3], slot);
        valid = bucket_valid[s][index];
        stale = valid != 8'd0 && (over_age(s, index, stamp_time) ||
                (bucket_tag[s][index][MODEL_TAG_BITS-1:MODEL_EPOCH_BITS] == tag[MODEL_TAG_BITS-1:MODEL_EPOCH_BITS] &&
                 bucket_tag[s][index][MODEL_EPOCH_BITS-1:0] != tag[MODEL_EPOCH_BITS-1:0]));
        start = valid == 8'd0 || stale;
        if (!start && !(bucket_tag[s][index] == tag && !valid[psn[2:0]])) continue;
        if (start) begin
          bucket_valid[s][index] = '0;
          bucket_tag[s][index] = tag;
          bucket_stamp[s][index] = stamp_time[31:16];
        end
        reclaimed = stale;
        bucket_valid[s][index][psn[2:0]] = 1'b1;
        bucket_time[s][index][psn[2:0]] = stamp_time[23:0];
        return s;
      end
      return -1;
    endfunction

    // RELEASE
    function void release_bucket(int s, logic [8:0] slot, logic [20:0] base, logic [MODEL_EPOCH_BITS-1:0] epoch,
                                 logic [2:0] last_slot, logic [31:0] stamp_time);
      logic [6:0]  index;
      logic [23:0] latency;
      index = index_of(s, base, slot);
      if (bucket_valid[s][index] == 8'd0 || bucket_tag[s][index] != {slot, base, epoch}) return;
      if (over_age(s, index, stamp_time)) begin
        bucket_valid[s][index] = '0;
        release_evicted++;
        return;
      end
      for (int j = 0; j <= int'(last_slot); j++) begin
        if (!bucket_valid[s][index][j]) continue;
        latency = stamp_time[23:0] - bucket_time[s][index][j];
        if (release_count == 0 || latency < release_newest) release_newest = latency;
        if (release_count == 0 || latency > release_largest) release_largest = latency;
        release_count++;
        bucket_valid[s][index][j] = 1'b0;
      end
    endfunction

    // buckets a release of first..last covers
    function int release_probes(logic [23:0] first, logic [23:0] last);
      logic [20:0] span;
      span = last[23:3] - first[23:3];
      return (span > 21'd3) ? 4 : int'(span) + 1;
    endfunction

    // releases first..last (both outstanding) of the flow in its current epoch; returns the probe count
    function int release_range(logic [8:0] slot, logic [23:0] first, logic [23:0] last, logic [31:0] stamp_time);
      logic [20:0] base_first;
      logic [20:0] base_last;
      logic [20:0] base;
      int          probes;
      base_first = first[23:3];
      base_last = last[23:3];
      probes = release_probes(first, last);
      for (int k = probes - 1; k >= 0; k--) begin
        base = base_first + 21'(k);
        for (int s = 0; s < STAGES; s++)
          if (stage_enabled(s))
            release_bucket(s, slot, base, flow_epoch[slot], (base == base_last) ? last[2:0] : 3'd7, stamp_time);
      end
      return probes;
    endfunction

    // EVENTS
    function outcome_t process(logic [127:0] event_word);
      outcome_t    out;
      logic [3:0]  opcode;
      logic [31:0] key;
      logic [8:0]  slot;
      logic [23:0] psn;
      logic [7:0]  syndrome;
      logic [31:0] stamp_time;
      logic [23:0] first;
      logic [23:0] last;
      logic [20:0] reach;
      bit          reclaimed;
      bit          owned;
      bit          nak;

      opcode = event_word[OPCODE_MSB:OPCODE_LSB];
      key = event_word[KEY_MSB:KEY_LSB];
      slot = key[8:0];
      psn = event_word[PSN_MSB:PSN_LSB];
      syndrome = event_word[SYNDROME_MSB:SYNDROME_LSB];
      stamp_time = event_word[TIMESTAMP_MSB:TIMESTAMP_LSB];

      out.admitted = 1'b1;
      out.has_sample = 1'b0;
      out.is_reply = 1'b0;
      out.sample = '0;
      out.address = psn[7:0];
      out.probes = 1;
      out.released = 0;
      out.evicted = 0;
      out.overflow = 1'b0;
      out.retired = 1'b0;
      out.reserved = 1'b0;
      out.stage = -1;

      // configuration packets
      if (opcode == OP_CONFIG_WRITE) begin
        register_write(psn[7:0], stamp_time);
        return out;
      end
      if (opcode == OP_CONFIG_READ) begin
        out.has_sample = 1'b1;
        out.is_reply = 1'b1;
        out.sample = {KIND_CONFIG_REPLY, 6'd0, psn[7:0], 16'd0, register_value(psn[7:0])};
        return out;
      end
      if (opcode != OP_REQUEST && opcode != OP_RESPONSE && opcode != OP_ACKNOWLEDGE) return out;

      // enable and filter
      if (!control[0] || (slot & sample_filter[8:0]) != (sample_filter[24:16] & sample_filter[8:0])) begin
        out.admitted = 1'b0;
        return out;
      end

      update_period(stamp_time);

      // reserved acknowledgment
      if (opcode == OP_ACKNOWLEDGE && syndrome[6:5] == 2'b10) begin
        out.reserved = 1'b1;
        status[0] = 1'b1;
        return out;
      end

      owned = flow_owns(key);
      out.retired = slot_retired(slot);

      // request
      if (opcode == OP_REQUEST) begin
        if (!owned) begin
          if (flow_valid[slot]) advance_epoch(slot);
          else flow_epoch[slot] = '0;
          flow_valid[slot] = 1'b1;
          flow_tag[slot] = key[31:9];
          flow_highest[slot] = psn;
          flow_pending[slot] = 13'd1;
        end else if (psn_newer(psn, flow_highest[slot])) begin
          logic [23:0] step;
          int unsigned total;
          step = psn - flow_highest[slot];
          total = int'(flow_pending[slot]) + int'(step);
          flow_pending[slot] = (total > PENDING_MAX) ? 13'(PENDING_MAX) : 13'(total);
          flow_highest[slot] = psn;
        end else begin
          advance_epoch(slot);
          flow_highest[slot] = psn;
          flow_pending[slot] = 13'd1;
        end
        out.retired = slot_retired(slot);
        first = flow_first(slot);
        reach = psn[23:3] - first[23:3];
        if (reach > 21'd3 || out.retired) begin
          out.overflow = 1'b1;
        end else begin
          out.stage = insert(slot, psn, stamp_time, reclaimed);
          out.overflow = out.stage < 0;
          out.evicted = reclaimed ? 1 : 0;
        end
        insert_overflows += out.overflow ? 32'd1 : 32'd0;
        evictions += 32'(out.evicted);
        return out;
      end

      // response, ACK or NAK
      if (!owned) return out;
      nak = opcode == OP_ACKNOWLEDGE && syndrome[6:5] inside {2'b01, 2'b11};
      last = nak ? psn - 24'd1 : psn;
      first = flow_first(slot);
      release_count = 0;
      release_evicted = 0;
      release_newest = '0;
      release_largest = '0;
      if (24'(last - first) < 24'(flow_pending[slot])) begin
        // a retired slot sends no probe and releases nothing
        if (!out.retired) out.probes = release_range(slot, first, last, stamp_time);
        flow_pending[slot] = 13'(flow_highest[slot] - last);
      end
      if (nak) begin
        advance_epoch(slot);
        flow_highest[slot] = last;
        flow_pending[slot] = '0;
      end
      out.released = release_count;
      out.evicted = release_evicted;
      match_count += 32'(release_count);
      evictions += 32'(release_evicted);
      if (release_count > 0) begin
        out.has_sample = 1'b1;
        out.sample = {KIND_LATENCY, slot, 5'(release_count - 1), release_newest, release_largest};
      end
      return out;
    endfunction

  endclass

endpackage
