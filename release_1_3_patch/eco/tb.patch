--- a/tb/latency_monitor_tb.sv
+++ b/tb/latency_monitor_tb.sv
@@ -76,6 +76,7 @@ module latency_monitor_tb;
   localparam int CHECK_EXACT = 0;
   localparam int CHECK_EVENTS = 1;    // DROPPED_EVENTS reply, data within [low, high]
   localparam int CHECK_SAMPLES = 2;   // DROPPED_SAMPLES reply, data from what the port missed
+  localparam int CHECK_STATUS = 3;    // STATUS reply, bit 0 may be set by a reserved ACK behind the read
 
   function automatic logic [31:0] make_key(logic [22:0] tag, logic [8:0] slot);
     return {tag, slot};
@@ -96,7 +97,14 @@ module latency_monitor_tb;
   function automatic logic [7:0] nak_syndrome();
     logic [7:0] s;
     s = 8'($urandom());
-    s[6:5] = 2'(1 + $urandom_range(2));
+    s[6:5] = $urandom_range(1) ? 2'b11 : 2'b01;
+    return s;
+  endfunction
+
+  function automatic logic [7:0] reserved_syndrome();
+    logic [7:0] s;
+    s = 8'($urandom());
+    s[6:5] = 2'b10;
     return s;
   endfunction
 
@@ -137,6 +145,8 @@ module latency_monitor_tb;
   int          samples_skipped = 0;
   int          last_skipped_seq = -1;
   int          timed_samples = 0;
+  int          reserved_edge = 1 << 30;  // edge of the first reserved ACK admitted since reset
+  int          reserved_percent = 2;     // percent of the random stimulus's flow events
   outcome_t    last_out;
 
   function automatic void note(logic [127:0] word, int sampled_at);
@@ -151,6 +161,7 @@ module latency_monitor_tb;
                        last_out.probes, last_out.stage, last_out.released, last_out.evicted, last_out.has_sample ? last_out.sample : 64'h0));
     if (!last_out.admitted) return;
     admitted_seq++;
+    if (last_out.reserved && sampled_at < reserved_edge) reserved_edge = sampled_at;
 
     if (word[OPCODE_MSB:OPCODE_LSB] == OP_CONFIG_WRITE || word[OPCODE_MSB:OPCODE_LSB] == OP_CONFIG_READ) begin
       if (sampled_at - last_config_edge < 4 && !config_spacing_free)
@@ -180,12 +191,13 @@ module latency_monitor_tb;
         item.high = events_high;
       end
       if (last_out.address == REG_DROPPED_SAMPLES) item.check = CHECK_SAMPLES;
+      if (last_out.address == STATUS_REGISTER) item.check = CHECK_STATUS;
     end
     expected.push_back(item);
   endfunction
 
   // skips: samples ahead of the item that the port lost; skipped_seq: the last of them
-  function automatic bit fits(expected_t item, logic [63:0] got, int skips, int skipped_seq);
+  function automatic bit fits(expected_t item, logic [63:0] got, int skips, int skipped_seq, int shown);
     longint low;
     longint high;
     case (item.check)
@@ -196,6 +208,8 @@ module latency_monitor_tb;
         low = (skipped_seq == item.seq - 1) ? high - 1 : high;
         return got[63:32] === item.data[63:32] && longint'(got[31:0]) >= low && longint'(got[31:0]) <= high;
       end
+      CHECK_STATUS:
+        return got[63:1] === item.data[63:1] && (got[0] === item.data[0] || (got[0] === 1'b1 && reserved_edge < shown));
       default:
         return got === item.data;
     endcase
@@ -206,6 +220,8 @@ module latency_monitor_tb;
       return $sformatf("%h with data in [%0d, %0d]", item.data[63:32], item.low, item.high);
     if (item.check == CHECK_SAMPLES)
       return $sformatf("%h with data %0d (less one if the event ahead lost its sample)", item.data[63:32], samples_skipped);
+    if (item.check == CHECK_STATUS && item.data[0] == 1'b0 && reserved_edge < 1 << 30)
+      return $sformatf("%h, or bit 0 set by the reserved ACK of edge %0d", item.data, reserved_edge);
     return $sformatf("%h", item.data);
   endfunction
 
@@ -215,7 +231,7 @@ module latency_monitor_tb;
     int        found;
     found = -1;
     for (int i = 0; i < expected.size(); i++) begin
-      if (fits(expected[i], got, i, i > 0 ? expected[i - 1].seq : last_skipped_seq)) begin
+      if (fits(expected[i], got, i, i > 0 ? expected[i - 1].seq : last_skipped_seq, shown)) begin
         found = i;
         break;
       end
@@ -372,6 +388,10 @@ module latency_monitor_tb;
     send(make_event(OP_ACKNOWLEDGE, key, psn, nak_syndrome(), stamp_time));
   endtask
 
+  task automatic reserved(logic [31:0] key, logic [23:0] psn, logic [31:0] stamp_time);
+    send(make_event(OP_ACKNOWLEDGE, key, psn, reserved_syndrome(), stamp_time));
+  endtask
+
   task automatic no_operation();
     logic [3:0] opcode;
     opcode = 4'($urandom_range(15));
@@ -443,9 +463,9 @@ module latency_monitor_tb;
     foreach (register_list[i]) config_read(register_list[i]);
   endtask
 
-  logic [7:0] register_list [12] = '{REG_CONTROL, REG_SAMPLE, REG_AGE_LIMIT, REG_SEED0, REG_SEED1, REG_SEED2,
+  logic [7:0] register_list [13] = '{REG_CONTROL, REG_SAMPLE, REG_AGE_LIMIT, REG_SEED0, REG_SEED1, REG_SEED2,
                                      REG_SEED3, REG_MATCHES, REG_INSERT_OVERFLOWS, REG_EVICTIONS,
-                                     REG_DROPPED_EVENTS, REG_DROPPED_SAMPLES};
+                                     REG_DROPPED_EVENTS, REG_DROPPED_SAMPLES, STATUS_REGISTER};
 
   function automatic void summary(string group);
     $display("CHECK %-28s ok: %0d samples, %0d replies, matches %0d, overflows %0d, evictions %0d",
@@ -467,6 +487,7 @@ module latency_monitor_tb;
     last_config_edge = -100;
     samples_skipped = 0;
     last_skipped_seq = -1;
+    reserved_edge = 1 << 30;
     repeat (low_edges) begin
       @(posedge clk);
       #(drive_ns);
@@ -620,6 +641,10 @@ module latency_monitor_tb;
     highest = model.flow_highest[slot];
     pending = int'(model.flow_pending[slot]);
     span = 7 - int'(first[2:0]);
+    if ($urandom_range(99) < reserved_percent) begin
+      reserved(key, first + 24'($urandom_range(span)), now_ticks());
+      return;
+    end
     pick = $urandom_range(99);
     if (pending > 0 && pick < 42) acknowledge(key, first + 24'($urandom_range(span < pending - 1 ? span : pending - 1)), now_ticks());
     else if (pending > 0 && pick < 45) respond(key, first + 24'($urandom_range(span < pending - 1 ? span : pending - 1)), now_ticks());
@@ -1071,6 +1096,10 @@ module latency_monitor_tb;
         idle($urandom_range(3));
         continue;
       end
+      if ($urandom_range(99) < reserved_percent) begin
+        reserved(key, model.flow_first(slot) + 24'($urandom_range(40)), now_ticks());
+        continue;
+      end
       if (!model.flow_owns(key)) begin
         request(key, 24'($urandom()), now_ticks());
         continue;
@@ -1095,7 +1124,7 @@ module latency_monitor_tb;
   task automatic random_config();
     int pick;
     pick = $urandom_range(99);
-    if (pick < 30 && !read_outstanding) post_read(register_list[$urandom_range(11)]);
+    if (pick < 30 && !read_outstanding) post_read(register_list[$urandom_range($size(register_list) - 1)]);
     else if (pick < 45) config_write(8'(REG_SEED0 + $urandom_range(3)), $urandom());
     else if (pick < 60) write_age_limit($urandom_range(3) == 0 ? $urandom() : 32'($urandom_range(40)));
     else if (pick < 80) config_write(REG_CONTROL, $urandom() | 32'h1);
@@ -1477,7 +1506,7 @@ module latency_monitor_tb;
     logic [31:0] key_b;
     logic [23:0] psn;
     logic [31:0] t0;
-    logic [7:0]  undefined [8] = '{8'h03, 8'h08, 8'h0F, 8'h15, 8'h1F, 8'h20, 8'h80, 8'hFF};
+    logic [7:0]  undefined [8] = '{8'h03, 8'h08, 8'h0F, 8'h16, 8'h1F, 8'h20, 8'h80, 8'hFF};
 
     // reset values and undefined addresses
     read_registers();
@@ -1877,6 +1906,226 @@ module latency_monitor_tb;
     summary("reset in the sample handshake");
   endtask
 
+  // RESERVED ACKNOWLEDGMENT
+  // An event sent at a cycle where the queue is known to be full. The model never sees it, since
+  // it cannot tell a dropped event from an admitted one.
+  task automatic send_dropped(logic [127:0] word);
+    tick();
+    event_valid = 1'b1;
+    event_data = word;
+    log_line($sformatf("edge %0d event op %h slot %0d psn %h sent into the full queue", cycle + 1, word[127:124],
+                       word[100:92], word[91:68]));
+  endtask
+
+  task automatic expect_status(logic [31:0] value, string what);
+    config_read(STATUS_REGISTER);
+    if (last_reply !== value) fail($sformatf("STATUS %h %s, expected %h", last_reply, what, value));
+  endtask
+
+  task automatic expect_dropped_events(longint value, string what);
+    events_range = 1'b1;
+    events_low = 0;
+    events_high = 1 << 30;
+    config_read(REG_DROPPED_EVENTS);
+    events_range = 1'b0;
+    model.dropped_events = last_reply;
+    if (value >= 0 && longint'(last_reply) != value)
+      fail($sformatf("DROPPED_EVENTS %0d %s, expected %0d", last_reply, what, value));
+  endtask
+
+  // A flow whose ACK of first + 24 probes four empty buckets and releases nothing, then `count` of
+  // those ACKs at full rate from an empty queue.
+  task automatic flood(int count);
+    logic [31:0] key;
+    logic [23:0] psn;
+    logic [31:0] t0;
+    key = fresh_key();
+    psn = {21'($urandom()), 3'd0};
+    t0 = now_ticks();
+    request(key, psn, t0);
+    request(key, psn + 24'd8000, t0);
+    acknowledge(key, psn, t0 + 2);
+    expect_sample(1, 2, 2);
+    drain();
+    idle(20);
+    for (int i = 0; i < count; i++) begin
+      acknowledge(key, model.flow_first(key[8:0]) + 24'd24, now_ticks());
+      require(last_out.probes == 4 && !last_out.has_sample, "four-bucket ACK over empty buckets");
+    end
+  endtask
+
+  // events dropped since the last DROPPED_EVENTS read
+  task automatic flood_end(output int dropped);
+    longint previous;
+    previous = model.dropped_events;
+    idle(100);
+    drain();
+    expect_dropped_events(-1, "");
+    dropped = int'(model.dropped_events - previous);
+    // the queue is empty once the reply is back, so later timing is exact again
+    issue_free = 0;
+  endtask
+
+  task automatic run_reserved();
+    logic [31:0] key;
+    logic [31:0] other;
+    logic [23:0] psn;
+    logic [31:0] t0;
+    int          count;
+    int          dropped [2];
+    bit          found;
+
+    // reset value, and a write to STATUS
+    expect_status(0, "after reset");
+    config_write(STATUS_REGISTER, 32'hFFFF_FFFF);
+    expect_status(0, "after a write of ones");
+    summary("STATUS reset and write");
+
+    // discarded by the monitor enable and by the SAMPLE filter: not counted, STATUS stays 0
+    key = fresh_key();
+    psn = 24'($urandom());
+    t0 = now_ticks();
+    request(key, psn, t0);
+    config_write(REG_CONTROL, 32'hF0);
+    reserved(key, psn, t0 + 4);
+    require(!last_out.admitted, "reserved ACK discarded with the monitor disabled");
+    reserved(fresh_key(), 24'($urandom()), t0 + 5);
+    require(!last_out.admitted, "second reserved ACK discarded with the monitor disabled");
+    config_write(REG_CONTROL, 32'hF1);
+    config_write(REG_SAMPLE, {7'd0, ~key[8:0], 7'd0, 9'h1FF});
+    reserved(key, psn, t0 + 6);
+    require(!last_out.admitted, "reserved ACK discarded by the SAMPLE filter");
+    config_write(REG_SAMPLE, 32'h0);
+    acknowledge(key, psn, t0 + 9);
+    expect_sample(1, 9, 9);
+    drain();
+    expect_status(0, "after discarded reserved ACKs");
+    expect_dropped_events(0, "after discarded reserved ACKs");
+    summary("reserved ACK discarded");
+
+    // dropped at a full queue: a flood's drops are learnt one event longer at a time, until its next
+    // event is one more drop, and that event is then a reserved ACK
+    found = 1'b0;
+    count = 24;
+    for (int tries = 0; tries < 6 && !found; tries++) begin
+      flood(count);
+      flood_end(dropped[0]);
+      flood(count + 1);
+      flood_end(dropped[1]);
+      $display("CHECK flood of %0d dropped %0d, of %0d dropped %0d", count, dropped[0], count + 1, dropped[1]);
+      if (dropped[0] == 0) fail("the flood never filled the queue");
+      found = dropped[1] == dropped[0] + 1;
+      if (!found) count++;
+    end
+    if (!found) fail("no flood position where the queue drops an event");
+    flood(count);
+    send_dropped(make_event(OP_ACKNOWLEDGE, fresh_key(), 24'($urandom()), reserved_syndrome(), now_ticks()));
+    flood_end(dropped[1]);
+    if (dropped[1] != dropped[0] + 1)
+      fail($sformatf("flood of %0d and a reserved ACK dropped %0d, expected %0d", count, dropped[1], dropped[0] + 1));
+    expect_status(0, "after a reserved ACK dropped at a full queue");
+    summary("reserved ACK dropped");
+
+    // RNR NAK and NAK act as before
+    for (int code = 1; code <= 3; code += 2) begin
+      key = fresh_key();
+      psn = {21'($urandom()), 3'd0};
+      t0 = now_ticks();
+      for (int i = 0; i < 10; i++) request(key, psn + 24'(i), t0 + 32'(i));
+      send(make_event(OP_ACKNOWLEDGE, key, psn + 24'd4, {1'($urandom()), 2'(code), 5'($urandom())}, t0 + 100));
+      expect_sample(4, 97, 100);
+      require(model.flow_pending[key[8:0]] == 0, "NAK leaves nothing pending");
+      acknowledge(key, psn + 24'd9, t0 + 110);
+      expect_nothing();
+      request(key, psn + 24'd4, t0 + 120);
+      require(last_out.evicted == 1, "NAK started a new epoch");
+      acknowledge(key, psn + 24'd4, t0 + 125);
+      expect_sample(1, 5, 5);
+    end
+    drain();
+    expect_status(0, "after RNR NAK and NAK");
+    summary("RNR NAK and NAK");
+
+    // requests 100 to 107, a reserved ACK of 104, and the read right behind it sees it
+    key = fresh_key();
+    t0 = now_ticks();
+    for (int i = 0; i < 8; i++) request(key, 24'(100 + i), t0 + 32'(i));
+    space_config();
+    reserved(key, 24'd104, t0 + 50);
+    require(last_out.admitted && !last_out.has_sample, "reserved ACK releases nothing");
+    require(model.flow_pending[key[8:0]] == 8 && model.flow_highest[key[8:0]] == 24'd107, "flow entry unchanged");
+    post_read(STATUS_REGISTER);
+    wait_reply();
+    if (last_reply !== 32'd1) fail($sformatf("STATUS %h right behind a reserved ACK, expected 1", last_reply));
+    acknowledge(key, 24'd107, t0 + 60);
+    expect_sample(8, 53, 60);
+    drain();
+
+    // the same back to back with requests and the ACK, and a later request of the same epoch
+    key = fresh_key();
+    t0 = now_ticks();
+    for (int i = 0; i < 8; i++) request(key, 24'(100 + i), t0 + 32'(i));
+    reserved(key, 24'd104, t0 + 8);
+    request(key, 24'd108, t0 + 9);
+    require(last_out.evicted == 0, "request after a reserved ACK stays in its epoch");
+    reserved(key, 24'd108, t0 + 10);
+    acknowledge(key, 24'd107, t0 + 11);
+    expect_sample(8, 4, 11);
+    reserved(key, 24'd110, t0 + 12);
+    no_operation();
+    respond(key, 24'd108, t0 + 14);
+    expect_sample(1, 5, 5);
+    drain();
+
+    // a reserved ACK of an empty slot or of a displaced flow, and one far outside the window
+    other = fresh_key();
+    reserved(other, 24'($urandom()), now_ticks());
+    require(!model.flow_valid[other[8:0]], "reserved ACK allocates nothing");
+    key = fresh_key();
+    other = make_key(key[31:9] ^ 23'h2AAAA, key[8:0]);
+    t0 = now_ticks();
+    request(key, 24'd20, t0);
+    request(key, 24'd21, t0 + 1);
+    reserved(other, 24'd21, t0 + 2);
+    reserved(key, 24'd5000, t0 + 3);
+    reserved(key, 24'd19, t0 + 4);
+    acknowledge(key, 24'd21, t0 + 6);
+    expect_sample(2, 5, 6);
+    drain();
+    read_counters();
+    expect_status(1, "after reserved ACKs");
+    config_write(STATUS_REGISTER, 32'h0);
+    expect_status(1, "after a write of zeros");
+    summary("reserved ACK queued");
+
+    // a read ahead of a reserved ACK may show it until the reply leaves the collector
+    key = fresh_key();
+    apply_reset(3, 1'b1, 1'b0);
+    idle(4);
+    expect_status(0, "after a reset");
+    post_read(STATUS_REGISTER);
+    reserved(key, 24'($urandom()), now_ticks());
+    wait_reply();
+    $display("CHECK STATUS read one event ahead of a reserved ACK replied %0d", last_reply);
+    expect_status(1, "behind a reserved ACK after a reset");
+    apply_reset(3, 1'b0, 1'b1);
+    idle(4);
+    expect_status(0, "after a second reset");
+    read_registers();
+    summary("STATUS and reset");
+
+    // a random mix rich in reserved ACKs
+    reserved_percent = 20;
+    foreach (slot_used[i]) slot_used[i] = 1'b0;
+    random_mix(600, 4, 1'b1);
+    drain();
+    config_write(REG_CONTROL, 32'hF1);
+    config_write(REG_SAMPLE, 32'h0);
+    read_counters();
+    read_registers();
+    summary("random mix with reserved ACKs");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
@@ -1884,6 +2133,7 @@ module latency_monitor_tb;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("reserved_percent=%d", reserved_percent));
     void'($urandom(seed));
     model = new();
     foreach (slot_used[i]) slot_used[i] = 1'b0;
@@ -1921,6 +2171,7 @@ module latency_monitor_tb;
       "reset":        run_reset();
       "random":       run_random(1'b0);
       "random_ageing": run_random(1'b1);
+      "reserved":     run_reserved();
       default:        fail({"unknown test ", test});
     endcase
 
