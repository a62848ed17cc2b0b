// Folding engine test programs

  // Wait for the reset or align window that is due
  task automatic wait_window(int limit = 400);
    int seen = bench.windows_seen;
    int start = bench.edge_count;
    while (bench.windows_seen == seen || bench.window_active) begin
      cycle();
      if (bench.edge_count - start > limit) begin
        bench.fail("reset window did not open and close");
        return;
      end
    end
  endtask

  // Wait until n more frames have been taken
  task automatic wait_frames(int frames, int limit = 2000);
    int target = bench.frames_accepted + frames;
    int start = bench.edge_count;
    while (bench.frames_accepted < target) begin
      cycle();
      if (bench.edge_count - start > limit) begin
        bench.fail("frames were not taken");
        return;
      end
    end
  endtask

  // Wait for the end of the window that is open
  task automatic wait_recovery(int limit = 400);
    int start = bench.edge_count;
    if (!bench.window_active)
      bench.fail("no reset window is open");
    while (bench.window_active) begin
      cycle();
      if (bench.edge_count - start > limit) begin
        bench.fail("reset window did not close");
        return;
      end
    end
  endtask

  // Wait until the bench has sampled the given edge
  task automatic wait_edge(int target);
    while (bench.edge_count < target)
      cycle();
  endtask

  // Pulse reset or align on an idle link, then hold a frame that must be taken at the first edge
  task automatic idle_trigger(int offset, bit use_align);
    int trigger;
    drain();
    trigger = bench.next_phase0_edge(bench.edge_count + 2) + offset;
    if (use_align)
      bench.align_at[trigger] = 1'b1;
    else
      bench.schedule_reset(trigger, 1);

    // Offer the frame only after the flush, so that it cannot slip in before ready falls
    wait_edge(trigger + 4);
    bench.offer_random_ops(offset % 4, 16'hffff, 31, 50);
    if (use_align && offset % 4 == 0) begin
      wait_frames(1, 12);
    end else begin
      bench.check_first_access = 1'b1;
      wait_recovery();
    end
    drain();
  endtask

  // Trigger at fold edge first + offset of one frame, where first takes its first beat
  task automatic crossing_case(int offset, bit use_align, int kind);
    request_beat_t first_beat;
    request_beat_t second_beat;
    int ctx = offset % 4;
    int first;
    int trigger;

    drain();
    first = bench.next_phase0_edge(bench.edge_count + 2);
    trigger = first + offset;
    if (kind == 1) begin
      bench.layout_diverse(ctx, 255);
      bench.offer_config(ctx);
    end else begin
      bench.random_frame(ctx, 16'hffff, 31, 70, first_beat, second_beat);
      bench.offer_frame(first_beat, second_beat);
    end
    if (kind == 2)
      bench.rsp_ready_percent = 0;
    if (use_align)
      bench.align_at[trigger] = 1'b1;
    else
      bench.schedule_reset(trigger, 1);

    wait_edge(trigger);
    if (bench.pending_edge != first)
      bench.fail($sformatf("first beat taken at %0d, expected at %0d", bench.pending_edge, first));
    wait_edge(trigger + 4);
    bench.rsp_ready_percent = 100;

    // Read back the fields of an operation frame, or use the context of a config frame
    if (kind == 1) begin
      bench.offer_random_ops(ctx, 16'hffff, 31, 50);
    end else begin
      first_beat.write = '0;
      second_beat.write = '0;
      bench.offer_frame(first_beat, second_beat);
    end
    if (use_align && offset % 4 == 0) begin
      wait_frames(1, 12);
    end else begin
      bench.check_first_access = 1'b1;
      wait_recovery();
    end
    drain();
  endtask

  // Configure the word layout and the given contexts, then fill words
  task automatic standard_setup(int contexts, bit diverse, int words, bit keep_tables = 1'b0);
    bench.layout_words(31);
    bench.offer_config(31);
    for (int c = 0; c < contexts; c++) begin
      if (keep_tables)
        ;
      else if (diverse)
        bench.layout_diverse(c, 255);
      else
        bench.layout_full(c, c, 255, 1'b1);
      bench.offer_config(c);
    end
    bench.fill_words(31, 0, words - 1);
    drain();
  endtask

  // Sustained full rate with every operation executing
  task automatic test_workload();
    boot(0, 3);
    bench.layout_words(31);
    bench.offer_config(31);
    for (int c = 0; c < 4; c++) begin
      bench.layout_full(c, c, 255, 1'b0);
      bench.offer_config(c);
    end
    drain();

    $display("[%s] filling 64 words of every bank", bench.test_name);
    bench.fill_words(31, 0, 63);
    for (int i = 0; i < 256; i++)
      bench.offer_random_ops(bench.rng.range(0, 3), 16'hffff, 31, 50);
    run(40);
    bench.counting = 1'b1;
    $display("[%s] measuring from edge %0d", bench.test_name, bench.edge_count);
    wait_queue(16);
    bench.counting = 1'b0;
    drain();
    bench.report_figures();
  endtask

  // Context switch every step (O1)
  task automatic test_contexts();
    request_beat_t first;
    request_beat_t second;
    int previous = 0;

    boot(0, 3);
    for (int c = 0; c < 8; c++)
      bench.layout_diverse(c, 255);

    // Give lane 5 a no-change port in context 2 and a read-first port in context 3
    bench.table_desc[2][1][1] = encode_descriptor(8'h10, 1, 1, 2, 3, 0);
    bench.table_desc[3][1][1] = encode_descriptor(8'h20, 0, 2, 0, 4, 1);
    standard_setup(8, 1'b1, 48, 1'b1);

    $display("[%s] held results belong to the fabric", bench.test_name);
    bench.random_frame(3, 16'h0010, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0000_1234, 4'hf, 1'b1);
    bench.offer_frame(first, second);
    bench.random_frame(2, 16'h0008, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0000_00aa, 4'hf, 1'b1);
    bench.offer_frame(first, second);
    bench.random_frame(2, 16'h0008, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0, 4'hf, 1'b0);
    bench.offer_frame(first, second);
    bench.random_frame(3, 16'h0010, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0, 4'hf, 1'b0);
    bench.offer_frame(first, second);
    bench.random_frame(2, 16'h0008, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0000_0055, 4'hf, 1'b1);
    bench.offer_frame(first, second);
    bench.random_frame(2, 16'hfff7, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0000_0077, 4'hf, 1'b1);
    bench.offer_frame(first, second);
    bench.random_frame(2, 16'h0008, 31, 50, first, second);
    bench.set_op(first, second, 1, 1, 0, 32'h0, 4'hf, 1'b0);
    bench.offer_frame(first, second);
    drain();

    $display("[%s] switching context every step", bench.test_name);
    for (int i = 0; i < 160; i++) begin
      int ctx = bench.rng.range(0, 7);
      if (ctx == previous)
        ctx = (ctx + 1) % 8;
      previous = ctx;
      bench.offer_random_ops(ctx, bench.random_ticks(), 31, bench.rng.range(20, 80));
    end
    drain();
  endtask

  // Random gaps prior and between beats (O2)
  task automatic test_gaps();
    boot(0, 3);
    standard_setup(4, 1'b1, 32);
    bench.junk_when_idle = 1'b1;

    $display("[%s] gaps prior and between beats", bench.test_name);
    for (int i = 0; i < 140; i++) begin
      int gap_before = bench.rng.chance(40) ? bench.rng.range(1, 3) : 0;
      int gap_between = bench.rng.chance(40) ? bench.rng.range(1, 3) : 0;
      bit hold = bench.rng.chance(50);
      if (bench.rng.chance(8)) begin
        bench.layout_diverse(bench.rng.range(0, 3), 15);
        bench.offer_config(bench.rng.range(0, 3), gap_before, gap_between, hold);
      end else begin
        bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 50, gap_before, gap_between, hold);
      end
    end
    drain();
  endtask

  // Response backpressure at every phase (O3)
  task automatic test_backpressure();
    int percents [8] = '{50, 10, 90, 0, 100, 30, 70, 50};
    bit [3:0] phases [8] = '{4'b1111, 4'b1111, 4'b1111, 4'b1111, 4'b1111, 4'b1110, 4'b1011, 4'b1111};
    int most = 0;

    boot(0, 3);
    standard_setup(4, 1'b0, 32);
    bench.latency_check = 1'b0;

    for (int s = 0; s < 8; s++) begin
      $display("[%s] fab_rsp_ready %0d%% at phases %b", bench.test_name, percents[s], phases[s]);
      bench.rsp_ready_percent = percents[s];
      bench.rsp_ready_phases = phases[s];
      for (int i = 0; i < 24; i++)
        bench.offer_random_ops(bench.rng.range(0, 3), bench.rng.chance(80) ? 16'hffff : bench.random_ticks(), 31, 50);
      for (int n = 0; n < 120; n++) begin
        cycle();
        if (bench.expected.size() + bench.link_pending > most)
          most = bench.expected.size() + bench.link_pending;
      end
      bench.rsp_ready_percent = 100;
      bench.rsp_ready_phases = 4'b1111;
      wait_queue(12);
    end
    drain();
    $display("[%s] at most %0d frames waited for their responses", bench.test_name, most);
  endtask

  // Descriptor fields, read-during-write modes, forwarding and conflicts (O4)
  task automatic test_descriptors();
    request_beat_t first;
    request_beat_t second;
    bit [15:0] conflict_ticks [8] = '{16'h0001, 16'h0021, 16'h0040, 16'h0002, 16'h0004, 16'h0006, 16'h0000,
                                      16'hffff};

    boot(0, 3);
    bench.layout_words(31);
    bench.offer_config(31);
    bench.layout_words(16);
    bench.offer_config(16);

    // Sweep offset, width and mode over the first pair of every bank
    for (int i = 0; i < 128; i++) begin
      int c = 8 + i / 16;
      int g = (i / 4) % 4;
      int b = i % 4;
      bench.table_desc[c][g][b] = encode_descriptor(0, i % 8, (i / 8) % 4 + 1, (i / 32) % 4, 0, b);
      bench.table_desc[c][g][b + 4] = encode_descriptor(bench.rng.range(0, 1), bench.rng.range(0, 7), bench.rng.range(1, 4),
                                                  bench.rng.range(0, 3), 0, b);
    end
    for (int c = 8; c < 16; c++)
      bench.offer_config(c);
    bench.fill_words(31, 0, 17);
    drain();

    $display("[%s] offset, width and mode sweep", bench.test_name);
    for (int c = 8; c < 16; c++)
      for (int rep = 0; rep < 4; rep++) begin
        int word = 2 * rep + (c % 2) * 8;
        bench.frame_beats(c, 16'h0001, first, second);
        for (int g = 0; g < CHANNELS; g++)
          for (int k = 0; k < CHANNEL_OPS; k++) begin
            if (k < 4)
              bench.set_op(first, second, g, k, word, bench.rng.word(), (rep % 2 == 1) ? 4'(bench.rng.word()) : 4'hf, rep != 3);
            else
              bench.set_op(first, second, g, k, word, bench.rng.word(), 4'(bench.rng.word()), bench.rng.chance(50));
          end
        bench.offer_frame(first, second);
        bench.read_words(16, word);
        bench.read_words(16, word + 1);
      end
    drain();

    // Pairs on one word within and across steps
    $display("[%s] back-to-back pairs on one word", bench.test_name);
    for (int g = 0; g < CHANNELS; g++)
      for (int k = 0; k < CHANNEL_OPS; k++)
        bench.table_desc[17][g][k] = encode_descriptor(0, (k < 4) ? 0 : 2, 4, bench.rng.range(0, 2), 0, k % 4);
    bench.offer_config(17);
    for (int i = 0; i < 32; i++) begin
      int word = (i < 12) ? 3 : 3 + (i % 2);
      bench.frame_beats(17, 16'h0001, first, second);
      for (int g = 0; g < CHANNELS; g++)
        for (int k = 0; k < CHANNEL_OPS; k++)
          bench.set_op(first, second, g, k, word, bench.rng.word(), bench.rng.chance(60) ? 4'hf : 4'(bench.rng.word()), bench.rng.chance(70));
      bench.offer_frame(first, second, (i % 8 == 7) ? 1 : 0);
    end
    bench.read_words(16, 3);
    bench.read_words(16, 4);
    drain();

    // Third operation on a bank, disabled slots and banks past the last
    $display("[%s] conflicts and invalid descriptors", bench.test_name);
    for (int k = 0; k < CHANNEL_OPS; k++) begin
      bench.table_desc[18][0][k] = encode_descriptor(0, 0, 4, 0, 6, (k < 3) ? 0 : (k == 3) ? 1 : 2);
      bench.table_desc[18][1][k] = encode_descriptor(0, 4, 4, 1, 0, k % 4);
      bench.table_desc[18][2][k] = (k < 4) ? encode_descriptor(0, 2, 2, 2, (k == 3) ? 5 : 0, 3, k != 2)
                                     : encode_descriptor(0, 0, 4, 0, 0, k);
      bench.table_desc[18][3][k] = encode_descriptor(k % 2, 0, 4, 1, (k < 4) ? 1 : 2, 1);
    end
    bench.offer_config(18);
    for (int i = 0; i < 24; i++) begin
      bench.random_frame(18, conflict_ticks[i % 8], 5, 70, first, second);
      bench.offer_frame(first, second);
      if (i % 8 == 7)
        for (int w = 0; w <= 6; w++)
          bench.read_words(16, w);
    end
    drain();
  endtask

  // Stray, missing and late beats (L2)
  task automatic test_framing();
    request_beat_t first;
    request_beat_t second;

    boot(0, 3);
    standard_setup(4, 1'b1, 32);

    $display("[%s] second beat without a first", bench.test_name);
    for (int i = 0; i < 3; i++) begin
      bench.offer_random_ops(0, 16'hffff, 31, 50);
      bench.random_frame(1, 16'hffff, 31, 50, first, second);
      bench.offer(second, 0, 0, 1'b0, 1'b1);
      bench.offer_random_ops(1, 16'hffff, 31, 50);
    end
    drain();

    $display("[%s] two first beats", bench.test_name);
    for (int i = 0; i < 3; i++) begin
      bench.random_frame(2, 16'hffff, 31, 50, first, second);
      bench.offer(first, 0, 0, 1'b0, 1'b1);
      first.ctx = 5'd3;
      bench.offer(first, 2, i, 1'b0, 1'b0);
      bench.offer_random_ops(2, 16'hffff, 31, 50);
    end
    drain();

    $display("[%s] config frame with a wrong last", bench.test_name);
    bench.layout_full(3, 2, 255, 1'b1);
    bench.offer_config(3);
    bench.layout_diverse(4, 255);
    begin
      request_beat_t head = bench.random_beat();
      request_beat_t tail = bench.random_beat();
      head.last = 1'b0;
      head.is_config = 1'b1;
      head.ctx = 5'd3;
      tail.last = 1'b0;
      bench.offer(head, 0, 0, 1'b0, 1'b1);
      bench.offer(tail, 2, 0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 4; i++)
      bench.offer_random_ops(3, 16'hffff, 31, 50);
    drain();

    $display("[%s] late second beats", bench.test_name);
    for (int late = 1; late <= 5; late++)
      bench.offer_random_ops(late % 4, 16'hffff, 31, 50, 0, late, late % 2);
    for (int i = 0; i < 6; i++)
      bench.offer_random_ops(i % 4, 16'hffff, 31, 50, i % 3, 0, 1'b1);
    drain();

    $display("[%s] errors at full rate", bench.test_name);
    for (int i = 0; i < 30; i++) begin
      case (bench.rng.range(0, 3))
        0: begin
          bench.random_frame(bench.rng.range(0, 3), 16'hffff, 31, 50, first, second);
          bench.offer(second, 0, 0, 1'b0, 1'b1);
        end
        1: begin
          bench.random_frame(bench.rng.range(0, 3), 16'hffff, 31, 50, first, second);
          second.last = 1'b0;
          bench.offer_frame(first, second);
        end
        default: bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 50);
      endcase
    end
    drain();

    $display("[%s] reset between the beats", bench.test_name);
    for (int i = 0; i < 3; i++) begin
      bench.random_frame(i, 16'hffff, 31, 50, first, second);
      bench.offer(first, 0, 0, 1'b0, 1'b1);
      bench.offer(second, 2, 3, 1'b0, 1'b0, i != 1);
      bench.offer_random_ops(0, 16'hffff, 31, 50);
      while (!bench.link_pending)
        cycle();
      bench.schedule_reset(bench.edge_count + 2 + i, 1);
      bench.check_first_access = 1'b1;
      wait_window();
      drain();
    end
  endtask

  // Offer traffic and pulse reset at a given fold cycle of a step
  task automatic reset_in_traffic(int offset, int length, int frames);
    int trigger;
    for (int i = 0; i < frames; i++)
      bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
    wait_frames(4);
    trigger = bench.next_phase0_edge(bench.edge_count + 2) + offset;
    bench.schedule_reset(trigger, length);
    bench.check_first_access = 1'b1;
    wait_window();
    drain();
  endtask

  // Reset at its minimum length and longer (L1)
  task automatic test_reset();
    int trigger;

    // Leave a random start through a minimum-length pulse, then access at once
    bench.layout_words(31);
    bench.offer_config(31);
    bench.check_first_access = 1'b1;
    boot(6, 1);
    for (int c = 0; c < 4; c++) begin
      bench.layout_diverse(c, 255);
      bench.offer_config(c);
    end
    bench.fill_words(31, 0, 31);
    drain();

    $display("[%s] minimum pulse alone at each phase", bench.test_name);
    for (int p = 0; p < 4; p++) begin
      trigger = bench.next_phase0_edge(bench.edge_count + 3) + p;
      bench.schedule_reset(trigger, 1);
      bench.check_first_access = 1'b1;
      bench.offer_random_ops(p, 16'hffff, 31, 50);
      wait_edge(trigger + 4);
      bench.offer_random_ops(p, 16'hffff, 31, 50);
      wait_recovery();
      drain();
    end

    $display("[%s] minimum pulse on an idle link at each phase, first beat at R+16", bench.test_name);
    for (int p = 0; p < 4; p++)
      idle_trigger(p, 1'b0);

    $display("[%s] minimum pulse in every fold cycle of a step in flight", bench.test_name);
    for (int j = 0; j < 16; j++)
      reset_in_traffic(j, 1, 10);

    $display("[%s] longer pulses in traffic", bench.test_name);
    reset_in_traffic(1, 2, 10);
    reset_in_traffic(6, 9, 10);

    $display("[%s] pulse with responses held back", bench.test_name);
    bench.rsp_ready_percent = 0;
    for (int i = 0; i < 8; i++)
      bench.offer_random_ops(i % 4, 16'hffff, 31, 50);
    run(60);
    bench.schedule_reset(bench.edge_count + 3, 1);
    wait_window();
    bench.rsp_ready_percent = 100;
    drain();
    for (int i = 0; i < 8; i++)
      bench.read_words(31, 2 * i);

    $display("[%s] second pulse 7 to 20 edges after the first, up to the end of its recovery", bench.test_name);
    for (int offset = 7; offset <= 20; offset++) begin
      for (int i = 0; i < 6; i++)
        bench.offer_random_ops(i % 4, 16'hffff, 31, 50);
      wait_frames(2);
      trigger = bench.edge_count + 2;
      bench.schedule_reset(trigger, 1);
      bench.schedule_reset(trigger + offset, 1);
      bench.check_first_access = 1'b1;
      wait_window();
      drain();
    end

    $display("[%s] align 10 to 17 edges after a minimum pulse", bench.test_name);
    for (int offset = 10; offset <= 17; offset++) begin
      for (int i = 0; i < 4; i++)
        bench.offer_random_ops(i % 4, 16'hffff, 31, 50);
      wait_frames(2);
      trigger = bench.edge_count + 2;
      bench.schedule_reset(trigger, 1);
      bench.align_at[trigger + offset] = 1'b1;
      wait_window();
      drain();
    end

    $display("[%s] scan shift with a first beat held on the link, then a minimum pulse", bench.test_name);
    for (int i = 0; i < 6; i++)
      bench.offer_random_ops(i % 4, 16'hffff, 31, 50);
    wait_frames(2);
    bench.stray_beat = bench.random_beat();
    bench.stray_beat.last = 1'b0;
    bench.stray_in_shift = 1'b1;
    trigger = bench.edge_count + 2;
    for (int e = trigger; e < trigger + 37; e++)
      bench.shift_at[e] = 1'b1;
    bench.schedule_reset(trigger + 38, 1);
    while (!bench.in_shift)
      cycle();
    bench.check_first_access = 1'b1;
    bench.offer_config(31);
    wait_window();
    bench.stray_in_shift = 1'b0;
    drain();
    for (int c = 0; c < 4; c++)
      bench.offer_config(c);
    bench.fill_words(31, 0, 31);
    for (int i = 0; i < 12; i++)
      bench.offer_random_ops(i % 4, 16'hffff, 31, 50);
    drain();
  endtask

  // Align in and out of phase (L1)
  task automatic test_align();
    int trigger;

    // Leave the start state through a minimum pulse with an align at the same edge
    $display("[%s] minimum reset with an align at the same edge from the start state", bench.test_name);
    bench.align_at[3] = 1'b1;
    boot(2, 1);
    standard_setup(4, 1'b1, 32);

    $display("[%s] in-phase align during traffic", bench.test_name);
    for (int i = 0; i < 40; i++)
      bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 50);
    wait_frames(4);
    for (int i = 0; i < 4; i++) begin
      bench.align_at[bench.next_phase0_edge(bench.edge_count + 2)] = 1'b1;
      run(9 + i);
    end
    drain();

    $display("[%s] out-of-phase align during traffic, 1 to 15 edges after a phase-0 edge", bench.test_name);
    for (int p = 1; p < 4; p++)
      for (int step = 0; step < 4; step++) begin
        for (int i = 0; i < 10; i++)
          bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
        wait_frames(4);
        bench.align_at[bench.next_phase0_edge(bench.edge_count + 2) + 4 * step + p] = 1'b1;
        bench.check_first_access = 1'b1;
        wait_window();
        drain();
      end

    $display("[%s] out-of-phase align while idle", bench.test_name);
    trigger = bench.next_phase0_edge(bench.edge_count + 2) + 2;
    bench.align_at[trigger] = 1'b1;
    bench.check_first_access = 1'b1;
    bench.offer_random_ops(0, 16'hffff, 31, 50);
    wait_edge(trigger + 4);
    bench.offer_random_ops(0, 16'hffff, 31, 50);
    wait_recovery();
    drain();

    $display("[%s] align on an idle link at each phase, first beat at E+16 or at once in phase", bench.test_name);
    for (int p = 0; p < 4; p++)
      idle_trigger(p, 1'b1);

    $display("[%s] reset and align together", bench.test_name);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++)
        bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
      wait_frames(3);
      trigger = bench.next_phase0_edge(bench.edge_count + 2) + p;
      bench.schedule_reset(trigger, 1);
      bench.align_at[trigger] = 1'b1;
      bench.check_first_access = 1'b1;
      wait_window();
      drain();
    end

    $display("[%s] align during the recovery from reset", bench.test_name);
    for (int i = 0; i < 6; i++)
      bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
    wait_frames(2);
    trigger = bench.next_phase0_edge(bench.edge_count + 2) + 1;
    bench.schedule_reset(trigger, 1);
    bench.align_at[trigger + 6] = 1'b1;
    bench.align_at[trigger + 9] = 1'b1;
    bench.check_first_access = 1'b1;
    wait_window();
    drain();

    $display("[%s] reset during the recovery from an out-of-phase align", bench.test_name);
    for (int d = 1; d <= 9; d += 4) begin
      for (int i = 0; i < 6; i++)
        bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
      wait_frames(2);
      trigger = bench.next_phase0_edge(bench.edge_count + 2) + 3;
      bench.align_at[trigger] = 1'b1;
      bench.schedule_reset(trigger + d, 1);
      wait_edge(trigger + d + 4);
      bench.offer_random_ops(0, 16'hffff, 31, 50);
      bench.check_first_access = 1'b1;
      wait_recovery();
      drain();
    end

    $display("[%s] second out-of-phase align during the recovery from the first", bench.test_name);
    for (int i = 0; i < 6; i++)
      bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
    wait_frames(2);
    trigger = bench.next_phase0_edge(bench.edge_count + 2) + 2;
    bench.align_at[trigger] = 1'b1;
    bench.align_at[trigger + 7] = 1'b1;
    wait_edge(trigger + 11);
    bench.offer_random_ops(1, 16'hffff, 31, 50);
    bench.check_first_access = 1'b1;
    wait_recovery();
    drain();

    $display("[%s] aligns in and out of phase while a longer reset is low", bench.test_name);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 6; i++)
        bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 60);
      wait_frames(2);
      trigger = bench.next_phase0_edge(bench.edge_count + 2);
      bench.schedule_reset(trigger, 6);
      bench.align_at[trigger + 1 + p] = 1'b1;
      wait_edge(trigger + 10);
      bench.offer_random_ops(2, 16'hffff, 31, 50);
      bench.check_first_access = 1'b1;
      wait_recovery();
      drain();
    end
    for (int i = 0; i < 16; i++)
      bench.read_words(31, 2 * i);
    drain();
  endtask

  // Config frames rewriting contexts in use
  task automatic test_config();
    boot(0, 3);
    bench.layout_words(31);
    bench.offer_config(31);
    bench.fill_words(31, 0, 31);
    bench.layout_full(5, 0, 255, 1'b1);
    bench.offer_config(5);

    $display("[%s] rewriting the context of the previous and next frames", bench.test_name);
    for (int i = 0; i < 8; i++) begin
      bench.offer_random_ops(5, 16'hffff, 15, 50);
      bench.offer_random_ops(5, 16'hffff, 15, 50);
      bench.layout_full(5, i + 1, 255, 1'b1);
      bench.offer_config(5);
      bench.offer_random_ops(5, 16'hffff, 15, 50);
    end
    drain();

    $display("[%s] config frames back to back", bench.test_name);
    for (int i = 0; i < 4; i++) begin
      bench.layout_diverse(6, 255);
      bench.layout_diverse(7, 255);
      bench.offer_config(6);
      bench.offer_config(7);
      bench.offer_random_ops(6, bench.random_ticks(), 31, 50);
      bench.offer_random_ops(7, bench.random_ticks(), 31, 50);
      bench.offer_config(5);
      bench.offer_random_ops(5, 16'hffff, 31, 50);
    end
    drain();

    $display("[%s] config frames with gaps and backpressure", bench.test_name);
    bench.layout_diverse(4, 255);
    bench.offer_config(4);
    bench.rsp_ready_percent = 40;
    bench.latency_check = 1'b0;
    for (int i = 0; i < 40; i++) begin
      int ctx = bench.rng.range(4, 7);
      if (bench.rng.chance(30)) begin
        bench.layout_diverse(ctx, 255);
        bench.offer_config(ctx, bench.rng.chance(30) ? 1 : 0, bench.rng.chance(30) ? bench.rng.range(1, 2) : 0, bench.rng.chance(50));
      end else begin
        bench.offer_random_ops(ctx, bench.random_ticks(), 31, 50, bench.rng.chance(20) ? 1 : 0, 0);
      end
    end
    drain();
    bench.rsp_ready_percent = 100;
  endtask

  // Random traffic with every kind of event
  task automatic test_random();
    request_beat_t first;
    request_beat_t second;

    boot(0, 3);
    standard_setup(8, 1'b1, 32);
    bench.latency_check = 1'b0;
    bench.junk_when_idle = 1'b1;

    $display("[%s] random traffic", bench.test_name);
    for (int i = 0; i < 300; i++) begin
      int choice = bench.rng.range(0, 99);
      int ctx = bench.rng.range(0, 7);
      if (i % 25 == 0) begin
        bench.rsp_ready_percent = bench.rng.chance(50) ? 100 : bench.rng.range(10, 90);
        $display("[%s] fab_rsp_ready %0d%% from frame %0d", bench.test_name, bench.rsp_ready_percent, i);
      end
      if (choice < 75) begin
        bench.offer_random_ops(ctx, bench.random_ticks(), 31, bench.rng.range(10, 90), bench.rng.chance(15) ? bench.rng.range(1, 2) : 0,
                         bench.rng.chance(15) ? bench.rng.range(1, 2) : 0, bench.rng.chance(30));
      end else if (choice < 85) begin
        bench.layout_diverse(ctx, 255);
        bench.offer_config(ctx, 0, bench.rng.chance(20) ? 1 : 0, bench.rng.chance(30));
      end else if (choice < 90) begin
        bench.random_frame(ctx, 16'hffff, 31, 50, first, second);
        bench.offer(second, 0, 0, bench.rng.chance(30), 1'b1);
      end else if (choice < 94) begin
        bench.random_frame(ctx, 16'hffff, 31, 50, first, second);
        second.last = 1'b0;
        bench.offer_frame(first, second);
      end else if (choice < 97) begin
        wait_queue(4);
        bench.schedule_reset(bench.edge_count + bench.rng.range(2, 12), bench.rng.chance(70) ? 1 : bench.rng.range(2, 12));
        wait_window();
      end else begin
        wait_queue(4);
        bench.align_at[bench.edge_count + bench.rng.range(2, 12)] = 1'b1;
        run(40);
      end
      if (bench.tx_queue.size() > 24)
        wait_queue(12);
    end
    drain();
    bench.rsp_ready_percent = 100;
    for (int i = 0; i < 16; i++)
      bench.read_words(31, 2 * i);
    drain();
  endtask

  // Reset and align at every fold edge of one frame's crossings between the clocks
  task automatic test_crossing();
    boot(6, 1);
    standard_setup(4, 1'b1, 32);

    $display("[%s] minimum reset at each of the 16 fold edges from an operation frame's first beat", bench.test_name);
    for (int j = 0; j < 16; j++)
      crossing_case(j, 1'b0, 0);

    $display("[%s] align at each of the 16 fold edges from an operation frame's first beat", bench.test_name);
    for (int j = 0; j < 16; j++)
      crossing_case(j, 1'b1, 0);

    $display("[%s] minimum reset and out-of-phase align in the first 8 fold edges of a config frame", bench.test_name);
    for (int j = 0; j < 8; j++) begin
      crossing_case(j, 1'b0, 1);
      if (j % 4 != 0)
        crossing_case(j, 1'b1, 1);
    end

    $display("[%s] minimum reset and out-of-phase align while the response is held", bench.test_name);
    for (int j = 10; j < 18; j++)
      crossing_case(j, j % 2 == 1, 2);
  endtask

  // Minimum reset with an align at the first edge after power-up
  task automatic test_start();
    $display("[%s] minimum reset with an align at the first edge from the start state", bench.test_name);
    bench.align_at[2] = 1'b1;
    boot(1, 1);
    standard_setup(4, 1'b1, 32);

    $display("[%s] traffic after the first reset", bench.test_name);
    for (int i = 0; i < 24; i++)
      bench.offer_random_ops(bench.rng.range(0, 3), bench.random_ticks(), 31, 50);
    drain();
  endtask
