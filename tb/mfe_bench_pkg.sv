// Testbench stimulus, checks and scoreboard

package mfe_bench_pkg;
  import mfe_model_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;

  typedef struct packed {
    logic         req_ready;
    logic         rsp_valid;
    logic         rsp_last;
    logic         rsp_config;
    logic         rsp_conflict;
    logic         rsp_frame_error;
    logic [15:0]  rsp_updated;
    logic [511:0] rsp_data;
    logic         phase;
  } outputs_t;

  typedef struct {
    request_beat_t beat;
    int            target;
    int            wait_steps;
    bit            hold;
    bit            frame_start;
    bit            keep_over_reset;
  } tx_beat_t;

  typedef struct {
    response_pair_t pair;
    int             launch [2];
    int             taken;
  } expected_t;


  class mfe_bench;
    mfe_model   model;
    mfe_random  rng;
    string      test_name;
    int         seed;
    int         errors;

    // Edge and phase bookkeeping
    int         edge_count;
    int         phase;
    bit         half_edge;
    bit         phase_expected_known;
    bit         phase_expected;
    bit         restart_at [int];
    bit         phase_open_at [int];
    bit         rst_low_at [int];
    bit         align_at [int];
    bit         driven_rst_n;
    bit         driven_align;
    bit         settled;
    bit         shift_at [int];
    bit         driven_scan;
    bit         in_shift;

    // Reset window
    bit         window_active;
    bit         window_flushed;
    bit         rst_held;
    int         window_trigger;
    int         window_opened;
    int         earlier_target;
    int         ready_target;
    int         windows_seen;
    bit         check_first_access;

    // Request link
    tx_beat_t       tx_queue [$];
    bit             link_pending;
    request_beat_t  pending_beat;
    int             pending_edge;
    bit             junk_when_idle;
    bit             stray_while_unknown;
    bit             stray_in_shift;
    request_beat_t  stray_beat;
    int             last_request_edge;

    // Response link
    expected_t  expected [$];
    int         rsp_beat;
    int         rsp_ready_percent;
    bit [3:0]   rsp_ready_phases;
    bit         latency_check;
    int         max_latency_edges;
    int         responses_checked;
    int         frames_accepted;
    int         last_write_edge;
    int         last_taken_edge;

    // Throughput window
    bit         counting;
    int         count_start_edge;
    int         count_last_edge;
    int         counted_ops;

    outputs_t   prior;
    bit         prior_valid;
    bit         prior_rsp_ready;
    request_beat_t prior_beat;

    // Test tables
    bit [31:0]  table_desc [CONTEXTS][CHANNELS][CHANNEL_OPS];



    function new(string name, int seed_value);
      test_name = name;
      seed = seed_value;
      rng = new(seed_value);
      model = new();
      model.verbose = $test$plusargs("trace");
      errors = 0;
      edge_count = 0;
      phase = -1;
      half_edge = 1'b0;
      phase_expected_known = 1'b0;
      phase_expected = 1'b0;
      driven_rst_n = 1'b0;
      driven_align = 1'b0;
      settled = 1'b0;
      driven_scan = 1'b0;
      in_shift = 1'b0;
      window_active = 1'b0;
      window_flushed = 1'b1;
      rst_held = 1'b0;
      window_trigger = 0;
      window_opened = 0;
      earlier_target = 0;
      ready_target = 0;
      windows_seen = 0;
      check_first_access = 1'b0;
      link_pending = 1'b0;
      pending_edge = 0;
      junk_when_idle = 1'b0;
      stray_while_unknown = 1'b0;
      stray_in_shift = 1'b0;
      stray_beat = '0;
      last_request_edge = -1;
      rsp_beat = 0;
      rsp_ready_percent = 100;
      rsp_ready_phases = 4'b1111;
      latency_check = 1'b1;
      max_latency_edges = 0;
      responses_checked = 0;
      frames_accepted = 0;
      last_write_edge = 0;
      last_taken_edge = -NEVER;
      counting = 1'b0;
      count_start_edge = -1;
      count_last_edge = -1;
      counted_ops = 0;
      prior = '0;
      prior_valid = 1'b0;
      prior_rsp_ready = 1'b1;
      prior_beat = '0;
      foreach (table_desc[c, g, k])
        table_desc[c][g][k] = '0;
    endfunction

    function bit idle();
      return tx_queue.size() == 0 && expected.size() == 0 && !link_pending && !window_active;
    endfunction

    // Print the verdict
    function void finish();
      $display("[%s] %0d frames taken, %0d responses checked, %0d resets or aligns, %0d edges", test_name,
               frames_accepted, responses_checked, windows_seen, edge_count);
      if (responses_checked == 0)
        fail("no response was checked");
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("mismatch");
      end
    endfunction

    // Report a mismatch
    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s edge %0d (%0t): %s", test_name, edge_count, $time, message);
      if (errors >= 20) begin
        $display("BENCH FAIL %s: too many errors", test_name);
        $error("mismatch");
        $finish;
      end
    endfunction


    function int phase_after(int current, int at_edge);
      if (restart_at.exists(at_edge))
        return 0;
      if (phase_open_at.exists(at_edge))
        return -1;
      if (current < 0)
        return -1;
      return (current + 1) % 4;
    endfunction

    // Reset window
    function void open_window(int k);
      // A trigger sampled once the logic has left reset (ready_target - 3) starts a new window
      // Ready may already be rising for the earlier window there, so the later trigger's counts
      // decide from its own edge on, as they do for a trigger in normal operation. An earlier
      // trigger only extends the window, because the count starts again from it.
      if (window_active) begin
        if (!rst_held && k >= ready_target - 3) begin
          if (model.verbose)
            $display("[%s] reset window restarts at edge %0d, phase %0d", test_name, k, phase);
          earlier_target = ready_target;
          window_flushed = 1'b0;
          window_trigger = k;
          ready_target = k + 16;
          windows_seen++;
        end
        return;
      end
      window_active = 1'b1;
      window_flushed = 1'b0;
      window_trigger = k;
      window_opened = k;
      earlier_target = 0;
      if (model.verbose)
        $display("[%s] reset window opens at edge %0d, phase %0d", test_name, k, phase);
      ready_target = k + 16;
      windows_seen++;
    endfunction

    // Drop everything at the first shift edge
    function void enter_shift();
      model.forget();
      expected.delete();
      rsp_beat = 0;
      last_taken_edge = -NEVER;
      link_pending = 1'b0;
      window_active = 1'b0;
      window_flushed = 1'b1;
      rst_held = 1'b0;
      settled = 1'b0;
      phase_expected_known = 1'b0;
      restart_at.delete();
      phase_open_at.delete();
      tx_queue.delete();
    endfunction

    function void flush_window();
      model.cancel_after(last_write_edge);
      expected.delete();
      rsp_beat = 0;
      last_taken_edge = -NEVER;
      link_pending = 1'b0;
      window_flushed = 1'b1;
      while (tx_queue.size() > 0 && !tx_queue[0].frame_start) begin
        if (tx_queue[0].keep_over_reset) begin
          tx_queue[0].frame_start = 1'b1;
          tx_queue[0].target = -1;
          break;
        end
        void'(tx_queue.pop_front());
      end
    endfunction

    function bit transfers_blocked(int k);
      return window_active && ((k > window_trigger + 4 && (rst_held || k < ready_target)) ||
                               (k > window_opened + 4 && k < earlier_target));
    endfunction

    function bit ready_checks_suspended(int k);
      return !settled || (window_active && k > window_opened);
    endfunction

    // Request link model
    function void push_expected(response_pair_t pair);
      expected_t entry;
      entry.pair = pair;
      entry.launch[0] = -1;
      entry.launch[1] = -1;
      entry.taken = -1;
      expected.push_back(entry);
    endfunction

    function void request_transfer(int k, request_beat_t beat);
      if (tx_queue.size() == 0) begin
        fail("request beat taken while none was offered");
        return;
      end
      void'(tx_queue.pop_front());
      last_request_edge = k;

      // A beat taken after a trigger is lost with the reset, and the restart edge may be taken as either slot
      if (window_active && k > window_trigger &&
          ((phase == 0 && link_pending) || (phase == 2 && !link_pending)))
        return;

      if (phase == 0) begin
        if (link_pending)
          fail("beat taken at phase 0 while a first beat waits");
        frames_accepted++;
        if (!beat.last) begin
          link_pending = 1'b1;
          pending_beat = beat;
          pending_edge = k;
        end else begin
          push_expected(frame_error_pair(k + 2));
        end
      end else begin
        if (!link_pending) begin
          fail("beat taken at phase 2 with no first beat waiting");
          return;
        end
        link_pending = 1'b0;
        if (beat.last)
          push_expected(model.run_frame(pending_beat, beat, k));
        else
          push_expected(frame_error_pair(k));
      end
    endfunction

    // Response link model
    function void compare_beat(outputs_t o, response_beat_t want, int index, int last_edge);
      string what = "";
      if (o.rsp_last !== want.last)
        what = {what, $sformatf(" last %b/%b", o.rsp_last, want.last)};
      if (o.rsp_config !== want.is_config)
        what = {what, $sformatf(" config %b/%b", o.rsp_config, want.is_config)};
      if (o.rsp_conflict !== want.conflict)
        what = {what, $sformatf(" conflict %b/%b", o.rsp_conflict, want.conflict)};
      if (o.rsp_frame_error !== want.frame_error)
        what = {what, $sformatf(" frame_error %b/%b", o.rsp_frame_error, want.frame_error)};
      if (o.rsp_updated !== want.updated)
        what = {what, $sformatf(" updated %h/%h", o.rsp_updated, want.updated)};
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] seen = o.rsp_data[32*lane +: 32];
        bit [31:0] mask = want.data_mask[32*lane +: 32];
        bit [31:0] value = want.data[32*lane +: 32];
        if (((seen ^ value) & mask) !== 32'd0)
          what = {what, $sformatf(" lane %0d data %h/%h (mask %h)", lane, seen, value, mask)};
      end
      if (what != "")
        fail($sformatf("response %0d beat %0d, last request beat at %0d (seen/expected):%s", responses_checked,
                       index, last_edge, what));
    endfunction

    function void response_transfer(int k, outputs_t o);
      expected_t head;
      if (expected.size() == 0) begin
        fail("response beat taken while none was expected");
        return;
      end
      head = expected[0];
      if (!head.pair.unknown)
        compare_beat(o, (rsp_beat == 0) ? head.pair.first : head.pair.second, rsp_beat, head.pair.last_edge);
      if (rsp_beat == 0) begin
        rsp_beat = 1;
        expected[0].taken = k;
        return;
      end
      rsp_beat = 0;
      responses_checked++;
      void'(expected.pop_front());

      // Launch the first beat at step n+3 or when the previous pair is out, the second when the first is taken
      begin
        int due = head.pair.last_edge + 10;
        if (last_taken_edge > due)
          due = last_taken_edge;
        if (head.launch[0] != due)
          fail($sformatf("first response beat launched at %0d, expected at %0d (last request beat %0d)",
                         head.launch[0], due, head.pair.last_edge));
        if (head.launch[1] != head.taken)
          fail($sformatf("second response beat launched at %0d, first taken at %0d", head.launch[1], head.taken));
      end
      last_taken_edge = k;

      // Check the latency of operation responses without backpressure
      if (head.pair.operation && latency_check) begin
        if (head.launch[1] - head.pair.last_edge > 12)
          fail($sformatf("second response beat launched at %0d, last request beat at %0d", head.launch[1],
                         head.pair.last_edge));
        if (head.launch[1] - head.pair.last_edge > max_latency_edges)
          max_latency_edges = head.launch[1] - head.pair.last_edge;
        if (head.launch[0] - head.pair.last_edge > max_latency_edges)
          max_latency_edges = head.launch[0] - head.pair.last_edge;
      end

      // Count executed operations in the window
      if (counting) begin
        if (count_start_edge < 0) begin
          count_start_edge = k;
        end else begin
          counted_ops += $countones(head.pair.first.updated) + $countones(head.pair.second.updated);
          count_last_edge = k;
        end
      end
    endfunction

    // Sample, check and drive once per fold cycle
    function void monitor(outputs_t now);
      int k;
      int previous;
      bit sampled_rst_n;
      bit sampled_align;
      bit sampled_scan;
      int next_phase;
      int next_half_phase;

      edge_count++;
      k = edge_count;
      sampled_rst_n = driven_rst_n;
      sampled_align = driven_align;
      sampled_scan = driven_scan;

      // Advance the divider phase
      previous = phase;
      phase = phase_after(phase, k);
      half_edge = previous >= 0 && (phase == 0 || phase == 2) && (previous == 1 || previous == 3);

      // Leave fab_phase open from a restart to the next phase-2 edge
      phase_open_at.delete(k);
      if (restart_at.exists(k)) begin
        restart_at.delete(k);
        phase_expected_known = 1'b0;
      end else if (half_edge && (phase == 2 || phase_expected_known)) begin
        phase_expected_known = 1'b1;
        phase_expected = (phase == 0);
      end

      // Scan shift leaves every register and memory word unknown
      if (sampled_scan) begin
        if (!in_shift)
          enter_shift();
        in_shift = 1'b1;
        phase = -1;
        half_edge = 1'b0;
      end else begin
        in_shift = 1'b0;
      end

      // Find the last edge with SRAM enables, the first one at or after trigger+2 that loads an odd phase
      if (window_active && !window_flushed && k == window_trigger + 2)
        last_write_edge = (phase % 2 == 1) ? k : k + 1;

      // Reset and align seen by the stage-1 registers
      // Release 1.1 drops a restart whose align or release is followed by a low rst_n sample, and
      // release 1.0.1 keeps it. Both leave reset as counted from the later reset, so the phase is
      // left open up to the next restart.
      if (!sampled_rst_n) begin
        open_window(k);
        rst_held = 1'b1;
        if (restart_at.exists(k + 3)) begin
          restart_at.delete(k + 3);
          phase_open_at[k + 3] = 1'b1;
        end
      end else if (rst_held) begin
        rst_held = 1'b0;
        restart_at[k + 4] = 1'b1;
        if (k + 16 > ready_target)
          ready_target = k + 16;
      end
      if (sampled_align && phase != 0) begin
        open_window(k);
        if (sampled_rst_n)
          restart_at[k + 4] = 1'b1;
        else
          phase_open_at[k + 4] = 1'b1;
        if (k + 16 > ready_target)
          ready_target = k + 16;
      end

      // Count down waits at phase-0 edges
      if (half_edge && phase == 0 && tx_queue.size() > 0 && tx_queue[0].wait_steps > 0)
        tx_queue[0].wait_steps = tx_queue[0].wait_steps - 1;

      // No beat may reach logic in reset, whether or not the bench knows this edge's phase
      if (window_active && ((k > window_trigger + 4 && (rst_held || k + 2 <= ready_target)) ||
          (k > window_opened + 4 && k + 2 <= earlier_target)) && prior_valid && prior.req_ready === 1'b1)
        fail($sformatf("request beat offered with fab_req_ready 1 at edge %0d, where the logic is in reset (window from %0d)",
                       k, window_trigger));

      // Transfers at this edge
      if (half_edge) begin
        bit request = prior_valid && prior.req_ready === 1'b1;
        bit response = prior.rsp_valid === 1'b1 && prior_rsp_ready;
        if (transfers_blocked(k) && (request || response))
          fail("transfer accepted while the block is in reset");
        else begin
          if (request)
            request_transfer(k, prior_beat);
          if (response)
            response_transfer(k, prior);
        end
      end

      // Drop in-flight work once reset has reached the logic
      if (window_active && !window_flushed && k >= window_trigger + 4)
        flush_window();

      // First access after reset
      if (window_active && !rst_held && k >= ready_target) begin
        if (check_first_access && last_request_edge != k)
          fail($sformatf("no first beat taken at edge %0d, the first edge after the window from %0d", k, window_trigger));
        else if (check_first_access)
          $display("[%s] first beat taken at edge %0d, 16 edges after the last restarting sample", test_name, k);
        check_first_access = 1'b0;
        window_active = 1'b0;
        settled = 1'b1;
      end

      // Outputs on clk_half hold between its edges
      if (settled && previous >= 0 && (phase == 1 || phase == 3) && !window_active) begin
        if (now !== prior)
          fail("an output changed at a fold edge that is not a clk_half edge");
      end

      // Phase at the boundary
      if (phase >= 0 && phase_expected_known && (settled || window_active) && now.phase !== phase_expected)
        fail($sformatf("fab_phase %b after an edge of phase %0d", now.phase, phase));

      // Quiet link while the logic is in reset
      // Edge 1 of the bench may have no rising edge before it, so a window that opens there is
      // checked only once the phase is known.
      if (window_active && (phase >= 0 || window_trigger > 1) &&
          ((k >= window_trigger + 4 && (rst_held || k + 2 < ready_target)) ||
           (k >= window_opened + 4 && k + 2 < earlier_target))) begin
        // Accept unknown values only while leaving an unknown start, because a four-state phase
        // counter is unknown until its first restart.
        if (now.req_ready === 1'b1 || (settled && now.req_ready !== 1'b0))
          fail($sformatf("fab_req_ready %b during reset (window from %0d)", now.req_ready, window_trigger));
        if (now.rsp_valid === 1'b1 || (settled && now.rsp_valid !== 1'b0))
          fail($sformatf("fab_rsp_valid %b during reset (window from %0d)", now.rsp_valid, window_trigger));
      end
      if (window_active && !rst_held && k + 2 == ready_target && now.req_ready !== 1'b1)
        fail($sformatf("fab_req_ready %b two edges before the first first-beat edge %0d", now.req_ready,
                       ready_target));

      // Ready rules
      if (!ready_checks_suspended(k) && half_edge) begin
        if (phase == 0 && now.req_ready !== link_pending)
          fail($sformatf("fab_req_ready %b for the second-beat slot, first beat waiting %b", now.req_ready,
                         link_pending));
        if (phase == 2 && link_pending && now.req_ready !== 1'b0)
          fail("fab_req_ready high for the first-beat slot while a first beat waits");
        if (phase == 2 && !link_pending && now.req_ready !== (expected.size() <= 4))
          fail($sformatf("fab_req_ready %b for the first-beat slot with %0d frames outstanding",
                         now.req_ready, expected.size()));
      end

      // Response link
      if (settled && !window_active) begin
        if (now.rsp_valid !== 1'b0 && now.rsp_valid !== 1'b1)
          fail("fab_rsp_valid unknown");
        if (now.rsp_valid === 1'b1 && expected.size() == 0)
          fail("fab_rsp_valid high with no response due");
        if (half_edge && prior.rsp_valid === 1'b1 && !prior_rsp_ready &&
            {now.rsp_valid, now.rsp_last, now.rsp_config, now.rsp_conflict, now.rsp_frame_error,
             now.rsp_updated, now.rsp_data} !==
            {prior.rsp_valid, prior.rsp_last, prior.rsp_config, prior.rsp_conflict,
             prior.rsp_frame_error, prior.rsp_updated, prior.rsp_data})
          fail("response beat changed while fab_rsp_ready was low");
      end
      if (now.rsp_valid === 1'b1 && expected.size() > 0) begin
        bit fresh = prior.rsp_valid !== 1'b1 || (half_edge && prior_rsp_ready);
        if (fresh && expected[0].launch[rsp_beat] < 0)
          expected[0].launch[rsp_beat] = k;
      end

      if (!window_active && shift_at.size() == 0)
        model.retire(k + 3);

      // Drive the next edge
      next_phase = phase_after(phase, k + 1);
      if (next_phase == 0 || next_phase == 2 || next_phase < 0)
        next_half_phase = next_phase;
      else
        next_half_phase = restart_at.exists(k + 2) ? 0 : (next_phase + 1) % 4;

      driven_rst_n = !rst_low_at.exists(k + 1);
      driven_align = align_at.exists(k + 1);
      driven_scan = shift_at.exists(k + 1);
      shift_at.delete(k + 1);
      rst_low_at.delete(k + 1);
      align_at.delete(k + 1);

      prior_valid = 1'b0;
      if (phase >= 0 && next_half_phase >= 0 && tx_queue.size() > 0) begin
        tx_beat_t head = tx_queue[0];
        if (head.wait_steps == 0 && (head.target < 0 || head.target == next_half_phase || head.hold))
          prior_valid = 1'b1;
      end
      if (prior_valid) begin
        prior_beat = tx_queue[0].beat;
      end else if (stray_while_unknown && phase < 0 && !sampled_scan) begin
        prior_valid = 1'b1;
        prior_beat = stray_beat;
      end else if (stray_in_shift && driven_scan) begin
        prior_valid = 1'b1;
        prior_beat = stray_beat;
      end else if (junk_when_idle) begin
        prior_beat = random_beat();
      end
      prior_rsp_ready = (next_half_phase < 0 || rsp_ready_phases[next_half_phase]) &&
                         rng.chance(rsp_ready_percent);
      prior = now;

    endfunction

    // Stimulus functions
    function request_beat_t random_beat();
      request_beat_t beat;
      beat.last = rng.chance(50);
      beat.is_config = rng.chance(50);
      beat.ctx = 5'(rng.word());
      beat.ticks = 16'(rng.word());
      for (int i = 0; i < 4; i++)
        beat.addr[32*i +: 32] = rng.word();
      for (int i = 0; i < 16; i++)
        beat.wdata[32*i +: 32] = rng.word();
      beat.be = {rng.word(), rng.word()};
      beat.write = 16'(rng.word());
      return beat;
    endfunction

    function int next_phase0_edge(int from_edge);
      int e = edge_count + ((4 - phase) % 4);
      while (e < from_edge)
        e += 4;
      return e;
    endfunction

    function void offer(request_beat_t beat, int target, int wait_steps, bit hold, bit frame_start,
                                  bit keep_over_reset = 1'b0);
      tx_beat_t item;
      item.beat = beat;
      item.target = target;
      item.wait_steps = wait_steps;
      item.hold = hold;
      item.frame_start = frame_start;
      item.keep_over_reset = keep_over_reset;
      tx_queue.push_back(item);
    endfunction

    function void offer_frame(request_beat_t first, request_beat_t second, int gap_before = 0,
                                        int gap_between = 0, bit hold = 1'b0);
      offer(first, 0, gap_before, hold, 1'b1);
      offer(second, 2, gap_between, hold, 1'b0);
    endfunction

    // Operation frame with random second-beat header fields
    function void frame_beats(input int ctx, input bit [15:0] ticks, output request_beat_t first,
                                        output request_beat_t second);
      first = random_beat();
      second = random_beat();
      first.last = 1'b0;
      first.is_config = 1'b0;
      first.ctx = 5'(ctx);
      first.ticks = ticks;
      second.last = 1'b1;
    endfunction

    function void set_op(inout request_beat_t first, inout request_beat_t second, input int channel,
                                   input int k, input int address, input bit [31:0] wdata, input bit [3:0] be,
                                   input bit write);
      int lane = op_lane(channel, k);
      if (k < 4) begin
        first.addr[8*lane +: 8] = 8'(address);
        first.wdata[32*lane +: 32] = wdata;
        first.be[4*lane +: 4] = be;
        first.write[lane] = write;
      end else begin
        second.addr[8*lane +: 8] = 8'(address);
        second.wdata[32*lane +: 32] = wdata;
        second.be[4*lane +: 4] = be;
        second.write[lane] = write;
      end
    endfunction

    // Random operations on words lo..hi
    function void offer_random_ops(int ctx, bit [15:0] ticks, int address_hi, int write_percent,
                                             int gap_before = 0, int gap_between = 0, bit hold = 1'b0);
      request_beat_t first;
      request_beat_t second;
      frame_beats(ctx, ticks, first, second);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          bit [3:0] be = rng.chance(50) ? 4'hf : 4'(rng.word());
          set_op(first, second, g, k, pick_address(ctx, g, k, address_hi), rng.word(), be,
                 rng.chance(write_percent));
        end
      offer_frame(first, second, gap_before, gap_between, hold);
    endfunction

    // Config frame from the test table
    function void offer_config(int ctx, int gap_before = 0, int gap_between = 0, bit hold = 1'b0);
      request_beat_t first = random_beat();
      request_beat_t second = random_beat();
      first.last = 1'b0;
      first.is_config = 1'b1;
      first.ctx = 5'(ctx);
      second.last = 1'b1;
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          int lane = op_lane(g, k);
          if (k < 4)
            first.wdata[32*lane +: 32] = table_desc[ctx][g][k];
          else
            second.wdata[32*lane +: 32] = table_desc[ctx][g][k];
        end
      offer_frame(first, second, gap_before, gap_between, hold);
    endfunction

    // Context layouts
    // Address that lands on words 0..address_hi through the slot's base, now and then any address
    function int pick_address(int ctx, int channel, int k, int address_hi);
      int base = table_desc[ctx][channel][k][7:0];
      if (rng.chance(10))
        return rng.range(0, 255);
      return (rng.range(0, address_hi) - base) & 255;
    endfunction

    function void layout_full(int ctx, int rotate, int base_hi, bit any_mode);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          int width = rng.range(1, 4);
          int offset = rng.range(0, 8 - width);
          int mode = any_mode ? rng.range(0, 3) : rng.range(0, 1);
          table_desc[ctx][g][k] = encode_descriptor(rng.range(0, base_hi), offset, width, mode,
                                                    rng.range(0, 15), ((k % 4) + rotate + g) % 4) |
                                  (32'(rng.word()) & 32'hff80_0000);
        end
    endfunction

    function void layout_words(int ctx);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++)
          table_desc[ctx][g][k] = encode_descriptor(0, (k < 4) ? 0 : 4, 4, 0, 0, k % 4);
    endfunction

    function void layout_diverse(int ctx, int base_hi);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          int width = rng.range(1, 4);
          int offset = rng.chance(85) ? rng.range(0, 8 - width) : rng.range(0, 7);
          int bank = rng.chance(90) ? rng.range(0, 3) : rng.range(4, 7);
          table_desc[ctx][g][k] = encode_descriptor(rng.range(0, base_hi), offset, width, rng.range(0, 3),
                                                    rng.range(0, 15), bank, rng.chance(85)) |
                                  (32'(rng.word()) & 32'hff80_0000);
        end
    endfunction

    // Write whole words lo..hi in every bank through the word layout
    function void fill_words(int ctx, int lo, int hi);
      for (int w = lo; w <= hi; w++) begin
        request_beat_t first;
        request_beat_t second;
        frame_beats(ctx, 16'h0001, first, second);
        for (int g = 0; g < CHANNELS; g++)
          for (int k = 0; k < CHANNEL_OPS; k++)
            set_op(first, second, g, k, w, rng.word(), 4'hf, 1'b1);
        offer_frame(first, second);
      end
    endfunction

    function void read_words(int ctx, int word, int gap_before = 0);
      request_beat_t first;
      request_beat_t second;
      frame_beats(ctx, 16'h0001, first, second);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++)
          set_op(first, second, g, k, word, rng.word(), 4'hf, 1'b0);
      offer_frame(first, second, gap_before);
    endfunction

    function void random_frame(input int ctx, input bit [15:0] ticks, input int address_hi,
                                         input int write_percent, output request_beat_t first,
                                         output request_beat_t second);
      frame_beats(ctx, ticks, first, second);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          bit [3:0] be = rng.chance(50) ? 4'hf : 4'(rng.word());
          set_op(first, second, g, k, pick_address(ctx, g, k, address_hi), rng.word(), be,
                 rng.chance(write_percent));
        end
    endfunction

    function bit [15:0] random_ticks();
      case (rng.range(0, 5))
        0: return 16'hffff;
        1: return 16'h0000;
        default: return 16'(rng.word());
      endcase
    endfunction

    // Schedule a reset pulse on stage-1 edges first..first+length-1
    function void schedule_reset(int first, int length);
      for (int e = first; e < first + length; e++)
        rst_low_at[e] = 1'b1;
    endfunction

    function void report_figures();
      int steps = (count_last_edge - count_start_edge) / 4;
      if (steps <= 0) begin
        fail("no throughput window");
        return;
      end
      $display("[%s] %0d operations over %0d steps", test_name, counted_ops, steps);
      $display("FIGURE ops_per_step %0d", counted_ops / steps);
      $display("FIGURE read_latency_steps %0d", (max_latency_edges + 3) / 4);
      if (counted_ops / steps < 32)
        fail($sformatf("throughput %0d operations per step", counted_ops / steps));
    endfunction

  endclass

endpackage
