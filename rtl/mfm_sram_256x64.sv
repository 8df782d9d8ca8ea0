// 256 x 64 single-port SRAM
module mfm_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  // The macro is clocked only in the cycles that access it, from the same
  // request as its chip enable. The gate is open in scan shift and test mode.
  logic macro_clk;

  mfm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en | test_mode),
    .gated_clk (macro_clk)
  );

  // The array is kept quiet in test mode, so that scan shift cannot write it.
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable & ~test_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
