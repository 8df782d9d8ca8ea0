// Output register slice of the stream. The stream ports come from the main
// register, and a skid register takes the beat that arrives while the host
// writer stalls, so that tready only reaches the main register's load. The
// accepted beats are registered as events for the drain hand-shake and the
// counters.
module mfm_stream_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stream_hold,

  // beats from the drain assembler
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_keep,
  input  logic         beat_last,
  input  logic [30:0]  beat_user,

  // AXI4-Stream master
  output logic         m_axis_tvalid,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [30:0]  m_axis_tuser,
  input  logic         m_axis_tready,

  // accepted beats
  output logic         last_accepted,
  output logic         overflow_accepted,
  output logic [1:0]   pairs_accepted
);

  localparam int BEAT_W = 31 + 1 + 2 + 256;

  logic              main_valid;
  logic [BEAT_W-1:0] main_beat;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic [BEAT_W-1:0] in_beat;
  logic              main_load;
  logic              main_fill;
  logic              accept;
  logic              main_clk;
  logic              skid_clk;
  logic [1:0]        main_keep;

  assign in_beat = {beat_user, beat_last, beat_keep, beat_data};
  assign beat_ready = !skid_valid;
  assign accept = main_valid && m_axis_tready;

  // main register: empty or taken this cycle
  assign main_load = !main_valid || m_axis_tready;
  assign main_fill = skid_valid ? !stream_hold : beat_valid;

  mfm_clock_gate u_main_gate (
    .clk       (clk),
    .enable    ((main_load && main_fill) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat[255:0] <= skid_valid ? skid_beat[255:0] : in_beat[255:0];
    main_beat[BEAT_W-1:259] <= skid_valid ? skid_beat[BEAT_W-1:259] : in_beat[BEAT_W-1:259];
  end

  // tlast and tkeep are known from reset on
  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_beat[258:256] <= '0;
    end else begin
      main_beat[258:256] <= skid_valid ? skid_beat[258:256] : in_beat[258:256];
    end
  end

  // skid register: loaded with every beat taken, kept only if main is busy
  mfm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (beat_valid && !skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  // valid flags and accepted-beat events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_accepted <= 1'b0;
      overflow_accepted <= 1'b0;
      pairs_accepted <= '0;
    end else begin
      if (main_load) begin
        main_valid <= main_fill;
        skid_valid <= skid_valid && stream_hold;
      end else begin
        skid_valid <= skid_valid || beat_valid;
      end
      last_accepted <= accept && main_beat[258];
      overflow_accepted <= accept && main_beat[258] && main_beat[259];
      pairs_accepted <= accept ? main_beat[257:256] : 2'b00;
    end
  end

  // stream ports
  assign main_keep = main_beat[257:256];
  assign m_axis_tvalid = main_valid;
  assign m_axis_tdata = main_beat[255:0];
  assign m_axis_tkeep = {{16{main_keep[1]}}, {16{main_keep[0]}}};
  assign m_axis_tlast = main_beat[258];
  assign m_axis_tuser = main_beat[289:259];

  // checks start at the second reset sample, as gate-level runs begin in a random state
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // the assembler offers a beat only when there is room for it
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      assert (!(beat_valid && skid_valid));
    end
  end

endmodule
