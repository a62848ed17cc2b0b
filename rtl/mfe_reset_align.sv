// Reset and align stretcher

module mfe_reset_align (
  input  logic       clk_fold,
  input  logic       rst_n_in,
  input  logic       align_in,
  input  logic [1:0] phase,
  output logic       restart,
  output logic       warn,
  output logic       logic_reset
);

  logic       rst_n_second;
  logic       rst_n_third;
  logic       align_out_of_phase;
  logic       trigger;
  logic       trigger_third;
  logic       trigger_fourth;
  logic       restart_third;
  logic [3:0] hold_count;
  logic       logic_reset_next;
  logic       warn_next;
  logic       odd_edge;

  // Register the pins a second time
  // The phase seen here is the one loaded at the stage-1 sample, so an align
  // sampled at a phase-0 edge is in phase and ignored.
  always_ff @(posedge clk_fold) begin
    rst_n_second <= rst_n_in;
    align_out_of_phase <= align_in & (phase != 2'd0);
  end

  assign trigger = ~rst_n_second | align_out_of_phase;

  // Delay the trigger to the reset edge
  always_ff @(posedge clk_fold) begin
    rst_n_third <= rst_n_second;
    trigger_third <= trigger;
    trigger_fourth <= trigger_third;
  end

  // Restart after an align or at the end of a reset
  always_ff @(posedge clk_fold) begin
    restart_third <= align_out_of_phase | (rst_n_second & ~rst_n_third);
    restart <= restart_third;
  end

  // Hold the logic in reset for eight cycles after the restart
  always_ff @(posedge clk_fold) begin
    if (restart) begin
      hold_count <= 4'd8;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign logic_reset_next = trigger_fourth | restart | (hold_count > 4'd1);
  assign warn_next = trigger | trigger_third | logic_reset_next;

  // Change the outputs only at edges that load an odd phase
  // Registers on clk_half and clk_step then never see warn or logic_reset change at their own
  // edge, so simulation, where the divided clocks rise a delta after clk_fold, matches the
  // layout, where they sample the value from before the edge.
  assign odd_edge = ~restart & ~phase[0];

  always_ff @(posedge clk_fold) begin
    if (odd_edge) begin
      logic_reset <= logic_reset_next;
      warn <= warn_next;
    end
  end

endmodule
