-- =============================================================================
-- fse_protocol.m  Window, grant, credit and flush protocol
-- =============================================================================

-- model.mk writes its other runs from this file by changing the lines marked
-- order, slots and fault.
const
  NUM_SLICES    : 2;       -- order
  NUM_WINDOWS   : 2;
  NUM_PAGES     : 2;
  NUM_BEATS     : 1;       -- order
  BE_SLOTS      : 4;       -- slots
  MAX_GRANTS    : 1;       -- order
  RELEASE_DEPTH : NUM_WINDOWS;
  DOWN_DEPTH    : MAX_GRANTS + 2;
  UP_DEPTH      : MAX_GRANTS + 4;
  WINDOW_BEATS  : NUM_PAGES * NUM_BEATS;

  -- Faults of the amendment's review: 0 none, 1, 3 or 4 for rows A1, A3, A4.
  -- WRONG_WINDOW lets the back end answer one grant with a beat of the other
  -- window of the granted slice, which the top must drop.
  FAULT         : 0;       -- fault
  WRONG_WINDOW  : false;   -- fault

-- Channel c is the home channel of slice c, so both have one range
type
  SliceId     : 0..NUM_SLICES-1;
  ChannelId   : 0..NUM_SLICES-1;
  WindowId    : 0..NUM_WINDOWS-1;
  PageId      : 0..NUM_PAGES-1;
  PageCount   : 1..NUM_PAGES;
  BeatId      : 0..NUM_BEATS-1;
  BeatCount   : 0..NUM_BEATS;
  WindowBeats : 0..WINDOW_BEATS;
  CreditCount : 0..BE_SLOTS;
  GrantCount  : 0..MAX_GRANTS;

  WindowState : enum { FREE, FILLING, READY, READY_NEXT };
  MessageKind : enum { GRANT, FLUSH_ON, FLUSH_OFF,
                       BEAT, IDLE, CREDIT, DONE_ON, DONE_OFF };

  -- A page's credit travels with its last beat, and the credits after a
  -- flush travel as one message. live is a ghost bit, cleared by rst_n.
  Message : record
    kind   : MessageKind;
    slice  : SliceId;
    window : WindowId;
    page   : PageId;
    beat   : BeatId;
    credit : boolean;
    live   : boolean;
  end;

  DownWire : record
    count : 0..DOWN_DEPTH;
    items : array [0..DOWN_DEPTH-1] of Message;
  end;

  UpWire : record
    count : 0..UP_DEPTH;
    items : array [0..UP_DEPTH-1] of Message;
  end;

  ReleasePipe : record
    count : 0..RELEASE_DEPTH;
    items : array [0..RELEASE_DEPTH-1] of WindowId;
  end;

  -- Slots are kept by slice, window and page, an order of the back end's
  -- slots that loses nothing, since credits still bound their number. A page
  -- that is held may still be on its way from the die, so a grant for it can
  -- always be answered idle.
  BackEndPage : record
    valid : boolean;
    sent  : BeatCount;
    live  : boolean;
  end;

  BackEnd : record
    flush_seen   : boolean;
    credits_due  : boolean;
    pages        : array [SliceId] of array [WindowId] of array [PageId] of BackEndPage;
  end;

  Grant : record
    slice  : SliceId;
    window : WindowId;
  end;

  TopChannel : record
    flush       : boolean;
    done_seen   : boolean;
    credits     : CreditCount;
    grant_count : GrantCount;
    grants      : array [0..MAX_GRANTS-1] of Grant;
    owed        : array [SliceId] of array [WindowId] of WindowBeats;
  end;

  -- loaded: a command's page count is held and not all its beats have arrived
  TopWindow : record
    open      : boolean;
    loaded    : boolean;
    remaining : WindowBeats;
  end;

  -- In READY_NEXT, count and beats belong to the command requested ahead
  SliceWindow : record
    state : WindowState;
    count : PageCount;
    beats : array [PageId] of BeatCount;
  end;

var
  windows    : array [SliceId] of array [WindowId] of SliceWindow;
  releases   : array [SliceId] of ReleasePipe;
  top_window : array [SliceId] of array [WindowId] of TopWindow;
  top        : array [ChannelId] of TopChannel;
  back_end   : array [ChannelId] of BackEnd;
  down       : array [ChannelId] of DownWire;
  up         : array [ChannelId] of UpWire;
  broken     : boolean;

-- -----------------------------------------------------------------------------
-- Wires and pipes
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

procedure push_release(s : SliceId; w : WindowId);
begin
  if releases[s].count = RELEASE_DEPTH then error "release pipe overflow" endif;
  releases[s].items[releases[s].count] := w;
  releases[s].count := releases[s].count + 1;
end;

procedure pop_release(s : SliceId);
begin
  for i : 0..RELEASE_DEPTH-2 do
    if i + 1 < releases[s].count then
      releases[s].items[i] := releases[s].items[i+1];
    endif;
  endfor;
  undefine releases[s].items[RELEASE_DEPTH-1];
  releases[s].count := releases[s].count - 1;
end;

-- -----------------------------------------------------------------------------
-- Page mapping
-- -----------------------------------------------------------------------------

-- Page 1 goes to the other channel, or to the home channel when there is one
function page_channel(s : SliceId; p : PageId) : ChannelId;
begin
  if p > 0 then
    for c : ChannelId do
      if c != s then return c endif;
    endfor;
  endif;
  return s;
end;

-- -----------------------------------------------------------------------------
-- Ghost accounts
-- -----------------------------------------------------------------------------

function owes_pages(s : SliceId; w : WindowId) : boolean;
begin
  return windows[s][w].state = FILLING
         | windows[s][w].state = READY_NEXT;
end;

-- Beats of page (s, w, p) in the back end or on the wire to the top on
-- channel c
function beats_on_channel(c : ChannelId; s : SliceId; w : WindowId; p : PageId) : 0..WINDOW_BEATS * 4;
var n : 0..WINDOW_BEATS * 4;
begin
  n := 0;
  if back_end[c].pages[s][w][p].valid & back_end[c].pages[s][w][p].live then
    n := n + NUM_BEATS - back_end[c].pages[s][w][p].sent;
  endif;
  for i : 0..UP_DEPTH-1 do
    if i < up[c].count then
      if up[c].items[i].kind = BEAT & up[c].items[i].live
         & up[c].items[i].slice = s & up[c].items[i].window = w
         & up[c].items[i].page = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure kill_all();
begin
  for c : ChannelId do
    for i : 0..UP_DEPTH-1 do
      if i < up[c].count & up[c].items[i].kind = BEAT then
        up[c].items[i].live := false;
      endif;
    endfor;
    for s : SliceId do for w : WindowId do for p : PageId do
      if back_end[c].pages[s][w][p].valid then
        back_end[c].pages[s][w][p].live := false;
      endif;
    endfor endfor endfor;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure free_window(s : SliceId; w : WindowId);
begin
  undefine windows[s][w];
  windows[s][w].state := FREE;
end;

-- The back end and the wires to it keep their contents, and the flush clears
-- them. done_seen follows the wire and is not a register of the top.
procedure reset_clk_side();
begin
  kill_all();
  broken := false;
  for s : SliceId do
    for w : WindowId do
      free_window(s, w);
      undefine top_window[s][w];
      top_window[s][w].open := true;
      top_window[s][w].loaded := false;
    endfor;
    undefine releases[s].items;
    releases[s].count := 0;
  endfor;

  for c : ChannelId do
    if !top[c].flush then
      top[c].flush := true;
      send_simple_down(c, FLUSH_ON);
    endif;
    top[c].credits := 0;
    top[c].grant_count := 0;
    undefine top[c].grants;
    for s : SliceId do for w : WindowId do
      top[c].owed[s][w] := 0;
    endfor endfor;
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
    back_end[c].credits_due := false;
    for s : SliceId do for w : WindowId do for p : PageId do
      undefine back_end[c].pages[s][w][p];
      back_end[c].pages[s][w][p].valid := false;
    endfor endfor endfor;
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

-- core_cmd_ready stays low until every channel has been flushed
function commands_enabled() : boolean;
begin
  for c : ChannelId do
    if top[c].flush then return false endif;
  endfor;
  return true;
end;

function can_release(s : SliceId; w : WindowId) : boolean;
begin
  return windows[s][w].state = READY
         | windows[s][w].state = READY_NEXT;
end;

-- A release of a window with its next command requested starts that fill
ruleset s : SliceId; w : WindowId do
  rule "core release"
    can_release(s, w)
  ==>
  begin
    if windows[s][w].state = READY then
      free_window(s, w);
    else
      windows[s][w].state := FILLING;
    endif;
    push_release(s, w);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Back-end slots
-- -----------------------------------------------------------------------------

function occupied(c : ChannelId) : 0..NUM_SLICES * NUM_WINDOWS * NUM_PAGES;
var n : 0..NUM_SLICES * NUM_WINDOWS * NUM_PAGES;
begin
  n := 0;
  for s : SliceId do for w : WindowId do for p : PageId do
    if back_end[c].pages[s][w][p].valid then n := n + 1 endif;
  endfor endfor endfor;
  return n;
end;

-- A request reaches the back end ahead of every grant and flush that the top
-- sends after it, so the model puts it in its slot when the translator sends it
procedure back_end_request(c : ChannelId; s : SliceId; w : WindowId; p : PageId);
begin
  if back_end[c].flush_seen then error "request during flush" endif;
  if back_end[c].pages[s][w][p].valid then error "two commands owe one page slot" endif;
  if occupied(c) = BE_SLOTS then error "request without a free slot" endif;
  back_end[c].pages[s][w][p].valid := true;
  back_end[c].pages[s][w][p].sent := 0;
  back_end[c].pages[s][w][p].live := true;
end;

-- -----------------------------------------------------------------------------
-- Command start and page requests
-- -----------------------------------------------------------------------------

-- Pages a command sends on channel c
function pages_on_channel(s : SliceId; n : PageCount; c : ChannelId) : 0..NUM_PAGES;
var k : 0..NUM_PAGES;
begin
  k := 0;
  for p : PageId do
    if p < n & page_channel(s, p) = c then k := k + 1 endif;
  endfor;
  return k;
end;

-- The core offers a command only when it can start, which stands for the
-- command queue. A command starts when its window has no page owed and sends
-- its page requests through the translator at once, so it waits for a credit
-- on the channel of every page.
function can_start(s : SliceId; w : WindowId; n : PageCount) : boolean;
begin
  if !commands_enabled() then return false endif;
  if windows[s][w].state != FREE & windows[s][w].state != READY then
    return false;
  endif;
  for c : ChannelId do
    if pages_on_channel(s, n, c) > 0 then
      if top[c].credits < pages_on_channel(s, n, c) then return false endif;
    endif;
  endfor;
  return true;
end;

-- The top takes the count of beats to arrive from the page count carried by
-- the first page
ruleset s : SliceId; w : WindowId; n : PageCount do
  rule "core command"
    can_start(s, w, n)
  ==>
  var c : ChannelId;
  begin
    if windows[s][w].state = FREE then
      windows[s][w].state := FILLING;
    else
      windows[s][w].state := READY_NEXT;
    endif;
    windows[s][w].count := n;

    if top_window[s][w].loaded then
      error "command loaded while the window's last command is owed";
    endif;
    top_window[s][w].loaded := true;
    top_window[s][w].remaining := n * NUM_BEATS;

    for p : PageId do
      windows[s][w].beats[p] := 0;
      if p < n then
        c := page_channel(s, p);
        back_end_request(c, s, w, p);
        top[c].credits := top[c].credits - 1;
        if top[c].owed[s][w] + NUM_BEATS > WINDOW_BEATS then error "owed count overflow" endif;
        top[c].owed[s][w] := top[c].owed[s][w] + NUM_BEATS;
      endif;
    endfor;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Slice beat input
-- -----------------------------------------------------------------------------

-- The beat bus from the top's input register to the slice is a fixed delay
-- behind every check, so the model writes the beat on arrival at the top
procedure slice_beat(s : SliceId; m : Message);
var w : WindowId; p : PageId; complete : boolean;
begin
  w := m.window;
  p := m.page;
  if windows[s][w].state != FILLING then
    error "beat for a window that is not filling";
  endif;
  if p >= windows[s][w].count then
    error "beat for a page beyond the count";
  endif;
  if !m.live then error "stale page written" endif;
  if windows[s][w].beats[p] = NUM_BEATS then
    error "beat beyond the end of the page";
  endif;
  if !broken & m.beat != windows[s][w].beats[p] then error "beat out of order" endif;

  windows[s][w].beats[p] := windows[s][w].beats[p] + 1;

  complete := true;
  for q : PageId do
    if q < windows[s][w].count & windows[s][w].beats[q] != NUM_BEATS then
      complete := false;
    endif;
  endfor;
  if complete then
    undefine windows[s][w];
    windows[s][w].state := READY;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Top release and window-open state
-- -----------------------------------------------------------------------------

function can_take_release(s : SliceId) : boolean;
begin
  return releases[s].count > 0;
end;

ruleset s : SliceId do
  rule "top takes release"
    can_take_release(s)
  ==>
  var w : WindowId;
  begin
    w := releases[s].items[0];
    pop_release(s);
    if top_window[s][w].open then error "release of a window that is open" endif;
    top_window[s][w].open := true;
  end;
endruleset;

procedure close_window(s : SliceId; w : WindowId);
begin
  undefine top_window[s][w];
  top_window[s][w].open := false;
  top_window[s][w].loaded := false;
end;

-- -----------------------------------------------------------------------------
-- Top return scheduler
-- -----------------------------------------------------------------------------

function pending(c : ChannelId; s : SliceId; w : WindowId) : GrantCount;
var n : GrantCount;
begin
  n := 0;
  for i : 0..MAX_GRANTS-1 do
    if i < top[c].grant_count then
      if top[c].grants[i].slice = s & top[c].grants[i].window = w then n := n + 1 endif;
    endif;
  endfor;
  return n;
end;

function pair_owed(c : ChannelId; s : SliceId) : 0..WINDOW_BEATS * NUM_WINDOWS;
var n : 0..WINDOW_BEATS * NUM_WINDOWS;
begin
  n := 0;
  for w : WindowId do
    n := n + top[c].owed[s][w];
  endfor;
  return n;
end;

function pair_pending(c : ChannelId; s : SliceId) : GrantCount;
var n : GrantCount;
begin
  n := 0;
  for w : WindowId do
    n := n + pending(c, s, w);
  endfor;
  return n;
end;

-- Grants ignore flash_rsp_avail. That covers any lag of avail behind the back
-- end and keeps idle answers reachable. Fault A1 keeps one owed count per
-- channel and slice and names an open window that awaits beats, so a page
-- requested ahead keeps the pair eligible after the open window's page on the
-- channel has ended.
function can_grant(c : ChannelId; s : SliceId; w : WindowId) : boolean;
begin
  if top[c].flush | top[c].grant_count = MAX_GRANTS | !top_window[s][w].open then
    return false;
  endif;
  if FAULT = 1 then
    return top_window[s][w].loaded & pair_owed(c, s) > pair_pending(c, s);
  endif;
  return top[c].owed[s][w] > pending(c, s, w);
end;

function owed_on_channel(c : ChannelId; s : SliceId; w : WindowId) : 0..WINDOW_BEATS * 4 * NUM_PAGES;
var n : 0..WINDOW_BEATS * 4 * NUM_PAGES;
begin
  n := 0;
  for p : PageId do
    if page_channel(s, p) = c then
      n := n + beats_on_channel(c, s, w, p);
    endif;
  endfor;
  return n;
end;

-- Fault A3 counts the window down on grants instead of arrivals
ruleset c : ChannelId; s : SliceId; w : WindowId do
  rule "grant"
    can_grant(c, s, w)
  ==>
  var m : Message;
  begin
    if !broken & owed_on_channel(c, s, w) <= pending(c, s, w) then
      error "grant for a window that owes no beat on the channel";
    endif;
    undefine m;
    m.kind := GRANT;
    m.slice := s;
    m.window := w;
    m.live := false;
    send_down(c, m);
    top[c].grants[top[c].grant_count].slice := s;
    top[c].grants[top[c].grant_count].window := w;
    top[c].grant_count := top[c].grant_count + 1;

    if FAULT = 3 then
      if !top_window[s][w].loaded | top_window[s][w].remaining = 0 then
        error "grant beyond the window count";
      endif;
      top_window[s][w].remaining := top_window[s][w].remaining - 1;
      if top_window[s][w].remaining = 0 then close_window(s, w) endif;
    endif;
  end;
endruleset;

procedure pop_grant(c : ChannelId);
begin
  for i : 0..MAX_GRANTS-1 do
    if i = MAX_GRANTS-1 then
      undefine top[c].grants[i];
    elsif isundefined(top[c].grants[i+1].slice) then
      undefine top[c].grants[i];
    else
      top[c].grants[i] := top[c].grants[i+1];
    endif;
  endfor;
  top[c].grant_count := top[c].grant_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Top input register
-- -----------------------------------------------------------------------------

-- A beat of the other window than the grant is dropped and counted, and the
-- granted beat stays owed. Fault A4 checks the slice field only.
procedure top_beat(c : ChannelId; m : Message);
var g : Grant; s : SliceId; w : WindowId;
begin
  if m.credit then
    if top[c].credits = BE_SLOTS then error "credit beyond the back-end slots" endif;
    top[c].credits := top[c].credits + 1;
  endif;

  if top[c].grant_count = 0 then error "beat without a grant" endif;
  g := top[c].grants[0];
  pop_grant(c);
  if m.slice != g.slice then error "beat for another slice than the grant" endif;
  if m.window != g.window & FAULT != 4 then return endif;

  s := g.slice;
  w := g.window;
  if top[c].owed[s][w] = 0 then error "beat not owed" endif;
  top[c].owed[s][w] := top[c].owed[s][w] - 1;

  if FAULT != 3 then
    if !top_window[s][w].open | !top_window[s][w].loaded then
      error "beat for a window that is not open";
    endif;
    top_window[s][w].remaining := top_window[s][w].remaining - 1;
    if top_window[s][w].remaining = 0 then
      for d : ChannelId do
        if top[d].owed[s][w] != 0 then
          error "window closed with beats owed on a channel";
        endif;
      endfor;
      close_window(s, w);
    endif;
  endif;

  slice_beat(s, m);
end;

function can_take_up(c : ChannelId) : boolean;
begin
  return up[c].count > 0;
end;

ruleset c : ChannelId do
  rule "top takes from back end"
    can_take_up(c)
  ==>
  var m : Message;
  begin
    m := up[c].items[0];
    pop_up(c);
    switch m.kind
    case BEAT:
      if !top[c].flush then top_beat(c, m) endif;
    case IDLE:
      if !top[c].flush then
        if top[c].grant_count = 0 then error "idle answer without a grant" endif;
        pop_grant(c);
      endif;
    case CREDIT:
      if !top[c].flush then
        if top[c].credits != 0 then error "credit beyond the back-end slots" endif;
        top[c].credits := BE_SLOTS;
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

function can_take_down(c : ChannelId) : boolean;
begin
  return down[c].count > 0 & down[c].items[0].kind != GRANT;
end;

ruleset c : ChannelId do
  rule "back end takes flush"
    can_take_down(c)
  ==>
  var m : Message;
  begin
    m := down[c].items[0];
    pop_down(c);
    switch m.kind
    case FLUSH_ON:
      if back_end[c].flush_seen then error "flush raised twice" endif;
      back_end[c].flush_seen := true;
      back_end[c].credits_due := false;
      for s : SliceId do for w : WindowId do for p : PageId do
        undefine back_end[c].pages[s][w][p];
        back_end[c].pages[s][w][p].valid := false;
      endfor endfor endfor;
      send_simple_up(c, DONE_ON);
    case FLUSH_OFF:
      if !back_end[c].flush_seen then error "flush lowered twice" endif;
      back_end[c].flush_seen := false;
      send_simple_up(c, DONE_OFF);
      back_end[c].credits_due := true;
    else
      error "unexpected message at the back end";
    endswitch;
  end;
endruleset;

function page_held(c : ChannelId; s : SliceId; w : WindowId; p : PageId) : boolean;
begin
  return back_end[c].pages[s][w][p].valid;
end;

function grant_at_head(c : ChannelId) : boolean;
begin
  return down[c].count > 0 & down[c].items[0].kind = GRANT;
end;

function can_answer_idle(c : ChannelId) : boolean;
begin
  return grant_at_head(c);
end;

function can_answer_beat(c : ChannelId; p : PageId) : boolean;
begin
  return grant_at_head(c)
         & page_held(c, down[c].items[0].slice, down[c].items[0].window, p);
end;

function can_answer_other(c : ChannelId; p : PageId) : boolean;
begin
  return WRONG_WINDOW & !broken & grant_at_head(c)
         & page_held(c, down[c].items[0].slice, 1 - down[c].items[0].window, p);
end;

procedure send_beat(c : ChannelId; s : SliceId; w : WindowId; p : PageId);
var m : Message;
begin
  if back_end[c].flush_seen then error "grant during flush" endif;
  pop_down(c);
  undefine m;
  m.kind := BEAT;
  m.slice := s;
  m.window := w;
  m.page := p;
  m.beat := back_end[c].pages[s][w][p].sent;
  m.live := back_end[c].pages[s][w][p].live;
  m.credit := back_end[c].pages[s][w][p].sent = NUM_BEATS - 1;
  send_up(c, m);
  if m.credit then
    undefine back_end[c].pages[s][w][p];
    back_end[c].pages[s][w][p].valid := false;
  else
    back_end[c].pages[s][w][p].sent := back_end[c].pages[s][w][p].sent + 1;
  endif;
end;

function can_return_credits(c : ChannelId) : boolean;
begin
  return back_end[c].credits_due & !back_end[c].flush_seen;
end;

ruleset c : ChannelId do
  rule "back end answers grant idle"
    can_answer_idle(c)
  ==>
  begin
    if back_end[c].flush_seen then error "grant during flush" endif;
    pop_down(c);
    send_simple_up(c, IDLE);
  end;

  rule "back end returns credits"
    can_return_credits(c)
  ==>
  begin
    back_end[c].credits_due := false;
    send_simple_up(c, CREDIT);
  end;
endruleset;

ruleset c : ChannelId; p : PageId do
  rule "back end answers grant with beat"
    can_answer_beat(c, p)
  ==>
  begin
    send_beat(c, down[c].items[0].slice, down[c].items[0].window, p);
  end;

  rule "back end answers grant with other window"
    can_answer_other(c, p)
  ==>
  begin
    broken := true;
    send_beat(c, down[c].items[0].slice, 1 - down[c].items[0].window, p);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

-- A page is owed from its command's start until its last beat is written
function page_owed(s : SliceId; w : WindowId; p : PageId) : boolean;
begin
  if !owes_pages(s, w) then return false endif;
  return p < windows[s][w].count;
end;

-- Ownership: every page and beat on its way belongs to a page that its
-- window's command owes
function items_owned() : boolean;
begin
  for c : ChannelId do
    for i : 0..UP_DEPTH-1 do
      if i < up[c].count then
        if up[c].items[i].kind = BEAT & up[c].items[i].live then
          if !page_owed(up[c].items[i].slice, up[c].items[i].window,
                           up[c].items[i].page) then
            return false;
          endif;
        endif;
      endif;
    endfor;
    for s : SliceId do for w : WindowId do for p : PageId do
      if back_end[c].pages[s][w][p].valid & back_end[c].pages[s][w][p].live then
        if !page_owed(s, w, p) then return false endif;
      endif;
    endfor endfor endfor;
  endfor;
  return true;
end;

invariant "pages on their way belong to the window's command"
  items_owned();

-- Data: every beat of an owed page is written or on its way, exactly once. A
-- beat dropped after a wrong answer of the back end is lost until rst_n, so
-- then only the upper bound holds.
function beats_conserved() : boolean;
var n : 0..WINDOW_BEATS * 4;
begin
  for s : SliceId do for w : WindowId do for p : PageId do
    if page_owed(s, w, p) then
      n := windows[s][w].beats[p] + beats_on_channel(page_channel(s, p), s, w, p);
      if n > NUM_BEATS | (!broken & n != NUM_BEATS) then return false endif;
    endif;
  endfor endfor endfor;
  return true;
end;

invariant "every beat arrives once"
  beats_conserved();

invariant "no beat before the release of a window requested ahead"
  forall s : SliceId do forall w : WindowId do forall p : PageId do
    windows[s][w].state = READY_NEXT -> windows[s][w].beats[p] = 0
  endforall endforall endforall;

-- MBIST accepts a start when the queue is empty and both windows are free,
-- which must leave nothing of the slice in the top
invariant "an idle slice owes nothing"
  forall s : SliceId do
    (forall w : WindowId do windows[s][w].state = FREE endforall) ->
      forall w : WindowId do
        !top_window[s][w].loaded
        & forall c : ChannelId do top[c].owed[s][w] = 0 endforall
      endforall
  endforall;

function credits_in_flight(c : ChannelId) : 0..UP_DEPTH * BE_SLOTS;
var n : 0..UP_DEPTH * BE_SLOTS;
begin
  n := 0;
  for i : 0..UP_DEPTH-1 do
    if i < up[c].count then
      if up[c].items[i].kind = CREDIT then
        n := n + BE_SLOTS;
      elsif up[c].items[i].kind = BEAT then
        if up[c].items[i].credit then n := n + 1 endif;
      endif;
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

-- Outside a flush every back-end slot is accounted for exactly once
invariant "credits conserved"
  forall c : ChannelId do
    (!top[c].flush & !back_end[c].flush_seen & !flush_in_flight(c)) ->
      top[c].credits + occupied(c)
        + credits_in_flight(c) + (back_end[c].credits_due ? BE_SLOTS : 0) = BE_SLOTS
  endforall;

function work_left() : boolean;
begin
  for c : ChannelId do
    if top[c].flush | up[c].count > 0 | down[c].count > 0
       | back_end[c].credits_due then
      return true;
    endif;
  endfor;
  for s : SliceId do
    if releases[s].count > 0 then return true endif;
    for w : WindowId do
      if owes_pages(s, w) then return true endif;
    endfor;
  endfor;
  return false;
end;

-- Every rule but rst_n and a new command, through the guards the rules use
function can_move() : boolean;
begin
  for s : SliceId do
    if can_take_release(s) then return true endif;
    for w : WindowId do
      if can_release(s, w) then return true endif;
    endfor;
  endfor;
  for c : ChannelId do
    if can_take_up(c) | can_take_down(c) | can_answer_idle(c) then return true endif;
    if can_return_credits(c) then return true endif;
    for p : PageId do
      if can_answer_beat(c, p) | can_answer_other(c, p) then return true endif;
    endfor;
    for s : SliceId do for w : WindowId do
      if can_grant(c, s, w) then return true endif;
    endfor endfor;
  endfor;
  return false;
end;

-- Deadlock: work is left and nothing but rst_n or a new command can move
invariant "no deadlock without reset"
  broken | !work_left() | can_move();
