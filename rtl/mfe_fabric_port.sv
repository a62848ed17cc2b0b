// Fabric request and response port

module mfe_fabric_port (
  input  logic          clk_fold,
  input  logic          clk_half,
  input  logic          scan_en,
  input  logic          logic_reset,
  input  logic          warn,
  input  logic [1:0]    phase,

  input  logic          fab_req_valid,
  output logic          fab_req_ready,
  input  logic          fab_req_last,
  input  logic          fab_req_config,
  input  logic [4:0]    fab_req_context,
  input  logic [15:0]   fab_req_ticks,
  input  logic [127:0]  fab_req_addr,
  input  logic [511:0]  fab_req_wdata,
  input  logic [63:0]   fab_req_be,
  input  logic [15:0]   fab_req_write,

  output logic          fab_rsp_valid,
  input  logic          fab_rsp_ready,
  output logic          fab_rsp_last,
  output logic          fab_rsp_config,
  output logic          fab_rsp_conflict,
  output logic          fab_rsp_frame_error,
  output logic [511:0]  fab_rsp_data,
  output logic [15:0]   fab_rsp_updated,
  output logic          fab_phase,

  output logic [4:0]    first_context,
  output logic [15:0]   first_ticks,
  output logic [127:0]  first_addr,
  output logic [511:0]  first_wdata,
  output logic [63:0]   first_be,
  output logic [15:0]   first_write,
  output logic [127:0]  second_addr,
  output logic [511:0]  second_wdata,
  output logic [63:0]   second_be,
  output logic [15:0]   second_write,
  output logic          request_pending,
  output logic          frame_operation,
  output logic          frame_configure,

  input  logic [3:0]    result_valid,
  input  logic [1023:0] result_data,
  input  logic [31:0]   result_updated,
  input  logic [3:0]    result_conflict
);

  localparam int CHANNELS = 4;
  localparam int ENTRIES = 4;
  localparam int LANE_GROUP = 180;
  localparam int RESULT_GROUP = 264;
  localparam int BEAT_GROUP = 132;

  logic        edge_first;
  logic        accept_first;
  logic        accept_second;
  logic        good_first;
  logic        pending_next;
  logic        stray_first;
  logic        frame_done;
  logic        frame_error;
  logic        first_config;
  logic        first_header_clock;
  logic [2:0]  in_flight;
  logic [2:0]  in_flight_next;
  logic        response_taken_last;
  logic        room;
  logic        ready_next;

  logic [2:0]  token_valid;
  logic [2:0]  token_config;
  logic [2:0]  token_error;
  logic        entry_write;
  logic        entry_write_config;
  logic        entry_write_error;
  logic [3:0]  read_select;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        entry_available;

  logic [CHANNELS-1:0] entry_channel_valid [ENTRIES];
  logic [RESULT_GROUP-1:0] entry_result [ENTRIES][CHANNELS];
  logic [ENTRIES-1:0]  entry_config;
  logic [ENTRIES-1:0]  entry_error;
  logic [ENTRIES-1:0]  entry_conflict;

  logic        response_taken;
  logic        load_hold;
  logic        load_head;
  logic        showing_first;
  logic        output_first;
  logic        load_output;
  logic        output_valid_next;

  // Mark the clk_half edge that takes first beats
  // The register loads only at the odd edges, so it is stable at every clk_half
  // edge and zero-delay simulation samples the same value as the silicon.
  always_ff @(posedge clk_fold) begin
    if (~phase[0]) begin
      edge_first <= phase[1];
    end
  end

  assign accept_first = fab_req_valid & fab_req_ready & edge_first;
  assign accept_second = fab_req_valid & fab_req_ready & ~edge_first;
  assign good_first = accept_first & ~fab_req_last;
  assign pending_next = (request_pending | good_first) & ~accept_second;

  // Track framing
  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      request_pending <= 1'b0;
      stray_first <= 1'b0;
      frame_done <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      request_pending <= pending_next;
      stray_first <= accept_first & fab_req_last;
      frame_done <= ~edge_first & (accept_second | stray_first);
      frame_error <= ~edge_first & (stray_first | (accept_second & ~fab_req_last));
    end
  end

  assign frame_operation = frame_done & ~frame_error & ~first_config;
  assign frame_configure = frame_done & ~frame_error & first_config;

  // Count frames without a taken response
  assign response_taken_last = fab_rsp_valid & fab_rsp_last & fab_rsp_ready;
  assign in_flight_next = in_flight + {2'd0, accept_first} - {2'd0, response_taken_last};

  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Decide ready for the next clk_half interval
  // The response buffer holds five frames, so a first beat is taken only while
  // at most four frames await their last response beat. Room is decided at the
  // edges that take no first beat, so only the response side counts here.
  assign room = (in_flight <= 3'd4) | response_taken_last;

  always_comb begin
    if (edge_first) begin
      ready_next = pending_next;
    end else begin
      ready_next = ~pending_next & room;
    end
  end

  // Drop ready on warn
  always_ff @(posedge clk_half) begin
    if (logic_reset | warn) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= ready_next;
    end
  end

  // Show the boundary phase
  always_ff @(posedge clk_half) begin
    fab_phase <= edge_first;
  end

  // Capture the first beat header
  mfe_clock_gate u_first_header_gate (
    .clk(clk_half),
    .enable(accept_first),
    .test_enable(scan_en),
    .gated_clk(first_header_clock)
  );

  always_ff @(posedge first_header_clock) begin
    first_context <= fab_req_context;
    first_ticks <= fab_req_ticks;
    first_config <= fab_req_config;
  end

  // Capture both beats by lane group
  for (genvar g = 0; g < CHANNELS; g++) begin : g_request_group
    logic                  first_clock;
    logic                  second_clock;
    logic [LANE_GROUP-1:0] first_lanes;
    logic [LANE_GROUP-1:0] second_lanes;

    mfe_clock_gate u_first_gate (
      .clk(clk_half),
      .enable(accept_first),
      .test_enable(scan_en),
      .gated_clk(first_clock)
    );

    mfe_clock_gate u_second_gate (
      .clk(clk_half),
      .enable(accept_second),
      .test_enable(scan_en),
      .gated_clk(second_clock)
    );

    always_ff @(posedge first_clock) begin
      first_lanes <= {fab_req_write[4*g +: 4], fab_req_be[16*g +: 16], fab_req_wdata[128*g +: 128], fab_req_addr[32*g +: 32]};
    end

    always_ff @(posedge second_clock) begin
      second_lanes <= {fab_req_write[4*g +: 4], fab_req_be[16*g +: 16], fab_req_wdata[128*g +: 128], fab_req_addr[32*g +: 32]};
    end

    assign first_addr[32*g +: 32] = first_lanes[31:0];
    assign first_wdata[128*g +: 128] = first_lanes[159:32];
    assign first_be[16*g +: 16] = first_lanes[175:160];
    assign first_write[4*g +: 4] = first_lanes[179:176];
    assign second_addr[32*g +: 32] = second_lanes[31:0];
    assign second_wdata[128*g +: 128] = second_lanes[159:32];
    assign second_be[16*g +: 16] = second_lanes[175:160];
    assign second_write[4*g +: 4] = second_lanes[179:176];
  end

  // Carry the frame kind to the result edge
  // The frame done at 4n+2 reaches the last clk_half stage at 4n+8 and the fold
  // register at 4n+10, so the entry is written at 4n+11 with the channel results.
  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      token_valid <= 3'd0;
      token_config <= 3'd0;
      token_error <= 3'd0;
    end else begin
      token_valid <= {token_valid[1:0], frame_done};
      token_config <= {token_config[1:0], frame_configure};
      token_error <= {token_error[1:0], frame_done & frame_error};
    end
  end

  always_ff @(posedge clk_fold) begin
    if (logic_reset) begin
      entry_write <= 1'b0;
      entry_write_config <= 1'b0;
      entry_write_error <= 1'b0;
    end else begin
      entry_write <= token_valid[2] & (phase == 2'd1);
      entry_write_config <= token_config[2];
      entry_write_error <= token_error[2];
    end
  end

  // Write the response entry at 4n+11
  // Every result group is written, and the channel valid flags mask the groups
  // at the output, which keeps the channel pins off the clock-gate enables.
  assign write_index = write_pointer[1:0];
  assign read_index = read_pointer[1:0];

  // Advance the write pointer
  // logic_reset clears it at the clk_half edge after logic_reset rises, where every response
  // register that compares it with the read pointer is cleared as well.
  always_ff @(posedge clk_fold) begin
    if (logic_reset) begin
      write_pointer <= 3'd0;
    end else if (entry_write) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                select;
    logic [CHANNELS-1:0] channel_valid;
    logic                config_flag;
    logic                error_flag;
    logic                conflict_flag;

    assign select = entry_write & (write_index == 2'(e));

    always_ff @(posedge clk_fold) begin
      if (select) begin
        channel_valid <= result_valid;
        config_flag <= entry_write_config;
        error_flag <= entry_write_error;
        conflict_flag <= |(result_conflict & result_valid);
      end
    end

    assign entry_channel_valid[e] = channel_valid;
    assign entry_config[e] = config_flag;
    assign entry_error[e] = error_flag;
    assign entry_conflict[e] = conflict_flag;

    for (genvar g = 0; g < CHANNELS; g++) begin : g_channel
      logic                    result_clock;
      logic [RESULT_GROUP-1:0] result;

      mfe_clock_gate u_result_gate (
        .clk(clk_fold),
        .enable(select),
        .test_enable(scan_en),
        .gated_clk(result_clock)
      );

      always_ff @(posedge result_clock) begin
        result <= {result_updated[8*g +: 8], result_data[256*g +: 256]};
      end

      assign entry_result[e][g] = result;
    end
  end

  // Move beats toward the output register
  // The head entry gives beat 0 to the output register and beat 1 to the hold
  // register in one edge, so four entries, the hold and the output register
  // cover the five frames that ready admits.
  assign entry_available = write_pointer != read_pointer;
  assign response_taken = fab_rsp_valid & fab_rsp_ready;
  assign showing_first = fab_rsp_valid & ~fab_rsp_last;
  assign load_hold = showing_first & fab_rsp_ready;
  assign load_head = (~fab_rsp_valid | (fab_rsp_last & fab_rsp_ready)) & entry_available;
  assign load_output = fab_rsp_ready ? (showing_first | entry_available) : (~fab_rsp_valid & entry_available);
  assign output_valid_next = load_hold | load_head | (fab_rsp_valid & ~response_taken);

  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      read_pointer <= 3'd0;
      read_select <= 4'b0001;
    end else if (load_head) begin
      read_pointer <= read_pointer + 3'd1;
      read_select <= {read_select[2:0], read_select[3]};
    end
  end

  always_ff @(posedge clk_half) begin
    if (logic_reset | warn) begin
      fab_rsp_valid <= 1'b0;
    end else begin
      fab_rsp_valid <= output_valid_next;
    end
  end

  // Keep a copy of the beat-0 state for the wide output select
  always_ff @(posedge clk_half) begin
    if (logic_reset | warn) begin
      output_first <= 1'b0;
    end else begin
      output_first <= load_head | (showing_first & ~fab_rsp_ready);
    end
  end

  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      fab_rsp_last <= 1'b0;
    end else if (load_hold) begin
      fab_rsp_last <= 1'b1;
    end else if (load_head) begin
      fab_rsp_last <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (logic_reset) begin
      fab_rsp_config <= 1'b0;
      fab_rsp_frame_error <= 1'b0;
      fab_rsp_conflict <= 1'b0;
    end else if (load_head) begin
      fab_rsp_config <= |(read_select & entry_config);
      fab_rsp_frame_error <= |(read_select & entry_error);
      fab_rsp_conflict <= |(read_select & entry_conflict);
    end
  end

  // Check the room accounting
  assert property (@(posedge clk_half) disable iff (logic_reset !== 1'b0) in_flight <= 3'd5);
  assert property (@(posedge clk_fold) disable iff (logic_reset !== 1'b0) entry_write |-> (write_index != read_index) | (write_pointer[2] == read_pointer[2]));

  for (genvar g = 0; g < CHANNELS; g++) begin : g_response_group
    logic                  hold_clock;
    logic                  output_clock;
    logic [ENTRIES-1:0]    head_valid;
    logic [RESULT_GROUP-1:0] head;
    logic [BEAT_GROUP-1:0] head_first;
    logic [BEAT_GROUP-1:0] head_second;
    logic [BEAT_GROUP-1:0] hold;
    logic [BEAT_GROUP-1:0] beat;

    // Select the head and mask groups whose channel sent no results
    always_comb begin
      head = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_valid[e] = read_select[e] & entry_channel_valid[e][g];
        head = head | ({RESULT_GROUP{head_valid[e]}} & entry_result[e][g]);
      end
    end

    assign head_first = {head[259:256], head[127:0]};
    assign head_second = {head[263:260], head[255:128]};

    mfe_clock_gate u_hold_gate (
      .clk(clk_half),
      .enable(load_head),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold <= head_second;
    end

    mfe_clock_gate u_output_gate (
      .clk(clk_half),
      .enable(load_output),
      .test_enable(scan_en),
      .gated_clk(output_clock)
    );

    // Select by state alone to keep fab_rsp_ready off the data path
    always_ff @(posedge output_clock) begin
      beat <= output_first ? hold : head_first;
    end

    assign fab_rsp_data[128*g +: 128] = beat[127:0];
    assign fab_rsp_updated[4*g +: 4] = beat[131:128];
  end

endmodule
