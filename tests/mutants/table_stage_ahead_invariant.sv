// Invariants of the original table stage behind the ahead release step, from reset under the
// conditions of the bounded check's wrapper.
module table_stage_ahead_invariant (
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

  logic result_valid;
  logic p0_valid;
  logic p0_kind;
  logic p0_enable;
  logic p1_valid;
  logic p1_kind;
  logic p1_enable;
  logic p1_one_slot;
  logic p2_valid;
  logic p2_kind;
  logic ahead_step_safe;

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
    .result_valid                                      (result_valid),
    .p0_valid                                          (p0_valid),
    .p0_kind                                           (p0_kind),
    .p0_enable                                         (p0_enable),
    .p1_valid                                          (p1_valid),
    .p1_kind                                           (p1_kind),
    .p1_enable                                         (p1_enable),
    .p1_one_slot                                       (p1_one_slot),
    .p2_valid                                          (p2_valid),
    .p2_kind                                           (p2_kind),
    .ahead_step_safe                                   (ahead_step_safe)
  );

  // WRAPPER STATE
  // The same power-up and history as the bounded check's wrapper, and whether the event at P2
  // was a release leaving the stage outside reset.
  logic       first = 1'b1;
  logic [3:0] release_delay = '0;
  logic       previous_valid = 1'b0;
  logic       previous_enable = 1'b0;
  logic       release_result = 1'b0;

  always @(posedge clk) begin
    first <= 1'b0;
    release_delay <= {release_delay[2:0], probe_valid && probe_kind};
    previous_valid <= probe_valid;
    previous_enable <= cfg_enable;
    release_result <= rst_n && p2_valid && p2_kind;
  end

  // CONDITIONS
  always @* begin
    if (first) begin
      assume (!rst_n);
    end
    assume (!scan_en);
`ifndef FREE_ENABLE
    if (previous_valid && probe_valid) begin
      assume (cfg_enable == previous_enable);
    end
`endif
  end

  // INVARIANTS
  // The step check assumes ahead_step_safe. The wrapper reads results only where
  // release_result is set, which is where the step check compares them.
  always @* begin
    assert (ahead_step_safe);
    if (!first && result_valid && release_delay[3]) begin
      assert (release_result);
    end

    // helpers
    if (p0_valid) begin
      assert (previous_valid && p0_enable == previous_enable);
      assert (release_delay[0] == p0_kind);
    end
    if (p1_valid) begin
      assert (p1_one_slot);
      assert (release_delay[1] == p1_kind);
    end
    if (p0_valid && p1_valid) begin
      assert (p0_enable == p1_enable);
    end
    if (p2_valid) begin
      assert (release_delay[2] == p2_kind);
    end
  end

endmodule
