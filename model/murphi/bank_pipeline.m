-- one bank, two records, two dies, two line pointers
const
  RECORDS: 2;
  DIES: 2;
  PTRS: 2;
  EPOCHS: 4;
  CQ_DEPTH: 3;
  PARTIALS: 4;

type
  index_t: scalarset(RECORDS);
  die_t: scalarset(DIES);
  ptr_t: scalarset(PTRS);
  epoch_t: 0..EPOCHS-1;
  state_t: 0..4;
  mask_t: array [die_t] of boolean;

  record_t: record
    status: enum { IDLE, OPEN, DONE };
    epoch: epoch_t;
    expect: mask_t;
    received: mask_t;
    state: state_t;
    line: boolean;
    ptr: ptr_t;
  end;

  partial_t: record
    valid: boolean;
    index: index_t;
    die: die_t;
    epoch: epoch_t;
    expect: mask_t;
    state: state_t;
    line: boolean;
    ptr: ptr_t;
  end;

  stage_t: record
    partial: partial_t;
    rec: record_t;
  end;

var
  memory: array [index_t] of record_t;
  reference: array [index_t] of record_t;
  sram_out: record_t;
  b0: partial_t;
  read_stage: partial_t;
  b1: stage_t;
  b2: stage_t;
  w: stage_t;
  cq: array [0..CQ_DEPTH-1] of ptr_t;
  cq_line: array [0..CQ_DEPTH-1] of boolean;
  cq_count: 0..CQ_DEPTH;
  free: array [ptr_t] of boolean;
  budget: 0..PARTIALS;

-- record helpers
function newer(partial: epoch_t; current: epoch_t): boolean;
var distance: epoch_t;
begin
  distance := (partial + EPOCHS - current) % EPOCHS;
  return distance >= 1 & distance <= EPOCHS/2 - 1;
end;

function mask_equal(a: mask_t; b: mask_t): boolean;
begin
  for d: die_t do
    if a[d] != b[d] then return false; end;
  end;
  return true;
end;

function same_record(a: record_t; b: record_t): boolean;
begin
  if a.status != b.status then return false; end;
  if a.status = IDLE then return true; end;
  if a.epoch != b.epoch | a.state != b.state | a.line != b.line then return false; end;
  if !mask_equal(a.expect, b.expect) | !mask_equal(a.received, b.received) then return false; end;
  if a.line then
    if a.ptr != b.ptr then return false; end;
  end;
  return true;
end;

procedure release(p: ptr_t);
begin
  assert !free[p] "pointer freed twice";
  free[p] := true;
end;

-- merge rules, one partial against the newest record
procedure merge(x: partial_t; var r: record_t);
var opens: boolean; merges: boolean;
begin
  opens := r.status = IDLE;
  if !opens then opens := newer(x.epoch, r.epoch); end;
  merges := false;
  if opens & !x.expect[x.die] then
    -- protocol error, dropped
  elsif opens then
    if r.status = OPEN & r.line then release(r.ptr); end;
    r.status := OPEN;
    r.epoch := x.epoch;
    r.expect := x.expect;
    for d: die_t do r.received[d] := false; end;
    r.state := 0;
    r.line := false;
    undefine r.ptr;
    merges := true;
  elsif x.epoch = r.epoch & r.expect[x.die] & !r.received[x.die] then
    merges := true;
  end;

  if merges then
    r.received[x.die] := true;
    if x.state > r.state then r.state := x.state; end;
    if x.line then
      if r.line then
        release(x.ptr);
      else
        r.line := true;
        r.ptr := x.ptr;
      end;
    end;
    if mask_equal(r.received, r.expect) then
      r.status := DONE;
      assert cq_count < CQ_DEPTH "completion queue overflow";
      cq_line[cq_count] := r.line;
      if r.line then cq[cq_count] := r.ptr; end;
      cq_count := cq_count + 1;
      r.line := false;
      undefine r.ptr;
    end;
  elsif x.line then
    release(x.ptr);
  end;
end;

-- partials whose summary is not yet queued
function unqueued(): 0..3;
var n: 0..3;
begin
  n := 0;
  if b0.valid then n := n + 1; end;
  if read_stage.valid then n := n + 1; end;
  if b1.partial.valid then n := n + 1; end;
  return n;
end;

function admits(pop: boolean): boolean;
var leaving: 0..1;
begin
  leaving := 0;
  if pop & cq_count > 0 then leaving := 1; end;
  return cq_count - leaving + unqueued() + 1 <= CQ_DEPTH;
end;

-- one clock edge
procedure edge(incoming: partial_t; pop: boolean);
var source: record_t; captured: record_t; merged: record_t; next_out: record_t;
begin
  -- egress takes the queue head
  if pop & cq_count > 0 then
    if cq_line[0] then release(cq[0]); end;
    for k: 0..CQ_DEPTH-1 do
      if k < CQ_DEPTH-1 then
        if isundefined(cq[k+1]) then undefine cq[k]; else cq[k] := cq[k+1]; end;
        if isundefined(cq_line[k+1]) then undefine cq_line[k]; else cq_line[k] := cq_line[k+1]; end;
      end;
    end;
    undefine cq[CQ_DEPTH-1];
    undefine cq_line[CQ_DEPTH-1];
    cq_count := cq_count - 1;
  end;

  -- B1 to B2, with the B2 self-forward
  if b1.partial.valid then
    if b2.partial.valid & b2.partial.index = b1.partial.index then
      source := b2.rec;
    else
      source := b1.rec;
    end;
    if !same_record(source, reference[b1.partial.index]) then
      error "merge reads a record older than the newest";
    end;
    merged := source;
    merge(b1.partial, merged);
    reference[b1.partial.index] := merged;
  end;

  -- SRAM read stage to B1, forwarding B2 ahead of W
  if read_stage.valid then
    if b2.partial.valid & b2.partial.index = read_stage.index then
      captured := b2.rec;
    elsif w.partial.valid & w.partial.index = read_stage.index then
      captured := w.rec;
    else
      captured := sram_out;
    end;
  end;

  -- SRAM read and write at this edge
  if b0.valid then
    if b2.partial.valid & b2.partial.index = b0.index then
      undefine next_out;
    else
      next_out := memory[b0.index];
    end;
  end;
  if b2.partial.valid then
    memory[b2.partial.index] := b2.rec;
  end;
  sram_out := next_out;

  -- registers advance
  if b2.partial.valid then
    w := b2;
  else
    undefine w;
    w.partial.valid := false;
  end;
  if b1.partial.valid then
    b2.partial := b1.partial;
    b2.rec := merged;
  else
    undefine b2;
    b2.partial.valid := false;
  end;
  if read_stage.valid then
    b1.partial := read_stage;
    b1.rec := captured;
  else
    undefine b1;
    b1.partial.valid := false;
  end;
  read_stage := b0;
  b0 := incoming;
end;

startstate
begin
  for i: index_t do
    memory[i].status := IDLE;
    reference[i].status := IDLE;
  end;
  b0.valid := false;
  read_stage.valid := false;
  b1.partial.valid := false;
  b2.partial.valid := false;
  w.partial.valid := false;
  cq_count := 0;
  for p: ptr_t do free[p] := true; end;
  budget := PARTIALS;
end;

-- clock edges
ruleset pop: boolean do
  rule "edge without a partial"
    pop -> cq_count > 0
  ==>
  var x: partial_t;
  begin
    x.valid := false;
    edge(x, pop);
  end;
end;

-- a partial names either its own die alone or both dies
ruleset i: index_t; d: die_t; e: 0..1; both: boolean; pop: boolean do
  rule "edge with a clean partial"
    budget > 0 & admits(pop) & (pop -> cq_count > 0)
  ==>
  var x: partial_t;
  begin
    budget := budget - 1;
    x.valid := true;
    x.index := i;
    x.die := d;
    x.epoch := e;
    for other: die_t do x.expect[other] := both | other = d; end;
    x.state := 1;
    x.line := false;
    edge(x, pop);
  end;

  ruleset p: ptr_t do
    rule "edge with a dirty partial"
      budget > 0 & admits(pop) & (pop -> cq_count > 0) & free[p]
    ==>
    var x: partial_t;
    begin
      budget := budget - 1;
      free[p] := false;
      x.valid := true;
      x.index := i;
      x.die := d;
      x.epoch := e;
      for other: die_t do x.expect[other] := both | other = d; end;
      x.state := 4;
      x.line := true;
      x.ptr := p;
      edge(x, pop);
    end;
  end;
end;

-- properties
function holders(p: ptr_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if free[p] then n := n + 1; end;
  if b0.valid & b0.line then
    if b0.ptr = p then n := n + 1; end;
  end;
  if read_stage.valid & read_stage.line then
    if read_stage.ptr = p then n := n + 1; end;
  end;
  if b1.partial.valid & b1.partial.line then
    if b1.partial.ptr = p then n := n + 1; end;
  end;
  for i: index_t do
    if reference[i].status != IDLE & reference[i].line then
      if reference[i].ptr = p then n := n + 1; end;
    end;
  end;
  for k: 0..CQ_DEPTH-1 do
    if k < cq_count & cq_line[k] then
      if cq[k] = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every pointer has exactly one holder"
  forall p: ptr_t do holders(p) = 1 end;
