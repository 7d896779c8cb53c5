// Tag and age comparison of a probe against one candidate bucket header.
module stage_bucket_match
  import latency_monitor_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic [bucket_tag_bits(SLOTS)-1:0] probe_tag,
  input  logic [STAMP_BITS-1:0]             probe_stamp,
  input  logic [STAMP_BITS-1:0]             window_low,     // oldest stamp within the age limit
  input  logic                              window_wraps,
  input  logic                              window_all,     // the limit covers every stamp
  input  logic [bucket_tag_bits(SLOTS)-1:0] bucket_tag,
  input  logic [STAMP_BITS-1:0]             bucket_stamp,
  output logic                              same_tag,
  output logic                              other_epoch,
  output logic                              over_age
);

  localparam int TAG_BITS = bucket_tag_bits(SLOTS);

  logic same_flow_base;
  logic in_window;

  assign same_flow_base = bucket_tag[TAG_BITS-1:EPOCH_BITS] == probe_tag[TAG_BITS-1:EPOCH_BITS];
  assign same_tag = same_flow_base && (bucket_tag[EPOCH_BITS-1:0] == probe_tag[EPOCH_BITS-1:0]);
  assign other_epoch = same_flow_base && (bucket_tag[EPOCH_BITS-1:0] != probe_tag[EPOCH_BITS-1:0]);

  // The age (probe_stamp - bucket_stamp, modulo the stamp range) is within the limit exactly when
  // the stamp lies in the window from window_low to probe_stamp. Two parallel compares replace the
  // subtraction and the compare behind it.
  assign in_window = window_wraps ? ((bucket_stamp >= window_low) || (bucket_stamp <= probe_stamp))
                               : ((bucket_stamp >= window_low) && (bucket_stamp <= probe_stamp));
  assign over_age = !window_all && !in_window;

endmodule
