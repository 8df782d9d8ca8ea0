// SRAM port occupancy of the planned workloads, from the model alone
module mfm_model_report;
  import mfm_pkg::*;
  import mfm_model_pkg::*;

  localparam int MESSAGES = 400;
  localparam int WORKLOAD_ENTRIES = 1536;
  localparam int WORKLOAD_POOL = 320;
  localparam int DISTINCT_ENTRIES = 384;
  localparam int NEAR_LIMIT_ENTRIES = 2400;
  localparam int NEAR_LIMIT_POOL = 383;

  typedef struct {
    real    mean;
    real    busiest_overall;
    real    busiest_message_mean;
    real    busiest_message_max;
    int     over_85;
    int     over_90;
    int     over_100;
    real    requests_busiest;
    longint kinds[ACCESS_KINDS];
    longint entries;
  } summary_t;

  function automatic logic [KEY_W-1:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  // Runs messages on alternating contexts through the port model. A pool of
  // zero draws every entry as a new key.
  function automatic summary_t run_workload(input int entries, input int pool_size, input int seed,
                                            input probe_order_t order = PROBE_LINEAR, input int fingerprint_bits = 0);
    port_model   model;
    map_expect   expected;
    summary_t    result;
    entry_t      pool[$];
    entry_t      entry;
    pair_t       pairs[$];
    bit          flag;
    string       problem;
    longint      tile_total[BANKS];
    longint      tile_requests[BANKS];
    real         busiest;
    real         busiest_requests;
    real         occupancy;
    int          ctx;

    model = new();
    model.probe_order = order;
    model.fingerprint_bits = fingerprint_bits;
    void'($urandom(seed));
    result.mean = 0.0;
    result.busiest_message_mean = 0.0;
    result.busiest_message_max = 0.0;
    result.over_85 = 0;
    result.over_90 = 0;
    result.over_100 = 0;
    result.requests_busiest = 0.0;
    foreach (result.kinds[kind]) begin
      result.kinds[kind] = 0;
    end
    result.entries = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      tile_total[bank] = 0;
      tile_requests[bank] = 0;
    end

    for (int message = 0; message < MESSAGES; message++) begin
      ctx = message % 2;
      model.clear_counts();
      expected = new();
      pool.delete();
      for (int index = 0; index < pool_size; index++) begin
        pool.push_back(make_entry(random_key(), 15'($urandom()), 64'd0, 16'd0));
      end

      for (int index = 0; index < entries; index++) begin
        if (pool_size > 0) begin
          entry = pool[$urandom_range(pool_size - 1)];
        end else begin
          entry = make_entry(random_key(), 15'($urandom()), 64'd0, 16'd0);
        end
        entry.value = {$urandom(), $urandom()};
        entry.seq = 16'(index);
        expected.add(entry);
        void'(model.insert(ctx, entry));
      end
      model.drain(ctx, pairs, flag);

      problem = expected.check(pairs, flag);
      if (problem != "") begin
        $fatal(1, "model maps disagree in message %0d: %s", message, problem);
      end

      busiest = 0.0;
      busiest_requests = 0.0;
      for (int bank = 0; bank < BANKS; bank++) begin
        occupancy = real'(model.accesses(bank)) / real'(entries);
        result.mean += occupancy / real'(BANKS * MESSAGES);
        if (occupancy > busiest) begin
          busiest = occupancy;
        end
        if (real'(model.requests[bank]) / real'(entries) > busiest_requests) begin
          busiest_requests = real'(model.requests[bank]) / real'(entries);
        end
        tile_total[bank] += model.accesses(bank);
        tile_requests[bank] += model.requests[bank];
        for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
          result.kinds[kind] += model.access[bank][kind];
        end
      end
      result.entries += longint'(entries);
      result.busiest_message_mean += busiest / real'(MESSAGES);
      if (busiest > result.busiest_message_max) begin
        result.busiest_message_max = busiest;
      end
      if (busiest > 0.85) begin
        result.over_85++;
      end
      if (busiest > 0.90) begin
        result.over_90++;
      end
      if (busiest > 1.0) begin
        result.over_100++;
      end
      if (busiest_requests > result.requests_busiest) begin
        result.requests_busiest = busiest_requests;
      end
    end

    result.busiest_overall = 0.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      occupancy = real'(tile_total[bank]) / real'(result.entries);
      if (occupancy > result.busiest_overall) begin
        result.busiest_overall = occupancy;
      end
    end
    return result;
  endfunction

  task automatic print_summary(input string name, input summary_t result);
    $display("%s: %0d messages, %0d entries, occupancy at 1.0 entries a cycle", name, MESSAGES, result.entries);
    $display("  mean tile                  %0.3f", result.mean);
    $display("  busiest tile, whole run    %0.3f", result.busiest_overall);
    $display("  busiest tile per message   mean %0.3f, max %0.3f", result.busiest_message_mean,
             result.busiest_message_max);
    $display("  messages with busiest tile above 85%% %0d, above 90%% %0d, above 100%% %0d", result.over_85,
             result.over_90, result.over_100);
    $write("  accesses per entry        ");
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      $write(" %s %0.3f%s", ACCESS_NAMES[kind], real'(result.kinds[kind]) / real'(result.entries),
             kind == ACCESS_KINDS - 1 ? "\n" : ",");
    end
    $display("  requests a cycle, busiest tile in any message %0.3f", result.requests_busiest);
    $display("  port-bound rate, busiest tile per message: %0.2f entries a cycle", 1.0 / result.busiest_message_mean);
  endtask

  initial begin
    summary_t throughput;
    summary_t distinct;
    summary_t near_limit;
    throughput = run_workload(WORKLOAD_ENTRIES, WORKLOAD_POOL, 1);
    print_summary("throughput workload (1536 entries, pool of 320 keys)", throughput);
    distinct = run_workload(DISTINCT_ENTRIES, 0, 2);
    print_summary("distinct-key workload (384 distinct keys)", distinct);
    near_limit = run_workload(NEAR_LIMIT_ENTRIES, NEAR_LIMIT_POOL, 3);
    print_summary("near-limit workload (2400 entries, pool of 383 keys)", near_limit);

    // alternatives to linear probing, on the same messages
    near_limit = run_workload(NEAR_LIMIT_ENTRIES, NEAR_LIMIT_POOL, 3, PROBE_TRIANGULAR);
    print_summary("near-limit workload, triangular probe order", near_limit);
    near_limit = run_workload(NEAR_LIMIT_ENTRIES, NEAR_LIMIT_POOL, 3, PROBE_LINEAR, 4);
    print_summary("near-limit workload, 4-bit slot fingerprints", near_limit);
    near_limit = run_workload(NEAR_LIMIT_ENTRIES, NEAR_LIMIT_POOL, 3, PROBE_LINEAR, 8);
    print_summary("near-limit workload, 8-bit slot fingerprints", near_limit);
    $finish;
  end

endmodule
