// Divider netlist of the channel, restarting one edge late

module mfe_channel(clk_fold, rst_n, align, scan_mode);
  input clk_fold;
  input rst_n;
  input align;
  input scan_mode;
  wire second_n, second, third_n, rise;
  wire restart_third_n, restart_third, restart_fourth_n, restart_fourth, restart_n, restart;
  wire logic_reset_n, warn_n;
  wire next_0, next_1, phase_0_n, phase_0, phase_1_n, phase_1, sum_1;
  wire half_q, scan_mode_n, clk_half;

  DFFHQNx1_ASAP7_75t_R second_stage (.CLK(clk_fold), .D(rst_n), .QN(second_n));
  INVx1_ASAP7_75t_R second_inv (.A(second_n), .Y(second));
  DFFHQNx1_ASAP7_75t_R third_stage (.CLK(clk_fold), .D(second), .QN(third_n));
  AND2x2_ASAP7_75t_R rise_gate (.A(second), .B(third_n), .Y(rise));
  DFFHQNx1_ASAP7_75t_R restart_third_stage (.CLK(clk_fold), .D(rise), .QN(restart_third_n));
  INVx1_ASAP7_75t_R restart_third_inv (.A(restart_third_n), .Y(restart_third));
  DFFHQNx1_ASAP7_75t_R restart_fourth_stage (.CLK(clk_fold), .D(restart_third), .QN(restart_fourth_n));
  INVx1_ASAP7_75t_R restart_fourth_inv (.A(restart_fourth_n), .Y(restart_fourth));
  DFFHQNx1_ASAP7_75t_R restart_stage (.CLK(clk_fold), .D(restart_fourth), .QN(restart_n));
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
  INVx1_ASAP7_75t_R \u_clock_divider.u_half_mux.u_inverter  (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_clock_divider.u_half_mux.u_cell  (.A1(half_q), .A2(scan_mode_n), .B1(clk_fold), .B2(scan_mode), .Y(clk_half));
endmodule
