// Four-state check that no control output of the monitor is unknown once reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

  reg clk;
  reg rst_n;
  reg event_valid;
  reg [127:0] event_data;
  reg sample_ready;
  wire sample_valid;
  wire [63:0] sample_data;
  wire [19:0] scan_out;
  integer cycle;
  integer failures;
  integer samples;
  integer status_replies;

  latency_monitor dut (
    .clk(clk),
    .rst_n(rst_n),
    .event_valid(event_valid),
    .event_data(event_data),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_ready(sample_ready),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  always #0.4715 clk = ~clk;

  // EVENTS
  task send(input [3:0] opcode, input [31:0] key, input [23:0] psn, input [7:0] syndrome, input [31:0] stamp);
    begin
      @(posedge clk);
      #0.1;
      event_valid = 1'b1;
      event_data = {opcode, key, psn, syndrome, 28'd0, stamp};
      @(posedge clk);
      #0.1;
      event_valid = 1'b0;
      event_data = {128{1'bx}};
    end
  endtask

  // CHECK
  always @(posedge clk) begin
    if (cycle > 8) begin
      if (sample_valid !== 1'b0 && sample_valid !== 1'b1) begin
        $display("FOURSTATE FAIL cycle %0d: sample_valid is %b", cycle, sample_valid);
        failures = failures + 1;
      end
      if (sample_valid === 1'b1 && ^sample_data === 1'bx) begin
        $display("FOURSTATE FAIL cycle %0d: sample_data is %h", cycle, sample_data);
        failures = failures + 1;
      end
      if (^scan_out === 1'bx) begin
        $display("FOURSTATE FAIL cycle %0d: scan_out is %b", cycle, scan_out);
        failures = failures + 1;
      end
      if (sample_valid === 1'b1 && sample_ready === 1'b1)
        samples = samples + 1;
      if (sample_valid === 1'b1 && sample_ready === 1'b1 && sample_data === 64'h8015_0000_0000_0000)
        status_replies = status_replies + 1;
    end
    cycle = cycle + 1;
  end

  initial begin
    clk = 1'b0;
    rst_n = 1'bx;
    event_valid = 1'bx;
    event_data = {128{1'bx}};
    sample_ready = 1'b1;
    cycle = 0;
    failures = 0;
    samples = 0;
    status_replies = 0;
    #1.5;
    rst_n = 1'b0;
    event_valid = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    send(4'h1, 32'h0000_1203, 24'd100, 8'h00, 32'd1000);
    send(4'h1, 32'h0000_1203, 24'd101, 8'h00, 32'd1010);
    send(4'h3, 32'h0000_1203, 24'd101, 8'h00, 32'd1500);
    send(4'h9, 32'h0, 24'h000000, 8'h00, 32'd0);
    repeat (20) @(posedge clk);
    send(4'h9, 32'h0, 24'h000010, 8'h00, 32'd0);
    repeat (20) @(posedge clk);
    send(4'h9, 32'h0, 24'h000005, 8'h00, 32'd0);
    repeat (30) @(posedge clk);
    send(4'h9, 32'h0, 24'h000015, 8'h00, 32'd0);
    repeat (30) @(posedge clk);

    if (samples < 5) begin
      $display("FOURSTATE FAIL: %0d samples seen, 5 expected", samples);
      failures = failures + 1;
    end
    if (status_replies != 1) begin
      $display("FOURSTATE FAIL: %0d STATUS replies of 0, 1 expected", status_replies);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("FOURSTATE PASS: %0d cycles, %0d samples, no unknown control output", cycle, samples);
    $finish;
  end

endmodule
