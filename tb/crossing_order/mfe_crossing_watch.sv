// Crossing order watch

module mfe_crossing_watch #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] MASK = '1,
  parameter string           REGISTER = "",
  parameter string           CLOCK = "",
  parameter string           EXCEPTION = "",
  parameter int              CLEARED_COUNT = 1,
  parameter string           CLEARED = "",
  parameter string           VALID = ""
) (
  input logic                     clk_fold,
  input logic                     divided_clock,
  input logic                     scan_mode,
  input logic [WIDTH-1:0]         value,
  input logic                     reason,
  input logic                     reason_next,
  input logic [CLEARED_COUNT-1:0] cleared,
  input logic                     valid
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] value_before;
  logic             reason_before;
  logic             reason_next_before;
  logic             rose;
  logic             next_pending;
  logic             valid_pending;
  realtime          fold_edge;
  int               excused;

  initial begin
    rose = 1'b0;
    next_pending = 1'b0;
    valid_pending = 1'b0;
    fold_edge = -1.0;
    excused = 0;
  end

  // Sample the register and the reasons before the edge, as the layout does
  always @(posedge clk_fold) begin
    fold_edge = $realtime;
    value_before <= value;
    reason_before <= reason;
    reason_next_before <= reason_next;
  end

  // Pick one name from a list separated by spaces
  function automatic string list_item(string names, int index);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == " ") begin
        if (count == index) begin
          return names.substr(start, i - 1);
        end
        count++;
        start = i + 1;
      end
    end
    return "?";
  endfunction

  // Mark the fold edges at which the divided clock rises
  // Scan mode runs every register on the fold root, which the functional
  // constraints leave out, so those edges are not judged. Nor is a rise that
  // the clock mux makes when scan mode ends between two fold edges.
  always @(posedge divided_clock) begin
    if (scan_mode === 1'b0 && $realtime == fold_edge) begin
      rose = 1'b1;
    end
  end

  // Judge the edge half a fold period later, once every register has settled
  // A bit that was unknown before the edge counts as no change.
  always @(negedge clk_fold) begin
    logic [WIDTH-1:0] changed;
    if (rose) begin
      for (int i = 0; i < WIDTH; i++) begin
        changed[i] = MASK[i] && !$isunknown(value_before[i]) && (value[i] !== value_before[i]);
      end
      if (next_pending) begin
        next_pending = 1'b0;
        if (reason_next_before !== 1'b1) begin
          $error("crossing order: exception %s does not hold at the %s edge after the change (%m, %0t)", EXCEPTION, CLOCK, $realtime);
        end
      end

      // Check that the data stay unused through the next edge
      if (valid_pending) begin
        valid_pending = 1'b0;
        if (valid !== 1'b0) begin
          $error("crossing order: exception %s: valid %s is not 0 at the %s edge after the change (%m, %0t)",
                 EXCEPTION, VALID, CLOCK, $realtime);
        end
      end

      if (changed != '0) begin
        if (EXCEPTION == "") begin
          $error("crossing order: %s changed at a %s edge (%m, %0t, bits %h)", REGISTER, CLOCK, $realtime, changed);
        end else if (reason_before !== 1'b1) begin
          $error("crossing order: %s changed at a %s edge, where exception %s does not hold (%m, %0t, bits %h)",
                 REGISTER, CLOCK, EXCEPTION, $realtime, changed);
        end else begin
          excused++;
          next_pending = 1'b1;

          // Check the registers that the exception has cleared at this edge
          for (int i = 0; i < CLEARED_COUNT; i++) begin
            if (CLEARED != "" && cleared[i] !== 1'b1) begin
              $error("crossing order: exception %s: %s is not cleared at the %s edge where %s changed (%m, %0t)",
                     EXCEPTION, list_item(CLEARED, i), CLOCK, REGISTER, $realtime);
            end
          end

          // Check the valid behind the data at this edge and at the next
          if (VALID != "") begin
            if (valid !== 1'b0) begin
              $error("crossing order: exception %s: valid %s is not 0 at the %s edge where %s changed (%m, %0t)",
                     EXCEPTION, VALID, CLOCK, REGISTER, $realtime);
            end
            valid_pending = 1'b1;
          end
        end
      end
    end
    rose = 1'b0;
  end

  // Report the changes that an exception covered
  final begin
    if (excused != 0) begin
      $display("crossing order: %s changed at %0d %s edges under exception %s (%m)", REGISTER, excused, CLOCK, EXCEPTION);
    end
  end

endmodule
