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
  localparam int WORD_BITS = FLOW_TAG_BITS + EPOCH_BITS + PSN_BITS + PENDING_BITS;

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
  logic [31:0]               s2_key;
  logic [23:0]               s2_psn;        // ACK point: psn - 1 for a NAK
  logic [31:0]               s2_timestamp;
  logic [WORD_BITS-1:0]      s2_read_data;
  logic                      s2_stored_valid;
  logic                      s2_from_loop;
  logic                      s2_from_write1;
  logic                      s2_from_write2;
  logic                      s2_from_memory;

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
  logic                      s3_covered;
  logic [EPOCH_BITS-1:0]     s3_old_epoch;
  logic [PENDING_BITS-1:0]   s3_distance;   // a - first of a release
  logic [WORD_BITS-1:0]      s3_word;

  // WRITE REGISTERS
  logic                      w1_valid;
  logic [FLOW_SLOT_BITS-1:0] w1_slot;
  logic [WORD_BITS-1:0]      w1_word;
  logic                      w1_entry_valid;
  logic [WORD_BITS-1:0]      w2_word;
  logic                      w2_entry_valid;

  logic [ENTRIES-1:0]        entry_valid;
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
    s1_release <= (bus_opcode == OP_RESPONSE) || (bus_opcode == OP_ACKNOWLEDGE);
    s1_nak <= (bus_opcode == OP_ACKNOWLEDGE) && (bus_syndrome != 2'b00);
    s1_read <= bus_opcode == OP_CONFIG_READ;
    s1_write <= bus_opcode == OP_CONFIG_WRITE;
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

  // ENTRY VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (s3_valid && (s3_request || s3_release)) begin
      entry_valid[s3_slot] <= s3_entry_valid;
    end
  end

  // FORWARD SELECT
  // The events one, two and three ahead sit in the loop flop and the two write registers
  // during this event's update. Their slot compares are made a cycle early and registered.
  logic [FLOW_SLOT_BITS-1:0] s1_slot;
  logic                      near_loop;
  logic                      near_write1;
  logic                      near_write2;

  assign s1_slot = s1_key[FLOW_SLOT_BITS-1:0];
  assign near_loop = s2_valid && (s2_request || s2_release) && (s2_key[FLOW_SLOT_BITS-1:0] == s1_slot);
  assign near_write1 = s3_valid && (s3_request || s3_release) && (s3_slot == s1_slot);
  assign near_write2 = w1_valid && (w1_slot == s1_slot);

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
    s2_key <= s1_key;
    s2_psn <= s1_nak ? s1_psn - 24'd1 : s1_psn;
    s2_timestamp <= s1_timestamp;
    s2_read_data <= macro_read_data[s1_key[1:0]];
    s2_stored_valid <= entry_valid[s1_slot];
    s2_from_loop <= near_loop;
    s2_from_write1 <= !near_loop && near_write1;
    s2_from_write2 <= !near_loop && !near_write1 && near_write2;
    s2_from_memory <= !near_loop && !near_write1 && !near_write2;
  end

  // UPDATE LOOP
  logic [WORD_BITS-1:0]     old_word;
  logic                     old_valid;
  logic [FLOW_TAG_BITS-1:0] old_tag;
  logic [EPOCH_BITS-1:0]    old_epoch;
  logic [PSN_BITS-1:0]      old_highest;
  logic [PENDING_BITS-1:0]  old_pending;
  logic [PSN_BITS-1:0]      ahead;          // psn - highest
  logic [PSN_BITS-1:0]      behind;         // highest - psn
  logic [PSN_BITS-1:0]      grown;          // pending + psn - highest
  // Only the high bits of the margin decide whether the release is covered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PSN_BITS-1:0]      margin;         // highest - psn - pending
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PENDING_BITS-1:0]  distance;       // psn - first
  logic                     flow_match;
  logic                     newer;
  logic                     covered;
  logic [PENDING_BITS-1:0]  grown_pending;
  logic [FLOW_TAG_BITS-1:0] next_tag;
  logic [EPOCH_BITS-1:0]    next_epoch;
  logic [PSN_BITS-1:0]      next_highest;
  logic [PENDING_BITS-1:0]  next_pending;
  logic                     next_valid;

  assign old_word = ({WORD_BITS{s2_from_loop}} & s3_word)
                  | ({WORD_BITS{s2_from_write1}} & w1_word)
                  | ({WORD_BITS{s2_from_write2}} & w2_word)
                  | ({WORD_BITS{s2_from_memory}} & s2_read_data);
  assign old_valid = (s2_from_loop && s3_entry_valid)
                   || (s2_from_write1 && w1_entry_valid)
                   || (s2_from_write2 && w2_entry_valid)
                   || (s2_from_memory && s2_stored_valid);
  assign {old_tag, old_epoch, old_highest, old_pending} = old_word;

  // The three-operand sums keep the pending add and the window compare in parallel with the
  // PSN difference instead of behind it.
  assign ahead = s2_psn - old_highest;
  assign behind = old_highest - s2_psn;
  assign grown = s2_psn - old_highest + PSN_BITS'(old_pending);
  assign margin = old_highest - s2_psn - PSN_BITS'(old_pending);
  assign distance = s2_psn[PENDING_BITS-1:0] + ~old_highest[PENDING_BITS-1:0] + old_pending;

  assign flow_match = old_valid && (old_tag == s2_key[31:FLOW_SLOT_BITS]);
  assign newer = (s2_psn != old_highest) && !ahead[PSN_BITS-1];
  assign covered = (behind[PSN_BITS-1:PENDING_BITS] == '0) && (&margin[PSN_BITS-1:PENDING_BITS]);
  assign grown_pending = (grown[PSN_BITS-1:PENDING_BITS] != '0) ? PENDING_BITS'(PENDING_MAX) : grown[PENDING_BITS-1:0];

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
        next_pending = behind[PENDING_BITS-1:0];
      end
    end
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
    s3_covered <= s2_release && flow_match && covered;
    s3_old_epoch <= old_epoch;
    s3_distance <= distance;
  end

  assign s3_word = {s3_tag, s3_epoch, s3_highest, s3_pending};

  // WRITE REGISTERS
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
    w1_entry_valid <= s3_entry_valid;
    w2_word <= w1_word;
    w2_entry_valid <= w1_entry_valid;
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
  assign queue_in_insert = s3_valid && s3_request && !untracked;
  assign queue_in_untracked = s3_valid && s3_request && untracked;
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
