// Scan netlist of a small channel with a flop out of shift and an SRAM enabled

module mfe_channel(clk_fold, scan_en, scan_mode, scan_in, scan_out);
  input clk_fold;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  wire low, high, first_qn, second_qn;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  SDFHx1_ASAP7_75t_R first (.CLK(clk_fold), .D(low), .SE(low), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R second (.CLK(clk_fold), .D(low), .SE(scan_en), .SI(first_qn), .QN(second_qn));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(second_qn), .Y(scan_out));
  fakeram_256x64 \g_bank[0].u_bank.u_sram.u_macro  (.clk(clk_fold), .ce_in(high), .we_in(low),
    .addr_in(8'h00), .wd_in(64'h0));
endmodule
