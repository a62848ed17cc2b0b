// Channel ports, release 1.1.1 against the copy under review
`timescale 1ns/1ps

module channel_review_tb;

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
  } outputs_t;

  outputs_t old_out;
  outputs_t new_out;

  mfe_channel_r111 u_old (
    .clk_fold(clk_fold),
    .rst_n(rst_n),
    .align(align),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(old_out.scan_out),
    .step_valid(step_valid),
    .step_ticks(step_ticks),
    .step_addr(step_addr),
    .step_wdata(step_wdata),
    .step_be(step_be),
    .step_write(step_write),
    .step_desc(step_desc),
    .read_valid(old_out.read_valid),
    .read_data(old_out.read_data),
    .read_updated(old_out.read_updated),
    .read_conflict(old_out.read_conflict)
  );

  mfe_channel u_new (
    .clk_fold(clk_fold),
    .rst_n(rst_n),
    .align(align),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(new_out.scan_out),
    .step_valid(step_valid),
    .step_ticks(step_ticks),
    .step_addr(step_addr),
    .step_wdata(step_wdata),
    .step_be(step_be),
    .step_write(step_write),
    .step_desc(step_desc),
    .read_valid(new_out.read_valid),
    .read_data(new_out.read_data),
    .read_updated(new_out.read_updated),
    .read_conflict(new_out.read_conflict)
  );

  `include "review_control.svh"

  // Clock
  real period_ns = 0.8333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_fold = 1'b0;
    forever #(period_ns / 2.0) clk_fold = ~clk_fold;
  end

  // Draw one descriptor that usually executes on a low bank
  function automatic logic [31:0] draw_descriptor();
    logic [31:0] descriptor = 32'(next_random());
    descriptor[22] = chance(85);
    descriptor[21:19] = 3'(pick(0, 4));
    descriptor[18:15] = 4'(pick(0, 3));
    return descriptor;
  endfunction

  // Launch a new bundle as the top would at its step edge
  task automatic draw_bundle();
    step_valid = chance(70);
    step_ticks = {12'(next_random()), 4'b1111};
    for (int k = 0; k < 8; k++)
      step_addr[8 * k +: 8] = 8'(pick(0, 3));
    step_wdata = {next_random(), next_random(), next_random(), next_random()};
    step_be = 32'(next_random());
    step_write = 8'(next_random());
    for (int k = 0; k < 8; k++)
      step_desc[32 * k +: 32] = draw_descriptor();
  endtask

  // Compare the outputs after every fold edge
  int edge_number = 0;
  int results = 0;
  int compare_from = 0;
  int known_results = 0;

  always @(posedge clk_fold) begin
    #0.02;
    edge_number++;
    if (old_out !== new_out && edge_number > compare_from) begin
      string ports;
      ports = "";
      if (old_out.read_valid !== new_out.read_valid) ports = {ports, " read_valid"};
      if (old_out.read_data !== new_out.read_data) ports = {ports, " read_data"};
      if (old_out.read_updated !== new_out.read_updated) ports = {ports, " read_updated"};
      if (old_out.read_conflict !== new_out.read_conflict) ports = {ports, " read_conflict"};
      if (old_out.scan_out !== new_out.scan_out) ports = {ports, " scan_out"};
      report_mismatch(edge_number, ports);
    end
    if (u_old.logic_reset !== u_new.logic_reset)
      reset_differs++;
    if (new_out.read_valid === 1'b1 && u_new.phase === 2'd2) begin
      results++;
      known_results += !$isunknown(new_out.read_data) && new_out.read_updated != 8'd0;
    end
  end

  // Drive the plan
  initial begin
    static int seed = 1;
    static int total = 40000;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edges=%d", total));
    void'($value$plusargs("compare_from=%d", compare_from));
    rng_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    repeat (4) void'(next_random());
    plan_control(total);
    $display("channel review: seed %0d, %0d edges planned", seed, plan_rst_n.size());

    rst_n = 1'b0;
    align = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    draw_bundle();

    // Change the step inputs where the top's clk_step would
    // Those are the edges that load phase 0. Edges of an unknown phase and one edge in
    // fifty change them too, so that a bundle can arrive out of step after a restart.
    for (int e = 0; e < plan_rst_n.size() + 100; e++) begin
      @(posedge clk_fold);
      #0.01;
      rst_n = (e < plan_rst_n.size()) ? plan_rst_n[e] : 1'b1;
      align = (e < plan_align.size()) ? plan_align[e] : 1'b0;
      scan_mode = (e < plan_scan.size()) ? plan_scan[e] : 1'b0;
      scan_en = scan_mode;
      scan_in = 4'(next_random());
      count_sample(rst_n, align, u_new.phase);
      if (u_new.phase === 2'd0 || $isunknown(u_new.phase) || chance(2))
        draw_bundle();
      if (e % 10000 == 0)
        $display("edge %0d: %0d mismatching edges", e, mismatching_edges);
    end
    judge($sformatf("%0d results with read_valid, %0d of them known and updated", results, known_results));
  end

endmodule
