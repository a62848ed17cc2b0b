// Merge bank

module mfe_merge_bank (
  input  logic        clk_fold,
  input  logic        logic_reset,
  input  logic        warn,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  input  logic        slot_valid,
  input  logic        slot_forward,
  input  logic        slot_write,
  input  logic [63:0] slot_rotated,
  input  logic [7:0]  slot_byte_write,
  input  logic [7:0]  macro_address,

  output logic [63:0] forward_word,
  output logic [63:0] prestep_word
);

  logic        read_edge;
  logic        active;

  logic        bank_clock;
  logic        gate_enable;
  logic        pair_active;
  logic        write_pending;
  logic        forward_pending;
  logic [7:0]  byte_write;
  logic [63:0] rotated_data;
  logic        pair_one;
  logic [7:0]  take_forward;
  logic [7:0]  take_read;
  logic        keep_prestep;
  logic        base_forward;
  logic        base_read;

  logic        sram_enable;
  logic [63:0] read_data;
  logic [63:0] merged_word;
  logic [63:0] prestep_next;

  assign read_edge = phase[0];
  assign active = read_edge & slot_valid;

  // Gate the bank pipeline
  assign gate_enable = logic_reset | active | pair_active;

  mfe_clock_gate u_clock_gate (
    .clk(clk_fold),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clock)
  );

  // Register the pair at the read edge
  // At a write edge the empty slot loads no byte writes and clears pair_active, which is the
  // hold setting of the forward and pre-step registers below.
  always_ff @(posedge bank_clock) begin
    if (logic_reset) begin
      pair_active <= 1'b0;
      write_pending <= 1'b0;
      forward_pending <= 1'b0;
      byte_write <= '0;
    end else begin
      pair_active <= active;
      write_pending <= active & slot_write;
      forward_pending <= slot_forward;
      byte_write <= slot_byte_write;
    end
  end

  always_ff @(posedge bank_clock) begin
    rotated_data <= slot_rotated;
  end

  // Decode the merge selects
  // These gates sit behind registers and settle long before the macro's read data, so they
  // add nothing to the turn loop. Between a read edge and its write edge the phase is 2 for
  // pair 0 and 0 for pair 1.
  assign pair_one = ~phase[1];
  assign take_forward = ~byte_write & {8{~pair_active | forward_pending}};
  assign take_read = ~byte_write & {8{pair_active & ~forward_pending}};
  assign keep_prestep = ~pair_active | (pair_one & forward_pending);
  assign base_forward = pair_active & ~pair_one & forward_pending;
  assign base_read = pair_active & ~forward_pending;

  // Access the macro
  assign sram_enable = read_edge ? slot_valid & ~slot_forward : write_pending;

  mfe_sram_256x64 u_sram (
    .clk(clk_fold),
    .scan_en(scan_en),
    .block(warn),
    .enable(sram_enable),
    .write(write_pending),
    .address(macro_address),
    .write_data(merged_word),
    .read_data(read_data)
  );

  // Merge the written bytes into the base word
  // This is the turn loop from the macro's read data back to its write data. Keep the read
  // data leg to one and-or level per bit.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged_word[8*j +: 8] = rotated_data[8*j +: 8]
                            | ({8{take_forward[j]}} & forward_word[8*j +: 8])
                            | ({8{take_read[j]}} & read_data[8*j +: 8]);
    end
  end

  assign prestep_next = ({64{keep_prestep}} & prestep_word)
                      | ({64{base_forward}} & forward_word)
                      | ({64{base_read}} & read_data);

  // Keep the last merged word and the pre-step word
  always_ff @(posedge bank_clock) begin
    forward_word <= merged_word;
    prestep_word <= prestep_next;
  end

endmodule
