// Schedule SRAM wrapper

module mfe_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         block,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;

  // Block the macro during scan shift and while warned
  assign chip_enable = enable & ~scan_en & ~block;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
