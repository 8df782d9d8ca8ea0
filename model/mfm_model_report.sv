// SRAM port occupancy of the two planned workloads, from the model alone
module mfm_model_report;
  import mfm_pkg::*;
  import mfm_model_pkg::*;

  localparam int MESSAGES = 400;
  localparam int WORKLOAD_ENTRIES = 1536;
  localparam int WORKLOAD_POOL = 320;
  localparam int DISTINCT_ENTRIES = 384;

  typedef struct {
    real    mean;
    real    busiest_overall;
    real    busiest_message_mean;
    real    busiest_message_max;
    int     over_85;
    int     over_90;
    real    requests_busiest;
    longint reads;
    longint writes;
    longint moves;
    longint drains;
    longint entries;
  } summary_t;

  function automatic logic [KEY_W-1:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  // Runs messages on alternating contexts through the port model. A pool of
  // zero draws every entry as a new key.
  function automatic summary_t run_workload(input int entries, input int pool_size, input int seed);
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
    void'($urandom(seed));
    result.mean = 0.0;
    result.busiest_message_mean = 0.0;
    result.busiest_message_max = 0.0;
    result.over_85 = 0;
    result.over_90 = 0;
    result.requests_busiest = 0.0;
    result.reads = 0;
    result.writes = 0;
    result.moves = 0;
    result.drains = 0;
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
        result.reads += model.probe_reads[bank];
        result.writes += model.probe_writes[bank];
        result.moves += model.move_reads[bank] + model.move_probe_reads[bank] + model.move_writes[bank];
        result.drains += model.drain_reads[bank];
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
    $display("  messages with busiest tile above 85%% %0d, above 90%% %0d", result.over_85, result.over_90);
    $display("  accesses per entry         probe reads %0.3f, probe writes %0.3f, moves %0.3f, drain %0.3f",
             real'(result.reads) / real'(result.entries), real'(result.writes) / real'(result.entries),
             real'(result.moves) / real'(result.entries), real'(result.drains) / real'(result.entries));
    $display("  requests a cycle, busiest tile in any message %0.3f", result.requests_busiest);
    $display("  port-bound rate, busiest tile per message: %0.2f entries a cycle", 1.0 / result.busiest_message_mean);
  endtask

  initial begin
    summary_t throughput;
    summary_t distinct;
    throughput = run_workload(WORKLOAD_ENTRIES, WORKLOAD_POOL, 1);
    print_summary("throughput workload (1536 entries, pool of 320 keys)", throughput);
    distinct = run_workload(DISTINCT_ENTRIES, 0, 2);
    print_summary("distinct-key workload (384 distinct keys)", distinct);
    $finish;
  end

endmodule
