// Channel testbench
`timescale 1ns/1ps

module mfe_channel_tb;

  localparam int MAX_EDGES = 8000;
  localparam int POOL = 6;

  // Channel ports
  logic         clk_fold;
  logic         rst_n;
  logic         align;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         step_valid;
  logic [15:0]  step_ticks;
  logic [63:0]  step_addr;
  logic [255:0] step_wdata;
  logic [31:0]  step_be;
  logic [7:0]   step_write;
  logic [255:0] step_desc;
  logic         read_valid;
  logic [255:0] read_data;
  logic [7:0]   read_updated;
  logic         read_conflict;

  mfe_channel dut (
    .clk_fold      (clk_fold),
    .rst_n         (rst_n),
    .align         (align),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .step_valid    (step_valid),
    .step_ticks    (step_ticks),
    .step_addr     (step_addr),
    .step_wdata    (step_wdata),
    .step_be       (step_be),
    .step_write    (step_write),
    .step_desc     (step_desc),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_updated  (read_updated),
    .read_conflict (read_conflict)
  );

  typedef struct packed {
    bit             valid;
    bit [15:0]      ticks;
    bit [7:0][7:0]  addr;
    bit [7:0][31:0] wdata;
    bit [7:0][3:0]  be;
    bit [7:0]       write;
    bit [7:0][31:0] desc;
  } bundle_t;

  typedef struct packed {
    bit [7:0][31:0] data;
    bit [7:0][31:0] mask;
    bit [7:0]       updated;
    bit             conflict;
  } result_t;

  // One bundle on its way through the channel
  class flight;
    int        launch;
    bundle_t   bundle;
    int        slot [8];
    int        bank [8];
    int        word [8];
    int        pair_op [4][2];
    bit        conflict;
    bit [63:0] base_value [8];
    bit [7:0]  base_known [8];
    bit [63:0] pre_value [8];
    bit [7:0]  pre_known [8];
    bit [63:0] merged_value [8];
    bit [7:0]  merged_known [8];
  endclass

  // Clock
  real period_ns;
  real half_ns;

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    clk_fold = 1'b0;
    forever #(half_ns) clk_fold = ~clk_fold;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("BENCH FAIL watchdog expired");
    $error("watchdog");
    $finish;
  end

  int edge_count = 0;

  always @(posedge clk_fold)
    edge_count++;

  // Bench state
  string     test_name;
  bit [63:0] rng_state;
  int        errors = 0;
  int        checked_valid = 0;
  int        steps_executed = 0;
  bit        running = 1'b0;
  bit        rst_drive = 1'b0;
  bit        align_drive = 1'b0;
  int        force_valid_until = -1;
  int        valid_percent = 85;
  bit        offer_last_in_reset = 1'b0;
  bit        check_first = 1'b0;
  bit        booted = 1'b0;
  bundle_t   offered [$];
  event      tick;

  // Workload tables and figures
  bit [31:0] table_desc [4][8];
  bit        counting = 1'b0;
  int        count_start_edge = -1;
  int        count_last_edge = -1;
  int        counted_ops = 0;
  int        max_latency_edges = 0;

  // Model of the reset pipeline, per edge
  bit        synced = 1'b0;
  int        phase_h [MAX_EDGES];
  bit        warn_h [MAX_EDGES];
  bit        reset_h [MAX_EDGES];
  bit        restart_h [MAX_EDGES];
  bit        rst_pin_h [MAX_EDGES];
  bit        align_pin_h [MAX_EDGES];
  bundle_t   launched_h [MAX_EDGES];
  bit        launch_h [MAX_EDGES];
  bit        expect_valid_h [MAX_EDGES];
  bit        dont_care_h [MAX_EDGES];
  bit        result_h [MAX_EDGES];
  int        result_launch_h [MAX_EDGES];
  result_t   expect_h [MAX_EDGES];
  bit        restart_due [MAX_EDGES];
  int        release_at = -1;
  int        warn_from = -1;
  int        reset_from = -1;
  bit        warn_q = 1'b1;
  bit        reset_q = 1'b1;
  bit        rst_stage2_last = 1'b0;
  int        phase = 0;
  int        last_restart = -1;
  bit        first_due = 1'b0;

  // Bank contents with known bytes
  bit [63:0] memory [4][256];
  bit [7:0]  known [4][256];
  int        pool [4][POOL];
  int        last_word [4];
  flight     in_flight [$];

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

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL [%s] edge %0d: %s", test_name, edge_count, text);
    if (errors == 10) begin
      $display("BENCH FAIL [%s] stopping after 10 mismatches", test_name);
      $error("mismatch");
      $finish;
    end
  endfunction

  // Descriptor fields
  function automatic bit [31:0] descriptor(int base, int offset, int width, int mode, int domain, int bank,
                                           bit enable, bit [8:0] reserved);
    return {reserved, enable, 3'(bank), 4'(domain), 2'(mode), 2'(width - 1), 3'(offset), 8'(base)};
  endfunction

  function automatic int desc_offset(bit [31:0] d); return int'(d[10:8]); endfunction
  function automatic int desc_width(bit [31:0] d);  return int'(d[12:11]) + 1; endfunction
  function automatic int desc_mode(bit [31:0] d);   return int'(d[14:13]); endfunction

  // Field of a word, with the mask of bytes that are known
  function automatic bit [31:0] field_of(bit [63:0] value, int offset, int width);
    bit [31:0] f = '0;
    for (int i = 0; i < 4; i++)
      if (i < width && offset + i <= 7)
        f[8*i +: 8] = value[8*(offset+i) +: 8];
    return f;
  endfunction

  function automatic bit [31:0] field_mask(bit [7:0] bytes_known, int offset, int width);
    bit [31:0] m = '1;
    for (int i = 0; i < 4; i++)
      if (i < width && offset + i <= 7 && !bytes_known[offset+i])
        m[8*i +: 8] = '0;
    return m;
  endfunction

  // Random bundle, idle payloads included
  function automatic bundle_t random_bundle(bit force_valid);
    bundle_t b;
    b.valid = force_valid || chance(valid_percent);
    b.ticks = force_valid ? 16'hffff : 16'(next_random() | next_random());
    for (int k = 0; k < 8; k++) begin
      int bank;
      int word;
      int base;
      int offset;
      int width;
      bank = chance(8) ? range(4, 7) : range(0, 3);
      if (bank < 4 && last_word[bank] >= 0 && chance(30))
        word = last_word[bank];
      else if (chance(85))
        word = pool[bank % 4][range(0, POOL - 1)];
      else
        word = range(0, 255);
      if (bank < 4)
        last_word[bank] = word;
      base = range(0, 255);
      offset = range(0, 7);
      width = chance(80) ? range(1, 8 - offset > 4 ? 4 : 8 - offset) : range(1, 4);
      b.addr[k] = 8'(word - base);
      b.wdata[k] = 32'(next_random());
      b.be[k] = 4'(next_random());
      b.write[k] = chance(50);
      b.desc[k] = descriptor(base, offset, width, range(0, 3), range(0, 15), bank,
                             force_valid || chance(90), 9'(next_random()));
    end
    return b;
  endfunction

  // Full-word writes of the word pool
  function automatic bundle_t fill_bundle(int index);
    bundle_t b = random_bundle(1'b1);
    for (int k = 0; k < 8; k++) begin
      int bank = k / 2;
      int base = range(0, 255);
      b.addr[k] = 8'(pool[bank][index] - base);
      b.be[k] = 4'hf;
      b.write[k] = 1'b1;
      b.desc[k] = descriptor(base, 4 * (k % 2), 4, range(0, 3), range(0, 15), bank, 1'b1, 9'(next_random()));
    end
    return b;
  endfunction

  // Two ops on every bank, all executing
  // Writes use read-first or write-first only, so every op of the step reports an updated bit.
  function automatic void workload_tables();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 8; k++) begin
        int width = range(1, 4);
        table_desc[c][k] = descriptor(range(0, 255), range(0, 8 - width), width, range(0, 1), range(0, 15),
                                      (k + c) % 4, 1'b1, 9'(next_random()));
      end
  endfunction

  function automatic bundle_t workload_bundle();
    bundle_t b;
    int c = range(0, 3);
    b.valid = 1'b1;
    b.ticks = 16'hffff;
    for (int k = 0; k < 8; k++) begin
      int word = chance(90) ? range(0, 31) : range(0, 255);
      b.desc[k] = table_desc[c][k];
      b.addr[k] = 8'(word - int'(table_desc[c][k][7:0]));
      b.wdata[k] = 32'(next_random());
      b.be[k] = chance(50) ? 4'hf : 4'(next_random());
      b.write[k] = chance(50);
    end
    return b;
  endfunction

  // Both halves of one word in every bank
  function automatic bundle_t word_bundle(int word);
    bundle_t b = workload_bundle();
    for (int k = 0; k < 8; k++) begin
      int base = range(0, 255);
      b.addr[k] = 8'(word - base);
      b.be[k] = 4'hf;
      b.write[k] = 1'b1;
      b.desc[k] = descriptor(base, 4 * (k / 4), 4, range(0, 1), range(0, 15), k % 4, 1'b1, 9'(next_random()));
    end
    return b;
  endfunction

  // Op k on bank k % 4, pair k / 4, at the given words
  // A fill writes both halves of one word per bank.
  function automatic bundle_t pair_bundle(int words [4][2], bit fill);
    bundle_t b;
    b.valid = 1'b1;
    b.ticks = 16'hffff;
    for (int k = 0; k < 8; k++) begin
      int bank = k % 4;
      int base = range(0, 255);
      int width = fill ? 4 : range(1, 4);
      int offset = fill ? 4 * (k / 4) : range(0, 8 - width);
      b.addr[k] = 8'(words[bank][k / 4] - base);
      b.wdata[k] = 32'(next_random());
      b.be[k] = (fill || chance(50)) ? 4'hf : 4'(next_random());
      b.write[k] = fill || chance(50);
      b.desc[k] = descriptor(base, offset, width, fill ? range(0, 1) : range(0, 3), range(0, 15), bank, 1'b1,
                             9'(next_random()));
    end
    return b;
  endfunction

  // One op per bank, bank b at op (shift + 2b) mod 8
  // The ops between them never execute, so each op is the first of its bank and its word is
  // compared with the last pair 1 of the bank.
  function automatic bundle_t spread_bundle(int words [4], int shift);
    bundle_t b = pair_bundle('{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}}, 1'b0);
    for (int k = 0; k < 8; k++)
      b.desc[k] = descriptor(b.desc[k][7:0], 0, 4, 0, 0, range(4, 7), chance(50), 9'(next_random()));
    for (int bank = 0; bank < 4; bank++) begin
      int k = (shift + 2 * bank) % 8;
      int base = range(0, 255);
      int width = range(1, 4);
      b.addr[k] = 8'(words[bank] - base);
      b.desc[k] = descriptor(base, range(0, 8 - width), width, range(0, 3), range(0, 15), bank, 1'b1,
                             9'(next_random()));
    end
    return b;
  endfunction

  // Bind the operations of a captured bundle
  function automatic flight capture(int launch, bundle_t b);
    flight f = new();
    int count [4];
    f.launch = launch;
    f.bundle = b;
    f.conflict = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      count[bank] = 0;
      f.pair_op[bank][0] = -1;
      f.pair_op[bank][1] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      bit [31:0] d = b.desc[k];
      int bank = int'(d[21:19]);
      f.slot[k] = -1;
      f.bank[k] = bank;
      f.word[k] = int'(8'(d[7:0] + b.addr[k]));
      if (d[22] && b.ticks[d[18:15]] && bank < 4) begin
        if (count[bank] < 2) begin
          f.slot[k] = count[bank];
          f.pair_op[bank][count[bank]] = k;
        end else begin
          f.conflict = 1'b1;
        end
        count[bank]++;
      end
    end
    return f;
  endfunction

  // Read edge of a pair: merge base, pre-step word, merged word
  function automatic void pair_read(flight f, int pair);
    for (int bank = 0; bank < 4; bank++) begin
      int k = f.pair_op[bank][pair];
      if (k >= 0) begin
        int offset = desc_offset(f.bundle.desc[k]);
        int width = desc_width(f.bundle.desc[k]);
        int first = f.pair_op[bank][0];
        f.base_value[k] = memory[bank][f.word[k]];
        f.base_known[k] = known[bank][f.word[k]];
        if (pair == 1 && f.word[first] == f.word[k]) begin
          f.pre_value[k] = f.base_value[first];
          f.pre_known[k] = f.base_known[first];
        end else begin
          f.pre_value[k] = f.base_value[k];
          f.pre_known[k] = f.base_known[k];
        end
        f.merged_value[k] = f.base_value[k];
        f.merged_known[k] = f.base_known[k];
        if (f.bundle.write[k])
          for (int i = 0; i < 4; i++)
            if (f.bundle.be[k][i] && i < width && offset + i <= 7) begin
              f.merged_value[k][8*(offset+i) +: 8] = f.bundle.wdata[k][8*i +: 8];
              f.merged_known[k][offset+i] = 1'b1;
            end
      end
    end
  endfunction

  // Write edge of a pair
  function automatic void pair_write(flight f, int pair);
    for (int bank = 0; bank < 4; bank++) begin
      int k = f.pair_op[bank][pair];
      if (k >= 0 && f.bundle.write[k]) begin
        memory[bank][f.word[k]] = f.merged_value[k];
        known[bank][f.word[k]] = f.merged_known[k];
      end
    end
  endfunction

  // Results of a bundle
  function automatic result_t results(flight f);
    result_t r;
    r.conflict = f.conflict;
    for (int k = 0; k < 8; k++) begin
      bit [31:0] d = f.bundle.desc[k];
      int offset = desc_offset(d);
      int width = desc_width(d);
      int mode = desc_mode(d);
      bit is_write = f.bundle.write[k];
      r.data[k] = '0;
      r.mask[k] = '1;
      r.updated[k] = 1'b0;
      if (f.slot[k] >= 0) begin
        r.updated[k] = 1'b1;
        if (mode == 0) begin
          r.data[k] = field_of(f.pre_value[k], offset, width);
          r.mask[k] = field_mask(f.pre_known[k], offset, width);
        end else if (mode == 1 && is_write) begin
          r.data[k] = field_of(f.merged_value[k], offset, width);
          r.mask[k] = field_mask(f.merged_known[k], offset, width);
        end else if (is_write) begin
          r.updated[k] = 1'b0;
        end else begin
          r.data[k] = field_of(f.base_value[k], offset, width);
          r.mask[k] = field_mask(f.base_known[k], offset, width);
        end
      end
    end
    return r;
  endfunction

  // Advance the reset pipeline model to edge t
  function automatic void model_reset(int t);
    bit rst_stage2 = rst_pin_h[(t > 0) ? t - 1 : 0];
    bit align_stage2 = align_pin_h[(t > 0) ? t - 1 : 0];
    bit out_of_phase;
    bit trigger;

    // Load the phase of this edge
    if (restart_due[t]) begin
      phase = 0;
      synced = 1'b1;
      restart_h[t] = 1'b1;
      last_restart = t;
      first_due = 1'b1;
    end else begin
      phase = (phase + 1) % 4;
    end
    phase_h[t] = synced ? phase : -1;

    // Sample the stage-1 registers
    out_of_phase = synced && align_stage2 && phase_h[t-1] != 0;
    trigger = !rst_stage2 || out_of_phase;
    if (trigger) begin
      release_at = -1;
      if (!warn_q && warn_from < 0)
        warn_from = t + 1;
      if (!reset_q && reset_from < 0)
        reset_from = t + 3;
    end
    if (rst_stage2 && (!rst_stage2_last || out_of_phase)) begin
      restart_due[t+3] = 1'b1;
      release_at = t + 12;
    end
    rst_stage2_last = rst_stage2;

    // Change warn and logic_reset at odd-phase edges only
    if (synced && phase % 2 == 1) begin
      if (t == release_at) begin
        warn_q = 1'b0;
        reset_q = 1'b0;
        warn_from = -1;
        reset_from = -1;
      end else begin
        if (warn_from >= 0 && t >= warn_from) begin
          warn_q = 1'b1;
          warn_from = -1;
        end
        if (reset_from >= 0 && t >= reset_from) begin
          reset_q = 1'b1;
          reset_from = -1;
        end
      end
    end
    warn_h[t] = warn_q;
    reset_h[t] = reset_q;
  endfunction

  // Channel pipeline at edge t
  function automatic void model_channel(int t);
    flight keep [$];
    bit half_edge = synced && phase % 2 == 0 && (phase_h[t-1] < 0 || phase_h[t-1] % 2 == 1);
    bit launched = 1'b0;
    int launch_edge = -1;
    result_t r;

    // Capture the bundle launched at the previous phase-0 edge
    if (launch_h[t-1] && launched_h[t-1].valid && !reset_h[t-1])
      in_flight.push_back(capture(t - 1, launched_h[t-1]));

    foreach (in_flight[i]) begin
      flight f = in_flight[i];
      int age = t - f.launch;
      bit access = !warn_h[t-1];
      if (age == 2 && access)
        pair_read(f, 0);
      if (age == 3 && access)
        pair_write(f, 0);
      if (age == 4 && access)
        pair_read(f, 1);
      if (age == 5 && access)
        pair_write(f, 1);
      if (age == 6) begin
        bit crossed = 1'b0;
        for (int e = f.launch + 1; e <= t; e++)
          crossed |= restart_h[e];
        if (!warn_h[t-2] && !reset_h[t-1] && !crossed) begin
          r = results(f);
          launched = 1'b1;
          launch_edge = f.launch;
          steps_executed++;

          // Report the first bundle that executes after a restart
          if (first_due && f.launch > last_restart) begin
            first_due = 1'b0;
            if (check_first)
              $display("[%s] first bundle executed: launched at restart + %0d", test_name, f.launch - last_restart);
            if (check_first && f.launch - last_restart != 12)
              fail($sformatf("first bundle executed was launched at restart + %0d, expected restart + 12",
                             f.launch - last_restart));
          end
        end
      end else begin
        keep.push_back(f);
      end
    end
    in_flight = keep;

    // Load the result registers at clk_half edges only
    if (!half_edge) begin
      expect_valid_h[t] = expect_valid_h[t-1];
      expect_h[t] = expect_h[t-1];
      dont_care_h[t] = dont_care_h[t-1];
      result_h[t] = 1'b0;
    end else begin
      expect_valid_h[t] = launched && !reset_h[t-1];
      expect_h[t] = r;
      result_h[t] = launched && !reset_h[t-1];
      result_launch_h[t] = launch_edge;
      // A restart that makes a clk_half edge of its own may launch the step it cut short or not
      dont_care_h[t] = restart_h[t] && !reset_h[t-1];
    end
    if (launched && !half_edge)
      fail("bench: results due at an edge that is not a clk_half edge");
  endfunction

  // Compare the channel outputs after edge t
  function automatic void check_outputs(int t);
    result_t r;
    if (!synced || dont_care_h[t])
      return;

    // Accept an unknown read_valid only while leaving an unknown start, because a four-state phase
    // counter keeps logic_reset from loading until the first restart.
    if (!booted && read_valid === 1'bx && !expect_valid_h[t])
      return;
    if (read_valid !== expect_valid_h[t]) begin
      fail($sformatf("read_valid %b, expected %b (phase %0d, logic_reset %b, warn %b)", read_valid,
                     expect_valid_h[t], phase_h[t], reset_h[t], warn_h[t]));
      return;
    end

    // Hold every result output at 0 between results
    // The RTL clears them outside the result window, so a stale or spurious value shows here
    // even though the top only looks at them while read_valid is 1.
    if (!expect_valid_h[t]) begin
      if (booted && (read_updated !== '0 || read_conflict !== 1'b0 || read_data !== '0))
        fail($sformatf("outputs not 0 while read_valid is 0: updated %b, conflict %b, data %h", read_updated,
                       read_conflict, read_data));
      return;
    end
    checked_valid++;
    r = expect_h[t];
    if (read_conflict !== r.conflict)
      fail($sformatf("read_conflict %b, expected %b", read_conflict, r.conflict));
    if (read_updated !== r.updated)
      fail($sformatf("read_updated %b, expected %b", read_updated, r.updated));
    for (int k = 0; k < 8; k++)
      if (((read_data[32*k +: 32] ^ r.data[k]) & r.mask[k]) != '0)
        fail($sformatf("read_data op %0d %h, expected %h (mask %h)", k, read_data[32*k +: 32], r.data[k],
                       r.mask[k]));

    // Count the operations of each result once, at its launch
    if (counting && result_h[t]) begin
      if (count_start_edge < 0) begin
        count_start_edge = t;
      end else begin
        counted_ops += $countones(read_updated);
        count_last_edge = t;
      end
      if (t - result_launch_h[t] > max_latency_edges)
        max_latency_edges = t - result_launch_h[t];
    end
  endfunction

  // Launch the top's stage-1 and bundle registers for edge t
  function automatic void drive(int t);
    rst_n = rst_drive;
    align = align_drive;
    rst_pin_h[t] = rst_drive;
    align_pin_h[t] = align_drive;
    if ((synced && phase == 0) || (!synced && t % 4 == 0)) begin
      bundle_t b;
      bit take = synced && offered.size() > 0;

      // Decide before popping, because Verilator evaluates the condition again after pop_front and
      // would replace the last queued bundle with a random one
      if (take)
        b = offered.pop_front();
      else
        b = random_bundle(t <= force_valid_until);

      // Offer the last bundle before logic_reset falls only in the first run, which checks that edge alone
      if (synced && t == release_at - 1 && !offer_last_in_reset)
        b.valid = 1'b0;
      if (synced && t == release_at - 1 && b.valid)
        $display("[%s] bundle launched at edge %0d (restart + 8) with step_valid 1, must be ignored", test_name, t);

      launch_h[t] = synced;
      launched_h[t] = b;
      step_valid = b.valid;
      step_ticks = b.ticks;
      step_addr = b.addr;
      step_wdata = b.wdata;
      step_be = b.be;
      step_write = b.write;
      step_desc = b.desc;
    end
  endfunction

  // Once per fold cycle
  always @(negedge clk_fold) begin
    if (running) begin
      automatic int t = edge_count;
      if (t >= MAX_EDGES - 8) begin
        $display("BENCH FAIL [%s] edge limit reached", test_name);
        $error("edge limit");
        $finish;
      end
      model_reset(t);
      model_channel(t);
      check_outputs(t);
      drive(t);
      -> tick;
    end
  end

  task automatic cycle();
    @(tick);
  endtask

  task automatic run(int cycles);
    repeat (cycles) cycle();
  endtask

  function automatic int next_phase();
    return restart_due[edge_count+1] ? 0 : (phase + 1) % 4;
  endfunction

  task automatic wait_next_phase(int p);
    while (next_phase() != p)
      cycle();
  endtask

  // Reset sampled low for the given number of edges
  task automatic pulse_reset(int low_edges);
    int low_edge = edge_count + 1;
    $display("[%s] reset at edge %0d (phase %0d), %0d edges low", test_name, low_edge, next_phase(), low_edges);
    rst_drive = 1'b0;
    run(low_edges);
    rst_drive = 1'b1;
    force_valid_until = edge_count + 1 + 20;
  endtask

  // Align sampled high at one edge
  task automatic pulse_align();
    $display("[%s] align at edge %0d (phase %0d)", test_name, edge_count + 1, next_phase());
    align_drive = 1'b1;
    cycle();
    align_drive = 1'b0;
    force_valid_until = edge_count + 24;
  endtask

  // Reset and align sampled at the same edge
  task automatic pulse_both();
    $display("[%s] reset and align at edge %0d (phase %0d)", test_name, edge_count + 1, next_phase());
    rst_drive = 1'b0;
    align_drive = 1'b1;
    cycle();
    rst_drive = 1'b1;
    align_drive = 1'b0;
    force_valid_until = edge_count + 21;
  endtask

  // One valid bundle on an idle channel, with reset or align sampled at its launch edge + offset
  task automatic bundle_case(int offset, bit use_align, int low_edges = 1);
    valid_percent = 0;
    traffic(3);
    wait_next_phase(0);
    offered.push_back(random_bundle(1'b1));
    $display("[%s] bundle launched at edge %0d, trigger at + %0d", test_name, edge_count + 1, offset);
    run(offset);
    if (use_align)
      pulse_align();
    else
      pulse_reset(low_edges);
    traffic(8);
  endtask

  // Leave a short scan shift, then reset
  task automatic boot(bit scan, bit minimum);
    if (scan) begin
      scan_en = 1'b1;
      scan_mode = 1'b1;
      half_ns = 5.0;
      repeat (6) @(negedge clk_fold) scan_in = 4'(next_random());
      @(negedge clk_fold);
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = 4'h0;
      half_ns = period_ns / 2.0;
    end
    if (minimum) begin
      // Run from the start state with rst_n high, then sample it low at one edge with an align
      foreach (rst_pin_h[i])
        rst_pin_h[i] = 1'b1;
      rst_stage2_last = 1'b1;
      rst_drive = 1'b1;
      rst_n = 1'b1;
      running = 1'b1;
      run(5);
      $display("[%s] minimum reset with an align at edge %0d from the start state", test_name, edge_count + 1);
      rst_drive = 1'b0;
      align_drive = 1'b1;
      cycle();
      rst_drive = 1'b1;
      align_drive = 1'b0;
    end else begin
      rst_drive = 1'b0;
      rst_n = 1'b0;
      running = 1'b1;
      run(8);
      rst_drive = 1'b1;
    end
    while (!synced || reset_q)
      cycle();
    booted = 1'b1;
    $display("[%s] out of reset at edge %0d", test_name, edge_count);
  endtask

  // Write every byte of the word pool
  task automatic fill();
    for (int i = 0; i < POOL; i++)
      offered.push_back(fill_bundle(i));
    while (offered.size() > 0)
      cycle();
    run(8);
  endtask

  // Run whole steps of background traffic
  task automatic traffic(int steps);
    run(4 * steps);
  endtask

  // Sustained full rate with every bank busy
  task automatic test_workload();
    int steps;
    workload_tables();
    $display("[%s] filling words 0 to 63 of every bank", test_name);
    for (int word = 0; word < 64; word++)
      offered.push_back(word_bundle(word));
    while (offered.size() > 0)
      cycle();

    for (int i = 0; i < 256; i++)
      offered.push_back(workload_bundle());
    run(24);
    counting = 1'b1;
    $display("[%s] measuring from edge %0d", test_name, edge_count);
    while (offered.size() > 0)
      cycle();
    run(6);
    counting = 1'b0;
    traffic(4);

    // Report throughput and latency
    steps = (count_last_edge - count_start_edge) / 4;
    if (steps <= 0) begin
      fail("no throughput window");
      return;
    end
    $display("[%s] %0d operations over %0d steps, results %0d edges after launch", test_name, counted_ops, steps,
             max_latency_edges);
    $display("FIGURE ops_per_step %0d", counted_ops / steps);
    $display("FIGURE read_latency_steps %0d", (max_latency_edges + 3) / 4);
    if (counted_ops / steps < 8)
      fail($sformatf("throughput %0d operations per step", counted_ops / steps));
    if (max_latency_edges > 6)
      fail($sformatf("results launched %0d edges after the bundle", max_latency_edges));
  endtask

  // Pair 0 on the word of the last pair 1 or on a word one bit away
  // Every word is filled first, so a merge base taken from the wrong word shows in the results.
  // Each bank's first op takes every op index and every flipped address bit five times.
  task automatic test_forward();
    for (int c = 0; c < 360; c++) begin
      int shift = c % 8;
      int bit_index = (c / 8) % 9;
      int fill_last [4][2];
      int fill_next [4][2];
      int previous [4][2];
      int next [4];
      if (c % 72 == 0)
        $display("[%s] pass %0d over every op index and address bit", test_name, c / 72 + 1);
      for (int bank = 0; bank < 4; bank++) begin
        int last = range(0, 255);
        next[bank] = (bit_index == 8) ? last : last ^ (1 << bit_index);
        fill_last[bank] = '{last, last};
        fill_next[bank] = '{next[bank], next[bank]};
        previous[bank] = '{chance(20) ? last : range(0, 255), last};
      end
      offered.push_back(pair_bundle(fill_last, 1'b1));
      offered.push_back(pair_bundle(fill_next, 1'b1));
      offered.push_back(pair_bundle(previous, 1'b0));
      offered.push_back(spread_bundle(next, shift));
    end
    while (offered.size() > 0)
      cycle();
    traffic(3);
  endtask

  // Random traffic with idle steps and in-phase aligns
  task automatic test_traffic();
    for (int i = 0; i < 60; i++) begin
      traffic(range(1, 6));
      if (chance(40)) begin
        wait_next_phase(0);
        pulse_align();
      end
      valid_percent = chance(30) ? 100 : 85;
    end
  endtask

  // Reset at every phase, with bundles offered throughout
  task automatic test_reset();
    int lengths [5] = '{1, 2, 3, 5, 8};
    for (int rep = 0; rep < 3; rep++)
      for (int p = 0; p < 4; p++) begin
        traffic(range(2, 4));
        wait_next_phase(p);
        pulse_reset(lengths[range(0, 4)]);
        traffic(range(5, 7));
      end

    // Reset again inside the tail
    for (int p = 0; p < 4; p++) begin
      traffic(3);
      wait_next_phase(p);
      pulse_reset(1);
      run(range(5, 10));
      pulse_reset(range(1, 3));
      traffic(7);
    end

    // Reset or align again 8 to 13 edges after a restart, around the end of the hold
    $display("[%s] reset or align 8 to 13 edges after a restart in full traffic", test_name);
    valid_percent = 100;
    for (int d = 8; d <= 13; d++)
      for (int kind = 0; kind < 2; kind++) begin
        int previous = last_restart;
        traffic(3);
        pulse_reset(1);
        while (last_restart == previous)
          cycle();
        while (edge_count + 1 < last_restart + d)
          cycle();
        if (kind == 0 || next_phase() == 0)
          pulse_reset(1);
        else
          pulse_align();
        traffic(8);
      end
    valid_percent = 85;
  endtask

  // Aligns out of phase and in phase during traffic
  task automatic test_align();
    for (int rep = 0; rep < 4; rep++)
      for (int p = 0; p < 4; p++) begin
        traffic(range(2, 4));
        wait_next_phase(p);
        pulse_align();
        traffic(range(5, 7));
      end

    // Align inside the tail of a reset or of another align
    for (int p = 1; p < 4; p++) begin
      traffic(3);
      pulse_reset(range(1, 4));
      run(range(1, 4));
      wait_next_phase(0);
      pulse_align();
      run(range(1, 4));
      wait_next_phase(p);
      pulse_align();
      traffic(7);
      wait_next_phase(p);
      pulse_align();
      run(range(6, 10));
      wait_next_phase(4 - p);
      pulse_align();
      traffic(7);
    end
  endtask

  // Bundles at restart + 8 (ignored) and restart + 12 (executed)
  task automatic test_first();
    offer_last_in_reset = 1'b1;
    check_first = 1'b1;
    for (int p = 0; p < 4; p++) begin
      traffic(3);
      wait_next_phase(p);
      pulse_reset(1 + p % 2);
      traffic(8);
      if (p > 0) begin
        wait_next_phase(p);
        pulse_align();
        traffic(8);
      end
    end
  endtask

  // Triggers close together, inside each other's tails
  task automatic test_stress();
    for (int i = 0; i < 40; i++) begin
      if (chance(50))
        pulse_reset(range(1, 3));
      else
        pulse_align();
      run(range(1, 14));
      if (chance(30))
        traffic(range(4, 7));
    end
  endtask

  // Reset and align on an idle channel and at every fold edge of a bundle's flight
  task automatic test_sweep();
    offer_last_in_reset = 1'b1;
    check_first = 1'b1;

    $display("[%s] minimum reset on an idle channel at each phase, first bundle at restart + 12", test_name);
    for (int p = 0; p < 4; p++) begin
      valid_percent = 0;
      traffic(3);
      wait_next_phase(p);
      pulse_reset(1);
      traffic(8);
    end

    $display("[%s] align on an idle channel at each phase", test_name);
    for (int p = 0; p < 4; p++) begin
      valid_percent = 0;
      traffic(3);
      wait_next_phase(p);
      pulse_align();
      traffic(8);
    end

    $display("[%s] minimum reset at each fold edge of one bundle's flight", test_name);
    for (int offset = 0; offset < 8; offset++)
      bundle_case(offset, 1'b0);

    $display("[%s] reset of two and three edges at each fold edge of one bundle's flight", test_name);
    for (int offset = 0; offset < 8; offset++) begin
      bundle_case(offset, 1'b0, 2);
      bundle_case(offset, 1'b0, 3);
    end

    $display("[%s] align at each fold edge of one bundle's flight", test_name);
    for (int offset = 0; offset < 8; offset++)
      bundle_case(offset, 1'b1);

    $display("[%s] minimum reset and align at each phase in full traffic", test_name);
    for (int p = 0; p < 4; p++) begin
      valid_percent = 100;
      traffic(3);
      wait_next_phase(p);
      pulse_reset(1);
      traffic(7);
      wait_next_phase(p);
      pulse_align();
      traffic(7);
    end
    valid_percent = 85;
  endtask

  // Reset and align together at their minimum lengths, in both orders
  task automatic test_together();
    check_first = 1'b1;
    offer_last_in_reset = 1'b1;

    $display("[%s] reset and align at the same edge at each phase in full traffic", test_name);
    valid_percent = 100;
    for (int p = 0; p < 4; p++) begin
      traffic(range(2, 4));
      wait_next_phase(p);
      pulse_both();
      traffic(8);
    end
    valid_percent = 85;

    $display("[%s] minimum reset during the recovery from an out-of-phase align", test_name);
    for (int d = 1; d <= 9; d += 2) begin
      traffic(3);
      wait_next_phase(1 + d % 3);
      pulse_align();
      run(d - 1);
      pulse_reset(1);
      traffic(8);
    end

    $display("[%s] out-of-phase align during the recovery from a minimum reset", test_name);
    for (int d = 1; d <= 9; d += 2) begin
      traffic(3);
      wait_next_phase(d % 4);
      pulse_reset(1);
      run(d - 1);
      if (next_phase() == 0)
        cycle();
      pulse_align();
      traffic(8);
    end

    $display("[%s] in-phase align during the recovery from a minimum reset", test_name);
    for (int p = 0; p < 4; p++) begin
      traffic(3);
      wait_next_phase(p);
      pulse_reset(1);
      wait_next_phase(0);
      run(4 * (p % 2));
      wait_next_phase(0);
      pulse_align();
      traffic(8);
    end

    $display("[%s] aligns in and out of phase while a longer reset is low", test_name);
    for (int p = 0; p < 4; p++) begin
      traffic(3);
      wait_next_phase(0);
      $display("[%s] reset low from edge %0d for 6 edges, align at + %0d", test_name, edge_count + 1, p + 1);
      rst_drive = 1'b0;
      run(p + 1);
      align_drive = 1'b1;
      cycle();
      align_drive = 1'b0;
      run(4 - p);
      rst_drive = 1'b1;
      force_valid_until = edge_count + 21;
      traffic(8);
    end
  endtask

  // Random mix of every case
  task automatic test_mixed();
    for (int i = 0; i < 40; i++) begin
      traffic(range(1, 5));
      case (range(0, 3))
        0: begin wait_next_phase(range(0, 3)); pulse_reset(range(1, 6)); end
        1: begin wait_next_phase(range(0, 3)); pulse_align(); end
        default: valid_percent = range(60, 100);
      endcase
    end
  endtask

  initial begin
    int seed = 1;
    int scan = -1;
    rst_n = 1'b0;
    align = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    step_valid = 1'b0;
    step_ticks = '0;
    step_addr = '0;
    step_wdata = '0;
    step_be = '0;
    step_write = '0;
    step_desc = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan=%d", scan));

    // Keep the workload free of scan shift, whose activity would count in its power
    if (scan < 0)
      scan = (test_name != "workload");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    repeat (4) void'(next_random());
    $display("[%s] seed %0d, clock period %0.4f ns", test_name, seed, period_ns);

    // Pick the word pool
    for (int bank = 0; bank < 4; bank++) begin
      last_word[bank] = -1;
      for (int i = 0; i < POOL; i++)
        pool[bank][i] = (i == 0) ? 255 : range(0, 255);
    end
    foreach (known[bank, word])
      known[bank][word] = '0;

    boot(scan, test_name == "together");
    if (test_name != "workload") begin
      $display("[%s] filling %0d words of every bank", test_name, POOL);
      fill();
    end

    case (test_name)
      "workload": test_workload();
      "forward":  test_forward();
      "traffic": test_traffic();
      "reset":   test_reset();
      "align":   test_align();
      "mixed":   test_mixed();
      "first":   test_first();
      "stress":  test_stress();
      "sweep":   test_sweep();
      "together": test_together();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    traffic(6);
    $display("[%s] %0d steps executed, %0d result cycles checked, %0d edges", test_name, steps_executed,
             checked_valid, edge_count);
    if (errors > 0) begin
      $display("BENCH FAIL [%s] %0d mismatches", test_name, errors);
      $error("mismatch");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
