-- Aquamarine-OMU slice pipeline

-- One rule firing is one clk cycle of one slice. The tree is cut to a root
-- in flops and two bank levels of two-entry groups (eight voxels), and
-- updates go to voxels 0, 1 and 2, which share root entry 0. Voxels 0 and 1
-- share a leaf group, so a dispatch can gather them.

const
  CONTEXTS : 2;
  GROUPS : 3;
  ROOT : GROUPS;
  WINDOW : 3;
  NONE : WINDOW;
  BUDGET : 4;
  MAX_COUNT : 3;
  DRAIN_CYCLES : 48;

  -- Deliberate faults (0 in the real check, 1 shows a counterexample)
  FAULT_PRUNE_WAITING : 0;
  FAULT_NO_LOCK : 0;
  FAULT_MARKER_EARLY : 0;
  FAULT_GATHER_VOXEL : 0;
  FAULT_GATHER_MERGE : 0;
  FAULT_PRUNE_AS_READ : 0;

type
  context_t : 0..CONTEXTS-1;
  owner_t : 0..CONTEXTS;
  group_t : 0..GROUPS;
  voxel_t : 0..2;
  level_t : 0..2;
  value_t : -1..1;
  count_t : 0..MAX_COUNT;
  epoch_t : 0..1;

  entry_t : record
    pointer : boolean;
    child : group_t;
    observed : boolean;
    value : value_t;
  end;

  word_t : array [0..1] of entry_t;
  use_t : enum { FREE, QUARANTINE, RESERVED, LIVE };

  slot_t : 0..WINDOW-1;
  choice_t : 0..WINDOW;

  window_kind_t : enum { EMPTY, UPDATE, MARKER };
  window_entry_t : record
    kind : window_kind_t;
    voxel : voxel_t;
    hits : count_t;
    misses : count_t;
    epoch : epoch_t;
    pending : boolean;
  end;

  arrival_t : record
    kind : window_kind_t;
    voxel : voxel_t;
    hit : boolean;
    target : choice_t;
  end;

  phase_t : enum { IDLE, READ, DATA, WRITE_LEAF, SPLIT_CHILD, SPLIT_POINTER,
                   PRUNE_READ, PRUNE_DATA, PRUNE_WRITE };

  context_state_t : record
    phase : phase_t;
    voxel : voxel_t;
    hits : count_t;
    misses : count_t;
    epoch : epoch_t;
    level : level_t;
    group : group_t;
    parent : group_t;
    data : entry_t;
    fresh : group_t;
    reserved : 0..2;
    gathered : boolean;
    sibling : voxel_t;
    sibling_hits : count_t;
    sibling_misses : count_t;
  end;

var
  root : word_t;
  bank : array [0..GROUPS-1] of word_t;
  use : array [0..GROUPS-1] of use_t;
  holder : array [0..GROUPS-1] of owner_t;
  watchers : array [0..GROUPS-1] of array [context_t] of boolean;
  lock : array [group_t] of owner_t;
  window : array [slot_t] of window_entry_t;
  pairs : array [slot_t] of array [slot_t] of boolean;
  partner : array [slot_t] of choice_t;
  arrival : arrival_t;
  context : array [context_t] of context_state_t;
  epoch : epoch_t;
  map_full : boolean;
  last_query : boolean;
  query_slot : 0..2;

  -- frame bookkeeping for the data check
  start : array [voxel_t] of entry_t;
  arrival_epoch : epoch_t;
  frame_hits : array [epoch_t] of array [voxel_t] of 0..BUDGET;
  frame_misses : array [epoch_t] of array [voxel_t] of 0..BUDGET;
  applied_hits : array [epoch_t] of array [voxel_t] of 0..BUDGET;
  applied_misses : array [epoch_t] of array [voxel_t] of 0..BUDGET;
  offers : 0..BUDGET;
  quiet : 0..DRAIN_CYCLES;

-- Child index of a voxel at a level
function ChildIndex(v : voxel_t; l : level_t) : 0..1;
begin
  switch l
  case 0: return 0;
  case 1: return (v / 2) % 2;
  else return v % 2;
  endswitch;
end;

-- Read an entry of a group
function EntryOf(g : group_t; i : 0..1) : entry_t;
begin
  if g = ROOT then
    return root[i];
  endif;
  return bank[g][i];
end;

-- Leaf that covers a voxel now
function VoxelLeaf(v : voxel_t) : entry_t;
var
  e : entry_t;
  l : 0..3;
begin
  e := root[0];
  l := 1;
  while e.pointer do
    e := bank[e.child][ChildIndex(v, l)];
    l := l + 1;
  end;
  return e;
end;

-- Apply counts to a leaf, hits first or misses first
function Apply(e : entry_t; h : 0..BUDGET; m : 0..BUDGET; hits_first : boolean) : entry_t;
var
  r : entry_t;
  v : -8..8;
begin
  r := e;
  if h + m = 0 then
    return r;
  endif;
  v := e.value;
  if hits_first then
    v := (v + h > 1) ? 1 : v + h;
    v := (v - m < -1) ? -1 : v - m;
  else
    v := (v - m < -1) ? -1 : v - m;
    v := (v + h > 1) ? 1 : v + h;
  endif;
  r.observed := true;
  r.value := v;
  return r;
end;

-- Leaf in the frame's bounds
function InBounds(v : voxel_t) : boolean;
var
  now : entry_t;
  low : entry_t;
  high : entry_t;
begin
  now := VoxelLeaf(v);
  low := Apply(start[v], frame_hits[epoch][v], frame_misses[epoch][v], false);
  high := Apply(start[v], frame_hits[epoch][v], frame_misses[epoch][v], true);
  -- Hits first ends lowest, misses first ends highest
  return now.observed = low.observed & now.value >= high.value & now.value <= low.value;
end;

-- Clear an entry's pointer field
procedure MakeLeaf(var e : entry_t; observed : boolean; value : value_t);
begin
  e.pointer := false;
  undefine e.child;
  e.observed := observed;
  e.value := value;
end;

procedure MakePointer(var e : entry_t; g : group_t);
begin
  e.pointer := true;
  e.child := g;
  undefine e.observed;
  undefine e.value;
end;

-- Compare two leaves
function SameLeaf(a : entry_t; b : entry_t) : boolean;
begin
  return !a.pointer & !b.pointer & a.observed = b.observed & a.value = b.value;
end;

-- Tally counts that a leaf write has placed
procedure Count(e : epoch_t; v : voxel_t; h : count_t; m : count_t);
begin
  applied_hits[e][v] := applied_hits[e][v] + h;
  applied_misses[e][v] := applied_misses[e][v] + m;
end;

-- Return a context to idle
procedure Retire(c : context_t);
begin
  context[c].phase := IDLE;
  undefine context[c].voxel;
  undefine context[c].hits;
  undefine context[c].misses;
  undefine context[c].epoch;
  undefine context[c].level;
  undefine context[c].group;
  undefine context[c].parent;
  undefine context[c].data;
  undefine context[c].fresh;
  context[c].reserved := 0;
  context[c].gathered := false;
  undefine context[c].sibling;
  undefine context[c].sibling_hits;
  undefine context[c].sibling_misses;
  for g := 0 to GROUPS-1 do
    watchers[g][c] := false;
    if use[g] = RESERVED & holder[g] = c then
      use[g] := FREE;
      holder[g] := CONTEXTS;
    endif;
  end;
end;

-- Release quarantine once no watcher is left
procedure ReleaseQuarantine();
begin
  for g := 0 to GROUPS-1 do
    if use[g] = QUARANTINE & forall c : context_t do !watchers[g][c] endforall then
      use[g] := FREE;
      undefine bank[g];
    endif;
  end;
end;

-- Take a lock if it is free or already ours
function TakeLock(c : context_t; g : group_t) : boolean;
begin
  if FAULT_NO_LOCK = 1 then
    return true;
  endif;
  if lock[g] = CONTEXTS | lock[g] = c then
    lock[g] := c;
    return true;
  endif;
  return false;
end;

procedure DropLock(c : context_t; g : group_t);
begin
  if lock[g] = c then
    lock[g] := CONTEXTS;
  endif;
end;

-- Take a bank slot for a group (the root is in flops)
function TakeBank(var busy : array [0..1] of boolean; g : group_t) : boolean;
begin
  if g = ROOT then
    return true;
  endif;
  if busy[g % 2] then
    return false;
  endif;
  busy[g % 2] := true;
  return true;
end;

-- Reserve every group a split needs, or none
function Reserve(c : context_t; need : 1..2) : boolean;
var
  found : 0..GROUPS;
begin
  found := 0;
  for g := 0 to GROUPS-1 do
    if use[g] = FREE then
      found := found + 1;
    endif;
  end;
  if found < need then
    return false;
  endif;
  found := 0;
  for g := 0 to GROUPS-1 do
    if use[g] = FREE & found < need then
      use[g] := RESERVED;
      holder[g] := c;
      found := found + 1;
    endif;
  end;
  context[c].reserved := need;
  return true;
end;

-- Pick one reserved group
function TakeReserved(c : context_t) : group_t;
begin
  for g := 0 to GROUPS-1 do
    if use[g] = RESERVED & holder[g] = c then
      return g;
    endif;
  end;
  error "split found no reserved group";
end;

-- Step a context through a write
procedure WriteStep(c : context_t; var busy : array [0..1] of boolean);
var
  i : 0..1;
  j : 0..1;
  e : entry_t;
  s : entry_t;
  read : entry_t;
  uniform : boolean;
  g : group_t;
  p : group_t;
  other : boolean;
begin
  if context[c].phase = IDLE then
    return;
  endif;
  g := context[c].group;
  switch context[c].phase
  case WRITE_LEAF:
    if !TakeBank(busy, g) then
      return;
    endif;
    i := ChildIndex(context[c].voxel, context[c].level);
    e := Apply(context[c].data, context[c].hits, context[c].misses, true);

    -- Update the gathered sibling from the word as read, which the lock has kept
    if context[c].gathered then
      j := ChildIndex(context[c].sibling, context[c].level);
      s := Apply(bank[g][j], context[c].sibling_hits, context[c].sibling_misses, true);
      read := bank[g][j];
    endif;

    -- Form the new word, the child's own entry first
    bank[g][i] := e;
    Count(context[c].epoch, context[c].voxel, context[c].hits, context[c].misses);
    if context[c].gathered & j != i then
      bank[g][j] := s;
      Count(context[c].epoch, context[c].sibling, context[c].sibling_hits, context[c].sibling_misses);
    endif;

    -- Prune when every new entry is the same leaf
    if FAULT_PRUNE_AS_READ = 1 & context[c].gathered & j != i then
      uniform := SameLeaf(e, read);
    else
      uniform := SameLeaf(bank[g][0], bank[g][1]);
    endif;
    if uniform then
      context[c].phase := PRUNE_READ;
      return;
    endif;
    DropLock(c, g);
    Retire(c);

  case SPLIT_CHILD:
    p := context[c].fresh;
    if !TakeBank(busy, p) then
      return;
    endif;
    bank[p][0] := context[c].data;
    bank[p][1] := context[c].data;
    context[c].phase := SPLIT_POINTER;

  case SPLIT_POINTER:
    if !TakeBank(busy, g) then
      return;
    endif;
    p := context[c].fresh;
    i := ChildIndex(context[c].voxel, context[c].level);
    if g = ROOT then
      MakePointer(root[i], p);
    else
      MakePointer(bank[g][i], p);
    endif;
    use[p] := LIVE;
    holder[p] := CONTEXTS;
    context[c].reserved := context[c].reserved - 1;
    DropLock(c, g);
    context[c].parent := g;
    context[c].group := p;
    context[c].level := context[c].level + 1;
    undefine context[c].fresh;
    context[c].phase := READ;

  case PRUNE_WRITE:
    p := context[c].parent;
    if !TakeBank(busy, p) then
      return;
    endif;

    -- Skip the prune while another context holds the group's index
    other := exists d : context_t do
               d != c & context[d].phase != IDLE & context[d].group = g
             endexists;
    if !other | FAULT_PRUNE_WAITING = 1 then
      if !SameLeaf(bank[g][0], bank[g][1]) then
        error "prune writes a value that not every new entry holds";
      endif;
      i := ChildIndex(context[c].voxel, context[c].level - 1);
      if p = ROOT then
        root[i] := bank[g][0];
      else
        bank[p][i] := bank[g][0];
      endif;
      use[g] := QUARANTINE;
      for d : context_t do
        watchers[g][d] := (d != c & context[d].phase != IDLE);
      end;
    endif;
    DropLock(c, p);
    DropLock(c, g);
    Retire(c);
  else
  endswitch;
end;

-- Step a context through a read
procedure ReadStep(c : context_t; var busy : array [0..1] of boolean);
var
  i : 0..1;
  e : entry_t;
  g : group_t;
begin
  if context[c].phase = IDLE then
    return;
  endif;
  g := context[c].group;
  switch context[c].phase
  case READ:
    if lock[g] != CONTEXTS & lock[g] != c & FAULT_NO_LOCK = 0 then
      return;
    endif;
    if !TakeBank(busy, g) then
      return;
    endif;
    if !TakeLock(c, g) then
      error "lock lost between check and take";
    endif;
    context[c].phase := DATA;

  case DATA:
    i := ChildIndex(context[c].voxel, context[c].level);
    e := EntryOf(g, i);
    if e.pointer then
      DropLock(c, g);
      context[c].parent := g;
      context[c].group := e.child;
      context[c].level := context[c].level + 1;
      context[c].phase := READ;
    elsif context[c].level = 2 & g != ROOT & query_slot = g % 2 + 1 then
      -- Drop a leaf read whose bank the query takes in its data cycle, as a port does when the
      -- query holds back the write-back before it, and ask again
      DropLock(c, g);
      context[c].phase := READ;
    elsif context[c].level = 2 then
      context[c].data := e;
      context[c].phase := WRITE_LEAF;
    elsif context[c].reserved > 0 then
      context[c].data := e;
      context[c].fresh := TakeReserved(c);
      context[c].phase := SPLIT_CHILD;
    elsif Reserve(c, 2 - context[c].level) then
      context[c].data := e;
      context[c].fresh := TakeReserved(c);
      context[c].phase := SPLIT_CHILD;
    else
      -- Drop the update when the bitmap cannot hold the whole split
      map_full := true;
      frame_hits[epoch][context[c].voxel] := frame_hits[epoch][context[c].voxel] - context[c].hits;
      frame_misses[epoch][context[c].voxel] := frame_misses[epoch][context[c].voxel] - context[c].misses;
      if context[c].gathered then
        frame_hits[epoch][context[c].sibling] := frame_hits[epoch][context[c].sibling] - context[c].sibling_hits;
        frame_misses[epoch][context[c].sibling] := frame_misses[epoch][context[c].sibling] - context[c].sibling_misses;
      endif;
      DropLock(c, g);
      Retire(c);
    endif;

  case PRUNE_READ:
    if !TakeLock(c, context[c].parent) then
      return;
    endif;
    if !TakeBank(busy, context[c].parent) then
      DropLock(c, context[c].parent);
      return;
    endif;
    context[c].phase := PRUNE_DATA;

  case PRUNE_DATA:
    -- Re-read parent still points at the group, since both stay locked
    i := ChildIndex(context[c].voxel, context[c].level - 1);
    e := EntryOf(context[c].parent, i);
    if !e.pointer | e.child != g then
      error "prune found its parent changed under the lock";
    endif;
    context[c].phase := PRUNE_WRITE;
  else
  endswitch;
end;

-- Check the frame and start the next one
procedure ApplyMarker();
begin
  for v : voxel_t do
    if !InBounds(v) then
      error "voxel value outside the frame bounds at a marker";
    endif;
    start[v] := VoxelLeaf(v);
    frame_hits[epoch][v] := 0;
    frame_misses[epoch][v] := 0;
    applied_hits[epoch][v] := 0;
    applied_misses[epoch][v] := 0;
  end;
  epoch := 1 - epoch;
end;

-- Voxels that a gather may pair: one leaf group, different voxels
function Siblings(a : voxel_t; b : voxel_t) : boolean;
begin
  if FAULT_GATHER_VOXEL = 1 then
    return a / 2 = b / 2;
  endif;
  return a / 2 = b / 2 & a != b;
end;

-- Entry that an arriving update can merge into
function Mergeable(i : slot_t) : boolean;
begin
  return window[i].kind = UPDATE & window[i].epoch = arrival_epoch
       & window[i].hits < MAX_COUNT & window[i].misses < MAX_COUNT;
end;

-- Entry of the applied epoch, not yet dispatched
function Candidate(i : slot_t) : boolean;
begin
  return window[i].kind = UPDATE & window[i].epoch = epoch;
end;

-- Entry that a single dispatch could take now
function Dispatchable(i : slot_t) : boolean;
begin
  return Candidate(i) & window[i].pending
       & !(arrival.kind = UPDATE & arrival.target = i);
end;

-- Empty an entry and its pairs
procedure Free(i : slot_t);
begin
  window[i].kind := EMPTY;
  undefine window[i].voxel;
  undefine window[i].hits;
  undefine window[i].misses;
  undefine window[i].epoch;
  undefine window[i].pending;

  -- Clear the pairs, which the design leaves stale until the next entry in this place writes
  -- them at its own edge, a cycle before the entry can be dispatched
  for k : slot_t do
    pairs[i][k] := false;
    pairs[k][i] := false;
  end;
end;

-- Retire a marker, or take an entry and its partner into a context
procedure Dispatch(pick : slot_t);
var
  free : owner_t;
  p : choice_t;
  sibling : boolean;
begin
  for i : slot_t do
    if window[i].kind = MARKER & !exists k : slot_t do Candidate(k) endexists then
      if FAULT_MARKER_EARLY = 0 & exists c : context_t do context[c].phase != IDLE endexists then
        return;
      endif;
      ApplyMarker();
      Free(i);
      return;
    endif;
  end;
  if !Dispatchable(pick) then
    return;
  endif;
  free := CONTEXTS;
  for c : context_t do
    if context[c].phase = IDLE & free = CONTEXTS then
      free := c;
    endif;
  end;
  if free = CONTEXTS then
    return;
  endif;

  -- Check the partner chosen a cycle ago against this cycle's dispatch set
  p := partner[pick];
  sibling := false;
  if p != NONE then
    if FAULT_GATHER_MERGE = 1 then
      sibling := Candidate(p) & window[p].pending;
    else
      sibling := Dispatchable(p);
    endif;
  endif;

  context[free].phase := READ;
  context[free].voxel := window[pick].voxel;
  context[free].hits := window[pick].hits;
  context[free].misses := window[pick].misses;
  context[free].epoch := window[pick].epoch;
  context[free].level := 0;
  context[free].group := ROOT;
  undefine context[free].parent;
  Free(pick);
  if sibling then
    context[free].gathered := true;
    context[free].sibling := window[p].voxel;
    context[free].sibling_hits := window[p].hits;
    context[free].sibling_misses := window[p].misses;
    Free(p);
  endif;
end;

-- Charge a request to its frame
procedure Charge(v : voxel_t; hit : boolean);
begin
  if hit then
    frame_hits[arrival_epoch][v] := frame_hits[arrival_epoch][v] + 1;
  else
    frame_misses[arrival_epoch][v] := frame_misses[arrival_epoch][v] + 1;
  endif;
end;

-- Write the arrival register into the window: a merge into its target, a new entry or a marker
procedure Allocate(merge : boolean; slot : choice_t);
var
  t : choice_t;
begin
  if arrival.kind = EMPTY then
    return;
  endif;
  if merge then
    t := arrival.target;
    -- A merge into an entry freed at this edge is written nowhere
    Charge(arrival.voxel, arrival.hit);
    if window[t].kind = UPDATE then
      if arrival.hit then
        window[t].hits := window[t].hits + 1;
      else
        window[t].misses := window[t].misses + 1;
      endif;
    endif;
  elsif slot = NONE then
    error "request reached a full window";
  elsif arrival.kind = MARKER then
    window[slot].kind := MARKER;
    window[slot].epoch := arrival_epoch;
    arrival_epoch := 1 - arrival_epoch;
  else
    Charge(arrival.voxel, arrival.hit);
    window[slot].kind := UPDATE;
    window[slot].voxel := arrival.voxel;
    window[slot].hits := arrival.hit ? 1 : 0;
    window[slot].misses := arrival.hit ? 0 : 1;
    window[slot].epoch := arrival_epoch;
    window[slot].pending := false;

    -- Record the pairs found at arrival
    for k : slot_t do
      if k != slot & window[k].kind = UPDATE then
        pairs[slot][k] := Siblings(window[k].voxel, arrival.voxel);
        pairs[k][slot] := pairs[slot][k];
      endif;
    end;
  endif;
  arrival.kind := EMPTY;
  undefine arrival.voxel;
  undefine arrival.hit;
  undefine arrival.target;
end;

-- Take one request into the arrival register, with its merge target
procedure Arrive(offer : 0..7; target : choice_t);
begin
  if offer = 0 then
    return;
  endif;
  offers := offers + 1;
  if offer = 7 then
    arrival.kind := MARKER;
    return;
  endif;
  arrival.kind := UPDATE;
  arrival.voxel := (offer - 1) / 2;
  arrival.hit := (offer % 2 = 1);
  arrival.target := target;
end;

-- Request that the top can send now
function Offered(offer : 0..7) : boolean;
var
  used : 0..WINDOW+1;
begin
  if offer = 0 then
    return true;
  endif;
  -- Count the arrival register unless it merges at this edge, whose credit the top sees at once
  used := 0;
  if arrival.kind = MARKER then
    used := 1;
  elsif arrival.kind = UPDATE then
    used := 1;
    if arrival.target != NONE then
      if Mergeable(arrival.target) then
        used := 0;
      endif;
    endif;
  endif;
  for i : slot_t do
    if window[i].kind != EMPTY then
      used := used + 1;
    endif;
  end;
  if offers = BUDGET | used = WINDOW then
    return false;
  endif;

  -- Keep one marker in flight at a time so that epochs stay unambiguous
  if offer = 7 then
    return arrival.kind != MARKER & arrival_epoch = epoch;
  endif;
  return true;
end;

-- Dispatch choice: any entry of the dispatch set, or entry 0 when the set is empty
function Picked(pick : slot_t) : boolean;
begin
  return Dispatchable(pick)
       | pick = 0 & !exists k : slot_t do Dispatchable(k) endexists;
end;

-- Advance the slice by one cycle
procedure Cycle(offer : 0..7; query_bank : 0..2; pick : slot_t);
var
  busy : array [0..1] of boolean;
  reading : array [context_t] of boolean;
  merge : boolean;
  slot : choice_t;
  target : choice_t;
  chosen : array [slot_t] of choice_t;
  candidates : array [slot_t] of boolean;
begin
  -- Decide the window's writes from the state at the start of the cycle
  merge := arrival.kind = UPDATE & arrival.target != NONE;
  if merge then
    merge := Mergeable(arrival.target);
  endif;
  slot := NONE;
  for i : slot_t do
    if window[i].kind = EMPTY & slot = NONE then
      slot := i;
    endif;
  end;
  target := NONE;
  if offer != 0 & offer != 7 then
    for i : slot_t do
      if target = NONE & Mergeable(i) & window[i].voxel = (offer - 1) / 2 then
        target := i;
      endif;
    end;
  endif;

  -- Choose each entry's partner for the next cycle among this cycle's candidates
  for i : slot_t do
    chosen[i] := NONE;
    candidates[i] := Candidate(i);
    if Candidate(i) then
      for k : slot_t do
        if chosen[i] = NONE & pairs[i][k] & Candidate(k) then
          chosen[i] := k;
        endif;
      end;
    endif;
  end;

  -- Let each context take one step a cycle
  for c : context_t do
    reading[c] := context[c].phase = READ | context[c].phase = DATA
                | context[c].phase = PRUNE_READ | context[c].phase = PRUNE_DATA;
  end;

  -- Query slot first, never in two cycles running
  busy[0] := (query_bank = 1);
  busy[1] := (query_bank = 2);
  last_query := (query_bank != 0);
  query_slot := query_bank;

  -- Writes before reads, each in context order
  for c : context_t do
    if context[c].phase != IDLE & context[c].epoch != epoch then
      error "update applied under a later marker";
    endif;
    WriteStep(c, busy);
  end;
  for c : context_t do
    if reading[c] then
      ReadStep(c, busy);
    endif;
  end;
  ReleaseQuarantine();

  Dispatch(pick);
  Allocate(merge, slot);
  Arrive(offer, target);

  -- Register the partners and the epoch check
  for i : slot_t do
    if window[i].kind = UPDATE then
      window[i].pending := candidates[i];
    endif;
    partner[i] := (window[i].kind = UPDATE & candidates[i]) ? chosen[i] : NONE;
  end;
end;

ruleset offer : 0..7; query_bank : 0..2; pick : slot_t do
  rule "cycle"
    (query_bank = 0 | !last_query) & Offered(offer) & Picked(pick)
  ==>
  begin
    Cycle(offer, query_bank, pick);

    -- Count cycles with no new request and no query
    if offer = 0 & query_bank = 0 then
      if quiet < DRAIN_CYCLES then
        quiet := quiet + 1;
      endif;
    else
      quiet := 0;
    endif;
  end;
end;

startstate "reset"
begin
  for i := 0 to 1 do
    MakeLeaf(root[i], false, 0);
  end;
  for g := 0 to GROUPS-1 do
    undefine bank[g];
    use[g] := FREE;
    holder[g] := CONTEXTS;
    for c : context_t do
      watchers[g][c] := false;
    end;
  end;
  for g : group_t do
    lock[g] := CONTEXTS;
  end;
  for i : slot_t do
    Free(i);
    partner[i] := NONE;
  end;
  arrival.kind := EMPTY;
  undefine arrival.voxel;
  undefine arrival.hit;
  undefine arrival.target;
  for c : context_t do
    undefine context[c];
    Retire(c);
  end;
  epoch := 0;
  map_full := false;
  last_query := false;
  query_slot := 0;
  for v : voxel_t do
    MakeLeaf(start[v], false, 0);
    for e : epoch_t do
      frame_hits[e][v] := 0;
      frame_misses[e][v] := 0;
      applied_hits[e][v] := 0;
      applied_misses[e][v] := 0;
    end;
  end;
  arrival_epoch := 0;
  offers := 0;
  quiet := 0;
end;

-- Pointers that name a group
function References(g : 0..GROUPS-1) : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for i := 0 to 1 do
    if root[i].pointer & root[i].child = g then
      n := n + 1;
    endif;
  end;
  for h := 0 to GROUPS-1 do
    if use[h] = LIVE then
      for i := 0 to 1 do
        if bank[h][i].pointer & bank[h][i].child = g then
          n := n + 1;
        endif;
      end;
    endif;
  end;
  return n;
end;

function Idle() : boolean;
begin
  return arrival.kind = EMPTY
       & forall i : slot_t do window[i].kind = EMPTY endforall
       & forall c : context_t do context[c].phase = IDLE endforall;
end;

-- Context whose leaf write is still ahead
function Holding(c : context_t) : boolean;
begin
  return context[c].phase != IDLE & context[c].phase != PRUNE_READ
       & context[c].phase != PRUNE_DATA & context[c].phase != PRUNE_WRITE;
end;

-- Counts of a voxel and frame still in the window or a context
function HeldHits(v : voxel_t; e : epoch_t) : 0..BUDGET*2;
var
  n : 0..BUDGET*2;
begin
  n := 0;
  for i : slot_t do
    if window[i].kind = UPDATE & window[i].voxel = v & window[i].epoch = e then
      n := n + window[i].hits;
    endif;
  end;
  for c : context_t do
    if Holding(c) & context[c].epoch = e then
      if context[c].voxel = v then
        n := n + context[c].hits;
      endif;
      if context[c].gathered & context[c].sibling = v then
        n := n + context[c].sibling_hits;
      endif;
    endif;
  end;
  return n;
end;

function HeldMisses(v : voxel_t; e : epoch_t) : 0..BUDGET*2;
var
  n : 0..BUDGET*2;
begin
  n := 0;
  for i : slot_t do
    if window[i].kind = UPDATE & window[i].voxel = v & window[i].epoch = e then
      n := n + window[i].misses;
    endif;
  end;
  for c : context_t do
    if Holding(c) & context[c].epoch = e then
      if context[c].voxel = v then
        n := n + context[c].misses;
      endif;
      if context[c].gathered & context[c].sibling = v then
        n := n + context[c].sibling_misses;
      endif;
    endif;
  end;
  return n;
end;

invariant "every group free or referenced exactly once"
  forall g : 0..GROUPS-1 do
    (use[g] = LIVE) = (References(g) = 1) & References(g) <= 1
  endforall;

invariant "every voxel within its frame bounds when idle"
  Idle() -> forall v : voxel_t do InBounds(v) endforall;

invariant "no lock held when idle"
  Idle() -> forall g : group_t do lock[g] = CONTEXTS endforall;

invariant "the slice drains"
  quiet = DRAIN_CYCLES -> Idle();

invariant "every update held or applied exactly once"
  forall e : epoch_t do
    forall v : voxel_t do
      frame_hits[e][v] = HeldHits(v, e) + applied_hits[e][v]
      & frame_misses[e][v] = HeldMisses(v, e) + applied_misses[e][v]
    endforall
  endforall;
