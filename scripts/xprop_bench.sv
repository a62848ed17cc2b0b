// Four-state reset testbench

`timescale 1ns/1ps

module xprop_bench;

  logic         clk_fold = 1'b0;
  logic         rst_n = 1'b0;
  logic         align = 1'b0;
  logic         fab_req_valid = 1'b0;
  logic         fab_req_last = 1'b0;
  logic         fab_req_config = 1'b0;
  logic [4:0]   fab_req_context = '0;
  logic [15:0]  fab_req_ticks = '0;
  logic [127:0] fab_req_addr = '0;
  logic [511:0] fab_req_wdata = '0;
  logic [63:0]  fab_req_be = '0;
  logic [15:0]  fab_req_write = '0;
  logic         fab_rsp_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  wire          fab_req_ready;
  wire          fab_rsp_valid;
  wire          fab_rsp_last;
  wire          fab_rsp_config;
  wire          fab_rsp_conflict;
  wire          fab_rsp_frame_error;
  wire [511:0]  fab_rsp_data;
  wire [15:0]   fab_rsp_updated;
  wire          fab_phase;
  wire [23:0]   scan_out;

  mfe_top dut (.*);

  localparam int SETTLE = 16;
  localparam int WATCH = 64;

  int edge_count = 0;
  int release_edge = -1;
  int checked = 0;
  int errors = 0;
  int known_from = -1;
  wire [6:0] controls = {fab_req_ready, fab_rsp_valid, fab_phase, fab_rsp_last, fab_rsp_config, fab_rsp_conflict,
                         fab_rsp_frame_error};
  string control_name [7] = '{"fab_rsp_frame_error", "fab_rsp_conflict", "fab_rsp_config", "fab_rsp_last", "fab_phase",
                              "fab_rsp_valid", "fab_req_ready"};

  // Run the fold clock
  always #0.5 clk_fold = ~clk_fold;

  // Number the fold edges
  always @(posedge clk_fold) edge_count = edge_count + 1;

  // Look for unknown control outputs once reset has settled
  always @(negedge clk_fold) begin
    if ($isunknown(controls))
      known_from = -1;
    else if (known_from < 0)
      known_from = edge_count;
    if (release_edge >= 0 && edge_count >= release_edge + SETTLE) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          errors++;
          if (errors <= 20)
            $display("check-xprop: edge R+%0d: %s is %b", edge_count - release_edge, control_name[bit_index],
                     controls[bit_index]);
        end
      end
      checked++;
    end
  end

  initial begin
    // Reset for the shortest pulse from an unknown state
    @(negedge clk_fold);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    $display("check-xprop: rst_n first sampled high at edge %0d, outputs watched from edge %0d", release_edge,
             release_edge + SETTLE);

    repeat (SETTLE + WATCH) @(negedge clk_fold);
    if (known_from >= 0)
      $display("check-xprop: control outputs known from edge R%s%0d on", known_from >= release_edge ? "+" : "-",
               known_from >= release_edge ? known_from - release_edge : release_edge - known_from);
    $display("check-xprop: %0d edges checked, %0d unknown control outputs", checked, errors);
    if (checked > 0 && errors == 0) begin
      $display("check-xprop: testbench passed");
      $finish;
    end
    $display("check-xprop: testbench failed");
    $fatal(1);
  end

endmodule
