// Top ports, release 1.1.1 against the copy under review
`timescale 1ns/1ps

module top_review_tb;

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
  } outputs_t;

  outputs_t old_out;
  outputs_t new_out;

  mfe_top_r111 u_old (
    .clk_fold(clk_fold),
    .rst_n(rst_n),
    .align(align),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(old_out.fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_config(fab_req_config),
    .fab_req_context(fab_req_context),
    .fab_req_ticks(fab_req_ticks),
    .fab_req_addr(fab_req_addr),
    .fab_req_wdata(fab_req_wdata),
    .fab_req_be(fab_req_be),
    .fab_req_write(fab_req_write),
    .fab_rsp_valid(old_out.fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_last(old_out.fab_rsp_last),
    .fab_rsp_config(old_out.fab_rsp_config),
    .fab_rsp_conflict(old_out.fab_rsp_conflict),
    .fab_rsp_frame_error(old_out.fab_rsp_frame_error),
    .fab_rsp_data(old_out.fab_rsp_data),
    .fab_rsp_updated(old_out.fab_rsp_updated),
    .fab_phase(old_out.fab_phase),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(old_out.scan_out)
  );

  mfe_top u_new (
    .clk_fold(clk_fold),
    .rst_n(rst_n),
    .align(align),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(new_out.fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_config(fab_req_config),
    .fab_req_context(fab_req_context),
    .fab_req_ticks(fab_req_ticks),
    .fab_req_addr(fab_req_addr),
    .fab_req_wdata(fab_req_wdata),
    .fab_req_be(fab_req_be),
    .fab_req_write(fab_req_write),
    .fab_rsp_valid(new_out.fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_last(new_out.fab_rsp_last),
    .fab_rsp_config(new_out.fab_rsp_config),
    .fab_rsp_conflict(new_out.fab_rsp_conflict),
    .fab_rsp_frame_error(new_out.fab_rsp_frame_error),
    .fab_rsp_data(new_out.fab_rsp_data),
    .fab_rsp_updated(new_out.fab_rsp_updated),
    .fab_phase(new_out.fab_phase),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(new_out.scan_out)
  );

  `include "review_control.svh"

  // Clock
  real period_ns = 0.8333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_fold = 1'b0;
    forever #(period_ns / 2.0) clk_fold = ~clk_fold;
  end

  // Request beats
  // A frame is a first beat (last 0) and a second beat (last 1). One beat in forty carries
  // the wrong last, and the first frames of a run configure contexts 0 to 3.
  int  beat_in_frame = 0;
  int  config_frames_left = 8;
  bit  frame_config;
  int  frames_offered = 0;
  int  beats_taken = 0;
  int  responses = 0;
  int  known_responses = 0;

  function automatic logic [31:0] draw_descriptor();
    logic [31:0] descriptor = 32'(next_random());
    descriptor[22] = chance(85);
    descriptor[21:19] = 3'(pick(0, 4));
    descriptor[18:15] = 4'(pick(0, 3));
    return descriptor;
  endfunction

  task automatic draw_beat();
    fab_req_valid = chance(80);
    if (beat_in_frame == 0) begin
      frame_config = config_frames_left > 0 || chance(5);
      fab_req_config = frame_config;
      fab_req_context = 5'(config_frames_left > 0 ? config_frames_left % 4 : pick(0, 3));
      fab_req_ticks = {12'(next_random()), 4'b1111};
      fab_req_last = chance(3);
    end else begin
      fab_req_config = chance(50);
      fab_req_context = 5'(next_random());
      fab_req_ticks = 16'(next_random());
      fab_req_last = !chance(3);
    end
    for (int l = 0; l < 16; l++) begin
      fab_req_addr[8 * l +: 8] = 8'(pick(0, 3));
      fab_req_wdata[32 * l +: 32] = frame_config ? draw_descriptor() : 32'(next_random());
    end
    fab_req_be = next_random();
    fab_req_write = 16'(next_random());
  endtask

  // Compare the outputs after every fold edge and follow the request link
  int  edge_number = 0;
  int  compare_from = 0;
  logic ready_before;
  logic valid_before;
  logic half_before;
  logic rsp_valid_before;
  logic rsp_ready_before;
  bit   rsp_known_before;

  always @(negedge clk_fold) begin
    ready_before = new_out.fab_req_ready;
    valid_before = fab_req_valid;
    half_before = u_new.clk_half;
    rsp_valid_before = new_out.fab_rsp_valid;
    rsp_ready_before = fab_rsp_ready;
    rsp_known_before = !$isunknown(new_out.fab_rsp_data) && new_out.fab_rsp_updated != 16'd0;
  end

  always @(posedge clk_fold) begin
    #0.02;
    edge_number++;
    if (old_out !== new_out && edge_number > compare_from) begin
      string ports;
      ports = "";
      if (old_out.fab_req_ready !== new_out.fab_req_ready) ports = {ports, " fab_req_ready"};
      if (old_out.fab_rsp_valid !== new_out.fab_rsp_valid) ports = {ports, " fab_rsp_valid"};
      if (old_out.fab_rsp_last !== new_out.fab_rsp_last) ports = {ports, " fab_rsp_last"};
      if (old_out.fab_rsp_config !== new_out.fab_rsp_config) ports = {ports, " fab_rsp_config"};
      if (old_out.fab_rsp_conflict !== new_out.fab_rsp_conflict) ports = {ports, " fab_rsp_conflict"};
      if (old_out.fab_rsp_frame_error !== new_out.fab_rsp_frame_error) ports = {ports, " fab_rsp_frame_error"};
      if (old_out.fab_rsp_data !== new_out.fab_rsp_data) ports = {ports, " fab_rsp_data"};
      if (old_out.fab_rsp_updated !== new_out.fab_rsp_updated) ports = {ports, " fab_rsp_updated"};
      if (old_out.fab_phase !== new_out.fab_phase) ports = {ports, " fab_phase"};
      if (old_out.scan_out !== new_out.scan_out) ports = {ports, " scan_out"};
      report_mismatch(edge_number, ports);
    end
    count_sample(u_new.rst_n_first, u_new.align_first, u_new.phase);
    if (u_old.logic_reset !== u_new.logic_reset || u_old.u_channel_2.logic_reset !== u_new.u_channel_2.logic_reset)
      reset_differs++;
  end

  // Drive the plan and the fabric
  initial begin
    static int seed = 1;
    static int total = 40000;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edges=%d", total));
    void'($value$plusargs("compare_from=%d", compare_from));
    rng_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(next_random());
    plan_control(total);
    $display("top review: seed %0d, %0d edges planned", seed, plan_rst_n.size());

    rst_n = 1'b0;
    align = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fab_rsp_ready = 1'b1;
    fab_req_valid = 1'b0;
    draw_beat();
    fab_req_valid = 1'b0;

    for (int e = 0; e < plan_rst_n.size() + 100; e++) begin
      bit half_edge;

      @(posedge clk_fold);
      #0.01;
      half_edge = (u_new.clk_half === 1'b1) && (half_before === 1'b0);
      rst_n = (e < plan_rst_n.size()) ? plan_rst_n[e] : 1'b1;
      align = (e < plan_align.size()) ? plan_align[e] : 1'b0;
      scan_mode = (e < plan_scan.size()) ? plan_scan[e] : 1'b0;
      scan_en = scan_mode;
      scan_in = 24'(next_random());

      // Move to the next beat after a transfer, and hold the fabric off during the power-up reset
      if (half_edge) begin
        if (valid_before === 1'b1 && ready_before === 1'b1) begin
          beats_taken++;
          if (beat_in_frame == 0) begin
            frames_offered++;
            config_frames_left -= (config_frames_left > 0);
          end
          beat_in_frame = fab_req_last ? 0 : 1 - beat_in_frame;
          draw_beat();
        end else if (valid_before !== 1'b1 && chance(50)) begin
          draw_beat();
        end
        if (rsp_valid_before === 1'b1 && rsp_ready_before === 1'b1) begin
          responses++;
          known_responses += rsp_known_before;
        end
        fab_rsp_ready = chance(85);
      end
      // Keep the fabric idle during the power-up reset and in scan mode
      // In the RTL the chains are not stitched, so a shift clocks the functional logic.
      if (e < 12 || scan_mode)
        fab_req_valid = 1'b0;
      if (e % 10000 == 0)
        $display("edge %0d: %0d mismatching edges", e, mismatching_edges);
    end
    judge($sformatf("%0d request beats taken, %0d response beats, %0d of them known and updated",
                    beats_taken, responses, known_responses));
  end

endmodule
