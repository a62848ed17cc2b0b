// Reset hold testbench
`timescale 1ns/1ps

module mfe_reset_hold_tb;

  localparam int MAX_EDGES = 128;
  localparam int RANDOM_STATES = 4;

  logic       clk_fold;
  logic       rst_n_in;
  logic       align_in;
  logic [1:0] phase;
  logic       restart;
  logic       warn;
  logic       logic_reset;

  mfe_reset_align dut (
    .clk_fold    (clk_fold),
    .rst_n_in    (rst_n_in),
    .align_in    (align_in),
    .phase       (phase),
    .restart     (restart),
    .warn        (warn),
    .logic_reset (logic_reset)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_fold = 1'b0;
    forever #(period_ns / 2.0) clk_fold = ~clk_fold;
  end

  // Stage-1 registers and the divider count
  bit rst_pin = 1'b1;
  bit align_pin = 1'b0;

  always @(posedge clk_fold) begin
    rst_n_in <= rst_pin;
    align_in <= align_pin;
    phase <= restart ? 2'd0 : phase + 2'd1;
  end

  // Bench state
  bit [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;
  string     case_name;
  int        cases = 0;
  int        failing_cases = 0;
  int        failures_by_gap [8:12];
  bit        case_failed;
  bit [15:0] start_state;
  int        printed = 0;

  bit        rst_low [MAX_EDGES];
  bit        align_high [MAX_EDGES];
  bit        warn_h [MAX_EDGES];
  bit        reset_h [MAX_EDGES];
  bit        restart_h [MAX_EDGES];
  int        phase_h [MAX_EDGES];

  function automatic bit [63:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic void fail(int edge_number, string text);
    if (!case_failed)
      failing_cases++;
    case_failed = 1'b1;
    if (printed < 20)
      $display("BENCH FAIL [%s] edge %0d: %s", case_name, edge_number, text);
    printed++;
  endfunction

  // Load a start state into the stage, the stage-1 registers and the count
  // The forces read a static copy, because a force must not name an automatic variable.
  task automatic load_state(bit [15:0] state);
    @(negedge clk_fold);
    start_state = state;
    force dut.rst_n_second = start_state[0];
    force dut.align_out_of_phase = start_state[1];
    force dut.rst_n_third = start_state[2];
    force dut.trigger_third = start_state[3];
    force dut.trigger_fourth = start_state[4];
    force dut.restart_third = start_state[5];
    force dut.restart_fourth = start_state[6];
    force dut.hold_count = start_state[10:7];
    force dut.logic_reset = start_state[11];
    force dut.warn = start_state[12];
    force rst_n_in = start_state[13];
    force align_in = start_state[14];
    force phase = {start_state[15], start_state[0] ^ start_state[7]};
    #(period_ns / 8.0);
    release dut.rst_n_second;
    release dut.align_out_of_phase;
    release dut.rst_n_third;
    release dut.trigger_third;
    release dut.trigger_fourth;
    release dut.restart_third;
    release dut.restart_fourth;
    release dut.hold_count;
    release dut.logic_reset;
    release dut.warn;
    release rst_n_in;
    release align_in;
    release phase;
    if ({dut.warn, dut.logic_reset, dut.hold_count, dut.rst_n_second} !== {state[12:7], state[0]})
      fail(0, "bench error: the start state was not loaded");
  endtask

  // Drive the planned pins for edges 1 to last and record the outputs
  // restart_h holds the restart that edge k acts on, the others the values that edge k loads.
  task automatic run_edges(int last);
    for (int k = 1; k <= last; k++) begin
      rst_pin = !rst_low[k];
      align_pin = align_high[k];
      restart_h[k] = restart;
      @(negedge clk_fold);
      warn_h[k] = warn;
      reset_h[k] = logic_reset;
      phase_h[k] = int'(phase);
    end
    rst_pin = 1'b1;
    align_pin = 1'b0;
  endtask

  // First edge from k on that loads an odd phase
  function automatic int odd_from(int k, int last);
    while (k < last && phase_h[k] % 2 == 0)
      k++;
    return k;
  endfunction

  function automatic void expect_level(string name, int from, int to, bit value);
    for (int k = from; k <= to; k++) begin
      bit seen = (name == "warn") ? warn_h[k] : reset_h[k];
      if (seen !== value)
        fail(k, $sformatf("%s %b, expected %b over edges %0d to %0d", name, seen, value, from, to));
    end
  endfunction

  // One start (power-up reset, reset or align) and a later trigger gap edges after it
  // first: 0 power-up reset, 1 reset, 2 align. second: 0 reset, 1 align.
  task automatic run_case(bit [15:0] state, string state_name, int first, int first_low, int offset,
                          int second, int second_low, int gap);
    int power_low = (first == 0) ? first_low : 1 + cases % 3;
    int power_release = power_low + 1;
    int start_edge;
    int start;
    int trigger;
    int last_start;
    int fall;
    int last;
    int warn_rise;
    int reset_rise;

    foreach (rst_low[k]) begin
      rst_low[k] = 1'b0;
      align_high[k] = 1'b0;
    end

    // Power-up reset from edge 1
    for (int k = 1; k <= power_low; k++)
      rst_low[k] = 1'b1;

    // Earlier start, at phase offset after the power-up hold
    if (first == 0) begin
      start_edge = 1;
      start = power_release;
    end else begin
      start_edge = power_release + 16 + offset;
      if (first == 1) begin
        for (int k = start_edge; k < start_edge + first_low; k++)
          rst_low[k] = 1'b1;
        start = start_edge + first_low;
      end else begin
        align_high[start_edge] = 1'b1;
        start = start_edge;
      end
    end

    // Later trigger
    trigger = start + gap;
    if (second == 0) begin
      for (int k = trigger; k < trigger + second_low; k++)
        rst_low[k] = 1'b1;
      last_start = trigger + second_low;
    end else begin
      align_high[trigger] = 1'b1;
      last_start = trigger;
    end
    fall = last_start + 13;
    last = fall + 6;

    case_name = $sformatf("%s %s%0d+%0d then %s%0d at +%0d", state_name,
                          first == 0 ? "power-up reset" : first == 1 ? "reset" : "align",
                          first == 2 ? 0 : first_low, offset, second == 0 ? "reset" : "align",
                          second == 0 ? second_low : 0, gap);
    case_failed = 1'b0;
    cases++;

    load_state(state);
    run_edges(last);

    // Divider restarts
    for (int k = 4; k <= last; k++) begin
      bit due = (k == power_release + 4) || (k == start + 4) || (k == last_start + 4);
      if (restart_h[k] !== due)
        fail(k, $sformatf("restart %b, expected %b", restart_h[k], due));
    end
    for (int k = power_release + 4; k <= last; k++) begin
      int expected = (k >= last_start + 4) ? (k - last_start - 4) % 4 :
                     (k >= start + 4) ? (k - start - 4) % 4 : (k - power_release - 4) % 4;
      if (phase_h[k] != expected)
        fail(k, $sformatf("phase %0d, expected %0d", phase_h[k], expected));
    end
    if (first == 2 && phase_h[start_edge] == 0)
      fail(start_edge, "bench error: the earlier align is in phase");
    if (second == 1 && phase_h[trigger] == 0)
      fail(trigger, "bench error: the later align is in phase");

    // Power-up hold, when a later start follows it
    if (first != 0) begin
      expect_level("warn", odd_from(3, last), power_release + 12, 1'b1);
      expect_level("logic_reset", odd_from(5, last), power_release + 12, 1'b1);
    end

    // Earlier start up to the end of the later trigger's hold
    warn_rise = odd_from(start_edge + 2, last);
    reset_rise = odd_from(start_edge + 4, last);
    if (first != 0) begin
      expect_level("warn", power_release + 13, warn_rise - 1, 1'b0);
      expect_level("logic_reset", power_release + 13, reset_rise - 1, 1'b0);
    end
    expect_level("warn", warn_rise, fall - 1, 1'b1);
    expect_level("logic_reset", reset_rise, fall - 1, 1'b1);
    expect_level("warn", fall, last, 1'b0);
    expect_level("logic_reset", fall, last, 1'b0);

    if (case_failed)
      failures_by_gap[gap]++;
  endtask

  // Every start and later trigger from one start state
  task automatic run_state(bit [15:0] state, string state_name);
    int failing_before = failing_cases;
    int count = cases;
    for (int gap = 8; gap <= 12; gap++) begin
      for (int first_low = 1; first_low <= 3; first_low++) begin
        run_case(state, state_name, 0, first_low, 0, 0, 1, gap);
        run_case(state, state_name, 0, first_low, 0, 0, 2, gap);
        if (gap % 4 != 0)
          run_case(state, state_name, 0, first_low, 0, 1, 0, gap);
      end
      for (int offset = 0; offset < 4; offset++) begin
        for (int first_low = 1; first_low <= 3; first_low++) begin
          run_case(state, state_name, 1, first_low, offset, 0, 1, gap);
          run_case(state, state_name, 1, first_low, offset, 0, 2, gap);
          if (gap % 4 != 0)
            run_case(state, state_name, 1, first_low, offset, 1, 0, gap);
        end
        if (offset != 0) begin
          run_case(state, state_name, 2, 0, offset, 0, 1, gap);
          run_case(state, state_name, 2, 0, offset, 0, 2, gap);
          if (gap % 4 != 0)
            run_case(state, state_name, 2, 0, offset, 1, 0, gap);
        end
      end
    end
    $display("[%s] %0d cases, %0d failing", state_name, cases - count, failing_cases - failing_before);
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    foreach (failures_by_gap[gap])
      failures_by_gap[gap] = 0;
    $display("start, then a reset or out-of-phase align 8 to 12 edges after it");

    // Start states
    run_state(16'h0000, "zeros");
    run_state(16'hffff, "ones");
    for (int i = 0; i < RANDOM_STATES; i++) begin
      bit [15:0] state;
      state = 16'(next_random());
      run_state(state, $sformatf("random %h", state));
    end

    // Summary
    foreach (failures_by_gap[gap])
      $display("gap %0d: %0d failing cases", gap, failures_by_gap[gap]);
    $display("%0d cases, %0d failing", cases, failing_cases);
    if (failing_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d cases", failing_cases, cases);
      $error("reset hold");
    end
    $finish;
  end

endmodule
