// AHB-Lite register block on the fabric clock. Transfers take no wait
// states: a write is decoded in its address phase and lands at the end of
// its data phase, and a read loads hrdata at the end of its address phase.
// Reads see the value after a write still in its data phase. The fabric
// reset is synchronous to fclk and used as it comes, so the block leaves
// reset together with its master. Core counters arrive as Gray codes and
// cross bit by bit.
module mfm_regs #(
  parameter int COUNT_W = 16
) (
  input  logic               fclk,
  input  logic               frst_n,
  input  logic               scan_en,

  // AHB-Lite slave
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // core domain
  input  logic               core_rst_n,
  input  logic [COUNT_W-1:0] maps_gray,
  input  logic [COUNT_W-1:0] overflow_maps_gray,
  input  logic [COUNT_W-1:0] pairs_gray,
  output logic               stream_hold
);

  localparam logic [31:0] ID_VALUE = 32'h4D464D01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // word offsets
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_MAPS = 10'd3;
  localparam logic [9:0] WORD_OVERFLOW_MAPS = 10'd4;
  localparam logic [9:0] WORD_PAIRS = 10'd5;
  localparam logic [9:0] WORD_SCRATCH = 10'd6;

  logic               transfer;
  logic [9:0]         word;
  logic [3:0]         byte_enable;
  logic               write_ctrl;
  logic               write_scratch;
  logic [3:0]         write_bytes;
  logic               ctrl_hold;
  logic               ctrl_hold_next;
  logic [31:0]        scratch_next;
  logic [3:0]         scratch_clk;
  logic               read_clk;
  logic [31:0]        read_word;
  logic               core_running;
  logic [2:0]         running_delay;
  logic               counts_valid;
  logic [COUNT_W-1:0] maps_sync;
  logic [COUNT_W-1:0] overflow_maps_sync;
  logic [COUNT_W-1:0] pairs_sync;
  logic [COUNT_W-1:0] maps;
  logic [COUNT_W-1:0] overflow_maps;
  logic [COUNT_W-1:0] pairs;

  function automatic logic [COUNT_W-1:0] gray_to_binary(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] binary;
    for (int index = 0; index < COUNT_W; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign word = ahb_haddr[11:2];

  always_comb begin
    case (ahb_hsize)
      3'd0: byte_enable = 4'b0001 << ahb_haddr[1:0];
      3'd1: byte_enable = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      write_ctrl <= 1'b0;
      write_scratch <= 1'b0;
      write_bytes <= '0;
    end else begin
      write_ctrl <= transfer && ahb_hwrite && (word == WORD_CTRL);
      write_scratch <= transfer && ahb_hwrite && (word == WORD_SCRATCH);
      write_bytes <= byte_enable;
    end
  end

  // data phase writes
  assign ctrl_hold_next = (write_ctrl && write_bytes[0]) ? ahb_hwdata[0] : ctrl_hold;

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      ctrl_hold <= 1'b0;
    end else begin
      ctrl_hold <= ctrl_hold_next;
    end
  end

  assign stream_hold = ctrl_hold;

  for (genvar lane = 0; lane < 4; lane++) begin : g_scratch
    logic [7:0] stored;

    assign scratch_next[8*lane +: 8] = (write_scratch && write_bytes[lane]) ? ahb_hwdata[8*lane +: 8] : stored;

    mfm_clock_gate u_scratch_gate (
      .clk       (fclk),
      .enable    ((write_scratch && write_bytes[lane]) || !frst_n),
      .scan_en   (scan_en),
      .gated_clk (scratch_clk[lane])
    );

    always_ff @(posedge scratch_clk[lane]) begin
      if (!frst_n) begin
        stored <= '0;
      end else begin
        stored <= ahb_hwdata[8*lane +: 8];
      end
    end
  end

  // core crossings
  mfm_sync u_core_reset_sync (
    .clk      (fclk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  for (genvar index = 0; index < COUNT_W; index++) begin : g_count_sync
    mfm_sync u_maps_sync (
      .clk      (fclk),
      .data_in  (maps_gray[index]),
      .data_out (maps_sync[index])
    );

    mfm_sync u_overflow_maps_sync (
      .clk      (fclk),
      .data_in  (overflow_maps_gray[index]),
      .data_out (overflow_maps_sync[index])
    );

    mfm_sync u_pairs_sync (
      .clk      (fclk),
      .data_in  (pairs_gray[index]),
      .data_out (pairs_sync[index])
    );
  end

  // Counters read 0 from the cycle in which the core reset is seen until
  // three cycles after its release is seen. The core clears them four clk
  // edges after the reset, and the wait covers those edges and the bits'
  // crossing, so a read never decodes a mixture of the old count and 0.
  always_ff @(posedge fclk) begin
    running_delay <= {running_delay[1:0], core_running};
  end

  assign counts_valid = core_running && (&running_delay);
  assign maps = counts_valid ? gray_to_binary(maps_sync) : '0;
  assign overflow_maps = counts_valid ? gray_to_binary(overflow_maps_sync) : '0;
  assign pairs = counts_valid ? gray_to_binary(pairs_sync) : '0;

  // read data, loaded at the end of the address phase
  always_comb begin
    read_word = '0;
    case (word)
      WORD_ID: read_word = ID_VALUE;
      WORD_CTRL: read_word[0] = ctrl_hold_next;
      WORD_STATUS: read_word[0] = !core_running;
      WORD_MAPS: read_word[COUNT_W-1:0] = maps;
      WORD_OVERFLOW_MAPS: read_word[COUNT_W-1:0] = overflow_maps;
      WORD_PAIRS: read_word[COUNT_W-1:0] = pairs;
      WORD_SCRATCH: read_word = scratch_next;
      default: read_word = '0;
    endcase
  end

  mfm_clock_gate u_read_gate (
    .clk       (fclk),
    .enable    ((transfer && !ahb_hwrite) || !frst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!frst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_word;
    end
  end

endmodule
