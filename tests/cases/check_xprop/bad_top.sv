// Top whose response valid is never reset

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
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic rst_n_first;

  always_ff @(posedge clk_fold) begin
    rst_n_first <= rst_n;
  end

  // Clear the request side and the flags in reset
  always_ff @(posedge clk_fold) begin
    if (!rst_n_first) begin
      fab_req_ready <= 1'b0;
      fab_phase <= 1'b0;
      fab_rsp_last <= 1'b0;
      fab_rsp_config <= 1'b0;
      fab_rsp_conflict <= 1'b0;
      fab_rsp_frame_error <= 1'b0;
    end else begin
      fab_req_ready <= 1'b1;
      fab_phase <= ~fab_phase;
    end
  end

  // Hold the response valid, which has no reset
  always_ff @(posedge clk_fold) begin
    if (fab_rsp_ready) begin
      fab_rsp_valid <= fab_rsp_valid;
    end
  end

  assign fab_rsp_data = '0;
  assign fab_rsp_updated = '0;
  assign scan_out = '0;

endmodule
