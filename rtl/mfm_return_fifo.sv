// Return FIFO of one tile and kind, as deep as the tile's credits for it
module mfm_return_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;

  // storage, one gated bank per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] stored;

    mfm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (int'(write_ptr) == index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // pointers and fill count
  assign count_next = count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (int'(write_ptr) == DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (int'(read_ptr) == DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      not_empty <= (count_next != '0);
    end
  end

  assign head = entry[read_ptr];

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // the sender holds a credit for every push
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      assert (!(push && !pop && int'(count) == DEPTH));
      assert (!(pop && count == '0));
    end
  end

endmodule
