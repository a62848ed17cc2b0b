// Clock gate cell models side by side

`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire  kit_clock;
  wire  model_clock;

  ICGx2_ASAP7_75t_R u_kit (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(kit_clock)
  );

  clock_gate_model u_model (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(model_clock)
  );

  int edges = 20000;
  int rising = 0;
  int passed = 0;
  int blocked = 0;
  int high_changes = 0;
  int mismatches = 0;
  int stray = 0;
  realtime clock_change = 0.0;
  logic expected;

  // Toggle the clock every 5 ns and check each gated edge 10 ps later
  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("edges=%d", edges));
    $display("gate: %0d rising edges, enables changing at random 0.1 ns steps", edges);
    repeat (edges) begin
      #5.0;
      expected = enable | test_enable;
      clock_change = $realtime;
      clk = 1'b1;
      rising++;
      #0.01;
      if (kit_clock !== expected || model_clock !== expected) begin
        mismatches++;
        if (mismatches <= 10)
          $display("BENCH FAIL at %0t: open %b, kit %b, model %b", $realtime, expected, kit_clock, model_clock);
      end
      if (expected) passed++;
      else blocked++;
      #4.99;
      clock_change = $realtime;
      clk = 1'b0;
    end
    #1.0;
    $display("gate: %0d edges, %0d passed, %0d blocked, %0d enable changes while the clock was high", rising, passed,
             blocked, high_changes);
    $display("gate: %0d mismatches between the models, %0d gated clock changes without a clock change", mismatches,
             stray);
    if (mismatches == 0 && stray == 0 && passed > 0 && blocked > 0 && high_changes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("clock gate models differ or the stimulus missed a case");
    end
    $finish;
  end

  // Change the enables between the edges, never at one
  initial begin
    forever begin
      #((($urandom % 60) + 1) * 0.1 + 0.05);
      if (clk) high_changes++;
      if ($urandom % 4 == 0) test_enable = ~test_enable;
      else enable = ~enable;
    end
  end

  // Compare the models at every change and tie each change to a clock edge
  always @(kit_clock or model_clock) begin
    if ($realtime != clock_change) begin
      stray++;
      if (stray <= 10)
        $display("BENCH FAIL at %0t: gated clock kit %b, model %b without a clock edge", $realtime, kit_clock,
                 model_clock);
    end
  end

  always @(clk) begin
    #0.01;
    if (kit_clock !== model_clock) begin
      mismatches++;
      if (mismatches <= 10)
        $display("BENCH FAIL at %0t: kit %b, model %b", $realtime, kit_clock, model_clock);
    end
  end

endmodule
