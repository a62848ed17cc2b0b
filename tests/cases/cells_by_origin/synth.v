module mfe_tiny(clk_fold, scan_en, d, q);
  input clk_fold;
  input scan_en;
  input d;
  output q;
  wire _000_;
  INVx1_ASAP7_75t_R _001_ (
    .A(d),
    .Y(_000_)
  );
  DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (
    .CLK(clk_fold),
    .D(_000_),
    .QN(q)
  );
endmodule
