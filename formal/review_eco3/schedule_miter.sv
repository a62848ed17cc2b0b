// Schedule store, ECO 2 against ECO 3

module schedule_miter (
  input logic         clk_fold,
  input logic         scan_en,
  input logic         warn,
  input logic [1:0]   phase,
  input logic [4:0]   context_index,
  input logic         read_request,
  input logic         write_enable,
  input logic [255:0] write_data_0,
  input logic [255:0] write_data_1
);

  logic [255:0] old_hold_0;
  logic [255:0] new_hold_0;
  logic [255:0] old_hold_1;
  logic [255:0] new_hold_1;
  logic [255:0] old_read_data_0;
  logic [255:0] new_read_data_0;
  logic [255:0] old_read_data_1;
  logic [255:0] new_read_data_1;

  // ECO 2, macros on the fold clock
  mfe_schedule_store_eco2 u_eco2 (
    .clk_fold(clk_fold),
    .scan_en(scan_en),
    .warn(warn),
    .phase(phase),
    .context_index(context_index),
    .read_request(read_request),
    .write_enable(write_enable),
    .write_data_0(write_data_0),
    .write_data_1(write_data_1),
    .hold_0(old_hold_0),
    .hold_1(old_hold_1),
    .read_data_0(old_read_data_0),
    .read_data_1(old_read_data_1)
  );

  // ECO 3, each macro behind its own gate
  mfe_schedule_store u_eco3 (
    .clk_fold(clk_fold),
    .scan_en(scan_en),
    .warn(warn),
    .phase(phase),
    .context_index(context_index),
    .read_request(read_request),
    .write_enable(write_enable),
    .write_data_0(write_data_0),
    .write_data_1(write_data_1),
    .hold_0(new_hold_0),
    .hold_1(new_hold_1),
    .read_data_0(new_read_data_0),
    .read_data_1(new_read_data_1)
  );

  logic first = 1'b1;

  always_ff @(posedge clk_fold) begin
    first <= 1'b0;
  end

  // Start both copies from one arbitrary state
  always_comb begin
    if (first) begin
      assume (old_hold_0 == new_hold_0 && old_hold_1 == new_hold_1);
      assume (old_read_data_0 == new_read_data_0 && old_read_data_1 == new_read_data_1);
      assume (u_eco2.u_hold_gate_0.u_cell.open_gate == u_eco3.u_hold_gate_0.u_cell.open_gate);
      assume (u_eco2.u_hold_gate_1.u_cell.open_gate == u_eco3.u_hold_gate_1.u_cell.open_gate);
    end
  end

`ifdef CHECK_GATE
  // Count the gated edges of each macro against the edges at which its gate was open
  logic [1:0] open_edges = 2'b00;
  logic [1:0] macro_edges = 2'b00;

  always_ff @(posedge clk_fold) begin
    open_edges[0] <= open_edges[0] ^ (u_eco3.u_sram_0.gate_enable | scan_en);
    open_edges[1] <= open_edges[1] ^ (u_eco3.u_sram_1.gate_enable | scan_en);
  end

  always_ff @(posedge u_eco3.u_sram_0.macro_clock) begin
    macro_edges[0] <= ~macro_edges[0];
  end

  always_ff @(posedge u_eco3.u_sram_1.macro_clock) begin
    macro_edges[1] <= ~macro_edges[1];
  end

  // Check each gate against its macro's enable at every half cycle
  always_comb begin
    enable_covered: assert ((~u_eco3.u_sram_0.chip_enable | u_eco3.u_sram_0.gate_enable)
                            && (~u_eco3.u_sram_1.chip_enable | u_eco3.u_sram_1.gate_enable));
    edges_follow_gate: assert (open_edges == macro_edges);
  end
`endif

`ifdef CHECK_MITER
  // Hold the context at one arbitrary value for the whole trace
  // The phase still selects both words of the context. Neither gate enable reads the
  // address, and the context stands for every other.
  logic [4:0] tracked_context;
  logic       words_equal;

  always_ff @(posedge clk_fold) begin
    tracked_context <= tracked_context;
  end

  always_comb begin
    words_equal = 1'b1;
    for (int half = 0; half < 2; half++) begin
      words_equal &= u_eco2.u_sram_0.u_macro.mem[{tracked_context, half[0]}]
                     == u_eco3.u_sram_0.u_macro.mem[{tracked_context, half[0]}];
      words_equal &= u_eco2.u_sram_1.u_macro.mem[{tracked_context, half[0]}]
                     == u_eco3.u_sram_1.u_macro.mem[{tracked_context, half[0]}];
    end
  end

  always_comb begin
    assume (context_index == tracked_context);
    if (first) begin
      assume (words_equal);
    end
  end

  // Compare the copies at every half cycle
  always_comb begin
    if (~first) begin
      hold_equal: assert (old_hold_0 == new_hold_0 && old_hold_1 == new_hold_1
                          && u_eco2.u_hold_gate_0.u_cell.open_gate == u_eco3.u_hold_gate_0.u_cell.open_gate
                          && u_eco2.u_hold_gate_1.u_cell.open_gate == u_eco3.u_hold_gate_1.u_cell.open_gate);
      read_data_equal: assert (old_read_data_0 == new_read_data_0 && old_read_data_1 == new_read_data_1);
      memory_equal: assert (words_equal);
    end
  end
`endif

`ifdef CHECK_COVER
  // Reach a config write, a descriptor read and a shift edge through the gate
  logic written = 1'b0;
  logic read = 1'b0;
  logic shifted = 1'b0;

  always_ff @(posedge u_eco3.u_sram_0.macro_clock) begin
    if (u_eco3.u_sram_0.chip_enable & write_enable) begin
      written <= 1'b1;
    end
    if (u_eco3.u_sram_0.chip_enable & ~write_enable) begin
      read <= 1'b1;
    end
    if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  always_comb begin
    write_through_gate: cover (written);
    read_through_gate: cover (read);
    shift_through_gate: cover (shifted);
  end
`endif

endmodule
