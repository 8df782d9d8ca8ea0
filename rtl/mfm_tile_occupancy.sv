// Occupancy bitmap of the tile's 256 rows, two slots a row
//
// The bitmap is the authority on which slots hold entries. It is kept in four
// clock-gated groups, one per (ctx, region), so a drained region is cleared in
// one cycle. Three row lookups serve the probe in the read stage and the queue
// head and the entry behind it.
module mfm_tile_occupancy
  import mfm_pkg::*;
  import mfm_tile_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // updates
  input  logic             group_enable [4],
  input  logic             set_enable,
  input  logic [ROW_W-1:0] set_row,
  input  logic [1:0]       set_slots,
  input  logic             fast_enable,
  input  logic [ROW_W-1:0] fast_row,
  input  logic             clear_enable,
  input  logic [ROW_W-1:0] clear_row,
  input  logic             region_clear,
  input  logic [1:0]       region_select,

  // reads
  output logic [127:0]     region_slots,
  input  logic [ROW_W-1:0] probe_row,
  output logic [1:0]       probe_slots,
  input  logic [ROW_W-1:0] head_row,
  output logic [1:0]       head_slots,
  input  logic [ROW_W-1:0] next_row,
  output logic [1:0]       next_slots
);

  logic [1:0] occupied [ROWS];

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic gated_clk;
    logic region_reset;

    assign region_reset = ~reset_n | region_clear & region_select == 2'(group);

    mfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[group] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar row = 64 * group; row < 64 * (group + 1); row++) begin : g_row
      logic [1:0] set_mask;
      logic [1:0] clear_mask;
      logic [1:0] slots;

      assign set_mask = (set_enable && set_row == ROW_W'(row) ? set_slots : 2'b00)
                      | (fast_enable && fast_row == ROW_W'(row) ? 2'b01 : 2'b00);
      assign clear_mask = clear_enable && clear_row == ROW_W'(row) ? 2'b11 : 2'b00;

      always_ff @(posedge gated_clk) begin
        if (region_reset) begin
          slots <= 2'b00;
        end else begin
          slots <= (slots & ~clear_mask) | set_mask;
        end
      end

      assign occupied[row] = slots;
    end
  end

  // lookups
  assign probe_slots = occupied[probe_row];
  assign head_slots = occupied[head_row];
  assign next_slots = occupied[next_row];

  always_comb begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      region_slots[2*bucket +: 2] = occupied[{region_select, 6'(bucket)}];
    end
  end

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // an update lands only in a group whose clock runs
  for (genvar group = 0; group < 4; group++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1])
      (set_enable && set_row[7:6] == 2'(group) || fast_enable && fast_row[7:6] == 2'(group)
       || clear_enable && clear_row[7:6] == 2'(group) || region_clear && region_select == 2'(group))
      |-> group_enable[group]);
  end

endmodule
