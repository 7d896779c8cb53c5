// Configuration registers written by configuration packets and read back by the collector.
module config_registers
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Bits that no register defines are dropped here, which is how they come to read as 0.
  /* verilator lint_off UNUSEDSIGNAL */

  // CONTROL and SAMPLE writes from the event input
  input  logic                    input_config_write,
  input  logic [7:0]              input_config_address,
  input  logic [31:0]             input_config_data,

  // SEED and AGE_LIMIT writes from probe issue
  input  logic                    probe_config_write,
  input  logic [7:0]              probe_config_address,
  input  logic [31:0]             probe_config_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    reserved_acknowledge,
  output logic                    reserved_seen,

  input  logic [7:0]              read_address,
  output logic [31:0]             read_data,

  output logic                    monitor_enable,
  output logic [FLOW_SLOT_BITS-1:0] sample_mask,
  output logic [FLOW_SLOT_BITS-1:0] sample_match,
  output logic [STAGES-1:0]       stage_enable,
  output logic [15:0]             age_limit,
  output logic [STAGES-1:0][15:0] seed
);

  localparam logic [15:0] AGE_LIMIT_CAP = 16'(age_limit_cap(SLOTS));

  localparam int REGISTERS = 8;
  localparam int CONTROL = 0;
  localparam int SAMPLE = 1;
  localparam int AGE = 2;
  localparam int SEED_FIRST = 3;
  localparam int STAGE_ENABLES = 7;

  logic [REGISTERS-1:0] write_enable;
  logic [REGISTERS-1:0] gated_clk;
  logic                 reset_active;
  logic [15:0]          age_limit_written;
  logic [STAGES-1:0][15:0] seed_written;
  logic [STAGES-1:0]    read_stage_enable;

  // WRITE DECODE
  assign reset_active = ~rst_n;
  assign write_enable[CONTROL] = input_config_write & (input_config_address == REG_CONTROL);
  assign write_enable[SAMPLE] = input_config_write & (input_config_address == REG_SAMPLE);
  assign write_enable[AGE] = probe_config_write & (probe_config_address == REG_AGE_LIMIT);
  assign write_enable[STAGE_ENABLES] = probe_config_write & (probe_config_address == REG_CONTROL);
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_seed_decode
    assign write_enable[SEED_FIRST + stage] =
      probe_config_write & (probe_config_address == REG_SEED0 + 8'(stage));
    assign seed_written[stage] = {1'b0, probe_config_data[14:8], 3'b000, probe_config_data[4:0]};
  end

  // Values above the cap are stored as the cap
  assign age_limit_written = (probe_config_data[15:0] > AGE_LIMIT_CAP) ? AGE_LIMIT_CAP
                                                                       : probe_config_data[15:0];

  // CLOCK GATES
  // Each gate is held open during reset so that the synchronous reset reaches its flops.
  for (genvar register = 0; register < REGISTERS; register++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[register] | reset_active),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[register])
    );
  end

  // CONTROL
  // The monitor enable acts at the input and the stage enables at the table stages, so each
  // half is written where the packet passes its consumer, in event order. A read must show one
  // write's whole value, so the input keeps its own copy of the stage enables for reads.
  always_ff @(posedge gated_clk[CONTROL]) begin
    if (!rst_n) begin
      monitor_enable <= CONTROL_RESET[0];
      read_stage_enable <= CONTROL_RESET[7:4];
    end else begin
      monitor_enable <= input_config_data[0];
      read_stage_enable <= input_config_data[7:4];
    end
  end

  always_ff @(posedge gated_clk[STAGE_ENABLES]) begin
    if (!rst_n) begin
      stage_enable <= CONTROL_RESET[7:4];
    end else begin
      stage_enable <= probe_config_data[7:4];
    end
  end

  // SAMPLE
  always_ff @(posedge gated_clk[SAMPLE]) begin
    if (!rst_n) begin
      sample_mask <= '0;
      sample_match <= '0;
    end else begin
      sample_mask <= input_config_data[8:0];
      sample_match <= input_config_data[24:16];
    end
  end

  // AGE_LIMIT
  always_ff @(posedge gated_clk[AGE]) begin
    if (!rst_n) begin
      age_limit <= AGE_LIMIT_CAP;
    end else begin
      age_limit <= age_limit_written;
    end
  end

  // STATUS
  // On the free-running clock, because the acknowledgment that sets it writes no register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_seen <= 1'b0;
    end else if (reserved_acknowledge) begin
      reserved_seen <= 1'b1;
    end
  end

  // SEED0 TO SEED3
  function automatic logic [15:0] seed_reset(input int stage);
    case (stage)
      0:       return SEED0_RESET;
      1:       return SEED1_RESET;
      2:       return SEED2_RESET;
      default: return SEED3_RESET;
    endcase
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_seed
    logic [15:0] stored;

    always_ff @(posedge gated_clk[SEED_FIRST + stage]) begin
      if (!rst_n) begin
        stored <= seed_reset(stage);
      end else begin
        stored <= seed_written[stage];
      end
    end

    assign seed[stage] = stored;
  end

  // READ MUX
  // Counters and unknown addresses are handled by the collector, this returns 0 for them.
  always_comb begin
    read_data = '0;
    case (read_address)
      REG_CONTROL:   read_data = {24'd0, read_stage_enable, 3'b000, monitor_enable};
      REG_SAMPLE:    read_data = {7'd0, sample_match, 7'd0, sample_mask};
      REG_AGE_LIMIT: read_data = {16'd0, age_limit};
      REG_SEED0:     read_data = {16'd0, seed[0]};
      REG_SEED1:     read_data = {16'd0, seed[1]};
      REG_SEED2:     read_data = {16'd0, seed[2]};
      REG_SEED3:     read_data = {16'd0, seed[3]};
      default:       read_data = '0;
    endcase
  end

endmodule
