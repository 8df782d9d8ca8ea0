// Stream hold of the revised design at the top's ports, checked against the transaction model
module mfm_stream_hold_tb;
  import mfm_pkg::*;
  import mfm_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MAPS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4D464D02;

  // A CTRL write reaches the core through a two-stage synchronizer, so the
  // main register loads under the new value from the third clk edge after
  // the write's data phase ends. Earlier loads may see either value.
  localparam int SYNC_EDGES = 3;

  // maps that end this close may leave in either order
  localparam int ORDER_SLACK = 8;

  localparam int READY_AFTER_RESET_CYCLES = 16;
  localparam int FINISH_CYCLES = 4000;
  localparam longint MAX_EDGES = 200000;

  // design ports
  logic                   clk;
  logic                   fclk;
  logic                   rst_n;
  logic                   frst_n;
  logic [LANES-1:0]       lane_valid;
  logic [LANE_W-1:0]      lane_data [LANES];
  logic [LANES-1:0]       lane_ready;
  logic                   desc_valid;
  logic [DESC_W-1:0]      desc_data;
  logic                   desc_ready;
  logic                   m_axis_tvalid;
  logic [255:0]           m_axis_tdata;
  logic [31:0]            m_axis_tkeep;
  logic                   m_axis_tlast;
  logic [30:0]            m_axis_tuser;
  logic                   m_axis_tready;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  mfm dut (
    .clk           (clk),
    .fclk          (fclk),
    .rst_n         (rst_n),
    .frst_n        (frst_n),
    .lane0_valid   (lane_valid[0]),
    .lane0_data    (lane_data[0]),
    .lane0_ready   (lane_ready[0]),
    .lane1_valid   (lane_valid[1]),
    .lane1_data    (lane_data[1]),
    .lane1_ready   (lane_ready[1]),
    .lane2_valid   (lane_valid[2]),
    .lane2_data    (lane_data[2]),
    .lane2_ready   (lane_ready[2]),
    .lane3_valid   (lane_valid[3]),
    .lane3_data    (lane_data[3]),
    .lane3_ready   (lane_ready[3]),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Messages

  class hold_message;
    string     name;
    bit        ctx;
    int        previous;
    int        words_total;
    int        words_accepted;
    bit        desc_accepted;
    bit        complete;
    bit        streamed;
    bit        discarded;
    longint    end_edge;
    longint    begin_edge;
    longint    streamed_edge;
    map_expect expected;

    function new(input string message_name, input bit message_ctx, input int previous_index);
      name = message_name;
      ctx = message_ctx;
      previous = previous_index;
      words_total = 0;
      words_accepted = 0;
      desc_accepted = 1'b0;
      complete = 1'b0;
      streamed = 1'b0;
      discarded = 1'b0;
      end_edge = 0;
      begin_edge = -1;
      streamed_edge = -1;
      expected = new();
    endfunction
  endclass

  typedef struct {
    int                message;
    logic [LANE_W-1:0] data;
  } port_item_t;

  typedef struct {
    longint data_edge;
    bit     value;
  } ctrl_write_t;

  hold_message messages[$];
  int          last_on_ctx[2];
  port_item_t  lane_queue[LANES][$];
  port_item_t  desc_queue[$];
  int          next_lane;
  ctrl_write_t ctrl_writes[$];

  // ---------------------------------------------------------------------
  // Run state

  string  test_name;
  int     seed;
  longint edges;
  bit     resetting;
  int     tready_mode;
  int     tready_percent;
  int     tready_stop_beat;

  // stream sink
  pair_t  map_pairs[$];
  int     map_beats;
  bit     map_flag;
  longint map_begin_edge;
  int     begins;
  int     maps_checked;
  int     maps_since_reset;

  // values of the cycle ahead of the next rising edge
  logic [LANES-1:0] lane_taken;
  bit               desc_taken;
  bit               beat_taken;
  bit               beat_stalled;
  logic [255:0]     beat_data;
  logic [31:0]      beat_keep;
  logic             beat_last;
  logic [30:0]      beat_user;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, edge %0d)", reason, test_name, edges);
    $fatal(1, "%s", reason);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // the fabric clock at twice the core period, its edges apart from the core clock's
  initial begin
    fclk = 1'b0;
    #0.37;
    forever #1.25 fclk = ~fclk;
  end

  always @(posedge clk) begin
    edges++;
  end

  // ---------------------------------------------------------------------
  // Sending maps

  // Entries over `keys` distinct keys, each key at least once when there
  // are enough entries, sequence numbers in wire order.
  function automatic int send_map(input bit ctx, input string name, input int keys, input int entries);
    hold_message message;
    port_item_t  item;
    entry_t      pool[$];
    entry_t      entry;
    int          index;

    index = messages.size();
    message = new(name, ctx, last_on_ctx[ctx]);
    messages.push_back(message);
    last_on_ctx[ctx] = index;

    for (int key = 0; key < keys; key++) begin
      pool.push_back(make_entry({$urandom(), $urandom()}, 15'($urandom()), '0, '0));
    end
    for (int position = 0; position < entries; position++) begin
      entry = pool[(position < keys) ? position : $urandom_range(keys - 1)];
      entry.value = {$urandom(), $urandom()};
      entry.seq = 16'(position);
      item.message = index;
      item.data = {entry.tag, ctx, entry.seq, entry.value, entry.key};
      lane_queue[next_lane].push_back(item);
      next_lane = (next_lane + 1) % LANES;
      message.words_total++;
    end

    item.message = index;
    item.data = '0;
    item.data[DESC_W-1:0] = {1'b1, ctx, 30'(entries)};
    desc_queue.push_back(item);
    return index;
  endfunction

  // the parser starts a context's next map once the previous one is taken
  function automatic bit gate_open(input int index);
    int previous;
    previous = messages[index].previous;
    return !messages[index].discarded && (previous < 0 || messages[previous].complete || messages[previous].discarded);
  endfunction

  function automatic void note_complete(input int index);
    hold_message message;
    message = messages[index];
    if (!message.complete && message.desc_accepted && message.words_accepted == message.words_total) begin
      message.complete = 1'b1;
      message.end_edge = edges;
    end
  endfunction

  function automatic void accept_word(input int lane);
    port_item_t item;
    entry_t     entry;
    logic       ctx;
    item = lane_queue[lane].pop_front();
    {entry.tag, ctx, entry.seq, entry.value, entry.key} = item.data;
    messages[item.message].words_accepted++;
    messages[item.message].expected.add(entry);
    note_complete(item.message);
  endfunction

  function automatic void accept_desc();
    port_item_t item;
    item = desc_queue.pop_front();
    messages[item.message].desc_accepted = 1'b1;
    note_complete(item.message);
  endfunction

  function automatic void drive_ports();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      if (lane_queue[lane].size() > 0 && gate_open(lane_queue[lane][0].message)) begin
        lane_valid[lane] = 1'b1;
        lane_data[lane] = lane_queue[lane][0].data;
      end
    end
    desc_valid = 1'b0;
    desc_data = $urandom();
    if (desc_queue.size() > 0 && gate_open(desc_queue[0].message)) begin
      desc_valid = 1'b1;
      desc_data = desc_queue[0].data[DESC_W-1:0];
    end

    // tready_stop_beat stops the sink once that many beats of a map are taken
    case (tready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = 1'b0;
      default: m_axis_tready = ($urandom_range(99) < tready_percent);
    endcase
    if (tready_stop_beat >= 0 && map_beats >= tready_stop_beat) begin
      m_axis_tready = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // STREAM_HOLD as the core must see it

  // The hold binds a load at this edge when the last write settled by then
  // set it and no write still within its window clears it.
  function automatic bit hold_binds(input longint load_edge);
    bit binds;
    binds = 1'b0;
    foreach (ctrl_writes[position]) begin
      if (ctrl_writes[position].data_edge + SYNC_EDGES <= load_edge) begin
        binds = ctrl_writes[position].value;
      end
    end
    foreach (ctrl_writes[position]) begin
      if (ctrl_writes[position].data_edge + SYNC_EDGES > load_edge && ctrl_writes[position].data_edge < load_edge &&
          !ctrl_writes[position].value) begin
        binds = 1'b0;
      end
    end
    return binds;
  endfunction

  function automatic longint last_ctrl_edge();
    return (ctrl_writes.size() > 0) ? ctrl_writes[$].data_edge : -1;
  endfunction

  // ---------------------------------------------------------------------
  // Stream checking

  // A map ends once it is taken and the previous map of its context has
  // streamed, since the design holds a context's next map until then.
  function automatic longint effective_end(input int index);
    int previous;
    previous = messages[index].previous;
    if (previous >= 0 && !messages[previous].discarded) begin
      if (!messages[previous].streamed) begin
        return -1;
      end
      if (messages[previous].streamed_edge > messages[index].end_edge) begin
        return messages[previous].streamed_edge;
      end
    end
    return messages[index].end_edge;
  endfunction

  function automatic void finish_map();
    int     head;
    longint head_end;
    longint candidate_end;
    string  problem;
    string  head_problem;

    head = -1;
    head_end = 0;
    foreach (messages[index]) begin
      if (messages[index].complete && !messages[index].streamed && !messages[index].discarded) begin
        candidate_end = effective_end(index);
        if (candidate_end >= 0 && (head < 0 || candidate_end < head_end)) begin
          head = index;
          head_end = candidate_end;
        end
      end
    end
    if (head < 0) begin
      fail($sformatf("stream map of %0d pairs with no ended message", map_pairs.size()));
    end

    head_problem = "";
    foreach (messages[index]) begin
      if (messages[index].complete && !messages[index].streamed && !messages[index].discarded) begin
        candidate_end = effective_end(index);
        if (candidate_end >= 0 && candidate_end <= head_end + ORDER_SLACK) begin
          problem = messages[index].expected.check(map_pairs, map_flag);
          if (problem == "") begin
            messages[index].streamed = 1'b1;
            messages[index].streamed_edge = edges;
            messages[index].begin_edge = map_begin_edge;
            maps_checked++;
            maps_since_reset++;
            map_pairs.delete();
            map_beats = 0;
            return;
          end
          if (index == head) begin
            head_problem = problem;
          end
        end
      end
    end
    fail($sformatf("stream map of %0d pairs is not message %s: %s", map_pairs.size(), messages[head].name,
                   head_problem));
  endfunction

  function automatic void take_beat();
    pair_t pair;
    if (beat_keep != 32'h0 && beat_keep != 32'h0000FFFF && beat_keep != 32'hFFFFFFFF) begin
      fail($sformatf("tkeep %h", beat_keep));
    end
    if (beat_keep == 32'h0 && (!beat_last || map_beats != 0)) begin
      fail("empty beat that is not a whole empty map");
    end
    if (beat_keep == 32'h0000FFFF && !beat_last) begin
      fail("half beat without tlast");
    end
    if (map_beats == 0) begin
      map_flag = beat_user[0];
    end else if (beat_user[0] !== map_flag) begin
      fail("overflow bit changes within a map");
    end
    if (beat_keep[0]) begin
      pair.key = beat_data[63:0];
      pair.value = beat_data[127:64];
      pair.tag = beat_user[15:1];
      map_pairs.push_back(pair);
    end
    if (beat_keep[16]) begin
      pair.key = beat_data[191:128];
      pair.value = beat_data[255:192];
      pair.tag = beat_user[30:16];
      map_pairs.push_back(pair);
    end
    map_beats++;
    if (beat_last) begin
      finish_map();
    end
  endfunction

  // Once a cycle on the falling edge: complete the transfers of the rising
  // edge just passed, check the stream, then drive the next cycle.
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane]) begin
        accept_word(lane);
      end
    end
    if (desc_taken) begin
      accept_desc();
    end
    if (beat_taken) begin
      take_beat();
    end

    // a stalled beat stays, unless a core reset withdraws it
    if (beat_stalled && !resetting) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== beat_data || m_axis_tkeep !== beat_keep ||
          m_axis_tlast !== beat_last || m_axis_tuser !== beat_user) begin
        fail("stream beat changed or withdrawn before tready");
      end
    end

    // a map's first beat presented at this edge
    if (m_axis_tvalid === 1'b1 && !beat_stalled && map_beats == 0) begin
      begins++;
      map_begin_edge = edges;
      if (hold_binds(edges)) begin
        fail($sformatf("map begun while STREAM_HOLD is set (CTRL written at edge %0d)", last_ctrl_edge()));
      end
    end

    drive_ports();
    lane_taken = lane_valid & lane_ready;
    desc_taken = desc_valid && desc_ready;
    beat_taken = m_axis_tvalid && m_axis_tready;
    beat_stalled = m_axis_tvalid && !m_axis_tready;
    beat_data = m_axis_tdata;
    beat_keep = m_axis_tkeep;
    beat_last = m_axis_tlast;
    beat_user = m_axis_tuser;

    if (edges > MAX_EDGES) begin
      fail("watchdog: run too long");
    end
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time, driven on the falling edge

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom());
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
    ctrl_write_t write;
    @(negedge fclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = addr;
    @(negedge fclk);
    ahb_idle();
    ahb_hwdata = value;
    @(posedge fclk);
    if (addr == ADDR_CTRL) begin
      write.data_edge = edges;
      write.value = value[0];
      ctrl_writes.push_back(write);
    end
    @(negedge fclk);
    ahb_hwdata = $urandom();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    @(negedge fclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = addr;
    @(negedge fclk);
    ahb_idle();
    value = ahb_hrdata;
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s read %h, expected %h", what, value & mask, expected & mask));
    end
  endtask

  task automatic set_hold(input bit value);
    ahb_write(ADDR_CTRL, 32'(value));
  endtask

  // ---------------------------------------------------------------------
  // Run control

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_complete(input int index);
    int waited;
    waited = 0;
    while (!messages[index].complete) begin
      @(negedge clk);
      if (++waited > FINISH_CYCLES) begin
        fail($sformatf("bench error: map %s not taken in %0d cycles", messages[index].name, FINISH_CYCLES));
      end
    end
  endtask

  task automatic wait_streamed(input int index, input string what);
    int waited;
    waited = 0;
    while (!messages[index].streamed) begin
      @(negedge clk);
      if (++waited > FINISH_CYCLES) begin
        fail($sformatf("%s: map %s not streamed in %0d cycles", what, messages[index].name, FINISH_CYCLES));
      end
    end
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (map_beats < count) begin
      @(negedge clk);
      if (++waited > FINISH_CYCLES) begin
        fail($sformatf("bench error: %0d beats of a map not seen in %0d cycles", count, FINISH_CYCLES));
      end
    end
  endtask

  // No map may begin for this many cycles.
  task automatic expect_no_begin(input int cycles, input string what);
    int begins_at_start;
    begins_at_start = begins;
    wait_cycles(cycles);
    if (begins != begins_at_start) begin
      fail($sformatf("%s: %0d maps begun", what, begins - begins_at_start));
    end
  endtask

  // A map that had begun when the hold took force goes on to its tlast
  // beat with the hold still set.
  task automatic expect_finish_under_hold(input int index, input string what);
    wait_streamed(index, what);
    if (messages[index].streamed_edge < last_ctrl_edge() + SYNC_EDGES) begin
      fail($sformatf("bench error: map %s ended before the hold took force", messages[index].name));
    end
  endtask

  // Once the hold clears, the first beat that waits is presented within
  // the synchronizer's cycles.
  task automatic expect_resume();
    int     begins_at_start;
    longint cleared;
    begins_at_start = begins;
    set_hold(1'b0);
    cleared = last_ctrl_edge();
    while (begins == begins_at_start) begin
      @(negedge clk);
      #0.1;
      if (edges > cleared + SYNC_EDGES) begin
        fail($sformatf("no map begun %0d clk edges after STREAM_HOLD cleared", SYNC_EDGES));
      end
    end
  endtask

  task automatic check_maps_register();
    repeat (16) @(posedge fclk);
    ahb_expect(ADDR_MAPS, 32'(maps_since_reset & 16'hFFFF), 32'hFFFFFFFF, "MAPS");
  endtask

  // ---------------------------------------------------------------------
  // Core reset: whatever the design held is lost, and the bench drops the
  // maps it had not yet streamed.

  task automatic core_reset_enter();
    @(negedge clk);
    #0.21;
    rst_n = 1'b0;
    resetting = 1'b1;
    wait_cycles(8);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
    end
    desc_queue.delete();
    foreach (messages[index]) begin
      if (!messages[index].streamed) begin
        messages[index].discarded = 1'b1;
      end
    end
    last_on_ctx = '{-1, -1};
    map_pairs.delete();
    map_beats = 0;
    maps_since_reset = 0;
  endtask

  task automatic core_reset_exit();
    int waited;
    @(negedge clk);
    #0.33;
    rst_n = 1'b1;
    waited = 0;
    while (lane_ready !== '1 || desc_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > READY_AFTER_RESET_CYCLES) begin
        fail("ports not ready after the core reset");
      end
    end
    resetting = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Cases

  task automatic run_id();
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
    set_hold(1'b1);
    ahb_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL with STREAM_HOLD set");
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID with STREAM_HOLD set");
    set_hold(1'b0);
    ahb_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL with STREAM_HOLD clear");
  endtask

  // set before the maps come: nothing is presented until it clears
  task automatic run_before_first();
    int first;
    int second;
    int third;
    set_hold(1'b1);
    wait_cycles(8);
    first = send_map(1'b0, "held_first", 90, 200);
    second = send_map(1'b1, "held_second", 30, 30);
    wait_complete(first);
    wait_complete(second);
    third = send_map(1'b0, "held_third", 10, 24);
    expect_no_begin(400, "maps begun while STREAM_HOLD was set before them");
    if (m_axis_tvalid !== 1'b0) begin
      fail("stream beat presented while STREAM_HOLD was set before every map");
    end
    ahb_expect(ADDR_MAPS, 32'h0, 32'hFFFFFFFF, "MAPS while held");
    expect_resume();
    wait_streamed(first, "after STREAM_HOLD cleared");
    wait_streamed(second, "after STREAM_HOLD cleared");
    wait_streamed(third, "after STREAM_HOLD cleared");
  endtask

  // set while a map streams: it finishes to tlast, then nothing new
  task automatic run_mid_map();
    int streaming;
    int waiting;
    tready_mode = 2;
    tready_percent = 50;
    streaming = send_map(1'b1, "hold_in_map", 120, 240);
    wait_complete(streaming);
    waiting = send_map(1'b0, "hold_next", 40, 60);
    wait_beats(5);
    set_hold(1'b1);
    expect_finish_under_hold(streaming, "map begun before STREAM_HOLD stopped short of tlast");
    wait_complete(waiting);
    expect_no_begin(400, "map begun after the held map's tlast");
    tready_mode = 0;
    expect_resume();
    wait_streamed(waiting, "after STREAM_HOLD cleared");
  endtask

  // The write's data phase swept over the edges around a map's first beat.
  // Each trial counts from the drain start that the top hands to the
  // drain assembler, whose phase to the fabric clock varies from map to map.
  task automatic wait_drain_start();
    int waited;
    waited = 0;
    while (dut.map_start !== 1'b1) begin
      @(negedge clk);
      if (++waited > FINISH_CYCLES) begin
        fail("bench error: no drain start");
      end
    end
  endtask

  task automatic run_first_beat_sweep();
    longint start;
    longint lead;
    int     index;
    int     latency;
    int     begun_in_window;
    int     begun_before;
    int     held;
    string  leads;

    tready_mode = 0;
    index = send_map(1'b0, "sweep_calibration", 40, 40);
    wait_drain_start();
    start = edges;
    wait_streamed(index, "calibration map");
    latency = int'(messages[index].begin_edge - start);

    begun_in_window = 0;
    begun_before = 0;
    held = 0;
    leads = "";
    for (int round = 0; round < 3; round++) begin
      for (int delay = latency - 10; delay <= latency + 2; delay++) begin
        index = send_map(1'b0, $sformatf("sweep_%0d_%0d", round, delay), 40, 40);
        wait_drain_start();
        start = edges;
        wait_cycles(delay);
        set_hold(1'b1);
        wait_cycles(SYNC_EDGES + 1);
        if (map_begin_edge >= start) begin
          expect_finish_under_hold(index, "map begun around the STREAM_HOLD write stopped short of tlast");
          lead = messages[index].begin_edge - last_ctrl_edge();
          leads = {leads, $sformatf(" %0d", lead)};
          if (lead >= 0) begin
            begun_in_window++;
          end else begin
            begun_before++;
          end
          set_hold(1'b0);
        end else begin
          expect_no_begin(100, "map begun after STREAM_HOLD took force");
          held++;
          expect_resume();
        end
        wait_streamed(index, "after STREAM_HOLD cleared");
      end
    end
    $display("sweep: %0d begun before the write, %0d in its window, %0d held; first beat minus write edge:%s",
             begun_before, begun_in_window, held, leads);
    if (begun_in_window == 0 || held == 0 || begun_before == 0) begin
      fail("bench error: the sweep did not cross the first beat");
    end
  endtask

  // cleared again: held maps resume, then the bit toggles under traffic
  task automatic run_resume();
    int indices[$];
    int sizes[6][2];
    sizes = '{'{60, 150}, '{0, 0}, '{200, 300}, '{1, 3}, '{120, 120}, '{30, 90}};
    set_hold(1'b1);
    foreach (sizes[position]) begin
      indices.push_back(send_map(1'(position % 2), $sformatf("resume%0d", position), sizes[position][0],
                                 sizes[position][1]));
    end
    wait_complete(indices[0]);
    wait_complete(indices[1]);
    expect_no_begin(300, "maps begun while STREAM_HOLD was set before them");
    expect_resume();

    tready_mode = 2;
    for (int round = 0; round < 40; round++) begin
      tready_percent = 30 + $urandom_range(70);
      wait_cycles(10 + $urandom_range(140));
      set_hold(1'(round % 2 == 0));
    end
    set_hold(1'b0);
    foreach (indices[position]) begin
      wait_streamed(indices[position], "after STREAM_HOLD cleared");
    end
    tready_mode = 0;
  endtask

  // Set while a beat waits in the slice's skid register with tready low.
  // First a beat inside the map waits there, then the map's tlast beat
  // with the next map behind it. A map's first beat cannot reach the skid
  // register here, since the next map drains only after the tlast beat is
  // taken.
  task automatic wait_skid(input bit last, input string what);
    int waited;
    waited = 0;
    while (dut.u_stream_slice.skid_valid !== 1'b1) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail($sformatf("bench error: no beat reached the skid register for %s", what));
      end
    end
    if (dut.u_stream_slice.skid_beat[258] !== last) begin
      fail($sformatf("bench error: the skid register holds tlast %b for %s", dut.u_stream_slice.skid_beat[258], what));
    end
  endtask

  task automatic run_skid();
    int mid_map;
    int last;
    int next;

    tready_mode = 0;
    tready_stop_beat = 4;
    mid_map = send_map(1'b0, "skid_inside", 60, 60);
    wait_skid(1'b0, "a beat inside the map");
    set_hold(1'b1);
    wait_cycles(20);
    if (dut.u_stream_slice.skid_valid !== 1'b1) begin
      fail("bench error: the skid register emptied with tready low");
    end
    tready_stop_beat = -1;
    expect_finish_under_hold(mid_map, "beat inside a map held in the skid register");
    set_hold(1'b0);

    // 20 pairs make 10 beats: the ninth waits in the main register, the tlast beat in the skid
    tready_stop_beat = 8;
    last = send_map(1'b1, "skid_last", 20, 20);
    wait_complete(last);
    next = send_map(1'b0, "skid_next", 10, 20);
    wait_complete(next);
    wait_skid(1'b1, "the tlast beat");
    set_hold(1'b1);
    wait_cycles(20);
    tready_stop_beat = -1;
    expect_finish_under_hold(last, "tlast beat held in the skid register");
    expect_no_begin(300, "map begun after a tlast beat left the skid register");
    expect_resume();
    wait_streamed(next, "after STREAM_HOLD cleared");
  endtask

  // set through a core reset: CTRL keeps its value, so the first map after
  // the reset waits
  task automatic run_core_reset();
    int cut;
    int lost;
    int after[2];

    tready_mode = 2;
    tready_percent = 30;
    cut = send_map(1'b0, "reset_cut", 150, 150);
    wait_complete(cut);
    lost = send_map(1'b1, "reset_lost", 20, 20);
    wait_beats(6);
    set_hold(1'b1);
    wait_cycles(SYNC_EDGES + 4);
    if (messages[cut].streamed) begin
      fail("bench error: the map streamed before the core reset");
    end

    core_reset_enter();
    tready_mode = 0;
    after[0] = send_map(1'b0, "after_reset0", 40, 80);
    after[1] = send_map(1'b1, "after_reset1", 3, 3);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during the reset");
    core_reset_exit();
    ahb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL.STREAM_HOLD after a core reset");
    wait_complete(after[0]);
    wait_complete(after[1]);
    expect_no_begin(400, "map begun after a core reset with STREAM_HOLD set");
    check_maps_register();
    expect_resume();
    wait_streamed(after[0], "after STREAM_HOLD cleared");
    wait_streamed(after[1], "after STREAM_HOLD cleared");
  endtask

  // An empty map streams as one beat with tkeep zero and tlast, so it is
  // held as a first beat. One-beat maps likewise.
  task automatic run_empty_and_one_beat();
    int empty;
    int half;
    int full;
    int streaming;
    int after_empty;
    int after_one;

    set_hold(1'b1);
    wait_cycles(8);
    empty = send_map(1'b0, "held_empty", 0, 0);
    half = send_map(1'b1, "held_half_beat", 1, 2);
    full = send_map(1'b0, "held_full_beat", 2, 2);
    wait_complete(empty);
    wait_complete(half);
    expect_no_begin(400, "empty or one-beat map begun while STREAM_HOLD was set");
    expect_resume();
    wait_streamed(empty, "after STREAM_HOLD cleared");
    wait_streamed(half, "after STREAM_HOLD cleared");
    wait_streamed(full, "after STREAM_HOLD cleared");

    // behind a map that is streaming when the hold is set
    tready_mode = 2;
    tready_percent = 50;
    streaming = send_map(1'b1, "ahead_of_empty", 80, 80);
    wait_complete(streaming);
    after_empty = send_map(1'b0, "empty_behind", 0, 0);
    after_one = send_map(1'b1, "one_beat_behind", 1, 1);
    wait_complete(after_empty);
    wait_beats(4);
    set_hold(1'b1);
    expect_finish_under_hold(streaming, "map begun before STREAM_HOLD stopped short of tlast");
    wait_complete(after_one);
    expect_no_begin(400, "empty or one-beat map begun behind a finished map");
    tready_mode = 0;
    expect_resume();
    wait_streamed(after_empty, "after STREAM_HOLD cleared");
    wait_streamed(after_one, "after STREAM_HOLD cleared");
  endtask

  task automatic finish_run();
    wait_cycles(300);
    if (map_beats != 0) begin
      fail("stream activity after the last map");
    end
    foreach (messages[index]) begin
      if (!messages[index].discarded && !messages[index].streamed) begin
        fail($sformatf("map %s never streamed", messages[index].name));
      end
    end
    check_maps_register();
    $display("%0d maps checked, %0d edges", maps_checked, edges);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------

  initial begin
    test_name = "id";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    edges = 0;
    resetting = 1'b0;
    tready_mode = 0;
    tready_percent = 100;
    tready_stop_beat = -1;
    last_on_ctx = '{-1, -1};
    next_lane = 0;
    map_beats = 0;
    map_flag = 1'b0;
    map_begin_edge = -1;
    begins = 0;
    maps_checked = 0;
    maps_since_reset = 0;
    lane_taken = '0;
    desc_taken = 1'b0;
    beat_taken = 1'b0;
    beat_stalled = 1'b0;

    rst_n = 1'b0;
    frst_n = 1'b0;
    lane_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = '0;
    end
    desc_valid = 1'b0;
    desc_data = '0;
    m_axis_tready = 1'b1;
    ahb_idle();
    ahb_hwdata = '0;

    // both resets together from the start
    repeat (24) @(negedge clk);
    #0.31;
    rst_n = 1'b1;
    @(negedge fclk);
    frst_n = 1'b1;
    wait_cycles(READY_AFTER_RESET_CYCLES + 4);

    case (test_name)
      "id": run_id();
      "before_first": run_before_first();
      "mid_map": run_mid_map();
      "first_beat_sweep": run_first_beat_sweep();
      "resume": run_resume();
      "skid": run_skid();
      "core_reset": run_core_reset();
      "empty_one_beat": run_empty_and_one_beat();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
