// Reset and align stage, second trigger after a start
`timescale 1ns/1ps

module reset_align_review_tb;

  localparam int CASE_EDGES = 96;
  localparam int FIRST_GAP = 1;
  localparam int LAST_GAP = 16;

  logic       clk_fold;
  logic       rst_n_in;
  logic       align_in;
  logic [1:0] old_phase;
  logic [1:0] new_phase;
  logic       old_restart;
  logic       new_restart;
  logic       old_warn;
  logic       new_warn;
  logic       old_logic_reset;
  logic       new_logic_reset;
  logic       old_clk_half;
  logic       new_clk_half;
  logic       old_clk_step;
  logic       new_clk_step;

  // Release 1.1.1 with its divider
  mfe_clock_divider_r111 u_old_divider (
    .clk_fold(clk_fold),
    .restart(old_restart),
    .scan_mode(1'b0),
    .phase(old_phase),
    .clk_half(old_clk_half),
    .clk_step(old_clk_step)
  );

  mfe_reset_align_r111 u_old (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_in),
    .align_in(align_in),
    .phase(old_phase),
    .restart(old_restart),
    .warn(old_warn),
    .logic_reset(old_logic_reset)
  );

  // Copy under review (release 1.3.1) with its divider
  mfe_clock_divider u_new_divider (
    .clk_fold(clk_fold),
    .restart(new_restart),
    .scan_mode(1'b0),
    .phase(new_phase),
    .clk_half(new_clk_half),
    .clk_step(new_clk_step)
  );

  mfe_reset_align u_new (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_in),
    .align_in(align_in),
    .phase(new_phase),
    .restart(new_restart),
    .warn(new_warn),
    .logic_reset(new_logic_reset)
  );

  // Clock
  real period_ns = 0.8333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_fold = 1'b0;
    forever #(period_ns / 2.0) clk_fold = ~clk_fold;
  end

  // Bench state
  typedef enum int {ZEROS, ONES, UNKNOWN, RANDOM} state_kind_t;
  typedef enum int {START_RESET, START_ALIGN, START_SETTLED_ALIGN} start_kind_t;
  typedef enum int {LATER_PULSE, LATER_LONG_PULSE, LATER_ALIGN} later_kind_t;

  bit [63:0] rng_state = 64'h5851_f42d_4c95_7f2d;
  int        random_states = 8;
  int        cases = 0;
  int        skipped = 0;
  int        failures = 0;
  int        unknown_under_review_only = 0;
  int        reset_differs = 0;
  int        printed = 0;
  string     case_name;

  int        by_gap_cases [FIRST_GAP:LAST_GAP];
  int        by_gap_old_drops [FIRST_GAP:LAST_GAP];
  int        by_gap_new_drops [FIRST_GAP:LAST_GAP];
  int        by_gap_warn_releases [FIRST_GAP:LAST_GAP];
  int        by_gap_in_phase [FIRST_GAP:LAST_GAP];
  int        by_gap_held [FIRST_GAP:LAST_GAP];
  int        by_gap_unknown [FIRST_GAP:LAST_GAP];
  int        by_gap_checked [FIRST_GAP:LAST_GAP];

  logic      seen_old_warn [CASE_EDGES];
  logic      seen_new_warn [CASE_EDGES];
  logic      seen_old_reset [CASE_EDGES];
  logic      seen_new_reset [CASE_EDGES];
  bit        seen_rst_n [CASE_EDGES];
  bit        seen_align [CASE_EDGES];
  logic [1:0] seen_phase [CASE_EDGES];
  int        traced = 0;
  int        trace_gap = -1;

  function automatic bit [63:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  // Report a failure of the current case
  function automatic void fail(int edge_number, string text);
    failures++;
    if (printed < 20) begin
      printed++;
      $display("BENCH FAIL %s edge %0d: %s", case_name, edge_number, text);
    end
  endfunction

  // Load one start state into both copies
  // Every register of the stage and its divider is forced and released, so both copies
  // hold the same value until their own next edge.
  logic [19:0] bits;

  task automatic load_state(state_kind_t kind);
    case (kind)
      ZEROS: bits = '0;
      ONES: bits = '1;
      UNKNOWN: bits = 'x;
      default: bits = 20'(next_random());
    endcase

    force u_old.rst_n_second = bits[0];
    force u_old.rst_n_third = bits[1];
    force u_old.align_out_of_phase = bits[2];
    force u_old.trigger_third = bits[3];
    force u_old.trigger_fourth = bits[4];
    force u_old.restart_third = bits[5];
    force u_old.restart_fourth = bits[6];
    force u_old.hold_count = bits[10:7];
    force u_old.warn = bits[11];
    force u_old.logic_reset = bits[12];
    force u_old_divider.phase = bits[14:13];
    force u_old_divider.half_q = bits[15];
    force u_old_divider.step_q = bits[16];
    force u_new.rst_n_second = bits[0];
    force u_new.rst_n_third = bits[1];
    force u_new.align_out_of_phase = bits[2];
    force u_new.trigger_third = bits[3];
    force u_new.trigger_fourth = bits[4];
    force u_new.restart_third = bits[5];
    force u_new.restart_fourth = bits[6];
    force u_new.hold_count = bits[10:7];
    force u_new.warn = bits[11];
    force u_new.logic_reset = bits[12];
    force u_new_divider.phase = bits[14:13];
    force u_new_divider.half_q = bits[15];
    force u_new_divider.step_q = bits[16];
    #0.01;
    release u_old.rst_n_second;
    release u_old.rst_n_third;
    release u_old.align_out_of_phase;
    release u_old.trigger_third;
    release u_old.trigger_fourth;
    release u_old.restart_third;
    release u_old.restart_fourth;
    release u_old.hold_count;
    release u_old.warn;
    release u_old.logic_reset;
    release u_old_divider.phase;
    release u_old_divider.half_q;
    release u_old_divider.step_q;
    release u_new.rst_n_second;
    release u_new.rst_n_third;
    release u_new.align_out_of_phase;
    release u_new.trigger_third;
    release u_new.trigger_fourth;
    release u_new.restart_third;
    release u_new.restart_fourth;
    release u_new.hold_count;
    release u_new.warn;
    release u_new.logic_reset;
    release u_new_divider.phase;
    release u_new_divider.half_q;
    release u_new_divider.step_q;
  endtask

  // Wait for the next edge and compare the copies after it
  // The stage-1 sample of that edge is then driven, so edge e sees the phase it loaded.
  task automatic next_edge(int edge_number, bit loaded);
    @(posedge clk_fold);
    #0.01;
    seen_old_warn[edge_number] = old_warn;
    seen_new_warn[edge_number] = new_warn;
    seen_old_reset[edge_number] = old_logic_reset;
    seen_new_reset[edge_number] = new_logic_reset;
    if (old_warn !== new_warn)
      fail(edge_number, $sformatf("warn %b in release 1.1.1, %b under review", old_warn, new_warn));
    if (old_restart !== new_restart || old_phase !== new_phase)
      fail(edge_number, "restart or phase differs");
    if (old_clk_half !== new_clk_half || old_clk_step !== new_clk_step)
      fail(edge_number, "clk_half or clk_step differs");
    if ($isunknown(new_logic_reset) && !$isunknown(old_logic_reset))
      unknown_under_review_only++;
    if (new_logic_reset !== old_logic_reset)
      reset_differs++;
    if (old_logic_reset === 1'b1 && new_logic_reset !== 1'b1)
      fail(edge_number, "logic_reset under review below release 1.1.1");
    if (loaded && new_logic_reset !== old_logic_reset && new_warn !== 1'b1)
      fail(edge_number, $sformatf("logic_reset %b in release 1.1.1, %b under review while warn is %b",
                                  old_logic_reset, new_logic_reset, new_warn));
  endtask

  // Run one case: a start at edge start_edge, then a later trigger gap edges after it
  // A case whose start or later align meets an unknown phase is counted as skipped.
  task automatic run_case(state_kind_t state, start_kind_t start, int start_phase, int power_up,
                          later_kind_t later, int gap);
    int  start_edge = -1;
    int  later_edge = -1;
    int  later_end = -1;
    int  release_edge = -1;
    bit  later_in_phase = 1'b0;
    bit  loaded = 1'b0;
    bit  old_dropped = 1'b0;
    bit  new_dropped = 1'b0;
    bit  warn_released = 1'b0;
    bit  unknown = 1'b0;
    int  earliest_align;
    int  case_failures;

    case_name = $sformatf("[%s %s phase %0d, power-up %0d, %s gap %0d]", state.name(), start.name(),
                          start_phase, power_up, later.name(), gap);
    @(posedge clk_fold);
    #0.01;
    rst_n_in = 1'b1;
    align_in = 1'b0;
    load_state(state);
    earliest_align = (start == START_SETTLED_ALIGN) ? power_up + 30 : 1;

    for (int e = 0; e < CASE_EDGES; e++) begin
      next_edge(e, loaded);
      if (u_new.odd_edge === 1'b1)
        loaded = 1'b1;

      rst_n_in = 1'b1;
      align_in = 1'b0;

      // Place the start
      if (start_edge < 0) begin
        if (start == START_RESET) begin
          if (e >= power_up && (new_phase === 2'(start_phase) || state == UNKNOWN)) begin
            start_edge = e;
          end else begin
            rst_n_in = 1'b0;
          end
        end else begin
          if (start == START_SETTLED_ALIGN && e < power_up)
            rst_n_in = 1'b0;
          if (e >= earliest_align && new_phase === 2'(start_phase)) begin
            start_edge = e;
            align_in = 1'b1;
          end
        end
        if (start_edge < 0 && e > earliest_align + 12) begin
          skipped++;
          return;
        end
        if (start_edge >= 0)
          later_edge = start_edge + gap;
        seen_rst_n[e] = rst_n_in;
        seen_align[e] = align_in;
        seen_phase[e] = new_phase;
        continue;
      end

      // Place the later trigger
      if (e == later_edge) begin
        if (later == LATER_ALIGN) begin
          if ($isunknown(new_phase)) begin
            skipped++;
            return;
          end
          align_in = 1'b1;
          later_in_phase = (new_phase === 2'd0);
          later_end = later_in_phase ? start_edge + 13 : e + 13;
        end else begin
          rst_n_in = 1'b0;
          release_edge = e + ((later == LATER_PULSE) ? 1 : 3);
          later_end = release_edge + 13;
        end
      end else if (later != LATER_ALIGN && e > later_edge && e < release_edge) begin
        rst_n_in = 1'b0;
      end
      seen_rst_n[e] = rst_n_in;
      seen_align[e] = align_in;
      seen_phase[e] = new_phase;
    end
    rst_n_in = 1'b1;
    align_in = 1'b0;
    cases++;
    case_failures = failures;

    // The later trigger's count ends at later_end
    if (seen_new_reset[later_end - 1] !== 1'b1)
      fail(later_end - 1, "logic_reset under review not set at the last edge of the later hold");
    for (int e = later_end; e < CASE_EDGES; e++) begin
      if (seen_new_reset[e] !== 1'b0 || seen_new_warn[e] !== 1'b0) begin
        fail(e, $sformatf("logic_reset %b and warn %b after the later hold ended at edge %0d",
                          seen_new_reset[e], seen_new_warn[e], later_end));
        break;
      end
    end

    // Within the holds neither output of the copy under review falls
    // A later trigger after the earlier hold ended (gap above 12) has a gap of its own.
    if (gap <= 12 || later_in_phase) begin
      for (int e = start_edge + 7; e < later_end && !warn_released; e++) begin
        if (seen_new_warn[e] === 1'bx) begin
          unknown = 1'b1;
        end else if (seen_new_warn[e] !== 1'b1) begin
          warn_released = 1'b1;
          fail(e, "warn under review falls inside the hold of the later trigger");
        end else begin
          if (seen_old_reset[e] !== 1'b1)
            old_dropped = 1'b1;
          if (seen_new_reset[e] !== 1'b1) begin
            new_dropped = 1'b1;
            fail(e, "logic_reset under review falls inside the hold while warn is set");
          end
        end
      end
    end

    // Print the edges of the first failing cases
    if ((failures > case_failures || (trace_gap == gap && warn_released)) && traced < 3) begin
      traced++;
      $display("edge phase rst_n align | warn logic_reset(1.1.1) logic_reset(review) for %s, start %0d, later %0d",
               case_name, start_edge, later_edge);
      for (int e = 0; e < later_end + 3; e++)
        $display("%4d %5d %5d %5d | %4b %16b %17b", e, seen_phase[e], seen_rst_n[e], seen_align[e],
                 seen_new_warn[e], seen_old_reset[e], seen_new_reset[e]);
    end

    by_gap_cases[gap]++;
    by_gap_old_drops[gap] += old_dropped;
    by_gap_new_drops[gap] += new_dropped;
    by_gap_warn_releases[gap] += warn_released;
    by_gap_in_phase[gap] += later_in_phase;
    by_gap_checked[gap] += int'(gap <= 12 || later_in_phase);
    by_gap_held[gap] += int'((gap <= 12 || later_in_phase) && !new_dropped && !warn_released && !unknown);
    by_gap_unknown[gap] += int'(unknown);
  endtask

  // Step through every case
  initial begin
    static int seed = 1;
    state_kind_t state;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_states=%d", random_states));
    void'($value$plusargs("trace_gap=%d", trace_gap));
    rng_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    rst_n_in = 1'b1;
    align_in = 1'b0;

    for (int state_index = 0; state_index < 3 + random_states; state_index++) begin
      state = (state_index < 3) ? state_kind_t'(state_index) : RANDOM;
      $display("start state %s (%0d of %0d)", state.name(), state_index + 1, 3 + random_states);
      for (int start = START_RESET; start <= START_SETTLED_ALIGN; start++) begin
        for (int start_phase = 0; start_phase < 4; start_phase++) begin
          if (start != START_RESET && start_phase == 0)
            continue;
          if (start == START_RESET && state == UNKNOWN && start_phase > 0)
            continue;
          for (int later = LATER_PULSE; later <= LATER_ALIGN; later++) begin
            for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++) begin
              run_case(state, start_kind_t'(start), start_phase, pick(1, 4), later_kind_t'(later), gap);
            end
          end
        end
      end
    end

    $display("gap  cases  in-phase  hold checked  held  warn-released  unknown  1.1.1-drops-under-warn  review-drops-under-warn");
    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++)
      $display("%3d  %5d  %8d  %12d  %4d  %13d  %7d  %22d  %23d", gap, by_gap_cases[gap], by_gap_in_phase[gap],
               by_gap_checked[gap], by_gap_held[gap], by_gap_warn_releases[gap], by_gap_unknown[gap],
               by_gap_old_drops[gap], by_gap_new_drops[gap]);
    $display("%0d cases, %0d skipped (phase unknown), %0d failures", cases, skipped, failures);
    $display("logic_reset of the copies differs at %0d edges, unknown under review alone at %0d", reset_differs,
             unknown_under_review_only);
    if (failures == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("reset and align review");
    end
    $finish;
  end

endmodule
