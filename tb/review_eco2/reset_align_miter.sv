// Reset and align stage, release 1.1.1 against the copy under review

module reset_align_miter (
  input logic clk_fold,
  input logic rst_n_in,
  input logic align_in
);

  logic [1:0] old_phase;
  logic [1:0] new_phase;
  logic       old_restart;
  logic       new_restart;
  logic       old_warn;
  logic       new_warn;
  logic       old_logic_reset;
  logic       new_logic_reset;
  logic       old_clk_half;
  logic       new_clk_half;
  logic       old_clk_step;
  logic       new_clk_step;

  // Release 1.1.1 with its divider
  mfe_clock_divider_r111 u_old_divider (
    .clk_fold(clk_fold),
    .restart(old_restart),
    .scan_mode(1'b0),
    .phase(old_phase),
    .clk_half(old_clk_half),
    .clk_step(old_clk_step)
  );

  mfe_reset_align_r111 u_old (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_in),
    .align_in(align_in),
    .phase(old_phase),
    .restart(old_restart),
    .warn(old_warn),
    .logic_reset(old_logic_reset)
  );

  // Copy under review (release 1.3.1) with its divider
  mfe_clock_divider u_new_divider (
    .clk_fold(clk_fold),
    .restart(new_restart),
    .scan_mode(1'b0),
    .phase(new_phase),
    .clk_half(new_clk_half),
    .clk_step(new_clk_step)
  );

  mfe_reset_align u_new (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_in),
    .align_in(align_in),
    .phase(new_phase),
    .restart(new_restart),
    .warn(new_warn),
    .logic_reset(new_logic_reset)
  );

  // Mark the first step and the first load of the outputs
  logic first = 1'b1;
  logic loaded = 1'b0;

  always_ff @(posedge clk_fold) begin
    first <= 1'b0;
    if (u_new.odd_edge) begin
      loaded <= 1'b1;
    end
  end

  // Name what still holds the logic in reset in the stage: a trigger or the count
  logic held_by_stage;

  assign held_by_stage = u_new.trigger | u_new.trigger_third | u_new.trigger_fourth | u_new.restart_fourth
                         | (u_new.hold_count > 4'd1);

  // Start both copies from one arbitrary state
  always_comb begin
    if (first) begin
      assume (u_old.rst_n_second == u_new.rst_n_second);
      assume (u_old.rst_n_third == u_new.rst_n_third);
      assume (u_old.align_out_of_phase == u_new.align_out_of_phase);
      assume (u_old.trigger_third == u_new.trigger_third);
      assume (u_old.trigger_fourth == u_new.trigger_fourth);
      assume (u_old.restart_third == u_new.restart_third);
      assume (u_old.restart_fourth == u_new.restart_fourth);
      assume (u_old.hold_count == u_new.hold_count);
      assume (u_old.warn == u_new.warn);
      assume (u_old.logic_reset == u_new.logic_reset);
      assume (old_phase == new_phase);
      assume (u_old_divider.half_q == u_new_divider.half_q);
      assume (u_old_divider.step_q == u_new_divider.step_q);
`ifdef ZERO_START
      assume (u_old.rst_n_second == 1'b0);
      assume (u_old.rst_n_third == 1'b0);
      assume (u_old.align_out_of_phase == 1'b0);
      assume (u_old.trigger_third == 1'b0);
      assume (u_old.trigger_fourth == 1'b0);
      assume (u_old.restart_third == 1'b0);
      assume (u_old.restart_fourth == 1'b0);
      assume (u_old.hold_count == 4'd0);
      assume (u_old.warn == 1'b0);
      assume (u_new.logic_reset == 1'b0);
      assume (old_phase == 2'd0);
`endif
    end
  end

  // Age the stage-1 samples of a low rst_n and of an out-of-phase align
  // An age of 1 means the sample was taken at the previous edge, and every age saturates at 31.
  // The held ages count only samples taken while logic_reset under review was already set.
  logic [4:0] low_age = 5'd31;
  logic [4:0] align_age = 5'd31;
  logic [4:0] held_low_age = 5'd31;
  logic [4:0] held_align_age = 5'd31;
  logic [5:0] steps = 6'd0;
  logic       new_logic_reset_before;
  logic       old_logic_reset_before;
  logic       new_warn_before;
  logic       low_sample;
  logic       align_sample;

  assign low_sample = ~rst_n_in;
  // An align sampled with rst_n low is no trigger of its own, because the reset decides.
  assign align_sample = align_in & (new_phase != 2'd0) & rst_n_in;

  function automatic logic [4:0] older(input logic [4:0] age);
    return age == 5'd31 ? age : age + 5'd1;
  endfunction

  always_ff @(posedge clk_fold) begin
    low_age <= low_sample ? 5'd1 : older(low_age);
    align_age <= align_sample ? 5'd1 : older(align_age);
    held_low_age <= (low_sample & new_logic_reset) ? 5'd1 : older(held_low_age);
    held_align_age <= (align_sample & new_logic_reset) ? 5'd1 : older(held_align_age);
    steps <= steps == 6'd63 ? steps : steps + 6'd1;
    new_logic_reset_before <= new_logic_reset;
    old_logic_reset_before <= old_logic_reset;
    new_warn_before <= new_warn;
  end

  // Compare the copies at every step, and warn from the fifth
  // A start state can hold a trigger without its restart. ECO 2's term then keeps logic_reset
  // set after the count, and a low stage-1 rst_n (a power-up reset) holds it, and warn with it,
  // in the copy under review alone. warn then differs at steps 3 and 4 at most, before that reset's own
  // trigger raises it in both, where the interface does not yet specify the ports.
  always_comb begin
    restart_equal: assert (old_restart == new_restart);
    phase_equal: assert (old_phase == new_phase);
    half_equal: assert (u_old_divider.half_q == u_new_divider.half_q);
    step_equal: assert (u_old_divider.step_q == u_new_divider.step_q);
    reset_never_lower: assert (new_logic_reset >= old_logic_reset);
    if (steps >= 6'd5) begin
      warn_equal: assert (old_warn == new_warn);
      reset_differs_with_cause: assert (new_logic_reset == old_logic_reset || held_by_stage);
    end
    if (loaded) begin
      reset_differs_under_warn: assert (new_logic_reset == old_logic_reset || new_warn);
    end
  end

  // Check the outputs of the copy under review alone
  always_comb begin
    if (~first) begin
      // never fall while warn stays set
      hold_while_warned: assert (~(new_logic_reset_before & ~new_logic_reset & new_warn));

      // never fall inside the hold of a reset that came while logic_reset was set, nor inside
      // that of an align unless warn falls with it as in release 1.1.1
      // A reset first sampled at R+12 or E+12 must hold warn too, so the request link stays
      // closed until its own counts open it. ECO 4 holds on the stage-1 rst_n alone: an align
      // there is in phase in operation, but it can be out of phase from an arbitrary start state.
      if (new_logic_reset_before & ~new_logic_reset) begin
        hold_to_later_trigger: assert (held_low_age >= 5'd14 && (held_align_age >= 5'd13 || ~old_warn));
      end
      if (new_warn_before & ~new_warn) begin
        warn_to_later_trigger: assert (held_low_age >= 5'd14);
      end
    end

    // keep the logic in reset up to R+12 and E+12
    if (low_age >= 5'd8 && low_age <= 5'd13) begin
      reset_count: assert (new_logic_reset);
    end
    if (align_age >= 5'd7 && align_age <= 5'd12) begin
      align_count: assert (new_logic_reset);
    end

    // release the logic once the triggers stop
    if (steps >= 6'd20 && low_age >= 5'd20 && align_age >= 5'd20) begin
      release_when_quiet: assert (~new_logic_reset && ~new_warn);
    end
  end

  // Reach the cases that tell the copies apart
  always_comb begin
    if (~first) begin
      release_fall_under_warn: cover (old_logic_reset_before & ~old_logic_reset & old_warn & new_logic_reset);
      held_on_stage_one: cover (new_logic_reset & low_sample & u_new.hold_count <= 4'd1 & ~u_new.trigger
                                & ~u_new.trigger_third & ~u_new.trigger_fourth & ~u_new.restart_fourth);
    end
  end

endmodule
