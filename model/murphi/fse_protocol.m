-- =============================================================================
-- fse_protocol.m  Window, grant, credit and flush protocol
-- =============================================================================

-- The order run takes one slice, two beats a page and two back-end slots, and
-- model.mk writes it from this file by changing the three lines marked order.
const
  NUM_SLICES   : 2;   -- order
  NUM_WINDOWS  : 2;
  NUM_PAGES    : 2;
  NUM_BEATS    : 1;   -- order
  NUM_IDS      : 2;
  QUEUE_DEPTH  : 1;
  BE_SLOTS     : 1;   -- order
  MAX_GRANTS   : 1;
  DOWN_DEPTH   : 6;
  UP_DEPTH     : 8;
  MAX_OWED     : BE_SLOTS * NUM_BEATS;

-- Channel c is the home channel of slice c, so both have one range
type
  SliceId     : 0..NUM_SLICES-1;
  ChannelId   : 0..NUM_SLICES-1;
  WindowId    : 0..NUM_WINDOWS-1;
  PageId      : 0..NUM_PAGES-1;
  PageCount   : 1..NUM_PAGES;
  BeatId      : 0..NUM_BEATS-1;
  BeatCount   : 0..NUM_BEATS;
  RequestId   : 0..NUM_IDS-1;
  Epoch       : 0..1;
  SlotId      : 0..BE_SLOTS-1;
  CreditCount : 0..BE_SLOTS;
  GrantCount  : 0..MAX_GRANTS;
  OwedCount   : 0..MAX_OWED;

  WindowState : enum { FREE, FILLING, READY };
  MessageKind : enum { REQ, GRANT, FLUSH_ON, FLUSH_OFF,
                       BEAT, IDLE, CREDIT, DONE_ON, DONE_OFF };

  Tag : record
    slice  : SliceId;
    window : WindowId;
    slot   : PageId;
    epoch  : Epoch;
    id     : RequestId;
  end;

  -- live is a ghost bit, cleared when the request's window is released or reset
  Message : record
    kind        : MessageKind;
    tag         : Tag;
    grant_slice : SliceId;
    beat        : BeatId;
    live        : boolean;
  end;

  DownWire : record
    count : 0..DOWN_DEPTH;
    items : array [0..DOWN_DEPTH-1] of Message;
  end;

  UpWire : record
    count : 0..UP_DEPTH;
    items : array [0..UP_DEPTH-1] of Message;
  end;

  BackEndPage : record
    valid : boolean;
    tag   : Tag;
    ready : boolean;
    sent  : BeatCount;
    live  : boolean;
  end;

  BackEnd : record
    flush_seen   : boolean;
    done         : boolean;
    credits_owed : CreditCount;
    pages        : array [SlotId] of BackEndPage;
  end;

  TopChannel : record
    flush       : boolean;
    done_seen   : boolean;
    credits     : CreditCount;
    grant_count : GrantCount;
    grants      : array [0..MAX_GRANTS-1] of SliceId;
    owed        : array [SliceId] of OwedCount;
  end;

  Identity : record
    epoch : Epoch;
    id    : RequestId;
  end;

  Command : record
    window : WindowId;
    count  : PageCount;
  end;

  SliceWindow : record
    state     : WindowState;
    count     : PageCount;
    requested : array [PageId] of boolean;
    ident     : array [PageId] of Identity;
    beats     : array [PageId] of BeatCount;
  end;

  Slice : record
    queue_count : 0..QUEUE_DEPTH;
    queue       : array [0..QUEUE_DEPTH-1] of Command;
    next_id     : RequestId;
    epoch       : Epoch;
    windows     : array [WindowId] of SliceWindow;
  end;

var
  slices   : array [SliceId] of Slice;
  top      : array [ChannelId] of TopChannel;
  back_end : array [ChannelId] of BackEnd;
  down     : array [ChannelId] of DownWire;
  up       : array [ChannelId] of UpWire;

-- -----------------------------------------------------------------------------
-- Wires
-- -----------------------------------------------------------------------------

procedure send_down(c : ChannelId; m : Message);
begin
  if down[c].count = DOWN_DEPTH then error "down wire overflow" endif;
  down[c].items[down[c].count] := m;
  down[c].count := down[c].count + 1;
end;

procedure send_up(c : ChannelId; m : Message);
begin
  if up[c].count = UP_DEPTH then error "up wire overflow" endif;
  up[c].items[up[c].count] := m;
  up[c].count := up[c].count + 1;
end;

procedure pop_down(c : ChannelId);
begin
  for i : 0..DOWN_DEPTH-2 do
    down[c].items[i] := down[c].items[i+1];
  endfor;
  undefine down[c].items[DOWN_DEPTH-1];
  down[c].count := down[c].count - 1;
end;

procedure pop_up(c : ChannelId);
begin
  for i : 0..UP_DEPTH-2 do
    up[c].items[i] := up[c].items[i+1];
  endfor;
  undefine up[c].items[UP_DEPTH-1];
  up[c].count := up[c].count - 1;
end;

procedure send_simple_down(c : ChannelId; k : MessageKind);
var m : Message;
begin
  undefine m;
  m.kind := k;
  m.live := false;
  send_down(c, m);
end;

procedure send_simple_up(c : ChannelId; k : MessageKind);
var m : Message;
begin
  undefine m;
  m.kind := k;
  m.live := false;
  send_up(c, m);
end;

-- -----------------------------------------------------------------------------
-- Ghost marking
-- -----------------------------------------------------------------------------

function same_owner(t : Tag; s : SliceId; w : WindowId; whole : boolean) : boolean;
begin
  return t.slice = s & (whole | t.window = w);
end;

procedure kill_requests(s : SliceId; w : WindowId; whole : boolean);
begin
  for c : ChannelId do
    for i : 0..DOWN_DEPTH-1 do
      if i < down[c].count & down[c].items[i].kind = REQ then
        if same_owner(down[c].items[i].tag, s, w, whole) then
          down[c].items[i].live := false;
        endif;
      endif;
    endfor;
    for i : 0..UP_DEPTH-1 do
      if i < up[c].count & up[c].items[i].kind = BEAT then
        if same_owner(up[c].items[i].tag, s, w, whole) then
          up[c].items[i].live := false;
        endif;
      endif;
    endfor;
    for k : SlotId do
      if back_end[c].pages[k].valid then
        if same_owner(back_end[c].pages[k].tag, s, w, whole) then
          back_end[c].pages[k].live := false;
        endif;
      endif;
    endfor;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Slice
-- -----------------------------------------------------------------------------

procedure free_window(s : SliceId; w : WindowId);
begin
  undefine slices[s].windows[w];
  slices[s].windows[w].state := FREE;
end;

function requests_left(s : SliceId) : boolean;
begin
  for w : WindowId do
    if slices[s].windows[w].state = FILLING then
      for p : PageId do
        if p < slices[s].windows[w].count & !slices[s].windows[w].requested[p] then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

procedure slice_beat(m : Message);
var s : SliceId; w : WindowId; p : PageId; complete : boolean;
begin
  s := m.tag.slice;
  w := m.tag.window;
  p := m.tag.slot;
  if slices[s].windows[w].state != FILLING then
    error "beat for a window that is not filling";
  endif;
  if p >= slices[s].windows[w].count then
    error "beat for a slot beyond the count";
  endif;
  if slices[s].windows[w].ident[p].epoch != m.tag.epoch
     | slices[s].windows[w].ident[p].id != m.tag.id then
    error "beat with a stale epoch or request ID";
  endif;
  if slices[s].windows[w].beats[p] = NUM_BEATS then
    error "beat beyond the end of the page";
  endif;

  -- Ownership and data: only the slot's own, current request writes it
  if !m.live then error "stale page written" endif;

  -- Order: beats of a page arrive in order
  if m.beat != slices[s].windows[w].beats[p] then error "beat out of order" endif;

  slices[s].windows[w].beats[p] := slices[s].windows[w].beats[p] + 1;

  complete := true;
  for q : PageId do
    if q < slices[s].windows[w].count & slices[s].windows[w].beats[q] != NUM_BEATS then
      complete := false;
    endif;
  endfor;
  if complete then
    slices[s].windows[w].state := READY;
    undefine slices[s].windows[w].ident;
    undefine slices[s].windows[w].requested;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure reset_clk_side();
begin
  for s : SliceId do
    kill_requests(s, 0, true);
    undefine slices[s].queue;
    slices[s].queue_count := 0;
    slices[s].next_id := 0;
    slices[s].epoch := 0;
    for w : WindowId do
      free_window(s, w);
    endfor;
  endfor;

  -- done_seen follows the wire and is not a register of the top
  for c : ChannelId do
    if !top[c].flush then
      top[c].flush := true;
      send_simple_down(c, FLUSH_ON);
    endif;
    top[c].credits := 0;
    top[c].grant_count := 0;
    undefine top[c].grants;
    for s : SliceId do
      top[c].owed[s] := 0;
    endfor;
  endfor;
end;

startstate "after power-up"
begin
  for c : ChannelId do
    undefine down[c].items;
    down[c].count := 0;
    undefine up[c].items;
    up[c].count := 0;
    back_end[c].flush_seen := false;
    back_end[c].done := false;
    back_end[c].credits_owed := 0;
    for k : SlotId do
      undefine back_end[c].pages[k];
      back_end[c].pages[k].valid := false;
    endfor;
    top[c].flush := false;
    top[c].done_seen := false;
  endfor;
  reset_clk_side();
end;

rule "rst_n"
  true
==>
begin
  reset_clk_side();
end;

-- -----------------------------------------------------------------------------
-- Core
-- -----------------------------------------------------------------------------

function enabled() : boolean;
begin
  for c : ChannelId do
    if top[c].flush then return false endif;
  endfor;
  return true;
end;

-- Every command has both pages and starts on the slice's home channel, so the
-- two slices meet on both channels in opposite order.
ruleset s : SliceId; w : WindowId do
  rule "core command"
    enabled() & slices[s].queue_count < QUEUE_DEPTH
  ==>
  begin
    slices[s].queue[slices[s].queue_count].window := w;
    slices[s].queue[slices[s].queue_count].count := NUM_PAGES;
    slices[s].queue_count := slices[s].queue_count + 1;
  end;
endruleset;

ruleset s : SliceId; w : WindowId do
  rule "core release"
    slices[s].windows[w].state = READY
  ==>
  begin
    kill_requests(s, w, false);
    free_window(s, w);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Slice command start and page requests
-- -----------------------------------------------------------------------------

ruleset s : SliceId do
  rule "slice start"
    slices[s].queue_count > 0
    & slices[s].windows[slices[s].queue[0].window].state = FREE
    & !requests_left(s)
  ==>
  var w : WindowId;
  begin
    w := slices[s].queue[0].window;
    slices[s].windows[w].state := FILLING;
    slices[s].windows[w].count := slices[s].queue[0].count;
    for p : PageId do
      slices[s].windows[w].beats[p] := 0;
      if p < slices[s].windows[w].count then
        slices[s].windows[w].requested[p] := false;
        slices[s].windows[w].ident[p].epoch := slices[s].epoch;
        slices[s].windows[w].ident[p].id := slices[s].next_id;
        if slices[s].next_id = NUM_IDS-1 then
          slices[s].next_id := 0;
          slices[s].epoch := 1 - slices[s].epoch;
        else
          slices[s].next_id := slices[s].next_id + 1;
        endif;
      endif;
    endfor;

    for i : 0..QUEUE_DEPTH-1 do
      if i = QUEUE_DEPTH-1 then
        undefine slices[s].queue[i];
      else
        slices[s].queue[i] := slices[s].queue[i+1];
      endif;
    endfor;
    slices[s].queue_count := slices[s].queue_count - 1;
  end;
endruleset;

function next_request(s : SliceId; w : WindowId) : PageId;
begin
  for p : PageId do
    if p < slices[s].windows[w].count & !slices[s].windows[w].requested[p] then
      return p;
    endif;
  endfor;
  error "no page left to request";
end;

-- Page 1 goes to the other channel, or to the home channel when there is one.
function page_channel(s : SliceId; w : WindowId; p : PageId) : ChannelId;
begin
  if p > 0 then
    for c : ChannelId do
      if c != s then return c endif;
    endfor;
  endif;
  return s;
end;

ruleset s : SliceId; w : WindowId do
  rule "page request"
    slices[s].windows[w].state = FILLING
    & exists p : PageId do
        p < slices[s].windows[w].count & !slices[s].windows[w].requested[p]
        & forall q : PageId do
            q >= p | slices[s].windows[w].requested[q]
          endforall
        & !top[page_channel(s, w, p)].flush
        & top[page_channel(s, w, p)].credits > 0
      endexists
  ==>
  var p : PageId; c : ChannelId; m : Message;
  begin
    p := next_request(s, w);
    c := page_channel(s, w, p);
    undefine m;
    m.kind := REQ;
    m.tag.slice := s;
    m.tag.window := w;
    m.tag.slot := p;
    m.tag.epoch := slices[s].windows[w].ident[p].epoch;
    m.tag.id := slices[s].windows[w].ident[p].id;
    m.live := true;
    send_down(c, m);
    top[c].credits := top[c].credits - 1;
    if top[c].owed[s] + NUM_BEATS > MAX_OWED then error "owed count overflow" endif;
    top[c].owed[s] := top[c].owed[s] + NUM_BEATS;
    slices[s].windows[w].requested[p] := true;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Top return scheduler
-- -----------------------------------------------------------------------------

function pending(c : ChannelId; s : SliceId) : GrantCount;
var n : GrantCount;
begin
  n := 0;
  for i : 0..MAX_GRANTS-1 do
    if i < top[c].grant_count then
      if top[c].grants[i] = s then n := n + 1 endif;
    endif;
  endfor;
  return n;
end;

-- Grants ignore flash_rsp_avail. That covers any lag of avail behind the back
-- end and keeps idle answers reachable.
ruleset c : ChannelId; s : SliceId do
  rule "grant"
    !top[c].flush
    & top[c].grant_count < MAX_GRANTS
    & top[c].owed[s] > pending(c, s)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := GRANT;
    m.grant_slice := s;
    m.live := false;
    send_down(c, m);
    top[c].grants[top[c].grant_count] := s;
    top[c].grant_count := top[c].grant_count + 1;
  end;
endruleset;

procedure pop_grant(c : ChannelId);
begin
  for i : 0..MAX_GRANTS-1 do
    if i = MAX_GRANTS-1 then
      undefine top[c].grants[i];
    elsif isundefined(top[c].grants[i+1]) then
      undefine top[c].grants[i];
    else
      top[c].grants[i] := top[c].grants[i+1];
    endif;
  endfor;
  top[c].grant_count := top[c].grant_count - 1;
end;

ruleset c : ChannelId do
  rule "top takes from back end"
    up[c].count > 0
  ==>
  var m : Message;
  begin
    m := up[c].items[0];
    pop_up(c);
    switch m.kind
    case BEAT:
      if !top[c].flush then
        if top[c].grant_count = 0 then error "beat without a grant" endif;
        if top[c].grants[0] != m.tag.slice then error "beat for another slice than the grant" endif;
        pop_grant(c);
        if top[c].owed[m.tag.slice] = 0 then error "beat not owed" endif;
        top[c].owed[m.tag.slice] := top[c].owed[m.tag.slice] - 1;
        slice_beat(m);
      endif;
    case IDLE:
      if !top[c].flush then
        if top[c].grant_count = 0 then error "idle answer without a grant" endif;
        pop_grant(c);
      endif;
    case CREDIT:
      if !top[c].flush then
        if top[c].credits = BE_SLOTS then error "credit beyond the back-end slots" endif;
        top[c].credits := top[c].credits + 1;
      endif;
    case DONE_ON:
      if top[c].done_seen then error "flush done raised twice" endif;
      if !top[c].flush then error "flush done without a flush" endif;
      top[c].done_seen := true;
      top[c].flush := false;
      send_simple_down(c, FLUSH_OFF);
    case DONE_OFF:
      if !top[c].done_seen then error "flush done lowered twice" endif;
      top[c].done_seen := false;
    else
      error "unexpected message at the top";
    endswitch;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Flash back end
-- -----------------------------------------------------------------------------

function free_slot(c : ChannelId) : SlotId;
begin
  for k : SlotId do
    if !back_end[c].pages[k].valid then return k endif;
  endfor;
  error "request without a free slot";
end;

ruleset c : ChannelId do
  rule "back end takes request or flush"
    down[c].count > 0 & down[c].items[0].kind != GRANT
  ==>
  var m : Message; k : SlotId;
  begin
    m := down[c].items[0];
    pop_down(c);
    switch m.kind
    case REQ:
      if back_end[c].flush_seen then error "request during flush" endif;
      k := free_slot(c);
      back_end[c].pages[k].valid := true;
      back_end[c].pages[k].tag := m.tag;
      back_end[c].pages[k].ready := false;
      back_end[c].pages[k].sent := 0;
      back_end[c].pages[k].live := m.live;
    case FLUSH_ON:
      if back_end[c].flush_seen then error "flush raised twice" endif;
      back_end[c].flush_seen := true;
      back_end[c].credits_owed := 0;
      for j : SlotId do
        undefine back_end[c].pages[j];
        back_end[c].pages[j].valid := false;
      endfor;
      back_end[c].done := true;
      send_simple_up(c, DONE_ON);
    case FLUSH_OFF:
      if !back_end[c].flush_seen then error "flush lowered twice" endif;
      back_end[c].flush_seen := false;
      back_end[c].done := false;
      send_simple_up(c, DONE_OFF);
      back_end[c].credits_owed := BE_SLOTS;
    else
      error "unexpected message at the back end";
    endswitch;
  end;

  rule "back end answers grant idle"
    down[c].count > 0 & down[c].items[0].kind = GRANT
    & !exists k : SlotId do
         back_end[c].pages[k].valid & back_end[c].pages[k].ready
         & back_end[c].pages[k].tag.slice = down[c].items[0].grant_slice
       endexists
  ==>
  begin
    if back_end[c].flush_seen then error "grant during flush" endif;
    pop_down(c);
    send_simple_up(c, IDLE);
  end;

  rule "back end returns credit"
    back_end[c].credits_owed > 0 & !back_end[c].flush_seen
  ==>
  begin
    back_end[c].credits_owed := back_end[c].credits_owed - 1;
    send_simple_up(c, CREDIT);
  end;
endruleset;

ruleset c : ChannelId; k : SlotId do
  rule "page ready"
    back_end[c].pages[k].valid & !back_end[c].pages[k].ready
  ==>
  begin
    back_end[c].pages[k].ready := true;
  end;

  rule "back end answers grant with beat"
    down[c].count > 0 & down[c].items[0].kind = GRANT
    & back_end[c].pages[k].valid & back_end[c].pages[k].ready
    & back_end[c].pages[k].tag.slice = down[c].items[0].grant_slice
  ==>
  var m : Message;
  begin
    if back_end[c].flush_seen then error "grant during flush" endif;
    pop_down(c);
    undefine m;
    m.kind := BEAT;
    m.tag := back_end[c].pages[k].tag;
    m.beat := back_end[c].pages[k].sent;
    m.live := back_end[c].pages[k].live;
    send_up(c, m);
    back_end[c].pages[k].sent := back_end[c].pages[k].sent + 1;
    if back_end[c].pages[k].sent = NUM_BEATS then
      undefine back_end[c].pages[k];
      back_end[c].pages[k].valid := false;
      send_simple_up(c, CREDIT);
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "ready window holds exactly its pages"
  forall s : SliceId do forall w : WindowId do
    slices[s].windows[w].state = READY ->
      forall p : PageId do
        (p < slices[s].windows[w].count -> slices[s].windows[w].beats[p] = NUM_BEATS)
        & (p >= slices[s].windows[w].count -> slices[s].windows[w].beats[p] = 0)
      endforall
  endforall endforall;

function requests_in_flight(c : ChannelId) : 0..DOWN_DEPTH;
var n : 0..DOWN_DEPTH;
begin
  n := 0;
  for i : 0..DOWN_DEPTH-1 do
    if i < down[c].count then
      if down[c].items[i].kind = REQ then n := n + 1 endif;
    endif;
  endfor;
  return n;
end;

function credits_in_flight(c : ChannelId) : 0..UP_DEPTH;
var n : 0..UP_DEPTH;
begin
  n := 0;
  for i : 0..UP_DEPTH-1 do
    if i < up[c].count then
      if up[c].items[i].kind = CREDIT then n := n + 1 endif;
    endif;
  endfor;
  return n;
end;

function flush_in_flight(c : ChannelId) : boolean;
begin
  for i : 0..DOWN_DEPTH-1 do
    if i < down[c].count then
      if down[c].items[i].kind = FLUSH_ON | down[c].items[i].kind = FLUSH_OFF then
        return true;
      endif;
    endif;
  endfor;
  for i : 0..UP_DEPTH-1 do
    if i < up[c].count then
      if up[c].items[i].kind = DONE_ON | up[c].items[i].kind = DONE_OFF then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function occupied(c : ChannelId) : CreditCount;
var n : CreditCount;
begin
  n := 0;
  for k : SlotId do
    if back_end[c].pages[k].valid then n := n + 1 endif;
  endfor;
  return n;
end;

-- Outside a flush every back-end slot is accounted for exactly once
invariant "credits conserved"
  forall c : ChannelId do
    (!top[c].flush & !back_end[c].flush_seen & !flush_in_flight(c)) ->
      top[c].credits + requests_in_flight(c) + occupied(c)
        + credits_in_flight(c) + back_end[c].credits_owed = BE_SLOTS
  endforall;

function work_left() : boolean;
begin
  for c : ChannelId do
    if top[c].flush | up[c].count > 0 | down[c].count > 0
       | back_end[c].credits_owed > 0 then
      return true;
    endif;
  endfor;
  for s : SliceId do
    if slices[s].queue_count > 0 then return true endif;
    for w : WindowId do
      if slices[s].windows[w].state = FILLING then return true endif;
    endfor;
  endfor;
  return false;
end;

function back_end_can_move() : boolean;
begin
  for c : ChannelId do
    if down[c].count > 0 | up[c].count > 0 then return true endif;
    if back_end[c].credits_owed > 0 & !back_end[c].flush_seen then return true endif;
    for k : SlotId do
      if back_end[c].pages[k].valid & !back_end[c].pages[k].ready then return true endif;
    endfor;
  endfor;
  return false;
end;

function top_can_move() : boolean;
begin
  for c : ChannelId do
    for s : SliceId do
      if !top[c].flush & top[c].grant_count < MAX_GRANTS & top[c].owed[s] > pending(c, s) then
        return true;
      endif;
    endfor;
  endfor;
  for s : SliceId do
    if slices[s].queue_count > 0 then
      if slices[s].windows[slices[s].queue[0].window].state = FREE & !requests_left(s) then
        return true;
      endif;
    endif;
    for w : WindowId do
      if slices[s].windows[w].state = READY then return true endif;
      if slices[s].windows[w].state = FILLING then
        for p : PageId do
          if p < slices[s].windows[w].count & !slices[s].windows[w].requested[p] then
            if !top[page_channel(s, w, p)].flush & top[page_channel(s, w, p)].credits > 0 then
              return true;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Deadlock: work is left and nothing but rst_n or a new command can move
invariant "no deadlock without reset"
  work_left() -> (back_end_can_move() | top_can_move());
