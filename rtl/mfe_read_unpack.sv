// Read unpack

module mfe_read_unpack #(
  parameter int BANKS = 4
) (
  input  logic                   clk_fold,
  input  logic                   clk_half,
  input  logic                   logic_reset,
  input  logic                   phase_msb,

  input  logic [BANKS-1:0][63:0] forward_word,
  input  logic [BANKS-1:0][63:0] prestep_word,
  input  logic [BANKS-1:0][7:0]  pair0_select,
  input  logic [BANKS-1:0][7:0]  pair1_select,
  input  logic [BANKS-1:0]       pair0_updated,
  input  logic [BANKS-1:0]       pair1_updated,
  input  logic [BANKS-1:0]       pair0_read_first,
  input  logic [BANKS-1:0]       pair1_read_first,
  input  logic [BANKS-1:0][2:0]  pair0_offset,
  input  logic [BANKS-1:0][2:0]  pair1_offset,
  input  logic [BANKS-1:0][1:0]  pair0_width,
  input  logic [BANKS-1:0][1:0]  pair1_width,
  input  logic                   result_valid,
  input  logic                   result_conflict,

  output logic                   read_valid,
  output logic [7:0][31:0]       read_data,
  output logic [7:0]             read_updated,
  output logic                   read_conflict
);

  logic                   result_window;
  logic [BANKS-1:0][31:0] first_field;
  logic [BANKS-1:0][31:0] second_field;
  logic [BANKS-1:0][7:0]  first_route;
  logic [BANKS-1:0][7:0]  second_route;
  logic [7:0][31:0]       result_data;
  logic [7:0]             result_updated;

  function automatic logic [31:0] extract_field(
    input logic [63:0] word,
    input logic [2:0]  offset,
    input logic [1:0]  width
  );
    logic [63:0] shifted;
    logic [31:0] field;
    shifted = word >> {offset, 3'b000};
    for (int i = 0; i < 4; i++) begin
      field[8*i +: 8] = (2'(i) <= width) ? shifted[8*i +: 8] : 8'h00;
    end
    return field;
  endfunction

  // Mark the clk_half edge that launches results
  // The register is 1 between 4n+9 and 4n+11, so it is 1 at the 4n+10 edge and 0 at 4n+8.
  // It changes at a clk_half edge only around a reset: logic_reset clears it at the first
  // edge after logic_reset rises, and it sets again at the first even edge after logic_reset
  // falls, while the bank binding is still clear.
  always_ff @(posedge clk_fold) begin
    if (logic_reset) begin
      result_window <= 1'b0;
    end else begin
      result_window <= ~phase_msb;
    end
  end

  // Extract pair 0 fields at 4n+8
  always_ff @(posedge clk_half) begin
    for (int b = 0; b < BANKS; b++) begin
      first_field[b] <= extract_field(pair0_read_first[b] ? prestep_word[b] : forward_word[b],
                                      pair0_offset[b], pair0_width[b]);
    end
  end

  // Extract pair 1 fields
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      second_field[b] = extract_field(pair1_read_first[b] ? prestep_word[b] : forward_word[b],
                                      pair1_offset[b], pair1_width[b]);
    end
  end

  // Route fields to their ops
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_route[b] = pair0_select[b] & {8{result_window & pair0_updated[b]}};
      second_route[b] = pair1_select[b] & {8{result_window & pair1_updated[b]}};
    end
    for (int k = 0; k < 8; k++) begin
      result_data[k] = '0;
      result_updated[k] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        result_data[k] |= {32{first_route[b][k]}} & first_field[b];
        result_data[k] |= {32{second_route[b][k]}} & second_field[b];
        result_updated[k] |= first_route[b][k] | second_route[b][k];
      end
    end
  end

  // Launch results at 4n+10
  always_ff @(posedge clk_half) begin
    read_data <= result_data;
  end

  // Clear the results on logic_reset even though result_window is cleared too
  // The layout samples result_window from before the edge that clears it, so without this
  // clear read_valid would rise there, where zero-delay simulation shows 0.
  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      read_valid <= 1'b0;
      read_updated <= '0;
      read_conflict <= 1'b0;
    end else begin
      read_valid <= result_window & result_valid;
      read_updated <= result_updated;
      read_conflict <= result_window & result_conflict;
    end
  end

endmodule
