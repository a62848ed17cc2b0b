// Config frame decoder

module mfe_config_decoder (
  input  logic         clk_fold,
  input  logic [1:0]   phase,
  input  logic         frame_configure,
  input  logic [511:0] first_wdata,
  input  logic [511:0] second_wdata,
  output logic         write_enable,
  output logic [255:0] write_data_0,
  output logic [255:0] write_data_1
);

  logic [255:0] channel_word [4];
  logic         odd_word;

  // Gather each channel's eight descriptors
  // Descriptor k of channel g sits in the lane that carries channel op k.
  for (genvar g = 0; g < 4; g++) begin : g_channel_word
    assign channel_word[g] = {second_wdata[128*g +: 128], first_wdata[128*g +: 128]};
  end

  // Select the odd channels for the write at 4n+4
  // A register of its own drives the 512 data selects, so the wide fanout stays
  // off the phase counter.
  always_ff @(posedge clk_fold) begin
    odd_word <= phase == 2'd2;
  end

  // Write {context, 0} at 4n+3 and {context, 1} at 4n+4
  assign write_enable = frame_configure & phase[1];
  assign write_data_0 = odd_word ? channel_word[1] : channel_word[0];
  assign write_data_1 = odd_word ? channel_word[3] : channel_word[2];

endmodule
