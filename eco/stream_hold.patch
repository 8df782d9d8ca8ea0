--- a/rtl/mfm.sv
+++ b/rtl/mfm.sv
@@ -153,6 +153,7 @@
   // registers and crossings
   logic                           ctrl_stream_hold;
   logic                           stream_hold;
+  logic                           first_beat_hold;
   logic [15:0]                    maps_gray;
   logic [15:0]                    overflow_maps_gray;
   logic [15:0]                    pairs_gray;
@@ -590,7 +591,7 @@
     .clk             (clk),
     .rst_n           (top_rst_n),
     .scan_en         (scan_en),
-    .stream_hold     (stream_hold),
+    .stream_hold     (first_beat_hold),
     .map_start       (map_start),
     .map_overflow    (map_overflow),
     .drain_not_empty (drain_not_empty),
@@ -613,6 +614,7 @@
     .rst_n             (top_rst_n),
     .scan_en           (scan_en),
     .stream_hold       (stream_hold),
+    .first_beat_hold   (first_beat_hold),
     .beat_valid        (beat_valid),
     .beat_ready        (beat_ready),
     .beat_data         (beat_data),
--- a/rtl/mfm_regs.sv
+++ b/rtl/mfm_regs.sv
@@ -32,7 +32,7 @@
   output logic               stream_hold
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D464D01;
+  localparam logic [31:0] ID_VALUE = 32'h4D464D02;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
 
--- a/rtl/mfm_stream_slice.sv
+++ b/rtl/mfm_stream_slice.sv
@@ -2,12 +2,15 @@
 // register, and a skid register takes the beat that arrives while the host
 // writer stalls, so that tready only reaches the main register's load. The
 // accepted beats are registered as events for the drain hand-shake and the
-// counters.
+// counters. While the stream hold is set no map begins: the first beat of a
+// map is kept out of the main register, and first_beat_hold stops the drain
+// assembler from offering it. The beats of a map already begun go on.
 module mfm_stream_slice (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         stream_hold,
+  output logic         first_beat_hold,
 
   // beats from the drain assembler
   input  logic         beat_valid,
@@ -49,9 +52,16 @@
   assign beat_ready = !skid_valid;
   assign accept = main_valid && m_axis_tready;
 
+  // a map's first beat is next: the last beat loaded was a tlast, or none since reset
+  logic between_maps;
+  logic hold_first;
+
+  assign hold_first = stream_hold && between_maps;
+  assign first_beat_hold = hold_first;
+
   // main register: empty or taken this cycle
   assign main_load = !main_valid || m_axis_tready;
-  assign main_fill = skid_valid ? !stream_hold : beat_valid;
+  assign main_fill = skid_valid ? !hold_first : beat_valid;
 
   mfm_clock_gate u_main_gate (
     .clk       (clk),
@@ -74,6 +84,10 @@
     end
   end
 
+  always_ff @(posedge main_clk) begin
+    between_maps <= !rst_n || (skid_valid ? skid_beat[258] : in_beat[258]);
+  end
+
   // skid register: loaded with every beat taken, kept only if main is busy
   mfm_clock_gate u_skid_gate (
     .clk       (clk),
@@ -97,7 +111,7 @@
     end else begin
       if (main_load) begin
         main_valid <= main_fill;
-        skid_valid <= skid_valid && stream_hold;
+        skid_valid <= skid_valid && hold_first;
       end else begin
         skid_valid <= skid_valid || beat_valid;
       end
--- a/tb/mfm_tb.sv
+++ b/tb/mfm_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_OVERFLOW_MAPS = 12'h010;
   localparam logic [11:0] ADDR_PAIRS = 12'h014;
   localparam logic [11:0] ADDR_SCRATCH = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4D464D01;
+  localparam logic [31:0] ID_VALUE = 32'h4D464D02;
 
   // Maps that end within this many cycles of each other may leave in either
   // order, because entries and descriptors reach the map controller through
@@ -240,8 +240,6 @@
 
   // stream hold checking
   bit     hold_checking;
-  int     hold_beats;
-  bit     hold_went_idle;
 
   // ---------------------------------------------------------------------
   // Failure
@@ -754,9 +752,6 @@
       map_pairs.push_back(pair);
     end
     map_beats++;
-    if (hold_checking) begin
-      hold_beats++;
-    end
     if (beat_last) begin
       finish_map();
     end
@@ -865,16 +860,9 @@
       end
     end
 
-    // stream hold
-    if (hold_checking) begin
-      if (!m_axis_tvalid) begin
-        hold_went_idle = 1'b1;
-      end else if (hold_went_idle) begin
-        fail("new stream beat while STREAM_HOLD is set");
-      end
-      if (hold_beats > 2) begin
-        fail($sformatf("%0d stream beats while STREAM_HOLD is set", hold_beats));
-      end
+    // stream hold: a map already begun goes on, and no map begins
+    if (hold_checking && m_axis_tvalid && !beat_stalled && map_beats == 0) begin
+      fail("map begun while STREAM_HOLD is set");
     end
 
     // next cycle
@@ -2105,6 +2093,7 @@
     key_tag_t    keys[$];
     plan_entry_t plan[$];
     int          index;
+    int          next_index;
     int          id;
     logic [31:0] scratch;
     logic [31:0] value;
@@ -2169,8 +2158,6 @@
 
     // maps wait under STREAM_HOLD
     wait_cycles(10);
-    hold_beats = 0;
-    hold_went_idle = 1'b0;
     hold_checking = 1'b1;
     make_pool(70, keys);
     plan_from_keys(keys, 0, plan);
@@ -2191,25 +2178,28 @@
     wait_drained();
     check_counters("after held maps");
 
-    // a stream hold set while a map streams
+    // a stream hold set while a map streams: the map finishes, the next waits
     make_pool(300, keys);
     plan_from_keys(keys, 0, plan);
     index = send_message(1'b1, "hold_midway", plan, 1, 1'b0);
     tready_mode = 2;
     tready_percent = 50;
     wait_complete(index);
+    make_pool(40, keys);
+    plan_from_keys(keys, 0, plan);
+    next_index = send_message(1'b0, "after_midway", plan, 1, 1'b0);
     while (maps_received < 3 || map_beats == 0) begin
       @(negedge clk);
     end
     ahb_write(ADDR_CTRL, 32'h1);
     wait_cycles(12);
-    hold_beats = 0;
-    hold_went_idle = 1'b0;
     hold_checking = 1'b1;
+    wait_received(index);
+    wait_complete(next_index);
     wait_cycles(300);
     hold_checking = 1'b0;
-    if (messages[index].received) begin
-      fail("map finished while STREAM_HOLD was set");
+    if (messages[next_index].received) begin
+      fail("map streamed while STREAM_HOLD was set");
     end
     ahb_write(ADDR_CTRL, 32'h0);
     tready_mode = 0;
@@ -2474,8 +2464,6 @@
     turn_checking = 1'b0;
     lane_waiting = '{default: 0};
     hold_checking = 1'b0;
-    hold_beats = 0;
-    hold_went_idle = 1'b0;
     ahb_data_valid = 1'b0;
     ahb_issued = 0;
     ahb_completed = 0;
--- a/tb/xcheck/mfm_xcheck_tb.sv
+++ b/tb/xcheck/mfm_xcheck_tb.sv
@@ -258,7 +258,7 @@
     descriptors.push_back(descriptor(1'b1, 1'b1, 2));
     ahb_write(12'h018, 32'h5A5A_0001);
     ahb_read(12'h000, word);
-    expect_word("ID", word, 32'h4D46_4D01);
+    expect_word("ID", word, 32'h4D46_4D02);
     ahb_read(12'h018, word);
     expect_word("SCRATCH", word, 32'h5A5A_0001);
 
