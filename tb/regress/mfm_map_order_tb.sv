// Maps that complete behind a held map, and the order in which they leave
module mfm_map_order_tb;
  import mfm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int A_ENTRIES = 120;

  // edges of the case, counted from the first rising clk edge
  localparam longint RESET_RELEASE_EDGE = 26;
  localparam longint RUNNING_EDGE = 33;
  localparam longint D_DESC_EDGE = 40;
  localparam longint A_DESC_EDGE = 41;
  localparam longint A_FIRST_EDGE = 40;
  localparam longint A_LAST_EDGE = 200;
  localparam longint B_EDGE = 201;
  localparam longint C_EDGE = 202;
  localparam longint D_EDGE = 203;

  // tready low over these edges in the stalled test
  localparam longint STALL_FIRST_EDGE = 150;
  localparam longint STALL_LAST_EDGE = 1200;

  localparam longint STREAM_BOUND = 5000;
  localparam longint RUN_LIMIT = 40000;
  localparam int QUIET_CYCLES = 300;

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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Maps and port queues

  class map_record;
    string              name;
    bit                 ctx;
    int                 previous;
    int                 next;
    int                 count;
    int                 taken;
    longint             desc_edge;
    longint             first_edge;
    longint             last_edge;
    longint             complete_edge;
    longint             end_edge;
    longint             first_beat_edge;
    longint             tlast_edge;
    int                 position;
    logic [VALUE_W-1:0] pairs [logic [TAG_W+KEY_W-1:0]];

    function new(input string map_name, input bit map_ctx, input int map_count);
      name = map_name;
      ctx = map_ctx;
      previous = -1;
      next = -1;
      count = map_count;
      taken = 0;
      desc_edge = -1;
      first_edge = -1;
      last_edge = -1;
      complete_edge = -1;
      end_edge = -1;
      first_beat_edge = -1;
      tlast_edge = -1;
      position = -1;
    endfunction
  endclass

  // An item is presented from its edge, or with `gate` set, from `edge_number`
  // edges after map `gate` has been taken in full.
  typedef struct {
    int                map;
    int                lane;
    int                gate;
    longint            edge_number;
    longint            presented;
    logic [LANE_W-1:0] data;
  } port_item_t;

  typedef struct {
    longint edge_number;
    int     lane;
    int     map;
  } take_t;

  map_record  maps[$];
  int         last_on_ctx[2];
  int         map_of_key [logic [TAG_W+KEY_W-1:0]];
  port_item_t lane_items[$];
  take_t      lane_takes[$];
  port_item_t desc_queue[$];
  take_t      desc_takes[$];

  // ---------------------------------------------------------------------
  // Run state

  string  test_name;
  int     seed;
  longint edges;
  int     checks;
  int     errors;
  string  first_error;

  typedef struct packed {
    logic [TAG_W-1:0]   tag;
    logic [KEY_W-1:0]   key;
    logic [VALUE_W-1:0] value;
  } pair_t;

  pair_t  beat_pairs[$];
  int     map_beats;
  bit     map_flag;
  longint map_begin_edge;
  int     streamed;
  longint tvalid_edge;
  longint longest_wait;
  string  longest_wait_text;

  // held beat of the last sample, for the stability check
  bit           beat_stalled;
  logic [255:0] stalled_data;
  logic [31:0]  stalled_keep;
  logic         stalled_last;
  logic [30:0]  stalled_user;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors == 1) begin
        first_error = what;
      end
      $display("ERROR %s (edge %0d)", what, edges);
    end
  endfunction

  function automatic void fail(input string reason);
    compute_ends();
    report_maps();
    $display("checks %0d, errors %0d, edge %0d", checks, errors, edges);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    fclk = 1'b0;
    #0.41;
    forever #1.25 fclk = ~fclk;
  end

  always @(posedge clk) begin
    edges++;
  end

  // ---------------------------------------------------------------------
  // Building the case

  function automatic int add_map(input string name, input bit ctx, input int count);
    map_record map;
    int        index;
    index = maps.size();
    map = new(name, ctx, count);
    map.previous = last_on_ctx[ctx];
    if (map.previous >= 0) begin
      maps[map.previous].next = index;
    end
    last_on_ctx[ctx] = index;
    maps.push_back(map);
    return index;
  endfunction

  function automatic void add_entry(input int index, input int lane, input int gate, input longint edge_number,
                                   input int seq);
    port_item_t               item;
    logic [KEY_W-1:0]         key;
    logic [TAG_W-1:0]         tag;
    logic [VALUE_W-1:0]       value;
    logic [TAG_W+KEY_W-1:0]   identity;
    do begin
      key = {$urandom(), $urandom()};
      tag = 15'($urandom());
      identity = {tag, key};
    end while (map_of_key.exists(identity));
    value = {$urandom(), $urandom()};
    map_of_key[identity] = index;
    maps[index].pairs[identity] = value;
    item.map = index;
    item.lane = lane;
    item.gate = gate;
    item.edge_number = edge_number;
    item.presented = -1;
    item.data = {tag, maps[index].ctx, 16'(seq), value, key};
    lane_items.push_back(item);
  endfunction

  function automatic void add_desc(input int index, input int gate, input longint edge_number);
    port_item_t item;
    item.map = index;
    item.lane = -1;
    item.gate = gate;
    item.edge_number = edge_number;
    item.presented = -1;
    item.data = '0;
    item.data[DESC_W-1:0] = {1'b1, maps[index].ctx, 30'(maps[index].count)};
    desc_queue.push_back(item);
  endfunction

  int map_a;
  int map_b;
  int map_c;
  int map_d;

  // D on one context, and A, B and C after each other on the other. C may
  // have a second entry, on lane 0 between its first and D's.
  function automatic void build_case(input bit swapped, input int c_entries);
    bit ctx_abc;
    ctx_abc = swapped;
    map_d = add_map("D", !ctx_abc, 1);
    map_a = add_map("A", ctx_abc, A_ENTRIES);
    map_b = add_map("B", ctx_abc, 1);
    map_c = add_map("C", ctx_abc, c_entries);

    add_desc(map_d, -1, D_DESC_EDGE);
    add_desc(map_a, -1, A_DESC_EDGE);
    for (int entry = 0; entry < A_ENTRIES; entry++) begin
      add_entry(map_a, 1 + entry % 3, -1, A_FIRST_EDGE + (entry * (A_LAST_EDGE - A_FIRST_EDGE)) / (A_ENTRIES - 1),
                entry);
    end

    // B, C and D follow A's last take at the spacing of the case
    add_entry(map_b, 0, map_a, B_EDGE - A_LAST_EDGE, 0);
    add_desc(map_b, map_a, B_EDGE - A_LAST_EDGE);
    for (int entry = 0; entry < c_entries; entry++) begin
      add_entry(map_c, 0, map_b, C_EDGE - B_EDGE + entry, entry);
    end
    add_desc(map_c, map_b, C_EDGE - B_EDGE);
    add_entry(map_d, 0, map_b, D_EDGE - B_EDGE + c_entries - 1, 0);
  endfunction

  // ---------------------------------------------------------------------
  // Ports: driven after each falling edge, sampled just ahead of the next
  // rising edge, which is edge `edges + 1`

  function automatic bit due(input port_item_t item, input longint coming);
    if (item.gate < 0) begin
      return item.edge_number <= coming;
    end
    return maps[item.gate].complete_edge >= 0 && maps[item.gate].complete_edge + item.edge_number <= coming;
  endfunction

  // the oldest word still waiting on a lane
  function automatic int lane_head(input int lane);
    foreach (lane_items[index]) begin
      if (lane_items[index].lane == lane) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void drive_ports();
    longint coming;
    int     head;
    coming = edges + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      head = lane_head(lane);
      if (head >= 0 && due(lane_items[head], coming)) begin
        lane_valid[lane] = 1'b1;
        lane_data[lane] = lane_items[head].data;
        if (lane_items[head].presented < 0) begin
          lane_items[head].presented = coming;
        end
      end
    end
    desc_valid = 1'b0;
    desc_data = $urandom();
    if (desc_queue.size() > 0 && due(desc_queue[0], coming)) begin
      desc_valid = 1'b1;
      desc_data = desc_queue[0].data[DESC_W-1:0];
      if (desc_queue[0].presented < 0) begin
        desc_queue[0].presented = coming;
      end
    end
    m_axis_tready = !(test_name == "tready_low" && coming >= STALL_FIRST_EDGE && coming <= STALL_LAST_EDGE);
  endfunction

  function automatic void note_take(input int index, input longint edge_number, input bit is_desc);
    map_record map;
    map = maps[index];
    if (is_desc) begin
      map.desc_edge = edge_number;
    end else begin
      map.taken++;
      if (map.first_edge < 0) begin
        map.first_edge = edge_number;
      end
      map.last_edge = edge_number;
    end
    if (map.complete_edge < 0 && map.desc_edge >= 0 && map.taken == map.count) begin
      map.complete_edge = edge_number;
    end
  endfunction

  function automatic void finish_map(input longint edge_number);
    int        index;
    map_record map;
    logic [TAG_W+KEY_W-1:0] identity;

    identity = {beat_pairs[0].tag, beat_pairs[0].key};
    if (!map_of_key.exists(identity)) begin
      check(1'b0, $sformatf("stream map of %0d pairs holds a key that no map sent", beat_pairs.size()));
      return;
    end
    index = map_of_key[identity];
    map = maps[index];
    check(map.tlast_edge < 0, $sformatf("map %s streamed twice", map.name));
    check(!map_flag, $sformatf("map %s streamed with the overflow flag set", map.name));
    check(beat_pairs.size() == map.pairs.size(),
          $sformatf("map %s streamed with %0d pairs, %0d sent", map.name, beat_pairs.size(), map.pairs.size()));
    foreach (beat_pairs[position]) begin
      identity = {beat_pairs[position].tag, beat_pairs[position].key};
      if (!map.pairs.exists(identity)) begin
        check(1'b0, $sformatf("map %s holds key %h tag %h of map %s", map.name, beat_pairs[position].key,
                              beat_pairs[position].tag,
                              map_of_key.exists(identity) ? maps[map_of_key[identity]].name : "none"));
      end else begin
        check(map.pairs[identity] == beat_pairs[position].value,
              $sformatf("map %s key %h value %h, sent %h", map.name, beat_pairs[position].key,
                        beat_pairs[position].value, map.pairs[identity]));
      end
    end
    map.tlast_edge = edge_number;
    map.first_beat_edge = map_begin_edge;
    map.position = streamed;
    streamed++;
  endfunction

  function automatic void take_beat(input longint edge_number);
    pair_t pair;
    check(m_axis_tkeep == 32'h0 || m_axis_tkeep == 32'h0000FFFF || m_axis_tkeep == 32'hFFFFFFFF,
          $sformatf("tkeep %h", m_axis_tkeep));
    check(m_axis_tkeep != 32'h0, "empty beat, and no map is empty");
    check(m_axis_tkeep != 32'h0000FFFF || m_axis_tlast, "beat of one pair without tlast");
    if (map_beats == 0) begin
      map_flag = m_axis_tuser[0];
      map_begin_edge = edge_number;
    end else begin
      check(m_axis_tuser[0] == map_flag, "overflow flag changes within a map");
    end
    if (m_axis_tkeep[0]) begin
      pair.key = m_axis_tdata[63:0];
      pair.value = m_axis_tdata[127:64];
      pair.tag = m_axis_tuser[15:1];
      beat_pairs.push_back(pair);
    end
    if (m_axis_tkeep[16]) begin
      pair.key = m_axis_tdata[191:128];
      pair.value = m_axis_tdata[255:192];
      pair.tag = m_axis_tuser[30:16];
      beat_pairs.push_back(pair);
    end
    map_beats++;
    if (m_axis_tlast) begin
      if (beat_pairs.size() > 0) begin
        finish_map(edge_number);
      end
      beat_pairs.delete();
      map_beats = 0;
    end
  endfunction

  function automatic void sample_ports();
    longint     coming;
    int         head;
    port_item_t item;
    take_t      take;
    coming = edges + 1;

    if (coming == RUNNING_EDGE) begin
      check(lane_ready == '1 && desc_ready, $sformatf("lanes or descriptor port not ready at edge %0d", coming));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && lane_ready[lane]) begin
        head = lane_head(lane);
        item = lane_items[head];
        lane_items.delete(head);
        if (coming - item.presented > longest_wait) begin
          longest_wait = coming - item.presented;
          longest_wait_text = $sformatf("lane %0d, a word of map %s presented at edge %0d", lane, maps[item.map].name,
                                        item.presented);
        end
        take.edge_number = coming;
        take.lane = lane;
        take.map = item.map;
        lane_takes.push_back(take);
        note_take(item.map, coming, 1'b0);
      end
    end
    if (desc_valid && desc_ready) begin
      item = desc_queue.pop_front();
      take.edge_number = coming;
      take.lane = -1;
      take.map = item.map;
      desc_takes.push_back(take);
      note_take(item.map, coming, 1'b1);
    end

    if (beat_stalled) begin
      check(m_axis_tvalid && m_axis_tdata == stalled_data && m_axis_tkeep == stalled_keep &&
            m_axis_tlast == stalled_last && m_axis_tuser == stalled_user, "stream beat changed before it was taken");
    end
    if (m_axis_tvalid) begin
      tvalid_edge = coming;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      take_beat(coming);
    end
    beat_stalled = m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_keep = m_axis_tkeep;
    stalled_last = m_axis_tlast;
    stalled_user = m_axis_tuser;
  endfunction


  initial begin
    wait (rst_n === 1'b1);
    forever begin
      @(negedge clk);
      drive_ports();
      #0.5;
      sample_ports();
    end
  end

  // ---------------------------------------------------------------------
  // Checking against the interface rules

  function automatic void compute_ends();
    map_record map;
    foreach (maps[index]) begin
      map = maps[index];
      map.end_edge = map.complete_edge;
      if (map.previous >= 0 && maps[map.previous].tlast_edge + 1 > map.end_edge) begin
        map.end_edge = maps[map.previous].tlast_edge + 1;
      end
    end
  endfunction

  // when both end in the same cycle, context 0 leaves first
  function automatic bit leaves_first(input int left, input int right);
    if (maps[left].end_edge != maps[right].end_edge) begin
      return maps[left].end_edge < maps[right].end_edge;
    end
    return maps[left].ctx < maps[right].ctx;
  endfunction

  function automatic void check_order();
    foreach (maps[left]) begin
      foreach (maps[right]) begin
        if (left != right && leaves_first(left, right)) begin
          check(maps[left].position < maps[right].position,
                $sformatf("map %s (end edge %0d, ctx %0d) streamed after map %s (end edge %0d, ctx %0d)",
                          maps[left].name, maps[left].end_edge, maps[left].ctx, maps[right].name,
                          maps[right].end_edge, maps[right].ctx));
        end
      end
    end
  endfunction

  // Takes on a lane while a map is held: behind a word of the held map's
  // next map at most three more, and behind a word of the map after that,
  // once the next map has been taken in full, none.
  int far_words_seen;

  function automatic void check_lane_holds();
    map_record held;
    int        next;
    int        far;
    int        behind;
    int        lane;
    take_t     take;
    foreach (maps[index]) begin
      held = maps[index];
      next = held.next;
      if (next < 0) begin
        continue;
      end
      far = maps[next].next;
      foreach (lane_takes[position]) begin
        take = lane_takes[position];
        lane = take.lane;
        if (take.edge_number <= held.end_edge || take.edge_number > held.tlast_edge) begin
          continue;
        end
        behind = 0;
        for (int later = position + 1; later < lane_takes.size(); later++) begin
          if (lane_takes[later].lane == lane && lane_takes[later].edge_number <= held.tlast_edge) begin
            behind++;
          end
        end
        if (take.map == next) begin
          check(behind <= 3, $sformatf("lane %0d took %0d words behind map %s's word at edge %0d while map %s was held",
                                       lane, behind, maps[next].name, take.edge_number, held.name));
        end
        if (far >= 0 && take.map == far && maps[next].complete_edge >= 0 &&
            maps[next].complete_edge <= take.edge_number) begin
          far_words_seen++;
          check(behind == 0, {$sformatf("lane %0d took %0d words behind map %s's word at edge %0d, ", lane, behind,
                                        maps[far].name, take.edge_number),
                              $sformatf("two maps ahead of held map %s (tlast at edge %0d)", held.name,
                                        held.tlast_edge)});
        end
      end
    end
  endfunction

  // a held context's first descriptor is taken, then none until the held
  // map has been streamed
  function automatic void check_desc_holds();
    map_record held;
    int        behind;
    foreach (maps[index]) begin
      held = maps[index];
      foreach (desc_takes[position]) begin
        if (desc_takes[position].edge_number <= held.end_edge || desc_takes[position].edge_number > held.tlast_edge ||
            maps[desc_takes[position].map].ctx != held.ctx) begin
          continue;
        end
        behind = 0;
        for (int later = position + 1; later < desc_takes.size(); later++) begin
          if (desc_takes[later].edge_number <= held.tlast_edge) begin
            behind++;
          end
        end
        check(behind == 0, {$sformatf("%0d descriptors taken behind map %s's descriptor at edge %0d ", behind,
                                      maps[desc_takes[position].map].name, desc_takes[position].edge_number),
                            $sformatf("while map %s was held", held.name)});
      end
    end
  endfunction

  function automatic string map_names(input bit unstreamed);
    string names;
    names = "";
    foreach (maps[index]) begin
      if (!unstreamed || maps[index].tlast_edge < 0) begin
        names = {names, (names == "") ? "" : ", ", maps[index].name};
      end
    end
    return names;
  endfunction

  function automatic void report_maps();
    int order[$];
    foreach (maps[index]) begin
      $display("map %s ctx %0d, %0d entries: descriptor taken at edge %0d, entries at edges %0d to %0d, %s",
               maps[index].name, maps[index].ctx, maps[index].count, maps[index].desc_edge, maps[index].first_edge,
               maps[index].last_edge,
               $sformatf("complete at %0d, ends at %0d, streamed from edge %0d to tlast at %0d",
                         maps[index].complete_edge, maps[index].end_edge, maps[index].first_beat_edge,
                         maps[index].tlast_edge));
    end
    foreach (lane_takes[position]) begin
      if (lane_takes[position].lane == 0) begin
        $display("lane 0 took a word of map %s at edge %0d", maps[lane_takes[position].map].name,
                 lane_takes[position].edge_number);
      end
    end
    for (int position = 0; position < maps.size(); position++) begin
      foreach (maps[index]) begin
        if (maps[index].position == position) begin
          order.push_back(index);
        end
      end
    end
    $display("stream order: %s", order_text(order));
    $display("longest wait of a lane word: %0d edges (%s)", longest_wait, longest_wait_text);
  endfunction

  function automatic string order_text(input int order[$]);
    string text;
    text = "";
    foreach (order[position]) begin
      text = {text, (position == 0) ? "" : " ", maps[order[position]].name};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------
  // Run control

  function automatic bit all_streamed();
    foreach (maps[index]) begin
      if (maps[index].tlast_edge < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_streams();
    longint a_free_edge;
    a_free_edge = (test_name == "tready_low") ? STALL_LAST_EDGE : A_LAST_EDGE;
    forever begin
      @(negedge clk);
      if (all_streamed()) begin
        return;
      end
      if (maps[map_a].tlast_edge >= 0) begin
        if (edges > maps[map_a].tlast_edge + STREAM_BOUND) begin
          fail($sformatf("maps %s not streamed within %0d cycles of A's tlast at edge %0d (tvalid last high at %0d)",
                         map_names(1'b1), STREAM_BOUND, maps[map_a].tlast_edge, tvalid_edge));
        end
      end else if (edges > a_free_edge + STREAM_BOUND) begin
        fail($sformatf("map A not streamed by edge %0d, %0d of its %0d entries taken (tvalid last high at edge %0d)",
                       edges, maps[map_a].taken, A_ENTRIES, tvalid_edge));
      end
      if (edges > RUN_LIMIT) begin
        fail("watchdog: run too long");
      end
    end
  endtask

  initial begin
    test_name = "order";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    edges = 0;
    checks = 0;
    errors = 0;
    first_error = "";
    last_on_ctx = '{-1, -1};
    map_beats = 0;
    map_flag = 1'b0;
    map_begin_edge = -1;
    streamed = 0;
    tvalid_edge = -1;
    longest_wait = 0;
    longest_wait_text = "";
    beat_stalled = 1'b0;
    far_words_seen = 0;

    rst_n = 1'b0;
    frst_n = 1'b0;
    lane_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = '0;
    end
    desc_valid = 1'b0;
    desc_data = '0;
    m_axis_tready = 1'b1;

    case (test_name)
      "order", "tready_low": build_case(1'b0, 1);
      "swapped": build_case(1'b1, 1);
      "two_behind": build_case(1'b0, 2);
      default: fail({"unknown test ", test_name});
    endcase

    // both resets from the start, the core released after edge 26
    wait (edges == RESET_RELEASE_EDGE);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    @(negedge fclk);
    frst_n = 1'b1;

    wait_streams();
    repeat (QUIET_CYCLES) @(negedge clk);

    check(!m_axis_tvalid && map_beats == 0, "stream activity after the last map");
    check(streamed == maps.size(), $sformatf("%0d maps streamed, %0d sent", streamed, maps.size()));
    check(lane_items.size() == 0, $sformatf("%0d lane words left", lane_items.size()));
    check(desc_queue.size() == 0, $sformatf("%0d descriptors left", desc_queue.size()));
    foreach (maps[index]) begin
      check(maps[index].taken == maps[index].count && maps[index].desc_edge >= 0,
            $sformatf("map %s not taken in full", maps[index].name));
    end

    compute_ends();
    report_maps();
    check_order();
    check_lane_holds();
    check_desc_holds();
    check(far_words_seen > 0, "no word was taken two maps ahead of a held map, the case missed its point");
    check(maps[map_d].last_edge > maps[map_a].tlast_edge,
          $sformatf("D's entry taken at edge %0d, before A's tlast at edge %0d", maps[map_d].last_edge,
                    maps[map_a].tlast_edge));

    $display("checks %0d, errors %0d, edge %0d", checks, errors, edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s%s", first_error, (errors > 1) ? $sformatf(" (%0d errors)", errors) : "");
    end
    $finish;
  end

endmodule
