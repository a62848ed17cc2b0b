// Merge bank, ECO 2 against ECO 3

module bank_miter (
  input logic        clk_fold,
  input logic        logic_reset,
  input logic        warn,
  input logic        scan_en,
  input logic [1:0]  phase,
  input logic        slot_valid,
  input logic        slot_forward,
  input logic        slot_write,
  input logic [63:0] slot_rotated,
  input logic [7:0]  slot_byte_write,
  input logic [7:0]  macro_address
);

  logic [63:0] old_forward_word;
  logic [63:0] new_forward_word;
  logic [63:0] old_prestep_word;
  logic [63:0] new_prestep_word;

  // ECO 2, macro on the fold clock
  mfe_merge_bank_eco2 u_eco2 (
    .clk_fold(clk_fold),
    .logic_reset(logic_reset),
    .warn(warn),
    .scan_en(scan_en),
    .phase(phase),
    .slot_valid(slot_valid),
    .slot_forward(slot_forward),
    .slot_write(slot_write),
    .slot_rotated(slot_rotated),
    .slot_byte_write(slot_byte_write),
    .macro_address(macro_address),
    .forward_word(old_forward_word),
    .prestep_word(old_prestep_word)
  );

  // ECO 3, macro behind its own gate
  mfe_merge_bank u_eco3 (
    .clk_fold(clk_fold),
    .logic_reset(logic_reset),
    .warn(warn),
    .scan_en(scan_en),
    .phase(phase),
    .slot_valid(slot_valid),
    .slot_forward(slot_forward),
    .slot_write(slot_write),
    .slot_rotated(slot_rotated),
    .slot_byte_write(slot_byte_write),
    .macro_address(macro_address),
    .forward_word(new_forward_word),
    .prestep_word(new_prestep_word)
  );

  logic first = 1'b1;

  always_ff @(posedge clk_fold) begin
    first <= 1'b0;
  end

  // Start both copies from one arbitrary state
  always_comb begin
    if (first) begin
      assume (u_eco2.pair_active == u_eco3.pair_active);
      assume (u_eco2.write_pending == u_eco3.write_pending);
      assume (u_eco2.forward_pending == u_eco3.forward_pending);
      assume (u_eco2.byte_write == u_eco3.byte_write);
      assume (u_eco2.rotated_data == u_eco3.rotated_data);
      assume (old_forward_word == new_forward_word);
      assume (old_prestep_word == new_prestep_word);
      assume (u_eco2.u_clock_gate.u_cell.open_gate == u_eco3.u_clock_gate.u_cell.open_gate);
      assume (u_eco2.u_sram.u_macro.rd_out == u_eco3.u_sram.u_macro.rd_out);
    end
  end

`ifdef CHECK_GATE
  // Count the gated edges against the edges at which the gate was open
  // Each flag flips once per edge, so they stay equal exactly while every open edge
  // reaches the macro and no other edge does.
  logic open_edges = 1'b0;
  logic macro_edges = 1'b0;

  always_ff @(posedge clk_fold) begin
    open_edges <= open_edges ^ (u_eco3.u_sram.gate_enable | scan_en);
  end

  always_ff @(posedge u_eco3.u_sram.macro_clock) begin
    macro_edges <= ~macro_edges;
  end

  // Check the gate against the macro's enable at every half cycle
  always_comb begin
    enable_covered: assert (~u_eco3.u_sram.chip_enable | u_eco3.u_sram.gate_enable);
    edges_follow_gate: assert (open_edges == macro_edges);
  end
`endif

`ifdef CHECK_MITER
  // Hold the macro address at one arbitrary word for the whole trace
  // Neither gate enable reads the address, and the word stands for every other. Comparing
  // the whole array instead left the induction undecided after 20 minutes.
  logic [7:0] tracked_address;

  always_ff @(posedge clk_fold) begin
    tracked_address <= tracked_address;
  end

  always_comb begin
    assume (macro_address == tracked_address);
    if (first) begin
      assume (u_eco2.u_sram.u_macro.mem[tracked_address] == u_eco3.u_sram.u_macro.mem[tracked_address]);
    end
  end

  // Compare the copies at every half cycle
  always_comb begin
    if (~first) begin
      pipeline_equal: assert (u_eco2.pair_active == u_eco3.pair_active
                              && u_eco2.write_pending == u_eco3.write_pending
                              && u_eco2.forward_pending == u_eco3.forward_pending
                              && u_eco2.byte_write == u_eco3.byte_write
                              && u_eco2.rotated_data == u_eco3.rotated_data
                              && u_eco2.u_clock_gate.u_cell.open_gate == u_eco3.u_clock_gate.u_cell.open_gate);
      outputs_equal: assert (old_forward_word == new_forward_word && old_prestep_word == new_prestep_word);
      read_data_equal: assert (u_eco2.u_sram.u_macro.rd_out == u_eco3.u_sram.u_macro.rd_out);
      memory_equal: assert (u_eco2.u_sram.u_macro.mem[tracked_address] == u_eco3.u_sram.u_macro.mem[tracked_address]);
    end
  end
`endif

`ifdef CHECK_COVER
  // Start the covers with an empty pipeline and a closed gate
  // A write then has to follow its own read edge.
  always_comb begin
    if (first) begin
      assume (~u_eco3.pair_active && ~u_eco3.write_pending && ~u_eco3.forward_pending);
      assume (~u_eco3.u_sram.u_clock_gate.u_cell.open_gate);
    end
  end

  // Reach a write, a forwarded slot and a shift edge through the gate
  logic written = 1'b0;
  logic forwarded = 1'b0;
  logic shifted = 1'b0;

  always_ff @(posedge u_eco3.u_sram.macro_clock) begin
    if (u_eco3.u_sram.chip_enable & u_eco3.write_pending) begin
      written <= 1'b1;
    end
    if (~u_eco3.u_sram.chip_enable & ~scan_en & ~warn) begin
      forwarded <= 1'b1;
    end
    if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  always_comb begin
    write_through_gate: cover (written);
    forward_through_gate: cover (forwarded);
    shift_through_gate: cover (shifted);
  end
`endif

endmodule
