// Stage enable and release timing at the pins of the four table stages of the top.
module top_conditions_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         event_valid,
  input logic [127:0] event_data,
  input logic         sample_ready,
  input logic         scan_en,
  input logic [19:0]  scan_in
);

  logic       first;
  logic       collector_release;
  logic [3:0] probe_valid;
  logic [3:0] probe_kind;
  logic [3:0] cfg_enable;

  // Stage outputs and macro read data are left open, which makes them free in every cycle.
  top_conditions_model u_model (
    .clk               (clk),
    .rst_n             (rst_n),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .sample_ready      (sample_ready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .\u_monitor.u_stage0.probe_valid (probe_valid[0]),
    .\u_monitor.u_stage0.probe_kind  (probe_kind[0]),
    .\u_monitor.u_stage0.cfg_enable  (cfg_enable[0]),
    .\u_monitor.u_stage1.probe_valid (probe_valid[1]),
    .\u_monitor.u_stage1.probe_kind  (probe_kind[1]),
    .\u_monitor.u_stage1.cfg_enable  (cfg_enable[1]),
    .\u_monitor.u_stage2.probe_valid (probe_valid[2]),
    .\u_monitor.u_stage2.probe_kind  (probe_kind[2]),
    .\u_monitor.u_stage2.cfg_enable  (cfg_enable[2]),
    .\u_monitor.u_stage3.probe_valid (probe_valid[3]),
    .\u_monitor.u_stage3.probe_kind  (probe_kind[3]),
    .\u_monitor.u_stage3.cfg_enable  (cfg_enable[3]),
    .first             (first),
    .collector_release (collector_release)
  );

  // HISTORY AT THE STAGE PINS
  logic [3:0]       previous_valid = '0;
  logic [3:0]       previous_enable = '0;
  logic [3:0][3:0]  release_delay = '0;

  always @(posedge clk) begin
    previous_valid <= probe_valid;
    previous_enable <= cfg_enable;
    for (int stage = 0; stage < 4; stage++) begin
      release_delay[stage] <= {release_delay[stage][2:0], probe_valid[stage] && probe_kind[stage]};
    end
  end

  // CONDITIONS
  // Back-to-back probes into a stage carry one stage enable, and the collector's release
  // context meets the probe that left the stage pins four cycles earlier.
  always @* begin
    if (!first) begin
      for (int stage = 0; stage < 4; stage++) begin
        if (previous_valid[stage] && probe_valid[stage]) begin
          assert (cfg_enable[stage] == previous_enable[stage]);
        end
        if (collector_release) begin
          assert (release_delay[stage][3]);
        end
      end
    end
  end

endmodule
