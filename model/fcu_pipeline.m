-- ==========================================================================
-- fcu_pipeline.m : one slice's ordering pipeline, cycle by cycle
-- ==========================================================================
-- Covers the order point with its age masks, the scoreboard ring, the walker
-- with a pointer and done bits per bank, the write buffer, the write unit's
-- placement table and word hold, the bank arbiter, and the lookup with its
-- range override and write merge, one rule per core_clk cycle.
--
-- Reduced to SB_DEPTH 2, a write buffer of 2, 2 banks of 2 words, 2 tiles per
-- word and 2-bit states (codes 2 and 3 stand for 8 to 15), with at most 3
-- clears, 2 writes and 2 lookups in any cycles. A clear is one of 4 ranges:
-- the whole slice, tiles 1 to 4 (partial ends in bank 0, a whole word of bank
-- 1), one whole word of bank 1, and one tile of a word of bank 0. Clear codes
-- and write kinds alternate, so any two clears or two writes differ. The
-- stages ahead of the order point and of the lookup's bank access are pure
-- delays, equal for clears, writes and lookups, and only the last is kept.
--
-- Left out: window and slice decode, empty subranges (they never reach the
-- slice), the retirement port, BIST, resets and scan. l2w_ready and the
-- reservation count are combinational room checks here, which admit every
-- sequence that the registered versions admit.

const
  SB_DEPTH   : 2;
  BANKS      : 2;
  WORDS      : 2;
  LANES      : 2;
  TILES      : 8;
  WBUF_DEPTH : 2;
  CLEARS     : 3;
  WRITES     : 2;
  LOOKUPS    : 2;
  RANGES     : 4;

type
  tile_t     : 0..TILES-1;
  bank_t     : 0..BANKS-1;
  word_t     : 0..WORDS-1;
  lane_t     : 0..LANES-1;
  entry_t    : 0..SB_DEPTH-1;
  entry_opt  : 0..SB_DEPTH;
  count_t    : 0..SB_DEPTH;
  slot_t     : 0..WBUF_DEPTH-1;
  buffered_t : 0..WBUF_DEPTH;
  value_t    : 0..3;
  code_t     : 2..3;
  kind_t     : 0..1;
  range_t    : 0..RANGES;
  word_data  : array [lane_t] of value_t;

  subrange_reg : record
    valid : boolean;
    first : tile_t;
    last  : tile_t;
    code  : code_t;
  end;

  write_reg : record
    valid : boolean;
    tile  : tile_t;
    kind  : kind_t;
  end;

  lookup_reg : record
    valid    : boolean;
    tile     : tile_t;
    expected : value_t;
    base     : value_t;
    range    : entry_opt;
  end;

  range_entry : record
    valid : boolean;
    first : tile_t;
    last  : tile_t;
    code  : code_t;
    flag  : array [bank_t] of boolean;
  end;

  buffer_entry : record
    tile  : tile_t;
    kind  : kind_t;
    older : array [entry_t] of boolean;
  end;

  placement : enum { MERGE, WHOLE, PARTIAL };

  unit_stage : record
    valid   : boolean;
    place   : placement;
    code    : code_t;
    lanes   : array [lane_t] of boolean;
    stale   : boolean;
    holding : boolean;
    data    : word_data;
  end;

  walker_t : record
    pointer     : word_t;
    holding : boolean;
    data    : word_data;
  end;

  grant_t : enum { G_NONE, G_LOOKUP, G_WALK_BACK, G_UNIT_BACK, G_WALK, G_UNIT };

var
  sram         : array [tile_t] of value_t;
  reference    : array [tile_t] of value_t;
  subrange     : subrange_reg;
  write_stage  : write_reg;
  scoreboard   : array [entry_t] of range_entry;
  head         : entry_t;
  open         : count_t;
  buffer       : array [slot_t] of buffer_entry;
  buffered     : buffered_t;
  unit         : unit_stage;
  walker       : array [bank_t] of walker_t;
  done         : array [bank_t] of array [word_t] of boolean;
  walker_last  : array [bank_t] of boolean;
  clears_left  : 0..CLEARS;
  writes_left  : 0..WRITES;
  lookups_left : 0..LOOKUPS;

-- --------------------------------------------------------------------------
-- Addressing
-- --------------------------------------------------------------------------

function BankOf(t : tile_t) : bank_t;
begin
  return (t / LANES) % BANKS;
end;

function WordOf(t : tile_t) : word_t;
begin
  return (t / LANES) / BANKS;
end;

function LaneOf(t : tile_t) : lane_t;
begin
  return t % LANES;
end;

function TileAt(b : bank_t; a : word_t; i : lane_t) : tile_t;
begin
  return (a * BANKS + b) * LANES + i;
end;

-- clear ranges offered: the whole window, partial ends in both banks,
-- one whole word of bank 1, and one tile of a word of bank 0
function RangeFirst(r : range_t) : tile_t;
begin
  switch r
  case 1: return 0;
  case 2: return 1;
  case 3: return 2;
  case 4: return 1;
  else    error "no such range";
  endswitch;
  return 0;
end;

function RangeLast(r : range_t) : tile_t;
begin
  switch r
  case 1: return 7;
  case 2: return 4;
  case 3: return 3;
  case 4: return 1;
  else    error "no such range";
  endswitch;
  return 0;
end;

-- --------------------------------------------------------------------------
-- Tile state
-- --------------------------------------------------------------------------

-- Kind 0 sets bit 0 (mask 01, state 01), kind 1 writes 0 (mask 11, state 00).
function Apply(v : value_t; k : kind_t) : value_t;
begin
  if k = 1 then return 0; endif;
  if v % 2 = 0 then return v + 1; endif;
  return v;
end;

function ReadWord(b : bank_t; a : word_t) : word_data;
var data : word_data;
begin
  for i : lane_t do data[i] := sram[TileAt(b, a, i)]; endfor;
  return data;
end;

-- --------------------------------------------------------------------------
-- Scoreboard
-- --------------------------------------------------------------------------

function Covers(e : entry_t; t : tile_t) : boolean;
begin
  return scoreboard[e].first <= t & t <= scoreboard[e].last;
end;

-- Local chunk c is word c / BANKS of bank c % BANKS, so a range covers the
-- chunks from first / LANES to last / LANES.
function CoversWord(e : entry_t; b : bank_t; a : word_t) : boolean;
var c : 0..TILES;
begin
  c := a * BANKS + b;
  return scoreboard[e].first / LANES <= c & c <= scoreboard[e].last / LANES;
end;

function WholeWord(e : entry_t; b : bank_t; a : word_t) : boolean;
var c : 0..TILES;
begin
  c := a * BANKS + b;
  return scoreboard[e].first <= c * LANES & (c + 1) * LANES - 1 <= scoreboard[e].last;
end;

function HasWord(first : tile_t; last : tile_t; b : bank_t) : boolean;
begin
  return last / LANES > first / LANES | (first / LANES) % BANKS = b;
end;

function FirstWord(e : entry_t; b : bank_t) : word_t;
var c : 0..TILES;
begin
  c := scoreboard[e].first / LANES;
  if c % BANKS != b then c := c + 1; endif;
  return c / BANKS;
end;

function LastWord(e : entry_t; b : bank_t) : word_t;
var c : 0..TILES;
begin
  c := scoreboard[e].last / LANES;
  if c % BANKS != b then c := c - 1; endif;
  return c / BANKS;
end;

-- age position from the head, 0 is the oldest
function Age(e : entry_t) : count_t;
begin
  return (e + SB_DEPTH - head) % SB_DEPTH;
end;

-- oldest open range whose flag for the bank is clear
function Active(b : bank_t) : entry_opt;
var best : entry_opt;
begin
  best := SB_DEPTH;
  for e : entry_t do
    if scoreboard[e].valid & !scoreboard[e].flag[b] then
      if best = SB_DEPTH then
        best := e;
      elsif Age(e) < Age(best) then
        best := e;
      endif;
    endif;
  endfor;
  return best;
end;

function Swept(e : entry_t; b : bank_t; a : word_t; active : entry_opt) : boolean;
begin
  if scoreboard[e].flag[b] then return true; endif;
  if active != e then return false; endif;
  return a < walker[b].pointer | done[b][a];
end;

-- --------------------------------------------------------------------------
-- Checks on a clear code reaching the SRAM
-- --------------------------------------------------------------------------

-- A write older than the range must have landed before the range's code
-- reaches its tile, or it would land on top of the younger clear. Only the
-- walker's writes are checked, because the write unit places a range's code
-- for a younger write, which leaves the buffer after every older one.
procedure ClearLands(e : entry_t; b : bank_t; a : word_t);
begin
  for s : slot_t do
    if s < buffered then
      assert !(BankOf(buffer[s].tile) = b & WordOf(buffer[s].tile) = a
               & Covers(e, buffer[s].tile) & !buffer[s].older[e])
        "older write lands after a younger clear over its tile";
    endif;
  endfor;
end;

-- --------------------------------------------------------------------------
-- Walker and write unit
-- --------------------------------------------------------------------------

function WalkerBlocked(b : bank_t; a : word_t; e : entry_t) : boolean;
begin
  for s : slot_t do
    if s < buffered then
      if BankOf(buffer[s].tile) = b & WordOf(buffer[s].tile) = a
         & !buffer[s].older[e] then
        return true;
      endif;
    endif;
  endfor;
  if unit.valid & unit.holding then
    if BankOf(buffer[0].tile) = b & WordOf(buffer[0].tile) = a then return true; endif;
  endif;
  return false;
end;

-- The hold never binds, because a write-back is granted ahead of every new
-- access to its bank, so a bank has at most one read in flight (asserted in
-- the arbiter).
function UnitBlocked(b : bank_t; a : word_t) : boolean;
begin
  return walker[b].holding & walker[b].pointer = a;
end;

-- --------------------------------------------------------------------------
-- Lookup merge
-- --------------------------------------------------------------------------

function LookupResult(request : lookup_reg) : value_t;
var v : value_t;
begin
  if subrange.valid & subrange.first <= request.tile & request.tile <= subrange.last then
    v := subrange.code;
  else
    v := request.base;
    for s : slot_t do
      if s < buffered then
        if buffer[s].tile = request.tile then
          if request.range = SB_DEPTH then
            v := Apply(v, buffer[s].kind);
          elsif buffer[s].older[request.range] then
            v := Apply(v, buffer[s].kind);
          endif;
        endif;
      endif;
    endfor;
  endif;
  if write_stage.valid & write_stage.tile = request.tile then
    v := Apply(v, write_stage.kind);
  endif;
  return v;
end;

function Drained() : boolean;
begin
  return open = 0 & !subrange.valid & !write_stage.valid & buffered = 0 & !unit.valid;
end;

-- --------------------------------------------------------------------------
-- One core_clk cycle
-- --------------------------------------------------------------------------

procedure Cycle(range_choice : range_t; write_tile : 0..TILES; lookup_tile : 0..TILES);
var
  new_subrange   : subrange_reg;
  new_write      : write_reg;
  lookup         : lookup_reg;
  active         : array [bank_t] of entry_opt;
  grant          : array [bank_t] of grant_t;
  skip           : array [bank_t] of boolean;
  walker_request : array [bank_t] of boolean;
  unit_request   : array [bank_t] of boolean;
  passes         : array [bank_t] of boolean;
  finished       : array [bank_t] of boolean;
  set_done       : array [bank_t] of boolean;
  done_word      : word_t;
  unit_bank      : bank_t;
  unit_word      : word_t;
  unit_leaves    : boolean;
  next_unit      : unit_stage;
  checked        : boolean;
  candidate      : slot_t;
  covering       : entry_opt;
  covering_count : count_t;
  youngest       : entry_opt;
  b              : bank_t;
  a              : word_t;
  e              : entry_t;
  t              : tile_t;
  data           : word_data;
  tail           : entry_t;
begin
  -- acceptance: clear before write before lookup
  undefine new_subrange;
  new_subrange.valid := false;
  if range_choice != 0 then
    new_subrange.valid := true;
    new_subrange.first := RangeFirst(range_choice);
    new_subrange.last  := RangeLast(range_choice);
    new_subrange.code  := 2 + clears_left % 2;
    clears_left        := clears_left - 1;
    for x : tile_t do
      if new_subrange.first <= x & x <= new_subrange.last then
        reference[x] := new_subrange.code;
      endif;
    endfor;
  endif;

  undefine new_write;
  new_write.valid := false;
  if write_tile != TILES then
    new_write.valid       := true;
    new_write.tile        := write_tile;
    new_write.kind        := writes_left % 2;
    writes_left           := writes_left - 1;
    reference[write_tile] := Apply(reference[write_tile], new_write.kind);
  endif;

  tail := (head + open) % SB_DEPTH;
  for bb : bank_t do active[bb] := Active(bb); endfor;

  -- lookup bank access: range override taken from this cycle's scoreboard
  undefine lookup;
  lookup.valid := false;
  if lookup_tile != TILES then
    lookups_left := lookups_left - 1;
    t := lookup_tile;
    b := BankOf(t);
    a := WordOf(t);
    lookup.valid    := true;
    lookup.tile     := t;
    lookup.expected := reference[t];
    if subrange.valid & subrange.first <= t & t <= subrange.last then
      lookup.base  := subrange.code;
      lookup.range := tail;
    else
      youngest := SB_DEPTH;
      for x : entry_t do
        if scoreboard[x].valid then
          if Covers(x, t) & !Swept(x, b, a, active[b]) then
            if youngest = SB_DEPTH then
              youngest := x;
            elsif Age(x) > Age(youngest) then
              youngest := x;
            endif;
          endif;
        endif;
      endfor;
      lookup.range := youngest;
      if youngest = SB_DEPTH then
        lookup.base := sram[t];
      else
        lookup.base := scoreboard[youngest].code;
      endif;
    endif;
  endif;

  -- requests
  if unit.valid then
    unit_bank := BankOf(buffer[0].tile);
    unit_word := WordOf(buffer[0].tile);
  else
    undefine unit_bank;
    undefine unit_word;
  endif;

  for bb : bank_t do
    skip[bb]           := false;
    walker_request[bb] := false;
    unit_request[bb]   := false;
    passes[bb]         := false;
    finished[bb]       := false;
    set_done[bb]       := false;
    if active[bb] != SB_DEPTH & !walker[bb].holding then
      a := walker[bb].pointer;
      if done[bb][a] then
        skip[bb] := true;
      elsif !WalkerBlocked(bb, a, active[bb]) then
        walker_request[bb] := true;
      endif;
    endif;
    if unit.valid & !unit.holding then
      if unit_bank = bb & !UnitBlocked(bb, unit_word) then
        unit_request[bb] := true;
      endif;
    endif;
  endfor;

  -- bank arbiter: lookup, write-backs, then walker and write unit alternate
  for bb : bank_t do
    grant[bb] := G_NONE;
    assert !(walker[bb].holding & unit.valid & unit.holding & unit_bank = bb)
      "two reads in flight in one bank";
    if lookup_tile != TILES & BankOf(lookup_tile) = bb then
      grant[bb] := G_LOOKUP;
    elsif walker[bb].holding then
      grant[bb] := G_WALK_BACK;
    elsif unit.valid & unit.holding & unit_bank = bb then
      grant[bb] := G_UNIT_BACK;
    elsif walker_request[bb] & unit_request[bb] then
      if walker_last[bb] then
        grant[bb] := G_UNIT;
      else
        grant[bb] := G_WALK;
      endif;
    elsif walker_request[bb] then
      grant[bb] := G_WALK;
    elsif unit_request[bb] then
      grant[bb] := G_UNIT;
    endif;
    if grant[bb] = G_WALK then walker_last[bb] := true; endif;
    if grant[bb] = G_UNIT then walker_last[bb] := false; endif;
  endfor;

  -- does the write in the access stage leave this cycle
  unit_leaves := false;
  if unit.valid then
    if grant[unit_bank] = G_UNIT_BACK then
      unit_leaves := true;
    elsif grant[unit_bank] = G_UNIT & unit.place = WHOLE then
      unit_leaves := true;
    endif;
  endif;

  -- write unit check, registered for the access in the next cycle
  checked := false;
  undefine next_unit;
  next_unit.valid := false;
  if !unit.valid | unit_leaves then
    if unit.valid then candidate := 1; else candidate := 0; endif;
    if candidate < buffered then
      t := buffer[candidate].tile;
      b := BankOf(t);
      a := WordOf(t);
      if unit.valid & unit_bank = b & unit_word = a then
        -- same word as the write placed in this cycle: wait for its done bit
      else
        covering_count := 0;
        covering := SB_DEPTH;
        for x : entry_t do
          if scoreboard[x].valid & buffer[candidate].older[x]
             & !scoreboard[x].flag[b] then
            if CoversWord(x, b, a) then
              covering_count := covering_count + 1;
              covering := x;
            endif;
          endif;
        endfor;
        if covering_count = 0 then
          checked := true;
          next_unit.place := MERGE;
        elsif covering_count = 1 & covering = active[b] then
          checked := true;
          if done[b][a] then
            next_unit.place := MERGE;
          else
            if WholeWord(covering, b, a) then
              next_unit.place := WHOLE;
            else
              next_unit.place := PARTIAL;
            endif;
            next_unit.code := scoreboard[covering].code;
            for i : lane_t do
              next_unit.lanes[i] := Covers(covering, TileAt(b, a, i));
            endfor;
          endif;
        endif;
        if checked then
          next_unit.valid   := true;
          next_unit.stale   := false;
          next_unit.holding := false;
        endif;
      endif;
    endif;
  endif;

  -- bank accesses
  for bb : bank_t do
    switch grant[bb]
    case G_WALK:
      e := active[bb];
      a := walker[bb].pointer;
      if WholeWord(e, bb, a) then
        ClearLands(e, bb, a);
        for i : lane_t do sram[TileAt(bb, a, i)] := scoreboard[e].code; endfor;
        passes[bb] := true;
      else
        walker[bb].holding := true;
        walker[bb].data    := ReadWord(bb, a);
      endif;
    case G_WALK_BACK:
      e := active[bb];
      a := walker[bb].pointer;
      ClearLands(e, bb, a);
      for i : lane_t do
        if Covers(e, TileAt(bb, a, i)) then
          sram[TileAt(bb, a, i)] := scoreboard[e].code;
        else
          sram[TileAt(bb, a, i)] := walker[bb].data[i];
        endif;
      endfor;
      walker[bb].holding := false;
      undefine walker[bb].data;
      passes[bb] := true;
    case G_UNIT:
      t := buffer[0].tile;
      a := unit_word;
      if unit.place = WHOLE then
        for i : lane_t do sram[TileAt(bb, a, i)] := unit.code; endfor;
        sram[t] := Apply(sram[t], buffer[0].kind);
        set_done[bb] := !unit.stale;
        done_word    := a;
      else
        unit.holding := true;
        unit.data    := ReadWord(bb, a);
      endif;
    case G_UNIT_BACK:
      t := buffer[0].tile;
      a := unit_word;
      data := unit.data;
      if unit.place = PARTIAL then
        for i : lane_t do
          if unit.lanes[i] then data[i] := unit.code; endif;
        endfor;
        set_done[bb] := !unit.stale;
        done_word    := a;
      endif;
      data[LaneOf(t)] := Apply(data[LaneOf(t)], buffer[0].kind);
      for i : lane_t do sram[TileAt(bb, a, i)] := data[i]; endfor;
    else
    endswitch;
    if skip[bb] then passes[bb] := true; endif;
  endfor;

  -- pointers, done bits and flags
  for bb : bank_t do
    if passes[bb] then
      e := active[bb];
      a := walker[bb].pointer;
      if a = LastWord(e, bb) then
        -- the range is finished in this bank; a done bit set now is dropped
        scoreboard[e].flag[bb] := true;
        finished[bb]           := true;
        for x : word_t do done[bb][x] := false; endfor;
        undefine walker[bb].pointer;
        set_done[bb] := false;
      else
        walker[bb].pointer := a + 1;
      endif;
    endif;
    if set_done[bb] then
      done[bb][done_word] := true;
    endif;
  endfor;

  -- the write leaves the buffer with its last access
  if unit_leaves then
    for s : slot_t do
      if s + 1 < buffered then buffer[s] := buffer[s + 1]; endif;
    endfor;
    buffered := buffered - 1;
    undefine buffer[buffered];
    undefine unit;
    unit.valid := false;
  endif;
  if checked then
    unit := next_unit;
  endif;

  -- a decision taken against a range that has since finished in its bank
  -- sets no done bit, because the done bits now belong to the next range
  if unit.valid then
    if finished[BankOf(buffer[0].tile)] then unit.stale := true; endif;
  endif;

  -- retirement, from the head only: an entry whose flags are all set waits
  -- for every older entry, because banks finish disjoint ranges out of order
  e := head;
  if scoreboard[e].valid then
    if forall x : bank_t do scoreboard[e].flag[x] endforall then
      if lookup.valid then
        assert lookup.range != e "lookup range retires before its merge";
      endif;
      undefine scoreboard[e];
      scoreboard[e].valid := false;
      for s : slot_t do
        if s < buffered then buffer[s].older[e] := false; endif;
      endfor;
      head := (head + 1) % SB_DEPTH;
      open := open - 1;
    endif;
  endif;

  -- order point: the subrange takes its entry, the write its age mask
  if subrange.valid then
    e := (head + open) % SB_DEPTH;
    assert !scoreboard[e].valid "subrange arrives without a free entry";
    scoreboard[e].valid := true;
    scoreboard[e].first := subrange.first;
    scoreboard[e].last  := subrange.last;
    scoreboard[e].code  := subrange.code;
    for x : bank_t do
      scoreboard[e].flag[x] := !HasWord(subrange.first, subrange.last, x);
    endfor;
    open := open + 1;
  endif;

  if write_stage.valid then
    assert buffered < WBUF_DEPTH "write buffer overflow";
    buffer[buffered].tile := write_stage.tile;
    buffer[buffered].kind := write_stage.kind;
    for x : entry_t do buffer[buffered].older[x] := scoreboard[x].valid; endfor;
    buffered := buffered + 1;
  endif;

  -- a bank that has a range and no pointer starts at the range's first word
  for bb : bank_t do
    if isundefined(walker[bb].pointer) then
      if Active(bb) != SB_DEPTH then
        walker[bb].pointer := FirstWord(Active(bb), bb);
      endif;
    endif;
  endfor;

  subrange    := new_subrange;
  write_stage := new_write;

  -- The merge stage of the next cycle reads only registers that are final
  -- now, so the lookup result is formed here and no stage is kept for it.
  if lookup.valid then
    assert LookupResult(lookup) = lookup.expected
      "lookup returns the acceptance-order value";
  endif;
end;

-- --------------------------------------------------------------------------
-- Start state
-- --------------------------------------------------------------------------

procedure Reset();
begin
  for t : tile_t do
    sram[t]      := 0;
    reference[t] := 0;
  endfor;
  undefine subrange;
  subrange.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  for e : entry_t do
    undefine scoreboard[e];
    scoreboard[e].valid := false;
  endfor;
  head := 0;
  open := 0;
  undefine buffer;
  buffered := 0;
  undefine unit;
  unit.valid := false;
  for b : bank_t do
    undefine walker[b];
    walker[b].holding := false;
    for a : word_t do done[b][a] := false; endfor;
    walker_last[b] := false;
  endfor;
  clears_left  := CLEARS;
  writes_left  := WRITES;
  lookups_left := LOOKUPS;
end;

startstate "empty slice after BIST"
begin
  Reset();
end;

-- --------------------------------------------------------------------------
-- Rules
-- --------------------------------------------------------------------------

-- Range 0 and tile TILES mean no request in the cycle.
ruleset range_choice : range_t; write_tile : 0..TILES; lookup_tile : 0..TILES do
  rule "cycle"
    (range_choice = 0
     | clears_left > 0 & open + (subrange.valid ? 1 : 0) < SB_DEPTH)
    & (write_tile = TILES
       | writes_left > 0 & buffered + (write_stage.valid ? 1 : 0) < WBUF_DEPTH)
    & (lookup_tile = TILES | lookups_left > 0)
  ==>
  begin
    Cycle(range_choice, write_tile, lookup_tile);
  end;
end;

rule "traffic stops"
  clears_left > 0 | writes_left > 0 | lookups_left > 0
==>
begin
  clears_left  := 0;
  writes_left  := 0;
  lookups_left := 0;
end;

-- After traffic stops every cycle either makes progress or leaves the state
-- as it was, so a slice that never drains repeats a state and the checker
-- reports a deadlock. A drained slice starts again to avoid that report.
rule "drained slice starts again"
  Drained() & clears_left = 0 & writes_left = 0 & lookups_left = 0
==>
begin
  Reset();
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "final SRAM state equals the acceptance-order result"
  Drained() -> forall t : tile_t do sram[t] = reference[t] endforall;

