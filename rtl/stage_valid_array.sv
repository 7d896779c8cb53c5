// Slot valid bits of the 128 buckets of one stage, one gated row per bucket.
module stage_valid_array
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [SLOTS-1:0]      read_valid,
  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [SLOTS-1:0]      write_valid
);

  logic [BUCKETS-1:0][SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] row_data;

  // WRITE BUS
  // Every row clocks during reset and takes the shared bus, which carries zeros then.
  assign row_data = rst_n ? write_valid : '0;

  // ROWS
  for (genvar row = 0; row < BUCKETS; row++) begin : g_row
    logic             row_clk;
    logic [SLOTS-1:0] row_valid;

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_enable && (write_index == INDEX_BITS'(row)))),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_valid <= row_data;
    end

    assign slot_valid[row] = row_valid;
  end

  // READ
  assign read_valid = slot_valid[read_index];

endmodule
