// Divider phase sequence

  int edge_count = 0;
  int restart_edge = -1;
  int pending_restart = -1;
  int checked = 0;
  int errors = 0;
  int fall_edge = -1;
  int quiet_from = -1;
  int quiet_until = -1;
  logic [1:0] previous_control = 2'bxx;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("check-dividers: edge %0d: %s", edge_count, message);
  endtask

  // Run the fold clock
  always #0.5 clk_fold = ~clk_fold;

  // Number the fold edges
  always @(posedge clk_fold) edge_count = edge_count + 1;

  // Compare every divider with the expected phase after each edge
  always @(negedge clk_fold) begin
    logic [1:0] expected;
    if (pending_restart >= 0 && edge_count >= pending_restart) begin
      restart_edge = pending_restart;
      fall_edge = pending_restart + 9;
      pending_restart = -1;
    end
    if (restart_edge >= 0) begin
      expected = 2'((edge_count - restart_edge) % 4);
      for (int level = 0; level < LEVELS; level++) begin
        if (phase[level] !== expected || half[level] !== ~expected[0])
          report($sformatf("%s phase %b clk_half %b, expected phase %0d", level_name[level], phase[level],
                           half[level], expected));
        if (control[level] !== control[0])
          report($sformatf("%s warn and logic_reset %b, mfe_top %b", level_name[level], control[level],
                           control[0]));
      end
      if (step !== ~expected[1])
        report($sformatf("mfe_top clk_step %b, expected %b", step, ~expected[1]));

      // Let warn and logic_reset change only at edges that load an odd phase
      if (!$isunknown(previous_control) && control[0] !== previous_control && !expected[0])
        report($sformatf("warn and logic_reset went from %b to %b at an edge that loads phase %0d",
                         previous_control, control[0], expected));
      if (edge_count == fall_edge - 1 && control[0][0] !== 1'b1)
        report("logic_reset is low before the restart edge + 9");
      if (edge_count == fall_edge && control[0][0] !== 1'b0)
        report("logic_reset is still high at the restart edge + 9");
      if (edge_count >= quiet_from && edge_count <= quiet_until && control[0] !== 2'b00)
        report($sformatf("warn and logic_reset are %b after an in-phase align", control[0]));
      previous_control = control[0];
      checked++;
    end
  end

  // Wait until the next edge loads the given phase
  task automatic wait_for_phase(input int target);
    while (((edge_count + 1 - restart_edge) % 4) != target)
      @(negedge clk_fold);
  endtask

  // Pulse align for one stage-1 sample at a given phase
  task automatic align_at(input int target);
    int sample;
    wait_for_phase(target);
    align = 1'b1;
    sample = edge_count + 1;
    @(negedge clk_fold);
    align = 1'b0;
    if (target != 0) begin
      pending_restart = sample + 4;
    end else begin
      quiet_from = sample;
      quiet_until = sample + 20;
    end
    $display("check-dividers: align sampled at edge %0d, which loads phase %0d%s", sample, target,
             target == 0 ? " (in phase)" : "");
    repeat (24) @(negedge clk_fold);
  endtask

  // Release rst_n so that the stage-1 sample R loads the given phase
  task automatic reset_release(input int cycles_low);
    int sample;
    rst_n = 1'b0;
    repeat (cycles_low) @(negedge clk_fold);
    rst_n = 1'b1;
    sample = edge_count + 1;
    pending_restart = sample + 4;
    $display("check-dividers: rst_n first sampled high at edge %0d, phase 0 expected at edge %0d", sample,
             sample + 4);
    repeat (24) @(negedge clk_fold);
  endtask

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    align = 1'b0;

    // Reset from an unknown state
    @(negedge clk_fold);
    reset_release(8);
    if (checked == 0) begin
      $display("check-dividers: FAIL, no edge was checked after reset");
      $fatal(1);
    end

    // Align in phase, then out of phase at every phase
    for (int target = 0; target < 4; target++)
      align_at(target);

    // Reset for one cycle at an odd phase
    wait_for_phase(1);
    reset_release(1);

    // Reset for one cycle at phase 2
    wait_for_phase(2);
    reset_release(1);

    $display("check-dividers: %0d edges checked over %0d dividers, %0d mismatches", checked, LEVELS, errors);
    if (errors == 0) begin
      $display("check-dividers: testbench passed");
      $finish;
    end
    $display("check-dividers: testbench failed");
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("check-dividers: FAIL, time-out");
    $fatal(1);
  end
