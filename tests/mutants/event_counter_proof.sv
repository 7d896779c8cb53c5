// Miter of the event counter against its mutant under a free-running clock.
module event_counter_proof (
  input logic rst_n,
  input logic scan_en,
  input logic increment
);

  logic clk = 1'b0;
  logic first = 1'b1;
  logic trigger;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  miter u_miter (
    .in_clk       (clk),
    .in_rst_n     (rst_n),
    .in_scan_en   (scan_en),
    .in_increment (increment),
    .trigger      (trigger)
  );

  // Both copies start from one power-up state, then every output must match
  always @* begin
    if (first) begin
      assume (!trigger);
    end else begin
      assert (!trigger);
    end
  end

endmodule
