// Round-robin arbiter over the return FIFOs: the search starts one past the
// last grant taken
module mfm_return_arbiter #(
  parameter int WAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [WAYS-1:0]         request,
  input  logic                    advance,
  output logic [WAYS-1:0]         grant
);

  localparam int INDEX_W = $clog2(WAYS);

  logic [INDEX_W-1:0] start;
  logic [INDEX_W-1:0] grant_index;
  logic               found;

  // first request at or after start; WAYS is a power of two, so the index
  // wraps by itself
  always_comb begin
    logic [INDEX_W-1:0] index;
    grant = '0;
    grant_index = '0;
    found = 1'b0;
    for (int offset = 0; offset < WAYS; offset++) begin
      index = start + INDEX_W'(offset);
      if (!found && request[index]) begin
        found = 1'b1;
        grant[index] = 1'b1;
        grant_index = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (advance && found) begin
      start <= grant_index + 1'b1;
    end
  end

endmodule
