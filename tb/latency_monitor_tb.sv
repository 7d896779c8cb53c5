// Self-checking top-level testbench of the RDMA completion-latency monitor.
`timescale 1ns/1ps
module latency_monitor_tb;
  import latency_monitor_pkg::*;
  import latency_monitor_model_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         event_valid = 1'b0;
  logic [127:0] event_data = '0;
  logic         sample_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire          sample_valid;
  wire  [63:0]  sample_data;
  wire  [19:0]  scan_out;

  latency_monitor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  real    period_ns = 0.943;
  real    drive_ns = 0.1;
  int     seed = 1;
  string  test = "workload";
  int     watchdog_cycles = 60000;
  int     cycle = 0;
  bit     failed = 1'b0;

  latency_monitor_model model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  string  history [$];
  bit     verbose = 1'b0;

  function automatic void log_line(string line);
    if (verbose) $display("%s", line);
    history.push_back(line);
    if (history.size() > 24) void'(history.pop_front());
  endfunction

  function automatic void fail(string what);
    if (!failed) begin
      foreach (history[i]) $display("  recent: %s", history[i]);
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail({"scenario check: ", what});
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles) fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

  // EVENT WORDS
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_EVENTS = 1;    // DROPPED_EVENTS reply, data within [low, high]
  localparam int CHECK_SAMPLES = 2;   // DROPPED_SAMPLES reply, data from what the port missed
  localparam int CHECK_STATUS = 3;    // STATUS reply, bit 0 may be set by a reserved ACK behind the read
  localparam int CHECK_CONTROL = 4;   // CONTROL reply, the value at the read or one written after it before the reply shows

  function automatic logic [31:0] make_key(logic [22:0] tag, logic [8:0] slot);
    return {tag, slot};
  endfunction

  function automatic logic [127:0] make_event(logic [3:0] opcode, logic [31:0] key, logic [23:0] psn,
                                              logic [7:0] syndrome, logic [31:0] stamp_time);
    return {opcode, key, psn, syndrome, 28'($urandom()), stamp_time};
  endfunction

  function automatic logic [7:0] ack_syndrome();
    logic [7:0] s;
    s = 8'($urandom());
    s[6:5] = 2'b00;
    return s;
  endfunction

  function automatic logic [7:0] nak_syndrome();
    logic [7:0] s;
    s = 8'($urandom());
    s[6:5] = $urandom_range(1) ? 2'b11 : 2'b01;
    return s;
  endfunction

  function automatic logic [7:0] reserved_syndrome();
    logic [7:0] s;
    s = 8'($urandom());
    s[6:5] = 2'b10;
    return s;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [63:0] data;
    int          check;
    longint      low;
    longint      high;
    int          seq;       // admitted event number
    int          event_edge; // edge that sampled the event
    int          earliest;  // first cycle the sample may show
    int          due;       // last cycle it may show, from the queue model
    bit          timed;     // no contention: it must show exactly at due
  } expected_t;

  expected_t   expected [$];
  expected_t   retired [$];          // samples of events cut off by a reset
  int          admitted_seq = 0;
  int          issue_free = 0;       // first edge at which the probe stage is free
  int          accept_edge = 1 << 30;
  int          last_config_edge = -100;
  bit          config_spacing_free = 1'b0;  // the sender rule is broken on purpose
  bit          read_outstanding = 1'b0;
  logic [31:0] last_reply = '0;
  int          last_latency = 0;
  bit          timing_exact = 1'b1;  // sample_ready has been 1 since the last reset
  bit          drops_allowed = 1'b0;
  longint      events_low = 0;
  longint      events_high = 0;
  bit          events_range = 1'b0;  // use events_low/high for DROPPED_EVENTS replies
  int          samples_taken = 0;
  int          replies_taken = 0;
  int          samples_skipped = 0;
  int          last_skipped_seq = -1;
  int          timed_samples = 0;
  int          reserved_edge = 1 << 30;  // edge of the first reserved ACK admitted since reset
  int          reserved_percent = 2;     // percent of the random stimulus's flow events
  outcome_t    last_out;
  int          control_edge [$];      // edges of the CONTROL writes, with the values they stored
  logic [31:0] control_value [$];

  function automatic void note(logic [127:0] word, int sampled_at);
    expected_t item;
    int        start;
    last_out = '{default: 0};
    last_out.stage = -1;
    if (sampled_at < accept_edge) return;
    last_out = model.process(word);
    log_line($sformatf("edge %0d event op %h slot %0d psn %h ts %h: admitted %0b probes %0d stage %0d released %0d evicted %0d sample %h",
                       sampled_at, word[127:124], word[100:92], word[91:68], word[31:0], last_out.admitted,
                       last_out.probes, last_out.stage, last_out.released, last_out.evicted, last_out.has_sample ? last_out.sample : 64'h0));
    if (!last_out.admitted) return;
    admitted_seq++;
    if (last_out.reserved && sampled_at < reserved_edge) reserved_edge = sampled_at;

    if (word[OPCODE_MSB:OPCODE_LSB] == OP_CONFIG_WRITE && word[PSN_LSB +: 8] == REG_CONTROL) begin
      control_edge.push_back(sampled_at);
      control_value.push_back(model.control);
      if (control_edge.size() > 16) begin
        void'(control_edge.pop_front());
        void'(control_value.pop_front());
      end
    end
    if (word[OPCODE_MSB:OPCODE_LSB] == OP_CONFIG_WRITE || word[OPCODE_MSB:OPCODE_LSB] == OP_CONFIG_READ) begin
      if (sampled_at - last_config_edge < 4 && !config_spacing_free)
        fail("bench: configuration packets closer than four cycles");
      last_config_edge = sampled_at;
    end

    start = (issue_free > sampled_at + 5) ? issue_free : sampled_at + 5;
    issue_free = start + last_out.probes;
    if (!last_out.has_sample) return;

    item.data = last_out.sample;
    item.check = CHECK_EXACT;
    item.low = 0;
    item.high = 0;
    item.seq = admitted_seq;
    item.event_edge = sampled_at;
    item.earliest = sampled_at + 11 + last_out.probes;
    item.due = start + last_out.probes + 6;
    item.timed = start == sampled_at + 5;
    if (last_out.is_reply) begin
      if (read_outstanding) fail("bench: a second configuration read before the reply");
      read_outstanding = 1'b1;
      if (last_out.address == REG_DROPPED_EVENTS && events_range) begin
        item.check = CHECK_EVENTS;
        item.low = events_low;
        item.high = events_high;
      end
      if (last_out.address == REG_DROPPED_SAMPLES) item.check = CHECK_SAMPLES;
      if (last_out.address == STATUS_REGISTER) item.check = CHECK_STATUS;
      if (last_out.address == REG_CONTROL) item.check = CHECK_CONTROL;
    end
    expected.push_back(item);
  endfunction

  // skips: samples ahead of the item that the port lost; skipped_seq: the last of them
  function automatic bit fits(expected_t item, logic [63:0] got, int skips, int skipped_seq, int shown);
    longint low;
    longint high;
    case (item.check)
      CHECK_EVENTS:
        return got[63:32] === item.data[63:32] && longint'(got[31:0]) >= item.low && longint'(got[31:0]) <= item.high;
      CHECK_SAMPLES: begin
        high = samples_skipped + skips;
        low = (skipped_seq == item.seq - 1) ? high - 1 : high;
        return got[63:32] === item.data[63:32] && longint'(got[31:0]) >= low && longint'(got[31:0]) <= high;
      end
      CHECK_STATUS:
        return got[63:1] === item.data[63:1] && (got[0] === item.data[0] || (got[0] === 1'b1 && reserved_edge < shown));
      CHECK_CONTROL: begin
        if (got === item.data) return 1'b1;
        if (got[63:32] !== item.data[63:32]) return 1'b0;
        foreach (control_edge[i])
          if (control_edge[i] > item.event_edge && control_edge[i] < shown && got[31:0] === control_value[i]) return 1'b1;
        return 1'b0;
      end
      default:
        return got === item.data;
    endcase
  endfunction

  function automatic string describe(expected_t item);
    if (item.check == CHECK_EVENTS)
      return $sformatf("%h with data in [%0d, %0d]", item.data[63:32], item.low, item.high);
    if (item.check == CHECK_SAMPLES)
      return $sformatf("%h with data %0d (less one if the event ahead lost its sample)", item.data[63:32], samples_skipped);
    if (item.check == CHECK_STATUS && item.data[0] == 1'b0 && reserved_edge < 1 << 30)
      return $sformatf("%h, or bit 0 set by the reserved ACK of edge %0d", item.data, reserved_edge);
    if (item.check == CHECK_CONTROL)
      return $sformatf("%h, or a CONTROL value written after the read of edge %0d", item.data, item.event_edge);
    return $sformatf("%h", item.data);
  endfunction

  // a sample moved at the coming edge
  function automatic void take(logic [63:0] got, int shown);
    expected_t item;
    int        found;
    found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (fits(expected[i], got, i, i > 0 ? expected[i - 1].seq : last_skipped_seq, shown)) begin
        found = i;
        break;
      end
      if (!drops_allowed || expected[i].data[63:62] == KIND_CONFIG_REPLY) break;
    end
    if (found < 0) begin
      if (expected.size() == 0) fail($sformatf("sample %h with nothing outstanding", got));
      else fail($sformatf("sample mismatch: expected %s, got %h (event at edge %0d)",
                          describe(expected[0]), got, expected[0].event_edge));
      return;
    end
    for (int i = 0; i < found; i++) begin
      samples_skipped++;
      last_skipped_seq = expected[0].seq;
      void'(expected.pop_front());
    end
    item = expected.pop_front();
    if (item.data[63:62] == KIND_CONFIG_REPLY) begin
      read_outstanding = 1'b0;
      last_reply = got[31:0];
      replies_taken++;
    end else begin
      samples_taken++;
    end

    last_latency = shown - item.event_edge;
    log_line($sformatf("cycle %0d sample %h shown at %0d for the event of edge %0d (due %0d)", cycle, got, shown,
                       item.event_edge, item.due));
    if (timing_exact && !drops_allowed) begin
      if (item.timed && shown != item.due)
        fail($sformatf("sample %h shown %0d cycles after its event, expected %0d", got, shown - item.event_edge,
                       item.due - item.event_edge));
      if (shown < item.earliest || shown > item.due)
        fail($sformatf("sample %h shown %0d cycles after its event, expected %0d to %0d", got, shown - item.event_edge,
                       item.earliest - item.event_edge, item.due - item.event_edge));
      if (item.timed) timed_samples++;
    end
  endfunction

  // SAMPLE PORT MONITOR
  bit          monitor_on = 1'b0;
  bit          resetting = 1'b1;
  int          fall_cycle = 0;
  bit          held = 1'b0;
  logic [63:0] held_data = '0;
  int          shown_at = 0;

  always @(negedge clk) begin
    if (monitor_on && !failed) begin
      if (resetting) watch_reset();
      else watch_port();
    end
  end

  function automatic void watch_port();
    if ($isunknown(sample_valid)) fail("sample_valid is unknown");
    if (held && (sample_valid !== 1'b1 || sample_data !== held_data))
      fail($sformatf("sample %h withdrawn or changed to %h before its transfer", held_data, sample_data));
    if (sample_valid !== 1'b1) begin
      held = 1'b0;
      return;
    end
    if ($isunknown(sample_data)) fail($sformatf("sample_data %h has unknown bits", sample_data));
    if (sample_data[63:62] != KIND_LATENCY && sample_data[63:62] != KIND_CONFIG_REPLY)
      fail($sformatf("sample %h of kind %b", sample_data, sample_data[63:62]));
    if (!held) shown_at = cycle;
    if (sample_ready === 1'b1) begin
      take(sample_data, shown_at);
      held = 1'b0;
    end else begin
      held = 1'b1;
      held_data = sample_data;
    end
  endfunction

  // From the fall of rst_n the port may still move samples of earlier events for three edges, then stays quiet.
  function automatic void watch_reset();
    held = 1'b0;
    if (cycle >= fall_cycle + 3) begin
      if (sample_valid !== 1'b0) fail("sample_valid not 0 three edges into the reset");
    end else if (sample_valid === 1'b1 && sample_ready === 1'b1) begin
      if (retired.size() == 0 || sample_data !== retired[0].data)
        fail($sformatf("sample %h moved during the reset, expected %s", sample_data,
                       retired.size() ? $sformatf("%h", retired[0].data) : "none"));
      else void'(retired.pop_front());
    end
    if (cycle + 1 >= accept_edge) begin
      resetting = 1'b0;
      retired.delete();
    end
  endfunction

  // SAMPLE_READY
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_MANUAL = 3;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  always @(posedge clk) begin
    #(drive_ns);
    case (ready_mode)
      READY_HIGH:   sample_ready = 1'b1;
      READY_RANDOM: sample_ready = $urandom_range(99) < ready_percent;
      READY_LOW:    sample_ready = 1'b0;
      default:      ;
    endcase
    if (sample_ready !== 1'b1) timing_exact = 1'b0;
  end

  // DRIVER
  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic send(logic [127:0] word);
    tick();
    event_valid = 1'b1;
    event_data = word;
    note(word, cycle + 1);
  endtask

  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      tick();
      event_valid = 1'b0;
      event_data = random_word();
    end
  endtask

  localparam logic [31:0] UNIT = 32'h1_0000;
  logic [31:0] time_base = '0;
  int          ticks_per_cycle = 8;

  function automatic logic [31:0] now_ticks();
    return time_base + 32'(cycle * ticks_per_cycle);
  endfunction

  task automatic request(logic [31:0] key, logic [23:0] psn, logic [31:0] stamp_time);
    send(make_event(OP_REQUEST, key, psn, 8'($urandom()), stamp_time));
  endtask

  task automatic acknowledge(logic [31:0] key, logic [23:0] psn, logic [31:0] stamp_time);
    send(make_event(OP_ACKNOWLEDGE, key, psn, ack_syndrome(), stamp_time));
  endtask

  task automatic respond(logic [31:0] key, logic [23:0] psn, logic [31:0] stamp_time);
    send(make_event(OP_RESPONSE, key, psn, 8'($urandom()), stamp_time));
  endtask

  task automatic negative(logic [31:0] key, logic [23:0] psn, logic [31:0] stamp_time);
    send(make_event(OP_ACKNOWLEDGE, key, psn, nak_syndrome(), stamp_time));
  endtask

  task automatic reserved(logic [31:0] key, logic [23:0] psn, logic [31:0] stamp_time);
    send(make_event(OP_ACKNOWLEDGE, key, psn, reserved_syndrome(), stamp_time));
  endtask

  task automatic no_operation();
    logic [3:0] opcode;
    opcode = 4'($urandom_range(15));
    while (opcode inside {OP_REQUEST, OP_RESPONSE, OP_ACKNOWLEDGE, OP_CONFIG_WRITE, OP_CONFIG_READ})
      opcode = 4'($urandom_range(15));
    send({opcode, random_word()[123:0]});
  endtask

  task automatic space_config();
    while (cycle + 1 - last_config_edge < 4) idle(1);
  endtask

  // The three events ahead of a CONTROL write may see either value of the stage enables.
  task automatic config_write(logic [7:0] address, logic [31:0] data);
    space_config();
    if (address == REG_CONTROL)
      repeat (3) no_operation();
    send(make_event(OP_CONFIG_WRITE, $urandom(), {16'($urandom()), address}, 8'($urandom()), data));
  endtask

  // The three events ahead of an AGE_LIMIT write may see either value, so they carry no request or release.
  task automatic write_age_limit(logic [31:0] data);
    space_config();
    repeat (3) no_operation();
    config_write(REG_AGE_LIMIT, data);
  endtask

  task automatic post_read(logic [7:0] address);
    space_config();
    send(make_event(OP_CONFIG_READ, $urandom(), {16'($urandom()), address}, 8'($urandom()), $urandom()));
  endtask

  task automatic wait_reply();
    int waited;
    waited = 0;
    while (read_outstanding) begin
      idle(1);
      if (++waited > 400) fail("configuration reply never came");
    end
  endtask

  task automatic config_read(logic [7:0] address);
    wait_reply();
    post_read(address);
    wait_reply();
  endtask

  task automatic drain(int limit = 600);
    int waited;
    waited = 0;
    while (expected.size() != 0 || read_outstanding) begin
      idle(1);
      if (++waited > limit) fail($sformatf("%0d samples never came", expected.size()));
      // samples lost at the port are known only once a later sample or reply arrives
      if (drops_allowed && waited % 40 == 0 && !read_outstanding) config_read(REG_DROPPED_SAMPLES);
    end
    idle(2);
  endtask

  task automatic read_counters();
    config_read(REG_MATCHES);
    config_read(REG_INSERT_OVERFLOWS);
    config_read(REG_EVICTIONS);
    config_read(REG_DROPPED_EVENTS);
    config_read(REG_DROPPED_SAMPLES);
  endtask

  task automatic read_registers();
    foreach (register_list[i]) config_read(register_list[i]);
  endtask

  logic [7:0] register_list [13] = '{REG_CONTROL, REG_SAMPLE, REG_AGE_LIMIT, REG_SEED0, REG_SEED1, REG_SEED2,
                                     REG_SEED3, REG_MATCHES, REG_INSERT_OVERFLOWS, REG_EVICTIONS,
                                     REG_DROPPED_EVENTS, REG_DROPPED_SAMPLES, STATUS_REGISTER};

  function automatic void summary(string group);
    $display("CHECK %-28s ok: %0d samples, %0d replies, matches %0d, overflows %0d, evictions %0d",
             group, samples_taken, replies_taken, model.match_count, model.insert_overflows, model.evictions);
  endfunction

  // RESET
  task automatic apply_reset(int low_edges, bit random_fall, bit noisy);
    if (random_fall) #($urandom_range(80) * period_ns / 100.0);
    rst_n = 1'b0;
    fall_cycle = cycle;
    accept_edge = 1 << 30;
    resetting = 1'b1;
    foreach (expected[i]) retired.push_back(expected[i]);
    expected.delete();
    model.reset();
    issue_free = 0;
    read_outstanding = 1'b0;
    last_config_edge = -100;
    samples_skipped = 0;
    last_skipped_seq = -1;
    reserved_edge = 1 << 30;
    repeat (low_edges) begin
      @(posedge clk);
      #(drive_ns);
      event_valid = noisy ? 1'($urandom()) : 1'b0;
      event_data = random_word();
    end
    rst_n = 1'b1;
    accept_edge = cycle + 4;
    timing_exact = ready_mode == READY_HIGH;
  endtask

  // FLOW SEARCH
  bit slot_used [512];

  function automatic logic [8:0] fresh_slot();
    logic [8:0] slot;
    for (int tries = 0; tries < 4096; tries++) begin
      slot = 9'($urandom());
      if (!slot_used[slot] && (slot & model.sample_filter[8:0]) == (model.sample_filter[24:16] & model.sample_filter[8:0])) begin
        slot_used[slot] = 1'b1;
        return slot;
      end
    end
    fail("bench: out of flow slots");
    return '0;
  endfunction

  function automatic logic [31:0] fresh_key();
    return make_key(23'($urandom()), fresh_slot());
  endfunction

  // a fresh slot and a base whose bucket in stage `stage` is at `index`, with free buckets in the stages of free_mask
  function automatic void find_flow(int stage, logic [6:0] index, logic [3:0] free_mask,
                                    output logic [31:0] key, output logic [20:0] base);
    logic [8:0] slot;
    bit         clear;
    for (int tries = 0; tries < 400000; tries++) begin
      slot = 9'($urandom());
      base = 21'($urandom());
      if (slot_used[slot] || model.index_of(stage, base, slot) != index) continue;
      clear = 1'b1;
      for (int s = 0; s < STAGES; s++)
        if (free_mask[s] && s != stage && model.bucket_busy(s, model.index_of(s, base, slot))) clear = 1'b0;
      if (!clear) continue;
      slot_used[slot] = 1'b1;
      key = make_key(23'($urandom()), slot);
      return;
    end
    fail("bench: no flow found for the bucket");
  endfunction

  // fills the buckets of stages below `stage` at the indices of slot and base, using the stage enables
  task automatic fill_below(int stage, logic [8:0] slot, logic [20:0] base);
    logic [31:0] key;
    logic [20:0] filler_base;
    logic [6:0]  index;
    for (int s = 0; s < stage; s++) begin
      index = model.index_of(s, base, slot);
      if (model.bucket_busy(s, index)) continue;
      find_flow(s, index, 4'b0000, key, filler_base);
      config_write(REG_CONTROL, 32'h01 | (32'h10 << s));
      request(key, {filler_base, 3'($urandom())}, now_ticks());
      require(last_out.stage == s, $sformatf("filler in stage %0d", s));
    end
    config_write(REG_CONTROL, 32'hF1);
  endtask

  function automatic void expect_sample(int released, logic [23:0] newest, logic [23:0] largest);
    require(last_out.has_sample && last_out.released == released && last_out.sample[47:24] == newest &&
            last_out.sample[23:0] == largest,
            $sformatf("release of %0d, latencies %0d..%0d (model %0d, %h)", released, newest, largest,
                      last_out.released, last_out.sample));
  endfunction

  function automatic void expect_nothing();
    require(!last_out.has_sample && last_out.released == 0, "release of nothing");
  endfunction

  task automatic only_stage(int stage);
    config_write(REG_CONTROL, 32'h01 | (32'h10 << stage));
  endtask

  // FILLER FLOWS
  // Requests of other flow slots, placed between two events of one bucket so that the stages see real probes there
  logic [31:0] filler_keys [3];
  logic [23:0] filler_psn [3];

  task automatic new_fillers();
    foreach (filler_keys[k]) begin
      filler_keys[k] = fresh_key();
      filler_psn[k] = 24'($urandom());
    end
  endtask

  // a filler request whose bucket in `stage` is not at `index`
  task automatic filler_event(int stage, logic [6:0] index, logic [31:0] stamp_time);
    foreach (filler_keys[k]) begin
      if (model.index_of(stage, filler_psn[k][23:3], filler_keys[k][8:0]) == index) continue;
      request(filler_keys[k], filler_psn[k], stamp_time);
      filler_psn[k]++;
      return;
    end
    fail("bench: no filler flow away from the bucket");
  endtask

  task automatic release_fillers(logic [31:0] stamp_time);
    logic [8:0] slot;
    foreach (filler_keys[k]) begin
      slot = filler_keys[k][8:0];
      if (model.flow_owns(filler_keys[k]) && model.flow_pending[slot] != 0)
        acknowledge(filler_keys[k], model.flow_highest[slot], stamp_time);
    end
  endtask

  // requests and an ACK of whole buckets until the flow's next bucket in `stage` is empty
  task automatic skip_busy_buckets(logic [31:0] key, inout logic [23:0] psn, input int stage);
    while (model.bucket_busy(stage, model.index_of(stage, psn[23:3], key[8:0]))) begin
      for (int m = 0; m < 8; m++) request(key, psn + 24'(m), now_ticks());
      acknowledge(key, psn + 24'd7, now_ticks());
      psn += 24'd8;
    end
  endtask

  // a fresh key whose bucket of `base` in `stage` is empty
  function automatic logic [31:0] key_with_free_bucket(int stage, logic [20:0] base);
    logic [31:0] key;
    for (int tries = 0; tries < 64; tries++) begin
      key = fresh_key();
      if (!model.bucket_busy(stage, model.index_of(stage, base, key[8:0]))) return key;
    end
    fail("bench: no flow with an empty bucket");
    return '0;
  endfunction

  // WORKLOAD
  logic [31:0] workload_keys [$];

  task automatic workload_event(logic [31:0] key);
    logic [8:0]  slot;
    logic [23:0] first;
    logic [23:0] highest;
    int          pending;
    int          span;
    int          pick;
    slot = key[8:0];
    if (!model.flow_owns(key)) begin
      request(key, 24'($urandom()), now_ticks() + 32'($urandom_range(3)));
      return;
    end
    first = model.flow_first(slot);
    highest = model.flow_highest[slot];
    pending = int'(model.flow_pending[slot]);
    span = 7 - int'(first[2:0]);
    if ($urandom_range(99) < reserved_percent) begin
      reserved(key, first + 24'($urandom_range(span)), now_ticks());
      return;
    end
    pick = $urandom_range(99);
    if (pending > 0 && pick < 42) acknowledge(key, first + 24'($urandom_range(span < pending - 1 ? span : pending - 1)), now_ticks());
    else if (pending > 0 && pick < 45) respond(key, first + 24'($urandom_range(span < pending - 1 ? span : pending - 1)), now_ticks());
    else if (pending > 0 && pick < 47) negative(key, first + 24'($urandom_range(span < pending ? span : pending)), now_ticks());
    else if (pick < 49) request(key, highest - 24'($urandom_range(pending < 3 ? pending : 3)), now_ticks());
    else if (pick < 50) no_operation();
    else if (pending < 24) request(key, highest + 24'd1, now_ticks());
    else acknowledge(key, first + 24'(span < pending - 1 ? span : pending - 1), now_ticks());
  endtask

  task automatic make_flows(int count, int shared);
    workload_keys.delete();
    for (int i = 0; i < count; i++) workload_keys.push_back(fresh_key());
    for (int i = 0; i < shared; i++)
      workload_keys.push_back(make_key(23'($urandom()), workload_keys[$urandom_range(count - 1)][8:0]));
  endtask

  // a fresh flow and start PSN whose next `buckets` buckets are free in stage 0
  function automatic void roomy_flow(int buckets, output logic [31:0] key, output logic [23:0] start);
    logic [8:0] slot;
    logic [6:0] index [4];
    bit         clear;
    for (int tries = 0; tries < 100000; tries++) begin
      slot = 9'($urandom());
      start = {21'($urandom()), 3'($urandom_range(7))};
      if (slot_used[slot]) continue;
      clear = 1'b1;
      for (int k = 0; k < buckets; k++) begin
        index[k] = model.index_of(0, start[23:3] + 21'(k), slot);
        if (model.bucket_busy(0, index[k]) && !model.over_age(0, index[k], now_ticks())) clear = 1'b0;
        for (int j = 0; j < k; j++) if (index[j] == index[k]) clear = 1'b0;
      end
      if (!clear) continue;
      slot_used[slot] = 1'b1;
      key = make_key(23'($urandom()), slot);
      return;
    end
    fail("bench: no flow with free buckets");
  endfunction

  // an ACK over `buckets` buckets on an idle monitor; returns its event-to-sample cycles
  task automatic idle_release(int buckets, output int latency);
    logic [31:0] key;
    logic [23:0] start;
    int          count;
    roomy_flow(buckets, key, start);
    count = 8 * (buckets - 1) + 1 + int'(7 - start[2:0]) - $urandom_range(int'(7 - start[2:0]));
    for (int i = 0; i < count; i++) request(key, start + 24'(i), now_ticks());
    drain();
    idle(16);
    acknowledge(key, start + 24'(count - 1), now_ticks());
    require(last_out.probes == buckets && last_out.released == count, $sformatf("release over %0d buckets", buckets));
    drain();
    latency = last_latency;
    if (latency != 11 + buckets) fail($sformatf("ACK over %0d buckets sampled after %0d cycles, expected %0d",
                                                buckets, latency, 11 + buckets));
  endtask

  task automatic run_workload();
    int full_rate_cycles;
    int latency;
    int worst;
    int reads;
    logic [7:0] counters [5] = '{REG_MATCHES, REG_INSERT_OVERFLOWS, REG_EVICTIONS, REG_DROPPED_EVENTS,
                                 REG_DROPPED_SAMPLES};
    make_flows(40, 8);
    ticks_per_cycle = 4;
    full_rate_cycles = 4000;
    reads = 0;
    for (int i = 0; i < full_rate_cycles; i++) begin
      if (i % 160 == 80 && !read_outstanding) post_read(counters[reads++ % 5]);
      else workload_event(workload_keys[$urandom_range(workload_keys.size() - 1)]);
    end
    idle(1);
    drain();
    config_read(REG_DROPPED_EVENTS);
    $display("FIGURE events_per_kcycle %0d", 1000 * (full_rate_cycles - int'(last_reply)) / full_rate_cycles);
    summary("full-rate single-bucket");

    // old buckets turn stale so that the idle flows find room
    write_age_limit(1);
    time_base += 4 * UNIT;
    worst = 0;
    for (int buckets = 1; buckets <= 4; buckets++) begin
      repeat (2) begin
        idle_release(buckets, latency);
        if (latency > worst) worst = latency;
      end
    end
    idle(16);
    config_read(REG_MATCHES);
    if (last_latency != 12) fail($sformatf("read reply after %0d cycles, expected 12", last_latency));
    if (last_latency > worst) worst = last_latency;
    $display("FIGURE event_to_sample_cycles %0d", worst);
    summary("idle event-to-sample");
  endtask

  // COLLIDING FLOWS AND STAGES
  task automatic run_collide();
    logic [31:0] key_c;
    logic [31:0] key_a;
    logic [31:0] key_f;
    logic [31:0] key_t;
    logic [20:0] base_c;
    logic [20:0] base_a;
    logic [20:0] base_t;
    logic [23:0] psn_c;
    logic [23:0] psn_a;
    logic [23:0] psn;
    logic [31:0] t0;
    logic [6:0]  index;
    int          gaps [5] = '{0, 1, 2, 3, 20};

    // an insert in a lower stage beside another flow's bucket, then that flow's ACK
    for (int stage_c = 1; stage_c < STAGES; stage_c++) begin
      foreach (gaps[g]) begin
        key_c = fresh_key();
        base_c = 21'($urandom());
        psn_c = {base_c, 3'($urandom())};
        fill_below(stage_c, key_c[8:0], base_c);
        t0 = now_ticks();
        request(key_c, psn_c, t0);
        require(last_out.stage == stage_c, "colliding flow placed");
        find_flow(stage_c, model.index_of(stage_c, base_c, key_c[8:0]), 4'b0001, key_a, base_a);
        psn_a = {base_a, psn_c[2:0]};
        idle(3);
        request(key_a, psn_a, t0 + 1000);
        require(last_out.stage == 0, "insert commits in stage 0");
        repeat (gaps[g]) no_operation();
        acknowledge(key_c, psn_c, t0 + 2000);
        expect_sample(1, 2000, 2000);
        idle(2);
        acknowledge(key_c, psn_c, t0 + 2500);
        expect_nothing();
        acknowledge(key_a, psn_a, t0 + 3000);
        expect_sample(1, 2000, 2000);
        drain();
      end
    end
    summary("insert beside another flow");

    // a request and its ACK back to back, in every stage
    for (int stage = 0; stage < STAGES; stage++) begin
      key_t = fresh_key();
      base_t = 21'($urandom());
      fill_below(stage, key_t[8:0], base_t);
      psn = {base_t, 3'd0};
      t0 = now_ticks();
      request(key_t, psn, t0);
      require(last_out.stage == stage, "request placed");
      acknowledge(key_t, psn, t0 + 10);
      expect_sample(1, 10, 10);
      request(key_t, psn + 1, t0 + 20);
      request(key_t, psn + 2, t0 + 30);
      acknowledge(key_t, psn + 2, t0 + 45);
      expect_sample(2, 15, 25);
      request(key_t, psn + 3, t0 + 50);
      no_operation();
      acknowledge(key_t, psn + 3, t0 + 57);
      expect_sample(1, 7, 7);
      request(key_t, psn + 4, t0 + 60);
      no_operation();
      no_operation();
      acknowledge(key_t, psn + 4, t0 + 69);
      expect_sample(1, 9, 9);
      request(key_t, psn + 5, t0 + 70);
      request(key_t, psn + 6, t0 + 71);
      require(last_out.stage == stage, "bucket joined");
      request(key_t, psn + 5, t0 + 80);
      require(last_out.stage == stage && last_out.evicted == 1, "go-back-N reclaims the bucket");
      acknowledge(key_t, psn + 5, t0 + 83);
      expect_sample(1, 3, 3);
      drain();
    end
    summary("request then ACK per stage");

    // all four stages full: the insert overflows until a stage frees
    key_t = fresh_key();
    base_t = 21'($urandom());
    fill_below(STAGES, key_t[8:0], base_t);
    psn = {base_t, 3'd2};
    t0 = now_ticks();
    request(key_t, psn, t0);
    require(last_out.overflow, "insert overflow with four stages full");
    request(key_t, psn + 1, t0 + 5);
    require(last_out.overflow, "second insert overflow");
    acknowledge(key_t, psn + 1, t0 + 9);
    expect_nothing();
    request(key_t, psn + 2, t0 + 20);
    require(last_out.overflow, "third insert overflow");
    drain();
    config_read(REG_INSERT_OVERFLOWS);
    summary("insert overflow");

    // a displaced flow's ACK changes nothing
    key_f = fresh_key();
    key_a = make_key(key_f[31:9] ^ 23'h5A5A5, key_f[8:0]);
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int i = 0; i < 4; i++) request(key_f, psn + 24'(i), t0 + 32'(i));
    request(key_a, psn + 2, t0 + 10);
    acknowledge(key_f, psn + 3, t0 + 20);
    expect_nothing();
    request(key_a, psn + 3, t0 + 21);
    require(last_out.evicted == 0, "displacing flow joins its own bucket");
    acknowledge(key_a, psn + 3, t0 + 30);
    expect_sample(2, 9, 20);
    respond(key_f, psn + 1, t0 + 40);
    expect_nothing();
    request(key_f, psn + 1, t0 + 50);
    acknowledge(key_f, psn + 1, t0 + 52);
    expect_sample(1, 2, 2);
    drain();
    read_counters();
    summary("displaced flow");

    // u_stage3 under every even rotation, the base's top bit set: a second flow on the same
    // bucket finds no room
    only_stage(3);
    for (int rotation = 2; rotation < 32; rotation += 2) begin
      config_write(REG_SEED3, {17'd0, 7'($urandom()), 3'd0, 5'(rotation)});
      key_t = fresh_key();
      do base_t = {1'b1, 20'($urandom())};
      while (model.bucket_busy(3, model.index_of(3, base_t, key_t[8:0])));
      psn = {base_t, 3'd1};
      t0 = now_ticks();
      request(key_t, psn, t0);
      require(last_out.stage == 3, "first flow in u_stage3");
      find_flow(3, model.index_of(3, base_t, key_t[8:0]), 4'b0000, key_a, base_a);
      request(key_a, {base_a, 3'd1}, t0 + 10);
      require(last_out.overflow, "second flow on the bucket finds no room");
      acknowledge(key_t, psn, t0 + 20);
      expect_sample(1, 20, 20);
      drain();
    end
    config_write(REG_CONTROL, 32'hF1);
    read_counters();
    summary("u_stage3 rotations");
  endtask

  // PIPELINE: BACK-TO-BACK EVENTS AND TIMING
  // A full bucket released by one ACK of slot 7, in which slots `low` and `high` hold the two newest
  // requests or the two oldest, a random distance apart. With `in_order` the lower slot's is the older.
  // A `high` of 8 stands for slot 7 released right behind its own insert.
  task automatic order_release(logic [31:0] key, logic [23:0] psn, int low, int high, bit newest_pair,
                               bit in_order, int wrap);
    logic [15:0] offset [8];
    bit          pair_unit [8];
    logic [31:0] base_time;
    logic [31:0] ack_time;
    logic [31:0] request_time;
    logic [23:0] latency;
    logic [23:0] newest;
    logic [23:0] largest;
    logic [15:0] start;
    int          distance;
    bit          behind;
    behind = high == 8;
    if (behind) high = 7;

    // times within one unit of 2^16 ticks: the pair above the others, or below them
    distance = 1 + $urandom_range((1 << $urandom_range(12)) - 1);
    start = newest_pair ? 16'h8000 + 16'($urandom_range(16'h6FFF)) : 16'($urandom_range(16'h6FFF));
    for (int m = 0; m < 8; m++) begin
      offset[m] = newest_pair ? 16'($urandom_range(16'h7FFF)) : 16'h8000 + 16'($urandom_range(16'h7FFF));
      pair_unit[m] = 1'b0;
    end
    offset[in_order ? low : high] = start;
    offset[in_order ? high : low] = start + 16'(distance);
    pair_unit[low] = 1'b1;
    pair_unit[high] = 1'b1;

    // None wrapped, the older group alone wrapped, or all wrapped across 2^24. The older group lies in the
    // unit before the newer, and slot 0 must be in it, else later inserts find the bucket's age stamp
    // ahead of their own and reclaim it.
    if (wrap == 1 && (newest_pair ? low == 0 : low != 0)) wrap = 2;
    base_time = {8'(now_ticks() >> 24), (wrap == 0) ? 8'($urandom_range(254)) : 8'hFF, 16'h0};
    ack_time = base_time + UNIT + ((wrap == 2) ? 32'($urandom_range(255)) : 32'hFFFF);
    for (int m = 0; m < 8; m++) begin
      request_time = base_time + 32'(offset[m]);
      if (wrap == 1 && pair_unit[m] == newest_pair) request_time += UNIT;
      request(key, psn + 24'(m), request_time);
      latency = 24'(ack_time - request_time);
      if (m == 0 || latency < newest) newest = latency;
      if (m == 0 || latency > largest) largest = latency;
    end
    if (!behind) repeat (1 + $urandom_range(3)) no_operation();
    acknowledge(key, psn + 24'd7, ack_time);
    expect_sample(8, newest, largest);
  endtask

  task automatic run_pipeline();
    logic [31:0] keys [3];
    logic [31:0] key;
    logic [23:0] psn;
    logic [23:0] next_psn [3];
    logic [31:0] t0;
    int          latency;
    int          variant;

    // event to sample on an idle monitor
    for (int buckets = 1; buckets <= 4; buckets++) idle_release(buckets, latency);
    idle(16);
    config_read(REG_CONTROL);
    if (last_latency != 12) fail($sformatf("read reply after %0d cycles, expected 12", last_latency));
    summary("idle event-to-sample");

    // alternating request and ACK at full rate
    key = fresh_key();
    psn = 24'($urandom());
    for (int i = 0; i < 150; i++) begin
      request(key, psn + 24'(i), now_ticks());
      acknowledge(key, psn + 24'(i), now_ticks() + 3);
      require(last_out.released == 1, "alternating ACK releases its request");
    end
    foreach (keys[k]) begin
      keys[k] = fresh_key();
      next_psn[k] = 24'($urandom());
    end
    for (int i = 0; i < 100; i++) begin
      foreach (keys[k]) request(keys[k], next_psn[k], now_ticks());
      foreach (keys[k]) acknowledge(keys[k], next_psn[k], now_ticks());
      foreach (keys[k]) next_psn[k]++;
    end
    drain();
    config_read(REG_DROPPED_EVENTS);
    summary("alternating at full rate");

    // coalesced ACK after a partial ACK
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int i = 0; i < 16; i++) request(key, psn + 24'(i), t0 + 32'(i));
    acknowledge(key, psn + 3, t0 + 100);
    expect_sample(4, 97, 100);
    acknowledge(key, psn + 11, t0 + 200);
    require(last_out.probes == 2, "coalesced ACK probes two buckets");
    expect_sample(8, 189, 196);
    acknowledge(key, psn + 12, t0 + 300);
    require(last_out.probes == 1, "ACK 12 after ACK 11 probes one bucket");
    expect_sample(1, 288, 288);
    acknowledge(key, psn + 15, t0 + 400);
    expect_sample(3, 385, 387);
    drain();
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    for (int i = 0; i < 16; i++) request(key, psn + 24'(i), t0 + 32'(i));
    acknowledge(key, psn + 7, t0 + 100);
    acknowledge(key, psn + 8, t0 + 110);
    require(last_out.probes == 1, "ACK 8 after ACK 7 probes one bucket");
    expect_sample(1, 102, 102);
    drain();
    summary("coalesced after partial");

    // the two newest or two oldest requests in every pair of slots, in each stage
    for (int stage = 0; stage < STAGES; stage++) begin
      only_stage(stage);
      key = fresh_key();
      psn = {21'($urandom()), 3'd0};
      variant = 0;
      for (int high = 1; high <= 8; high++)
        for (int low = 0; low < high && low < 7; low++)
          for (int arrangement = 0; arrangement < 4; arrangement++) begin
            skip_busy_buckets(key, psn, stage);
            order_release(key, psn, low, high, arrangement[0], arrangement[1], variant++ % 3);
            psn += 24'd8;
          end
      drain();
    end
    config_write(REG_CONTROL, 32'hF1);
    summary("latency order in a bucket");

    // request PSN 8 and its ACK one to three events later, in each stage by enables and by fillers
    new_fillers();
    for (int forced = 0; forced < 2; forced++)
      for (int stage = 0; stage < STAGES; stage++)
        for (int gap = 1; gap <= 3; gap++) begin
          key = key_with_free_bucket(stage, 21'd1);
          if (forced == 0) only_stage(stage);
          else fill_below(stage, key[8:0], 21'd1);
          t0 = now_ticks();
          request(key, 24'd8, t0);
          require(last_out.stage == stage, $sformatf("PSN 8 placed in stage %0d", stage));
          repeat (gap - 1) filler_event(stage, model.index_of(stage, 21'd1, key[8:0]), t0 + 1);
          acknowledge(key, 24'd8, t0 + 32'(11 * gap));
          expect_sample(1, 24'(11 * gap), 24'(11 * gap));
          release_fillers(t0 + 50);
        end
    config_write(REG_CONTROL, 32'hF1);
    drain();
    summary("release one to three behind");

    // a flow's request or ACK, other flow slots, then its next request
    for (int gap = 1; gap <= 3; gap++) begin
      key = fresh_key();
      psn = {21'($urandom()), 3'd0};
      t0 = now_ticks();
      request(key, psn, t0);
      repeat (gap - 1) filler_event(0, model.index_of(0, psn[23:3], key[8:0]), t0);
      request(key, psn + 1, t0 + 10);
      require(model.flow_pending[key[8:0]] == 2, "second request updates the entry");
      acknowledge(key, psn + 1, t0 + 30);
      expect_sample(2, 20, 30);
      for (int i = 2; i < 24; i++) request(key, psn + 24'(i), t0 + 40 + 32'(i));
      acknowledge(key, psn + 23, t0 + 100);
      expect_sample(22, 37, 58);
      repeat (gap - 1) filler_event(0, model.index_of(0, psn[23:3] + 21'd3, key[8:0]), t0);
      request(key, psn + 24, t0 + 110);
      require(model.flow_pending[key[8:0]] == 1, "request after the ACK starts from one");
      acknowledge(key, psn + 24, t0 + 117);
      require(last_out.probes == 1, "ACK of the next request probes one bucket");
      expect_sample(1, 7, 7);
      release_fillers(t0 + 120);
    end
    drain();
    summary("flow entry one to three behind");

    // same-flow events one, two and three cycles apart
    for (int gap = 1; gap <= 3; gap++) begin
      key = fresh_key();
      psn = {21'($urandom()), 3'd0};
      t0 = now_ticks();
      for (int i = 0; i < 24; i++) request(key, psn + 24'(i), t0 + 32'(i));
      acknowledge(key, psn + 23, t0 + 100);
      repeat (gap - 1) request(fresh_key(), 24'($urandom()), t0);
      request(key, psn + 24, t0 + 110);
      repeat (gap - 1) no_operation();
      acknowledge(key, psn + 24, t0 + 120);
      expect_sample(1, 10, 10);
      repeat (gap - 1) no_operation();
      request(key, psn + 25, t0 + 130);
      repeat (gap - 1) no_operation();
      request(key, psn + 26, t0 + 131);
      repeat (gap - 1) no_operation();
      negative(key, psn + 26, t0 + 140);
      expect_sample(1, 10, 10);
      repeat (gap - 1) no_operation();
      request(key, psn + 26, t0 + 150);
      repeat (gap - 1) no_operation();
      acknowledge(key, psn + 26, t0 + 155);
      expect_sample(1, 5, 5);
      drain();
    end
    random_mix(600, 3, 1'b0);
    drain();
    read_counters();
    summary("same flow 1 to 3 apart");
  endtask

  // RANDOM MIX
  // one flow takes most events, so consecutive events on a slot are frequent
  task automatic random_mix(int events, int flows, bit with_config);
    logic [31:0] keys [$];
    logic [31:0] key;
    logic [8:0]  slot;
    logic [23:0] first;
    logic [23:0] highest;
    int          pending;
    int          pick;
    int          reach;
    for (int i = 0; i < flows; i++) keys.push_back(fresh_key());
    keys.push_back(make_key(23'($urandom()), keys[0][8:0]));
    for (int i = 0; i < events; i++) begin
      while (issue_free - (cycle + 6) > 4) idle(1);
      key = ($urandom_range(99) < 55) ? keys[0] : keys[$urandom_range(keys.size() - 1)];
      slot = key[8:0];
      if (with_config && $urandom_range(99) < 3 && cycle + 1 - last_config_edge >= 4) begin
        random_config();
        continue;
      end
      if ($urandom_range(99) < 4) begin
        idle($urandom_range(3));
        continue;
      end
      if ($urandom_range(99) < reserved_percent) begin
        reserved(key, model.flow_first(slot) + 24'($urandom_range(40)), now_ticks());
        continue;
      end
      if (!model.flow_owns(key)) begin
        request(key, 24'($urandom()), now_ticks());
        continue;
      end
      first = model.flow_first(slot);
      highest = model.flow_highest[slot];
      pending = int'(model.flow_pending[slot]);
      reach = pending < 40 ? pending : 40;
      pick = $urandom_range(99);
      if (pending > 0 && pick < 30) acknowledge(key, first + 24'($urandom_range(reach - 1)), now_ticks());
      else if (pending > 0 && pick < 36) respond(key, first + 24'($urandom_range(reach - 1)), now_ticks());
      else if (pick < 40) negative(key, first + 24'($urandom_range(reach)), now_ticks());
      else if (pick < 44) request(key, highest - 24'($urandom_range(pending < 6 ? pending : 6)), now_ticks());
      else if (pick < 46) acknowledge(key, 24'($urandom()), now_ticks());
      else if (pick < 48) no_operation();
      else if (pending < 44) request(key, highest + 24'd1, now_ticks());
      else acknowledge(key, highest, now_ticks());
    end
    idle(1);
  endtask

  task automatic random_config();
    int pick;
    pick = $urandom_range(99);
    if (pick < 30 && !read_outstanding) post_read(register_list[$urandom_range($size(register_list) - 1)]);
    else if (pick < 45) config_write(8'(REG_SEED0 + $urandom_range(3)), $urandom());
    else if (pick < 60) write_age_limit($urandom_range(3) == 0 ? $urandom() : 32'($urandom_range(40)));
    else if (pick < 80) config_write(REG_CONTROL, $urandom() | 32'h1);
    else if (pick < 88) config_write(REG_CONTROL, 32'hF1);
    else if (pick < 94) config_write(REG_SAMPLE, {7'd0, 9'($urandom()), 7'd0, 9'($urandom_range(3))});
    else config_write(REG_SAMPLE, 32'h0);
  endtask

  task automatic run_random(bit ageing);
    int rounds;
    ticks_per_cycle = ageing ? 16384 : 8;
    time_base = $urandom();
    if (ageing) write_age_limit(32'($urandom_range(6, 30)));
    rounds = 6;
    for (int r = 0; r < rounds; r++) begin
      random_mix(700, 4 + $urandom_range(12), 1'b1);
      drain();
      config_write(REG_CONTROL, 32'hF1);
      config_write(REG_SAMPLE, 32'h0);
      read_counters();
      foreach (slot_used[i]) slot_used[i] = 1'b0;
    end
    read_registers();
    summary(ageing ? "random mix with ageing" : "random mix");
  endtask

  // WINDOW, GO-BACK-N, NAK AND EPOCH WRAP
  task automatic run_window();
    logic [31:0] key;
    logic [23:0] psn;
    logic [31:0] t0;

    // requests 0 to 39 outstanding: 32 to 39 are not tracked, ACK 39 releases 32
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int i = 0; i < 40; i++) begin
      request(key, psn + 24'(i), t0 + 32'(10 * i));
      require(last_out.overflow == (i >= 32), $sformatf("request %0d window", i));
    end
    acknowledge(key, psn + 39, t0 + 1000);
    require(last_out.probes == 4, "coalesced ACK 39 probes four buckets");
    expect_sample(32, 1000 - 310, 1000);
    drain();
    config_read(REG_INSERT_OVERFLOWS);
    config_read(REG_MATCHES);

    // the window starts at the first unacknowledged PSN
    key = fresh_key();
    psn = {21'($urandom()), 3'd5};
    t0 = now_ticks();
    for (int i = 0; i < 30; i++) request(key, psn + 24'(i), t0 + 32'(i));
    require(last_out.overflow, "PSN 34 lies beyond the window of PSN 5");
    acknowledge(key, psn + 2, t0 + 100);
    expect_sample(3, 98, 100);
    request(key, psn + 30, t0 + 130);
    require(!last_out.overflow, "window moved with the ACK");
    acknowledge(key, psn + 30, t0 + 200);
    expect_sample(25, 70, 197);
    drain();
    summary("window rule");

    // go-back-N retransmission
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int i = 0; i < 10; i++) request(key, psn + 24'(i), t0 + 32'(i));
    request(key, psn + 5, t0 + 50);
    require(last_out.evicted == 1, "retransmission reclaims the old epoch's bucket");
    for (int i = 6; i < 10; i++) request(key, psn + 24'(i), t0 + 50 + 32'(i));
    acknowledge(key, psn + 9, t0 + 100);
    expect_sample(5, 41, 50);
    acknowledge(key, psn + 4, t0 + 110);
    expect_nothing();
    drain();

    // NAK: releases up to n - 1 and starts a new epoch
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int i = 0; i < 10; i++) request(key, psn + 24'(i), t0 + 32'(i));
    negative(key, psn + 4, t0 + 100);
    expect_sample(4, 97, 100);
    for (int i = 4; i < 10; i++) request(key, psn + 24'(i), t0 + 200 + 32'(i));
    acknowledge(key, psn + 9, t0 + 300);
    expect_sample(6, 91, 96);
    request(key, psn + 10, t0 + 310);
    negative(key, psn + 10, t0 + 320);
    expect_nothing();
    request(key, psn + 10, t0 + 330);
    require(last_out.evicted == 1, "NAK of the first PSN starts a new epoch");
    acknowledge(key, psn + 10, t0 + 334);
    expect_sample(1, 4, 4);
    negative(key, psn + 11, t0 + 340);
    expect_nothing();
    drain();
    summary("go-back-N and NAK");

    // 20 retransmissions of one PSN, each reclaiming the bucket of the epoch before
    key = fresh_key();
    psn = {21'($urandom()), 3'd3};
    t0 = now_ticks();
    request(key, psn, t0);
    request(key, psn + 1, t0 + 1);
    for (int i = 1; i <= 20; i++) begin
      request(key, psn, t0 + 32'(10 * i));
      require(last_out.stage == 0 && last_out.evicted == 1, $sformatf("retransmission %0d reclaims in stage 0", i));
      if (i % 7 == 3) begin
        acknowledge(key, psn, t0 + 32'(10 * i + 5));
        expect_sample(1, 5, 5);
        request(key, psn + 1, t0 + 32'(10 * i + 6));
      end
    end
    acknowledge(key, psn, t0 + 500);
    expect_sample(1, 300, 300);
    for (int i = 0; i < 18; i++) begin
      request(key, psn + 1, t0 + 600 + 32'(i));
      request(key, psn + 2, t0 + 600 + 32'(i));
      request(key, psn + 1, t0 + 600 + 32'(i));
    end
    // the 32nd advance retired the slot, so the ACK releases nothing
    require(model.slot_retired(key[8:0]), "the epoch's wrap retires the slot");
    acknowledge(key, psn + 1, t0 + 700);
    expect_nothing();
    drain();
    read_counters();
    summary("epoch wrap");
  endtask

  // AGEING
  // Ages at the limit and one over it, with the insert that started the bucket one to four events ahead
  // and the stamp wrapping or not, in each stage
  task automatic age_edges(int limit);
    logic [31:0] key;
    logic [23:0] psn;
    logic [15:0] stamp;
    logic [31:0] t_start;
    logic [31:0] t_probe;
    logic [6:0]  index;
    int          age;
    bit          over;
    bit          wrap;
    bit          insert;
    write_age_limit(limit);
    new_fillers();
    for (int stage = 0; stage < STAGES; stage++) begin
      only_stage(stage);
      key = fresh_key();
      psn = {21'($urandom()), 3'd0};
      for (int gap = 1; gap <= 4; gap++)
        for (int variant = 0; variant < 8; variant++) begin
          {insert, wrap, over} = 3'(variant);
          age = limit + int'(over);
          stamp = wrap ? 16'(17'h1_0000 - 17'($urandom_range(1, age)))
                       : 16'($urandom_range(16'hFFFF - age));
          t_start = {stamp, 16'($urandom_range(16'hEFFF))};
          t_probe = {16'(stamp + 16'(age)), 16'($urandom_range(16'hEFFF))};
          if (insert && psn[2:0] == 3'd7) begin
            request(key, psn, t_start);
            acknowledge(key, psn, t_start + 1);
            psn++;
          end
          index = model.index_of(stage, psn[23:3], key[8:0]);
          request(key, psn, t_start);
          require(last_out.stage == stage, "bucket started in the enabled stage");
          repeat (gap - 1) filler_event(stage, index, t_start);
          if (insert) begin
            request(key, psn + 1, t_probe);
            require(last_out.stage == stage && last_out.evicted == int'(over),
                    over ? "insert one over the limit reclaims" : "insert at the limit joins");
            acknowledge(key, psn + 1, t_probe + 5);
            if (over) expect_sample(1, 5, 5);
            else expect_sample(2, 5, 24'(t_probe + 5 - t_start));
            psn += 2;
          end else begin
            acknowledge(key, psn, t_probe);
            if (over) require(!last_out.has_sample && last_out.evicted == 1, "ACK one over the limit releases nothing");
            else expect_sample(1, 24'(t_probe - t_start), 24'(t_probe - t_start));
            psn++;
          end
          release_fillers(t_probe);
        end
      drain();
    end
    config_write(REG_CONTROL, 32'hF1);
    config_read(REG_EVICTIONS);
  endtask

  // An over-age ACK clears the bucket, so the next request starts it afresh with no second eviction
  task automatic over_age_clear();
    logic [31:0] key;
    logic [31:0] evictions;
    write_age_limit(1);
    new_fillers();
    for (int stage = 0; stage < STAGES; stage++) begin
      only_stage(stage);
      for (int gap = 1; gap <= 3; gap++) begin
        key = key_with_free_bucket(stage, 21'd2);
        evictions = model.evictions;
        request(key, 24'd16, 32'h0);
        require(last_out.stage == stage && last_out.evicted == 0, "PSN 16 starts its bucket");
        acknowledge(key, 24'd16, 32'h3_0000);
        require(!last_out.has_sample && last_out.evicted == 1, "over-age ACK releases nothing");
        repeat (gap - 1) filler_event(stage, model.index_of(stage, 21'd2, key[8:0]), 32'h3_0000);
        request(key, 24'd17, 32'h3_0001);
        require(last_out.stage == stage && last_out.evicted == 0, "cleared bucket restarts without an eviction");
        acknowledge(key, 24'd17, 32'h3_000A);
        expect_sample(1, 9, 9);
        require(model.evictions == evictions + 1, "one eviction in all");
        release_fillers(32'h3_0010);
        drain();
        config_read(REG_EVICTIONS);
      end
    end
    config_write(REG_CONTROL, 32'hF1);
  endtask

  task automatic run_ageing();
    logic [31:0] key;
    logic [31:0] other;
    logic [20:0] base;
    logic [23:0] psn;
    logic [31:0] t0;

    write_age_limit(3);
    config_read(REG_AGE_LIMIT);

    // a bucket aged across the limit, then ACKs after it
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = {16'($urandom()), 16'd100};
    request(key, psn, t0);
    acknowledge(key, psn, t0 + 3 * UNIT);
    expect_sample(1, 24'(3 * UNIT), 24'(3 * UNIT));
    request(key, psn + 1, t0 + 3 * UNIT);
    request(key, psn + 2, t0 + 5 * UNIT);
    require(last_out.evicted == 0, "bucket started at age 3 joined");
    acknowledge(key, psn + 2, t0 + 7 * UNIT);
    require(!last_out.has_sample && last_out.evicted == 1, "over-age bucket releases nothing and is evicted");
    request(key, psn + 3, t0 + 7 * UNIT + 5);
    acknowledge(key, psn + 3, t0 + 7 * UNIT + 20);
    expect_sample(1, 15, 15);
    request(key, psn + 4, t0 + 8 * UNIT);
    request(key, psn + 5, t0 + 12 * UNIT);
    require(last_out.evicted == 1, "insert into its own over-age bucket reclaims it");
    acknowledge(key, psn + 5, t0 + 12 * UNIT + 9);
    expect_sample(1, 9, 9);
    drain();

    // a bucket emptied by a release starts again with the next insert, and takes a new age stamp
    write_age_limit(2);
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = {16'($urandom()), 16'd0};
    request(key, psn, t0);
    acknowledge(key, psn, t0 + 5);
    expect_sample(1, 5, 5);
    request(key, psn + 1, t0 + 2 * UNIT);
    require(last_out.evicted == 0, "emptied bucket restarts without an eviction");
    request(key, psn + 2, t0 + 3 * UNIT);
    require(last_out.evicted == 0, "restarted bucket is one unit old");
    acknowledge(key, psn + 2, t0 + 3 * UNIT + 6);
    expect_sample(2, 6, 24'(UNIT + 6));
    request(key, psn + 3, t0 + 3 * UNIT + 7);
    request(key, psn + 3, t0 + 3 * UNIT + 8);
    require(last_out.evicted == 1, "go-back-N reclaims");
    acknowledge(key, psn + 3, t0 + 3 * UNIT + 9);
    expect_sample(1, 1, 1);
    request(key, psn + 4, t0 + 5 * UNIT);
    request(key, psn + 5, t0 + 6 * UNIT);
    acknowledge(key, psn + 5, t0 + 6 * UNIT + 3);
    expect_sample(2, 3, 24'(UNIT + 3));
    drain();
    write_age_limit(3);

    // an over-age bucket in each of two buckets of one ACK counts two evictions
    key = fresh_key();
    psn = {21'($urandom()), 3'd6};
    t0 = now_ticks();
    for (int i = 0; i < 12; i++) request(key, psn + 24'(i), t0 + 32'(i));
    acknowledge(key, psn + 11, t0 + 9 * UNIT);
    require(last_out.evicted == 3 && !last_out.has_sample, "three over-age buckets evicted by one ACK");
    drain();
    config_read(REG_EVICTIONS);

    // a reclaimed stale bucket restarts its age stamp
    key = fresh_key();
    base = 21'($urandom());
    t0 = now_ticks();
    request(key, {base, 3'd1}, t0);
    require(last_out.stage == 0, "old bucket in stage 0");
    find_flow(0, model.index_of(0, base, key[8:0]), 4'b0000, other, base);
    request(other, {base, 3'd4}, t0 + 10 * UNIT);
    require(last_out.stage == 0 && last_out.evicted == 1, "stale bucket reclaimed by another flow");
    acknowledge(other, {base, 3'd4}, t0 + 10 * UNIT + 7);
    expect_sample(1, 7, 7);
    request(other, {base, 3'd5}, t0 + 11 * UNIT);
    request(other, {base, 3'd6}, t0 + 12 * UNIT);
    acknowledge(other, {base, 3'd6}, t0 + 13 * UNIT);
    expect_sample(2, 24'(UNIT), 24'(2 * UNIT));
    acknowledge(key, {base, 3'd1}, t0 + 13 * UNIT);
    expect_nothing();
    drain();

    // age stamp and latency wrap
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    request(key, psn, 32'hFFFF_FFF0);
    acknowledge(key, psn, 32'h0002_0010);
    expect_sample(1, 24'h02_0020, 24'h02_0020);
    request(key, psn + 1, 32'h00FF_FFF8);
    acknowledge(key, psn + 1, 32'h0100_0008);
    expect_sample(1, 24'h10, 24'h10);
    drain();

    // age limit 0, and a new limit applies to the ACK right after the write
    write_age_limit(0);
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = {16'($urandom()), 16'h0};
    request(key, psn, t0 + 5);
    acknowledge(key, psn, t0 + 32'hFFFF);
    expect_sample(1, 24'hFFFA, 24'hFFFA);
    request(key, psn + 1, t0 + 32'hFFFF);
    acknowledge(key, psn + 1, t0 + UNIT);
    require(last_out.evicted == 1, "age 1 is over limit 0");
    request(key, psn + 2, t0 + UNIT);
    idle(4);
    write_age_limit(5);
    acknowledge(key, psn + 2, t0 + 4 * UNIT);
    expect_sample(1, 24'(3 * UNIT), 24'(3 * UNIT));
    drain();

    // clamp of AGE_LIMIT
    write_age_limit(32'h0000_FFFF);
    config_read(REG_AGE_LIMIT);
    write_age_limit(32'h0001_0010);
    config_read(REG_AGE_LIMIT);
    write_age_limit(255);
    config_read(REG_AGE_LIMIT);
    write_age_limit(253);
    config_read(REG_AGE_LIMIT);

    // a disabled stage keeps its bucket, and the age rule reclaims it once enabled
    write_age_limit(2);
    key = fresh_key();
    base = 21'($urandom());
    t0 = now_ticks() + UNIT;
    config_write(REG_CONTROL, 32'hE1);
    request(key, {base, 3'd0}, t0 - 2 * UNIT);
    require(last_out.stage == 1, "stage 0 disabled: insert in stage 1");
    request(key, {base, 3'd1}, t0 - 2 * UNIT + 1);
    config_write(REG_CONTROL, 32'hD1);
    acknowledge(key, {base, 3'd0}, t0 - 2 * UNIT + 10);
    expect_nothing();
    config_write(REG_CONTROL, 32'hF1);
    fill_below(1, key[8:0], base);
    find_flow(1, model.index_of(1, base, key[8:0]), 4'b0000, other, base);
    fill_below(1, other[8:0], base);
    request(other, {base, 3'd2}, t0);
    require(last_out.stage == 2, "young bucket in disabled-then-enabled stage 1 blocks the insert");
    request(other, {base, 3'd3}, t0 + UNIT);
    require(last_out.stage == 1 && last_out.evicted == 1, "age rule reclaims the bucket in stage 1");
    acknowledge(other, {base, 3'd3}, t0 + UNIT + 4);
    expect_sample(2, 4, 24'(UNIT + 4));
    drain();
    over_age_clear();
    summary("over-age clear");
    age_edges(1);
    age_edges(3);
    age_edges(254);
    summary("age at the limit");
    write_age_limit(254);
    read_counters();
    summary("ageing");
  endtask

  // CONFIGURATION REGISTERS
  task automatic run_config();
    logic [31:0] key;
    logic [31:0] key_b;
    logic [23:0] psn;
    logic [31:0] t0;
    logic [7:0]  undefined [8] = '{8'h03, 8'h08, 8'h0F, 8'h16, 8'h1F, 8'h20, 8'h80, 8'hFF};

    // reset values and undefined addresses
    read_registers();
    foreach (undefined[i]) config_read(undefined[i]);
    summary("reset values");

    // every register written with all ones, then random values
    foreach (register_list[i]) begin
      config_write(register_list[i], 32'hFFFF_FFFF);
      config_read(register_list[i]);
    end
    foreach (undefined[i]) begin
      config_write(undefined[i], 32'hFFFF_FFFF);
      config_read(undefined[i]);
    end
    config_write(REG_SAMPLE, 32'h0);
    repeat (3) begin
      foreach (register_list[i]) begin
        config_write(register_list[i], $urandom());
        config_read(register_list[i]);
      end
    end
    config_write(REG_CONTROL, 32'hF1);
    config_write(REG_SAMPLE, 32'h0);
    for (int i = 0; i < 4; i++) config_write(8'(REG_SEED0 + i), 32'($urandom()));
    read_registers();
    summary("register writes");

    // monitor enable: discarded events change nothing and are not counted
    key = fresh_key();
    key_b = fresh_key();
    psn = 24'($urandom());
    t0 = now_ticks();
    request(key_b, psn, t0);
    config_write(REG_CONTROL, 32'hF0);
    request(key, psn, t0);
    require(!last_out.admitted, "request discarded right after the disable");
    acknowledge(key_b, psn, t0 + 5);
    require(!last_out.admitted, "ACK discarded");
    config_write(REG_CONTROL, 32'hF1);
    acknowledge(key, psn, t0 + 9);
    expect_nothing();
    acknowledge(key_b, psn, t0 + 11);
    expect_sample(1, 11, 11);
    drain();
    config_read(REG_DROPPED_EVENTS);

    // SAMPLE filter
    config_write(REG_SAMPLE, 32'h0005_000F);
    for (int i = 0; i < 24; i++) begin
      key = make_key(23'($urandom()), {5'($urandom()), 4'(($urandom_range(3) == 0) ? 4'h5 : 4'($urandom()))});
      psn = 24'($urandom());
      t0 = now_ticks();
      request(key, psn, t0);
      acknowledge(key, psn, t0 + 32'(i));
      require(last_out.has_sample == (key[3:0] == 4'h5), "filter on the flow slot");
    end
    key = make_key(23'($urandom()), {5'($urandom()), 4'h5});
    psn = 24'($urandom());
    request(key, psn, t0);
    config_write(REG_SAMPLE, 32'h0004_000F);
    acknowledge(key, psn, t0 + 3);
    require(!last_out.admitted, "ACK filtered right after the write");
    config_write(REG_SAMPLE, 32'h0);
    acknowledge(key, psn, t0 + 4);
    expect_sample(1, 4, 4);
    drain();
    summary("enable and filter");

    // stage enables
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int stage = 0; stage < STAGES; stage++) begin
      config_write(REG_CONTROL, 32'h01 | (32'h10 << stage));
      request(key, psn + 24'(stage), t0 + 32'(stage));
      require(last_out.stage == stage, "only enabled stage takes the insert");
    end
    config_write(REG_CONTROL, 32'h01);
    request(key, psn + 4, t0 + 4);
    require(last_out.overflow, "no stage enabled");
    config_write(REG_CONTROL, 32'h51);
    acknowledge(key, psn + 4, t0 + 20);
    expect_sample(2, 18, 20);
    config_write(REG_CONTROL, 32'hF1);
    for (int i = 5; i < 8; i++) request(key, psn + 24'(i), t0 + 32'(i));
    acknowledge(key, psn + 7, t0 + 30);
    expect_sample(5, 23, 29);
    drain();
    summary("stage enables");

    // a seed write applies to the event right after it
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    request(key, psn, t0);
    config_write(REG_SEED0, 32'h1F | 32'($urandom()));
    for (int i = 0; i < 4; i++) config_write(8'(REG_SEED0 + i), $urandom());
    acknowledge(key, psn, t0 + 50);
    request(key, psn + 1, t0 + 60);
    acknowledge(key, psn + 1, t0 + 65);
    expect_sample(1, 5, 5);
    drain();
    read_registers();
    summary("seeds");
  endtask

  // FULL QUEUE AND FULL SAMPLE FIFO
  task automatic run_overflow();
    logic [31:0] key;
    logic [31:0] keys [$];
    logic [23:0] psn;
    logic [23:0] ack_psn;
    logic [31:0] t0;
    int          burst;
    int          acks;
    int          configs;
    int          admitted;
    int          low;
    int          high;
    int          dropped;
    int          kept;
    int          taken_before;
    int          flood_drops [2];

    // one flow far ahead, then four-bucket ACKs at full rate with configuration packets into the full queue
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    for (int i = 0; i < 1000; i++) request(key, psn + 24'(i), now_ticks());
    idle(20);
    acknowledge(key, psn + 31, now_ticks());
    require(last_out.released == 32, "first ACK releases the window");
    drain();
    events_range = 1'b1;
    events_low = 1;
    events_high = 1000;
    burst = 40;
    acks = 0;
    configs = 0;
    ack_psn = psn + 31;
    for (int i = 0; i < burst; i++) begin
      if (i >= 20 && i % 4 == 0) begin
        case (i)
          20: config_write(REG_SEED3, 32'h0000_3C05);
          24: config_write(REG_SAMPLE, {7'd0, key[8:0], 7'd0, 9'h1FF});
          28: config_write(REG_AGE_LIMIT, 32'd77);
          32: post_read(REG_DROPPED_EVENTS);
          default: config_write(REG_SEED2, 32'($urandom()));
        endcase
        configs++;
      end else begin
        ack_psn = model.flow_first(key[8:0]) + 24'd24;
        acknowledge(key, ack_psn, now_ticks());
        require(last_out.probes == 4 && !last_out.has_sample, "four-bucket ACK over empty buckets");
        acks++;
      end
    end
    idle(80);
    acknowledge(key, psn + 999, now_ticks());
    expect_nothing();
    drain();
    // the probe stage takes one ACK every four cycles, and the queue and flow-state stages hold the rest
    low = (burst - 12) / 4 + 11 - configs;
    high = burst / 4 + 1 + 11;
    events_low = acks - high;
    events_high = acks - low;
    config_read(REG_DROPPED_EVENTS);
    dropped = int'(last_reply);
    admitted = acks - dropped;
    $display("CHECK full queue: %0d of %0d four-bucket ACKs admitted (bounds %0d to %0d), %0d configuration packets kept",
             admitted, acks, low, high, configs);
    model.dropped_events = 32'(dropped);
    events_range = 1'b0;
    read_registers();
    key = make_key(23'($urandom()), key[8:0] ^ 9'(1 + $urandom_range(510)));
    request(key, 24'd5, now_ticks());
    require(!last_out.admitted, "SAMPLE filter written into the full queue applies");
    config_write(REG_SAMPLE, 32'h0);
    summary("configuration into a full queue");

    // Configuration packets in consecutive cycles, against the sender rule, behind a flood that fills the
    // queue. The kept entry takes the first, and later ones find room only as four-bucket ACKs leave the
    // head, so at least four of eight are dropped. The flood is run alone first to learn its own drops.
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    for (int i = 0; i < 1100; i++) request(key, psn + 24'(i), now_ticks());
    acknowledge(key, psn + 31, now_ticks());
    drain();
    config_read(REG_DROPPED_EVENTS);
    dropped = int'(last_reply);
    events_range = 1'b1;
    events_low = 0;
    events_high = 1 << 20;
    for (int round = 0; round < 2; round++) begin
      idle(20);
      for (int i = 0; i < 20; i++) begin
        acknowledge(key, model.flow_first(key[8:0]) + 24'd24, now_ticks());
        require(last_out.probes == 4 && !last_out.has_sample, "four-bucket ACK over empty buckets");
      end
      if (round == 1) begin
        config_spacing_free = 1'b1;
        repeat (8) send(make_event(OP_CONFIG_WRITE, $urandom(), {16'($urandom()), 8'h03}, 8'($urandom()), $urandom()));
        config_spacing_free = 1'b0;
      end
      idle(100);
      drain();
      config_read(REG_DROPPED_EVENTS);
      flood_drops[round] = int'(last_reply) - dropped;
      dropped = int'(last_reply);
    end
    $display("CHECK eight configuration packets into a full queue: flood alone dropped %0d, with the packets %0d",
             flood_drops[0], flood_drops[1]);
    if (flood_drops[0] == 0) fail("the flood never filled the queue");
    if (flood_drops[1] - flood_drops[0] < 4 || flood_drops[1] - flood_drops[0] > 7)
      fail($sformatf("%0d of eight configuration packets dropped into a full queue, expected 4 to 7",
                     flood_drops[1] - flood_drops[0]));
    model.dropped_events = 32'(dropped);
    events_range = 1'b0;
    config_read(REG_DROPPED_EVENTS);
    summary("configuration packets into a full queue");

    // sample_ready held low: samples beyond the FIFO are lost, a counter read still gets its reply
    ready_mode = READY_LOW;
    drops_allowed = 1'b1;
    taken_before = samples_taken;
    idle(2);
    for (int i = 0; i < 12; i++) begin
      keys.push_back(fresh_key());
      request(keys[i], 24'(i), now_ticks());
      acknowledge(keys[i], 24'(i), now_ticks() + 32'(i));
    end
    no_operation();
    idle(20);
    post_read(REG_DROPPED_SAMPLES);
    for (int i = 0; i < 4; i++) begin
      key = fresh_key();
      request(key, 24'(i), now_ticks());
      acknowledge(key, 24'(i), now_ticks() + 32'(i));
    end
    idle(40);
    require(sample_valid === 1'b1, "a sample waits on the port");
    ready_mode = READY_HIGH;
    wait_reply();
    // eight FIFO entries, the last kept for replies, and possibly the output flops: 7 or 8 of the 12 samples stay
    if (last_reply != 4 && last_reply != 5)
      fail($sformatf("DROPPED_SAMPLES read under backpressure returned %0d, expected 4 or 5", last_reply));
    kept = 12 - int'(last_reply);
    drain();
    config_read(REG_DROPPED_SAMPLES);
    if (last_reply != 16 - kept || samples_skipped != 16 - kept || samples_taken != taken_before + kept)
      fail($sformatf("after the held sample_ready: %0d dropped, %0d lost at the port, %0d taken", last_reply,
                     samples_skipped, samples_taken - taken_before));
    model.dropped_samples = 32'(samples_skipped);
    read_counters();
    summary("counter read under backpressure");
  endtask

  // RANDOM SAMPLE_READY
  task automatic run_backpressure();
    int produced;
    drops_allowed = 1'b1;
    make_flows(24, 4);
    for (int phase = 0; phase < 6; phase++) begin
      ready_mode = READY_RANDOM;
      ready_percent = (phase % 3 == 0) ? 70 : (phase % 3 == 1) ? 35 : 10;
      for (int i = 0; i < 500; i++) begin
        if (i % 97 == 50 && !read_outstanding)
          post_read((i % 2) ? REG_DROPPED_SAMPLES : REG_MATCHES);
        else workload_event(workload_keys[$urandom_range(workload_keys.size() - 1)]);
      end
      ready_mode = READY_HIGH;
      idle(30);
      wait_reply();
      config_read(REG_DROPPED_SAMPLES);
      $display("CHECK sample_ready at %0d%%: %0d samples taken, %0d lost, DROPPED_SAMPLES %0d", ready_percent,
               samples_taken, samples_skipped, last_reply);
    end
    produced = samples_taken + samples_skipped;
    if (samples_skipped == 0) fail("random sample_ready never filled the sample FIFO");
    model.dropped_samples = 32'(samples_skipped);
    drain();
    read_counters();
    if (samples_taken + samples_skipped != produced) fail("samples and dropped samples do not add up");
    summary("random sample_ready");
  endtask

  // RESET
  task automatic run_reset();
    logic [31:0] key_a;
    logic [31:0] key_b;
    logic [31:0] early_keys [2];
    logic [23:0] psn;
    logic [31:0] t0;

    // reset alone in mid-traffic, after the registers were changed
    config_write(REG_AGE_LIMIT, 32'd40);
    config_write(REG_SEED1, $urandom());
    config_write(REG_CONTROL, 32'hB1);
    config_write(REG_SAMPLE, 32'h0000_0000);
    make_flows(16, 2);
    repeat (300) workload_event(workload_keys[$urandom_range(workload_keys.size() - 1)]);
    tick();
    apply_reset(3 + $urandom_range(3), 1'b1, 1'b1);
    idle(4);
    read_registers();
    summary("reset in mid-traffic");
    foreach (workload_keys[i]) begin
      acknowledge(workload_keys[i], 24'($urandom()), now_ticks());
      expect_nothing();
    end
    repeat (300) workload_event(workload_keys[$urandom_range(workload_keys.size() - 1)]);
    drain();
    read_counters();

    // minimum length from a random state, with an event at the first edge the monitor accepts
    for (int round = 0; round < 6; round++) begin
      foreach (slot_used[i]) slot_used[i] = 1'b0;
      make_flows(12, 2);
      random_mix(40 + $urandom_range(200), 4, 1'b1);
      if (round % 2) begin
        ready_mode = READY_RANDOM;
        ready_percent = 40;
        repeat (20) workload_event(workload_keys[$urandom_range(workload_keys.size() - 1)]);
      end
      apply_reset(3, round != 0, 1'b1);
      ready_mode = READY_HIGH;
      foreach (early_keys[i]) early_keys[i] = fresh_key();
      key_b = fresh_key();
      psn = 24'($urandom());
      t0 = now_ticks();
      foreach (early_keys[i]) begin
        request(early_keys[i], psn, t0 + 32'(i));
        require(!last_out.admitted, "events before the fourth edge are ignored");
      end
      if (round % 3 == 2) begin
        post_read(REG_CONTROL);
        drain();
        if (last_latency != 12) fail($sformatf("first read after reset replied after %0d cycles", last_latency));
      end else begin
        request(key_b, psn, t0 + 1);
        require(last_out.admitted, "event at the fourth edge is accepted");
      end
      idle(3);
      foreach (early_keys[i]) begin
        acknowledge(early_keys[i], psn, t0 + 50);
        expect_nothing();
      end
      acknowledge(key_b, psn, t0 + 51);
      require(last_out.has_sample == (round % 3 != 2), "first accepted request tracked");
      drain();
      read_counters();
      read_registers();
    end
    summary("minimum reset from random state");

    // reset in each cycle of a sample handshake
    for (int round = 0; round < 10; round++) begin
      key_a = fresh_key();
      ready_mode = READY_MANUAL;
      sample_ready = 1'b0;
      request(key_a, 24'd7, now_ticks());
      acknowledge(key_a, 24'd7, now_ticks() + 3);
      idle(1);
      while (sample_valid !== 1'b1) idle(1);
      idle(round % 4);
      if (round >= 4) begin
        tick();
        sample_ready = 1'b1;
        if (round >= 7) begin
          // rst_n falls inside the cycle that ends with the transfer edge
          @(negedge clk);
          #(period_ns / 4.0);
          apply_reset(3, 1'b0, 1'b0);
        end else begin
          @(posedge clk);
          #(drive_ns);
          sample_ready = round == 6;
          apply_reset(3, 1'b0, 1'b0);
        end
      end else begin
        apply_reset(3, 1'b1, round == 1);
      end
      sample_ready = 1'b1;
      ready_mode = READY_HIGH;
      idle(20);
      if (sample_valid !== 1'b0) fail("a sample reappeared after the reset");
      key_b = fresh_key();
      t0 = now_ticks();
      request(key_b, 24'd9, t0);
      acknowledge(key_b, 24'd9, t0 + 1);
      expect_sample(1, 1, 1);
      drain();
      config_read(REG_MATCHES);
    end
    read_counters();
    summary("reset in the sample handshake");
  endtask

  // RESERVED ACKNOWLEDGMENT
  // An event sent at a cycle where the queue is known to be full. The model never sees it, since
  // it cannot tell a dropped event from an admitted one.
  task automatic send_dropped(logic [127:0] word);
    tick();
    event_valid = 1'b1;
    event_data = word;
    log_line($sformatf("edge %0d event op %h slot %0d psn %h sent into the full queue", cycle + 1, word[127:124],
                       word[100:92], word[91:68]));
  endtask

  task automatic expect_status(logic [31:0] value, string what);
    config_read(STATUS_REGISTER);
    if (last_reply !== value) fail($sformatf("STATUS %h %s, expected %h", last_reply, what, value));
  endtask

  task automatic expect_dropped_events(longint value, string what);
    events_range = 1'b1;
    events_low = 0;
    events_high = 1 << 30;
    config_read(REG_DROPPED_EVENTS);
    events_range = 1'b0;
    model.dropped_events = last_reply;
    if (value >= 0 && longint'(last_reply) != value)
      fail($sformatf("DROPPED_EVENTS %0d %s, expected %0d", last_reply, what, value));
  endtask

  // A flow whose ACK of first + 24 probes four empty buckets and releases nothing, then `count` of
  // those ACKs at full rate from an empty queue.
  task automatic flood(int count);
    logic [31:0] key;
    logic [23:0] psn;
    logic [31:0] t0;
    key = fresh_key();
    psn = {21'($urandom()), 3'd0};
    t0 = now_ticks();
    request(key, psn, t0);
    request(key, psn + 24'd8000, t0);
    acknowledge(key, psn, t0 + 2);
    expect_sample(1, 2, 2);
    drain();
    idle(20);
    for (int i = 0; i < count; i++) begin
      acknowledge(key, model.flow_first(key[8:0]) + 24'd24, now_ticks());
      require(last_out.probes == 4 && !last_out.has_sample, "four-bucket ACK over empty buckets");
    end
  endtask

  // events dropped since the last DROPPED_EVENTS read
  task automatic flood_end(output int dropped);
    longint previous;
    previous = model.dropped_events;
    idle(100);
    drain();
    expect_dropped_events(-1, "");
    dropped = int'(model.dropped_events - previous);
    // the queue is empty once the reply is back, so later timing is exact again
    issue_free = 0;
  endtask

  task automatic run_reserved();
    logic [31:0] key;
    logic [31:0] other;
    logic [23:0] psn;
    logic [31:0] t0;
    int          count;
    int          dropped [2];
    bit          found;

    // reset value, and a write to STATUS
    expect_status(0, "after reset");
    config_write(STATUS_REGISTER, 32'hFFFF_FFFF);
    expect_status(0, "after a write of ones");
    summary("STATUS reset and write");

    // discarded by the monitor enable and by the SAMPLE filter: not counted, STATUS stays 0
    key = fresh_key();
    psn = 24'($urandom());
    t0 = now_ticks();
    request(key, psn, t0);
    config_write(REG_CONTROL, 32'hF0);
    reserved(key, psn, t0 + 4);
    require(!last_out.admitted, "reserved ACK discarded with the monitor disabled");
    reserved(fresh_key(), 24'($urandom()), t0 + 5);
    require(!last_out.admitted, "second reserved ACK discarded with the monitor disabled");
    config_write(REG_CONTROL, 32'hF1);
    config_write(REG_SAMPLE, {7'd0, ~key[8:0], 7'd0, 9'h1FF});
    reserved(key, psn, t0 + 6);
    require(!last_out.admitted, "reserved ACK discarded by the SAMPLE filter");
    config_write(REG_SAMPLE, 32'h0);
    acknowledge(key, psn, t0 + 9);
    expect_sample(1, 9, 9);
    drain();
    expect_status(0, "after discarded reserved ACKs");
    expect_dropped_events(0, "after discarded reserved ACKs");
    summary("reserved ACK discarded");

    // dropped at a full queue: a flood's drops are learnt one event longer at a time, until its next
    // event is one more drop, and that event is then a reserved ACK
    found = 1'b0;
    count = 24;
    for (int tries = 0; tries < 6 && !found; tries++) begin
      flood(count);
      flood_end(dropped[0]);
      flood(count + 1);
      flood_end(dropped[1]);
      $display("CHECK flood of %0d dropped %0d, of %0d dropped %0d", count, dropped[0], count + 1, dropped[1]);
      if (dropped[0] == 0) fail("the flood never filled the queue");
      found = dropped[1] == dropped[0] + 1;
      if (!found) count++;
    end
    if (!found) fail("no flood position where the queue drops an event");
    flood(count);
    send_dropped(make_event(OP_ACKNOWLEDGE, fresh_key(), 24'($urandom()), reserved_syndrome(), now_ticks()));
    flood_end(dropped[1]);
    if (dropped[1] != dropped[0] + 1)
      fail($sformatf("flood of %0d and a reserved ACK dropped %0d, expected %0d", count, dropped[1], dropped[0] + 1));
    expect_status(0, "after a reserved ACK dropped at a full queue");
    summary("reserved ACK dropped");

    // RNR NAK and NAK act as before
    for (int code = 1; code <= 3; code += 2) begin
      key = fresh_key();
      psn = {21'($urandom()), 3'd0};
      t0 = now_ticks();
      for (int i = 0; i < 10; i++) request(key, psn + 24'(i), t0 + 32'(i));
      send(make_event(OP_ACKNOWLEDGE, key, psn + 24'd4, {1'($urandom()), 2'(code), 5'($urandom())}, t0 + 100));
      expect_sample(4, 97, 100);
      require(model.flow_pending[key[8:0]] == 0, "NAK leaves nothing pending");
      acknowledge(key, psn + 24'd9, t0 + 110);
      expect_nothing();
      request(key, psn + 24'd4, t0 + 120);
      require(last_out.evicted == 1, "NAK started a new epoch");
      acknowledge(key, psn + 24'd4, t0 + 125);
      expect_sample(1, 5, 5);
    end
    drain();
    expect_status(0, "after RNR NAK and NAK");
    summary("RNR NAK and NAK");

    // requests 100 to 107, a reserved ACK of 104, and the read right behind it sees it
    key = fresh_key();
    t0 = now_ticks();
    for (int i = 0; i < 8; i++) request(key, 24'(100 + i), t0 + 32'(i));
    space_config();
    reserved(key, 24'd104, t0 + 50);
    require(last_out.admitted && !last_out.has_sample, "reserved ACK releases nothing");
    require(model.flow_pending[key[8:0]] == 8 && model.flow_highest[key[8:0]] == 24'd107, "flow entry unchanged");
    post_read(STATUS_REGISTER);
    wait_reply();
    if (last_reply !== 32'd1) fail($sformatf("STATUS %h right behind a reserved ACK, expected 1", last_reply));
    acknowledge(key, 24'd107, t0 + 60);
    expect_sample(8, 53, 60);
    drain();

    // the same back to back with requests and the ACK, and a later request of the same epoch
    key = fresh_key();
    t0 = now_ticks();
    for (int i = 0; i < 8; i++) request(key, 24'(100 + i), t0 + 32'(i));
    reserved(key, 24'd104, t0 + 8);
    request(key, 24'd108, t0 + 9);
    require(last_out.evicted == 0, "request after a reserved ACK stays in its epoch");
    reserved(key, 24'd108, t0 + 10);
    acknowledge(key, 24'd107, t0 + 11);
    expect_sample(8, 4, 11);
    reserved(key, 24'd110, t0 + 12);
    no_operation();
    respond(key, 24'd108, t0 + 14);
    expect_sample(1, 5, 5);
    drain();

    // a reserved ACK of an empty slot or of a displaced flow, and one far outside the window
    other = fresh_key();
    reserved(other, 24'($urandom()), now_ticks());
    require(!model.flow_valid[other[8:0]], "reserved ACK allocates nothing");
    key = fresh_key();
    other = make_key(key[31:9] ^ 23'h2AAAA, key[8:0]);
    t0 = now_ticks();
    request(key, 24'd20, t0);
    request(key, 24'd21, t0 + 1);
    reserved(other, 24'd21, t0 + 2);
    reserved(key, 24'd5000, t0 + 3);
    reserved(key, 24'd19, t0 + 4);
    acknowledge(key, 24'd21, t0 + 6);
    expect_sample(2, 5, 6);
    drain();
    read_counters();
    expect_status(1, "after reserved ACKs");
    config_write(STATUS_REGISTER, 32'h0);
    expect_status(1, "after a write of zeros");
    summary("reserved ACK queued");

    // a read ahead of a reserved ACK may show it until the reply leaves the collector
    key = fresh_key();
    apply_reset(3, 1'b1, 1'b0);
    idle(4);
    expect_status(0, "after a reset");
    post_read(STATUS_REGISTER);
    reserved(key, 24'($urandom()), now_ticks());
    wait_reply();
    $display("CHECK STATUS read one event ahead of a reserved ACK replied %0d", last_reply);
    expect_status(1, "behind a reserved ACK after a reset");
    apply_reset(3, 1'b0, 1'b1);
    idle(4);
    expect_status(0, "after a second reset");
    read_registers();
    summary("STATUS and reset");

    // a random mix rich in reserved ACKs
    reserved_percent = 20;
    foreach (slot_used[i]) slot_used[i] = 1'b0;
    random_mix(600, 4, 1'b1);
    drain();
    config_write(REG_CONTROL, 32'hF1);
    config_write(REG_SAMPLE, 32'h0);
    read_counters();
    read_registers();
    summary("random mix with reserved ACKs");
  endtask

  // EPOCH AND RETIREMENT
  // The next cycle's timestamp in a directed case: the case's start plus the cycles since.
  logic [31:0] case_time;
  int          case_cycle;

  function automatic logic [31:0] case_ticks();
    return case_time + 32'(cycle + 1 - case_cycle);
  endfunction

  function automatic logic [63:0] latency_sample(logic [8:0] slot, int released, logic [23:0] newest, logic [23:0] largest);
    return {KIND_LATENCY, slot, 5'(released - 1), newest, largest};
  endfunction

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    log_line($sformatf("read of register %h %s, expecting %h", address, what, value));
    config_read(address);
    if (last_reply !== value) fail($sformatf("register %h %s: %h, expected %h", address, what, last_reply, value));
  endtask

  // a fresh key whose buckets for `count` bases from `base` are free in the stages of stage_mask
  function automatic logic [31:0] key_with_free_buckets(logic [20:0] base, int count, logic [3:0] stage_mask);
    logic [31:0] key;
    bit          clear;
    for (int tries = 0; tries < 1000; tries++) begin
      key = fresh_key();
      clear = 1'b1;
      for (int b = 0; b < count; b++)
        for (int s = 0; s < STAGES; s++)
          if (stage_mask[s] && model.bucket_busy(s, model.index_of(s, base + 21'(b), key[8:0]))) clear = 1'b0;
      if (clear) return key;
    end
    fail("bench: no flow with free buckets");
    return '0;
  endfunction

  // Flow F keeps its first transmission in u_stage1 and advances its epoch 16 times; the ACK of the
  // last transmission releases that transmission only.
  task automatic epoch_sixteen();
    logic [31:0] key_f;
    logic [31:0] key_c;
    logic [31:0] match_start;
    key_f = make_key(23'h46F660, 9'd70);
    key_c = make_key(23'h05070F, 9'd395);
    slot_used[70] = 1'b1;
    slot_used[395] = 1'b1;
    // from reset, as the case is given
    drain();
    apply_reset(3, 1'b0, 1'b0);
    idle(4);
    require(model.index_of(0, 21'(24'hD4AB88 >> 3), 9'd70) == 7'd3 && model.index_of(0, 21'(24'h3D80E1 >> 3), 9'd395) == 7'd3,
            "F and C hash to index 3 of u_stage0");
    case_time = 32'h0000_1000;
    case_cycle = cycle + 1;
    match_start = model.match_count;
    request(key_c, 24'h3D80E1, case_ticks());
    require(last_out.stage == 0, "C in u_stage0");
    for (int i = 0; i < 4; i++) begin
      request(key_f, 24'hD4AB88 + 24'(i), case_ticks());
      require(last_out.stage == 1, "first transmission of F in u_stage1");
    end
    idle(4);
    acknowledge(key_c, 24'h3D80E1, case_ticks());
    require(last_out.sample === latency_sample(9'd395, 1, 24'd9, 24'd9), "ACK of C");
    idle(14);
    for (int k = 0; k < 16; k++) begin
      negative(key_f, 24'hD4AB88, case_ticks());
      expect_nothing();
      for (int i = 0; i < 4; i++) begin
        request(key_f, 24'hD4AB88 + 24'(i), case_ticks());
        require(last_out.stage == 0, $sformatf("transmission %0d of F in u_stage0", k + 2));
      end
    end
    idle(10);
    require(cycle + 1 - case_cycle == 114, "ACK of F at cycle 114");
    acknowledge(key_f, 24'hD4AB8B, case_time + 32'd203);
    require(last_out.sample === latency_sample(9'd70, 4, 24'h64, 24'h67),
            $sformatf("ACK of F after 16 epochs releases the last transmission only (model %h)", last_out.sample));
    drain();
    expect_register(REG_MATCHES, match_start + 32'd5, "after the 16-epoch case");
    summary("sixteen epochs, one bucket");
  endtask

  // As above with four full buckets: 32 requests in u_stage1, then 16 NAKs and transmissions in u_stage0.
  task automatic epoch_sixteen_full();
    logic [31:0] key;
    logic [23:0] psn;
    logic [31:0] match_start;
    psn = {21'($urandom()), 3'd0};
    key = key_with_free_buckets(psn[23:3], 4, 4'b0011);
    case_time = now_ticks() & 32'h00FF_FFFF;
    match_start = model.match_count;
    only_stage(1);
    case_cycle = cycle + 1;
    for (int i = 0; i < 32; i++) begin
      request(key, psn + 24'(i), case_ticks());
      require(last_out.stage == 1, "first transmission in u_stage1");
    end
    config_write(REG_CONTROL, 32'hF1);
    for (int k = 0; k < 16; k++) begin
      negative(key, psn, case_ticks());
      expect_nothing();
      for (int i = 0; i < 32; i++) begin
        request(key, psn + 24'(i), case_ticks());
        require(last_out.stage == 0, "later transmissions in u_stage0");
      end
    end
    idle(4);
    acknowledge(key, psn + 24'd31, case_ticks() - 32'd5 + 32'd100);
    require(last_out.sample === latency_sample(key[8:0], 32, 24'd100, 24'd131),
            $sformatf("ACK after 16 epochs releases 32 (model %h)", last_out.sample));
    drain();
    expect_register(REG_MATCHES, match_start + 32'd32, "after the four-bucket 16-epoch case");
    summary("sixteen epochs, four buckets");
  endtask

  // `count` retransmissions of psn, each advancing the epoch
  task automatic retransmit(logic [31:0] key, logic [23:0] psn, int count);
    repeat (count) request(key, psn, case_ticks());
  endtask

  task automatic expect_retired(logic [31:0] key, string what);
    require(model.slot_retired(key[8:0]), {"model: retired ", what});
  endtask

  // 32 advances in one period retire a slot until two period boundaries have passed
  task automatic retirement();
    logic [31:0] key;
    logic [31:0] key_b;
    logic [23:0] psn;
    logic [23:0] psn_b;
    logic [31:0] overflows;
    logic [31:0] match_start;
    logic [7:0]  period;

    key = fresh_key();
    psn = 24'($urandom());
    period = 8'h40 + 8'($urandom_range(15));
    case_time = {period, 24'h00_1000};
    case_cycle = cycle + 1;
    request(key, psn, case_ticks());
    retransmit(key, psn, 31);
    require(model.flow_epoch[key[8:0]] == 5'd31 && !last_out.retired, "31 advances leave the slot tracked");
    request(key, psn + 1, case_ticks());
    require(last_out.stage >= 0, "request of epoch 31 inserted");
    idle(2);
    // the 32nd advance is a NAK, which releases in epoch 31 and retires the slot
    negative(key, psn + 2, case_ticks());
    require(last_out.has_sample && last_out.released == 2, "retiring NAK releases epoch 31's requests");
    expect_retired(key, "by the NAK");
    idle(6);
    overflows = model.insert_overflows;
    match_start = model.match_count;
    for (int i = 2; i < 6; i++) begin
      request(key, psn + 24'(i), case_ticks());
      require(last_out.overflow && last_out.stage < 0, "request of a retired slot counts an overflow");
    end
    acknowledge(key, psn + 5, case_ticks());
    expect_nothing();
    idle(6);
    expect_register(REG_INSERT_OVERFLOWS, overflows + 32'd4, "after four requests of a retired slot");
    expect_register(REG_MATCHES, match_start, "after the ACK of a retired slot");

    // one boundary: still retired; 32 more advances there do not retire it again
    case_time = {period + 8'd1, 24'h00_0100};
    case_cycle = cycle + 1;
    request(key, psn + 6, case_ticks());
    require(last_out.overflow, "retired for the period after");
    retransmit(key, psn + 6, 32);
    require(last_out.overflow, "retired all the period after");
    respond(key, psn + 6, case_ticks());
    expect_nothing();
    idle(6);

    // second boundary: tracked again
    case_time = {period + 8'd2, 24'h00_0100};
    case_cycle = cycle + 1;
    request(key, psn + 7, case_ticks());
    require(!last_out.overflow && last_out.stage >= 0, "tracked two boundaries later");
    request(key, psn + 8, case_ticks());
    acknowledge(key, psn + 8, case_ticks() + 32'd19);
    require(last_out.sample === latency_sample(key[8:0], 2, 24'd20, 24'd21), "ACK releases again");
    drain();
    summary("retirement by retransmissions and a NAK");

    // a replacing request as the 32nd advance; a jump of two periods ends the retirement
    key = fresh_key();
    key_b = make_key(key[31:9] ^ 23'h1, key[8:0]);
    psn = 24'($urandom());
    case_time = {period + 8'd3, 24'h00_0200};
    case_cycle = cycle + 1;
    for (int i = 0; i < 33; i++) begin
      request(i % 2 == 0 ? key : key_b, psn + 24'(i), case_ticks());
      require(last_out.overflow == (i == 32), $sformatf("replacing request %0d", i));
    end
    expect_retired(key, "by the replacing request");
    acknowledge(key, psn + 32, case_ticks());
    expect_nothing();
    idle(6);
    overflows = model.insert_overflows;
    request(key, psn + 33, case_ticks());
    require(last_out.overflow, "retired after the replacing request");
    case_time = {period + 8'd5, 24'h00_0300};
    case_cycle = cycle + 1;
    request(key, psn + 34, case_ticks());
    require(!last_out.overflow && last_out.stage >= 0, "a jump of two periods ends the retirement");
    acknowledge(key, psn + 34, case_ticks() + 32'd29);
    require(last_out.sample === latency_sample(key[8:0], 1, 24'd30, 24'd30), "ACK after the jump releases");
    drain();
    expect_register(REG_INSERT_OVERFLOWS, overflows + 32'd1, "after the jump");
    read_counters();
    summary("retirement by a replacing request");

    // nine slots wrap in one period: those nine are retired for two boundaries, other flows are not
    case_time = {period + 8'd7, 24'h00_0400};
    case_cycle = cycle + 1;
    for (int flow = 0; flow < 9; flow++) begin
      key = fresh_key();
      psn = 24'($urandom());
      request(key, psn, case_ticks());
      retransmit(key, psn, 32);
      require(last_out.overflow, $sformatf("retiring request of flow %0d", flow));
      expect_retired(key, $sformatf("flow %0d", flow));
    end
    key_b = fresh_key();
    psn_b = 24'($urandom());
    request(key_b, psn_b, case_ticks());
    require(!last_out.overflow && last_out.stage >= 0, "a fresh flow is tracked beside nine retired slots");
    acknowledge(key_b, psn_b, case_ticks() + 32'd9);
    require(last_out.sample === latency_sample(key_b[8:0], 1, 24'd10, 24'd10), "ACK of the fresh flow releases");
    idle(6);

    case_time = {period + 8'd8, 24'h00_0400};
    case_cycle = cycle + 1;
    request(key, psn + 1, case_ticks());
    require(last_out.overflow, "the ninth wrapped slot retired in the period after");
    request(key_b, psn_b + 1, case_ticks());
    require(!last_out.overflow && last_out.stage >= 0, "the fresh flow tracked in the period after");
    idle(6);

    case_time = {period + 8'd9, 24'h00_0400};
    case_cycle = cycle + 1;
    request(key, psn + 2, case_ticks());
    require(!last_out.overflow && last_out.stage >= 0, "the ninth wrapped slot tracked two boundaries later");
    acknowledge(key, psn + 2, case_ticks() + 32'd9);
    require(last_out.sample === latency_sample(key[8:0], 1, 24'd10, 24'd10), "ACK of the ninth wrapped slot releases");
    drain();
    read_counters();
    summary("retirement of nine slots");
  endtask

  // Flow X waits in u_stage0 while nine flows Y wrap their epochs in period 5, one event a cycle
  // from reset. Only the Y slots are retired, so the ACK of X at cycle 310 releases its four requests.
  task automatic nine_wraps();
    logic [31:0] key_x;
    logic [31:0] key_y [9];
    logic [31:0] match_start;
    logic [31:0] overflows;
    int          taken;

    key_x = make_key(23'h2C9E15, 9'h07B);
    slot_used[9'h07B] = 1'b1;
    for (int k = 0; k < 9; k++) begin
      key_y[k] = make_key(23'h51A3C0 + 23'(k), 9'h010 + 9'(k));
      slot_used[9'h010 + k] = 1'b1;
    end

    // from reset, as the case is given
    drain();
    apply_reset(3, 1'b0, 1'b0);
    idle(4);
    case_time = 32'h0500_0010;
    case_cycle = cycle + 1;
    match_start = model.match_count;
    taken = samples_taken;

    for (int i = 0; i < 4; i++) begin
      request(key_x, 24'h10_0000 + 24'(i), case_ticks());
      require(last_out.stage == 0, "request of X in u_stage0");
    end

    for (int k = 0; k < 9; k++) begin
      request(key_y[k], 24'h20_0000, case_ticks());
      require(last_out.stage == 0, $sformatf("request of Y%0d in u_stage0", k));

      // NAKs with syndrome[6:5] = 11, the last wrapping the epoch
      for (int n = 0; n < 32; n++) begin
        send(make_event(OP_ACKNOWLEDGE, key_y[k], 24'h20_0000, 8'h60, case_ticks()));
        expect_nothing();
      end
      require(model.flow_epoch[key_y[k][8:0]] == 5'd0, $sformatf("Y%0d epoch wrapped", k));
      expect_retired(key_y[k], $sformatf("Y%0d by its 32nd NAK", k));
      require(!model.slot_retired(key_x[8:0]), $sformatf("X not retired after Y%0d", k));
    end

    idle(9);
    require(cycle + 1 - case_cycle == 310, "ACK of X at cycle 310");
    acknowledge(key_x, 24'h10_0003, case_ticks());
    require(last_out.sample === latency_sample(9'h07B, 4, 24'h133, 24'h136),
            $sformatf("model: ACK of X releases its four requests (%h)", last_out.sample));
    idle(20);
    if (samples_taken != taken + 1)
      fail("no sample for the ACK of X after nine other slots wrapped");
    expect_register(REG_MATCHES, match_start + 32'd4, "after the ACK of X");

    // X is still tracked and Y8 still retired
    overflows = model.insert_overflows;
    request(key_x, 24'h10_0004, case_ticks());
    require(!last_out.overflow && last_out.stage == 0, "later request of X inserted");
    request(key_y[8], 24'h20_0000, case_ticks());
    require(last_out.overflow, "request of Y8 counts an overflow");
    acknowledge(key_x, 24'h10_0004, case_ticks() + 32'd9);
    require(last_out.sample === latency_sample(9'h07B, 1, 24'd11, 24'd11), "ACK of the later request of X");
    drain();
    expect_register(REG_INSERT_OVERFLOWS, overflows + 32'd1, "after the requests of X and Y8");
    read_counters();
    summary("nine wraps beside a waiting flow");
  endtask

  // a base whose bucket for `slot` is free in at least one stage, so that a request there is inserted
  function automatic logic [20:0] base_with_room(logic [8:0] slot);
    logic [20:0] base;
    for (int tries = 0; tries < 100000; tries++) begin
      base = 21'($urandom());
      for (int s = 0; s < STAGES; s++)
        if (model.stage_enabled(s) && !model.bucket_busy(s, model.index_of(s, base, slot))) return base;
    end
    fail("bench: no base with a free bucket");
    return '0;
  endfunction

  // Every flow slot but a kept one wraps its epoch in one period, one event a cycle from reset, so
  // that each slot needs its own flag; the kept slot wraps two periods later. The first requests fill
  // the table, one bucket each: a later request of a slot without its flag would join its first
  // request's bucket instead of overflowing, and its ACK would release that request, of epoch 0 again.
  task automatic retirement_every_slot();
    logic [31:0] keys [512];
    logic [23:0] psns [512];
    logic [8:0]  kept;
    logic [7:0]  period;
    logic [31:0] overflows;
    logic [31:0] match_start;
    logic [31:0] stamp_first;
    logic [31:0] stamp_second;
    logic [31:0] stamp_ack;

    // from reset; the case takes every slot
    drain();
    apply_reset(3, 1'b0, 1'b0);
    idle(4);
    foreach (slot_used[i]) slot_used[i] = 1'b1;
    kept = 9'($urandom());
    foreach (keys[slot]) keys[slot] = make_key(23'($urandom()), 9'(slot));
    psns[kept] = {21'($urandom()), 3'($urandom_range(5))};

    // The wraps end within the last 2^16 ticks of the period, so their buckets are still young
    // in the period after.
    period = 8'h60 + 8'($urandom_range(15));
    case_time = {period, 24'hFF_0000};
    case_cycle = cycle + 1;
    match_start = model.match_count;

    // kept slot on the empty table
    stamp_first = case_ticks();
    request(keys[kept], psns[kept], stamp_first);
    require(last_out.stage == 0, "request of the kept slot in u_stage0");

    // request and 32 NAKs of every other slot
    foreach (keys[slot]) begin
      if (slot == kept) continue;
      psns[slot] = {base_with_room(9'(slot)), 3'($urandom_range(5))};
      request(keys[slot], psns[slot], case_ticks());
      require(last_out.stage >= 0, $sformatf("first request of slot %0d inserted", slot));
      for (int n = 0; n < 32; n++) begin
        send(make_event(OP_ACKNOWLEDGE, keys[slot], psns[slot], 8'h60, case_ticks()));
        expect_nothing();
      end
      require(model.flow_epoch[slot] == 5'd0, $sformatf("slot %0d epoch wrapped", slot));
      expect_retired(keys[slot], $sformatf("slot %0d by its 32nd NAK", slot));
    end
    require(!model.slot_retired(kept), "kept slot not retired");
    idle(8);

    // one request of every wrapped slot overflows; the kept slot's joins its bucket
    overflows = model.insert_overflows;
    foreach (keys[slot]) begin
      if (slot == kept) continue;
      request(keys[slot], psns[slot] + 24'd1, case_ticks());
      require(last_out.overflow && last_out.retired, $sformatf("request of wrapped slot %0d counts an overflow", slot));
    end
    stamp_second = case_ticks();
    request(keys[kept], psns[kept] + 24'd1, stamp_second);
    require(!last_out.overflow && last_out.stage == 0, "later request of the kept slot inserted");
    stamp_ack = case_ticks() + 32'd9;
    acknowledge(keys[kept], psns[kept] + 24'd1, stamp_ack);
    require(last_out.sample === latency_sample(kept, 2, 24'(stamp_ack - stamp_second), 24'(stamp_ack - stamp_first)),
            $sformatf("model: ACK of the kept slot releases its two requests (%h)", last_out.sample));
    drain();
    expect_register(REG_INSERT_OVERFLOWS, overflows + 32'd511, "after one request of each wrapped slot");
    expect_register(REG_MATCHES, match_start + 32'd2, "after the ACK of the kept slot");

    // period after: still retired, so ACKs release nothing though the first requests are young
    case_time = {period + 8'd1, 24'h00_0100};
    case_cycle = cycle + 1;
    foreach (keys[slot]) begin
      if (slot == kept) continue;
      acknowledge(keys[slot], psns[slot] + 24'd1, case_ticks());
      require(last_out.retired, $sformatf("wrapped slot %0d retired in the period after", slot));
      expect_nothing();
    end
    drain();
    expect_register(REG_MATCHES, match_start + 32'd2, "after the ACKs of the wrapped slots");

    // second boundary: slots across the range tracked again
    case_time = {period + 8'd2, 24'h00_0100};
    case_cycle = cycle + 1;
    for (int slot = 0; slot < 512; slot += 73) begin
      if (slot == kept) continue;
      request(keys[slot], psns[slot] + 24'd2, case_ticks());
      require(!last_out.overflow && last_out.stage >= 0, $sformatf("slot %0d tracked two boundaries later", slot));
      acknowledge(keys[slot], psns[slot] + 24'd2, case_ticks() + 32'd9);
      require(last_out.sample === latency_sample(9'(slot), 1, 24'd10, 24'd10), $sformatf("ACK of slot %0d releases", slot));
    end

    // kept slot wraps in turn
    for (int n = 0; n < 32; n++) begin
      send(make_event(OP_ACKNOWLEDGE, keys[kept], psns[kept] + 24'd2, 8'h60, case_ticks()));
      expect_nothing();
    end
    expect_retired(keys[kept], "kept slot by its 32nd NAK");
    idle(8);
    overflows = model.insert_overflows;
    request(keys[kept], psns[kept] + 24'd2, case_ticks());
    require(last_out.overflow, "request of the kept slot counts an overflow once it wrapped");
    acknowledge(keys[kept], psns[kept] + 24'd2, case_ticks());
    expect_nothing();
    drain();
    expect_register(REG_INSERT_OVERFLOWS, overflows + 32'd1, "after the kept slot wrapped");
    read_counters();
    summary("retirement of every slot");
  endtask

  task automatic run_epoch();
    epoch_sixteen();
    epoch_sixteen_full();
    retirement();
    nine_wraps();
    retirement_every_slot();
  endtask

  // CONTROL READ AGAINST A LATER WRITE
  // CONTROL = held; a read with the queue empty; `later` written `gap` cycles behind the read
  task automatic control_read_write(logic [31:0] held, logic [31:0] later, int gap);
    logic [7:0] address;
    config_write(REG_CONTROL, held);
    idle(12);
    post_read(REG_CONTROL);
    idle(gap - 1);
    address = REG_CONTROL;
    send(make_event(OP_CONFIG_WRITE, $urandom(), {16'($urandom()), address}, 8'($urandom()), later));
    wait_reply();
    if (last_reply !== held && last_reply !== later)
      fail($sformatf("CONTROL read between %h and %h written %0d cycles later replied %h", held, later, gap, last_reply));
    idle(8);
  endtask

  task automatic run_control_read();
    for (int gap = 5; gap <= 9; gap++) control_read_write(32'h71, 32'h10, gap);
    for (int gap = 5; gap <= 9; gap++) control_read_write(32'hA1, 32'h50, gap);
    config_write(REG_CONTROL, 32'hF1);
    read_registers();
    summary("CONTROL read and a later write");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    drive_ns = period_ns / 10.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("reserved_percent=%d", reserved_percent));
    void'($urandom(seed));
    model = new();
    foreach (slot_used[i]) slot_used[i] = 1'b0;
    time_base = $urandom();
    case (test)
      "workload":     watchdog_cycles = 12000;
      "overflow":     watchdog_cycles = 9000;
      default:        watchdog_cycles = 40000;
    endcase

    // initial reset with noise on the event bus
    ready_mode = READY_HIGH;
    rst_n = 1'b0;
    fall_cycle = 0;
    repeat (5) begin
      @(posedge clk);
      #(drive_ns);
      event_valid = 1'($urandom());
      event_data = random_word();
    end
    rst_n = 1'b1;
    accept_edge = cycle + 4;
    monitor_on = 1'b1;
    idle(4);

    case (test)
      "workload":     run_workload();
      "collide":      run_collide();
      "pipeline":     run_pipeline();
      "window":       begin run_window(); run_epoch(); end
      "ageing":       run_ageing();
      "config":       begin run_config(); run_control_read(); end
      "overflow":     run_overflow();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "random":       run_random(1'b0);
      "random_ageing": run_random(1'b1);
      "reserved":     run_reserved();
      "epoch":        run_epoch();            // alone, as in window
      "control_read": run_control_read();     // alone, as in config
      default:        fail({"unknown test ", test});
    endcase

    drain();
    if (expected.size() != 0) fail("samples outstanding at the end");
    idle(4);
    if (!failed) begin
      $display("CHECK run %s seed %0d: %0d cycles, %0d samples, %0d replies, %0d timed exactly", test, seed, cycle,
               samples_taken, replies_taken, timed_samples);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
