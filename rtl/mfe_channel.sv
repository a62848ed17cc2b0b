// Channel partition

module mfe_channel #(
  parameter int BANKS = 4
) (
  input  logic         clk_fold,
  input  logic         rst_n,
  input  logic         align,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         step_valid,
  input  logic [15:0]  step_ticks,
  input  logic [63:0]  step_addr,
  input  logic [255:0] step_wdata,
  input  logic [31:0]  step_be,
  input  logic [7:0]   step_write,
  input  logic [255:0] step_desc,

  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [7:0]   read_updated,
  output logic         read_conflict
);

  if (BANKS < 3 || BANKS > 5) begin : g_banks_check
    $error("mfe_channel: BANKS must be 3 to 5");
  end

  logic [1:0]             phase;
  logic                   clk_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   clk_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   restart;
  logic                   warn;
  logic                   logic_reset;

  logic [BANKS-1:0]       slot_valid;
  logic [BANKS-1:0]       slot_forward;
  logic [BANKS-1:0]       slot_write;
  logic [BANKS-1:0][63:0] slot_rotated;
  logic [BANKS-1:0][7:0]  slot_byte_write;
  logic [BANKS-1:0][7:0]  macro_address;

  logic [BANKS-1:0][7:0]  pair0_select;
  logic [BANKS-1:0][7:0]  pair1_select;
  logic [BANKS-1:0]       pair0_updated;
  logic [BANKS-1:0]       pair1_updated;
  logic [BANKS-1:0]       pair0_read_first;
  logic [BANKS-1:0]       pair1_read_first;
  logic [BANKS-1:0][2:0]  pair0_offset;
  logic [BANKS-1:0][2:0]  pair1_offset;
  logic [BANKS-1:0][1:0]  pair0_width;
  logic [BANKS-1:0][1:0]  pair1_width;
  logic                   result_valid;
  logic                   result_conflict;

  logic [BANKS-1:0][63:0] forward_word;
  logic [BANKS-1:0][63:0] prestep_word;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Clocks and reset
  mfe_clock_divider #(
    .STEP_CLOCK(1'b0)
  ) u_clock_divider (
    .clk_fold(clk_fold),
    .restart(restart),
    .scan_mode(scan_mode),
    .phase(phase),
    .clk_half(clk_half),
    .clk_step(clk_step)
  );

  mfe_reset_align u_reset_align (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n),
    .align_in(align),
    .phase(phase),
    .restart(restart),
    .warn(warn),
    .logic_reset(logic_reset)
  );

  // Bundle capture and bank binding
  mfe_fold_sequencer #(
    .BANKS(BANKS)
  ) u_fold_sequencer (
    .clk_fold(clk_fold),
    .logic_reset(logic_reset),
    .phase(phase),
    .step_valid(step_valid),
    .step_ticks(step_ticks),
    .step_addr(step_addr),
    .step_wdata(step_wdata),
    .step_be(step_be),
    .step_write(step_write),
    .step_desc(step_desc),
    .slot_valid(slot_valid),
    .slot_forward(slot_forward),
    .slot_write(slot_write),
    .slot_rotated(slot_rotated),
    .slot_byte_write(slot_byte_write),
    .macro_address(macro_address),
    .pair0_select(pair0_select),
    .pair1_select(pair1_select),
    .pair0_updated(pair0_updated),
    .pair1_updated(pair1_updated),
    .pair0_read_first(pair0_read_first),
    .pair1_read_first(pair1_read_first),
    .pair0_offset(pair0_offset),
    .pair1_offset(pair1_offset),
    .pair0_width(pair0_width),
    .pair1_width(pair1_width),
    .result_valid(result_valid),
    .result_conflict(result_conflict)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mfe_merge_bank u_bank (
      .clk_fold(clk_fold),
      .logic_reset(logic_reset),
      .warn(warn),
      .scan_en(scan_en),
      .phase(phase),
      .slot_valid(slot_valid[b]),
      .slot_forward(slot_forward[b]),
      .slot_write(slot_write[b]),
      .slot_rotated(slot_rotated[b]),
      .slot_byte_write(slot_byte_write[b]),
      .macro_address(macro_address[b]),
      .forward_word(forward_word[b]),
      .prestep_word(prestep_word[b])
    );
  end

  // Results
  mfe_read_unpack #(
    .BANKS(BANKS)
  ) u_read_unpack (
    .clk_fold(clk_fold),
    .clk_half(clk_half),
    .logic_reset(logic_reset),
    .phase_msb(phase[1]),
    .forward_word(forward_word),
    .prestep_word(prestep_word),
    .pair0_select(pair0_select),
    .pair1_select(pair1_select),
    .pair0_updated(pair0_updated),
    .pair1_updated(pair1_updated),
    .pair0_read_first(pair0_read_first),
    .pair1_read_first(pair1_read_first),
    .pair0_offset(pair0_offset),
    .pair1_offset(pair1_offset),
    .pair0_width(pair0_width),
    .pair1_width(pair1_width),
    .result_valid(result_valid),
    .result_conflict(result_conflict),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_updated(read_updated),
    .read_conflict(read_conflict)
  );

endmodule
