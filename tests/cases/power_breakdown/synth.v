module mfe_tiny(clk_fold, d, q);
  input clk_fold;
  input d;
  output q;
  wire _000_;
  wire _003_;
  INVx1_ASAP7_75t_R _001_ (
    .A(d),
    .Y(_000_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (
    .CLK(clk_fold),
    .D(_000_),
    .QN(_003_)
  );
  BUFx2_ASAP7_75t_R _002_ (
    .A(_003_),
    .Y(q)
  );
endmodule
