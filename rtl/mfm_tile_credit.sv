// Return credits of one beat kind
//
// The count holds the credits that no read has reserved yet. A grant reserves
// the beats its row will give, and a replace-only probe that ends without a
// MISSED beat hands its reserved credit back.
module mfm_tile_credit #(
  parameter int INITIAL = 4
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       returned,
  input  logic [1:0] reserve,
  input  logic       release_one,
  output logic [2:0] available
);

  logic       returned_q;
  logic [3:0] total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned_q <= 1'b0;
      available <= 3'(INITIAL);
    end else begin
      returned_q <= returned;
      available <= total[2:0];
    end
  end

  assign total = {1'b0, available} + 4'(returned_q) + 4'(release_one) - {2'b00, reserve};

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // never below zero, never more than were issued
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) {1'b0, reserve} <= available);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) total <= 4'(INITIAL));

endmodule
