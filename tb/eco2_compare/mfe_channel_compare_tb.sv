// Channel port comparison against a reference release
`timescale 1ns/1ps

module mfe_channel_compare_tb;

  logic         clk_fold;
  logic         rst_n;
  logic         align;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic         step_valid;
  logic [15:0]  step_ticks;
  logic [63:0]  step_addr;
  logic [255:0] step_wdata;
  logic [31:0]  step_be;
  logic [7:0]   step_write;
  logic [255:0] step_desc;

  typedef struct packed {
    logic [3:0]   scan_out;
    logic         read_valid;
    logic [255:0] read_data;
    logic [7:0]   read_updated;
    logic         read_conflict;
  } ports_t;

  ports_t old_ports;
  ports_t new_ports;

  // Reference, renamed
  mfe_channel_ref old_dut (
    .clk_fold      (clk_fold),
    .rst_n         (rst_n),
    .align         (align),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (old_ports.scan_out),
    .step_valid    (step_valid),
    .step_ticks    (step_ticks),
    .step_addr     (step_addr),
    .step_wdata    (step_wdata),
    .step_be       (step_be),
    .step_write    (step_write),
    .step_desc     (step_desc),
    .read_valid    (old_ports.read_valid),
    .read_data     (old_ports.read_data),
    .read_updated  (old_ports.read_updated),
    .read_conflict (old_ports.read_conflict)
  );

  // Copy under test
  mfe_channel new_dut (
    .clk_fold      (clk_fold),
    .rst_n         (rst_n),
    .align         (align),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (new_ports.scan_out),
    .step_valid    (step_valid),
    .step_ticks    (step_ticks),
    .step_addr     (step_addr),
    .step_wdata    (step_wdata),
    .step_be       (step_be),
    .step_write    (step_write),
    .step_desc     (step_desc),
    .read_valid    (new_ports.read_valid),
    .read_data     (new_ports.read_data),
    .read_updated  (new_ports.read_updated),
    .read_conflict (new_ports.read_conflict)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_fold = 1'b0;
    forever #(period_ns / 2.0) clk_fold = ~clk_fold;
  end

  // Bench state
  bit [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;
  int        edges = 20000;
  int        any_step = 0;
  int        edge_count = 0;
  int        mismatches = 0;
  int        reset_differs = 0;
  int        events = 0;
  int        read_results = 0;
  int        reset_holds = 0;
  bit        gap_seen [0:40];
  bit        quiet = 1'b1;
  bit        logic_reset_last = 1'b0;
  bit        rst_plan [$];
  bit        align_plan [$];

  `include "eco2_compare_common.svh"

  function automatic string differing_ports();
    string names = "";
    if (old_ports.scan_out !== new_ports.scan_out) names = {names, " scan_out"};
    if (old_ports.read_valid !== new_ports.read_valid) names = {names, " read_valid"};
    if (old_ports.read_data !== new_ports.read_data) names = {names, " read_data"};
    if (old_ports.read_updated !== new_ports.read_updated) names = {names, " read_updated"};
    if (old_ports.read_conflict !== new_ports.read_conflict) names = {names, " read_conflict"};
    return names.substr(1, names.len() - 1);
  endfunction

  // Random step bundle, valid only where the top could launch one
  task automatic launch_step();
    bit allowed = any_step != 0 || !quiet;
    step_valid = allowed && chance(70);
    step_ticks = 16'(next_random());
    step_addr = {next_random()};
    for (int k = 0; k < 8; k++) begin
      bit [31:0] descriptor = 32'(next_random());
      descriptor[21:19] = chance(90) ? 3'(range(0, 3)) : descriptor[21:19];
      descriptor[22] = chance(85);
      step_desc[32*k +: 32] = descriptor;
      step_wdata[32*k +: 32] = 32'(next_random());
    end
    step_be = 32'(next_random());
    step_write = 8'(next_random());
  endtask

  // Once per fold cycle, after the edge
  always @(negedge clk_fold) begin
    if (edge_count > 0) begin
      compare(edge_count);
      if (old_dut.logic_reset !== new_dut.logic_reset)
        reset_differs++;

      // The top sends nothing from the rise of logic_reset until warn falls
      if (old_dut.logic_reset === 1'b1)
        quiet = 1'b1;
      else if (old_dut.warn === 1'b0)
        quiet = 1'b0;
      if (old_dut.logic_reset === 1'b1 && !logic_reset_last)
        reset_holds++;
      logic_reset_last = old_dut.logic_reset === 1'b1;
      if (old_ports.read_valid === 1'b1)
        read_results++;

      if (old_dut.phase === 2'd0)
        launch_step();
    end
    drive_control();
    scan_in = 4'(next_random());
  end

  always @(posedge clk_fold) begin
    edge_count++;
    note_reset_sample();
  end

  initial begin
    void'($value$plusargs("edges=%d", edges));
    void'($value$plusargs("any_step=%d", any_step));
    seed_random();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'h0;
    rst_n = 1'b0;
    align = 1'b0;
    step_valid = 1'b0;
    step_ticks = '0;
    step_addr = '0;
    step_wdata = '0;
    step_be = '0;
    step_write = '0;
    step_desc = '0;
    $display("channel: reference and copy under test side by side for %0d edges%s", edges,
             any_step != 0 ? ", step_valid random at every launch" : "");
    plan_control(edges);
    report_progress(edges);
    $display("channel: %0d result beats of the reference, %0d holds of logic_reset", read_results, reset_holds);
    finish_compare();
  end

endmodule
