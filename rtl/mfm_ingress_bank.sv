// Bank arbiter, request queue and request output register for one tile.
// The rehash word, a move-read and a drain request win over lane words in
// that order; lane words share the slot round robin. The queue head moves to
// the output register whenever the tile has a credit for it.
module mfm_ingress_bank
  import mfm_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int REQ_W = 172
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // sources
  input  logic                        rehash_valid,
  input  logic [REQ_W-1:0]            rehash_request,
  input  logic                        move_read_valid,
  input  logic [REQ_W-1:0]            move_read_request,
  input  logic                        drain_valid,
  input  logic [REQ_W-1:0]            drain_request,
  input  logic [3:0]                  lane_valid,
  input  logic [3:0][REQ_W-1:0]       lane_request,
  output logic                        rehash_grant,
  output logic                        move_read_grant,
  output logic                        drain_grant,
  output logic [3:0]                  lane_grant,
  output logic                        can_write,

  // tile side
  input  logic                        credit,
  output logic                        req_valid,
  output logic [REQ_W-1:0]            req
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]             write_pointer;
  logic [PTR_W-1:0]             read_pointer;
  logic [FILL_W-1:0]           count;
  logic [2**PTR_W-1:0][REQ_W-1:0] entry;
  logic                         out_clk;
  logic [1:0]                   round_robin;
  logic [2:0]                   credits;

  logic                         pop;
  logic                         write;
  logic                         lane_free;
  logic [3:0]                   lane_pick;
  logic [REQ_W-1:0]             write_data;

  // queue state
  assign pop = (count != '0) & (credits != '0);
  assign can_write = (count != FILL_W'(DEPTH)) | pop;

  // fixed priority, then round robin over the lanes
  assign rehash_grant = rehash_valid & can_write;
  assign move_read_grant = move_read_valid & ~rehash_valid & can_write;
  assign drain_grant = drain_valid & ~rehash_valid & ~move_read_valid & can_write;
  assign lane_free = ~rehash_valid & ~move_read_valid & ~drain_valid & can_write;

  always_comb begin
    lane_pick = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (lane_valid[2'(round_robin + 2'(offset))]) begin
        lane_pick = '0;
        lane_pick[2'(round_robin + 2'(offset))] = 1'b1;
      end
    end
  end

  assign lane_grant = lane_pick & {4{lane_free}};
  assign write = rehash_grant | move_read_grant | drain_grant | (|lane_grant);

  always_comb begin
    write_data = ({REQ_W{rehash_grant}} & rehash_request)
               | ({REQ_W{move_read_grant}} & move_read_request)
               | ({REQ_W{drain_grant}} & drain_request);
    for (int lane = 0; lane < 4; lane++) begin
      write_data = write_data | ({REQ_W{lane_grant[lane]}} & lane_request[lane]);
    end
  end

  // pointers, count, credits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 3'(TILE_FIFO_DEPTH);
      round_robin <= '0;
      req_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == PTR_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + FILL_W'(write) - FILL_W'(pop);
      credits <= credits + 3'(credit) - 3'(pop);
      if (|lane_grant) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_grant[lane]) begin
            round_robin <= 2'(lane + 1);
          end
        end
      end
      req_valid <= pop;
    end
  end

  // queue entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [REQ_W-1:0] entry_data;

    mfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_pointer == PTR_W'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entry[slot] = entry_data;
  end

  // rows that the pointer can name but never reaches read as zero, so that
  // no read of the queue is left undefined
  for (genvar slot = DEPTH; slot < 2**PTR_W; slot++) begin : g_spare
    assign entry[slot] = '0;
  end

  // request output register
  mfm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    req <= entry[read_pointer];
  end

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // credit loop bounds
  credit_bounds : assert property (@(posedge clk) disable iff (reset || !reset_seen[1])
    (credits <= 3'(TILE_FIFO_DEPTH)) && !(credit && !pop && credits == 3'(TILE_FIFO_DEPTH)));

endmodule
