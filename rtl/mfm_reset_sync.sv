// Core reset synchronizer. The first two stages assert at once and release
// on the clock; two plain stages behind them make the assertion synchronous
// too, so that every register enters reset on the same edge. Test mode
// hands the pin straight to the logic through one kit cell.
module mfm_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  // The bypass is an instantiated AND-OR cell, kept through synthesis and
  // layout. Synthesis otherwise built the mux with a consensus term of the
  // pin and the last stage, which tied the raw reset to the logic in the
  // functional mode too.
  logic functional_mode;

  assign functional_mode = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (stage4_n),
    .Y  (reset_out_n)
  );

endmodule
