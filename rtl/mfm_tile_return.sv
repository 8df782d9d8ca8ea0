// Return bus output register with room for the second beat of a row
module mfm_tile_return
  import mfm_tile_pkg::*;
(
  input  logic  clk,
  input  logic  reset_n,
  input  logic  scan_en,
  input  logic  first_enable,
  input  logic  first_valid,
  input  beat_t first,
  input  logic  second_valid,
  input  beat_t second,
  output logic  ret_valid,
  output beat_t ret
);

  logic  pending_valid;
  beat_t pending;
  logic  out_clk;
  logic  pending_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      ret_valid <= pending_valid | first_valid;
      pending_valid <= second_valid;
    end
  end

  // output register
  mfm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pending_valid | first_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ret <= pending_valid ? pending : first;
  end

  // second beat of a full row
  mfm_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (second_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= second;
  end

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // the scheduler keeps the cycle after a two-beat row free of first beats
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) !(pending_valid && first_valid));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) !(pending_valid && second_valid));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) first_valid |-> first_enable);

endmodule
