// CRC-32C of {1'b0, tag, key} in two pipeline stages, equal to entry_hash
module mfm_crc32c
  import mfm_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // bytes 0 to 4 (key[39:0]), taken when first_enable is set
  input  logic        first_enable,
  input  logic [39:0] first_bytes,

  // bytes 5 to 9 ({1'b0, tag, key[63:40]}), held by the caller's first stage
  input  logic        last_enable,
  input  logic [39:0] last_bytes,

  output logic [31:0] hash
);

  logic        first_clk;
  logic        last_clk;
  logic [31:0] first_next;
  logic [31:0] first_crc;
  logic [31:0] last_next;

  // first five bytes from the initial value
  always_comb begin
    first_next = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      first_next = crc32c_byte(first_next, first_bytes[8*byte_index +: 8]);
    end
  end

  mfm_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_crc <= first_next;
  end

  // last five bytes and final inversion
  always_comb begin
    last_next = first_crc;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      last_next = crc32c_byte(last_next, last_bytes[8*byte_index +: 8]);
    end
    last_next = ~last_next;
  end

  mfm_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (last_enable),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    hash <= last_next;
  end

endmodule
