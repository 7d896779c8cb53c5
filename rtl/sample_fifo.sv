// Sample FIFO with pass-through and output flops at the telemetry pins.
module sample_fifo
  import latency_monitor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_reply,          // configuration reply, may take the last entry
  input  logic [63:0] in_data,
  output logic        dropped,

  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [63:0] sample_data
);

  localparam int DEPTH = SAMPLE_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [DEPTH-1:0][63:0]  entries;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;              // entries held, not counting the output flops
  logic                    empty;
  logic                    accepted;
  logic                    output_free;

  // ADMISSION
  // Decided from the occupancy before the edge, so a transfer at the same edge frees nothing
  // yet and sample_ready stays off this path.
  assign empty = (count == '0);
  assign accepted = in_valid & (in_reply ? (count < COUNT_BITS'(DEPTH))
                                         : (count < COUNT_BITS'(DEPTH - 1)));
  assign dropped = in_valid & ~accepted;

  // STORAGE
  // A sample is written whenever it might have to wait. Only the write pointer decides late
  // whether it stays, so the entry enables do not depend on sample_ready.
  logic                    store;
  logic                    store_behind;
  logic                    occupied;
  logic [POINTER_BITS-1:0] write_pointer_stay;
  logic [POINTER_BITS-1:0] write_pointer_pass;
  logic [COUNT_BITS-1:0]   count_stay;
  logic [COUNT_BITS-1:0]   count_pass;

  assign occupied = ~empty;
  assign store = accepted & (sample_valid | occupied);
  assign store_behind = accepted & occupied;
  assign write_pointer_stay = write_pointer + POINTER_BITS'(store);
  assign write_pointer_pass = write_pointer + POINTER_BITS'(store_behind);
  assign count_stay = count + COUNT_BITS'(store);
  assign count_pass = (empty || accepted) ? count : count - 1'b1;

  // OUTPUT STAGE
  // sample_ready arrives late in the cycle, so every next value of the output stage is prepared
  // for both outcomes and sample_ready only selects between them, in a module of its own.
  localparam int STAGE_BITS = 1 + 64 + 2 * POINTER_BITS + COUNT_BITS;

  logic [STAGE_BITS-1:0] next_when_ready;
  logic [STAGE_BITS-1:0] next_when_held;
  logic [STAGE_BITS-1:0] next_stage;
  logic [STAGE_BITS-1:0] stage_now;
  logic [63:0]           pass_data;
  logic                  pass_valid;

  assign output_free = ~sample_valid;
  assign pass_valid = ~empty | accepted;
  assign pass_data = empty ? in_data : entries[read_pointer];
  assign stage_now = {sample_valid, sample_data, read_pointer, write_pointer_stay, count_stay};
  assign next_when_ready = {pass_valid, pass_data, read_pointer + POINTER_BITS'(occupied),
                            write_pointer_pass, count_pass};
  assign next_when_held = output_free ? next_when_ready : stage_now;

  ready_select #(
    .WIDTH(STAGE_BITS)
  ) u_ready_select (
    .ready(sample_ready),
    .when_ready(next_when_ready),
    .when_held(next_when_held),
    .result(next_stage)
  );

  always_ff @(posedge clk) begin
    sample_data <= next_stage[STAGE_BITS-2 -: 64];
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      sample_valid <= next_stage[STAGE_BITS-1];
      read_pointer <= next_stage[2*POINTER_BITS+COUNT_BITS-1 -: POINTER_BITS];
      write_pointer <= next_stage[POINTER_BITS+COUNT_BITS-1 -: POINTER_BITS];
      count <= next_stage[COUNT_BITS-1:0];
    end
  end

endmodule
