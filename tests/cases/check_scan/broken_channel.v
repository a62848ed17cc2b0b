// Scan netlist of a small channel whose chain is cut

module mfe_channel(clk_fold, scan_en, scan_mode, scan_in, scan_out);
  input clk_fold;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  wire low, first_qn, second_qn, cut;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  SDFHx1_ASAP7_75t_R first (.CLK(clk_fold), .D(low), .SE(scan_en), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R second (.CLK(clk_fold), .D(low), .SE(scan_en), .SI(cut), .QN(second_qn));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(second_qn), .Y(scan_out));
endmodule
