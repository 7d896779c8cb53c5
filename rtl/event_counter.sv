// Wrapping 32-bit statistics counter behind its own clock gate.
module event_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [31:0]               count
);

  logic gated_clk;

  // Held open during reset so that the counter clears
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((|increment) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
