// One parse lane: input register with skid slot, then the two hash stages
module mfm_ingress_lane
  import mfm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // lane port
  input  logic                    in_valid,
  input  logic [LANE_W-1:0]       in_data,
  output logic                    in_ready,

  // closing on a word two maps ahead of its context
  input  logic [1:0]              word_far,
  input  logic [1:0]              held_released,

  // word captured at the last edge, and the map it belongs to
  output logic                    fresh_valid,
  output logic                    fresh_ctx,
  input  logic [1:0]              fresh_epoch,

  // settled words held in the lane (head, skid, first stage, last stage)
  output logic [3:0]              slot_valid,
  output logic [3:0]              slot_ctx,
  output logic [3:0][1:0]         slot_epoch,

  // word at the bank arbiters
  output logic                    word_valid,
  output logic [LANE_W-1:0]       word_data,
  output logic [7:0]              word_hash,
  output logic [1:0]              word_epoch,
  input  logic                    word_pop
);

  localparam int CTX_BIT = KEY_W + VALUE_W + SEQ_W;

  logic              head_valid;
  logic              head_fresh;
  logic [1:0]        head_epoch;
  logic [LANE_W-1:0] head_data;
  logic              skid_valid;
  logic              skid_fresh;
  logic [1:0]        skid_epoch;
  logic [LANE_W-1:0] skid_data;
  logic              first_valid;
  logic [1:0]        first_epoch;
  logic [LANE_W-1:0] first_data;
  logic              last_valid;
  logic [1:0]        last_epoch;
  logic [LANE_W-1:0] last_data;
  logic [31:0]       hash;

  logic              accept;
  logic              last_stall;
  logic              first_advance;
  logic              head_advance;
  logic              head_load;
  logic              skid_load;
  logic              skid_valid_next;
  logic              far_hold;
  logic              far_ctx;
  logic              far_hold_next;
  logic [1:0]        head_word_epoch;
  logic [1:0]        skid_word_epoch;
  logic              head_clk;
  logic              skid_clk;
  logic              first_clk;
  logic              last_clk;

  // flow control
  assign accept = in_valid & in_ready;
  assign last_stall = last_valid & ~word_pop;
  assign first_advance = first_valid & ~last_stall;
  assign head_advance = head_valid & (~first_valid | first_advance);
  assign head_load = (accept & (~head_valid | head_advance)) | (head_advance & skid_valid);
  assign skid_load = accept & head_valid & ~head_advance;
  assign skid_valid_next = ~head_advance & (skid_valid | skid_load);

  // A word of a map two ahead of its context's current one keeps the lane
  // closed until the context's held map has drained, so that no word of the
  // other context queues behind it.
  assign far_hold_next = (accept & word_far[in_data[CTX_BIT]]) | (far_hold & ~held_released[far_ctx]);

  // map of a fresh word arrives one cycle after capture
  assign head_word_epoch = head_fresh ? fresh_epoch : head_epoch;
  assign skid_word_epoch = skid_fresh ? fresh_epoch : skid_epoch;
  assign fresh_valid = head_fresh | skid_fresh;
  assign fresh_ctx = head_fresh ? head_data[CTX_BIT] : skid_data[CTX_BIT];

  // control flops
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
      far_hold <= 1'b0;
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      first_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next & ~far_hold_next;
      far_hold <= far_hold_next;
      head_valid <= head_advance ? (skid_valid | accept) : (head_valid | accept);
      head_fresh <= accept & (~head_valid | head_advance);
      skid_valid <= skid_valid_next;
      skid_fresh <= skid_load;
      first_valid <= head_advance | (first_valid & ~first_advance);
      last_valid <= first_advance | last_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      far_ctx <= in_data[CTX_BIT];
    end
    head_epoch <= (head_advance & skid_valid) ? skid_word_epoch : head_word_epoch;
    skid_epoch <= skid_word_epoch;
    if (head_advance) begin
      first_epoch <= head_word_epoch;
    end
    if (first_advance) begin
      last_epoch <= first_epoch;
    end
  end

  // word registers
  mfm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  mfm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  mfm_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (head_advance),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= head_data;
  end

  mfm_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (first_advance),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= first_data;
  end

  // hash of {1'b0, tag, key}
  mfm_crc32c u_crc (
    .clk          (clk),
    .scan_en      (scan_en),
    .first_enable (head_advance),
    .first_bytes  (head_data[39:0]),
    .last_enable  (first_advance),
    .last_bytes   ({1'b0, first_data[LANE_W-1 -: TAG_W], first_data[KEY_W-1:40]}),
    .hash         (hash)
  );

  // outputs
  assign word_valid = last_valid;
  assign word_data = last_data;
  assign word_hash = hash[7:0];
  assign word_epoch = last_epoch;

  assign slot_valid = {last_valid, first_valid, skid_valid & ~skid_fresh, head_valid & ~head_fresh};
  assign slot_ctx = {last_data[CTX_BIT], first_data[CTX_BIT], skid_data[CTX_BIT], head_data[CTX_BIT]};
  assign slot_epoch = {last_epoch, first_epoch, skid_epoch, head_epoch};

endmodule
