// Request queue of the tile, written straight from the request bus
//
// The entries are the tile's input register: the bus goes into them with only
// the clock gate's enable in front. Pointers are one-hot, and both the head and
// the entry behind it are presented, so the occupancy of whichever becomes the
// head can be looked up a cycle early.
module mfm_tile_fifo
  import mfm_pkg::*;
  import mfm_tile_pkg::*;
(
  input  logic     clk,
  input  logic     reset_n,
  input  logic     scan_en,
  input  logic     push,
  input  request_t push_request,
  input  logic     pop,
  output logic     head_valid,
  output request_t head,
  output logic             next_valid,
  output logic [ROW_W-1:0] next_row
);

  localparam int DEPTH = TILE_FIFO_DEPTH;
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  request_t         entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] after_select;
  logic [LEVEL_W-1:0] count;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     gated_clk;
    request_t stored;

    mfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_request;
    end

    assign entry[i] = stored;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= after_select;
      end
      count <= count + LEVEL_W'(push) - LEVEL_W'(pop);
    end
  end

  assign after_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  // head and the row of the entry behind it
  always_comb begin
    head = '0;
    next_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {$bits(request_t){read_select[i]}});
      next_row = next_row | ({entry[i].ctx, entry[i].region, entry[i].bucket} & {ROW_W{after_select[i]}});
    end
  end

  assign head_valid = count != '0;
  assign next_valid = count > LEVEL_W'(1);

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // credit discipline of the sender
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) push |-> count < LEVEL_W'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen[1]) pop |-> head_valid);

endmodule
