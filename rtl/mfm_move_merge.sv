// Move merge: one beat a cycle from the tiles' move FIFOs, round robin
module mfm_move_merge
  import mfm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // move FIFO heads
  input  logic [BANKS-1:0]                move_not_empty,
  input  logic [BANKS-1:0]                move_missed,
  input  logic [BANKS-1:0]                move_has_entry,
  input  logic [BANKS-1:0]                move_done,
  input  logic [BANKS-1:0]                move_ctx,
  input  logic [BANKS-1:0][KEY_W-1:0]     move_key,
  input  logic [BANKS-1:0][VALUE_W-1:0]   move_value,
  input  logic [BANKS-1:0][SEQ_W-1:0]     move_seq,
  input  logic [BANKS-1:0][TAG_W-1:0]     move_tag,
  output logic [BANKS-1:0]                move_pop,

  // merged beat register
  output logic                            mv_valid,
  output logic                            mv_missed,
  output logic                            mv_has_entry,
  output logic                            mv_done,
  output logic [1:0]                      mv_tile,
  output logic                            mv_ctx,
  output logic [KEY_W-1:0]                mv_key,
  output logic [VALUE_W-1:0]              mv_value,
  output logic [SEQ_W-1:0]                mv_seq,
  output logic [TAG_W-1:0]                mv_tag
);

  logic [BANKS-1:0]   grant;
  logic [1:0]         grant_index;
  logic               any_move;
  logic               beat_clk;
  logic               selected_missed;
  logic               selected_has_entry;
  logic               selected_done;
  logic               selected_ctx;
  logic [KEY_W-1:0]   selected_key;
  logic [VALUE_W-1:0] selected_value;
  logic [SEQ_W-1:0]   selected_seq;
  logic [TAG_W-1:0]   selected_tag;

  // arbitration
  mfm_return_arbiter #(
    .WAYS (BANKS)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (move_not_empty),
    .advance     (1'b1),
    .grant       (grant)
  );

  assign any_move = |move_not_empty;
  assign move_pop = grant;

  // beat select
  always_comb begin
    grant_index = '0;
    selected_missed = 1'b0;
    selected_has_entry = 1'b0;
    selected_done = 1'b0;
    selected_ctx = 1'b0;
    selected_key = '0;
    selected_value = '0;
    selected_seq = '0;
    selected_tag = '0;
    for (int tile = 0; tile < BANKS; tile++) begin
      if (grant[tile]) begin
        grant_index |= 2'(tile);
        selected_missed |= move_missed[tile];
        selected_has_entry |= move_has_entry[tile];
        selected_done |= move_done[tile];
        selected_ctx |= move_ctx[tile];
        selected_key |= move_key[tile];
        selected_value |= move_value[tile];
        selected_seq |= move_seq[tile];
        selected_tag |= move_tag[tile];
      end
    end
  end

  // output register
  mfm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (any_move),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_valid <= 1'b0;
    end else begin
      mv_valid <= any_move;
    end
  end

  always_ff @(posedge beat_clk) begin
    mv_missed <= selected_missed;
    mv_has_entry <= selected_has_entry;
    mv_done <= selected_done;
    mv_tile <= grant_index;
    mv_ctx <= selected_ctx;
    mv_key <= selected_key;
    mv_value <= selected_value;
    mv_seq <= selected_seq;
    mv_tag <= selected_tag;
  end

endmodule
