// Drain assembler. A map starts with the ingress's drain pulse. Each cycle
// one drain beat is taken from the tiles' drain FIFOs, round robin, into a
// pick register, and its pair is packed into the beat register. A full beat
// is held back until the next pair or the map's end is known, so that the
// last beat of a map can carry tlast. After the fourth done the held beat
// (full, half or empty) leaves with tlast.
module mfm_drain_assembler
  import mfm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            stream_hold,

  // map start from the ingress
  input  logic                            map_start,
  input  logic                            map_overflow,

  // drain FIFO heads
  input  logic [BANKS-1:0]                drain_not_empty,
  input  logic [BANKS-1:0]                drain_has_entry,
  input  logic [BANKS-1:0]                drain_done,
  input  logic [BANKS-1:0][KEY_W-1:0]     drain_key,
  input  logic [BANKS-1:0][VALUE_W-1:0]   drain_value,
  input  logic [BANKS-1:0][TAG_W-1:0]     drain_tag,
  output logic [BANKS-1:0]                drain_pop,

  // beats to the output slice
  output logic                            beat_valid,
  input  logic                            beat_ready,
  output logic [255:0]                    beat_data,
  output logic [1:0]                      beat_keep,
  output logic                            beat_last,
  output logic [30:0]                     beat_user
);

  localparam int PAIR_W = KEY_W + VALUE_W;

  // map state
  logic                  busy;
  logic                  overflow;
  logic [2:0]            done_count;
  logic                  all_done;

  // pick register
  logic                  pick_valid;
  logic                  pick_has_entry;
  logic                  pick_done;
  logic [PAIR_W-1:0]     pick_pair;
  logic [TAG_W-1:0]      pick_tag;

  // beat register
  logic [1:0]            held_pairs;
  logic [PAIR_W-1:0]     slot0_pair;
  logic [TAG_W-1:0]      slot0_tag;
  logic [PAIR_W-1:0]     slot1_pair;
  logic [TAG_W-1:0]      slot1_tag;

  logic                  offer_ok;
  logic                  held_full;
  logic                  pick_take;
  logic                  pack_pair;
  logic                  finish;
  logic                  pick_enable;
  logic                  any_pick;
  logic [BANKS-1:0]      grant;
  logic                  selected_has_entry;
  logic                  selected_done;
  logic [PAIR_W-1:0]     selected_pair;
  logic [TAG_W-1:0]      selected_tag;
  logic                  pick_clk;
  logic                  slot0_clk;
  logic                  slot1_clk;
  logic                  show_slot0;
  logic                  show_slot1;

  // hand-off conditions
  assign offer_ok = beat_ready && !stream_hold;
  assign held_full = (held_pairs == 2'd2);
  assign pick_take = pick_valid && (!(pick_has_entry && held_full) || offer_ok);
  assign pack_pair = pick_take && pick_has_entry;
  assign finish = all_done && offer_ok;

  // pick from the drain FIFOs
  assign pick_enable = busy && !all_done && (!pick_valid || pick_take);

  mfm_return_arbiter #(
    .WAYS (BANKS)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (drain_not_empty),
    .advance     (pick_enable),
    .grant       (grant)
  );

  assign drain_pop = pick_enable ? grant : '0;
  assign any_pick = pick_enable && (|drain_not_empty);

  always_comb begin
    selected_has_entry = 1'b0;
    selected_done = 1'b0;
    selected_pair = '0;
    selected_tag = '0;
    for (int tile = 0; tile < BANKS; tile++) begin
      if (grant[tile]) begin
        selected_has_entry |= drain_has_entry[tile];
        selected_done |= drain_done[tile];
        selected_pair |= {drain_value[tile], drain_key[tile]};
        selected_tag |= drain_tag[tile];
      end
    end
  end

  mfm_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (any_pick),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_has_entry <= selected_has_entry;
    pick_done <= selected_done;
    pick_pair <= selected_pair;
    pick_tag <= selected_tag;
  end

  // pack into the beat register
  mfm_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (pack_pair && (held_pairs != 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  mfm_clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (pack_pair && (held_pairs == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_pair <= pick_pair;
    slot0_tag <= pick_tag;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_pair <= pick_pair;
    slot1_tag <= pick_tag;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      overflow <= 1'b0;
      done_count <= '0;
      all_done <= 1'b0;
      pick_valid <= 1'b0;
      held_pairs <= '0;
    end else begin
      if (map_start) begin
        busy <= 1'b1;
        overflow <= map_overflow;
        done_count <= '0;
        all_done <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
        all_done <= 1'b0;
      end else if (pick_take && pick_done) begin
        done_count <= done_count + 1'b1;
        all_done <= (done_count == 3'd3);
      end

      if (any_pick) begin
        pick_valid <= 1'b1;
      end else if (pick_take) begin
        pick_valid <= 1'b0;
      end

      if (finish) begin
        held_pairs <= '0;
      end else if (pack_pair) begin
        held_pairs <= (held_pairs == 2'd1) ? 2'd2 : 2'd1;
      end
    end
  end

  // beat out: a full beat when a new pair displaces it, the rest at the end
  assign beat_valid = (pack_pair && held_full) || finish;
  assign beat_last = finish;
  assign show_slot0 = (held_pairs != 2'd0);
  assign show_slot1 = held_full;
  assign beat_keep = {show_slot1, show_slot0};
  assign beat_data = {slot1_pair & {PAIR_W{show_slot1}}, slot0_pair & {PAIR_W{show_slot0}}};
  assign beat_user = {slot1_tag & {TAG_W{show_slot1}}, slot0_tag & {TAG_W{show_slot0}}, overflow};

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // one map at a time, and nothing drains outside a map
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      assert (!(map_start && busy));
      assert (!(all_done && pick_valid));
    end
  end

endmodule
