// Miter of the table stage against its mutant, compared where the collector reads the results.
module table_stage_proof (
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

`include "matches_count.svh"

  logic               first = 1'b1;
  logic               trigger;
  logic [MATCHES-1:0] matches;
  logic               gold_result_valid;
  logic [3:0]         gold_result_count;
  logic [3:0]         gate_result_count;
  logic [23:0]        gold_result_newest;
  logic [23:0]        gate_result_newest;
  logic [23:0]        gold_result_largest;
  logic [23:0]        gate_result_largest;

  miter u_miter (
    .in_clk                                    (clk),
    .in_rst_n                                  (rst_n),
    .in_probe_valid                            (probe_valid),
    .in_probe_kind                             (probe_kind),
    .in_probe_index                            (probe_index),
    .in_probe_tag                              (probe_tag),
    .in_probe_slot                             (probe_slot),
    .in_probe_timestamp                        (probe_timestamp),
    .in_cfg_enable                             (cfg_enable),
    .in_cfg_age_limit                          (cfg_age_limit),
    .in_commit                                 (commit),
    .in_scan_en                                (scan_en),
    .in_scan_in                                (scan_in),
    .\in_g_macro[0].u_macro.u_regfile.rdata_out (read_data[0]),
    .\in_g_macro[1].u_macro.u_regfile.rdata_out (read_data[1]),
    .\in_g_macro[2].u_macro.u_regfile.rdata_out (read_data[2]),
    .\in_g_macro[3].u_macro.u_regfile.rdata_out (read_data[3]),
`include "matches.svh"
    .gold_result_valid                         (gold_result_valid),
    .gold_result_count                         (gold_result_count),
    .gate_result_count                         (gate_result_count),
    .gold_result_newest                        (gold_result_newest),
    .gate_result_newest                        (gate_result_newest),
    .gold_result_largest                       (gold_result_largest),
    .gate_result_largest                       (gate_result_largest),
    .trigger                                   (trigger)
  );

  // POWER-UP
  // Both copies start from one state and are reset in the first cycle.
  logic [3:0] release_delay = '0;
  logic       previous_valid = 1'b0;
  logic       previous_enable = 1'b0;

  always @(posedge clk) begin
    first <= 1'b0;
    release_delay <= {release_delay[2:0], probe_valid && probe_kind};
    previous_valid <= probe_valid;
    previous_enable <= cfg_enable;
  end

  always @* begin
    if (first) begin
      assume (!trigger);
      assume (!rst_n);
    end
  end

  // OBSERVED RESULTS
  // The collector reads the count and latencies only for a valid result of a release, which
  // left the probe pins four cycles earlier. Every other output and register must match.
  always @* begin
    if (!first) begin
      assert (&matches);
      if (gold_result_valid && release_delay[3]) begin
        assert (gold_result_count == gate_result_count);
        assert (gold_result_newest == gate_result_newest);
        assert (gold_result_largest == gate_result_largest);
      end
    end
  end

  // FUNCTIONAL MODE
  // Back-to-back probes carry one stage enable, because a configuration write takes a slot. Scan
  // shift is held off, since it loads the flops of empty pipeline stages.
  always @* begin
    assume (!scan_en);
`ifndef FREE_ENABLE
    if (previous_valid && probe_valid) begin
      assume (cfg_enable == previous_enable);
    end
`endif
  end

endmodule
