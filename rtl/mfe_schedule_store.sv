// Descriptor schedule store

module mfe_schedule_store (
  input  logic         clk_fold,
  input  logic         scan_en,
  input  logic         warn,
  input  logic [1:0]   phase,
  input  logic [4:0]   context_index,
  input  logic         read_request,
  input  logic         write_enable,
  input  logic [255:0] write_data_0,
  input  logic [255:0] write_data_1,
  output logic [255:0] hold_0,
  output logic [255:0] hold_1,
  output logic [255:0] read_data_0,
  output logic [255:0] read_data_1
);

  logic       enable;
  logic [5:0] address;
  logic       hold_enable;
  logic       hold_clock_0;
  logic       hold_clock_1;

  // Read at 4n+1 and 4n+2, write at 4n+3 and 4n+4
  // The word address bit follows the phase, so the same address serves the
  // reads of {context, 0} and {context, 1} and the config writes.
  assign enable = (read_request & ~phase[1]) | write_enable;
  assign address = {context_index, phase[0]};

  mfe_sram_64x256 u_sram_0 (
    .clk(clk_fold),
    .scan_en(scan_en),
    .block(warn),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(write_data_0),
    .read_data(read_data_0)
  );

  mfe_sram_64x256 u_sram_1 (
    .clk(clk_fold),
    .scan_en(scan_en),
    .block(warn),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(write_data_1),
    .read_data(read_data_1)
  );

  // Hold the {context, 0} words at 4n+2
  assign hold_enable = read_request & (phase == 2'd1);

  mfe_clock_gate u_hold_gate_0 (
    .clk(clk_fold),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clock_0)
  );

  mfe_clock_gate u_hold_gate_1 (
    .clk(clk_fold),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clock_1)
  );

  always_ff @(posedge hold_clock_0) begin
    hold_0 <= read_data_0;
  end

  always_ff @(posedge hold_clock_1) begin
    hold_1 <= read_data_1;
  end

endmodule
