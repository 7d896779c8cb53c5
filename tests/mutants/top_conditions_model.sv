// Top with its probe-side invariants, for the proofs of the table stage's input conditions.
module top_conditions_model
  import latency_monitor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_valid,
  input  logic [127:0] event_data,
  input  logic         sample_ready,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic         first,
  output logic         collector_release   // release in the collector's fourth context entry
);

  localparam int DEPTH = EVENT_QUEUE_DEPTH - 1;
  // insert, untracked, release, read and write at the top of a queue entry
  localparam int KIND_MSB = 5 + FLOW_SLOT_BITS + base_bits(8) + EPOCH_BITS + 3 + 2 + 32 + 8 - 1;

  logic [19:0] scan_out;
  logic        sample_valid;
  logic [63:0] sample_data;

  latency_monitor u_monitor (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  function automatic logic at_most_one(input logic [4:0] bits);
    return (bits & (bits - 5'd1)) == 5'd0;
  endfunction

  // POWER-UP
  // The check starts in the top's reset cycle, from an arbitrary state.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  assign first = !started;

  always @* begin
    if (first) begin
      assume (!u_monitor.rst_n_top);
    end
    assume (!scan_en);
  end

  assign collector_release = u_monitor.u_collector.delay_valid[3]
                             && (u_monitor.u_collector.delay_kind[3] == 2'd2);

  // FLOW STATE KINDS
  always @* begin
    if (started) begin
      assert (at_most_one({1'b0, u_monitor.u_flow_state.s1_request, u_monitor.u_flow_state.s1_release,
                           u_monitor.u_flow_state.s1_read, u_monitor.u_flow_state.s1_write}));
      if (u_monitor.u_flow_state.s2_valid) begin
        assert (at_most_one({1'b0, u_monitor.u_flow_state.s2_request, u_monitor.u_flow_state.s2_release,
                             u_monitor.u_flow_state.s2_read, u_monitor.u_flow_state.s2_write}));
      end
      if (u_monitor.u_flow_state.s3_valid) begin
        assert (at_most_one({1'b0, u_monitor.u_flow_state.s3_request, u_monitor.u_flow_state.s3_release,
                             u_monitor.u_flow_state.s3_read, u_monitor.u_flow_state.s3_write}));
        assert (!u_monitor.u_flow_state.s3_covered || u_monitor.u_flow_state.s3_release);
      end
      assert (at_most_one({u_monitor.queue_in_insert, u_monitor.queue_in_untracked,
                           u_monitor.queue_in_release, u_monitor.queue_in_read, u_monitor.queue_in_write}));
    end
  end

  // EVENT QUEUE
  // Pointers and count agree, and every live entry and a valid head carry one kind at most.
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] stored;

  assign read_pointer = u_monitor.u_event_queue.read_pointer;
  assign write_pointer = u_monitor.u_event_queue.write_pointer;
  assign stored = u_monitor.u_event_queue.stored;

  // Every admitted event holds its credit until it leaves the head, so the queue never overflows.
  logic [3:0] credits;
  logic [4:0] in_flight;

  assign credits = u_monitor.u_event_input.credits;
  assign in_flight = 5'(u_monitor.u_flow_state.s1_valid) + 5'(u_monitor.u_flow_state.s2_valid)
                     + 5'(u_monitor.u_flow_state.s3_valid) + 5'(stored) + 5'(u_monitor.head_valid);

  always @* begin
    if (started) begin
      assert (5'(credits) + in_flight == 5'(EVENT_QUEUE_DEPTH));
      assert (u_monitor.u_event_input.credit_single == (credits >= 4'd1));
      assert (u_monitor.u_event_input.credit_double == (credits >= 4'd2));
      assert (u_monitor.head_valid || (stored == 4'd0));
      assert (read_pointer < 4'(DEPTH));
      assert (write_pointer < 4'(DEPTH));
      assert (stored <= 4'(DEPTH));
      assert ((5'(read_pointer) + 5'(stored)) % 5'(DEPTH) == 5'(write_pointer));
      for (int entry = 0; entry < DEPTH; entry++) begin
        if ((5'(entry) + 5'(DEPTH) - 5'(read_pointer)) % 5'(DEPTH) < 5'(stored)) begin
          assert (at_most_one(u_monitor.u_event_queue.store[entry][KIND_MSB -: 5]));
        end
      end
      if (u_monitor.head_valid) begin
        assert (at_most_one({u_monitor.head_insert, u_monitor.head_untracked, u_monitor.head_release,
                             u_monitor.head_read, u_monitor.head_write}));
      end
    end
  end

  // PROBE ISSUE
  // A configuration write and a probe never leave the probe flops together, and a release
  // context always comes with a release probe.
  always @* begin
    if (started) begin
      assert (!(u_monitor.probe_valid && u_monitor.probe_config_write));
      if (u_monitor.context_valid && (u_monitor.context_kind == 2'd2)) begin
        assert (u_monitor.probe_valid && u_monitor.probe_kind);
      end
      for (int stage = 0; stage < STAGES; stage++) begin
        assert (u_monitor.rst_n_stage[stage] == u_monitor.rst_n_top);
      end
    end
  end

  // COLLECTOR CONTEXT
  // Each context entry holding a release matches a release probe that many cycles back.
  logic [3:0] release_history = '0;

  always @(posedge clk) begin
    release_history <= {release_history[2:0], u_monitor.probe_valid && u_monitor.probe_kind};
  end

  always @* begin
    if (started) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (u_monitor.u_collector.delay_valid[entry] && (u_monitor.u_collector.delay_kind[entry] == 2'd2)) begin
          assert (release_history[entry]);
        end
      end
    end
  end

endmodule
