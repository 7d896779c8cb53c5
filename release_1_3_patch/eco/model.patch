--- a/model/latency_monitor_model.sv
+++ b/model/latency_monitor_model.sv
@@ -4,6 +4,7 @@ package latency_monitor_model_pkg;
 
   localparam int FLOW_SLOTS = 1 << FLOW_SLOT_BITS;
   localparam int BUCKET_SLOTS = 8;
+  localparam logic [7:0] STATUS_REGISTER = 8'h15;
 
   // What one event did
   typedef struct {
@@ -16,6 +17,7 @@ package latency_monitor_model_pkg;
     int          released;
     int          evicted;
     bit          overflow;    // a request that was not inserted
+    bit          reserved;    // an acknowledgment with the reserved syndrome
     int          stage;       // stage that took the insert, else -1
   } outcome_t;
 
@@ -47,6 +49,7 @@ package latency_monitor_model_pkg;
     logic [31:0] evictions;
     logic [31:0] dropped_events;   // the model admits everything; the bench sets this after a deliberate overflow
     logic [31:0] dropped_samples;  // likewise, from what the sample port missed
+    logic [31:0] status;           // bit 0 reserved acknowledgment seen; the bench withholds a dropped one
 
     // FLOW STATE
     bit          flow_valid   [FLOW_SLOTS];
@@ -84,6 +87,7 @@ package latency_monitor_model_pkg;
       evictions = '0;
       dropped_events = '0;
       dropped_samples = '0;
+      status = '0;
       for (int i = 0; i < FLOW_SLOTS; i++) begin
         flow_valid[i] = 1'b0;
         flow_tag[i] = '0;
@@ -154,6 +158,7 @@ package latency_monitor_model_pkg;
         REG_EVICTIONS:        return evictions;
         REG_DROPPED_EVENTS:   return dropped_events;
         REG_DROPPED_SAMPLES:  return dropped_samples;
+        STATUS_REGISTER:      return status;
         default:              return '0;
       endcase
     endfunction
@@ -275,6 +280,7 @@ package latency_monitor_model_pkg;
       out.released = 0;
       out.evicted = 0;
       out.overflow = 1'b0;
+      out.reserved = 1'b0;
       out.stage = -1;
 
       // configuration packets
@@ -296,6 +302,13 @@ package latency_monitor_model_pkg;
         return out;
       end
 
+      // reserved acknowledgment
+      if (opcode == OP_ACKNOWLEDGE && syndrome[6:5] == 2'b10) begin
+        out.reserved = 1'b1;
+        status[0] = 1'b1;
+        return out;
+      end
+
       owned = flow_owns(key);
 
       // request
@@ -334,7 +347,7 @@ package latency_monitor_model_pkg;
 
       // response, ACK or NAK
       if (!owned) return out;
-      nak = opcode == OP_ACKNOWLEDGE && syndrome[6:5] != 2'b00;
+      nak = opcode == OP_ACKNOWLEDGE && syndrome[6:5] inside {2'b01, 2'b11};
       last = nak ? psn - 24'd1 : psn;
       first = flow_first(slot);
       release_count = 0;
