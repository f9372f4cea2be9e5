-- =============================================================================
-- slice_beat.m  Slice beat pipeline, cycle by cycle
-- =============================================================================

-- Beats reach the slice only in answer to grants for beats still owed. The top
-- drops a beat without a grant and rst_n flushes the back end, so a beat left
-- over from an earlier fill of a slot is never sent. With the model's small
-- identity space such a beat would match the new fill after a wrap.

const
  NUM_WINDOWS  : 2;
  NUM_PAGES    : 2;
  NUM_BEATS    : 2;
  NUM_IDS      : 1;
  QUEUE_DEPTH  : 2;
  READY_CYCLES : 4;

type
  WindowId    : 0..NUM_WINDOWS-1;
  PageId      : 0..NUM_PAGES-1;
  PageCount   : 1..NUM_PAGES;
  BeatCount   : 0..NUM_BEATS;
  RequestId   : 0..NUM_IDS-1;
  Epoch       : 0..1;
  Age         : 0..READY_CYCLES;
  WindowState : enum { FREE, FILLING, READY, READY_NEXT };

  Identity : record
    epoch : Epoch;
    id    : RequestId;
  end;

  Tag : record
    window : WindowId;
    slot   : PageId;
    ident  : Identity;
  end;

  Command : record
    window : WindowId;
    count  : PageCount;
  end;

  SliceWindow : record
    state : WindowState;
    count : PageCount;
    ident : array [PageId] of Identity;
    beats : array [PageId] of BeatCount;
  end;

var
  -- Command queue and slot table
  queue_count : 0..QUEUE_DEPTH;
  queue       : array [0..QUEUE_DEPTH-1] of Command;
  next_id     : RequestId;
  epoch       : Epoch;
  windows     : array [WindowId] of SliceWindow;

  -- Beat pipeline registers
  in_valid    : boolean;
  in_tag      : Tag;
  done_valid  : boolean;
  done_window : WindowId;
  full_valid  : boolean;
  full_window : WindowId;

  -- Release handshake and port registers
  win_ready   : array [WindowId] of boolean;
  rel_valid   : boolean;
  rel_window  : WindowId;
  rel_ready   : boolean;
  rel_taken   : boolean;

  -- Ghost: beats sent by the top, ready latency
  sent        : array [WindowId] of array [PageId] of BeatCount;
  waiting     : array [WindowId] of boolean;
  last_age    : array [WindowId] of Age;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function all_sent(w : WindowId) : boolean;
begin
  for p : PageId do
    if p < windows[w].count & sent[w][p] != NUM_BEATS then return false endif;
  endfor;
  return true;
end;

function shown_ready(w : WindowId) : boolean;
begin
  return windows[w].state = READY | windows[w].state = READY_NEXT;
end;

function all_written(w : WindowId) : boolean;
begin
  for p : PageId do
    if p < windows[w].count & windows[w].beats[p] != NUM_BEATS then return false endif;
  endfor;
  return true;
end;

-- A head command for a ready window is requested ahead, and its beats follow
-- the window's release
procedure start_head();
var w : WindowId;
begin
  w := queue[0].window;
  if windows[w].state = READY then
    windows[w].state := READY_NEXT;
  else
    windows[w].state := FILLING;
  endif;
  windows[w].count := queue[0].count;
  undefine windows[w].ident;
  for p : PageId do
    windows[w].beats[p] := 0;
    sent[w][p] := 0;
    if p < windows[w].count then
      windows[w].ident[p].epoch := epoch;
      windows[w].ident[p].id := next_id;
      if next_id = NUM_IDS-1 then
        next_id := 0;
        epoch := 1 - epoch;
      else
        next_id := next_id + 1;
      endif;
    endif;
  endfor;

  for i : 0..QUEUE_DEPTH-1 do
    if i = QUEUE_DEPTH-1 then
      undefine queue[i];
    else
      queue[i] := queue[i+1];
    endif;
  endfor;
  queue_count := queue_count - 1;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Inputs of one cycle: a beat for page bp of window bw, a command for window cw
-- of cn pages, and a release of window rw
ruleset beat : 0..1; bw : WindowId; bp : PageId;
        command : 0..1; cw : WindowId; cn : PageCount;
        release : 0..1; rw : WindowId do
  rule "clk"
    (beat = 0 -> (bw = 0 & bp = 0))
    & (beat = 1 -> (windows[bw].state = FILLING & bp < windows[bw].count
                    & sent[bw][bp] < NUM_BEATS))
    & (command = 0 -> (cw = 0 & cn = 1))
    & (command = 1 -> queue_count < QUEUE_DEPTH)
    & (release = 0 -> rw = 0)
    & (release = 1 -> !rel_valid)
  ==>
  var
    next_in_valid   : boolean;
    next_in_tag     : Tag;
    next_done_valid : boolean;
    next_done_window : WindowId;
    next_full_valid : boolean;
    next_full_window : WindowId;
    held : array [WindowId] of boolean;
    w : WindowId;
    p : PageId;
  begin

    -- Port: beat into the input register
    next_in_valid := beat != 0;
    undefine next_in_tag;
    if beat = 1 then
      next_in_tag.window := bw;
      next_in_tag.slot := bp;
      next_in_tag.ident := windows[bw].ident[bp];
      sent[bw][bp] := sent[bw][bp] + 1;
      if all_sent(bw) then
        waiting[bw] := true;
        last_age[bw] := 0;
      endif;
    endif;

    -- Stage 1: tag check, memory write and beat counter
    next_done_valid := false;
    undefine next_done_window;
    if in_valid then
      w := in_tag.window;
      p := in_tag.slot;
      if windows[w].state = FILLING & p < windows[w].count
         & windows[w].ident[p].epoch = in_tag.ident.epoch
         & windows[w].ident[p].id = in_tag.ident.id
         & windows[w].beats[p] < NUM_BEATS then
        if win_ready[w] then error "beat written to a window shown ready" endif;
        windows[w].beats[p] := windows[w].beats[p] + 1;
        if windows[w].beats[p] = NUM_BEATS then
          next_done_valid := true;
          next_done_window := w;
        endif;
      else
        error "beat of a requested page dropped";
      endif;
    endif;

    -- Stage 2: page done, window complete check
    next_full_valid := false;
    undefine next_full_window;
    -- Two pages that end on consecutive beats both see the window whole, so
    -- only the first completion goes on.
    if done_valid then
      if all_written(done_window) & !(full_valid & full_window = done_window)
         & windows[done_window].state = FILLING then
        next_full_valid := true;
        next_full_window := done_window;
      endif;
    endif;

    -- Stage 3: window ready, then the port register
    if full_valid then
      if windows[full_window].state != FILLING then error "window completed twice" endif;
      windows[full_window].state := READY;
      undefine windows[full_window].ident;
      undefine sent[full_window];
    endif;

    -- Release: rel_ready rises with win_ready low at the port. A release that
    -- finds win_ready low is an error and transfers in the next cycle, and a
    -- window that turns ready just then shows win_ready one cycle later.
    if rel_valid & rel_ready then
      if rel_taken then
        if windows[rel_window].state = READY then
          undefine windows[rel_window];
          windows[rel_window].state := FREE;
        elsif windows[rel_window].state = READY_NEXT then
          windows[rel_window].state := FILLING;
        else
          error "release of a window not ready";
        endif;
      endif;
      rel_valid := false;
      undefine rel_window;
      rel_ready := false;
      rel_taken := false;
    elsif rel_valid then
      rel_taken := shown_ready(rel_window) & win_ready[rel_window];
      rel_ready := true;
    endif;
    for x : WindowId do
      held[x] := shown_ready(x) & rel_valid & rel_ready & rel_window = x;
      win_ready[x] := shown_ready(x) & !held[x];
    endfor;

    -- Command queue, then the head starts on a window that owes no page
    if command = 1 then
      queue[queue_count].window := cw;
      queue[queue_count].count := cn;
      queue_count := queue_count + 1;
    endif;
    if queue_count > 0 then
      if windows[queue[0].window].state = FREE | windows[queue[0].window].state = READY then
        start_head();
      endif;
    endif;

    if release = 1 then
      rel_valid := true;
      rel_window := rw;
      rel_ready := false;
      rel_taken := false;
    endif;

    -- Ready latency, counted from the last beat at the port. The port register
    -- set in cycle t + 3 shows core_win_ready in cycle t + 4, or one cycle
    -- later when an error release of the window holds it low. Two pages that
    -- end on consecutive beats complete the window a cycle early.
    for x : WindowId do
      if waiting[x] & win_ready[x] then
        waiting[x] := false;
        undefine last_age[x];
      elsif waiting[x] then
        if last_age[x] = READY_CYCLES | (last_age[x] = READY_CYCLES - 1 & !held[x]) then
          error "window ready later than four cycles after its last beat";
        endif;
        last_age[x] := last_age[x] + 1;
      endif;
    endfor;

    in_valid := next_in_valid;
    in_tag := next_in_tag;
    done_valid := next_done_valid;
    full_valid := next_full_valid;
    if next_done_valid then done_window := next_done_window else undefine done_window endif;
    if next_full_valid then full_window := next_full_window else undefine full_window endif;
  end;
endruleset;

procedure reset_slice();
begin
  queue_count := 0;
  undefine queue;
  next_id := 0;
  epoch := 0;
  for w : WindowId do
    undefine windows[w];
    windows[w].state := FREE;
    win_ready[w] := false;
    undefine sent[w];
    waiting[w] := false;
    undefine last_age[w];
  endfor;
  in_valid := false;
  undefine in_tag;
  done_valid := false;
  undefine done_window;
  full_valid := false;
  undefine full_window;
  rel_valid := false;
  undefine rel_window;
  rel_ready := false;
  rel_taken := false;
end;

startstate "after reset"
begin
  reset_slice();
end;

-- The back end is flushed as well, so no beat from before the reset follows
rule "rst_n"
  true
==>
begin
  reset_slice();
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "window ready never early"
  forall w : WindowId do
    win_ready[w] -> ((windows[w].state = READY & all_written(w))
                     | windows[w].state = READY_NEXT)
  endforall;

invariant "rel_ready only with win_ready low"
  rel_valid & rel_ready -> !win_ready[rel_window];

invariant "filling window takes no read"
  forall w : WindowId do
    !shown_ready(w) -> !win_ready[w]
  endforall;
