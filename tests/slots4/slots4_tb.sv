// Directed testbench of the monitor built with four slots a bucket, expected values written out.
`timescale 1ns/1ps
module slots4_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         event_valid = 1'b0;
  logic [127:0] event_data = '0;
  logic         sample_ready = 1'b1;
  wire          sample_valid;
  wire  [63:0]  sample_data;
  wire  [19:0]  scan_out;
  int           errors = 0;
  logic [63:0]  got [$];

  latency_monitor #(.SLOTS(4)) dut (
    .clk(clk), .rst_n(rst_n), .event_valid(event_valid), .event_data(event_data), .sample_valid(sample_valid),
    .sample_data(sample_data), .sample_ready(sample_ready), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always @(posedge clk) if (rst_n && sample_valid === 1'b1) got.push_back(sample_data);

  task automatic send(logic [3:0] opcode, logic [31:0] key, logic [23:0] psn, logic [7:0] syndrome, logic [31:0] stamp);
    @(posedge clk) #0.1;
    event_valid = 1'b1;
    event_data = {opcode, key, psn, syndrome, 28'd0, stamp};
    @(posedge clk) #0.1;
    event_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // every sample that arrived since the last check, against the expected list
  task automatic expect_samples(string what, logic [63:0] expected [$]);
    idle(30);
    if (got.size() != expected.size()) begin
      $display("SLOTS4 FAIL %s: %0d samples, expected %0d", what, got.size(), expected.size());
      foreach (got[i]) $display("  got %h", got[i]);
      errors++;
    end else begin
      foreach (got[i])
        if (got[i] !== expected[i]) begin
          $display("SLOTS4 FAIL %s: sample %h, expected %h", what, got[i], expected[i]);
          errors++;
        end
    end
    got.delete();
  endtask

  function automatic logic [63:0] reply(logic [7:0] address, logic [31:0] data);
    return {2'b10, 6'd0, address, 16'd0, data};
  endfunction

  function automatic logic [63:0] latency(logic [8:0] slot, int released, logic [23:0] newest, logic [23:0] largest);
    return {2'b01, slot, 5'(released - 1), newest, largest};
  endfunction

  task automatic write(logic [7:0] address, logic [31:0] data);
    send(4'h8, 32'd0, {16'd0, address}, 8'd0, data);
    idle(4);
  endtask

  task automatic read(logic [7:0] address, logic [31:0] data, string what);
    send(4'h9, 32'd0, {16'd0, address}, 8'd0, 32'd0);
    expect_samples(what, '{reply(address, data)});
  endtask

  task automatic reset();
    rst_n = 1'b0;
    idle(5);
    rst_n = 1'b1;
    idle(8);
    got.delete();
  endtask

  localparam logic [31:0] KEY_A = {23'h1A2B3C, 9'h048};
  localparam logic [31:0] KEY_C = {23'h2C3D4E, 9'h148};
  localparam logic [31:0] KEY_D = {23'h0F0E0D, 9'h0A5};
  localparam logic [31:0] KEY_E = {23'h3E1F00, 9'h133};

  initial begin
    reset();

    // AGE_LIMIT resets to 6 and stores 6 for anything above
    read(8'h02, 32'd6, "AGE_LIMIT reset value");
    write(8'h02, 32'hFFFF);
    read(8'h02, 32'd6, "AGE_LIMIT capped");
    write(8'h02, 32'd5);
    read(8'h02, 32'd5, "AGE_LIMIT 5");

    // bucket tag: C shares A's index after the seed write but not its slot, so it finds no room
    reset();
    write(8'h00, 32'h11);
    send(4'h1, KEY_A, 24'h216674, 8'd0, 32'h0000_1000);        // cycle 0
    idle(10);
    send(4'h8, 32'd0, 24'h000004, 8'd0, 32'h0000_0B1C);       // cycle 12: SEED0
    idle(2);
    send(4'h1, KEY_C, 24'h216675, 8'd0, 32'h0000_1010);       // cycle 16
    idle(10);
    send(4'h3, KEY_C, 24'h216675, 8'h00, 32'h0000_1020);      // cycle 28: ACK of C
    expect_samples("ACK of C releases nothing", '{});
    write(8'h04, 32'h0);                                       // A hashes to 100 under 0x0B1C
    send(4'h3, KEY_A, 24'h216674, 8'h00, 32'h0000_1040);
    expect_samples("ACK of A releases A", '{latency(9'h048, 1, 24'h40, 24'h40)});
    read(8'h11, 32'd1, "INSERT_OVERFLOWS after C's request");
    read(8'h10, 32'd1, "MATCHES after A's ACK");

    // latency modulo 2^19: the ACK is stamped 0xE54E ticks before its request
    reset();
    send(4'h1, KEY_E, 24'h001230, 8'd0, 32'h0012_F000);
    send(4'h3, KEY_E, 24'h001230, 8'h00, 32'h0012_F000 - 32'hE54E);
    expect_samples("latency modulo 2^19", '{latency(9'h133, 1, 24'h071AB2, 24'h071AB2)});

    // a bucket over the default age limit releases nothing and counts an eviction
    reset();
    send(4'h1, KEY_D, 24'h4B0000, 8'd0, 32'h0100_0000);
    idle(20);
    send(4'h3, KEY_D, 24'h4B0000, 8'h00, 32'h0100_0000 + 32'h2000_0000 + 32'd1000);
    expect_samples("ACK 2^29 + 1000 ticks later", '{});
    read(8'h12, 32'd1, "EVICTIONS after the over-age ACK");
    read(8'h10, 32'd0, "MATCHES after the over-age ACK");

    if (errors == 0) $display("SLOTS4 PASS");
    else $display("SLOTS4 FAIL: %0d errors", errors);
    $finish;
  end
endmodule
