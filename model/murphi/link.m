-- Fabric link model

const
  ENTRIES: 5;
  QUIET_EDGES: 16;
  RESTART_COUNT: 2;
  RELEASE_COUNT: 10;
  STRICT_WARN: false;
  WARN_HOLD: true;

type
  Phase: 0..3;
  Frame: enum { NO_FRAME, OP0, OP1, CONFIG, FRAME_ERROR };
  Beat: enum { NO_BEAT, FIRST_OP0, FIRST_OP1, FIRST_CONFIG, SECOND };
  Output: enum { IDLE, FIRST_BEAT, SECOND_BEAT };
  Entry: 0..ENTRIES - 1;
  Count: 0..ENTRIES;

var
  -- divider and reset pipeline
  phase: Phase;
  rst_stage1: boolean;
  rst_stage2: boolean;
  warn: boolean;
  trigger_1: boolean;
  trigger_2: boolean;
  logic_reset: boolean;
  releasing: boolean;
  release_count: 0..RELEASE_COUNT;

  -- block request side
  req_ready: boolean;
  pending: Frame;
  frame_done: Frame;
  channel: array [0..1] of Frame;

  -- block response side
  buffer: array [Entry] of Frame;
  buffer_count: Count;
  in_flight: Count;
  output: Output;
  pressure: boolean;

  -- fabric side
  expected: array [Entry] of Frame;
  expected_count: Count;
  router_pending: boolean;
  half_received: boolean;
  quiet: 0..QUIET_EDGES;

function FrameOf(beat: Beat): Frame;
begin
  switch beat
  case FIRST_OP0: return OP0;
  case FIRST_OP1: return OP1;
  case FIRST_CONFIG: return CONFIG;
  else return FRAME_ERROR;
  end;
end;

procedure ClearBuffer();
begin
  for i: Entry do
    undefine buffer[i];
  end;
  buffer_count := 0;
end;

procedure ClearExpected();
begin
  for i: Entry do
    undefine expected[i];
  end;
  expected_count := 0;
  router_pending := false;
  half_received := false;
end;

-- Record a request beat as the fabric sees it
procedure RouterRequest(beat: Beat; first_slot: boolean);
begin
  if first_slot then
    if router_pending then
      error "block took a first beat while a frame was open";
    end;
    if expected_count = ENTRIES then
      error "block took a frame beyond its response room";
    end;
    if beat = SECOND then
      expected[expected_count] := FRAME_ERROR;
    else
      expected[expected_count] := FrameOf(beat);
    end;
    expected_count := expected_count + 1;
    router_pending := beat != SECOND;
  else
    if !router_pending then
      error "block took a second beat without a first";
    end;
    if beat != SECOND then
      expected[expected_count - 1] := FRAME_ERROR;
    end;
    router_pending := false;
  end;
end;

-- Check a response beat against the oldest open frame
procedure RouterResponse(frame: Frame; last: boolean);
begin
  if expected_count = 0 | (expected_count = 1 & router_pending) then
    error "response without a complete frame";
  end;
  if frame != expected[0] then
    error "response out of order";
  end;
  if !last then
    if half_received then
      error "first response beat repeated";
    end;
    half_received := true;
  else
    if !half_received then
      error "second response beat without a first";
    end;
    for i: Entry do
      if i + 1 < expected_count then
        expected[i] := expected[i + 1];
      else
        undefine expected[i];
      end;
    end;
    expected_count := expected_count - 1;
    half_received := false;
  end;
end;

-- Compare the block's open frames with the fabric's
function Matches(): boolean;
var
  order: array [0..ENTRIES + 3] of Frame;
  count: 0..ENTRIES + 4;
begin
  count := 0;
  for i: Entry do
    if i < buffer_count then
      order[count] := buffer[i];
      count := count + 1;
    end;
  end;
  if channel[1] != NO_FRAME then
    order[count] := channel[1];
    count := count + 1;
  end;
  if channel[0] != NO_FRAME then
    order[count] := channel[0];
    count := count + 1;
  end;
  if frame_done != NO_FRAME then
    order[count] := frame_done;
    count := count + 1;
  end;
  if pending != NO_FRAME then
    order[count] := pending;
    count := count + 1;
  end;
  if count != expected_count | count != in_flight then
    return false;
  end;
  if router_pending != (pending != NO_FRAME) then
    return false;
  end;
  for i: Entry do
    if i < count & order[i] != expected[i] then
      return false;
    end;
  end;
  return true;
end;

-- Start in reset at any phase
ruleset start_phase: Phase do
startstate "power on"
begin
  phase := start_phase;
  rst_stage1 := false;
  rst_stage2 := false;
  warn := true;
  trigger_1 := true;
  trigger_2 := true;
  logic_reset := true;
  releasing := true;
  release_count := 0;
  req_ready := false;
  pending := NO_FRAME;
  frame_done := NO_FRAME;
  channel[0] := NO_FRAME;
  channel[1] := NO_FRAME;
  ClearBuffer();
  in_flight := 0;
  output := IDLE;
  pressure := false;
  ClearExpected();
  quiet := QUIET_EDGES;
end;
end;

ruleset rst_n: boolean; beat: Beat; rsp_ready: boolean do
rule "fold edge"
  true
==>
var
  trigger: boolean;
  old_warn: boolean;
  old_reset: boolean;
  restart: boolean;
  release_done: boolean;
  next_phase: Phase;
  half_edge: boolean;
  step_edge: boolean;
  capture_edge: boolean;
  request_taken: boolean;
  response_taken: boolean;
  head: Frame;
begin
  -- sample pre-edge values
  trigger := !rst_stage2;
  old_warn := warn;
  old_reset := logic_reset;
  restart := releasing & rst_stage2 & release_count = RESTART_COUNT;
  release_done := releasing & rst_stage2 & release_count = RELEASE_COUNT;
  if restart then
    next_phase := 0;
  else
    next_phase := (phase + 1) % 4;
  end;
  half_edge := (next_phase = 0 | next_phase = 2) & (phase = 1 | phase = 3);
  step_edge := next_phase = 0 & (phase = 2 | phase = 3);
  capture_edge := next_phase = 3;
  request_taken := half_edge & req_ready & beat != NO_BEAT;
  response_taken := half_edge & output != IDLE & rsp_ready;
  if output != IDLE then
    head := buffer[0];
  else
    head := NO_FRAME;
  end;

  -- check transfers against reset
  if request_taken & old_reset then
    error "request beat accepted in reset";
  end;
  if response_taken & old_reset then
    error "response beat taken in reset";
  end;
  if STRICT_WARN & old_warn & (request_taken | response_taken) then
    error "transfer while warned";
  end;

  -- observe the link from the fabric
  if quiet = 0 then
    if request_taken then
      RouterRequest(beat, next_phase = 0);
    end;
    if response_taken then
      RouterResponse(head, output = SECOND_BEAT);
    end;
  end;
  if half_edge & output != IDLE & !rsp_ready then
    pressure := true;
  end;

  -- launch the bundle and capture results
  if step_edge then
    channel[1] := channel[0];
    channel[0] := frame_done;
    frame_done := NO_FRAME;
  end;
  if capture_edge & channel[1] != NO_FRAME then
    if buffer_count = ENTRIES then
      error "response buffer overflow";
    end;
    buffer[buffer_count] := channel[1];
    buffer_count := buffer_count + 1;
    channel[1] := NO_FRAME;
  end;

  -- frame the request beat
  if request_taken then
    if next_phase = 0 then
      if pending != NO_FRAME then
        error "first-beat slot open while a first beat waits";
      end;
      if in_flight = ENTRIES then
        error "frame accepted without response room";
      end;
      in_flight := in_flight + 1;
      if beat = SECOND then
        if frame_done != NO_FRAME then
          error "two frames end in one step";
        end;
        frame_done := FRAME_ERROR;
      else
        pending := FrameOf(beat);
      end;
    else
      if pending = NO_FRAME then
        error "second beat accepted without a first";
      end;
      if frame_done != NO_FRAME then
        error "two frames end in one step";
      end;
      if beat = SECOND then
        frame_done := pending;
      else
        frame_done := FRAME_ERROR;
      end;
      pending := NO_FRAME;
    end;
  end;

  -- send response beats in order
  if response_taken then
    if output = FIRST_BEAT then
      output := SECOND_BEAT;
    else
      for i: Entry do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        else
          undefine buffer[i];
        end;
      end;
      buffer_count := buffer_count - 1;
      in_flight := in_flight - 1;
      output := IDLE;
    end;
  end;
  if half_edge then
    if output = IDLE & buffer_count > 0 then
      output := FIRST_BEAT;
    end;
    if old_warn then
      output := IDLE;
    end;
  end;

  -- decide request ready, counting a response pair completed at this edge as answered
  if half_edge & next_phase = 2 then
    req_ready := pending = NO_FRAME & !old_warn & !old_reset & in_flight < ENTRIES;
    if !pressure & pending = NO_FRAME & !old_warn & !old_reset & !req_ready then
      error "full rate lost with the response side always ready";
    end;
  end;
  if half_edge & next_phase = 0 then
    req_ready := pending != NO_FRAME & !old_warn & !old_reset;
  end;

  -- apply the logic reset
  if old_reset then
    pending := NO_FRAME;
    frame_done := NO_FRAME;
    channel[0] := NO_FRAME;
    channel[1] := NO_FRAME;
    ClearBuffer();
    in_flight := 0;
    output := IDLE;
    pressure := false;
    if half_edge then
      req_ready := false;
    end;
  end;

  -- advance the reset pipeline
  -- Hold warn until logic_reset has risen. Without the hold a one-cycle rst_n pulse drops warn for
  -- two fold cycles, and a clk_half edge in that gap raises ready again just as the logic enters reset.
  if WARN_HOLD then
    warn := trigger | trigger_1 | trigger_2 | old_reset;
  else
    warn := trigger | old_reset;
  end;
  if trigger_2 then
    logic_reset := true;
  elsif release_done then
    logic_reset := false;
  end;
  trigger_2 := trigger_1;
  trigger_1 := trigger;
  if trigger then
    releasing := true;
    release_count := 0;
  elsif release_done then
    releasing := false;
    undefine release_count;
  elsif releasing & rst_stage2 then
    release_count := release_count + 1;
  end;
  rst_stage2 := rst_stage1;
  rst_stage1 := rst_n;
  phase := next_phase;

  -- forget open frames from the assertion of rst_n to the first possible beat
  if !rst_n then
    quiet := QUIET_EDGES;
  elsif quiet > 0 then
    quiet := quiet - 1;
  end;
  if quiet > 0 then
    ClearExpected();
  end;
end;
end;

invariant "fabric and block agree on open frames"
  quiet > 0 | Matches();

invariant "response room covers every open frame"
  in_flight <= ENTRIES & buffer_count <= in_flight;

invariant "ready is low in reset"
  logic_reset -> !req_ready;

liveness "link drains"
  in_flight = 0 & !logic_reset & !warn;
