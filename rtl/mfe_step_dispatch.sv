// Step bundle dispatch

module mfe_step_dispatch (
  input  logic          clk_step,
  input  logic          scan_en,
  input  logic          logic_reset,
  input  logic          frame_operation,
  input  logic [15:0]   first_ticks,
  input  logic [127:0]  first_addr,
  input  logic [511:0]  first_wdata,
  input  logic [63:0]   first_be,
  input  logic [15:0]   first_write,
  input  logic [127:0]  second_addr,
  input  logic [511:0]  second_wdata,
  input  logic [63:0]   second_be,
  input  logic [15:0]   second_write,
  input  logic [255:0]  hold_0,
  input  logic [255:0]  hold_1,
  input  logic [255:0]  read_data_0,
  input  logic [255:0]  read_data_1,
  output logic [3:0]    step_valid,
  output logic [63:0]   step_ticks,
  output logic [255:0]  step_addr,
  output logic [1023:0] step_wdata,
  output logic [127:0]  step_be,
  output logic [31:0]   step_write,
  output logic [1023:0] step_desc
);

  logic [255:0] descriptors [4];

  // Pick each channel's descriptor word
  // Channels 0 and 2 use the held {context, 0} words. Channels 1 and 3 take
  // {context, 1} straight from the macros, which hold their output until the
  // next enable at 4n+5.
  assign descriptors[0] = hold_0;
  assign descriptors[1] = read_data_0;
  assign descriptors[2] = hold_1;
  assign descriptors[3] = read_data_1;

  // Launch the bundles at 4n+4
  for (genvar g = 0; g < 4; g++) begin : g_bundle
    logic         bundle_clock;
    logic [631:0] bundle;

    always_ff @(posedge clk_step) begin
      if (logic_reset) begin
        step_valid[g] <= 1'b0;
      end else begin
        step_valid[g] <= frame_operation;
      end
    end

    mfe_clock_gate u_bundle_gate (
      .clk(clk_step),
      .enable(frame_operation),
      .test_enable(scan_en),
      .gated_clk(bundle_clock)
    );

    always_ff @(posedge bundle_clock) begin
      bundle <= {descriptors[g], second_write[4*g +: 4], first_write[4*g +: 4], second_be[16*g +: 16], first_be[16*g +: 16], second_wdata[128*g +: 128], first_wdata[128*g +: 128], second_addr[32*g +: 32], first_addr[32*g +: 32], first_ticks};
    end

    assign step_ticks[16*g +: 16] = bundle[15:0];
    assign step_addr[64*g +: 64] = bundle[79:16];
    assign step_wdata[256*g +: 256] = bundle[335:80];
    assign step_be[32*g +: 32] = bundle[367:336];
    assign step_write[8*g +: 8] = bundle[375:368];
    assign step_desc[256*g +: 256] = bundle[631:376];
  end

endmodule
