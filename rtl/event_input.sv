// Event bus flops, input filter and queue admission.
module event_input
  import latency_monitor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // EVENT BUS
  input  logic        event_valid,
  // Reserved bits 59:32 and syndrome bits 7, 4:0 are never used, so they get no flops.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] event_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION
  input  logic        monitor_enable,
  input  logic [8:0]  sample_mask,
  input  logic [8:0]  sample_match,
  output logic        input_config_write,
  output logic [7:0]  input_config_address,
  output logic [31:0] input_config_data,
  output logic        event_dropped,
  output logic        reserved_acknowledge,

  // CREDIT RETURN
  input  logic        queue_dequeue,

  // TO FLOW STATE
  output logic        bus_valid,
  output logic        bus_admitted,
  output logic [3:0]  bus_opcode,
  output logic [31:0] bus_key,
  output logic [23:0] bus_psn,
  output logic [1:0]  bus_syndrome,
  output logic [31:0] bus_timestamp
);

  localparam int CREDIT_BITS = $clog2(EVENT_QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_single;   // at least one entry free
  logic                   credit_double;   // at least two entries free
  logic                   flow_event;
  logic                   config_event;
  logic                   discarded;
  logic                   credit_ok;

  // BUS FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_opcode <= event_data[OPCODE_MSB:OPCODE_LSB];
    bus_key <= event_data[KEY_MSB:KEY_LSB];
    bus_psn <= event_data[PSN_MSB:PSN_LSB];
    bus_syndrome <= event_data[SYNDROME_LSB+6:SYNDROME_LSB+5];
    bus_timestamp <= event_data[TIMESTAMP_MSB:TIMESTAMP_LSB];
  end

  // FILTER
  assign flow_event = (bus_opcode == OP_REQUEST) || (bus_opcode == OP_RESPONSE) || (bus_opcode == OP_ACKNOWLEDGE);
  assign config_event = (bus_opcode == OP_CONFIG_WRITE) || (bus_opcode == OP_CONFIG_READ);
  assign discarded = flow_event && (!monitor_enable || (((bus_key[8:0] ^ sample_match) & sample_mask) != 9'd0));

  // ADMISSION
  // The last free entry is kept for configuration packets.
  assign credit_ok = config_event ? credit_single : credit_double;
  assign bus_admitted = bus_valid && !discarded && credit_ok;
  assign reserved_acknowledge = bus_admitted && (bus_opcode == OP_ACKNOWLEDGE) && (bus_syndrome == 2'b10);

  always_comb begin
    credits_next = credits;
    if (bus_admitted && !queue_dequeue) begin
      credits_next = credits - 1'b1;
    end else if (!bus_admitted && queue_dequeue) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(EVENT_QUEUE_DEPTH);
      credit_single <= 1'b1;
      credit_double <= 1'b1;
      event_dropped <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_single <= credits_next >= CREDIT_BITS'(1);
      credit_double <= credits_next >= CREDIT_BITS'(2);
      event_dropped <= bus_valid && !discarded && !credit_ok;
    end
  end

  // CONFIGURATION WRITE
  // A configuration packet is never filtered and needs one credit, so its admission is known
  // before the bus flops and the write strobe can come from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_config_write <= 1'b0;
    end else begin
      input_config_write <= event_valid && (event_data[OPCODE_MSB:OPCODE_LSB] == OP_CONFIG_WRITE) && (credits_next != '0);
    end
  end

  assign input_config_address = bus_psn[7:0];
  assign input_config_data = bus_timestamp;

endmodule
