// Reset stage against its hold-count mutant

module hold_count_miter (
  input logic       clk_fold,
  input logic       rst_n_in,
  input logic       align_in,
  input logic [1:0] phase
);

  logic stage_restart;
  logic stage_warn;
  logic stage_logic_reset;
  logic mutant_restart;
  logic mutant_warn;
  logic mutant_logic_reset;

  // Both copies see the same pins and phase
  // The phase is left free, which covers every divider state and more.
  mfe_reset_align u_stage (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_in),
    .align_in(align_in),
    .phase(phase),
    .restart(stage_restart),
    .warn(stage_warn),
    .logic_reset(stage_logic_reset)
  );

  mfe_reset_align_mutant u_mutant (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_in),
    .align_in(align_in),
    .phase(phase),
    .restart(mutant_restart),
    .warn(mutant_warn),
    .logic_reset(mutant_logic_reset)
  );

  // Start both copies from one arbitrary state
  logic first = 1'b1;

  always_ff @(posedge clk_fold) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_stage.rst_n_second == u_mutant.rst_n_second);
      assume (u_stage.rst_n_third == u_mutant.rst_n_third);
      assume (u_stage.align_out_of_phase == u_mutant.align_out_of_phase);
      assume (u_stage.trigger_third == u_mutant.trigger_third);
      assume (u_stage.trigger_fourth == u_mutant.trigger_fourth);
      assume (u_stage.restart_third == u_mutant.restart_third);
      assume (u_stage.restart_fourth == u_mutant.restart_fourth);
      assume (u_stage.hold_count == u_mutant.hold_count);
      assume (u_stage.warn == u_mutant.warn);
      assume (u_stage.logic_reset == u_mutant.logic_reset);
    end
  end

  // Compare every output at every edge
  always_comb begin
    restart_equal: assert (stage_restart == mutant_restart);
    warn_equal: assert (stage_warn == mutant_warn);
    logic_reset_equal: assert (stage_logic_reset == mutant_logic_reset);
  end

endmodule
