// Control plan and comparison counters of the port reviews

  bit [63:0] rng_state = 64'h6a09_e667_f3bc_c908;
  bit        plan_rst_n [$];
  bit        plan_align [$];
  bit        plan_scan [$];
  int        gap_count [0:40];
  int        events = 0;
  int        scan_episodes = 0;
  int        mismatching_edges = 0;
  int        reset_differs = 0;
  int        printed = 0;
  int        together_by_phase [4];
  int        in_phase_aligns = 0;
  int        out_of_phase_aligns = 0;
  int        aligns_in_reset = 0;

  function automatic bit [63:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // Add edges of one kind to the plan
  function automatic void plan_edges(int count, bit rst_n, bit align, bit scan = 1'b0);
    repeat (count) begin
      plan_rst_n.push_back(rst_n);
      plan_align.push_back(align);
      plan_scan.push_back(scan);
    end
  endfunction

  // Add one reset or align event
  // Kinds: a reset of one to three edges, an align, a reset and an align at one edge, an
  // align inside a longer reset, and a reset right after an align.
  function automatic void plan_event();
    int kind = pick(0, 99);

    events++;
    if (kind < 35) begin
      plan_edges(pick(1, 3), 1'b0, 1'b0);
    end else if (kind < 70) begin
      plan_edges(1, 1'b1, 1'b1);
    end else if (kind < 80) begin
      plan_edges(1, 1'b0, 1'b1);
    end else if (kind < 90) begin
      int length = pick(4, 8);
      int align_at = pick(0, length - 1);
      for (int i = 0; i < length; i++)
        plan_edges(1, 1'b0, i == align_at);
    end else begin
      plan_edges(1, 1'b1, 1'b1);
      plan_edges(pick(1, 2), 1'b0, 1'b0);
    end
  endfunction

  // Plan the whole run
  // A power-up reset, optionally with an align inside, then quiet traffic and bursts of
  // events. Every gap from 0 to 40 edges is used in turn, and gaps 8 to 12 three times as often.
  task automatic plan_control(int total);
    int gaps [$];
    int next_gap = 0;

    for (int g = 0; g <= 40; g++)
      gaps.push_back(g);
    repeat (2) begin
      for (int g = 8; g <= 12; g++)
        gaps.push_back(g);
    end
    gaps.shuffle();

    for (int i = 0, length = pick(1, 4); i < length; i++)
      plan_edges(1, 1'b0, chance(25));
    while (plan_rst_n.size() < total - 200) begin
      plan_edges(pick(20, 120), 1'b1, 1'b0);

      // Shift for a while, then leave scan through a reset
      if (chance(4)) begin
        scan_episodes++;
        plan_edges(pick(16, 40), 1'b1, 1'b0, 1'b1);
        plan_edges(2, 1'b1, 1'b0);
        plan_edges(1, 1'b0, 1'b0);
        continue;
      end

      plan_event();
      for (int i = 1, burst = pick(1, 3); i < burst; i++) begin
        int gap = gaps[next_gap % gaps.size()];
        next_gap++;
        gap_count[gap]++;
        plan_edges(gap, 1'b1, 1'b0);
        plan_event();
      end
    end
  endtask

  // Count the stage-1 samples by kind, with the phase that their edge loaded
  function automatic void count_sample(logic rst_n_sample, logic align_sample, logic [1:0] phase);
    if (align_sample !== 1'b1 || $isunknown({rst_n_sample, phase}))
      return;
    if (rst_n_sample == 1'b0) begin
      aligns_in_reset++;
      together_by_phase[phase]++;
    end else if (phase == 2'd0) begin
      in_phase_aligns++;
    end else begin
      out_of_phase_aligns++;
    end
  endfunction

  // Report a mismatch of the outputs
  function automatic void report_mismatch(int edge_number, string ports);
    mismatching_edges++;
    if (printed < 10) begin
      printed++;
      $display("BENCH FAIL edge %0d: outputs differ (%s)", edge_number, ports);
    end
  endfunction

  // Judge the run
  task automatic judge(string traffic);
    int gaps_used = 0;
    int short_gaps = 0;

    for (int g = 0; g <= 40; g++)
      gaps_used += (gap_count[g] > 0);
    for (int g = 8; g <= 12; g++)
      short_gaps += gap_count[g];
    $display("%0d reset and align events, %0d of 41 gaps from 0 to 40 edges, %0d gaps of 8 to 12 edges",
             events, gaps_used, short_gaps);
    $display("%0d scan shift episodes, %s", scan_episodes, traffic);
    $display("aligns: %0d out of phase, %0d in phase, %0d with rst_n low (%0d, %0d, %0d, %0d at phases 0 to 3)",
             out_of_phase_aligns, in_phase_aligns, aligns_in_reset, together_by_phase[0],
             together_by_phase[1], together_by_phase[2], together_by_phase[3]);
    $display("logic_reset of the copies differs at %0d edges, outputs at %0d", reset_differs, mismatching_edges);
    if (mismatching_edges == 0 && gaps_used == 41 && reset_differs > 0) begin
      $display("BENCH PASS");
    end else begin
      if (gaps_used != 41)
        $display("BENCH FAIL only %0d of 41 gaps were planned", gaps_used);
      if (reset_differs == 0)
        $display("BENCH FAIL logic_reset never differed, so no case of the change was reached");
      $display("BENCH FAIL %0d mismatching edges", mismatching_edges);
      $error("port review");
    end
    $finish;
  endtask
