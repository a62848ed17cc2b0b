// Folding engine testbench
`timescale 1ns/1ps

module mfe_tb;
  import mfe_model_pkg::*;
  import mfe_bench_pkg::*;

  // Block ports
  logic         clk_fold;
  logic         rst_n;
  logic         align;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic         fab_req_last;
  logic         fab_req_config;
  logic [4:0]   fab_req_context;
  logic [15:0]  fab_req_ticks;
  logic [127:0] fab_req_addr;
  logic [511:0] fab_req_wdata;
  logic [63:0]  fab_req_be;
  logic [15:0]  fab_req_write;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic         fab_rsp_last;
  logic         fab_rsp_config;
  logic         fab_rsp_conflict;
  logic         fab_rsp_frame_error;
  logic [511:0] fab_rsp_data;
  logic [15:0]  fab_rsp_updated;
  logic         fab_phase;
  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  mfe_top dut (
    .clk_fold            (clk_fold),
    .rst_n               (rst_n),
    .align               (align),
    .fab_req_valid       (fab_req_valid),
    .fab_req_ready       (fab_req_ready),
    .fab_req_last        (fab_req_last),
    .fab_req_config      (fab_req_config),
    .fab_req_context     (fab_req_context),
    .fab_req_ticks       (fab_req_ticks),
    .fab_req_addr        (fab_req_addr),
    .fab_req_wdata       (fab_req_wdata),
    .fab_req_be          (fab_req_be),
    .fab_req_write       (fab_req_write),
    .fab_rsp_valid       (fab_rsp_valid),
    .fab_rsp_ready       (fab_rsp_ready),
    .fab_rsp_last        (fab_rsp_last),
    .fab_rsp_config      (fab_rsp_config),
    .fab_rsp_conflict    (fab_rsp_conflict),
    .fab_rsp_frame_error (fab_rsp_frame_error),
    .fab_rsp_data        (fab_rsp_data),
    .fab_rsp_updated     (fab_rsp_updated),
    .fab_phase           (fab_phase),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_fold = 1'b0;
    forever #(period_ns / 2.0) clk_fold = ~clk_fold;
  end

  mfe_bench bench;
  event     tick;

  // Watchdog
  initial begin
    #(50000.0);
    $display("BENCH FAIL watchdog expired at edge %0d", (bench == null) ? 0 : bench.edge_count);
    $error("watchdog");
    $finish;
  end

  function automatic outputs_t sample_outputs();
    outputs_t o;
    o.req_ready = fab_req_ready;
    o.rsp_valid = fab_rsp_valid;
    o.rsp_last = fab_rsp_last;
    o.rsp_config = fab_rsp_config;
    o.rsp_conflict = fab_rsp_conflict;
    o.rsp_frame_error = fab_rsp_frame_error;
    o.rsp_updated = fab_rsp_updated;
    o.rsp_data = fab_rsp_data;
    o.phase = fab_phase;
    return o;
  endfunction

  // Check and drive once per fold cycle
  always @(negedge clk_fold) begin
    if (bench != null) begin
      bench.monitor(sample_outputs());
      rst_n = bench.driven_rst_n;
      align = bench.driven_align;
      fab_req_valid = bench.prior_valid;
      fab_req_last = bench.prior_beat.last;
      fab_req_config = bench.prior_beat.is_config;
      fab_req_context = bench.prior_beat.ctx;
      fab_req_ticks = bench.prior_beat.ticks;
      fab_req_addr = bench.prior_beat.addr;
      fab_req_wdata = bench.prior_beat.wdata;
      fab_req_be = bench.prior_beat.be;
      fab_req_write = bench.prior_beat.write;
      fab_rsp_ready = bench.prior_rsp_ready;
      scan_en = bench.driven_scan;
      scan_mode = bench.driven_scan;
      scan_in = bench.driven_scan ? 24'(bench.rng.word()) : '0;
      -> tick;
    end
  end

  task automatic cycle();
    @(tick);
  endtask

  task automatic run(int cycles);
    repeat (cycles) cycle();
  endtask

  // Wait until every offered frame has its response
  task automatic drain(int limit = 4000);
    int start = bench.edge_count;
    while (!bench.idle()) begin
      cycle();
      if (bench.edge_count - start > limit) begin
        bench.fail($sformatf("link did not drain: %0d beats to send, %0d responses due", bench.tx_queue.size(),
                             bench.expected.size()));
        bench.tx_queue.delete();
        return;
      end
    end
    run(2);
  endtask

  // Wait until the queue has at most the given number of beats
  task automatic wait_queue(int beats, int limit = 4000);
    int start = bench.edge_count;
    while (bench.tx_queue.size() > beats) begin
      cycle();
      if (bench.edge_count - start > limit) begin
        bench.fail("request queue did not move");
        bench.tx_queue.delete();
        return;
      end
    end
  endtask

  // Bring the block out of reset
  task automatic boot(int high_edges, int low_edges);
    bench.schedule_reset(high_edges + 1, low_edges);
    bench.driven_rst_n = (high_edges > 0);
    rst_n = bench.driven_rst_n;
    while (!bench.settled) begin
      cycle();
      if (bench.edge_count > 200) begin
        bench.fail("block did not leave reset");
        return;
      end
    end
    $display("[%s] out of reset at edge %0d", bench.test_name, bench.edge_count);
  endtask

  `include "mfe_tb_tests.svh"

  // Leave the start state through reset and an align at the first edge, with a beat held on the link
  // The beat is offered until the phase is known, so a fab_req_ready left high past L+4 lets logic
  // in reset take it.
  task automatic power_up_case();
    $display("[%s] minimum reset with an align at the first edge, a beat held from the start state",
             bench.test_name);
    bench.stray_beat = bench.random_beat();
    bench.stray_while_unknown = 1'b1;
    bench.layout_words(31);
    bench.offer_config(31);
    bench.check_first_access = 1'b1;
    bench.align_at[2] = 1'b1;
    boot(1, 1);
    bench.stray_while_unknown = 1'b0;
    drain();
  endtask

  initial begin
    string test_name;
    int seed;

    rst_n = 1'b0;
    align = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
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

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench = new(test_name, seed);
    $display("[%s] seed %0d, clock period %0.4f ns", test_name, seed, period_ns);

    if ($test$plusargs("power_up"))
      power_up_case();

    case (test_name)
      "workload":     test_workload();
      "contexts":     test_contexts();
      "gaps":         test_gaps();
      "backpressure": test_backpressure();
      "descriptors":  test_descriptors();
      "framing":      test_framing();
      "reset":        test_reset();
      "align":        test_align();
      "config":       test_config();
      "random":       test_random();
      "crossing":     test_crossing();
      "start":        test_start();
      default:        bench.fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    bench.finish();
    $finish;
  end

endmodule
