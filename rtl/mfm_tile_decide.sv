// Replace decision of a probe on one bucket row
//
// Both slots are compared with the probe's key and tag at once, and a match
// wins over a free slot. The row to write is merged here, so the other slot
// goes back to the SRAM as it was read. The occupancy bits say which slots hold
// entries, not the stored valid bits, because a drain clears only the bitmap.
module mfm_tile_decide
  import mfm_pkg::*;
  import mfm_tile_pkg::*;
(
  input  logic [2*KEY_W-1:0]       key_row,
  input  logic [2*VALUE_W-1:0]     value_row,
  input  logic [2*META_SLOT_W-1:0] meta_row,
  input  logic [1:0]               slots,
  input  logic [KEY_W-1:0]         key,
  input  logic [VALUE_W-1:0]       value,
  input  logic [SEQ_W-1:0]         seq,
  input  logic [TAG_W-1:0]         tag,
  input  logic                     replace_only,
  input  logic                     last_bucket,
  output logic                     write,
  output logic                     add,
  output logic                     recirculate,
  output logic [2:0]               outcome,
  output logic [1:0]               write_slots,
  output logic [1:0]               slots_next,
  output logic [2*KEY_W-1:0]       key_data,
  output logic [2*VALUE_W-1:0]     value_data,
  output logic [2*META_SLOT_W-1:0] meta_data
);

  logic [1:0] match;
  logic [1:0] newer;
  logic       hit;
  logic       hit_newer;
  logic       free;
  logic [1:0] free_slot;
  logic [1:0] hit_slot;
  logic       replace;

  // slot compares
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [SEQ_W-1:0] stored_seq;
    logic [TAG_W-1:0] stored_tag;

    assign stored_seq = meta_row[META_SLOT_W*slot+TAG_W +: SEQ_W];
    assign stored_tag = meta_row[META_SLOT_W*slot +: TAG_W];
    assign match[slot] = slots[slot] & (key_row[KEY_W*slot +: KEY_W] == key) & (stored_tag == tag);

    mfm_seq_compare u_seq_compare (
      .new_seq    (seq),
      .stored_seq (stored_seq),
      .newer      (newer[slot])
    );
  end

  assign hit = |match;
  assign hit_slot = match[0] ? 2'b01 : 2'b10;
  assign hit_newer = match[0] ? newer[0] : newer[1];
  assign free = ~&slots;
  assign free_slot = slots[0] ? 2'b10 : 2'b01;

  // outcome
  assign replace = hit & hit_newer;
  assign add = ~hit & free & ~replace_only;
  assign write = replace | add;
  assign recirculate = ~hit & ~free & ~last_bucket;

  always_comb begin
    if (hit) begin
      outcome = replace ? OUT_REPLACED : OUT_KEPT;
    end else if (replace_only) begin
      outcome = OUT_MISSED;
    end else if (free) begin
      outcome = OUT_ADDED;
    end else begin
      outcome = OUT_DROPPED;
    end
  end

  // merged row
  assign write_slots = replace ? hit_slot : (add ? free_slot : 2'b00);
  assign slots_next = slots | (add ? free_slot : 2'b00);

  for (genvar slot = 0; slot < 2; slot++) begin : g_merge
    assign key_data[KEY_W*slot +: KEY_W] = write_slots[slot] ? key : key_row[KEY_W*slot +: KEY_W];
    assign value_data[VALUE_W*slot +: VALUE_W] = write_slots[slot] ? value : value_row[VALUE_W*slot +: VALUE_W];
    assign meta_data[META_SLOT_W*slot +: META_SLOT_W] = write_slots[slot] ? {1'b1, seq, tag} : meta_row[META_SLOT_W*slot +: META_SLOT_W];
  end

endmodule
