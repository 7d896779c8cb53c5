// Room, release mask and eviction for one probe against one view of a bucket.
module stage_bucket_check #(
  parameter int SLOTS = 8
) (
  input  logic                                enable,
  input  logic                                release_probe,
  input  logic [SLOTS-1:0]                    probe_slot,     // one-hot
  input  logic [SLOTS-1:0]                    release_range,  // slots up to the released one
  input  logic                                same_tag,
  input  logic                                other_epoch,
  input  logic                                over_age,
  input  logic [SLOTS-1:0]                    bucket_valid,
  output logic                                room,
  output logic                                started,        // insert empties or reclaims the bucket
  output logic                                stale,
  output logic                                evicted,        // release finds its bucket over age
  output logic [SLOTS-1:0]                    release_mask,
  output logic [SLOTS-1:0]                    valid_after
);

  logic                  occupied;
  logic                  slot_free;
  logic                  joins;
  logic                  releases;
  logic [SLOTS-1:0]      insert_after;
  logic [SLOTS-1:0]      release_after;

  // BUCKET STATE
  assign occupied = |bucket_valid;
  assign slot_free = !(|(bucket_valid & probe_slot));

  // INSERT
  // An over-age bucket of the probe's own tag is reclaimed rather than joined, so its stamp is renewed.
  assign stale = occupied && (other_epoch || over_age);
  assign started = !occupied || stale;
  assign joins = same_tag && slot_free;
  assign room = enable && !release_probe && (started || joins);
  assign insert_after = started ? probe_slot : (bucket_valid | probe_slot);

  // RELEASE
  assign releases = enable && release_probe && occupied && same_tag;
  assign evicted = releases && over_age;
  assign release_mask = (releases && !over_age) ? (bucket_valid & release_range) : '0;
  assign release_after = evicted ? '0 : (bucket_valid & ~release_mask);

  assign valid_after = release_probe ? release_after : insert_after;

endmodule
