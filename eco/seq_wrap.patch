--- a/model/mfm_model_pkg.sv
+++ b/model/mfm_model_pkg.sv
@@ -20,9 +20,11 @@
     logic [KEY_W-1:0]   key;
   } pair_t;
 
-  // replace rule
+  // replace rule: serial-number order, modulo 2^16
   function automatic bit seq_newer(input logic [SEQ_W-1:0] new_seq, input logic [SEQ_W-1:0] stored_seq);
-    return new_seq > stored_seq;
+    logic signed [SEQ_W-1:0] difference;
+    difference = new_seq - stored_seq;
+    return difference > 0;
   endfunction
 
   // placement
--- a/rtl/mfm_seq_compare.sv
+++ b/rtl/mfm_seq_compare.sv
@@ -1,4 +1,4 @@
-// Order of two sequence numbers of one entry
+// Order of two sequence numbers of one entry, in serial-number arithmetic
 module mfm_seq_compare
   import mfm_pkg::*;
 (
@@ -7,6 +7,11 @@
   output logic             newer
 );
 
-  assign newer = new_seq > stored_seq;
+  logic [SEQ_W-1:0] difference;
+
+  // Newer when new minus stored, modulo 2^16, is positive as a signed number.
+  // A difference of exactly half the range is not newer.
+  assign difference = new_seq - stored_seq;
+  assign newer = (difference != '0) & ~difference[SEQ_W-1];
 
 endmodule
--- a/tb/mfm_tb.sv
+++ b/tb/mfm_tb.sv
@@ -135,6 +135,7 @@
     longint    received_cycle;
     int        depends[$];
     map_expect expected;
+    pair_t     drained[$];
 
     function new(input int message_index, input bit message_ctx, input int previous_index, input string message_name);
       index = message_index;
@@ -700,6 +701,7 @@
         note($sformatf("map %s streamed, %0d pairs, flag %b", messages[index].name, map_pairs.size(), map_flag));
         messages[index].received = 1'b1;
         messages[index].received_cycle = cycle;
+        messages[index].drained = map_pairs;
         foreach (ended_order[order_position]) begin
           if (ended_order[order_position] == index) begin
             ended_order.delete(order_position);
@@ -2137,6 +2139,147 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Sequence numbers that wrap: pairs at the edges of the serial-number
+  // compare, then long messages that count through 0xFFFF
+
+  typedef struct {
+    logic [SEQ_W-1:0] first;
+    logic [SEQ_W-1:0] second;
+    bit               second_wins;
+  } seq_edge_t;
+
+  // the value that the drained map holds for a key and tag, or a failure
+  function automatic logic [VALUE_W-1:0] drained_value(input int index, input key_tag_t item);
+    foreach (messages[index].drained[position]) begin
+      if (messages[index].drained[position].key == item.key && messages[index].drained[position].tag == item.tag) begin
+        return messages[index].drained[position].value;
+      end
+    end
+    fail($sformatf("map %s drained without key %h tag %h", messages[index].name, item.key, item.tag));
+    return '0;
+  endfunction
+
+  // Both the model and the drained map must hold the value that the test
+  // expects, so a wrong model cannot hide a wrong compare.
+  function automatic void expect_value(input int index, input key_tag_t item, input logic [VALUE_W-1:0] value,
+                                       input string what);
+    entry_id_t id;
+    id = entry_id(item.key, item.tag);
+    if (!messages[index].expected.last.exists(id) || messages[index].expected.last[id].value !== value) begin
+      fail($sformatf("model of %s disagrees on %s: expected value %h", messages[index].name, what, value));
+    end
+    if (drained_value(index, item) !== value) begin
+      fail($sformatf("map %s holds %h for %s, expected %h", messages[index].name, drained_value(index, item), what,
+                     value));
+    end
+  endfunction
+
+  task automatic run_seq_edges();
+    seq_edge_t          edges[$];
+    key_tag_t           keys[$];
+    plan_entry_t        plan[$];
+    plan_entry_t        first;
+    plan_entry_t        second;
+    logic [VALUE_W-1:0] winner[$];
+    int                 index;
+
+    edges = '{'{16'hFFFF, 16'h0001, 1'b1}, '{16'h0001, 16'hFFFF, 1'b0},
+              '{16'h0000, 16'h7FFF, 1'b1}, '{16'h7FFF, 16'h0000, 1'b0},
+              '{16'hC000, 16'h3FFF, 1'b1}, '{16'h3FFF, 16'hC000, 1'b0},
+              '{16'h0000, 16'h8000, 1'b0}, '{16'h8000, 16'h0000, 1'b0},
+              '{16'hFFFF, 16'h7FFF, 1'b0}, '{16'h7FFF, 16'hFFFF, 1'b0},
+              '{16'h0000, 16'h8001, 1'b0}, '{16'h8001, 16'h0000, 1'b1},
+              '{16'h4000, 16'h4000, 1'b0}, '{16'hFFFF, 16'hFFFF, 1'b0}};
+
+    // Round 0 sends each pair back to back, so the second entry meets the
+    // first in the tile's window. Round 1 leaves a gap, so it reads the
+    // first from the SRAM.
+    for (int round = 0; round < 2; round++) begin
+      make_pool(edges.size(), keys);
+      plan.delete();
+      winner.delete();
+      foreach (edges[position]) begin
+        first = plan_item(keys[position], edges[position].first, position % LANES, 0);
+        second = plan_item(keys[position], edges[position].second, position % LANES, 24 * round);
+        plan.push_back(first);
+        plan.push_back(second);
+        winner.push_back(edges[position].second_wins ? second.value : first.value);
+      end
+      index = send_message(1'(round), $sformatf("seq_edges%0d", round), plan, 1, 1'b0);
+      wait_drained();
+      foreach (edges[position]) begin
+        expect_value(index, keys[position], winner[position],
+                     $sformatf("seq %h then %h", edges[position].first, edges[position].second));
+      end
+    end
+  endtask
+
+  // A long message over a pool whose sequence numbers start at seq_base and
+  // pass 0xFFFF. A quarter of the entries swap numbers with one of the 30
+  // before them, so entries near the wrap also arrive out of order. The
+  // expected value of each key is the one with the largest unwrapped number.
+  task automatic run_seq_count(input bit ctx, input string name, input int pool_size, input int entries,
+                               input int seq_base);
+    key_tag_t           pool[$];
+    plan_entry_t        plan[$];
+    int                 unwrapped[$];
+    int                 pick;
+    int                 other;
+    int                 swap;
+    int                 index;
+    entry_id_t          id;
+    int                 newest[entry_id_t];
+    logic [VALUE_W-1:0] newest_value[entry_id_t];
+    key_tag_t           newest_key[entry_id_t];
+
+    make_pool(pool_size, pool);
+    plan.delete();
+    for (int position = 0; position < entries; position++) begin
+      pick = $urandom_range(pool_size - 1);
+      plan.push_back(plan_item(pool[pick], seq_base + position, -1, 0));
+      unwrapped.push_back(seq_base + position);
+    end
+    foreach (plan[position]) begin
+      if ($urandom_range(3) == 0 && position >= 30) begin
+        other = position - 1 - $urandom_range(29);
+        swap_seq(plan, position, other);
+        swap = unwrapped[position];
+        unwrapped[position] = unwrapped[other];
+        unwrapped[other] = swap;
+      end
+    end
+    foreach (plan[position]) begin
+      id = entry_id(plan[position].key, plan[position].tag);
+      if (!newest.exists(id) || unwrapped[position] > newest[id]) begin
+        newest[id] = unwrapped[position];
+        newest_value[id] = plan[position].value;
+        newest_key[id].key = plan[position].key;
+        newest_key[id].tag = plan[position].tag;
+      end
+    end
+
+    index = send_message(ctx, name, plan, 2, 1'b0);
+    wait_drained();
+    if (messages[index].drained.size() != newest.num()) begin
+      fail($sformatf("map %s drained %0d pairs of %0d keys", name, messages[index].drained.size(), newest.num()));
+    end
+    foreach (newest[key_id]) begin
+      expect_value(index, newest_key[key_id], newest_value[key_id],
+                   $sformatf("key %h with newest seq %h", newest_key[key_id].key, 16'(newest[key_id])));
+    end
+  endtask
+
+  task automatic run_seq_wrap();
+    run_seq_edges();
+
+    // a small pool counting through the wrap, then a growing map that
+    // wraps while it doubles, then the middle of the range
+    run_seq_count(1'b0, "wrap_small_pool", 16, 4000, 16'hF830);
+    run_seq_count(1'b1, "wrap_growing", 240, 3000, 16'hFE00);
+    run_seq_count(1'b0, "middle_of_range", 32, 1500, 16'h7E00);
+  endtask
+
+  // ---------------------------------------------------------------------
   // Random mix of both contexts
 
   task automatic run_random();
@@ -2197,6 +2340,9 @@
   // ---------------------------------------------------------------------
 
   initial begin
+    string tests;
+    int    comma;
+
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     seed = 1;
@@ -2269,7 +2415,21 @@
 
     power_on();
 
-    case (test_name)
+    // A list such as last_wins,seq_wrap runs its tests one after another.
+    tests = test_name;
+    while (tests.len() > 0) begin
+      comma = 0;
+      while (comma < tests.len() && tests[comma] != ",") begin
+        comma++;
+      end
+      run_test(tests.substr(0, comma - 1));
+      tests = (comma < tests.len()) ? tests.substr(comma + 1, tests.len() - 1) : "";
+    end
+    finish_run();
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": begin
         run_pool_messages(8, 1536, 320, "entries_per_kcycle");
         $display("FIGURE cycles %0d", cycle);
@@ -2288,9 +2448,9 @@
       "fabric_reset": run_fabric_reset();
       "registers": run_registers();
       "random": run_random();
-      default: fail({"unknown test ", test_name});
+      "seq_wrap": run_seq_wrap();
+      default: fail({"unknown test ", name});
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
