// Core reset synchronizer. The first two stages assert at once and release
// on the clock; two plain stages behind them make the assertion synchronous
// too, so that every register enters reset on the same edge.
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

  // test mode hands the pin straight to the logic
  assign reset_out_n = test_mode ? reset_in_n : stage4_n;

endmodule
