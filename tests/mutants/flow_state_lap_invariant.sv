// High epoch bit invariant of the flow state from reset, on the model with clock enables.
module flow_state_lap_invariant (
  input logic             clk,
  input logic             rst_n,
  input logic             bus_valid,
  input logic             bus_admitted,
  input logic [3:0]       bus_opcode,
  input logic [31:0]      bus_key,
  input logic [23:0]      bus_psn,
  input logic [1:0]       bus_syndrome,
  input logic [31:0]      bus_timestamp,
  input logic [3:0][63:0] read_data
);

  logic first = 1'b1;
  logic lap_invariant;
  logic lap_stored;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  model u_model (
    .clk                                              (clk),
    .rst_n                                            (rst_n),
    .bus_valid                                        (bus_valid),
    .bus_admitted                                     (bus_admitted),
    .bus_opcode                                       (bus_opcode),
    .bus_key                                          (bus_key),
    .bus_psn                                          (bus_psn),
    .bus_syndrome                                     (bus_syndrome),
    .bus_timestamp                                    (bus_timestamp),
    .\u_flow.g_macro[0].u_sram.u_regfile.rdata_out (read_data[0]),
    .\u_flow.g_macro[1].u_sram.u_regfile.rdata_out (read_data[1]),
    .\u_flow.g_macro[2].u_sram.u_regfile.rdata_out (read_data[2]),
    .\u_flow.g_macro[3].u_sram.u_regfile.rdata_out (read_data[3]),
    .lap_invariant                                    (lap_invariant),
    .lap_stored                                       (lap_stored)
  );

  // The flow state is reset in its first cycle
  always @* begin
    if (first) begin
      assume (!rst_n);
    end else begin
`ifdef EVERY_EVENT
      assert (lap_stored);
`else
      assert (lap_invariant);
`endif
    end
  end

endmodule
