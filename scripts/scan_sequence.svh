// Scan shift sequence

  int edge_count = 0;
  int compared [CHAINS];
  int errors = 0;
  int enable_errors = 0;

  // Run the scan clock on the fold pin
  always #5 clk_fold = ~clk_fold;

  // Count shift edges
  always @(posedge clk_fold) edge_count = edge_count + 1;

  // Watch the SRAM enables while scan_en is high
  always @(negedge clk_fold or posedge clk_fold) begin
    if (scan_en !== 1'b0) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_enable[macro] !== 1'b0) begin
          enable_errors++;
          if (enable_errors <= 10)
            $display("check-scan: edge %0d: %s ce_in is %b while scan_en is %b", edge_count, macro_name[macro],
                     macro_enable[macro], scan_en);
        end
      end
    end
  end

  // Apply the next bit and compare what left each chain
  always @(negedge clk_fold) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      position = edge_count - chain_length[chain];
      if (edge_count >= chain_length[chain] && position < CYCLES) begin
        if (scan_out[chain] !== (pattern[chain][position] ^ chain_inverts[chain])) begin
          errors++;
          if (errors <= 20)
            $display("check-scan: edge %0d: scan_out[%0d] is %b, expected bit %0d of the pattern (%b)", edge_count,
                     chain, scan_out[chain], position, pattern[chain][position] ^ chain_inverts[chain]);
        end
        compared[chain]++;
      end
      if (edge_count < CYCLES)
        scan_in[chain] = pattern[chain][edge_count];
    end
  end

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    align = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end
    $display("check-scan: shifting %0d bits into %0d chains", CYCLES, CHAINS);
    wait (edge_count == CYCLES + 1);
    @(negedge clk_fold);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < CYCLES - chain_length[chain]) begin
        errors++;
        $display("check-scan: scan_out[%0d] compared only %0d bits", chain, compared[chain]);
      end
    end
    $display("check-scan: %0d chains shifted, %0d bit mismatches, %0d SRAM enables seen while shifting", CHAINS,
             errors, enable_errors);
    if (errors == 0 && enable_errors == 0) begin
      $display("check-scan: testbench passed");
      $finish;
    end
    $display("check-scan: testbench failed");
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #((CYCLES + 100) * 10);
    $display("check-scan: FAIL, time-out");
    $fatal(1);
  end
