// Clock mux for scan

module mfe_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // Select the scan clock in scan mode
  INVx2_ASAP7_75t_R u_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_func),
    .A2(scan_mode_n),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
