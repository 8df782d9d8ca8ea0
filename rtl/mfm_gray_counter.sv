// Event counter with a registered Gray copy for a crossing bit by bit
module mfm_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;
  logic             count_clk;

  mfm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (increment || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  assign binary_next = binary + 1'b1;

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      binary <= '0;
      gray <= '0;
    end else begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
