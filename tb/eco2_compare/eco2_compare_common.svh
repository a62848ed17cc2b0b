// Stimulus and comparison shared by the port comparisons

  function automatic bit [63:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  task automatic seed_random();
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    repeat (8) void'(next_random());
  endtask

  // Note the edge of each release (R) and how far after it the next reset is first sampled
  int release_edge = 0;
  int reset_gap = -1;
  bit sampled_low = 1'b1;

  function automatic void note_reset_sample();
    if (rst_n === 1'b0 && !sampled_low)
      reset_gap = edge_count - release_edge;
    if (rst_n === 1'b1 && sampled_low)
      release_edge = edge_count;
    sampled_low = rst_n !== 1'b1;
  endfunction

  // Compare every output of the two copies after each fold edge
  function automatic void compare(int edge_number);
    if (old_ports !== new_ports) begin
      mismatches++;
      if (mismatches <= 10)
        $display("BENCH FAIL edge %0d: outputs differ (%s), last reset at R+%0d", edge_number, differing_ports(),
                 reset_gap);
    end
  endfunction

  // Plan rst_n and align for every edge: a power-up reset, then traffic with bursts of
  // resets and aligns whose gaps take every value from 0 to 40 edges
  task automatic plan_control(int total);
    int gap_order [41];
    int next_gap = 0;

    foreach (gap_order[g])
      gap_order[g] = g;
    gap_order.shuffle();

    repeat (10) begin
      rst_plan.push_back(1'b0);
      align_plan.push_back(1'b0);
    end
    while (rst_plan.size() < total - 60) begin
      int quiet_edges = range(30, 150);
      int burst = range(2, 4);

      repeat (quiet_edges) begin
        rst_plan.push_back(1'b1);
        align_plan.push_back(1'b0);
      end

      for (int i = 0; i < burst; i++) begin
        int choice = range(0, 99);
        if (i > 0) begin
          int gap = gap_order[next_gap % 41];
          next_gap++;
          gap_seen[gap] = 1'b1;
          repeat (gap) begin
            rst_plan.push_back(1'b1);
            align_plan.push_back(1'b0);
          end
        end
        events++;
        if (choice < 60) begin
          repeat (range(1, 3)) begin
            rst_plan.push_back(1'b0);
            align_plan.push_back(1'b0);
          end
        end else if (choice < 70) begin
          repeat (range(4, 12)) begin
            rst_plan.push_back(1'b0);
            align_plan.push_back(chance(20));
          end
        end else if (choice < 95) begin
          rst_plan.push_back(1'b1);
          align_plan.push_back(1'b1);
        end else begin
          rst_plan.push_back(1'b0);
          align_plan.push_back(1'b1);
        end
      end
    end
  endtask

  // Apply the next planned rst_n and align, then hold them inactive
  task automatic drive_control();
    if (rst_plan.size() > 0) begin
      rst_n = rst_plan.pop_front();
      align = align_plan.pop_front();
    end else begin
      rst_n = 1'b1;
      align = 1'b0;
    end
  endtask

  // Run the planned edges and report every 20,000
  task automatic report_progress(int total);
    while (edge_count < total) begin
      @(negedge clk_fold);
      if (edge_count % 20000 == 0)
        $display("edge %0d: %0d mismatching edges, logic_reset of the copies differs at %0d",
                 edge_count, mismatches, reset_differs);
    end
  endtask

  // Judge the run
  task automatic finish_compare();
    int gaps = 0;
    foreach (gap_seen[g])
      gaps += gap_seen[g];
    $display("%0d reset and align events, %0d of 41 gaps from 0 to 40 edges", events, gaps);
    $display("logic_reset of the copies differs at %0d edges, outputs at %0d", reset_differs, mismatches);
    if (mismatches == 0 && gaps == 41) begin
      $display("BENCH PASS");
    end else begin
      if (gaps != 41)
        $display("BENCH FAIL only %0d of 41 gaps were driven", gaps);
      $display("BENCH FAIL %0d mismatching edges", mismatches);
      $error("port comparison");
    end
    $finish;
  endtask
