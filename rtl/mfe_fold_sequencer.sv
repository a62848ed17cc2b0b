// Fold sequencer

module mfe_fold_sequencer #(
  parameter int BANKS = 4
) (
  input  logic                        clk_fold,
  input  logic                        logic_reset,
  input  logic [1:0]                  phase,

  input  logic                        step_valid,
  input  logic [15:0]                 step_ticks,
  input  logic [63:0]                 step_addr,
  input  logic [255:0]                step_wdata,
  input  logic [31:0]                 step_be,
  input  logic [7:0]                  step_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                step_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BANKS-1:0]            slot_valid,
  output logic [BANKS-1:0]            slot_forward,
  output logic [BANKS-1:0]            slot_write,
  output logic [BANKS-1:0][63:0]      slot_rotated,
  output logic [BANKS-1:0][7:0]       slot_byte_write,
  output logic [BANKS-1:0][7:0]       macro_address,

  output logic [BANKS-1:0][7:0]       pair0_select,
  output logic [BANKS-1:0][7:0]       pair1_select,
  output logic [BANKS-1:0]            pair0_updated,
  output logic [BANKS-1:0]            pair1_updated,
  output logic [BANKS-1:0]            pair0_read_first,
  output logic [BANKS-1:0]            pair1_read_first,
  output logic [BANKS-1:0][2:0]       pair0_offset,
  output logic [BANKS-1:0][2:0]       pair1_offset,
  output logic [BANKS-1:0][1:0]       pair0_width,
  output logic [BANKS-1:0][1:0]       pair1_width,
  output logic                        result_valid,
  output logic                        result_conflict
);

  logic                   bundle_valid;
  logic [15:0]            bundle_ticks;
  logic [7:0][7:0]        bundle_addr;
  logic [7:0][31:0]       bundle_wdata;
  logic [7:0][3:0]        bundle_be;
  logic [7:0]             bundle_write;
  logic [7:0][22:0]       bundle_desc;

  logic [7:0][7:0]        op_word;
  logic [7:0][2:0]        op_offset;
  logic [7:0][1:0]        op_width;
  logic [7:0][2:0]        op_bank;
  logic [7:0]             op_ready;
  logic [7:0][3:0]        op_lane_write;
  logic [7:0][31:0]       op_lane_data;
  logic [7:0][7:0]        op_byte_write;
  logic [7:0][63:0]       op_rotated;
  logic [7:0]             op_read_first;
  logic [7:0]             op_updates;

  logic [BANKS-1:0][7:0]  bank_match;
  logic [BANKS-1:0][7:0]  first_op;
  logic [BANKS-1:0][7:0]  second_op;
  logic [BANKS-1:0]       bank_conflict;
  logic [BANKS-1:0][7:0]  same_as_last;

  logic [BANKS-1:0]       pair0_valid;
  logic [BANKS-1:0]       pair0_forward;
  logic [BANKS-1:0][7:0]  pair0_address;
  logic [BANKS-1:0]       pair1_valid_next;
  logic [BANKS-1:0][7:0]  pair1_address_next;
  logic [BANKS-1:0]       pair0_updated_next;
  logic [BANKS-1:0]       pair1_updated_next;
  logic [BANKS-1:0]       pair0_read_first_next;
  logic [BANKS-1:0]       pair1_read_first_next;
  logic [BANKS-1:0][2:0]  pair0_offset_next;
  logic [BANKS-1:0][2:0]  pair1_offset_next;
  logic [BANKS-1:0][1:0]  pair0_width_next;
  logic [BANKS-1:0][1:0]  pair1_width_next;

  logic [BANKS-1:0]       pair1_valid;
  logic [BANKS-1:0]       pair1_forward;
  logic [BANKS-1:0][7:0]  pair0_address_held;
  logic [BANKS-1:0][7:0]  pair1_address;
  logic [BANKS-1:0][7:0]  slot_select;
  logic                   pair1_window;

  // Test base plus address against a word
  function automatic logic sum_equals(
    input logic [7:0] augend,
    input logic [7:0] addend,
    input logic [7:0] word
  );
    logic [7:0] sum_bits;
    logic [7:0] carry_bits;
    sum_bits = augend ^ addend ^ ~word;
    carry_bits = {(augend[6:0] & addend[6:0]) | ((augend[6:0] | addend[6:0]) & ~word[6:0]), 1'b0};
    return (sum_bits ^ carry_bits) == 8'hff;
  endfunction

  // Capture the step bundle
  // The bundle is loaded at every fold edge without an enable. The top holds it for a whole
  // step, so it is stable from 4n+5 to 4n+9 and no logic sits in front of these registers.
  always_ff @(posedge clk_fold) begin
    bundle_ticks <= step_ticks;
    bundle_addr <= step_addr;
    bundle_wdata <= step_wdata;
    bundle_be <= step_be;
    bundle_write <= step_write;
    for (int k = 0; k < 8; k++) begin
      bundle_desc[k] <= step_desc[32*k +: 23];
    end
  end

  // Capture the valid bit at 4n+5 alone
  // The bundle of restart+8 arrives at the edge where reset ends. It was offered to logic in
  // reset, so its valid is dropped and held low for the whole step.
  always_ff @(posedge clk_fold) begin
    if (phase == 2'd0) begin
      bundle_valid <= step_valid & ~logic_reset;
    end
  end

  // Decode the descriptors
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      op_word[k] = bundle_desc[k][7:0] + bundle_addr[k];
      op_offset[k] = bundle_desc[k][10:8];
      op_width[k] = bundle_desc[k][12:11];
      op_bank[k] = bundle_desc[k][21:19];
      op_ready[k] = bundle_valid & bundle_desc[k][22] & bundle_ticks[bundle_desc[k][18:15]];
      op_read_first[k] = bundle_desc[k][14:13] == 2'd0;
      op_updates[k] = ~(bundle_desc[k][14] & bundle_write[k]);
    end
  end

  // Rotate every op's write data to its byte offset
  // Each op is rotated in parallel with the binding, so the bank slot only selects. Lanes
  // shifted past byte 7 fall off the top, so a field never reaches the next word.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) begin
        op_lane_write[k][i] = bundle_write[k] & bundle_be[k][i] & (2'(i) <= op_width[k]);
        op_lane_data[k][8*i +: 8] = {8{op_lane_write[k][i]}} & bundle_wdata[k][8*i +: 8];
      end
      op_byte_write[k] = {4'b0000, op_lane_write[k]} << op_offset[k];
      op_rotated[k] = {32'd0, op_lane_data[k]} << {op_offset[k], 3'b000};
    end
  end

  // Bind the first two ops of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 8; k++) begin
        bank_match[b][k] = op_ready[k] & (op_bank[k] == 3'(b));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 8; k++) begin
        logic [7:0] earlier;
        earlier = bank_match[b] & ((8'd1 << k) - 8'd1);
        first_op[b][k] = bank_match[b][k] & (earlier == 8'd0);
        second_op[b][k] = bank_match[b][k] & (earlier != 8'd0) & ((earlier & (earlier - 8'd1)) == 8'd0);
      end
      bank_conflict[b] = |(bank_match[b] & ~first_op[b] & ~second_op[b]);
    end
  end

  // Compare every word with the bank's last pair
  // The comparison takes base and address apart and so keeps the adder's carry chain off the
  // path to the pair 0 forward select at 4n+6.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 8; k++) begin
        same_as_last[b][k] = sum_equals(bundle_desc[k][7:0], bundle_addr[k], pair1_address[b]);
      end
    end
  end

  // Select pair fields
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pair0_address[b] = '0;
      pair1_address_next[b] = '0;
      pair0_offset_next[b] = '0;
      pair1_offset_next[b] = '0;
      pair0_width_next[b] = '0;
      pair1_width_next[b] = '0;
      pair0_read_first_next[b] = 1'b0;
      pair1_read_first_next[b] = 1'b0;
      pair0_updated_next[b] = 1'b0;
      pair1_updated_next[b] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        pair0_address[b] |= {8{first_op[b][k]}} & op_word[k];
        pair1_address_next[b] |= {8{second_op[b][k]}} & op_word[k];
        pair0_offset_next[b] |= {3{first_op[b][k]}} & op_offset[k];
        pair1_offset_next[b] |= {3{second_op[b][k]}} & op_offset[k];
        pair0_width_next[b] |= {2{first_op[b][k]}} & op_width[k];
        pair1_width_next[b] |= {2{second_op[b][k]}} & op_width[k];
        pair0_read_first_next[b] |= first_op[b][k] & op_read_first[k];
        pair1_read_first_next[b] |= second_op[b][k] & op_read_first[k];
        pair0_updated_next[b] |= first_op[b][k] & op_updates[k];
        pair1_updated_next[b] |= second_op[b][k] & op_updates[k];
      end
      pair0_valid[b] = |bank_match[b];
      pair0_forward[b] = pair1_valid[b] & |(first_op[b] & same_as_last[b]);
      pair1_valid_next[b] = |second_op[b];
      pair1_forward[b] = pair1_valid[b] & (pair1_address[b] == pair0_address_held[b]);
    end
  end

  // Hold the binding from 4n+7 to 4n+11
  // Loading at an odd edge keeps these registers still at the clk_half edges of a step, which
  // the read unpack samples, and pair 0 of the next step still sees this step's pair 1 at 4n+10.
  // The clear on logic_reset lands at the clk_half edge after logic_reset rises, where the
  // read unpack's own clear hides the order in which the two are sampled.
  always_ff @(posedge clk_fold) begin
    if (logic_reset) begin
      pair0_select <= '0;
      pair1_select <= '0;
      pair1_valid <= '0;
      pair0_address_held <= '0;
      pair1_address <= '0;
      pair0_updated <= '0;
      pair1_updated <= '0;
      pair0_read_first <= '0;
      pair1_read_first <= '0;
      pair0_offset <= '0;
      pair1_offset <= '0;
      pair0_width <= '0;
      pair1_width <= '0;
      result_valid <= 1'b0;
      result_conflict <= 1'b0;
    end else if (phase == 2'd2) begin
      pair0_select <= first_op;
      pair1_select <= second_op;
      pair1_valid <= pair1_valid_next;
      pair0_address_held <= pair0_address;
      pair1_address <= pair1_address_next;
      pair0_updated <= pair0_updated_next;
      pair1_updated <= pair1_updated_next;
      pair0_read_first <= pair0_read_first_next;
      pair1_read_first <= pair1_read_first_next;
      pair0_offset <= pair0_offset_next;
      pair1_offset <= pair1_offset_next;
      pair0_width <= pair0_width_next;
      pair1_width <= pair1_width_next;
      result_valid <= bundle_valid;
      result_conflict <= |bank_conflict;
    end
  end

  // Present the pair of the next read edge
  // Phase 1 precedes the pair 0 read at 4n+6 and phase 3 the pair 1 read at 4n+8. Before a
  // write edge the select is empty, so the bank loads no rotated data and no byte writes.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_select[b] = {8{phase[0]}} & (phase[1] ? pair1_select[b] : first_op[b]);
      slot_valid[b] = phase[1] ? pair1_valid[b] : pair0_valid[b];
      slot_forward[b] = phase[1] ? pair1_forward[b] : pair0_forward[b];
      slot_write[b] = 1'b0;
      slot_rotated[b] = '0;
      slot_byte_write[b] = '0;
      for (int k = 0; k < 8; k++) begin
        slot_write[b] |= slot_select[b][k] & bundle_write[k];
        slot_rotated[b] |= {64{slot_select[b][k]}} & op_rotated[k];
        slot_byte_write[b] |= {8{slot_select[b][k]}} & op_byte_write[k];
      end
    end
  end

  // Drive each macro address for both edges of a pair
  assign pair1_window = phase[1] == phase[0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      macro_address[b] = pair1_window ? pair1_address[b] : pair0_address[b];
    end
  end

endmodule
