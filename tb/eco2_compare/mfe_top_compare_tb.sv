// Top port comparison against a reference release
`timescale 1ns/1ps

module mfe_top_compare_tb;

  logic         clk_fold;
  logic         rst_n;
  logic         align;
  logic         fab_req_valid;
  logic         fab_req_last;
  logic         fab_req_config;
  logic [4:0]   fab_req_context;
  logic [15:0]  fab_req_ticks;
  logic [127:0] fab_req_addr;
  logic [511:0] fab_req_wdata;
  logic [63:0]  fab_req_be;
  logic [15:0]  fab_req_write;
  logic         fab_rsp_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;

  typedef struct packed {
    logic         fab_req_ready;
    logic         fab_rsp_valid;
    logic         fab_rsp_last;
    logic         fab_rsp_config;
    logic         fab_rsp_conflict;
    logic         fab_rsp_frame_error;
    logic [511:0] fab_rsp_data;
    logic [15:0]  fab_rsp_updated;
    logic         fab_phase;
    logic [23:0]  scan_out;
  } ports_t;

  ports_t old_ports;
  ports_t new_ports;

  // Reference, renamed
  mfe_top_ref old_dut (
    .clk_fold            (clk_fold),
    .rst_n               (rst_n),
    .align               (align),
    .fab_req_valid       (fab_req_valid),
    .fab_req_ready       (old_ports.fab_req_ready),
    .fab_req_last        (fab_req_last),
    .fab_req_config      (fab_req_config),
    .fab_req_context     (fab_req_context),
    .fab_req_ticks       (fab_req_ticks),
    .fab_req_addr        (fab_req_addr),
    .fab_req_wdata       (fab_req_wdata),
    .fab_req_be          (fab_req_be),
    .fab_req_write       (fab_req_write),
    .fab_rsp_valid       (old_ports.fab_rsp_valid),
    .fab_rsp_ready       (fab_rsp_ready),
    .fab_rsp_last        (old_ports.fab_rsp_last),
    .fab_rsp_config      (old_ports.fab_rsp_config),
    .fab_rsp_conflict    (old_ports.fab_rsp_conflict),
    .fab_rsp_frame_error (old_ports.fab_rsp_frame_error),
    .fab_rsp_data        (old_ports.fab_rsp_data),
    .fab_rsp_updated     (old_ports.fab_rsp_updated),
    .fab_phase           (old_ports.fab_phase),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (old_ports.scan_out)
  );

  // Copy under test
  mfe_top new_dut (
    .clk_fold            (clk_fold),
    .rst_n               (rst_n),
    .align               (align),
    .fab_req_valid       (fab_req_valid),
    .fab_req_ready       (new_ports.fab_req_ready),
    .fab_req_last        (fab_req_last),
    .fab_req_config      (fab_req_config),
    .fab_req_context     (fab_req_context),
    .fab_req_ticks       (fab_req_ticks),
    .fab_req_addr        (fab_req_addr),
    .fab_req_wdata       (fab_req_wdata),
    .fab_req_be          (fab_req_be),
    .fab_req_write       (fab_req_write),
    .fab_rsp_valid       (new_ports.fab_rsp_valid),
    .fab_rsp_ready       (fab_rsp_ready),
    .fab_rsp_last        (new_ports.fab_rsp_last),
    .fab_rsp_config      (new_ports.fab_rsp_config),
    .fab_rsp_conflict    (new_ports.fab_rsp_conflict),
    .fab_rsp_frame_error (new_ports.fab_rsp_frame_error),
    .fab_rsp_data        (new_ports.fab_rsp_data),
    .fab_rsp_updated     (new_ports.fab_rsp_updated),
    .fab_phase           (new_ports.fab_phase),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (new_ports.scan_out)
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
  int        edge_count = 0;
  int        mismatches = 0;
  int        reset_differs = 0;
  int        events = 0;
  int        frames = 0;
  int        response_beats = 0;
  bit        gap_seen [0:40];
  bit        rst_plan [$];
  bit        align_plan [$];
  bit        presented = 1'b0;
  bit        presented_first = 1'b0;
  bit        presented_ready = 1'b0;
  bit        first_taken = 1'b0;
  int        configured = 0;

  `include "eco2_compare_common.svh"

  function automatic string differing_ports();
    string names = "";
    if (old_ports.fab_req_ready !== new_ports.fab_req_ready) names = {names, " fab_req_ready"};
    if (old_ports.fab_rsp_valid !== new_ports.fab_rsp_valid) names = {names, " fab_rsp_valid"};
    if (old_ports.fab_rsp_last !== new_ports.fab_rsp_last) names = {names, " fab_rsp_last"};
    if (old_ports.fab_rsp_config !== new_ports.fab_rsp_config) names = {names, " fab_rsp_config"};
    if (old_ports.fab_rsp_conflict !== new_ports.fab_rsp_conflict) names = {names, " fab_rsp_conflict"};
    if (old_ports.fab_rsp_frame_error !== new_ports.fab_rsp_frame_error) names = {names, " fab_rsp_frame_error"};
    if (old_ports.fab_rsp_data !== new_ports.fab_rsp_data) names = {names, " fab_rsp_data"};
    if (old_ports.fab_rsp_updated !== new_ports.fab_rsp_updated) names = {names, " fab_rsp_updated"};
    if (old_ports.fab_phase !== new_ports.fab_phase) names = {names, " fab_phase"};
    if (old_ports.scan_out !== new_ports.scan_out) names = {names, " scan_out"};
    return names.substr(1, names.len() - 1);
  endfunction

  // Descriptor with a bank in range most of the time
  function automatic bit [31:0] random_descriptor();
    bit [31:0] descriptor = 32'(next_random());
    descriptor[21:19] = chance(90) ? 3'(range(0, 3)) : descriptor[21:19];
    descriptor[22] = chance(85);
    return descriptor;
  endfunction

  // Present one request beat for the next clk_half edge
  // Every context is configured first, so that no descriptor read returns X.
  task automatic present(bit first_edge);
    bit configuring = configured < 32;
    bit config_frame = configuring || chance(8);

    if (first_edge) begin
      fab_req_valid = configuring || chance(75);
      fab_req_last = !configuring && chance(3);
      fab_req_config = config_frame;
      fab_req_context = configuring ? 5'(configured) : 5'(range(0, 31));
    end else begin
      fab_req_valid = first_taken ? (configuring || chance(90)) : (!configuring && chance(5));
      fab_req_last = configuring || !chance(3);
      fab_req_config = chance(50);
      fab_req_context = 5'(next_random());
    end
    fab_req_ticks = 16'(next_random());
    fab_req_addr = {next_random(), next_random()};
    for (int lane = 0; lane < 16; lane++)
      fab_req_wdata[32*lane +: 32] = config_frame ? random_descriptor() : 32'(next_random());
    fab_req_be = next_random();
    fab_req_write = 16'(next_random());
    presented = fab_req_valid;
    presented_first = first_edge;
    presented_ready = old_ports.fab_req_ready === 1'b1;
  endtask

  // Once per fold cycle, after the edge
  always @(negedge clk_fold) begin
    if (edge_count > 0) begin
      compare(edge_count);
      if (old_dut.logic_reset !== new_dut.logic_reset)
        reset_differs++;

      // Act after each clk_half edge on what it took
      if (old_dut.phase === 2'd0 || old_dut.phase === 2'd2) begin
        automatic bit taken = presented && presented_ready;
        if (old_dut.phase === 2'd0 && presented_first)
          first_taken = taken && !fab_req_last;
        else if (taken || old_dut.warn === 1'b1)
          first_taken = 1'b0;
        if (old_dut.phase === 2'd2 && taken && !presented_first && fab_req_last) begin
          frames++;
          if (configured < 32 && fab_req_config === 1'b1)
            configured++;
        end
        if (old_ports.fab_rsp_valid === 1'b1 && fab_rsp_ready)
          response_beats++;
        present(old_dut.phase === 2'd2);
        fab_rsp_ready = chance(85);
      end
    end
    drive_control();
    scan_in = 24'(next_random());
  end

  always @(posedge clk_fold) begin
    edge_count++;
    note_reset_sample();
  end

  initial begin
    void'($value$plusargs("edges=%d", edges));
    seed_random();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    align = 1'b0;
    fab_req_valid = 1'b0;
    fab_req_last = 1'b0;
    fab_req_config = 1'b0;
    fab_req_context = '0;
    fab_req_ticks = '0;
    fab_req_addr = '0;
    fab_req_wdata = '0;
    fab_req_be = '0;
    fab_req_write = '0;
    fab_rsp_ready = 1'b1;
    $display("top: reference and copy under test side by side for %0d edges", edges);
    plan_control(edges);
    report_progress(edges);
    $display("top: %0d frames taken, %0d response beats, %0d contexts configured", frames, response_beats,
             configured);
    finish_compare();
  end

endmodule
