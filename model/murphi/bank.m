-- Merge bank model

const
  WORDS: 2;
  LANES: 2;
  WARN_EDGES: 2;
  CLEAR_ON_RESET: true;
  WIDTH_MASK: true;
  PAIR_0_PRE_STEP: true;

type
  Word: 0..WORDS - 1;
  Lane: 0..LANES - 1;
  Width: 1..LANES;
  Bit: 0..1;
  Data: array [Lane] of Bit;
  Mode: enum { READ_FIRST, WRITE_FIRST, NO_CHANGE };
  Operation: record
    word: Word;
    write: boolean;
    offset: Lane;
    width: Width;
    enable: array [Lane] of boolean;
    data: Data;
    mode: Mode;
  end;
  Result: record
    data: Data;
    updated: boolean;
  end;
  Cycle: 0..3;
  OpCode: 0..239;

var
  -- edge of the next fold cycle: 0 pair 0 read, 1 pair 0 write, 2 pair 1 read, 3 pair 1 write
  cycle: Cycle;
  step_ops: 0..2;
  warn: boolean;
  warn_count: 0..WARN_EDGES;

  -- macro
  mem: array [Word] of Data;
  read_data: Data;

  -- pipeline
  pair_valid: boolean;
  pair: Operation;
  forward_select: boolean;
  forward_valid: boolean;
  forward_word: Word;
  forward_data: Data;
  first_valid: boolean;
  first_word: Word;
  first_base: Data;

  -- sequential reference
  reference: array [Word] of Data;
  pre_step: array [Word] of Data;

-- Extract a field, zero past the last byte
function Field(word: Data; offset: Lane; width: Width): Data;
var
  field: Data;
begin
  for i: Lane do
    if i < width & offset + i < LANES then
      field[i] := word[offset + i];
    else
      field[i] := 0;
    end;
  end;
  return field;
end;

-- Rotate the write data and merge enabled bytes
function Merge(base: Data; op: Operation): Data;
var
  merged: Data;
begin
  merged := base;
  for i: Lane do
    if op.enable[i] & (i < op.width | !WIDTH_MASK) & op.offset + i < LANES then
      merged[op.offset + i] := op.data[i];
    end;
  end;
  return merged;
end;

-- Word byte j belongs to the op when its field byte j - offset is written
function Owned(op: Operation; j: Lane): boolean;
begin
  if !op.write | j < op.offset then
    return false;
  end;
  if j - op.offset >= op.width then
    return false;
  end;
  return op.enable[j - op.offset];
end;

function Zero(): Data;
var
  zero: Data;
begin
  for i: Lane do
    zero[i] := 0;
  end;
  return zero;
end;

-- Result of the pipeline from its merge base, merged word and pre-step word
function PipelineResult(op: Operation; base: Data; merged: Data; pre: Data): Result;
var
  result: Result;
begin
  result.updated := true;
  switch op.mode
  case READ_FIRST:
    result.data := Field(pre, op.offset, op.width);
  case WRITE_FIRST:
    result.data := Field(merged, op.offset, op.width);
  case NO_CHANGE:
    if op.write then
      result.data := Zero();
      result.updated := false;
    else
      result.data := Field(base, op.offset, op.width);
    end;
  end;
  return result;
end;

-- Result of the op applied in ascending order to the reference
function ReferenceResult(op: Operation; before: Data; after: Data; step_start: Data): Result;
var
  result: Result;
begin
  result.updated := true;
  if op.mode = READ_FIRST then
    result.data := Field(step_start, op.offset, op.width);
  elsif op.mode = WRITE_FIRST then
    result.data := Field(after, op.offset, op.width);
  elsif !op.write then
    result.data := Field(before, op.offset, op.width);
  else
    result.data := Zero();
    result.updated := false;
  end;
  return result;
end;

-- Decode an op: mode, word, offset, width, then 0 for a read or 1 + write code. A write code has one
-- base-3 digit per field byte (0 not enabled, 1 writes 0, 2 writes 1), so no two codes build the same op.
function MakeOp(code: OpCode): Operation;
var
  op: Operation;
  rest: 0..239;
  lanes: 0..9;
begin
  rest := code;
  switch rest % 3
  case 0: op.mode := READ_FIRST;
  case 1: op.mode := WRITE_FIRST;
  else op.mode := NO_CHANGE;
  end;
  rest := rest / 3;
  op.word := rest % 2;
  rest := rest / 2;
  op.offset := rest % 2;
  rest := rest / 2;
  op.width := rest % 2 + 1;
  lanes := rest / 2;
  op.write := lanes != 0;
  if lanes != 0 then
    lanes := lanes - 1;
  end;
  for i: Lane do
    op.enable[i] := op.write & lanes % 3 != 0;
    if op.write & lanes % 3 = 2 then
      op.data[i] := 1;
    else
      op.data[i] := 0;
    end;
    lanes := lanes / 3;
  end;
  return op;
end;

procedure ClearPair();
begin
  pair_valid := false;
  undefine pair;
  forward_select := false;
end;

procedure ClearForward();
begin
  forward_valid := false;
  undefine forward_word;
  undefine forward_data;
end;

procedure ClearFirst();
begin
  first_valid := false;
  undefine first_word;
  undefine first_base;
end;

-- Count edges from warn to logic reset
procedure AdvanceWarn();
begin
  if warn & warn_count < WARN_EDGES then
    warn_count := warn_count + 1;
  end;
end;

-- Start from any memory contents
ruleset w0: 0..3; w1: 0..3 do
startstate "memory contents"
begin
  mem[0][0] := w0 % 2;
  mem[0][1] := w0 / 2;
  mem[1][0] := w1 % 2;
  mem[1][1] := w1 / 2;
  reference := mem;
  undefine pre_step;
  read_data := Zero();
  cycle := 0;
  step_ops := 0;
  warn := false;
  undefine warn_count;
  ClearPair();
  ClearForward();
  ClearFirst();
end;
end;

-- Read the macro unless the previous pair forwards the word
procedure ReadEdge(op: Operation);
begin
  pair_valid := true;
  pair := op;
  forward_select := forward_valid & forward_word = op.word;
  if !forward_select & !warn then
    read_data := mem[op.word];
  end;
end;

-- Bind the step's first op to pair 0
ruleset ops: 1..2; code: OpCode do
rule "pair 0 read edge"
  cycle = 0 & !(warn & warn_count = WARN_EDGES)
==>
begin
  step_ops := ops;
  pre_step := reference;
  ReadEdge(MakeOp(code));
  cycle := 1;
  AdvanceWarn();
end;
end;

ruleset code: OpCode do
rule "pair 1 read edge"
  cycle = 2 & step_ops = 2 & !(warn & warn_count = WARN_EDGES)
==>
begin
  ReadEdge(MakeOp(code));
  cycle := 3;
  AdvanceWarn();
end;
end;

rule "idle read edge"
  (cycle = 0 | (cycle = 2 & step_ops < 2)) & !(warn & warn_count = WARN_EDGES)
==>
begin
  if cycle = 0 then
    step_ops := 0;
    pre_step := reference;
  end;
  ClearPair();
  cycle := cycle + 1;
  AdvanceWarn();
end;

rule "raise warn"
  !warn
==>
begin
  warn := true;
  warn_count := 0;
end;

-- Write edge of a pair
rule "write edge"
  (cycle = 1 | cycle = 3)
  & !(warn & warn_count = WARN_EDGES)
==>
var
  base: Data;
  merged: Data;
  pre: Data;
  old_word: Data;
  mem_before: array [Word] of Data;
  before: Data;
  after: Data;
  got: Result;
  want: Result;
begin
  if pair_valid then
    -- merge on the selected base
    if forward_select then
      base := forward_data;
    else
      base := read_data;
    end;
    merged := Merge(base, pair);
    if cycle = 1 then
      pre := base;
      first_valid := true;
      first_word := pair.word;
      first_base := base;
    elsif PAIR_0_PRE_STEP & first_valid & first_word = pair.word then
      pre := first_base;
    else
      pre := base;
    end;
    got := PipelineResult(pair, base, merged, pre);

    -- write the macro, blocked by warn
    mem_before := mem;
    if pair.write & !warn then
      old_word := mem[pair.word];
      mem[pair.word] := merged;
      read_data := old_word;
    end;

    -- load the forwarding register, also for a read
    forward_valid := true;
    forward_word := pair.word;
    forward_data := merged;

    -- check against the sequential reference
    if !warn then
      before := reference[pair.word];
      after := before;
      for j: Lane do
        if Owned(pair, j) then
          after[j] := pair.data[j - pair.offset];
        end;
      end;
      want := ReferenceResult(pair, before, after, pre_step[pair.word]);
      reference[pair.word] := after;
      for w: Word do
        for j: Lane do
          if mem[w][j] != mem_before[w][j] & (w != pair.word | !Owned(pair, j)) then
            error "write outside its own field";
          end;
        end;
      end;
      if got != want then
        error "result differs from the sequential reference";
      end;
      if mem != reference then
        error "memory differs from the sequential reference";
      end;
    end;
  else
    ClearForward();
  end;
  ClearPair();

  -- close the step
  if cycle = 3 then
    ClearFirst();
    undefine pre_step;
    step_ops := 0;
    cycle := 0;
  else
    cycle := cycle + 1;
  end;
  AdvanceWarn();
end;

-- Logic reset discards the step and keeps the macro
rule "logic reset"
  warn & warn_count = WARN_EDGES
==>
begin
  ClearPair();
  ClearFirst();
  if CLEAR_ON_RESET then
    ClearForward();
  end;
  if mem != reference then
    error "reset left a partial write outside the step prefix";
  end;
  undefine pre_step;
  step_ops := 0;
  cycle := 0;
  warn := false;
  undefine warn_count;
end;

invariant "memory matches the reference between steps"
  cycle != 0 | warn | mem = reference;

invariant "forwarding register holds the macro word"
  !forward_valid | warn | forward_data = mem[forward_word];

liveness "steps keep completing"
  cycle = 0 & !warn;
