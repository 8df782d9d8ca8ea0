// Shared sizes and codes of the map-field materializer
package mfm_pkg;

  // entry fields
  localparam int KEY_W = 64;
  localparam int VALUE_W = 64;
  localparam int SEQ_W = 16;
  localparam int TAG_W = 15;
  localparam int LANE_W = 160;
  localparam int DESC_W = 32;
  localparam int COUNT_W = 30;

  // banks and rows
  localparam int BANKS = 4;
  localparam int BUCKET_W = 6;
  localparam int ROW_W = 8;
  localparam int MAP_LIMIT = 384;

  // request operations
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_MOVE_INSERT = 2'd1;
  localparam logic [1:0] OP_MOVE_READ = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  // region sizes in buckets per bank: 8, 16, 32, 64
  localparam logic [1:0] SIZE_8 = 2'd0;
  localparam logic [1:0] SIZE_16 = 2'd1;
  localparam logic [1:0] SIZE_32 = 2'd2;
  localparam logic [1:0] SIZE_64 = 2'd3;

  // insert outcomes on the result bus
  localparam logic [2:0] OUT_ADDED = 3'd0;
  localparam logic [2:0] OUT_REPLACED = 3'd1;
  localparam logic [2:0] OUT_KEPT = 3'd2;
  localparam logic [2:0] OUT_DROPPED = 3'd3;
  localparam logic [2:0] OUT_MISSED = 3'd4;

  // kinds of return beats
  localparam logic [1:0] KIND_DRAIN = 2'd0;
  localparam logic [1:0] KIND_MOVE = 2'd1;
  localparam logic [1:0] KIND_MISSED = 2'd2;

  // credit loops
  localparam int TILE_FIFO_DEPTH = 6;
  localparam int RET_DRAIN_CREDITS = 4;
  localparam int RET_MOVE_CREDITS = 4;

  // scan chains per level
  localparam int TILE_CHAINS = 6;
  localparam int INGRESS_CHAINS = 14;
  localparam int TOP_CLK_CHAINS = 10;
  localparam int TOP_FCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * TILE_CHAINS + INGRESS_CHAINS + TOP_CLK_CHAINS + TOP_FCLK_CHAINS;

  // CRC-32C (Castagnoli), reflected, one byte
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  // hash of an entry: key bytes low first, then {1'b0, tag} low byte first
  function automatic logic [31:0] entry_hash(input logic [KEY_W-1:0] key, input logic [TAG_W-1:0] tag);
    logic [31:0] crc;
    logic [79:0] message;
    message = {1'b0, tag, key};
    crc = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 10; byte_index++) begin
      crc = crc32c_byte(crc, message[8*byte_index +: 8]);
    end
    return ~crc;
  endfunction

  // buckets per bank of a size code
  function automatic logic [6:0] size_buckets(input logic [1:0] size);
    return 7'd8 << size;
  endfunction

endpackage
