// Folding engine reference model

package mfe_model_pkg;

  localparam int CHANNELS = 4;
  localparam int BANKS = 4;
  localparam int WORDS = 256;
  localparam int CONTEXTS = 32;
  localparam int LANES = 16;
  localparam int CHANNEL_OPS = 8;
  localparam int FRAME_OPS = 32;

  typedef struct packed {
    bit         last;
    bit         is_config;
    bit [4:0]   ctx;
    bit [15:0]  ticks;
    bit [127:0] addr;
    bit [511:0] wdata;
    bit [63:0]  be;
    bit [15:0]  write;
  } request_beat_t;

  typedef struct packed {
    bit         last;
    bit         is_config;
    bit         conflict;
    bit         frame_error;
    bit [15:0]  updated;
    bit [511:0] data;
    bit [511:0] data_mask;
  } response_beat_t;

  typedef struct {
    response_beat_t first;
    response_beat_t second;
    bit             operation;
    bit             unknown;
    int             executed;
    int             last_edge;
  } response_pair_t;

  typedef struct packed {
    bit [7:0] base;
    bit [2:0] offset;
    bit [2:0] width;
    bit [1:0] mode;
    bit [3:0] domain;
    bit [2:0] bank;
    bit       enable;
  } descriptor_t;

  typedef struct {
    int         at_edge;
    bit         schedule;
    int         channel;
    int         bank;
    int         index;
    bit [255:0] value;
    bit [7:0]   known;
  } undo_t;

  // Descriptor coding
  function automatic bit [31:0] encode_descriptor(int base, int offset, int width, int mode,
                                                  int domain, int bank, bit enable = 1'b1);
    bit [31:0] word = '0;
    word[7:0] = base[7:0];
    word[10:8] = offset[2:0];
    word[12:11] = 2'(width - 1);
    word[14:13] = mode[1:0];
    word[18:15] = domain[3:0];
    word[21:19] = bank[2:0];
    word[22] = enable;
    return word;
  endfunction

  function automatic descriptor_t decode_descriptor(bit [31:0] word);
    descriptor_t d;
    d.base = word[7:0];
    d.offset = word[10:8];
    d.width = 3'(word[12:11]) + 3'd1;
    d.mode = word[14:13];
    d.domain = word[18:15];
    d.bank = word[21:19];
    d.enable = word[22];
    return d;
  endfunction

  // Lane of channel g operation k
  function automatic int op_beat(int k);
    return (k < 4) ? 0 : 1;
  endfunction

  function automatic int op_lane(int channel, int k);
    return 4 * channel + (k % 4);
  endfunction

  function automatic int global_index(int channel, int k);
    return 16 * op_beat(k) + op_lane(channel, k);
  endfunction

  // Byte field of a word
  function automatic bit [31:0] field_of(bit [63:0] word, int offset, int width);
    bit [31:0] value = '0;
    for (int i = 0; i < 4; i++)
      if (i < width && offset + i <= 7)
        value[8*i +: 8] = word[8*(offset+i) +: 8];
    return value;
  endfunction

  function automatic bit [31:0] field_mask(bit [7:0] known, int offset, int width);
    bit [31:0] mask = '1;
    for (int i = 0; i < 4; i++)
      if (i < width && offset + i <= 7 && !known[offset+i])
        mask[8*i +: 8] = 8'h00;
    return mask;
  endfunction

  function automatic response_pair_t empty_pair(int last_edge);
    response_pair_t pair;
    pair.first = '0;
    pair.second = '0;
    pair.first.data_mask = '1;
    pair.second.data_mask = '1;
    pair.second.last = 1'b1;
    pair.operation = 1'b0;
    pair.unknown = 1'b0;
    pair.executed = 0;
    pair.last_edge = last_edge;
    return pair;
  endfunction

  function automatic response_pair_t frame_error_pair(int last_edge);
    response_pair_t pair = empty_pair(last_edge);
    pair.first.frame_error = 1'b1;
    pair.second.frame_error = 1'b1;
    return pair;
  endfunction

  class mfe_model;
    bit [63:0]  memory [CHANNELS][BANKS][WORDS];
    bit [7:0]   memory_known [CHANNELS][BANKS][WORDS];
    bit [255:0] schedule [2][64];
    bit         schedule_known [2][64];
    undo_t      undo_log [$];
    bit         verbose;

    function new();
      forget();
    endfunction

    // Start with unknown memories
    function void forget();
      for (int g = 0; g < CHANNELS; g++)
        for (int b = 0; b < BANKS; b++)
          for (int w = 0; w < WORDS; w++) begin
            memory[g][b][w] = '0;
            memory_known[g][b][w] = '0;
          end
      for (int s = 0; s < 2; s++)
        for (int a = 0; a < 64; a++) begin
          schedule[s][a] = '0;
          schedule_known[s][a] = 1'b0;
        end
      undo_log.delete();
    endfunction

    function bit [31:0] descriptor(int ctx, int channel, int k);
      return schedule[channel >> 1][{ctx[4:0], channel[0]}][32*k +: 32];
    endfunction

    function bit context_known(int ctx);
      for (int g = 0; g < CHANNELS; g++)
        if (!schedule_known[g >> 1][{ctx[4:0], g[0]}])
          return 1'b0;
      return 1'b1;
    endfunction

    // Record the old value of a location before a write at edge
    local function void log_memory(int at_edge, int channel, int bank, int word);
      undo_t entry;
      entry.at_edge = at_edge;
      entry.schedule = 1'b0;
      entry.channel = channel;
      entry.bank = bank;
      entry.index = word;
      entry.value = {192'd0, memory[channel][bank][word]};
      entry.known = memory_known[channel][bank][word];
      undo_log.push_back(entry);
    endfunction

    local function void log_schedule(int at_edge, int sram, int address);
      undo_t entry;
      entry.at_edge = at_edge;
      entry.schedule = 1'b1;
      entry.channel = sram;
      entry.bank = 0;
      entry.index = address;
      entry.value = schedule[sram][address];
      entry.known = {8{schedule_known[sram][address]}};
      undo_log.push_back(entry);
    endfunction

    // Forget undo entries that no reset can reach any more
    function void retire(int at_edge);
      undo_t kept [$];
      foreach (undo_log[i])
        if (undo_log[i].at_edge > at_edge)
          kept.push_back(undo_log[i]);
      undo_log = kept;
    endfunction

    // Take back every memory write after the last edge with enabled SRAMs
    function void cancel_after(int at_edge);
      undo_t kept [$];
      for (int i = undo_log.size() - 1; i >= 0; i--) begin
        undo_t entry = undo_log[i];
        if (entry.at_edge <= at_edge) begin
          kept.push_front(entry);
          continue;
        end
        if (entry.schedule) begin
          schedule[entry.channel][entry.index] = entry.value;
          schedule_known[entry.channel][entry.index] = entry.known[0];
        end else begin
          memory[entry.channel][entry.bank][entry.index] = entry.value[63:0];
          memory_known[entry.channel][entry.bank][entry.index] = entry.known;
        end
      end
      undo_log = kept;
    endfunction

    // Write all 32 descriptors of a context
    function response_pair_t configure(request_beat_t first, request_beat_t second, int last_edge);
      response_pair_t pair = empty_pair(last_edge);
      int ctx = first.ctx;
      for (int g = 0; g < CHANNELS; g++) begin
        bit [255:0] word = '0;
        int address = {ctx[4:0], g[0]};
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          int lane = op_lane(g, k);
          word[32*k +: 32] = (k < 4) ? first.wdata[32*lane +: 32] : second.wdata[32*lane +: 32];
        end
        log_schedule(last_edge + 1 + g[0], g >> 1, address);
        schedule[g >> 1][address] = word;
        schedule_known[g >> 1][address] = 1'b1;
      end
      pair.first.is_config = 1'b1;
      pair.second.is_config = 1'b1;
      return pair;
    endfunction

    // Execute one operation frame in every channel
    function response_pair_t execute(request_beat_t first, request_beat_t second, int last_edge);
      response_pair_t pair = empty_pair(last_edge);
      bit conflict = 1'b0;
      int ctx = first.ctx;
      bit [15:0] ticks = first.ticks;
      pair.operation = 1'b1;

      // Descriptors that were never written give unknown results and may write any word
      if (!context_known(ctx)) begin
        pair.unknown = 1'b1;
        for (int g = 0; g < CHANNELS; g++)
          for (int b = 0; b < BANKS; b++)
            for (int w = 0; w < WORDS; w++)
              memory_known[g][b][w] = '0;
        return pair;
      end

      for (int g = 0; g < CHANNELS; g++) begin
        int bound_count [BANKS];
        int bound_op [BANKS][2];
        foreach (bound_count[b])
          bound_count[b] = 0;

        // Bind operations to pairs
        for (int k = 0; k < CHANNEL_OPS; k++) begin
          descriptor_t d = decode_descriptor(descriptor(ctx, g, k));
          if (d.enable && ticks[d.domain] && d.bank < BANKS) begin
            if (bound_count[d.bank] < 2) begin
              bound_op[d.bank][bound_count[d.bank]] = k;
              bound_count[d.bank]++;
            end else begin
              conflict = 1'b1;
            end
          end
        end

        // Run the pairs of each bank in order
        for (int b = 0; b < BANKS; b++) begin
          bit [63:0] first_base = '0;
          bit [7:0]  first_known = '0;
          int        first_word = -1;
          for (int p = 0; p < bound_count[b]; p++) begin
            int k = bound_op[b][p];
            int lane = op_lane(g, k);
            request_beat_t beat = (k < 4) ? first : second;
            descriptor_t d = decode_descriptor(descriptor(ctx, g, k));
            bit [7:0]  address = beat.addr[8*lane +: 8];
            bit [31:0] wdata = beat.wdata[32*lane +: 32];
            bit [3:0]  be = beat.be[4*lane +: 4];
            bit        write = beat.write[lane];
            int        word = int'(8'(d.base + address));
            int        offset = d.offset;
            int        width = d.width;
            bit [63:0] merge_base = memory[g][b][word];
            bit [7:0]  base_known = memory_known[g][b][word];
            bit [63:0] pre_step = merge_base;
            bit [7:0]  pre_known = base_known;
            bit [63:0] merged = merge_base;
            bit [7:0]  merged_known = base_known;
            bit [31:0] result = '0;
            bit [31:0] result_mask = '1;
            bit        updated = 1'b1;

            if (p == 1 && word == first_word) begin
              pre_step = first_base;
              pre_known = first_known;
            end

            // Merge enabled bytes within the width and the word
            for (int i = 0; i < 4; i++)
              if (be[i] && i < width && offset + i <= 7) begin
                merged[8*(offset+i) +: 8] = wdata[8*i +: 8];
                merged_known[offset+i] = 1'b1;
              end

            // Select the result by read-during-write mode
            case (d.mode)
              2'd0: begin
                result = field_of(pre_step, offset, width);
                result_mask = field_mask(pre_known, offset, width);
              end
              2'd1: begin
                if (write) begin
                  result = field_of(merged, offset, width);
                  result_mask = field_mask(merged_known, offset, width);
                end else begin
                  result = field_of(merge_base, offset, width);
                  result_mask = field_mask(base_known, offset, width);
                end
              end
              default: begin
                if (write) begin
                  updated = 1'b0;
                end else begin
                  result = field_of(merge_base, offset, width);
                  result_mask = field_mask(base_known, offset, width);
                end
              end
            endcase

            if (verbose)
              $display("model %0d: channel %0d op %0d bank %0d pair %0d word %0d off %0d width %0d mode %0d write %b be %b data %h base %h/%b pre %h merged %h result %h updated %b",
                       last_edge, g, k, b, p, word, offset, width, d.mode, write, be, wdata, merge_base, base_known,
                       pre_step, merged, result, updated);
            if (write) begin
              log_memory(last_edge + 5 + 2 * p, g, b, word);
              memory[g][b][word] = merged;
              memory_known[g][b][word] = merged_known;
            end

            if (p == 0) begin
              first_base = merge_base;
              first_known = base_known;
              first_word = word;
            end

            if (k < 4) begin
              pair.first.data[32*lane +: 32] = result;
              pair.first.data_mask[32*lane +: 32] = result_mask;
              pair.first.updated[lane] = updated;
            end else begin
              pair.second.data[32*lane +: 32] = result;
              pair.second.data_mask[32*lane +: 32] = result_mask;
              pair.second.updated[lane] = updated;
            end
            pair.executed++;
          end
        end
      end

      pair.first.conflict = conflict;
      pair.second.conflict = conflict;
      return pair;
    endfunction

    // Complete a frame whose beats both carried the right last
    function response_pair_t run_frame(request_beat_t first, request_beat_t second, int last_edge);
      if (first.is_config)
        return configure(first, second, last_edge);
      return execute(first, second, last_edge);
    endfunction
  endclass

  // Small generator with a fixed sequence for every simulator
  class mfe_random;
    bit [63:0] state;

    function new(longint seed = 1);
      reseed(seed);
    endfunction

    function void reseed(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    // Value in lo..hi
    function int range(int lo, int hi);
      bit [63:0] value = next();
      return lo + int'(value[62:31] % 32'(hi - lo + 1));
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
