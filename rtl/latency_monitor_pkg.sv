// Shared encodings and sizes of the RDMA completion-latency monitor.
// Every unit imports the whole package and uses only part of it.
/* verilator lint_off UNUSEDPARAM */
package latency_monitor_pkg;

  // EVENT FIELDS
  localparam int EVENT_BITS = 128;
  localparam int OPCODE_MSB = 127;
  localparam int OPCODE_LSB = 124;
  localparam int KEY_MSB = 123;
  localparam int KEY_LSB = 92;
  localparam int PSN_MSB = 91;
  localparam int PSN_LSB = 68;
  localparam int SYNDROME_MSB = 67;
  localparam int SYNDROME_LSB = 60;
  localparam int RESERVED_MSB = 59;
  localparam int RESERVED_LSB = 32;
  localparam int TIMESTAMP_MSB = 31;
  localparam int TIMESTAMP_LSB = 0;

  // OPCODES
  localparam logic [3:0] OP_REQUEST = 4'h1;
  localparam logic [3:0] OP_RESPONSE = 4'h2;
  localparam logic [3:0] OP_ACKNOWLEDGE = 4'h3;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'h8;
  localparam logic [3:0] OP_CONFIG_READ = 4'h9;

  // FLOW STATE
  localparam int FLOW_SLOT_BITS = 9;
  localparam int FLOW_TAG_BITS = 23;
  localparam int EPOCH_BITS = 5;
  localparam int WORD_EPOCH_BITS = 4;   // low epoch bits in the flow-state word, the rest in flops
  localparam int PSN_BITS = 24;
  localparam int PENDING_BITS = 13;
  localparam int PENDING_MAX = (1 << PENDING_BITS) - 1;
  localparam int FLOW_MACROS = 4;
  localparam int PROBES_MAX = 4;

  // TABLE STAGES
  // Slots per bucket, 8 or 4, for every level at once: the hardened partition is instantiated
  // without parameters, so a build sets LATENCY_MONITOR_SLOTS rather than a parameter.
`ifdef LATENCY_MONITOR_SLOTS
  localparam int BUCKET_SLOTS = `LATENCY_MONITOR_SLOTS;
`else
  localparam int BUCKET_SLOTS = 8;
`endif
  localparam int STAGES = 4;
  localparam int INDEX_BITS = 7;
  localparam int BUCKETS = 128;
  localparam int AGE_STAMP_LSB = 16;
  localparam int STAMP_BITS = 16;

  // SAMPLE KINDS
  localparam logic [1:0] KIND_LATENCY = 2'b01;
  localparam logic [1:0] KIND_CONFIG_REPLY = 2'b10;

  // CONFIGURATION REGISTERS
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_SAMPLE = 8'h01;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h02;
  localparam logic [7:0] REG_SEED0 = 8'h04;
  localparam logic [7:0] REG_SEED1 = 8'h05;
  localparam logic [7:0] REG_SEED2 = 8'h06;
  localparam logic [7:0] REG_SEED3 = 8'h07;
  localparam logic [7:0] REG_MATCHES = 8'h10;
  localparam logic [7:0] REG_INSERT_OVERFLOWS = 8'h11;
  localparam logic [7:0] REG_EVICTIONS = 8'h12;
  localparam logic [7:0] REG_DROPPED_EVENTS = 8'h13;
  localparam logic [7:0] REG_DROPPED_SAMPLES = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h15;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_00F1;
  localparam logic [15:0] SEED0_RESET = 16'h0000;
  localparam logic [15:0] SEED1_RESET = 16'h2A07;
  localparam logic [15:0] SEED2_RESET = 16'h550D;
  localparam logic [15:0] SEED3_RESET = 16'h7F13;

  // QUEUES
  localparam int EVENT_QUEUE_DEPTH = 12;
  localparam int SAMPLE_FIFO_DEPTH = 8;

  // Per-slot sizes for a bucket of SLOTS entries
  function automatic int slot_bits(input int slots);
    return (slots == 8) ? 3 : 2;
  endfunction

  function automatic int base_bits(input int slots);
    return PSN_BITS - slot_bits(slots);
  endfunction

  function automatic int bucket_tag_bits(input int slots);
    return FLOW_SLOT_BITS + base_bits(slots) + EPOCH_BITS;
  endfunction

  function automatic int time_bits(input int slots);
    return (slots == 8) ? 24 : 19;
  endfunction

  function automatic int age_limit_cap(input int slots);
    return (1 << (time_bits(slots) - AGE_STAMP_LSB)) - 2;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
