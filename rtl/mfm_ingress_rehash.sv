// Rehash buffer and engine front end. Moved and missed entries from the
// merge are stored in a free slot; every cycle one eligible entry is picked
// and hashed again on its own CRC before it goes to its bank's arbiter.
// Space for every entry was reserved before its request was issued, so a
// beat never finds the buffer full.
module mfm_ingress_rehash
  import mfm_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // merge beat port
  input  logic                 mv_valid,
  input  logic                 mv_missed,
  input  logic                 mv_has_entry,
  input  logic                 mv_done,
  input  logic [1:0]           mv_tile,
  input  logic                 mv_ctx,
  input  logic [KEY_W-1:0]     mv_key,
  input  logic [VALUE_W-1:0]   mv_value,
  input  logic [SEQ_W-1:0]     mv_seq,
  input  logic [TAG_W-1:0]     mv_tag,

  // registered beat for the map controller
  output logic                 beat_valid,
  output logic                 beat_missed,
  output logic                 beat_has_entry,
  output logic                 beat_done,
  output logic [1:0]           beat_tile,
  output logic                 beat_ctx,

  // per context: missed entries stored now are final, missed entries may go
  input  logic [1:0]           sealed,
  input  logic [1:0]           missed_go,

  // entry at the bank arbiters
  output logic                 word_valid,
  output logic                 word_missed,
  output logic                 word_final,
  output logic                 word_ctx,
  output logic [158:0]         word_data,
  output logic [7:0]           word_hash,
  input  logic                 word_pop
);

  localparam int DATA_W = KEY_W + VALUE_W + SEQ_W + TAG_W;

  logic                              beat_clk;
  logic [DATA_W-1:0]                 beat_data;

  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_missed;
  logic [ENTRIES-1:0]                entry_final;
  logic [ENTRIES-1:0]                entry_ctx;
  logic [ENTRIES-1:0][DATA_W-1:0]    entry_data;

  logic                              store;
  logic [ENTRIES-1:0]                free_slot;
  logic [ENTRIES-1:0]                eligible;
  logic [ENTRIES-1:0]                pick_slot;
  logic                              pick;
  logic                              pick_missed;
  logic                              pick_final;
  logic                              pick_ctx;
  logic [DATA_W-1:0]                 pick_data;

  logic                              picked_valid;
  logic                              picked_missed;
  logic                              picked_final;
  logic                              picked_ctx;
  logic [DATA_W-1:0]                 picked_data;
  logic                              first_valid;
  logic                              first_missed;
  logic                              first_final;
  logic                              first_ctx;
  logic [DATA_W-1:0]                 first_data;
  logic [31:0]                       hash;

  logic                              last_stall;
  logic                              first_advance;
  logic                              picked_advance;
  logic                              picked_clk;
  logic                              first_clk;
  logic                              last_clk;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mv_valid;
    end
  end

  mfm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (mv_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_missed <= mv_missed;
    beat_has_entry <= mv_has_entry;
    beat_done <= mv_done;
    beat_tile <= mv_tile;
    beat_ctx <= mv_ctx;
    beat_data <= {mv_tag, mv_seq, mv_value, mv_key};
  end

  // slot for a stored beat: lowest free
  assign store = beat_valid & (beat_missed | beat_has_entry);

  always_comb begin
    free_slot = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (!entry_valid[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  // pick: lowest eligible slot
  assign last_stall = word_valid & ~word_pop;
  assign first_advance = first_valid & ~last_stall;
  assign picked_advance = picked_valid & (~first_valid | first_advance);

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      eligible[slot] = entry_valid[slot] & (~entry_missed[slot] | missed_go[entry_ctx[slot]]);
    end
    pick_slot = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        pick_slot = '0;
        pick_slot[slot] = 1'b1;
      end
    end
  end

  assign pick = (|eligible) & (~picked_valid | picked_advance);

  always_comb begin
    pick_missed = 1'b0;
    pick_final = 1'b0;
    pick_ctx = 1'b0;
    pick_data = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      pick_missed = pick_missed | (pick_slot[slot] & entry_missed[slot]);
      pick_final = pick_final | (pick_slot[slot] & entry_final[slot]);
      pick_ctx = pick_ctx | (pick_slot[slot] & entry_ctx[slot]);
      pick_data = pick_data | ({DATA_W{pick_slot[slot]}} & entry_data[slot]);
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(pick_slot & {ENTRIES{pick}})) | (free_slot & {ENTRIES{store}});
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic              slot_clk;
    logic              slot_missed;
    logic              slot_final;
    logic              slot_ctx;
    logic [DATA_W-1:0] slot_data;

    mfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & free_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_missed <= beat_missed;
      slot_final <= sealed[beat_ctx];
      slot_ctx <= beat_ctx;
      slot_data <= beat_data;
    end

    assign entry_missed[slot] = slot_missed;
    assign entry_final[slot] = slot_final;
    assign entry_ctx[slot] = slot_ctx;
    assign entry_data[slot] = slot_data;
  end

  // picked, first hash stage, last hash stage
  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
      first_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      picked_valid <= pick | (picked_valid & ~picked_advance);
      first_valid <= picked_advance | (first_valid & ~first_advance);
      word_valid <= first_advance | last_stall;
    end
  end

  mfm_clock_gate u_picked_gate (
    .clk       (clk),
    .enable    (pick),
    .scan_en   (scan_en),
    .gated_clk (picked_clk)
  );

  always_ff @(posedge picked_clk) begin
    picked_missed <= pick_missed;
    picked_final <= pick_final;
    picked_ctx <= pick_ctx;
    picked_data <= pick_data;
  end

  mfm_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (picked_advance),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_missed <= picked_missed;
    first_final <= picked_final;
    first_ctx <= picked_ctx;
    first_data <= picked_data;
  end

  mfm_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (first_advance),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    word_missed <= first_missed;
    word_final <= first_final;
    word_ctx <= first_ctx;
    word_data <= first_data;
  end

  mfm_crc32c u_crc (
    .clk          (clk),
    .scan_en      (scan_en),
    .first_enable (picked_advance),
    .first_bytes  (picked_data[39:0]),
    .last_enable  (first_advance),
    .last_bytes   ({1'b0, first_data[DATA_W-1 -: TAG_W], first_data[KEY_W-1:40]}),
    .hash         (hash)
  );

  assign word_hash = hash[7:0];

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // storage never overflows: every stored beat had space reserved
  buffer_space : assert property (@(posedge clk) disable iff (reset || !reset_seen[1])
    store |-> (|free_slot));

endmodule
