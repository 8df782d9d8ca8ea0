// Return router. Each tile's registered return bus is split by kind into a
// drain FIFO for the drain assembler and a move FIFO for the move merge
// (missed entries travel with the moves). Both are as deep as the tile's
// credits of that kind, and every pop sends one credit back to the tile.
module mfm_return_router
  import mfm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // return buses after the spine
  input  logic [BANKS-1:0]                ret_valid,
  input  logic [BANKS-1:0][1:0]           ret_kind,
  input  logic [BANKS-1:0]                ret_has_entry,
  input  logic [BANKS-1:0]                ret_done,
  input  logic [BANKS-1:0]                ret_ctx,
  input  logic [BANKS-1:0][KEY_W-1:0]     ret_key,
  input  logic [BANKS-1:0][VALUE_W-1:0]   ret_value,
  input  logic [BANKS-1:0][SEQ_W-1:0]     ret_seq,
  input  logic [BANKS-1:0][TAG_W-1:0]     ret_tag,
  output logic [BANKS-1:0]                ret_drain_credit,
  output logic [BANKS-1:0]                ret_move_credit,

  // drain FIFO heads
  output logic [BANKS-1:0]                drain_not_empty,
  output logic [BANKS-1:0]                drain_has_entry,
  output logic [BANKS-1:0]                drain_done,
  output logic [BANKS-1:0][KEY_W-1:0]     drain_key,
  output logic [BANKS-1:0][VALUE_W-1:0]   drain_value,
  output logic [BANKS-1:0][TAG_W-1:0]     drain_tag,
  input  logic [BANKS-1:0]                drain_pop,

  // move FIFO heads
  output logic [BANKS-1:0]                move_not_empty,
  output logic [BANKS-1:0]                move_missed,
  output logic [BANKS-1:0]                move_has_entry,
  output logic [BANKS-1:0]                move_done,
  output logic [BANKS-1:0]                move_ctx,
  output logic [BANKS-1:0][KEY_W-1:0]     move_key,
  output logic [BANKS-1:0][VALUE_W-1:0]   move_value,
  output logic [BANKS-1:0][SEQ_W-1:0]     move_seq,
  output logic [BANKS-1:0][TAG_W-1:0]     move_tag,
  input  logic [BANKS-1:0]                move_pop
);

  localparam int DRAIN_W = 2 + KEY_W + VALUE_W + TAG_W;
  localparam int MOVE_W = 4 + KEY_W + VALUE_W + SEQ_W + TAG_W;

  for (genvar tile = 0; tile < BANKS; tile++) begin : g_tile
    logic               drain_push;
    logic               move_push;
    logic [DRAIN_W-1:0] drain_entry;
    logic [MOVE_W-1:0]  move_entry;

    // split by kind
    assign drain_push = ret_valid[tile] && (ret_kind[tile] == KIND_DRAIN);
    assign move_push = ret_valid[tile] && (ret_kind[tile] != KIND_DRAIN);

    mfm_return_fifo #(
      .WIDTH (DRAIN_W),
      .DEPTH (RET_DRAIN_CREDITS)
    ) u_drain_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (drain_push),
      .push_data ({ret_has_entry[tile], ret_done[tile], ret_tag[tile], ret_value[tile], ret_key[tile]}),
      .pop       (drain_pop[tile]),
      .not_empty (drain_not_empty[tile]),
      .head      (drain_entry)
    );

    assign drain_has_entry[tile] = drain_entry[DRAIN_W-1];
    assign drain_done[tile] = drain_entry[DRAIN_W-2];
    assign drain_tag[tile] = drain_entry[KEY_W+VALUE_W +: TAG_W];
    assign drain_value[tile] = drain_entry[KEY_W +: VALUE_W];
    assign drain_key[tile] = drain_entry[0 +: KEY_W];

    mfm_return_fifo #(
      .WIDTH (MOVE_W),
      .DEPTH (RET_MOVE_CREDITS)
    ) u_move_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (move_push),
      .push_data ({ret_kind[tile] == KIND_MISSED, ret_has_entry[tile], ret_done[tile], ret_ctx[tile],
                   ret_seq[tile], ret_tag[tile], ret_value[tile], ret_key[tile]}),
      .pop       (move_pop[tile]),
      .not_empty (move_not_empty[tile]),
      .head      (move_entry)
    );

    assign move_missed[tile] = move_entry[MOVE_W-1];
    assign move_has_entry[tile] = move_entry[MOVE_W-2];
    assign move_done[tile] = move_entry[MOVE_W-3];
    assign move_ctx[tile] = move_entry[MOVE_W-4];
    assign move_seq[tile] = move_entry[KEY_W+VALUE_W+TAG_W +: SEQ_W];
    assign move_tag[tile] = move_entry[KEY_W+VALUE_W +: TAG_W];
    assign move_value[tile] = move_entry[KEY_W +: VALUE_W];
    assign move_key[tile] = move_entry[0 +: KEY_W];
  end

  // credits back to the tiles, one per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_drain_credit <= '0;
      ret_move_credit <= '0;
    end else begin
      ret_drain_credit <= drain_pop;
      ret_move_credit <= move_pop;
    end
  end

endmodule
