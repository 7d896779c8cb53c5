// Two-stage reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_n;
  logic second_d;

  // The cells only have QN, so each stage is fed the inverse of the value it should hold, and
  // SETN (which drives QN low) asserts the reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_n),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .CLK    (clk)
  );

  assign second_d = ~first_n;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (rst_n_sync),
    .D      (second_d),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .CLK    (clk)
  );

endmodule
