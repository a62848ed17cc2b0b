// Scan netlist of a small top with one chain of its own

module mfe_top(clk_fold, rst_n, align, scan_en, scan_mode, scan_in, scan_out);
  input clk_fold;
  input rst_n;
  input align;
  input scan_en;
  input scan_mode;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire low, high, scan_en_n, chip_enable, first_qn, second_qn;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  SDFHx1_ASAP7_75t_R first (.CLK(clk_fold), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  SDFHx1_ASAP7_75t_R second (.CLK(clk_fold), .D(low), .SE(scan_en), .SI(first_qn), .QN(second_qn));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(second_qn), .Y(scan_out[0]));

  INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en), .Y(scan_en_n));
  AND2x2_ASAP7_75t_R chip_enable_gate (.A(high), .B(scan_en_n), .Y(chip_enable));
  fakeram_256x64 \u_schedule_store.u_sram_0.u_macro  (.clk(clk_fold), .ce_in(chip_enable), .we_in(low),
    .addr_in(8'h00), .wd_in(64'h0));

  mfe_channel u_channel_0 (.clk_fold(clk_fold), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[1]), .scan_out(scan_out[1]));
  mfe_channel u_channel_1 (.clk_fold(clk_fold), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[2]), .scan_out(scan_out[2]));
  mfe_channel u_channel_2 (.clk_fold(clk_fold), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[3]), .scan_out(scan_out[3]));
  mfe_channel u_channel_3 (.clk_fold(clk_fold), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[4]), .scan_out(scan_out[4]));
endmodule
