// Counter reads through a core reset, with the crossing bits skewed
module mfm_count_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 16;
  localparam int COUNTERS = 3;
  localparam int MAPS = 0;
  localparam int OVERFLOW_MAPS = 1;
  localparam int PAIRS = 2;
  localparam int STATUS = 3;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MAPS = 12'h00C;
  localparam logic [11:0] ADDR_OVERFLOW_MAPS = 12'h010;
  localparam logic [11:0] ADDR_PAIRS = 12'h014;

  // Every crossing path, each bit of the Gray codes and the core reset, gets
  // its own delay below one clk period, drawn again for every trial.
  localparam int SKEW_PS = 1250;

  // counts before the reset: MAPS 341 and PAIRS 5 are Gray 01FF and 0007
  localparam int MAPS_COUNT = 341;
  localparam int PAIRS_COUNT = 5;
  localparam int OVERFLOW_GRAY_BITS = 6;

  // A value crosses in two fclk edges and is loaded into hrdata at the third,
  // so a read returns a count of the three fclk cycles before its data phase.
  localparam int SYNC_EDGES = 3;
  localparam realtime READ_WINDOW = 7.5;

  localparam int SETTLE_FCLK = 12;
  localparam int QUIET_FCLK = 24;
  localparam int AFTER_FCLK = 16;

  logic clk;
  logic fclk;
  logic rst_n;
  logic frst_n;
  logic scan_en;
  logic test_mode;

  // ---------------------------------------------------------------------
  // counters and registers, wired as in mfm

  logic             core_rst_n;
  logic             top_rst_n;
  logic             last_accepted;
  logic             overflow_accepted;
  logic [1:0]       pairs_accepted;
  logic [WIDTH-1:0] maps_gray;
  logic [WIDTH-1:0] overflow_maps_gray;
  logic [WIDTH-1:0] pairs_gray;
  logic [WIDTH-1:0] maps_far;
  logic [WIDTH-1:0] overflow_maps_far;
  logic [WIDTH-1:0] pairs_far;
  logic             reset_far;
  logic             stream_hold;
  logic             ahb_hsel;
  logic [11:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hready;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;

  mfm_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

  mfm_stream_counters #(
    .WIDTH (WIDTH)
  ) u_stream_counters (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .last_accepted      (last_accepted),
    .overflow_accepted  (overflow_accepted),
    .pairs_accepted     (pairs_accepted),
    .maps_gray          (maps_gray),
    .overflow_maps_gray (overflow_maps_gray),
    .pairs_gray         (pairs_gray)
  );

  mfm_regs #(
    .COUNT_W (WIDTH)
  ) u_regs (
    .fclk               (fclk),
    .frst_n             (frst_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .core_rst_n         (reset_far),
    .maps_gray          (maps_far),
    .overflow_maps_gray (overflow_maps_far),
    .pairs_gray         (pairs_far),
    .stream_hold        (stream_hold)
  );

  // ---------------------------------------------------------------------
  // Crossing paths: transport delays, so that every edge arrives

  realtime maps_delay[WIDTH];
  realtime overflow_maps_delay[WIDTH];
  realtime pairs_delay[WIDTH];
  realtime reset_delay;

  task automatic carry_maps(input int index, input logic value);
    #(maps_delay[index]);
    maps_far[index] = value;
  endtask

  task automatic carry_overflow_maps(input int index, input logic value);
    #(overflow_maps_delay[index]);
    overflow_maps_far[index] = value;
  endtask

  task automatic carry_pairs(input int index, input logic value);
    #(pairs_delay[index]);
    pairs_far[index] = value;
  endtask

  task automatic carry_reset(input logic value);
    #(reset_delay);
    reset_far = value;
  endtask

  for (genvar index = 0; index < WIDTH; index++) begin : g_cross
    initial begin
      forever begin
        @(maps_gray[index]);
        fork
          carry_maps(index, maps_gray[index]);
        join_none
      end
    end

    initial begin
      forever begin
        @(overflow_maps_gray[index]);
        fork
          carry_overflow_maps(index, overflow_maps_gray[index]);
        join_none
      end
    end

    initial begin
      forever begin
        @(pairs_gray[index]);
        fork
          carry_pairs(index, pairs_gray[index]);
        join_none
      end
    end
  end

  initial begin
    forever begin
      @(top_rst_n);
      fork
        carry_reset(top_rst_n);
      join_none
    end
  end

  // ---------------------------------------------------------------------
  // Clocks. Between trials one low phase of fclk is stretched, which moves
  // its edges against clk's.

  realtime fclk_stretch;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    fclk = 1'b0;
    #0.3;
    forever begin
      #1.25 fclk = 1'b1;
      #1.25 fclk = 1'b0;
      if (fclk_stretch > 0.0) begin
        #(fclk_stretch);
        fclk_stretch = 0.0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Times seen in a trial

  bit      recording;
  realtime fclk_edges[$];
  realtime fall_time;
  realtime rise_time;

  always @(posedge fclk) begin
    if (recording) begin
      fclk_edges.push_back($realtime);
    end
  end

  always @(negedge top_rst_n) begin
    fall_time = $realtime;
  end

  always @(posedge top_rst_n) begin
    rise_time = $realtime;
  end

  // every value of each count at the counters' outputs, and when it was set
  typedef struct {
    int      counter;
    realtime set_time;
    int      value;
  } held_t;

  held_t history[$];

  function automatic int binary(input logic [WIDTH-1:0] code);
    logic [WIDTH-1:0] result;
    for (int index = 0; index < WIDTH; index++) begin
      result[index] = ^(code >> index);
    end
    return int'(result);
  endfunction

  function automatic void note_count(input int counter, input logic [WIDTH-1:0] code);
    held_t held;
    held.counter = counter;
    held.set_time = $realtime;
    held.value = binary(code);
    history.push_back(held);
  endfunction

  initial begin
    forever begin
      @(maps_gray);
      note_count(MAPS, maps_gray);
    end
  end

  initial begin
    forever begin
      @(overflow_maps_gray);
      note_count(OVERFLOW_MAPS, overflow_maps_gray);
    end
  end

  initial begin
    forever begin
      @(pairs_gray);
      note_count(PAIRS, pairs_gray);
    end
  end

  // whether a count held the value at some time in a window
  function automatic bit held_between(input int counter, input int value, input realtime first, input realtime last);
    int      held_value;
    realtime held_since;
    bit      holding;
    holding = 1'b0;
    foreach (history[index]) begin
      if (history[index].counter != counter) begin
        continue;
      end
      if (holding && held_value == value && held_since <= last && history[index].set_time >= first) begin
        return 1'b1;
      end
      holding = 1'b1;
      held_value = history[index].value;
      held_since = history[index].set_time;
    end
    return holding && held_value == value && held_since <= last;
  endfunction

  // keep each count's last value only
  function automatic void trim_history();
    held_t kept[$];
    for (int counter = 0; counter < COUNTERS; counter++) begin
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].counter == counter) begin
          kept.push_back(history[index]);
          break;
        end
      end
    end
    history = kept;
  endfunction

  // ---------------------------------------------------------------------
  // Checks

  int    checks;
  int    errors;
  string first_error;
  int    mixed_reads;
  string first_mixed;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors == 1) begin
        first_error = what;
      end
      if (errors <= 20) begin
        $display("ERROR %s", what);
      end
    end
  endfunction

  function automatic string register_name(input int register);
    case (register)
      MAPS: return "MAPS";
      OVERFLOW_MAPS: return "OVERFLOW_MAPS";
      PAIRS: return "PAIRS";
      default: return "STATUS";
    endcase
  endfunction

  function automatic logic [11:0] register_address(input int register);
    case (register)
      MAPS: return ADDR_MAPS;
      OVERFLOW_MAPS: return ADDR_OVERFLOW_MAPS;
      PAIRS: return ADDR_PAIRS;
      default: return ADDR_STATUS;
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] gray(input int value);
    return WIDTH'(value) ^ (WIDTH'(value) >> 1);
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master: a read in every fclk cycle while `reading` is set,
  // driven on the falling edge. A read is loaded into hrdata at the rising
  // edge that ends its address phase, and taken in its data phase.

  typedef struct {
    int          register;
    realtime     load_time;
    logic [31:0] value;
  } read_t;

  bit    reading;
  int    next_register;
  read_t reads[$];

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom());
    ahb_hsize = 3'd2;
  endtask

  initial begin
    bit      presented;
    bit      loaded;
    int      presented_register;
    int      loaded_register;
    realtime load_time;
    read_t   read;

    presented = 1'b0;
    loaded = 1'b0;
    ahb_idle();
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    forever begin
      @(negedge fclk);
      if (loaded) begin
        read.register = loaded_register;
        read.load_time = load_time;
        read.value = ahb_hrdata;
        reads.push_back(read);
      end
      ahb_hwdata = $urandom();
      if (reading) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_haddr = register_address(next_register);
        presented_register = next_register;
        presented = 1'b1;
        next_register = (next_register + 1) % 4;
      end else begin
        ahb_idle();
        presented = 1'b0;
      end
      @(posedge fclk);
      loaded = presented;
      loaded_register = presented_register;
      load_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------
  // Events on the core clock, one map at most a cycle

  int counts[COUNTERS];

  task automatic count_up(input int maps_target, input int overflow_maps_target, input int pairs_target);
    while (counts[MAPS] < maps_target || counts[OVERFLOW_MAPS] < overflow_maps_target ||
           counts[PAIRS] < pairs_target) begin
      @(negedge clk);
      last_accepted = 1'b0;
      overflow_accepted = 1'b0;
      pairs_accepted = 2'b00;
      if ($urandom_range(3) != 0) begin
        if (counts[MAPS] < maps_target) begin
          last_accepted = 1'b1;
          counts[MAPS]++;
          if (counts[OVERFLOW_MAPS] < overflow_maps_target) begin
            overflow_accepted = 1'b1;
            counts[OVERFLOW_MAPS]++;
          end
        end
        if (counts[PAIRS] + 2 <= pairs_target && $urandom_range(1)) begin
          pairs_accepted = 2'b11;
          counts[PAIRS] += 2;
        end else if (counts[PAIRS] < pairs_target) begin
          pairs_accepted = 2'b01;
          counts[PAIRS]++;
        end
      end
    end
    @(negedge clk);
    last_accepted = 1'b0;
    overflow_accepted = 1'b0;
    pairs_accepted = 2'b00;
  endtask

  // A count with many Gray bits set, that the maps still to come can reach,
  // as a map with the overflow flag is also counted in MAPS.
  function automatic int overflow_target();
    int value;
    do begin
      value = $urandom_range(MAPS_COUNT - counts[MAPS] + counts[OVERFLOW_MAPS], 48);
    end while ($countones(gray(value)) < OVERFLOW_GRAY_BITS);
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // A trial

  int      trials;
  int      reads_checked;
  int      status_set_reads;
  int      zero_reads;
  int      settled_reads;

  // the n-th fclk edge strictly after a time
  function automatic realtime edge_after(input realtime time_point, input int count);
    int seen;
    seen = 0;
    foreach (fclk_edges[index]) begin
      if (fclk_edges[index] > time_point) begin
        seen++;
        if (seen == count) begin
          return fclk_edges[index];
        end
      end
    end
    return 1.0e12;
  endfunction

  task automatic run_trial(input int trial);
    int      prior[COUNTERS];
    int      final_count[COUNTERS];
    int      last_read[COUNTERS];
    realtime reset_seen;
    realtime release_seen;
    realtime events_time;
    int      pulse_cycles;
    int      value;
    int      status;
    string   where;

    // skew and phase of this trial
    foreach (maps_delay[index]) begin
      maps_delay[index] = $urandom_range(SKEW_PS - 1) / 1000.0;
      overflow_maps_delay[index] = $urandom_range(SKEW_PS - 1) / 1000.0;
      pairs_delay[index] = $urandom_range(SKEW_PS - 1) / 1000.0;
    end
    reset_delay = $urandom_range(SKEW_PS - 1) / 1000.0;
    fclk_stretch = $urandom_range(2499) / 1000.0;
    wait (fclk_stretch == 0.0);

    // counts before the reset, then a read in every fclk cycle
    count_up(MAPS_COUNT, overflow_target(), PAIRS_COUNT);
    prior = counts;
    repeat (SETTLE_FCLK) @(posedge fclk);
    reads.delete();
    fclk_edges.delete();
    recording = 1'b1;
    next_register = $urandom_range(3);
    reading = 1'b1;
    repeat (8 + $urandom_range(8)) @(posedge fclk);

    // core reset pulse at any phase
    pulse_cycles = $urandom_range(10, 4);
    #($urandom_range(1249) / 1000.0);
    rst_n = 1'b0;
    #(pulse_cycles * 1.25);
    rst_n = 1'b1;
    wait (top_rst_n === 1'b1);
    counts = '{0, 0, 0};

    // quiet, then a few events
    repeat (QUIET_FCLK) @(posedge fclk);
    @(negedge clk);
    events_time = $realtime;
    value = $urandom_range(4, 1);
    count_up(value, $urandom_range(value < 2 ? value : 2), $urandom_range(4, 1));
    final_count = counts;
    repeat (AFTER_FCLK) @(posedge fclk);
    reading = 1'b0;
    repeat (2) @(negedge fclk);
    recording = 1'b0;

    // judge the reads
    reset_seen = edge_after(fall_time + reset_delay, SYNC_EDGES);
    release_seen = edge_after(rise_time + reset_delay, SYNC_EDGES);
    last_read = '{-1, -1, -1};
    foreach (reads[index]) begin
      value = int'(reads[index].value);
      where = $sformatf("trial %0d, %s read %04h loaded at %0.3f ns (top_rst_n fell at %0.3f, rose at %0.3f)", trial,
                        register_name(reads[index].register), value, reads[index].load_time, fall_time, rise_time);
      reads_checked++;
      if (reads[index].register == STATUS) begin
        status = value;
        check((status & 32'hFFFFFFFE) == 0, {where, ": STATUS bits other than CORE_RESET"});
        if (reads[index].load_time < fall_time) begin
          check(status == 0, {where, ": CORE_RESET set before the reset"});
        end else if (reads[index].load_time >= reset_seen && reads[index].load_time <= rise_time) begin
          status_set_reads++;
          check(status == 1, {where, ": CORE_RESET clear three fclk edges into the reset"});
        end else if (reads[index].load_time >= release_seen) begin
          check(status == 0, {where, ": CORE_RESET set three fclk edges after the release"});
        end
        continue;
      end

      check(value <= 32'hFFFF, {where, ": upper half set"});
      last_read[reads[index].register] = value;
      if (reads[index].load_time < fall_time || reads[index].load_time >= events_time) begin
        if (reads[index].load_time < fall_time) begin
          settled_reads++;
        end
        check(held_between(reads[index].register, value, reads[index].load_time - READ_WINDOW, reads[index].load_time),
              {where, ": not a count of the last three fclk cycles"});
      end else begin
        checks++;
        if (value != prior[reads[index].register] && value != 0) begin
          errors++;
          mixed_reads++;
          if (mixed_reads == 1) begin
            first_mixed = $sformatf("%s, count before it %0d", where, prior[reads[index].register]);
          end
          if (mixed_reads <= 10) begin
            $display("MIXED %s: neither the count before the reset (%0d) nor 0", where, prior[reads[index].register]);
          end
        end else if (reads[index].load_time >= reset_seen) begin
          zero_reads++;
          check(value == 0, {where, ": counter not 0 three fclk edges into the reset"});
        end
      end
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      check(last_read[counter] == final_count[counter], $sformatf("trial %0d, %s read %0d at the end, counted to %0d",
                                                                trial, register_name(counter), last_read[counter],
                                                                final_count[counter]));
    end
    trim_history();
    trials++;
  endtask

  // ---------------------------------------------------------------------

  initial begin
    int seed;
    int trial_count;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trial_count = 300;
    void'($value$plusargs("trials=%d", trial_count));

    checks = 0;
    errors = 0;
    first_error = "";
    mixed_reads = 0;
    first_mixed = "";
    trials = 0;
    reads_checked = 0;
    status_set_reads = 0;
    zero_reads = 0;
    settled_reads = 0;
    fclk_stretch = 0.0;
    recording = 1'b0;
    reading = 1'b0;
    next_register = 0;
    counts = '{0, 0, 0};

    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    frst_n = 1'b0;
    last_accepted = 1'b0;
    overflow_accepted = 1'b0;
    pairs_accepted = 2'b00;
    foreach (maps_delay[index]) begin
      maps_delay[index] = 0.0;
      overflow_maps_delay[index] = 0.0;
      pairs_delay[index] = 0.0;
    end
    reset_delay = 0.0;

    // both resets from the start
    repeat (8) @(negedge fclk);
    frst_n = 1'b1;
    #0.37;
    rst_n = 1'b1;
    repeat (20) @(negedge fclk);

    fork
      begin
        for (int trial = 0; trial < trial_count; trial++) begin
          run_trial(trial);
        end
      end
      begin
        #(trial_count * 2000.0);
        $display("BENCH FAIL: watchdog, %0d of %0d trials run", trials, trial_count);
        $finish;
      end
    join_any
    disable fork;

    check(status_set_reads > 0, "no STATUS read fell three fclk edges into a reset");
    check(zero_reads > 0, "no counter read fell three fclk edges into a reset");
    $display("trials %0d, reads checked %0d (%0d before a reset, %0d counters in reset, %0d STATUS in reset)", trials,
             reads_checked, settled_reads, zero_reads, status_set_reads);
    $display("mixed reads %0d", mixed_reads);
    $display("checks %0d, errors %0d", checks, errors);
    if (mixed_reads > 0) begin
      $display("BENCH FAIL: %0d reads of counts that never existed in %0d trials, first in %s", mixed_reads, trials,
               first_mixed);
    end else if (errors > 0) begin
      $display("BENCH FAIL: %s%s", first_error, (errors > 1) ? $sformatf(" (%0d errors)", errors) : "");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
