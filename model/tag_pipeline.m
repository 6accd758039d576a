-- ============================================================================
-- tag_pipeline.m : write-buffer tag unit, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES      : 2;
  LINES      : 2;
  INDICES    : 2;
  SLICES     : 3;
  QUEUE      : 4;
  IN_FLIGHT  : 4;
  DRAIN      : 1;
  OPS        : 5;

  -- res_tready may stay low for any number of cycles
  HOST_STALLS : true;

  -- A lane in a COMPUTE may also idle. EAGER false keeps every timing;
  -- true leaves only lanes that deliver a result whenever they can, a
  -- subset of the runs that finds a long wait in fewer states.
  EAGER      : false;

  -- Cycle 2's allocation and eviction reach the compare of cycle 1.
  FORWARD    : true;

  -- A line granted in this cycle, or in the GUARD cycles before it, is
  -- never the victim. GUARD_NOW false lets the grant and eviction coincide.
  GUARD_NOW  : true;
  GUARD      : 0;

  -- The line that an eviction frees is kept for a lane refused in that
  -- cycle, and the lane on turn comes first in both picks.
  RESERVE    : true;

  -- Cycles that a request may wait for its grant while the drain has room,
  -- four for each lane's turn. The count multiplies the states, so it is
  -- kept only where asked for.
  WATCH_WAIT : false;
  WAIT_BOUND : 4 * LANES;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..LINES-1;
  index_t  : 0..INDICES-1;
  slice_t  : 0..SLICES-1;
  epoch_t  : 0..2;
  pc_t     : 0..OPS;
  qcount_t : 0..QUEUE;
  rcount_t : 0..IN_FLIGHT;
  ncount_t : 0..DRAIN;
  nindex_t : 0..DRAIN-1;
  lcount_t : 0..LINES;
  choice_t : 0..INDICES+1;
  owed_t   : 0..LANES;
  wait_t   : 0..WAIT_BOUND+1;

  op_t     : enum { COMPUTE, FLUSH };
  score_t  : enum { ABSENT, PENDING, DELIVERED };
  flush_t  : enum { RUNNING, EVICTING, EMPTY, ENDING };

  result_t : record
    line  : index_t;
    slice : slice_t;
  end;

  lane_state_t : record
    pc      : pc_t;
    last    : index_t;
    count   : qcount_t;
    sent    : rcount_t;
    queue   : array [0..QUEUE-1] of result_t;
    word    : array [slot_t] of result_t;
    request : boolean;
    line    : index_t;
    idle    : boolean;
    done    : boolean;
  end;

  head_t : record
    count : rcount_t;
    line  : array [0..IN_FLIGHT-1] of index_t;
  end;

  compare_t : record
    valid    : boolean;
    line     : index_t;
    hit      : boolean;
    slot     : slot_t;
    conflict : boolean;
    held     : boolean;
  end;

  -- line is not in the hardware. It lets the lane check that the grant
  -- answers its oldest request.
  grant_t : record
    valid : boolean;
    slot  : slot_t;
    line  : index_t;
  end;

  evict_t : record
    valid : boolean;
    slot  : slot_t;
    entry : nindex_t;
  end;

  line_t : record
    valid  : boolean;
    tag    : index_t;
    mask   : array [lane_t] of boolean;
    recent : array [1..2] of boolean;
  end;

  beat_t : record
    tag     : index_t;
    mask    : array [lane_t] of boolean;
    word    : array [lane_t] of result_t;
    written : boolean;
    last    : boolean;
  end;

var
  lane       : array [lane_t] of lane_state_t;
  pending    : array [lane_t] of head_t;
  compare    : array [lane_t] of compare_t;
  grant_top  : array [lane_t] of grant_t;
  grant_pin  : array [lane_t] of grant_t;
  evict_top  : evict_t;
  evict_pin  : evict_t;
  tag        : array [slot_t] of line_t;
  order      : array [0..LINES-1] of slot_t;
  occupied   : lcount_t;
  priority   : lane_t;
  idle_top   : boolean;
  flush      : flush_t;
  done_top   : boolean;
  settle     : 0..3;
  finished   : boolean;
  drain      : array [nindex_t] of beat_t;
  buffered   : ncount_t;
  out_epoch  : epoch_t;
  score      : array [lane_t] of array [slice_t] of array [index_t] of score_t;
  reserve    : owed_t;
  turn       : lane_t;
  waited     : array [lane_t] of wait_t;

-- ----------------------------------------------------------------------------
-- Program and functions
-- ----------------------------------------------------------------------------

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

function Full(s : slot_t) : boolean;
begin
  return forall l : lane_t do tag[s].mask[l] end;
end;

function Recent(s : slot_t) : boolean;
begin
  return exists d : 1..2 do d <= GUARD & tag[s].recent[d] end;
end;

function Allowed(l : lane_t; c : choice_t) : boolean;
begin
  if c = 0 then
    return !EAGER | lane[l].pc = OPS | Op(lane[l].pc) != COMPUTE
           | lane[l].count = QUEUE;
  end;
  if lane[l].pc = OPS | Op(lane[l].pc) != COMPUTE then
    return false;
  end;
  if c = INDICES + 1 then
    return true;
  end;
  return lane[l].count < QUEUE
         & (isundefined(lane[l].last) | c - 1 > lane[l].last);
end;

-- The third lane's choice, which is always 0 in a model of two lanes
function Third(c : choice_t) : boolean;
begin
  if LANES < 3 then
    return c = 0;
  end;
  return Allowed(LANES - 1, c);
end;

procedure Append(s : slot_t);
begin
  order[occupied] := s;
  occupied := occupied + 1;
end;

procedure RemoveOldest();
begin
  for n : 0..LINES-2 do
    if n + 1 < occupied then
      order[n] := order[n + 1];
    end;
  end;
  occupied := occupied - 1;
  undefine order[occupied];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine lane;
  undefine pending;
  undefine compare;
  undefine grant_top;
  undefine grant_pin;
  undefine evict_top;
  undefine evict_pin;
  undefine tag;
  undefine order;
  undefine drain;
  for l : lane_t do
    lane[l].pc := 0;
    lane[l].count := 0;
    lane[l].sent := 0;
    lane[l].request := false;
    lane[l].idle := false;
    lane[l].done := false;
    pending[l].count := 0;
    compare[l].valid := false;
    grant_top[l].valid := false;
    grant_pin[l].valid := false;
    for s : slice_t do
      for i : index_t do
        score[l][s][i] := ABSENT;
      end;
    end;
  end;
  evict_top.valid := false;
  evict_pin.valid := false;
  for s : slot_t do
    tag[s].valid := false;
    for d : 1..2 do
      tag[s].recent[d] := false;
    end;
  end;
  occupied := 0;
  priority := 0;
  reserve := LANES;
  turn := 0;
  for l : lane_t do
    waited[l] := 0;
  end;
  idle_top := false;
  flush := RUNNING;
  done_top := false;
  settle := 0;
  finished := false;
  buffered := 0;
  out_epoch := 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- choice[l] is what lane l's arithmetic unit delivers this cycle: 0 nothing,
-- 1..INDICES a row result for line index choice-1, INDICES+1 the end of its
-- COMPUTE. ready is res_tready. There is one choice parameter per lane, so
-- LANES is 2 or 3.
ruleset c0 : choice_t; c1 : choice_t; c2 : choice_t; ready : boolean do
rule "cycle"
  Allowed(0, c0) & Allowed(1, c1) & Third(c2) & (HOST_STALLS | ready)
==>
var choice    : array [lane_t] of choice_t;
var old_tag   : array [slot_t] of line_t;
var granted   : array [lane_t] of boolean;
var grant_now : array [slot_t] of boolean;
var new_grant : array [lane_t] of grant_t;
var new_evict : evict_t;
var winner    : owed_t;
var free      : lcount_t;
var need      : boolean;
var victim    : slot_t;
var last      : boolean;
var w         : result_t;
var view      : array [slot_t] of line_t;
var state     : flush_t;
var waiting   : array [lane_t] of boolean;
var first     : lane_t;
var deciding  : boolean;
var spare     : boolean;
var enable    : array [lane_t] of boolean;
var short     : array [lane_t] of boolean;
var owed      : owed_t;
var evicted   : boolean;
var group     : array [lane_t] of boolean;
var room      : boolean;
var lastfree  : boolean;
begin
  for l : lane_t do
    if l = 0 then
      choice[l] := c0;
    elsif l = 1 then
      choice[l] := c1;
    else
      choice[l] := c2;
    end;
    waiting[l] := pending[l].count > 0;
  end;

  -- Host takes a beat
  if ready & buffered > 0 & drain[0].written then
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
    for n : nindex_t do
      if n + 1 < buffered then
        drain[n] := drain[n + 1];
      end;
    end;
    buffered := buffered - 1;
    undefine drain[buffered];
    if evict_pin.valid & evict_pin.entry > 0 then
      evict_pin.entry := evict_pin.entry - 1;
    end;
    if evict_top.valid & evict_top.entry > 0 then
      evict_top.entry := evict_top.entry - 1;
    end;
  end;

  -- Lanes read evicted words
  if evict_pin.valid then
    for l : lane_t do
      if grant_pin[l].valid & grant_pin[l].slot = evict_pin.slot then
        error "grant write meets eviction read";
      end;
      if drain[evict_pin.entry].mask[l]
         & isundefined(lane[l].word[evict_pin.slot].line) then
        error "eviction reads a word not yet written";
      end;
      if !drain[evict_pin.entry].mask[l]
         & !isundefined(lane[l].word[evict_pin.slot].line) then
        error "word written without its mask bit";
      end;
      drain[evict_pin.entry].word[l] := lane[l].word[evict_pin.slot];
      undefine lane[l].word[evict_pin.slot];
    end;
    drain[evict_pin.entry].written := true;
  end;

  -- Lanes write granted words
  for l : lane_t do
    if grant_pin[l].valid then
      if lane[l].sent = 0 then
        error "grant without a request";
      end;
      if grant_pin[l].line != lane[l].queue[0].line then
        error "grant answers another request";
      end;
      if !isundefined(lane[l].word[grant_pin[l].slot].line) then
        error "word overwritten";
      end;
      lane[l].word[grant_pin[l].slot] := lane[l].queue[0];
      for n : 0..QUEUE-2 do
        if n + 1 < lane[l].count then
          lane[l].queue[n] := lane[l].queue[n + 1];
        end;
      end;
      lane[l].count := lane[l].count - 1;
      undefine lane[l].queue[lane[l].count];
      lane[l].sent := lane[l].sent - 1;
    end;
  end;

  -- Grant and eviction pipes
  grant_pin := grant_top;
  evict_pin := evict_top;

  -- Cycle 2: grants, allocation and eviction
  old_tag := tag;
  state := flush;
  for l : lane_t do
    granted[l] := false;
    new_grant[l].valid := false;
    undefine new_grant[l].slot;
    undefine new_grant[l].line;
  end;
  for s : slot_t do
    grant_now[s] := false;
  end;
  new_evict.valid := false;
  undefine new_evict.slot;
  undefine new_evict.entry;
  need := false;

  for l : lane_t do
    if compare[l].valid & compare[l].hit & !compare[l].conflict then
      granted[l] := true;
      new_grant[l].valid := true;
      new_grant[l].slot := compare[l].slot;
      new_grant[l].line := compare[l].line;
      grant_now[compare[l].slot] := true;
    end;
    if compare[l].valid & compare[l].conflict then
      need := true;
    end;
  end;

  -- Lines beyond the reserved one go to any lane, a reserved line only
  -- to its own lane
  deciding := RESERVE & reserve < LANES;
  spare := occupied + (deciding ? 1 : 0) < LINES;
  free := LINES;
  for s : slot_t do
    if free = LINES & !tag[s].valid then
      free := s;
    end;
  end;
  for l : lane_t do
    if RESERVE then
      enable[l] := deciding ? reserve = l : spare;
    else
      enable[l] := free < LINES;
    end;
    group[l] := false;
  end;
  -- A lane that shares the line of an enabled miss is granted with it
  for l : lane_t do
    short[l] := compare[l].valid & !compare[l].hit & !enable[l]
              & !exists j : lane_t do
                   compare[j].valid & !compare[j].hit & enable[j] & compare[j].line = compare[l].line
                 end;
  end;
  if RESERVE then
    first := turn;
  else
    first := priority;
  end;

  winner := LANES;
  for k : lane_t do
    if winner = LANES then
      if compare[(first + k) % LANES].valid
         & !compare[(first + k) % LANES].hit
         & enable[(first + k) % LANES] then
        winner := (first + k) % LANES;
      end;
    end;
  end;
  if exists l : lane_t do short[l] end & !(RESERVE & spare) then
    need := true;
  end;

  -- The last free line is taken and the misses ask for more than one line.
  -- As in the RTL, two misses that were both new in this cycle are not
  -- compared.
  lastfree := RESERVE & spare & !deciding & occupied = LINES - 1;
  if lastfree & exists a : lane_t do exists b : lane_t do
       compare[a].valid & !compare[a].hit & compare[b].valid & !compare[b].hit
       & compare[a].line != compare[b].line & (compare[a].held | compare[b].held)
     end end then
    need := true;
  end;
  if winner < LANES then
    if free = LINES then
      error "allocation without a free line";
    else
      tag[free].valid := true;
      tag[free].tag := compare[winner].line;
      for l : lane_t do
        tag[free].mask[l] := false;
      end;
      Append(free);
      grant_now[free] := true;
      for l : lane_t do
        if compare[l].valid & !compare[l].hit
           & compare[l].line = compare[winner].line then
          group[l] := true;
          granted[l] := true;
          new_grant[l].valid := true;
          new_grant[l].slot := free;
          new_grant[l].line := compare[l].line;
        end;
      end;
      priority := (winner + 1) % LANES;
    end;
  end;

  for l : lane_t do
    if granted[l] then
      if !tag[new_grant[l].slot].valid
         | tag[new_grant[l].slot].tag != new_grant[l].line then
        error "grant into a line that holds another tag";
      end;
      tag[new_grant[l].slot].mask[l] := true;
      for n : 0..IN_FLIGHT-2 do
        if n + 1 < pending[l].count then
          pending[l].line[n] := pending[l].line[n + 1];
        end;
      end;
      pending[l].count := pending[l].count - 1;
      undefine pending[l].line[pending[l].count];
    end;
  end;

  evicted := false;
  room := buffered < DRAIN;
  if occupied > 0 & buffered < DRAIN then
    victim := order[0];
    if (Full(victim) | need | flush = EVICTING)
       & !(GUARD_NOW & grant_now[victim]) & !Recent(victim) then
      last := flush = EVICTING & occupied = 1;
      drain[buffered].tag := tag[victim].tag;
      drain[buffered].mask := tag[victim].mask;
      drain[buffered].written := false;
      drain[buffered].last := last;
      evicted := true;
      new_evict.valid := true;
      new_evict.slot := victim;
      new_evict.entry := buffered;
      buffered := buffered + 1;
      RemoveOldest();
      tag[victim].valid := false;
      undefine tag[victim].tag;
      undefine tag[victim].mask;
      if last then
        flush := ENDING;
      end;
    end;
  end;

  for s : slot_t do
    tag[s].recent[2] := GUARD >= 2 & tag[s].recent[1];
    tag[s].recent[1] := GUARD >= 1 & grant_now[s];
  end;

  -- Reservation and turn
  if RESERVE then
    if deciding & !granted[reserve] then
      error "reserved line not taken by its lane";
    end;
    owed := LANES;
    if evicted | spare then
      for k : lane_t do
        if owed = LANES & short[(turn + k) % LANES] then
          owed := (turn + k) % LANES;
        end;
      end;
      if owed < LANES then
        if group[owed] then
          owed := LANES;
        end;
      end;
    end;
    reserve := owed;
    if !waiting[turn] | grant_top[turn].valid then
      turn := (turn + 1) % LANES;
    end;
  end;

  -- Grant wait, counted while the drain has room
  if WATCH_WAIT then
    for l : lane_t do
      if granted[l] | !waiting[l] | !room then
        waited[l] := 0;
      elsif waited[l] <= WAIT_BOUND then
        waited[l] := waited[l] + 1;
      end;
    end;
  end;

  -- FLUSH sequence
  done_top := false;
  switch state
  case RUNNING:
    if settle > 0 then
      settle := settle - 1;
    elsif idle_top then
      if occupied = 0 then
        flush := EMPTY;
      else
        flush := EVICTING;
      end;
    end;
  case EMPTY:
    if buffered < DRAIN then
      drain[buffered].tag := 0;
      for l : lane_t do
        drain[buffered].mask[l] := false;
      end;
      drain[buffered].written := true;
      drain[buffered].last := true;
      buffered := buffered + 1;
      flush := ENDING;
    end;
  case ENDING:
    -- Lanes drop wb_flush_idle three cycles after this pulse, so the idle
    -- flag is ignored until then.
    done_top := true;
    settle := 3;
    flush := RUNNING;
  else
  end;

  -- Cycle 1: compare the queue heads
  if FORWARD then
    view := tag;
  else
    view := old_tag;
  end;
  -- A refused head stays in decision and is compared again with the tags
  -- that this cycle leaves. After a grant the next request is compared at
  -- once.
  for l : lane_t do
    if pending[l].count > 0 then
      compare[l].held := compare[l].valid & !granted[l];
      compare[l].valid := true;
      compare[l].line := pending[l].line[0];
      compare[l].hit := false;
      compare[l].conflict := false;
      undefine compare[l].slot;
      for s : slot_t do
        if view[s].valid & view[s].tag = pending[l].line[0] then
          compare[l].hit := true;
          compare[l].slot := s;
          compare[l].conflict := view[s].mask[l];
        end;
      end;
    else
      compare[l].valid := false;
      undefine compare[l].line;
      undefine compare[l].hit;
      undefine compare[l].slot;
      undefine compare[l].conflict;
      undefine compare[l].held;
    end;
  end;
  grant_top := new_grant;
  evict_top := new_evict;

  -- Request queues take the lanes' requests
  for l : lane_t do
    if lane[l].request then
      if pending[l].count = IN_FLIGHT then
        error "request queue overflow";
      end;
      pending[l].line[pending[l].count] := lane[l].line;
      pending[l].count := pending[l].count + 1;
    end;
  end;

  -- Lanes send requests
  for l : lane_t do
    if lane[l].sent < lane[l].count & lane[l].sent < IN_FLIGHT then
      lane[l].request := true;
      lane[l].line := lane[l].queue[lane[l].sent].line;
      lane[l].sent := lane[l].sent + 1;
    else
      lane[l].request := false;
      undefine lane[l].line;
    end;
  end;

  -- Lanes take flush done
  idle_top := forall l : lane_t do lane[l].idle end;
  for l : lane_t do
    if lane[l].done then
      if lane[l].pc = OPS | Op(lane[l].pc) != FLUSH | lane[l].count != 0 then
        error "flush done at a lane not at FLUSH";
      end;
      lane[l].pc := lane[l].pc + 1;
      lane[l].idle := false;
    else
      lane[l].idle := lane[l].pc < OPS & Op(lane[l].pc) = FLUSH
                      & lane[l].count = 0;
    end;
    lane[l].done := done_top;
  end;

  -- Lanes take results
  for l : lane_t do
    if choice[l] = INDICES + 1 then
      lane[l].pc := lane[l].pc + 1;
      undefine lane[l].last;
    elsif choice[l] > 0 then
      if score[l][Slice(lane[l].pc)][choice[l] - 1] != ABSENT then
        error "result produced twice";
      end;
      score[l][Slice(lane[l].pc)][choice[l] - 1] := PENDING;
      lane[l].queue[lane[l].count].line := choice[l] - 1;
      lane[l].queue[lane[l].count].slice := Slice(lane[l].pc);
      lane[l].count := lane[l].count + 1;
      lane[l].last := choice[l] - 1;
    end;
  end;
end;
end;

-- The finished run toggles a flag, so it is not taken for a deadlock.
rule "program finished"
  out_epoch = (OPS + 1) / 3 & buffered = 0 & occupied = 0 & flush = RUNNING
  & forall l : lane_t do lane[l].pc = OPS & !lane[l].done end
==>
begin
  finished := !finished;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "no two valid lines hold one tag"
  forall a : slot_t do forall b : slot_t do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].tag != tag[b].tag
  end end;

invariant "grant wait within its bound"
  forall l : lane_t do waited[l] <= WAIT_BOUND end;

invariant "allocation order lists exactly the valid lines"
  forall s : slot_t do
    tag[s].valid = exists n : 0..LINES-1 do n < occupied & order[n] = s end
  end;
