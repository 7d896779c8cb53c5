// Twelve-entry event queue whose head register feeds probe issue.
module event_queue
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // FROM FLOW STATE
  input  logic                            queue_in_valid,
  input  logic                            queue_in_insert,
  input  logic                            queue_in_untracked,
  input  logic                            queue_in_release,
  input  logic                            queue_in_read,
  input  logic                            queue_in_write,
  input  logic [FLOW_SLOT_BITS-1:0]       queue_in_flow_slot,
  input  logic [base_bits(SLOTS)-1:0]     queue_in_base,
  input  logic [EPOCH_BITS-1:0]           queue_in_epoch,
  input  logic [2:0]                      queue_in_slot,
  input  logic [1:0]                      queue_in_probes,
  input  logic [31:0]                     queue_in_timestamp,
  input  logic [7:0]                      queue_in_address,

  // HEAD
  output logic                            head_valid,
  output logic                            head_insert,
  output logic                            head_untracked,
  output logic                            head_release,
  output logic                            head_read,
  output logic                            head_write,
  output logic [FLOW_SLOT_BITS-1:0]       head_flow_slot,
  output logic [base_bits(SLOTS)-1:0]     head_base,
  output logic [EPOCH_BITS-1:0]           head_epoch,
  output logic [2:0]                      head_slot,
  output logic [1:0]                      head_probes,   // probes left after this one
  output logic [31:0]                     head_timestamp,
  output logic [7:0]                      head_address,

  // CREDIT RETURN
  output logic                            queue_dequeue
);

  localparam int BASE_BITS = base_bits(SLOTS);
  localparam int DEPTH = EVENT_QUEUE_DEPTH - 1;   // behind the head register
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 5 + FLOW_SLOT_BITS + BASE_BITS + EPOCH_BITS + 3 + 2 + 32 + 8;

  logic [ENTRY_BITS-1:0]   in_entry;
  logic [ENTRY_BITS-1:0]   store [DEPTH];
  logic [ENTRY_BITS-1:0]   store_head;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    store_empty;
  logic                    head_step;
  logic                    head_load;
  logic                    push;
  logic                    pop;

  assign in_entry = {queue_in_insert, queue_in_untracked, queue_in_release, queue_in_read, queue_in_write,
                     queue_in_flow_slot, queue_in_base, queue_in_epoch, queue_in_slot, queue_in_probes,
                     queue_in_timestamp, queue_in_address};

  // HEAD CONTROL
  // The head leaves after its last probe. A release over several buckets stays and steps
  // down one base per cycle, and every probe after the first releases whole buckets.
  assign queue_dequeue = head_valid && (head_probes == 2'd0);
  assign head_step = head_valid && (head_probes != 2'd0);
  assign store_empty = stored == '0;
  assign head_load = !head_valid || queue_dequeue;
  assign pop = head_load && !store_empty;
  assign push = queue_in_valid && !(head_load && store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !store_empty || queue_in_valid;
    end
  end

  assign store_head = store[read_pointer];

  always_ff @(posedge clk) begin
    if (head_step) begin
      head_base <= head_base - 1'b1;
      head_slot <= 3'(SLOTS - 1);
      head_probes <= head_probes - 1'b1;
    end else if (head_load) begin
      {head_insert, head_untracked, head_release, head_read, head_write,
       head_flow_slot, head_base, head_epoch, head_slot, head_probes,
       head_timestamp, head_address} <= store_empty ? in_entry : store_head;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (push && !pop) begin
        stored <= stored + 1'b1;
      end else if (pop && !push) begin
        stored <= stored - 1'b1;
      end
    end
  end

endmodule
