// Slot valid invariant of the table stage from reset, on the model with clock enables.
module table_stage_invariant (
  input logic             clk,
  input logic             rst_n,
  input logic             probe_valid,
  input logic             probe_kind,
  input logic [6:0]       probe_index,
  input logic [34:0]      probe_tag,
  input logic [2:0]       probe_slot,
  input logic [31:0]      probe_timestamp,
  input logic             cfg_enable,
  input logic [15:0]      cfg_age_limit,
  input logic             commit,
  input logic             scan_en,
  input logic [3:0]       scan_in,
  input logic [3:0][63:0] read_data
);

  logic first = 1'b1;
  logic row_invariant;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  model u_model (
    .clk                                               (clk),
    .rst_n                                             (rst_n),
    .probe_valid                                       (probe_valid),
    .probe_kind                                        (probe_kind),
    .probe_index                                       (probe_index),
    .probe_tag                                         (probe_tag),
    .probe_slot                                        (probe_slot),
    .probe_timestamp                                   (probe_timestamp),
    .cfg_enable                                        (cfg_enable),
    .cfg_age_limit                                     (cfg_age_limit),
    .commit                                            (commit),
    .scan_en                                           (scan_en),
    .scan_in                                           (scan_in),
    .\u_stage.g_macro[0].u_macro.u_regfile.rdata_out (read_data[0]),
    .\u_stage.g_macro[1].u_macro.u_regfile.rdata_out (read_data[1]),
    .\u_stage.g_macro[2].u_macro.u_regfile.rdata_out (read_data[2]),
    .\u_stage.g_macro[3].u_macro.u_regfile.rdata_out (read_data[3]),
    .row_invariant                                     (row_invariant)
  );

  // The stage is reset in its first cycle
  always @* begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (row_invariant);
    end
  end

endmodule
