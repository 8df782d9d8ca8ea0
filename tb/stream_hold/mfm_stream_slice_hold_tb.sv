// Stream slice's skid register under the stream hold, with the slice alone
module mfm_stream_slice_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_W = 31 + 1 + 2 + 256;
  localparam int SETTLE_CYCLES = 20;
  localparam int MAX_CYCLES = 100000;

  logic         clk;
  logic         rst_n;
  logic         stream_hold;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [1:0]   beat_keep;
  logic         beat_last;
  logic [30:0]  beat_user;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [30:0]  m_axis_tuser;
  logic         m_axis_tready;
  logic         last_accepted;
  logic         overflow_accepted;
  logic [1:0]   pairs_accepted;

  mfm_stream_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .stream_hold       (stream_hold),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tready     (m_axis_tready),
    .last_accepted     (last_accepted),
    .overflow_accepted (overflow_accepted),
    .pairs_accepted    (pairs_accepted)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  string                test_name;
  int                   seed;
  int                   cycle;
  logic [BEAT_W-1:0]    source[$];
  logic [BEAT_W-1:0]    expected[$];
  bit                   source_first;
  bit                   sink_first;
  bit                   offered;
  bit                   hold_next;
  bit                   hold_applied;
  bit                   stalled;
  logic [BEAT_W-1:0]    stalled_beat;
  int                   ready_mode;
  int                   ready_percent;
  int                   ready_stop;
  int                   taken;
  int                   begins;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $fatal(1, "%s", reason);
  endfunction

  // Beats of one map, the last with tlast. Only the last can be half full.
  function automatic void queue_map(input int beats);
    logic [BEAT_W-1:0] beat;
    for (int index = 0; index < beats; index++) begin
      beat = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
              $urandom(), $urandom()};
      beat[258] = (index == beats - 1);
      beat[257:256] = (index == beats - 1) ? 2'($urandom_range(1, 3)) : 2'b11;
      source.push_back(beat);
      expected.push_back(beat);
    end
  endfunction

  function automatic logic [BEAT_W-1:0] presented();
    return {m_axis_tuser, m_axis_tlast, m_axis_tkeep[16], m_axis_tkeep[0], m_axis_tdata};
  endfunction

  // The source stands in for the drain assembler: it offers only when the
  // slice has room, and no map's first beat while the hold is set.
  always @(negedge clk) begin
    cycle++;

    // transfers at the last rising edge
    if (offered) begin
      source_first = source[0][258];
      void'(source.pop_front());
    end
    if (stalled && (m_axis_tvalid !== 1'b1 || presented() !== stalled_beat)) begin
      fail("stream beat changed or withdrawn before tready");
    end
    if (m_axis_tvalid === 1'b1 && !stalled) begin
      if (expected.size() == 0 || presented() !== expected[0]) begin
        fail("stream beat out of order or not sent");
      end
      if (sink_first) begin
        begins++;
        if (hold_applied) begin
          fail("map begun while the stream hold is set");
        end
      end
    end

    // next cycle
    stream_hold = hold_next;
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = 1'b0;
      default: m_axis_tready = ($urandom_range(99) < ready_percent);
    endcase
    if (ready_stop >= 0 && taken >= ready_stop) begin
      m_axis_tready = 1'b0;
    end
    offered = rst_n && source.size() > 0 && beat_ready && !(stream_hold && source_first);
    beat_valid = offered;
    {beat_user, beat_last, beat_keep, beat_data} = offered ? source[0] : '0;
    hold_applied = stream_hold;
    stalled = m_axis_tvalid && !m_axis_tready;
    stalled_beat = presented();
    if (m_axis_tvalid && m_axis_tready) begin
      sink_first = expected[0][258];
      void'(expected.pop_front());
      taken++;
    end

    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // the skid register full, with `left` beats not yet offered
  task automatic wait_skid(input int left);
    int waited;
    waited = 0;
    while (dut.skid_valid !== 1'b1 || source.size() != left) begin
      @(negedge clk);
      if (++waited > SETTLE_CYCLES) begin
        fail("bench error: no beat reached the skid register");
      end
    end
  endtask

  task automatic wait_taken(input int count, input string what);
    int waited;
    waited = 0;
    while (taken < count) begin
      @(negedge clk);
      if (++waited > 4 * SETTLE_CYCLES) begin
        fail($sformatf("%s: %0d of %0d beats taken", what, taken, count));
      end
    end
  endtask

  // A map's first beat waits in the skid register while the previous map's
  // tlast beat is stalled in the main register.
  task automatic run_skid_first();
    ready_stop = 2;
    queue_map(3);
    queue_map(2);
    wait_skid(1);
    hold_next = 1'b1;
    wait_cycles(2);
    ready_stop = -1;
    wait_taken(3, "tlast beat ahead of the skid register");
    wait_cycles(SETTLE_CYCLES);
    if (taken != 3 || m_axis_tvalid !== 1'b0 || dut.skid_valid !== 1'b1) begin
      fail("first beat in the skid register not held");
    end
    hold_next = 1'b0;
    wait_taken(5, "map after the hold cleared");
  endtask

  // A beat inside a map in the skid register goes on, and the next map waits.
  task automatic run_skid_inside();
    ready_stop = 2;
    queue_map(6);
    queue_map(2);
    wait_skid(4);
    hold_next = 1'b1;
    wait_cycles(2);
    ready_stop = -1;
    wait_taken(6, "map held in the skid register");
    wait_cycles(SETTLE_CYCLES);
    if (taken != 6) begin
      fail("map begun while the stream hold is set");
    end
    hold_next = 1'b0;
    wait_taken(8, "map after the hold cleared");
  endtask

  // maps of one to five beats, tready and the hold at random
  task automatic run_random();
    int maps;
    maps = 0;
    for (int round = 0; round < 400; round++) begin
      queue_map(1 + $urandom_range(4));
      maps++;
      ready_mode = $urandom_range(2);
      ready_percent = 20 + $urandom_range(80);
      if ($urandom_range(3) == 0) begin
        hold_next = !hold_next;
      end
      wait_cycles($urandom_range(12));
    end
    hold_next = 1'b0;
    ready_mode = 0;
    while (expected.size() > 0) begin
      wait_cycles(1);
    end
    if (begins != maps) begin
      fail($sformatf("%0d maps begun of %0d", begins, maps));
    end
  endtask

  initial begin
    test_name = "skid_first";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycle = 0;
    source_first = 1'b1;
    sink_first = 1'b1;
    offered = 1'b0;
    hold_applied = 1'b0;
    stalled = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    ready_stop = -1;
    taken = 0;
    begins = 0;
    hold_next = 1'b0;
    stream_hold = 1'b0;
    beat_valid = 1'b0;
    m_axis_tready = 1'b1;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    case (test_name)
      "skid_first": run_skid_first();
      "skid_inside": run_skid_inside();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(SETTLE_CYCLES);
    if (expected.size() != 0 || source.size() != 0) begin
      fail("beats left over");
    end
    $display("%0d beats in %0d maps checked", taken, begins);
    $display("BENCH PASS");
    $finish;
  end

endmodule
