// Stream counters in the core clock domain, read through Gray copies.
// A beat can carry two pairs, but a Gray count may step only once a cycle to
// cross bit by bit, so accepted pairs wait in a small backlog that the pair
// counter works off one a cycle. The assembler packs at most one pair a
// cycle, so the backlog stays below the pairs that the slice can hold.
module mfm_stream_counters #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             last_accepted,
  input  logic             overflow_accepted,
  input  logic [1:0]       pairs_accepted,
  output logic [WIDTH-1:0] maps_gray,
  output logic [WIDTH-1:0] overflow_maps_gray,
  output logic [WIDTH-1:0] pairs_gray
);

  logic [3:0] backlog;
  logic       pair_step;
  logic [2:0] count_reset_n;

  // The Gray counters clear four edges after the core reset, so that the
  // register block has seen the reset, and reads 0, before any bit of a
  // counter changes. Cleared on one edge, the bits cross apart and an fclk
  // edge between them would read a count that never existed.
  always_ff @(posedge clk) begin
    count_reset_n <= {count_reset_n[1:0], rst_n};
  end

  // maps and flagged maps
  mfm_gray_counter #(
    .WIDTH (WIDTH)
  ) u_maps (
    .clk       (clk),
    .rst_n     (count_reset_n[2]),
    .scan_en   (scan_en),
    .increment (last_accepted),
    .gray      (maps_gray)
  );

  mfm_gray_counter #(
    .WIDTH (WIDTH)
  ) u_overflow_maps (
    .clk       (clk),
    .rst_n     (count_reset_n[2]),
    .scan_en   (scan_en),
    .increment (overflow_accepted),
    .gray      (overflow_maps_gray)
  );

  // pairs, one step a cycle
  assign pair_step = (backlog != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      backlog <= backlog + 4'(pairs_accepted[0]) + 4'(pairs_accepted[1]) - 4'(pair_step);
    end
  end

  mfm_gray_counter #(
    .WIDTH (WIDTH)
  ) u_pairs (
    .clk       (clk),
    .rst_n     (count_reset_n[2]),
    .scan_en   (scan_en),
    .increment (pair_step),
    .gray      (pairs_gray)
  );

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      assert (backlog < 4'd14);
    end
  end

endmodule
