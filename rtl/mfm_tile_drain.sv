// Drain sequencer of one region
//
// At the start the region's occupancy is copied here and cleared in the bitmap
// in the same cycle. The candidate register always holds the next occupied row
// with its slots and whether it is the last, so a taken candidate is replaced
// in the following cycle. An empty region gives one candidate with no slots,
// which becomes the lone done beat.
module mfm_tile_drain
  import mfm_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             start_ctx,
  input  logic             start_region,
  input  logic [127:0]     start_slots,
  input  logic             take,
  output logic             busy,
  output logic             candidate_valid,
  output logic [ROW_W-1:0] candidate_row,
  output logic [1:0]       candidate_slots,
  output logic             candidate_last
);

  logic                ctx;
  logic                region;
  logic [1:0]          remaining [64];
  logic [63:0]         row_used;
  logic [63:0]         below_used;
  logic [63:0]         first;
  logic [BUCKET_W-1:0] first_bucket;
  logic [1:0]          first_slots;
  logic                first_only;
  logic                load;
  logic [BUCKET_W-1:0] candidate_bucket;
  logic                mask_clk;

  // lowest occupied row still to read, as a one-hot word
  always_comb begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      row_used[bucket] = |remaining[bucket];
    end
    below_used = row_used << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      below_used = below_used | (below_used << span);
    end
    first = row_used & ~below_used;
    first_only = ~|(row_used & below_used);
    first_bucket = '0;
    first_slots = 2'b00;
    for (int bucket = 0; bucket < 64; bucket++) begin
      first_bucket = first_bucket | (6'(bucket) & {BUCKET_W{first[bucket]}});
      first_slots = first_slots | (remaining[bucket] & {2{first[bucket]}});
    end
  end

  assign load = busy & (~candidate_valid | (take & ~candidate_last));

  // state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      candidate_valid <= 1'b0;
    end else if (take && candidate_last) begin
      busy <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (load) begin
      candidate_valid <= 1'b1;
    end
  end

  // copy of the region and the candidate row
  mfm_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (start) begin
      ctx <= start_ctx;
      region <= start_region;
      for (int bucket = 0; bucket < 64; bucket++) begin
        remaining[bucket] <= start_slots[2*bucket +: 2];
      end
    end else if (load) begin
      candidate_bucket <= first_bucket;
      candidate_slots <= first_slots;
      candidate_last <= first_only;
      for (int bucket = 0; bucket < 64; bucket++) begin
        if (first[bucket]) begin
          remaining[bucket] <= 2'b00;
        end
      end
    end
  end

  assign candidate_row = {ctx, region, candidate_bucket};

endmodule
