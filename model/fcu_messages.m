-- ==========================================================================
-- fcu_messages.m : clear, write, lookup and completion messages
-- ==========================================================================
-- Covers the messages of Ashuelot-FCU in acceptance order: a clear accepted
-- at the top with its tracker slot and a reserved scoreboard entry in every
-- slice, the subrange or empty notice of each slice, the L2 writes and
-- lookups of each slice, the walker and write unit at word level, retirement
-- to the tracker and completion in command order. Each step is atomic and the
-- steps interleave freely. A message that its receiver does not expect fails
-- an assertion.
--
-- Reduced to 2 slices of 2 tiles with one tile per word and one word per
-- bank, SB_DEPTH 2, TRACK_DEPTH 3, a write buffer of 1 and 2-bit states
-- (codes 2 and 3 stand for 8 to 15), with 3 clears, 2 writes and a lookup.
-- Clear codes and write kinds alternate. The fixed latency from the ports to
-- the order point is a queue per slice in acceptance order, and an empty
-- subrange returns its reservation at once. One lookup is enough, because a
-- lookup changes no state.
--
-- Left out: cycle timing and bank arbitration (the pipeline model has them),
-- the splitter arithmetic and window clipping (a clear is a set of tiles),
-- the clear-value table (a clear is valid or not), wrap of the tracker ring,
-- BIST, resets and scan.

const
  SLICES      : 2;
  LOCAL_TILES : 2;
  TILES       : 4;
  SB_DEPTH    : 2;
  TRACK_DEPTH : 3;
  WBUF_DEPTH  : 1;
  QUEUE_DEPTH : 3;
  CLEARS      : 3;
  WRITES      : 2;
  LOOKUPS     : 1;
  CHOICES     : 4;
  INVALID     : 4;

type
  slice_t    : 0..SLICES-1;
  local_t    : 0..LOCAL_TILES-1;
  tile_t     : 0..TILES-1;
  entry_t    : 0..SB_DEPTH-1;
  entry_opt  : 0..SB_DEPTH;
  count_t    : 0..SB_DEPTH;
  slot_t     : 0..TRACK_DEPTH-1;
  tracked_t  : 0..TRACK_DEPTH;
  wslot_t    : 0..WBUF_DEPTH-1;
  buffered_t : 0..WBUF_DEPTH;
  qslot_t    : 0..QUEUE_DEPTH-1;
  queued_t   : 0..QUEUE_DEPTH;
  command_t  : 0..CLEARS-1;
  status_t   : 0..1;
  value_t    : 0..3;
  code_t     : 2..3;
  kind_t     : 0..1;
  choice_t   : 1..CHOICES;

  message_kind : enum { SUBRANGE, WRITE, LOOKUP };

  -- fields that a message's kind does not use stay undefined
  message : record
    kind     : message_kind;
    slot     : slot_t;
    first    : local_t;
    last     : local_t;
    code     : code_t;
    tile     : local_t;
    wkind    : kind_t;
    expected : value_t;
  end;

  range_entry : record
    valid : boolean;
    slot  : slot_t;
    first : local_t;
    last  : local_t;
    code  : code_t;
    flag  : array [local_t] of boolean;
  end;

  buffer_entry : record
    tile  : local_t;
    kind  : kind_t;
    older : array [entry_t] of boolean;
  end;

  slice_state : record
    queue      : array [qslot_t] of message;
    queued     : queued_t;
    scoreboard : array [entry_t] of range_entry;
    head       : entry_t;
    open       : count_t;
    buffer     : array [wslot_t] of buffer_entry;
    buffered   : buffered_t;
    done       : array [local_t] of boolean;
    sram       : array [local_t] of value_t;
  end;

  track_entry : record
    valid   : boolean;
    command : command_t;
    status  : status_t;
    pending : array [slice_t] of boolean;
  end;

  completion_reg : record
    valid   : boolean;
    command : command_t;
    status  : status_t;
  end;

var
  slice        : array [slice_t] of slice_state;
  reserved     : array [slice_t] of count_t;
  track        : array [slot_t] of track_entry;
  track_head   : slot_t;
  outstanding  : tracked_t;
  completion   : completion_reg;
  reference    : array [tile_t] of value_t;
  status_of    : array [command_t] of status_t;
  accepted     : 0..CLEARS;
  completed    : 0..CLEARS;
  writes_left  : 0..WRITES;
  lookups_left : 0..LOOKUPS;

-- --------------------------------------------------------------------------
-- Addressing and tile state
-- --------------------------------------------------------------------------

-- Tile address bit 0 is the slice and bit 1 the local tile, which is also
-- its bank, as the 4 KB interleave does at full size.
function SliceOf(t : tile_t) : slice_t;
begin
  return t % SLICES;
end;

function LocalOf(t : tile_t) : local_t;
begin
  return t / SLICES;
end;

function GlobalOf(s : slice_t; l : local_t) : tile_t;
begin
  return l * SLICES + s;
end;

-- Kind 0 sets bit 0 (mask 01, state 01), kind 1 writes 0 (mask 11, state 00).
function Apply(v : value_t; k : kind_t) : value_t;
begin
  if k = 1 then return 0; endif;
  if v % 2 = 0 then return v + 1; endif;
  return v;
end;

-- Clears offered: every tile, one tile of slice 0, one tile of each slice in
-- different banks, and a value not in the table, which is empty in every
-- slice. A clear of count 0 sends the same messages as the last one.
function ChoiceFirst(c : choice_t) : tile_t;
begin
  switch c
  case 1: return 0;
  case 2: return 0;
  case 3: return 1;
  else    error "an invalid clear has no tiles";
  endswitch;
  return 0;
end;

function ChoiceLast(c : choice_t) : tile_t;
begin
  switch c
  case 1: return 3;
  case 2: return 0;
  case 3: return 2;
  else    error "an invalid clear has no tiles";
  endswitch;
  return 0;
end;

-- --------------------------------------------------------------------------
-- Slice scoreboard and lookup
-- --------------------------------------------------------------------------

-- age position from the head, 0 is the oldest
function Age(s : slice_t; e : entry_t) : count_t;
begin
  return (e + SB_DEPTH - slice[s].head) % SB_DEPTH;
end;

function Covers(s : slice_t; e : entry_t; l : local_t) : boolean;
begin
  return slice[s].scoreboard[e].first <= l & l <= slice[s].scoreboard[e].last;
end;

-- oldest open range whose flag for the bank is clear
function Active(s : slice_t; b : local_t) : entry_opt;
var best : entry_opt;
begin
  best := SB_DEPTH;
  for e : entry_t do
    if slice[s].scoreboard[e].valid & !slice[s].scoreboard[e].flag[b] then
      if best = SB_DEPTH then
        best := e;
      elsif Age(s, e) < Age(s, best) then
        best := e;
      endif;
    endif;
  endfor;
  return best;
end;

-- With one word per bank a range has swept it once its flag is set, or once
-- the done bit shows that a write has placed the clear there.
function Swept(s : slice_t; e : entry_t; b : local_t) : boolean;
begin
  return slice[s].scoreboard[e].flag[b] | Active(s, b) = e & slice[s].done[b];
end;

function LookupResult(s : slice_t; l : local_t) : value_t;
var
  v        : value_t;
  youngest : entry_opt;
begin
  youngest := SB_DEPTH;
  for e : entry_t do
    if slice[s].scoreboard[e].valid then
      if Covers(s, e, l) & !Swept(s, e, l) then
        if youngest = SB_DEPTH then
          youngest := e;
        elsif Age(s, e) > Age(s, youngest) then
          youngest := e;
        endif;
      endif;
    endif;
  endfor;

  if youngest = SB_DEPTH then
    v := slice[s].sram[l];
  else
    v := slice[s].scoreboard[youngest].code;
  endif;

  -- buffered writes, oldest first, leaving out those older than the range
  for w : wslot_t do
    if w < slice[s].buffered then
      if slice[s].buffer[w].tile = l then
        if youngest = SB_DEPTH then
          v := Apply(v, slice[s].buffer[w].kind);
        elsif slice[s].buffer[w].older[youngest] then
          v := Apply(v, slice[s].buffer[w].kind);
        endif;
      endif;
    endif;
  endfor;
  return v;
end;

-- older ranges still to sweep the word of the oldest write: SB_DEPTH for
-- none, the entry for one, SB_DEPTH + 1 for more than one
function Covering(s : slice_t) : 0..SB_DEPTH + 1;
var
  b        : local_t;
  covering : 0..SB_DEPTH + 1;
begin
  b := slice[s].buffer[0].tile;
  covering := SB_DEPTH;
  for e : entry_t do
    if slice[s].scoreboard[e].valid & slice[s].buffer[0].older[e]
       & !slice[s].scoreboard[e].flag[b] & Covers(s, e, b) then
      if covering = SB_DEPTH then
        covering := e;
      else
        covering := SB_DEPTH + 1;
      endif;
    endif;
  endfor;
  return covering;
end;

procedure Enqueue(s : slice_t; item : message);
begin
  assert slice[s].queued < QUEUE_DEPTH "order queue overflow";
  slice[s].queue[slice[s].queued] := item;
  slice[s].queued := slice[s].queued + 1;
end;

function WritesInFlight(s : slice_t) : 0..QUEUE_DEPTH + WBUF_DEPTH;
var n : 0..QUEUE_DEPTH + WBUF_DEPTH;
begin
  n := slice[s].buffered;
  for q : qslot_t do
    if q < slice[s].queued then
      if slice[s].queue[q].kind = WRITE then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Drained() : boolean;
begin
  return outstanding = 0 & !completion.valid
    & forall s : slice_t do
        slice[s].queued = 0 & slice[s].open = 0 & slice[s].buffered = 0
      endforall;
end;

-- --------------------------------------------------------------------------
-- Start state
-- --------------------------------------------------------------------------

procedure Reset();
begin
  for s : slice_t do
    undefine slice[s];
    slice[s].queued   := 0;
    slice[s].head     := 0;
    slice[s].open     := 0;
    slice[s].buffered := 0;
    for e : entry_t do slice[s].scoreboard[e].valid := false; endfor;
    for l : local_t do
      slice[s].done[l] := false;
      slice[s].sram[l] := 0;
    endfor;
    reserved[s] := 0;
  endfor;
  for k : slot_t do
    undefine track[k];
    track[k].valid := false;
  endfor;
  track_head  := 0;
  outstanding := 0;
  undefine completion;
  completion.valid := false;
  for t : tile_t do reference[t] := 0; endfor;
  undefine status_of;
  accepted     := 0;
  completed    := 0;
  writes_left  := WRITES;
  lookups_left := LOOKUPS;
end;

startstate "idle unit after BIST"
begin
  Reset();
end;

-- --------------------------------------------------------------------------
-- Top: clear command, split, reservation and tracker
-- --------------------------------------------------------------------------

ruleset c : choice_t do
  rule "clear accepted"
    accepted < CLEARS & outstanding < TRACK_DEPTH
    & forall s : slice_t do
        reserved[s] < SB_DEPTH & slice[s].queued < QUEUE_DEPTH
      endforall
  ==>
  var
    k     : slot_t;
    code  : code_t;
    item  : message;
    first : local_t;
    last  : local_t;
    any   : boolean;
  begin
    k    := (track_head + outstanding) % TRACK_DEPTH;
    code := 2 + accepted % 2;
    assert !track[k].valid "tracker slot still in use";
    track[k].valid   := true;
    track[k].command := accepted;
    track[k].status  := 0;
    if c = INVALID then track[k].status := 1; endif;
    status_of[accepted] := c = INVALID ? 1 : 0;

    -- every slice reserves an entry, and an empty subrange returns it
    for s : slice_t do
      track[k].pending[s] := false;
      any := false;
      undefine first;
      undefine last;
      if c != INVALID then
        for l : local_t do
          if ChoiceFirst(c) <= GlobalOf(s, l) & GlobalOf(s, l) <= ChoiceLast(c) then
            if !any then first := l; endif;
            last := l;
            any  := true;
          endif;
        endfor;
      endif;
      if any then
        reserved[s] := reserved[s] + 1;
        track[k].pending[s] := true;
        undefine item;
        item.kind  := SUBRANGE;
        item.slot  := k;
        item.first := first;
        item.last  := last;
        item.code  := code;
        Enqueue(s, item);
      endif;
    endfor;

    if c != INVALID then
      for t : tile_t do
        if ChoiceFirst(c) <= t & t <= ChoiceLast(c) then reference[t] := code; endif;
      endfor;
    endif;
    outstanding := outstanding + 1;
    accepted    := accepted + 1;
  end;
end;

rule "tracker completes the oldest command"
  outstanding > 0 & !completion.valid
  & forall s : slice_t do !track[track_head].pending[s] endforall
==>
begin
  -- nothing of the command may be left in any slice
  for s : slice_t do
    for e : entry_t do
      if slice[s].scoreboard[e].valid then
        assert slice[s].scoreboard[e].slot != track_head
          "completion before its range retired";
      endif;
    endfor;
    for q : qslot_t do
      if q < slice[s].queued then
        if slice[s].queue[q].kind = SUBRANGE then
          assert slice[s].queue[q].slot != track_head
            "completion before its subrange arrived";
        endif;
      endif;
    endfor;
  endfor;

  completion.valid   := true;
  completion.command := track[track_head].command;
  completion.status  := track[track_head].status;
  undefine track[track_head];
  track[track_head].valid := false;
  track_head  := (track_head + 1) % TRACK_DEPTH;
  outstanding := outstanding - 1;
end;

rule "completion taken"
  completion.valid
==>
begin
  assert completion.command = completed "completion out of command order";
  assert completion.status = status_of[completion.command]
    "completion with a wrong status";
  completed := completed + 1;
  undefine completion;
  completion.valid := false;
end;

-- --------------------------------------------------------------------------
-- Slice ports
-- --------------------------------------------------------------------------

ruleset s : slice_t; l : local_t do
  rule "write accepted"
    writes_left > 0 & slice[s].queued < QUEUE_DEPTH
    & WritesInFlight(s) < WBUF_DEPTH
  ==>
  var item : message;
  begin
    undefine item;
    item.kind  := WRITE;
    item.tile  := l;
    item.wkind := writes_left % 2;
    reference[GlobalOf(s, l)] := Apply(reference[GlobalOf(s, l)], item.wkind);
    writes_left := writes_left - 1;
    Enqueue(s, item);
  end;

  rule "lookup accepted"
    lookups_left > 0 & slice[s].queued < QUEUE_DEPTH
  ==>
  var item : message;
  begin
    undefine item;
    item.kind     := LOOKUP;
    item.tile     := l;
    item.expected := reference[GlobalOf(s, l)];
    lookups_left  := lookups_left - 1;
    Enqueue(s, item);
  end;
end;

-- --------------------------------------------------------------------------
-- Slice: order point, walker, write unit, retirement
-- --------------------------------------------------------------------------

ruleset s : slice_t do
  rule "message reaches the order point"
    slice[s].queued > 0
  ==>
  var
    item : message;
    e    : entry_t;
  begin
    item := slice[s].queue[0];
    for q : qslot_t do
      if q + 1 < slice[s].queued then
        slice[s].queue[q] := slice[s].queue[q + 1];
      endif;
    endfor;
    slice[s].queued := slice[s].queued - 1;
    undefine slice[s].queue[slice[s].queued];

    switch item.kind
    case SUBRANGE:
      e := (slice[s].head + slice[s].open) % SB_DEPTH;
      assert slice[s].open < SB_DEPTH & !slice[s].scoreboard[e].valid
        "subrange arrives without a reserved entry";
      slice[s].scoreboard[e].valid := true;
      slice[s].scoreboard[e].slot  := item.slot;
      slice[s].scoreboard[e].first := item.first;
      slice[s].scoreboard[e].last  := item.last;
      slice[s].scoreboard[e].code  := item.code;
      for b : local_t do
        slice[s].scoreboard[e].flag[b] := !(item.first <= b & b <= item.last);
      endfor;
      slice[s].open := slice[s].open + 1;
    case WRITE:
      assert slice[s].buffered < WBUF_DEPTH "write arrives at a full buffer";
      slice[s].buffer[slice[s].buffered].tile := item.tile;
      slice[s].buffer[slice[s].buffered].kind := item.wkind;
      for x : entry_t do
        slice[s].buffer[slice[s].buffered].older[x] := slice[s].scoreboard[x].valid;
      endfor;
      slice[s].buffered := slice[s].buffered + 1;
    case LOOKUP:
      assert LookupResult(s, item.tile) = item.expected
        "lookup returns the acceptance-order value";
    endswitch;
  end;
end;

ruleset s : slice_t; b : local_t do
  rule "walker sweeps its word"
    Active(s, b) != SB_DEPTH
    & !exists w : wslot_t do
         w < slice[s].buffered
         & slice[s].buffer[w].tile = b
         & !slice[s].buffer[w].older[Active(s, b)]
       endexists
  ==>
  var e : entry_t;
  begin
    e := Active(s, b);
    if !slice[s].done[b] then
      slice[s].sram[b] := slice[s].scoreboard[e].code;
    endif;
    slice[s].scoreboard[e].flag[b] := true;
    slice[s].done[b] := false;
  end;
end;

ruleset s : slice_t do
  -- a write waits while an older range that is not yet active covers its word
  rule "write unit places the oldest write"
    slice[s].buffered > 0
    & (Covering(s) = SB_DEPTH | Covering(s) = Active(s, slice[s].buffer[0].tile))
  ==>
  var
    b        : local_t;
    covering : 0..SB_DEPTH + 1;
  begin
    b := slice[s].buffer[0].tile;
    covering := Covering(s);
    if covering = SB_DEPTH | slice[s].done[b] then
      slice[s].sram[b] := Apply(slice[s].sram[b], slice[s].buffer[0].kind);
    else
      slice[s].sram[b] := Apply(slice[s].scoreboard[covering].code,
                                slice[s].buffer[0].kind);
      slice[s].done[b] := true;
    endif;

    for w : wslot_t do
      if w + 1 < slice[s].buffered then
        slice[s].buffer[w] := slice[s].buffer[w + 1];
      endif;
    endfor;
    slice[s].buffered := slice[s].buffered - 1;
    undefine slice[s].buffer[slice[s].buffered];
  end;

  -- Only the head retires. Banks finish disjoint ranges out of order, so a
  -- younger entry can have all its flags set first.
  rule "range retires"
    slice[s].scoreboard[slice[s].head].valid
    & forall b : local_t do slice[s].scoreboard[slice[s].head].flag[b] endforall
  ==>
  var
    e : entry_t;
    k : slot_t;
  begin
    e := slice[s].head;

    -- ret_valid is a one-cycle pulse, taken by the tracker and the
    -- reservation count in the cycle it arrives
    k := slice[s].scoreboard[e].slot;
    assert track[k].valid & track[k].pending[s]
      "retirement for a command not pending in this slice";
    track[k].pending[s] := false;
    assert reserved[s] > 0 "reservation returned twice";
    reserved[s] := reserved[s] - 1;

    undefine slice[s].scoreboard[e];
    slice[s].scoreboard[e].valid := false;
    for w : wslot_t do
      if w < slice[s].buffered then slice[s].buffer[w].older[e] := false; endif;
    endfor;
    slice[s].head := (slice[s].head + 1) % SB_DEPTH;
    slice[s].open := slice[s].open - 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Drain
-- --------------------------------------------------------------------------

-- Every step consumes a message or moves a range or write forward, and new
-- traffic never frees older traffic. A unit that cannot drain therefore
-- comes to a state with no step once its traffic is spent, which the checker
-- reports as a deadlock. A drained unit starts again to avoid that report.
rule "drained unit starts again"
  Drained() & accepted = CLEARS & writes_left = 0 & lookups_left = 0
==>
begin
  Reset();
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "final tile state equals the acceptance-order result"
  Drained() -> forall t : tile_t do
                 slice[SliceOf(t)].sram[LocalOf(t)] = reference[t]
               endforall;
