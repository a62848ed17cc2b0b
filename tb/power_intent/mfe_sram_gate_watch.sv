// SRAM clock gate watch

module mfe_sram_gate_watch (
  input logic clk,
  input logic clock_enable,
  input logic scan_en,
  input logic block,
  input logic macro_clock
);

  logic intended;
  logic pulsed = 1'b0;

  // Announce the watch, so that a run without it is seen
  initial $display("gate watch at %m");

  // Take the intent at each rising edge, before any register of that edge has moved
  // The gate passes the edge while its enable is set, and always in scan shift.
  always @(posedge clk) begin
    intended <= (clock_enable & ~block) | scan_en;
  end

  always @(posedge macro_clock) begin
    pulsed <= 1'b1;
  end

  // Compare once the clock is low again
  always @(negedge clk) begin
    if (intended !== 1'bx && pulsed !== intended) begin
      $error("SRAM clock gate at %m: macro clock %s where the gate's intent was %b",
             pulsed ? "pulsed" : "stayed low", intended);
    end
    pulsed <= 1'b0;
  end

endmodule

// Watch every SRAM wrapper of the RTL; a flat netlist has none, and the binds then stand idle.
bind mfe_sram_256x64 mfe_sram_gate_watch u_gate_watch (
  .clk(clk), .clock_enable(clock_enable), .scan_en(scan_en), .block(block), .macro_clock(macro_clock)
);

bind mfe_sram_64x256 mfe_sram_gate_watch u_gate_watch (
  .clk(clk), .clock_enable(clock_enable), .scan_en(scan_en), .block(block), .macro_clock(macro_clock)
);
