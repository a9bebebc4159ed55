-- two dies, two snoop IDs in one bank, four line pointers
const
  DIES: 2;
  IDS: 2;
  PTRS: 4;
  EPOCHS: 6;
  WINDOW: 2;
  PORT_DEPTH: 1;
  PIPE_DEPTH: 1;
  CQ_DEPTH: 1;
  HOME_DEPTH: 1;
  LINE_BOUND: 1;
  AMENDED_RETRY: true;
  RESETS: 1;
  REPEATS: 1;
  SNOOPS: 4;

type
  die_t: 0..DIES-1;
  id_t: scalarset(IDS);
  ptr_t: scalarset(PTRS);
  epoch_t: 0..EPOCHS-1;
  token_t: record
    id: id_t;
    generation: 0..1;
  end;
  state_t: 0..4;
  mask_t: array [die_t] of boolean;

  partial_t: record
    id: id_t;
    epoch: epoch_t;
    die: die_t;
    state: state_t;
    line: boolean;
    expect: mask_t;
    token: token_t;
    ptr: ptr_t;
  end;

  summary_t: record
    id: id_t;
    epoch: epoch_t;
    mask: mask_t;
    state: state_t;
    line: boolean;
    ptr: ptr_t;
  end;

  word_t: record
    id: id_t;
    epoch: epoch_t;
    mask: mask_t;
    state: state_t;
    line: boolean;
    data: token_t;
  end;

  port_t: record
    queue: array [0..PORT_DEPTH-1] of partial_t;
    count: 0..PORT_DEPTH;
    drain: ptr_t;
    drain_token: token_t;
  end;

  record_t: record
    status: enum { IDLE, OPEN, DONE };
    epoch: epoch_t;
    expect: mask_t;
    received: mask_t;
    state: state_t;
    line: boolean;
    ptr: ptr_t;
  end;

  snoop_t: record
    busy: boolean;
    retry_due: boolean;
    line_capable: boolean;
    first: epoch_t;
    newest: epoch_t;
    base: epoch_t;
    generation: 0..1;
    expect: mask_t;
    cache: array [die_t] of state_t;
  end;

var
  home: array [id_t] of snoop_t;
  pending: array [die_t] of array [id_t] of epoch_t;
  held: array [die_t] of array [id_t] of state_t;
  held_token: array [die_t] of array [id_t] of token_t;
  request_mask: array [die_t] of array [id_t] of mask_t;
  port: array [die_t] of port_t;
  pipe: array [0..PIPE_DEPTH-1] of partial_t;
  pipe_count: 0..PIPE_DEPTH;
  records: array [id_t] of record_t;
  cq: array [0..CQ_DEPTH-1] of summary_t;
  cq_count: 0..CQ_DEPTH;
  hand: summary_t;
  hand_valid: boolean;
  egress: array [0..HOME_DEPTH-1] of word_t;
  egress_count: 0..HOME_DEPTH;
  free: array [ptr_t] of boolean;
  whole: array [ptr_t] of boolean;
  free_pending: array [ptr_t] of boolean;
  buffer: array [ptr_t] of token_t;
  protocol_errors: 0..1;
  resets_left: 0..RESETS;
  repeats_left: 0..REPEATS;
  snoops_left: 0..SNOOPS;

-- epoch arithmetic
function distance(later: epoch_t; earlier: epoch_t): epoch_t;
begin
  return (later + EPOCHS - earlier) % EPOCHS;
end;

function newer(partial: epoch_t; current: epoch_t): boolean;
begin
  return distance(partial, current) >= 1 & distance(partial, current) <= EPOCHS/2 - 1;
end;

function mask_equal(a: mask_t; b: mask_t): boolean;
begin
  for d: die_t do
    if a[d] != b[d] then return false; end;
  end;
  return true;
end;

function strongest(a: state_t; b: state_t): state_t;
begin
  if a > b then return a; else return b; end;
end;

-- line pointers
procedure release(p: ptr_t);
begin
  assert !free[p] & !free_pending[p] "pointer freed twice";
  if whole[p] then
    free[p] := true;
    whole[p] := false;
    undefine buffer[p];
  else
    free_pending[p] := true;
  end;
end;

function holders(p: ptr_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if free[p] | free_pending[p] then n := n + 1; end;
  for d: die_t do
    for k: 0..PORT_DEPTH-1 do
      if k < port[d].count & !isundefined(port[d].queue[k].ptr) then
        if port[d].queue[k].ptr = p then n := n + 1; end;
      end;
    end;
  end;
  for k: 0..PIPE_DEPTH-1 do
    if k < pipe_count & !isundefined(pipe[k].ptr) then
      if pipe[k].ptr = p then n := n + 1; end;
    end;
  end;
  for i: id_t do
    if records[i].status != IDLE & records[i].line then
      if records[i].ptr = p then n := n + 1; end;
    end;
  end;
  for k: 0..CQ_DEPTH-1 do
    if k < cq_count & cq[k].line then
      if cq[k].ptr = p then n := n + 1; end;
    end;
  end;
  if hand_valid & hand.line then
    if hand.ptr = p then n := n + 1; end;
  end;
  return n;
end;

-- sender rules
function in_flight_allows(i: id_t; e: epoch_t): boolean;
begin
  for d: die_t do
    if !isundefined(pending[d][i]) then
      if distance(e, pending[d][i]) > WINDOW then return false; end;
    end;
    for k: 0..PORT_DEPTH-1 do
      if k < port[d].count then
        if port[d].queue[k].id = i & distance(e, port[d].queue[k].epoch) > WINDOW then return false; end;
      end;
    end;
  end;
  for k: 0..PIPE_DEPTH-1 do
    if k < pipe_count then
      if pipe[k].id = i & distance(e, pipe[k].epoch) > WINDOW then return false; end;
    end;
  end;
  return true;
end;

function nothing_in_flight(i: id_t): boolean;
begin
  for d: die_t do
    if !isundefined(pending[d][i]) then return false; end;
    for k: 0..PORT_DEPTH-1 do
      if k < port[d].count then
        if port[d].queue[k].id = i then return false; end;
      end;
    end;
  end;
  for k: 0..PIPE_DEPTH-1 do
    if k < pipe_count then
      if pipe[k].id = i then return false; end;
    end;
  end;
  return true;
end;

function nothing_queued(i: id_t): boolean;
begin
  for k: 0..CQ_DEPTH-1 do
    if k < cq_count then
      if cq[k].id = i then return false; end;
    end;
  end;
  if hand_valid then
    if hand.id = i then return false; end;
  end;
  for k: 0..HOME_DEPTH-1 do
    if k < egress_count then
      if egress[k].id = i then return false; end;
    end;
  end;
  return true;
end;

function line_snoops(): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for i: id_t do
    if home[i].busy & home[i].line_capable then n := n + 1; end;
  end;
  return n;
end;

procedure send_snoop(i: id_t; e: epoch_t);
begin
  for d: die_t do
    if home[i].expect[d] then pending[d][i] := e; end;
  end;
end;

procedure load_dies(i: id_t);
begin
  for d: die_t do
    if home[i].expect[d] then
      held[d][i] := home[i].cache[d];
      held_token[d][i].id := i;
      held_token[d][i].generation := home[i].generation;
      request_mask[d][i] := home[i].expect;
    end;
  end;
end;

-- bank queues
procedure pipe_pop();
begin
  for k: 0..PIPE_DEPTH-1 do
    if k < PIPE_DEPTH-1 then pipe[k] := pipe[k+1]; end;
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure cq_push(i: id_t);
begin
  assert cq_count < CQ_DEPTH "completion queue overflow";
  cq[cq_count].id := i;
  cq[cq_count].epoch := records[i].epoch;
  cq[cq_count].mask := records[i].received;
  cq[cq_count].state := records[i].state;
  cq[cq_count].line := records[i].line;
  if records[i].line then
    cq[cq_count].ptr := records[i].ptr;
  end;
  cq_count := cq_count + 1;
end;

-- merge rules
procedure open_record(x: partial_t);
var i: id_t;
begin
  i := x.id;
  if records[i].status = OPEN & records[i].line then
    release(records[i].ptr);
  end;
  records[i].status := OPEN;
  records[i].epoch := x.epoch;
  records[i].expect := x.expect;
  for d: die_t do records[i].received[d] := false; end;
  records[i].state := 0;
  records[i].line := false;
  undefine records[i].ptr;
end;

procedure judge(x: partial_t);
var i: id_t; merges: boolean; opens: boolean;
begin
  i := x.id;
  merges := false;
  opens := records[i].status = IDLE;
  if !opens then
    opens := newer(x.epoch, records[i].epoch);
  end;
  if opens then
    if x.expect[x.die] then
      open_record(x);
      merges := true;
    else
      protocol_errors := 1;
    end;
  elsif x.epoch = records[i].epoch then
    if !records[i].expect[x.die] then
      protocol_errors := 1;
    elsif records[i].received[x.die] then
      -- repeat
    else
      merges := true;
    end;
  end;

  if merges then
    if !mask_equal(x.expect, records[i].expect) then protocol_errors := 1; end;
    records[i].received[x.die] := true;
    records[i].state := strongest(records[i].state, x.state);
    if x.line then
      if records[i].line then
        protocol_errors := 1;
        release(x.ptr);
      else
        records[i].line := true;
        records[i].ptr := x.ptr;
      end;
    end;
    if mask_equal(records[i].received, records[i].expect) then
      records[i].status := DONE;
      cq_push(i);
      records[i].line := false;
      undefine records[i].ptr;
    end;
  elsif x.line then
    release(x.ptr);
  end;
end;

-- home checks
procedure receive(w: word_t);
var i: id_t; expected_state: state_t; expected_line: boolean;
begin
  i := w.id;
  -- a snoop that is no longer outstanding has had its summary already
  if !home[i].busy then
    error "summary repeated or out of order";
  end;
  if distance(w.epoch, home[i].first) > distance(home[i].newest, home[i].first) then
    error "summary for an epoch that was not issued";
  end;
  if !newer(w.epoch, home[i].base) then
    error "summary repeated or out of order";
  end;
  if !mask_equal(w.mask, home[i].expect) then
    error "summary mask differs from the snoop";
  end;

  expected_state := 0;
  expected_line := false;
  for d: die_t do
    if home[i].expect[d] then
      expected_state := strongest(expected_state, home[i].cache[d]);
      if home[i].cache[d] >= 3 then expected_line := true; end;
    end;
  end;
  if w.state != expected_state then
    error "summary state is not the strongest partial";
  end;
  if w.line != expected_line then
    error "summary line flag is wrong";
  end;
  if w.line then
    if isundefined(w.data.id) then
      error "summary line was read before it was written";
    end;
    if w.data.id != i | w.data.generation != home[i].generation then
      error "summary line holds another snoop's data";
    end;
  end;

  home[i].base := w.epoch;
  if w.epoch = home[i].newest then
    home[i].busy := false;
    home[i].retry_due := false;
    home[i].line_capable := false;
    for d: die_t do
      if isundefined(pending[d][i]) then
        undefine held[d][i];
        undefine held_token[d][i];
        undefine request_mask[d][i];
      end;
    end;
    undefine home[i].first;
    undefine home[i].expect;
    undefine home[i].cache;
  end;
end;

startstate
begin
  for i: id_t do
    home[i].busy := false;
    home[i].retry_due := false;
    home[i].line_capable := false;
    home[i].newest := 0;
    home[i].base := 0;
    home[i].generation := 0;
    records[i].status := IDLE;
    records[i].line := false;
  end;
  for d: die_t do
    port[d].count := 0;
  end;
  pipe_count := 0;
  cq_count := 0;
  hand_valid := false;
  egress_count := 0;
  for p: ptr_t do
    free[p] := true;
    whole[p] := false;
    free_pending[p] := false;
  end;
  protocol_errors := 0;
  resets_left := RESETS;
  repeats_left := REPEATS;
  snoops_left := SNOOPS;
end;

-- home: new snoop
-- scenarios: 0 dataless pair (S, S), 1 line pair (S, O), 2 line from die 0 alone (M)
ruleset i: id_t; scenario: 0..2 do
  rule "home issues a snoop"
    !home[i].busy & snoops_left > 0
    & (scenario = 0 | line_snoops() < LINE_BOUND)
    & in_flight_allows(i, (home[i].newest + 1) % EPOCHS)
  ==>
  var e: epoch_t;
  begin
    e := (home[i].newest + 1) % EPOCHS;
    snoops_left := snoops_left - 1;
    home[i].busy := true;
    home[i].line_capable := scenario != 0;
    home[i].first := e;
    home[i].newest := e;
    home[i].generation := 1 - home[i].generation;
    for d: die_t do home[i].expect[d] := true; end;
    if scenario = 0 then
      home[i].cache[0] := 1;
      home[i].cache[1] := 1;
    elsif scenario = 1 then
      home[i].cache[0] := 1;
      home[i].cache[1] := 3;
    else
      home[i].expect[1] := false;
      home[i].cache[0] := 4;
    end;
    load_dies(i);
    send_snoop(i, e);
  end;
end;

-- home: retry after an egress reset
function retry_allowed(i: id_t): boolean;
var e: epoch_t;
begin
  e := (home[i].newest + 1) % EPOCHS;
  if !in_flight_allows(i, e) then return false; end;
  if distance(e, home[i].base) <= WINDOW then return true; end;
  return AMENDED_RETRY & nothing_in_flight(i) & nothing_queued(i);
end;

ruleset i: id_t do
  rule "home retries a snoop in a newer epoch"
    home[i].retry_due & retry_allowed(i)
  ==>
  begin
    if distance((home[i].newest + 1) % EPOCHS, home[i].base) > WINDOW then
      home[i].base := home[i].newest;
    end;
    home[i].newest := (home[i].newest + 1) % EPOCHS;
    home[i].retry_due := false;
    send_snoop(i, home[i].newest);
  end;

  rule "home repeats a snoop in the same epoch"
    home[i].busy & repeats_left > 0
    & exists d: die_t do home[i].expect[d] & isundefined(pending[d][i]) end
  ==>
  begin
    repeats_left := repeats_left - 1;
    send_snoop(i, home[i].newest);
  end;
end;

-- die responds to its newest request
ruleset d: die_t; i: id_t do
  rule "die sends a partial"
    !isundefined(pending[d][i]) & port[d].count < PORT_DEPTH
  ==>
  var k: 0..PORT_DEPTH-1;
  begin
    k := port[d].count;
    port[d].queue[k].id := i;
    port[d].queue[k].epoch := pending[d][i];
    port[d].queue[k].die := d;
    port[d].queue[k].state := held[d][i];
    port[d].queue[k].line := held[d][i] >= 3;
    port[d].queue[k].expect := request_mask[d][i];
    port[d].queue[k].token := held_token[d][i];
    port[d].count := k + 1;
    undefine pending[d][i];
    if !home[i].busy then
      undefine held[d][i];
      undefine held_token[d][i];
      undefine request_mask[d][i];
    end;
  end;
end;

-- port head takes a free pointer
ruleset d: die_t; p: ptr_t do
  rule "port head takes a line pointer"
    port[d].count > 0 & port[d].queue[0].line & isundefined(port[d].queue[0].ptr)
    & isundefined(port[d].drain) & free[p]
  ==>
  begin
    free[p] := false;
    undefine buffer[p];
    port[d].queue[0].ptr := p;
    port[d].drain := p;
    port[d].drain_token := port[d].queue[0].token;
  end;
end;

-- beats and grant
ruleset d: die_t do
  rule "port writes the last beat"
    !isundefined(port[d].drain)
  ==>
  var p: ptr_t;
  begin
    p := port[d].drain;
    buffer[p] := port[d].drain_token;
    whole[p] := true;
    undefine port[d].drain;
    undefine port[d].drain_token;
    if free_pending[p] then
      free_pending[p] := false;
      free[p] := true;
      whole[p] := false;
      undefine buffer[p];
    end;
  end;

  rule "allocator grants the port head"
    port[d].count > 0
    & (port[d].queue[0].line -> !isundefined(port[d].queue[0].ptr))
    & (!port[d].queue[0].line -> isundefined(port[d].drain))
    & pipe_count < PIPE_DEPTH
    & cq_count + pipe_count + 1 <= CQ_DEPTH
  ==>
  begin
    pipe[pipe_count] := port[d].queue[0];
    pipe_count := pipe_count + 1;
    for k: 0..PORT_DEPTH-1 do
      if k < PORT_DEPTH-1 then port[d].queue[k] := port[d].queue[k+1]; end;
    end;
    undefine port[d].queue[PORT_DEPTH-1];
    port[d].count := port[d].count - 1;
  end;
end;

-- bank
rule "bank judges a partial"
  pipe_count > 0
==>
var x: partial_t;
begin
  x := pipe[0];
  pipe_pop();
  judge(x);
end;

-- egress
rule "egress arbiter takes a summary"
  !hand_valid & cq_count > 0 & (cq[0].line -> whole[cq[0].ptr])
==>
begin
  hand := cq[0];
  hand_valid := true;
  for k: 0..CQ_DEPTH-1 do
    if k < CQ_DEPTH-1 then cq[k] := cq[k+1]; end;
  end;
  undefine cq[CQ_DEPTH-1];
  cq_count := cq_count - 1;
end;

rule "egress arbiter writes the record"
  hand_valid & egress_count < HOME_DEPTH
==>
var k: 0..HOME_DEPTH-1;
begin
  k := egress_count;
  egress[k].id := hand.id;
  egress[k].epoch := hand.epoch;
  egress[k].mask := hand.mask;
  egress[k].state := hand.state;
  egress[k].line := hand.line;
  if hand.line then
    if !isundefined(buffer[hand.ptr].id) then
      egress[k].data := buffer[hand.ptr];
    end;
    release(hand.ptr);
  end;
  egress_count := k + 1;
  hand_valid := false;
  undefine hand;
end;

rule "home takes a record"
  egress_count > 0
==>
var w: word_t;
begin
  w := egress[0];
  for k: 0..HOME_DEPTH-1 do
    if k < HOME_DEPTH-1 then egress[k] := egress[k+1]; end;
  end;
  undefine egress[HOME_DEPTH-1];
  egress_count := egress_count - 1;
  receive(w);
end;

rule "egress reset"
  resets_left > 0 & (egress_count > 0 | hand_valid)
==>
begin
  resets_left := resets_left - 1;
  -- the home cannot tell a lost summary from one still queued
  for i: id_t do
    if home[i].busy then home[i].retry_due := true; end;
  end;
  if hand_valid & hand.line then
    release(hand.ptr);
  end;
  hand_valid := false;
  undefine hand;
  egress_count := 0;
  undefine egress;
end;

-- properties
invariant "every pointer has exactly one holder"
  forall p: ptr_t do holders(p) = 1 end;

invariant "no protocol error from legal senders"
  protocol_errors = 0;

invariant "a waiting line header finds a free pointer"
  (exists d: die_t do
     port[d].count > 0 & port[d].queue[0].line & isundefined(port[d].queue[0].ptr)
     & isundefined(port[d].drain)
   end)
  -> ((exists p: ptr_t do free[p] end)
      | cq_count > 0 | hand_valid
      | exists p: ptr_t do free_pending[p] end);

invariant "line snoops within the bound"
  line_snoops() <= LINE_BOUND;

-- A run ends only here. Every budget is finite, so a state with no enabled
-- rule other than this one is a deadlock, which the checker reports.
rule "quiescent"
  (forall i: id_t do !home[i].busy end)
  & (forall p: ptr_t do free[p] end)
==>
begin
end;
