// Fold clock divider

module mfe_clock_divider #(
  parameter bit STEP_CLOCK = 1'b1
) (
  input  logic       clk_fold,
  input  logic       restart,
  input  logic       scan_mode,
  output logic [1:0] phase,
  output logic       clk_half,
  output logic       clk_step
);

  logic [1:0] phase_next;
  logic       half_q;
  logic       step_q;
  logic       step_clock;

  // Count fold edges within the step
  assign phase_next = restart ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk_fold) begin
    phase <= phase_next;
  end

  // Rise at the edges that load phase 0 and 2
  always_ff @(posedge clk_fold) begin
    half_q <= ~phase_next[0];
  end

  mfe_clock_mux u_half_mux (
    .clk_func(half_q),
    .clk_scan(clk_fold),
    .scan_mode(scan_mode),
    .clk_out(clk_half)
  );

  // Rise at the edge that loads phase 0
  always_ff @(posedge clk_fold) begin
    step_q <= STEP_CLOCK & ~phase_next[1];
  end

  mfe_clock_mux u_step_mux (
    .clk_func(step_q),
    .clk_scan(clk_fold),
    .scan_mode(scan_mode),
    .clk_out(step_clock)
  );

  // Leave the step clock unused in the channel
  assign clk_step = STEP_CLOCK ? step_clock : 1'b0;

endmodule
