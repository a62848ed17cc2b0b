// Memory folding engine top

module mfe_top (
  input  logic         clk_fold,
  input  logic         rst_n,
  input  logic         align,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_last,
  input  logic         fab_req_config,
  input  logic [4:0]   fab_req_context,
  input  logic [15:0]  fab_req_ticks,
  input  logic [127:0] fab_req_addr,
  input  logic [511:0] fab_req_wdata,
  input  logic [63:0]  fab_req_be,
  input  logic [15:0]  fab_req_write,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_last,
  output logic         fab_rsp_config,
  output logic         fab_rsp_conflict,
  output logic         fab_rsp_frame_error,
  output logic [511:0] fab_rsp_data,
  output logic [15:0]  fab_rsp_updated,
  output logic         fab_phase,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  logic          rst_n_first;
  logic          align_first;
  logic [1:0]    phase;
  logic          clk_half;
  logic          clk_step;
  logic          restart;
  logic          warn;
  logic          logic_reset;

  logic [4:0]    first_context;
  logic [15:0]   first_ticks;
  logic [127:0]  first_addr;
  logic [511:0]  first_wdata;
  logic [63:0]   first_be;
  logic [15:0]   first_write;
  logic [127:0]  second_addr;
  logic [511:0]  second_wdata;
  logic [63:0]   second_be;
  logic [15:0]   second_write;
  logic          request_pending;
  logic          frame_operation;
  logic          frame_configure;

  logic          config_write;
  logic [255:0]  config_data_0;
  logic [255:0]  config_data_1;
  logic [255:0]  hold_0;
  logic [255:0]  hold_1;
  logic [255:0]  read_data_0;
  logic [255:0]  read_data_1;

  logic [3:0]    step_valid;
  logic [63:0]   step_ticks;
  logic [255:0]  step_addr;
  logic [1023:0] step_wdata;
  logic [127:0]  step_be;
  logic [31:0]   step_write;
  logic [1023:0] step_desc;

  logic [3:0]    result_valid;
  logic [1023:0] result_data;
  logic [31:0]   result_updated;
  logic [3:0]    result_conflict;

  // Register the control pins once
  // These stage-1 registers feed this level and all four channels, so every
  // divider restarts on the same fold edge.
  always_ff @(posedge clk_fold) begin
    rst_n_first <= rst_n;
    align_first <= align;
  end

  // Divide the fold clock and stretch reset
  mfe_clock_divider #(
    .STEP_CLOCK(1'b1)
  ) u_clock_divider (
    .clk_fold(clk_fold),
    .restart(restart),
    .scan_mode(scan_mode),
    .phase(phase),
    .clk_half(clk_half),
    .clk_step(clk_step)
  );

  mfe_reset_align u_reset_align (
    .clk_fold(clk_fold),
    .rst_n_in(rst_n_first),
    .align_in(align_first),
    .phase(phase),
    .restart(restart),
    .warn(warn),
    .logic_reset(logic_reset)
  );

  // Capture requests and buffer responses
  mfe_fabric_port u_fabric_port (
    .clk_fold(clk_fold),
    .clk_half(clk_half),
    .scan_en(scan_en),
    .logic_reset(logic_reset),
    .warn(warn),
    .phase(phase),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_config(fab_req_config),
    .fab_req_context(fab_req_context),
    .fab_req_ticks(fab_req_ticks),
    .fab_req_addr(fab_req_addr),
    .fab_req_wdata(fab_req_wdata),
    .fab_req_be(fab_req_be),
    .fab_req_write(fab_req_write),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_config(fab_rsp_config),
    .fab_rsp_conflict(fab_rsp_conflict),
    .fab_rsp_frame_error(fab_rsp_frame_error),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_updated(fab_rsp_updated),
    .fab_phase(fab_phase),
    .first_context(first_context),
    .first_ticks(first_ticks),
    .first_addr(first_addr),
    .first_wdata(first_wdata),
    .first_be(first_be),
    .first_write(first_write),
    .second_addr(second_addr),
    .second_wdata(second_wdata),
    .second_be(second_be),
    .second_write(second_write),
    .request_pending(request_pending),
    .frame_operation(frame_operation),
    .frame_configure(frame_configure),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_updated(result_updated),
    .result_conflict(result_conflict)
  );

  // Write and read the descriptors
  mfe_config_decoder u_config_decoder (
    .clk_fold(clk_fold),
    .phase(phase),
    .frame_configure(frame_configure),
    .first_wdata(first_wdata),
    .second_wdata(second_wdata),
    .write_enable(config_write),
    .write_data_0(config_data_0),
    .write_data_1(config_data_1)
  );

  mfe_schedule_store u_schedule_store (
    .clk_fold(clk_fold),
    .scan_en(scan_en),
    .warn(warn),
    .phase(phase),
    .context_index(first_context),
    .read_request(request_pending),
    .write_enable(config_write),
    .write_data_0(config_data_0),
    .write_data_1(config_data_1),
    .hold_0(hold_0),
    .hold_1(hold_1),
    .read_data_0(read_data_0),
    .read_data_1(read_data_1)
  );

  // Launch the step bundles
  mfe_step_dispatch u_step_dispatch (
    .clk_step(clk_step),
    .scan_en(scan_en),
    .logic_reset(logic_reset),
    .frame_operation(frame_operation),
    .first_ticks(first_ticks),
    .first_addr(first_addr),
    .first_wdata(first_wdata),
    .first_be(first_be),
    .first_write(first_write),
    .second_addr(second_addr),
    .second_wdata(second_wdata),
    .second_be(second_be),
    .second_write(second_write),
    .hold_0(hold_0),
    .hold_1(hold_1),
    .read_data_0(read_data_0),
    .read_data_1(read_data_1),
    .step_valid(step_valid),
    .step_ticks(step_ticks),
    .step_addr(step_addr),
    .step_wdata(step_wdata),
    .step_be(step_be),
    .step_write(step_write),
    .step_desc(step_desc)
  );

  // Instantiate the channels
  mfe_channel u_channel_0 (
    .clk_fold(clk_fold),
    .rst_n(rst_n_first),
    .align(align_first),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .step_valid(step_valid[0]),
    .step_ticks(step_ticks[15:0]),
    .step_addr(step_addr[63:0]),
    .step_wdata(step_wdata[255:0]),
    .step_be(step_be[31:0]),
    .step_write(step_write[7:0]),
    .step_desc(step_desc[255:0]),
    .read_valid(result_valid[0]),
    .read_data(result_data[255:0]),
    .read_updated(result_updated[7:0]),
    .read_conflict(result_conflict[0])
  );

  mfe_channel u_channel_1 (
    .clk_fold(clk_fold),
    .rst_n(rst_n_first),
    .align(align_first),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .step_valid(step_valid[1]),
    .step_ticks(step_ticks[31:16]),
    .step_addr(step_addr[127:64]),
    .step_wdata(step_wdata[511:256]),
    .step_be(step_be[63:32]),
    .step_write(step_write[15:8]),
    .step_desc(step_desc[511:256]),
    .read_valid(result_valid[1]),
    .read_data(result_data[511:256]),
    .read_updated(result_updated[15:8]),
    .read_conflict(result_conflict[1])
  );

  mfe_channel u_channel_2 (
    .clk_fold(clk_fold),
    .rst_n(rst_n_first),
    .align(align_first),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .step_valid(step_valid[2]),
    .step_ticks(step_ticks[47:32]),
    .step_addr(step_addr[191:128]),
    .step_wdata(step_wdata[767:512]),
    .step_be(step_be[95:64]),
    .step_write(step_write[23:16]),
    .step_desc(step_desc[767:512]),
    .read_valid(result_valid[2]),
    .read_data(result_data[767:512]),
    .read_updated(result_updated[23:16]),
    .read_conflict(result_conflict[2])
  );

  mfe_channel u_channel_3 (
    .clk_fold(clk_fold),
    .rst_n(rst_n_first),
    .align(align_first),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .step_valid(step_valid[3]),
    .step_ticks(step_ticks[63:48]),
    .step_addr(step_addr[255:192]),
    .step_wdata(step_wdata[1023:768]),
    .step_be(step_be[127:96]),
    .step_write(step_write[31:24]),
    .step_desc(step_desc[1023:768]),
    .read_valid(result_valid[3]),
    .read_data(result_data[1023:768]),
    .read_updated(result_updated[31:24]),
    .read_conflict(result_conflict[3])
  );

  // Tie the top's own chains until stitching
  assign scan_out[7:0] = 8'd0;

endmodule
