-- ============================================================================
-- wb_messages.m : write-buffer message protocol, lanes to drain
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES      : 2;
  LINES      : 2;
  INDICES    : 2;
  SLICES     : 3;
  QUEUE      : 2;
  IN_FLIGHT  : 2;
  DRAIN      : 2;
  OPS        : 5;
  DOWN_DEPTH : 4;

  -- 0 as decided: only the oldest line ever leaves.
  -- 1 the oldest full line leaves at once, whatever older lines it passes.
  -- 2 a request for a word already valid is granted into its line.
  VARIANT    : 0;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..LINES-1;
  index_t  : 0..INDICES-1;
  slice_t  : 0..SLICES-1;
  epoch_t  : 0..2;
  pc_t     : 0..OPS;
  qcount_t : 0..QUEUE;
  rcount_t : 0..IN_FLIGHT;
  dcount_t : 0..DOWN_DEPTH;
  ncount_t : 0..DRAIN;
  lcount_t : 0..LINES;

  op_t     : enum { COMPUTE, FLUSH };
  kind_t   : enum { GRANT, EVICT };
  score_t  : enum { ABSENT, PENDING, DELIVERED };
  flush_t  : enum { RUNNING, EVICTING, EMPTY, ENDING };

  result_t : record
    line  : index_t;
    slice : slice_t;
  end;

  message_t : record
    kind : kind_t;
    slot : slot_t;
  end;

  lane_state_t : record
    pc     : pc_t;
    last   : index_t;
    count  : qcount_t;
    sent   : rcount_t;
    queue  : array [0..QUEUE-1] of result_t;
    word   : array [slot_t] of result_t;
    done   : boolean;
  end;

  line_t : record
    valid : boolean;
    tag   : index_t;
    mask  : array [lane_t] of boolean;
  end;

  beat_t : record
    tag     : index_t;
    mask    : array [lane_t] of boolean;
    word    : array [lane_t] of result_t;
    written : array [lane_t] of boolean;
    last    : boolean;
  end;

var
  lane        : array [lane_t] of lane_state_t;
  request     : array [lane_t] of record
                  count : rcount_t;
                  line  : array [0..IN_FLIGHT-1] of index_t;
                end;
  down        : array [lane_t] of record
                  count   : dcount_t;
                  message : array [0..DOWN_DEPTH-1] of message_t;
                end;
  tag         : array [slot_t] of line_t;
  order       : array [0..LINES-1] of slot_t;
  occupied    : lcount_t;
  flush       : flush_t;
  drain       : array [0..DRAIN-1] of beat_t;
  buffered    : ncount_t;
  out_epoch   : epoch_t;
  score       : array [lane_t] of array [slice_t] of array [index_t] of score_t;

-- ----------------------------------------------------------------------------
-- Program and functions
-- ----------------------------------------------------------------------------

-- Two slices before the first FLUSH so that a line index repeats, then one
-- slice after it so that a result can try to pass the FLUSH.
function Op(pc : pc_t) : op_t;
begin
  if pc = 2 | pc = 4 then
    return FLUSH;
  end;
  return COMPUTE;
end;

function Slice(pc : pc_t) : slice_t;
begin
  if pc < 2 then
    return pc;
  end;
  return 2;
end;

function Epoch(s : slice_t) : epoch_t;
begin
  if s < 2 then
    return 0;
  end;
  return 1;
end;

function Hit(i : index_t) : lcount_t;
begin
  for s : slot_t do
    if tag[s].valid & tag[s].tag = i then
      return s;
    end;
  end;
  return LINES;
end;

function Age(s : slot_t) : lcount_t;
begin
  for n : 0..LINES-1 do
    if n < occupied & order[n] = s then
      return n;
    end;
  end;
  return LINES;
end;

function Free() : lcount_t;
begin
  for s : slot_t do
    if !tag[s].valid then
      return s;
    end;
  end;
  return LINES;
end;

function Full(s : slot_t) : boolean;
begin
  return forall l : lane_t do tag[s].mask[l] end;
end;

function FlushIdle(l : lane_t) : boolean;
begin
  return lane[l].pc < OPS & Op(lane[l].pc) = FLUSH & lane[l].count = 0 & !lane[l].done;
end;

-- A head request that cannot be granted until a line leaves.
function Blocked(l : lane_t) : boolean;
var h : lcount_t;
begin
  if request[l].count = 0 then
    return false;
  end;
  h := Hit(request[l].line[0]);
  if h < LINES then
    return VARIANT != 2 & tag[h].mask[l];
  end;
  return Free() = LINES;
end;

procedure SendDown(l : lane_t; k : kind_t; s : slot_t);
begin
  if down[l].count = DOWN_DEPTH then
    error "down channel overflow";
  end;
  down[l].message[down[l].count].kind := k;
  down[l].message[down[l].count].slot := s;
  down[l].count := down[l].count + 1;
end;

procedure PopDown(l : lane_t);
begin
  for n : 0..DOWN_DEPTH-2 do
    if n + 1 < down[l].count then
      down[l].message[n] := down[l].message[n + 1];
    end;
  end;
  down[l].count := down[l].count - 1;
  undefine down[l].message[down[l].count];
end;

procedure PopRequest(l : lane_t);
begin
  for n : 0..IN_FLIGHT-2 do
    if n + 1 < request[l].count then
      request[l].line[n] := request[l].line[n + 1];
    end;
  end;
  request[l].count := request[l].count - 1;
  undefine request[l].line[request[l].count];
end;

procedure PopQueue(l : lane_t);
begin
  for n : 0..QUEUE-2 do
    if n + 1 < lane[l].count then
      lane[l].queue[n] := lane[l].queue[n + 1];
    end;
  end;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].queue[lane[l].count];
end;

procedure Grant(l : lane_t; s : slot_t);
begin
  tag[s].mask[l] := true;
  SendDown(l, GRANT, s);
  PopRequest(l);
end;

procedure Evict(s : slot_t; last : boolean);
var p : lcount_t;
begin
  if buffered = DRAIN then
    error "eviction without drain room";
  end;
  if order[0] != s then
    error "line leaves out of allocation order";
  end;
  drain[buffered].tag := tag[s].tag;
  drain[buffered].last := last;
  for l : lane_t do
    drain[buffered].mask[l] := tag[s].mask[l];
    drain[buffered].written[l] := false;
    SendDown(l, EVICT, s);
  end;
  buffered := buffered + 1;

  p := LINES;
  for n : 0..LINES-1 do
    if p = LINES & n < occupied & order[n] = s then
      p := n;
    end;
  end;
  for m : 0..LINES-2 do
    if m >= p & m + 1 < occupied then
      order[m] := order[m + 1];
    end;
  end;
  occupied := occupied - 1;
  undefine order[occupied];
  tag[s].valid := false;
  undefine tag[s].tag;
  undefine tag[s].mask;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine lane;
  undefine request;
  undefine down;
  undefine tag;
  undefine order;
  undefine drain;
  for l : lane_t do
    lane[l].pc := 0;
    lane[l].count := 0;
    lane[l].sent := 0;
    lane[l].done := false;
    request[l].count := 0;
    down[l].count := 0;
    for i : slice_t do
      for j : index_t do
        score[l][i][j] := ABSENT;
      end;
    end;
  end;
  for s : slot_t do
    tag[s].valid := false;
  end;
  occupied := 0;
  flush := RUNNING;
  buffered := 0;
  out_epoch := 0;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

ruleset l : lane_t; i : index_t do
  rule "lane produces a row result"
    lane[l].pc < OPS & Op(lane[l].pc) = COMPUTE & lane[l].count < QUEUE
    & (isundefined(lane[l].last) | i > lane[l].last)
  ==>
  var s : slice_t;
  begin
    s := Slice(lane[l].pc);
    if score[l][s][i] != ABSENT then
      error "result produced twice";
    end;
    score[l][s][i] := PENDING;
    lane[l].queue[lane[l].count].line := i;
    lane[l].queue[lane[l].count].slice := s;
    lane[l].count := lane[l].count + 1;
    lane[l].last := i;
  end;
end;

ruleset l : lane_t do
  rule "lane ends its COMPUTE"
    lane[l].pc < OPS & Op(lane[l].pc) = COMPUTE
  ==>
  begin
    lane[l].pc := lane[l].pc + 1;
    undefine lane[l].last;
  end;

  rule "lane sends a request"
    lane[l].sent < lane[l].count & lane[l].sent < IN_FLIGHT
  ==>
  begin
    if request[l].count = IN_FLIGHT then
      error "request queue overflow";
    end;
    request[l].line[request[l].count] := lane[l].queue[lane[l].sent].line;
    request[l].count := request[l].count + 1;
    lane[l].sent := lane[l].sent + 1;
  end;

  rule "lane takes a grant and writes its word"
    down[l].count > 0 & down[l].message[0].kind = GRANT
  ==>
  var s : slot_t;
  begin
    s := down[l].message[0].slot;
    if lane[l].sent = 0 then
      error "grant without a request";
    end;
    if !isundefined(lane[l].word[s].line) then
      error "word overwritten";
    end;
    lane[l].word[s] := lane[l].queue[0];
    PopQueue(l);
    lane[l].sent := lane[l].sent - 1;
    PopDown(l);
  end;

  rule "lane returns its word to an eviction read"
    down[l].count > 0 & down[l].message[0].kind = EVICT
  ==>
  var s : slot_t;
  var b : ncount_t;
  begin
    s := down[l].message[0].slot;
    b := DRAIN;
    for n : 0..DRAIN-1 do
      if b = DRAIN & n < buffered & !drain[n].written[l] then
        b := n;
      end;
    end;
    if b = DRAIN then
      error "eviction read with no drain line waiting";
    end;
    if drain[b].mask[l] & isundefined(lane[l].word[s].line) then
      error "eviction reads a word not yet written";
    end;
    if !drain[b].mask[l] & !isundefined(lane[l].word[s].line) then
      error "word written without its mask bit";
    end;
    drain[b].word[l] := lane[l].word[s];
    drain[b].written[l] := true;
    undefine lane[l].word[s];
    PopDown(l);
  end;

  rule "lane takes flush done"
    lane[l].done
  ==>
  begin
    if lane[l].pc = OPS | Op(lane[l].pc) != FLUSH | lane[l].count != 0 then
      error "flush done at a lane not at FLUSH";
    end;
    lane[l].done := false;
    lane[l].pc := lane[l].pc + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tag unit
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "tag unit answers a lane's head request"
    request[l].count > 0 & !Blocked(l)
  ==>
  var i : index_t;
  var h : lcount_t;
  begin
    if flush != RUNNING then
      error "request during FLUSH";
    end;
    i := request[l].line[0];
    h := Hit(i);
    if h = LINES then
      h := Free();
      tag[h].valid := true;
      tag[h].tag := i;
      for m : lane_t do
        tag[h].mask[m] := false;
      end;
      order[occupied] := h;
      occupied := occupied + 1;
    end;
    Grant(l, h);
  end;
end;

ruleset s : slot_t do
  rule "tag unit evicts a line"
    tag[s].valid & buffered < DRAIN
    & (  (order[0] = s
          & (Full(s) | flush = EVICTING | exists m : lane_t do Blocked(m) end))
       | (VARIANT = 1 & Full(s) & forall t : slot_t do
            (tag[t].valid & Full(t)) -> Age(t) >= Age(s) end))
  ==>
  var last : boolean;
  begin
    last := flush = EVICTING & occupied = 1;
    Evict(s, last);
    if last then
      flush := ENDING;
    end;
  end;
end;

rule "tag unit starts FLUSH"
  flush = RUNNING & forall l : lane_t do FlushIdle(l) end
==>
begin
  if occupied = 0 then
    flush := EMPTY;
  else
    flush := EVICTING;
  end;
end;

-- An empty FLUSH still owes the host one beat with tlast.
rule "tag unit sends an empty last beat"
  flush = EMPTY & buffered < DRAIN
==>
begin
  drain[buffered].last := true;
  drain[buffered].tag := 0;
  for l : lane_t do
    drain[buffered].mask[l] := false;
    drain[buffered].written[l] := true;
  end;
  buffered := buffered + 1;
  flush := ENDING;
end;

rule "tag unit pulses flush done"
  flush = ENDING
==>
begin
  for l : lane_t do
    if lane[l].done then
      error "second flush done";
    end;
    lane[l].done := true;
  end;
  flush := RUNNING;
end;

-- ----------------------------------------------------------------------------
-- Drain and host
-- ----------------------------------------------------------------------------

rule "host takes a beat"
  buffered > 0 & forall l : lane_t do drain[0].written[l] end
==>
var w : result_t;
begin
  for l : lane_t do
    if drain[0].mask[l] then
      w := drain[0].word[l];
      if w.line != drain[0].tag then
        error "word in a line of another index";
      end;
      if Epoch(w.slice) != out_epoch then
        error "result leaves in the packet of another FLUSH";
      end;
      if score[l][w.slice][w.line] != PENDING then
        error "result delivered twice";
      end;
      score[l][w.slice][w.line] := DELIVERED;
    end;
  end;

  if drain[0].last then
    for l : lane_t do
      for s : slice_t do
        for i : index_t do
          if Epoch(s) = out_epoch then
            if score[l][s][i] = PENDING then
              error "result lost before its FLUSH ended";
            end;
            score[l][s][i] := ABSENT;
          end;
        end;
      end;
    end;
    out_epoch := out_epoch + 1;
  end;

  for n : 0..DRAIN-2 do
    if n + 1 < buffered then
      drain[n] := drain[n + 1];
    end;
  end;
  buffered := buffered - 1;
  undefine drain[buffered];
end;

-- The only state without a successor must be the finished run.
rule "program finished"
  out_epoch = 2 & buffered = 0
  & forall l : lane_t do lane[l].pc = OPS & !lane[l].done end
==>
begin
  assert occupied = 0 "line left behind";
  assert flush = RUNNING "FLUSH left open";
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "no two valid lines hold one tag"
  forall a : slot_t do forall b : slot_t do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].tag != tag[b].tag
  end end;

invariant "allocation order lists exactly the valid lines"
  forall s : slot_t do
    tag[s].valid = exists n : 0..LINES-1 do n < occupied & order[n] = s end
  end;
