--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -22,6 +22,9 @@
   input  logic [31:0]             probe_config_data,
   /* verilator lint_on UNUSEDSIGNAL */
 
+  input  logic                    reserved_acknowledge,
+  output logic                    reserved_seen,
+
   input  logic [7:0]              read_address,
   output logic [31:0]             read_data,
 
@@ -114,6 +117,16 @@
     end
   end
 
+  // STATUS
+  // On the free-running clock, because the acknowledgment that sets it writes no register.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reserved_seen <= 1'b0;
+    end else if (reserved_acknowledge) begin
+      reserved_seen <= 1'b1;
+    end
+  end
+
   // SEED0 TO SEED3
   function automatic logic [15:0] seed_reset(input int stage);
     case (stage)
--- a/rtl/event_input.sv
+++ b/rtl/event_input.sv
@@ -20,6 +20,7 @@
   output logic [7:0]  input_config_address,
   output logic [31:0] input_config_data,
   output logic        event_dropped,
+  output logic        reserved_acknowledge,
 
   // CREDIT RETURN
   input  logic        queue_dequeue,
@@ -71,6 +72,7 @@
   // The last free entry is kept for configuration packets.
   assign credit_ok = config_event ? credit_single : credit_double;
   assign bus_admitted = bus_valid && !discarded && credit_ok;
+  assign reserved_acknowledge = bus_admitted && (bus_opcode == OP_ACKNOWLEDGE) && (bus_syndrome == 2'b10);
 
   always_comb begin
     credits_next = credits;
--- a/rtl/flow_state.sv
+++ b/rtl/flow_state.sv
@@ -108,8 +108,8 @@
 
   always_ff @(posedge clk) begin
     s1_request <= bus_opcode == OP_REQUEST;
-    s1_release <= (bus_opcode == OP_RESPONSE) || (bus_opcode == OP_ACKNOWLEDGE);
-    s1_nak <= (bus_opcode == OP_ACKNOWLEDGE) && (bus_syndrome != 2'b00);
+    s1_release <= (bus_opcode == OP_RESPONSE) || ((bus_opcode == OP_ACKNOWLEDGE) && (bus_syndrome != 2'b10));
+    s1_nak <= (bus_opcode == OP_ACKNOWLEDGE) && bus_syndrome[0];
     s1_read <= bus_opcode == OP_CONFIG_READ;
     s1_write <= bus_opcode == OP_CONFIG_WRITE;
     s1_key <= bus_key;
--- a/rtl/latency_monitor.sv
+++ b/rtl/latency_monitor.sv
@@ -62,6 +62,8 @@
   logic [31:0]                    probe_config_data;
   logic [7:0]                     read_address;
   logic [31:0]                    read_data;
+  logic                           reserved_acknowledge;
+  logic                           reserved_seen;
 
   config_registers #(
     .SLOTS (SLOTS)
@@ -75,6 +77,8 @@
     .probe_config_write   (probe_config_write),
     .probe_config_address (probe_config_address),
     .probe_config_data    (probe_config_data),
+    .reserved_acknowledge (reserved_acknowledge),
+    .reserved_seen        (reserved_seen),
     .read_address         (read_address),
     .read_data            (read_data),
     .monitor_enable       (monitor_enable),
@@ -108,6 +112,7 @@
     .input_config_address (input_config_address),
     .input_config_data    (input_config_data),
     .event_dropped        (event_dropped),
+    .reserved_acknowledge (reserved_acknowledge),
     .queue_dequeue        (queue_dequeue),
     .bus_valid            (bus_valid),
     .bus_admitted         (bus_admitted),
@@ -371,6 +376,7 @@
   logic        merged_valid;
   logic        merged_reply;
   logic [63:0] merged_data;
+  logic [63:0] reply_data;
   logic        sample_dropped;
 
   collector u_collector (
@@ -398,13 +404,19 @@
     .merged_data       (merged_data)
   );
 
+  // STATUS READ
+  // A reply of 0x15 reads 0 from the collector and takes STATUS behind its output flops, where
+  // the collector's late register select is already done.
+  assign reply_data[63:1] = merged_data[63:1];
+  assign reply_data[0] = merged_data[0] | (merged_reply & (merged_data[55:48] == REG_STATUS) & reserved_seen);
+
   // SAMPLE FIFO
   sample_fifo u_sample_fifo (
     .clk          (clk),
     .rst_n        (rst_n_top),
     .in_valid     (merged_valid),
     .in_reply     (merged_reply),
-    .in_data      (merged_data),
+    .in_data      (reply_data),
     .dropped      (sample_dropped),
     .sample_valid (sample_valid),
     .sample_ready (sample_ready),
--- a/rtl/latency_monitor_pkg.sv
+++ b/rtl/latency_monitor_pkg.sv
@@ -58,6 +58,7 @@
   localparam logic [7:0] REG_EVICTIONS = 8'h12;
   localparam logic [7:0] REG_DROPPED_EVENTS = 8'h13;
   localparam logic [7:0] REG_DROPPED_SAMPLES = 8'h14;
+  localparam logic [7:0] REG_STATUS = 8'h15;
 
   localparam logic [31:0] CONTROL_RESET = 32'h0000_00F1;
   localparam logic [15:0] SEED0_RESET = 16'h0000;
