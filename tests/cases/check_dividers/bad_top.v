// Divider netlist of the top with a late channel restart

module mfe_top(clk_fold, rst_n, align, scan_en, scan_mode);
  input clk_fold;
  input rst_n;
  input align;
  input scan_en;
  input scan_mode;
  wire rst_n_first_n, rst_n_first, second_n, second, third_n, rise;
  wire restart_third_n, restart_third, restart_n, restart;
  wire logic_reset_n, warn_n;
  wire next_0, next_1, phase_0_n, phase_0, phase_1_n, phase_1, sum_1;
  wire half_q, step_q, scan_mode_n, clk_half, clk_step;

  DFFHQNx1_ASAP7_75t_R rst_n_stage (.CLK(clk_fold), .D(rst_n), .QN(rst_n_first_n));
  INVx1_ASAP7_75t_R rst_n_stage_inv (.A(rst_n_first_n), .Y(rst_n_first));
  DFFHQNx1_ASAP7_75t_R second_stage (.CLK(clk_fold), .D(rst_n_first), .QN(second_n));
  INVx1_ASAP7_75t_R second_inv (.A(second_n), .Y(second));
  DFFHQNx1_ASAP7_75t_R third_stage (.CLK(clk_fold), .D(second), .QN(third_n));
  AND2x2_ASAP7_75t_R rise_gate (.A(second), .B(third_n), .Y(rise));
  DFFHQNx1_ASAP7_75t_R restart_third_stage (.CLK(clk_fold), .D(rise), .QN(restart_third_n));
  INVx1_ASAP7_75t_R restart_third_inv (.A(restart_third_n), .Y(restart_third));
  DFFHQNx1_ASAP7_75t_R restart_stage (.CLK(clk_fold), .D(restart_third), .QN(restart_n));
  INVx1_ASAP7_75t_R restart_inv (.A(restart_n), .Y(restart));

  DFFHQNx1_ASAP7_75t_R \u_reset_align.logic_reset$_DFF_P_  (.CLK(clk_fold), .D(second_n), .QN(logic_reset_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_align.warn$_DFF_P_  (.CLK(clk_fold), .D(second_n), .QN(warn_n));

  NOR2x1_ASAP7_75t_R next_0_gate (.A(restart), .B(phase_0), .Y(next_0));
  DFFHQNx1_ASAP7_75t_R \u_clock_divider.phase[0]$_DFF_P_  (.CLK(clk_fold), .D(next_0), .QN(phase_0_n));
  INVx1_ASAP7_75t_R phase_0_inv (.A(phase_0_n), .Y(phase_0));
  XOR2x2_ASAP7_75t_R sum_1_gate (.A(phase_0), .B(phase_1), .Y(sum_1));
  AND2x2_ASAP7_75t_R next_1_gate (.A(restart_n), .B(sum_1), .Y(next_1));
  DFFHQNx1_ASAP7_75t_R \u_clock_divider.phase[1]$_DFF_P_  (.CLK(clk_fold), .D(next_1), .QN(phase_1_n));
  INVx1_ASAP7_75t_R phase_1_inv (.A(phase_1_n), .Y(phase_1));
  DFFHQNx1_ASAP7_75t_R \u_clock_divider.half_q$_DFF_P_  (.CLK(clk_fold), .D(next_0), .QN(half_q));
  DFFHQNx1_ASAP7_75t_R \u_clock_divider.step_q$_DFF_P_  (.CLK(clk_fold), .D(next_1), .QN(step_q));
  INVx1_ASAP7_75t_R \u_clock_divider.u_half_mux.u_inverter  (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_clock_divider.u_half_mux.u_cell  (.A1(half_q), .A2(scan_mode_n), .B1(clk_fold), .B2(scan_mode), .Y(clk_half));
  AO22x2_ASAP7_75t_R \u_clock_divider.u_step_mux.u_cell  (.A1(step_q), .A2(scan_mode_n), .B1(clk_fold), .B2(scan_mode), .Y(clk_step));

  mfe_channel u_channel_0 (.clk_fold(clk_fold), .rst_n(rst_n_first), .align(align), .scan_mode(scan_mode));
  mfe_channel u_channel_1 (.clk_fold(clk_fold), .rst_n(rst_n_first), .align(align), .scan_mode(scan_mode));
  mfe_channel u_channel_2 (.clk_fold(clk_fold), .rst_n(rst_n_first), .align(align), .scan_mode(scan_mode));
  mfe_channel u_channel_3 (.clk_fold(clk_fold), .rst_n(rst_n_first), .align(align), .scan_mode(scan_mode));
endmodule
