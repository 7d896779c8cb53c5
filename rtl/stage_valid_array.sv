// Slot valid bits of the 128 buckets of one stage, gated in groups of sixteen rows.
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

  // ROW GROUPS
  // One gate serves sixteen rows, and each row takes the bus only on its own write. A gate for
  // every row put 133 gates under the tree and tripled its insertion delay.
  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = BUCKETS / GROUP_ROWS;
  localparam int GROUP_BITS = INDEX_BITS - $clog2(GROUP_ROWS);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_enable && (write_index[INDEX_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group)))),
      .test_enable(test_enable),
      .gated_clk(group_clk)
    );

    for (genvar member = 0; member < GROUP_ROWS; member++) begin : g_row
      localparam int ROW = group * GROUP_ROWS + member;
      logic             row_take;
      logic [SLOTS-1:0] row_valid;

      assign row_take = !rst_n || (write_enable && (write_index == INDEX_BITS'(ROW)));

      always_ff @(posedge group_clk) begin
        if (row_take) begin
          row_valid <= row_data;
        end
      end

      assign slot_valid[ROW] = row_valid;
    end
  end

  // READ
  assign read_valid = slot_valid[read_index];

endmodule
