-- --------------------------------------------------------------------------
-- command_life.m
-- Command life through one slice and the top
-- --------------------------------------------------------------------------

const
  KEYS         : 3;
  QUEUES       : 2;
  CONTEXTS     : 2;
  ENTRIES      : 2;
  SLOTS        : 2;
  WHEEL        : 2;
  SEGMENTS     : 1;
  MAX_LENGTH   : 3;

  -- let a capsule repeat after the completion of its use has arrived
  LATE_CAPSULE : false;

type
  key_t     : 0..KEYS-1;
  queue_t   : 0..QUEUES-1;
  context_t : scalarset(CONTEXTS);
  entry_t   : 0..ENTRIES-1;
  slot_t    : scalarset(SLOTS);
  wheel_t   : scalarset(WHEEL);
  held_t    : 0..SEGMENTS-1;
  word_t    : 0..MAX_LENGTH;
  count_t   : 0..CONTEXTS;
  depth_t   : 0..SLOTS;

  engine_t  : enum { NET, HOST };
  state_t   : enum { WAITING, READY, ABORTED, DROPPED };
  phase_t   : enum { UNUSED, OPEN, ENDED };

  tag_t : record
    valid    : boolean;
    finished : boolean;
    key      : key_t;
    context  : context_t;
  end;

  segment_t : record
    start : word_t;
    stop  : word_t;
  end;

  context_rec_t : record
    live      : boolean;
    read      : boolean;
    completed : boolean;
    slot      : slot_t;
    armed     : wheel_t;
    length    : word_t;
    prefix    : word_t;
    key       : key_t;
    entry     : entry_t;
    held      : array [held_t] of segment_t;
  end;

  reorder_t : record
    busy  : boolean;
    key   : key_t;
    state : state_t;
    head  : boolean;
    tail  : boolean;
    next  : slot_t;
  end;

  -- host view of one (queue, cid)
  use_t : record
    phase    : phase_t;
    opened   : boolean;
    answered : boolean;
    moved    : array [0..MAX_LENGTH-1] of boolean;
  end;

  order_t : record
    count : depth_t;
    slot  : array [0..SLOTS-1] of slot_t;
  end;

var
  tag        : array [entry_t] of tag_t;
  context    : array [context_t] of context_rec_t;
  free_count : count_t;
  free_list  : array [0..CONTEXTS-1] of context_t;
  reorder    : array [slot_t] of reorder_t;
  pending    : array [context_t] of array [wheel_t] of boolean;
  use        : array [key_t] of use_t;
  order      : array [queue_t] of order_t;

-- --------------------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------------------

function QueueOf(k : key_t) : queue_t;
begin
  return k % QUEUES;
end;

-- fixed direction and length of each key's commands
function KeyRead(k : key_t) : boolean;
begin
  return k = 1;
end;

function KeyLength(k : key_t) : word_t;
begin
  switch k
    case 0: return 3;
    case 1: return 2;
  else
    return 0;
  endswitch;
end;

function Counted(read : boolean; g : engine_t) : boolean;
begin
  return read = (g = HOST);
end;

procedure EndUse(k : key_t);
begin
  undefine use[k];
  use[k].phase := ENDED;
end;

procedure PushContext(c : context_t);
begin
  undefine context[c];
  context[c].live := false;
  free_list[free_count] := c;
  free_count := free_count + 1;
end;

procedure ClearHeld(var x : context_rec_t; h : held_t);
begin
  x.held[h].start := 0;
  x.held[h].stop := 0;
end;

-- --------------------------------------------------------------------------
-- Slice
-- --------------------------------------------------------------------------

procedure Finish(c : context_t);
var
  e : entry_t;
begin
  e := context[c].entry;
  reorder[context[c].slot].state := READY;
  tag[e].valid := false;
  tag[e].finished := true;
  undefine tag[e].context;
  PushContext(c);
end;

-- Merge of a counted segment [s, e), false when it must be resent
function Merge(var x : context_rec_t; s : word_t; e : word_t) : boolean;
var
  start : word_t;
  stop  : word_t;
  found : boolean;
  low   : held_t;
begin
  if e <= x.prefix then
    return true;
  endif;

  -- extend the prefix
  if s <= x.prefix then
    stop := e;
    for h : held_t do
      if x.held[h].stop != 0 & x.held[h].start <= e then
        if x.held[h].stop > stop then
          stop := x.held[h].stop;
        endif;
        ClearHeld(x, h);
      endif;
    endfor;
    x.prefix := stop;
    return true;
  endif;

  -- join touching held segments
  start := s;
  stop := e;
  found := false;
  for h : held_t do
    if x.held[h].stop != 0 & x.held[h].start <= e & x.held[h].stop >= s then
      if x.held[h].start < start then
        start := x.held[h].start;
      endif;
      if x.held[h].stop > stop then
        stop := x.held[h].stop;
      endif;
      if !found then
        found := true;
        low := h;
      endif;
      ClearHeld(x, h);
    endif;
  endfor;
  if found then
    x.held[low].start := start;
    x.held[low].stop := stop;
    return true;
  endif;

  -- new held segment
  for h : held_t do
    if x.held[h].stop = 0 then
      x.held[h].start := s;
      x.held[h].stop := e;
      return true;
    endif;
  endfor;
  return false;
end;

function Capsule(k : key_t; w : wheel_t) : boolean;
var
  found : boolean;
  e     : entry_t;
  c     : context_t;
begin
  -- DUP_CAPSULE
  for i : entry_t do
    if tag[i].valid & tag[i].key = k then
      return false;
    endif;
  endfor;

  -- TABLE_FULL
  found := false;
  for i : entry_t do
    if !found & !tag[i].valid then
      found := true;
      e := i;
    endif;
  endfor;
  if !found | free_count = 0 then
    return false;
  endif;

  -- pop the free list
  c := free_list[0];
  for i := 0 to CONTEXTS - 2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    endif;
  endfor;
  free_count := free_count - 1;
  undefine free_list[free_count];

  -- open and arm
  tag[e].valid := true;
  tag[e].finished := false;
  tag[e].key := k;
  tag[e].context := c;
  context[c].live := true;
  context[c].read := KeyRead(k);
  context[c].completed := false;
  context[c].armed := w;
  context[c].length := KeyLength(k);
  context[c].prefix := 0;
  context[c].key := k;
  context[c].entry := e;
  for h : held_t do
    ClearHeld(context[c], h);
  endfor;
  pending[c][w] := true;
  return true;
end;

procedure Segment(k : key_t; g : engine_t; s : word_t; e : word_t);
var
  hit  : boolean;
  c    : context_t;
  kept : boolean;
begin
  hit := false;
  for i : entry_t do
    if tag[i].valid & tag[i].key = k then
      hit := true;
      c := tag[i].context;
    endif;
  endfor;

  -- UNKNOWN, INVALID, other engine
  if !hit then
    return;
  endif;
  if e <= s | e > context[c].length then
    return;
  endif;
  if !Counted(context[c].read, g) then
    return;
  endif;

  -- RETRY_SEGMENT leaves the context as it was
  kept := Merge(context[c], s, e);
  if context[c].completed & context[c].prefix = context[c].length then
    Finish(c);
  endif;
end;

procedure Completion(k : key_t; s : slot_t);
var
  c : context_t;
begin
  -- live entry
  for i : entry_t do
    if tag[i].valid & tag[i].key = k then
      c := tag[i].context;
      if context[c].completed then
        reorder[s].state := DROPPED;
      else
        context[c].completed := true;
        context[c].slot := s;
        if context[c].prefix = context[c].length then
          Finish(c);
        endif;
      endif;
      return;
    endif;
  endfor;

  -- DUP_COMPLETION on a finished entry, else UNKNOWN
  reorder[s].state := DROPPED;
end;

procedure Timeout(c : context_t; w : wheel_t);
var
  k : key_t;
  e : entry_t;
begin
  if !context[c].live then
    return;
  endif;
  if context[c].armed != w then
    return;
  endif;

  -- abort word
  k := context[c].key;
  assert use[k].phase = OPEN "abort of a use that has ended";
  EndUse(k);

  e := context[c].entry;
  if context[c].completed then
    reorder[context[c].slot].state := ABORTED;
  endif;
  undefine tag[e];
  tag[e].valid := false;
  tag[e].finished := false;
  PushContext(c);
end;

-- --------------------------------------------------------------------------
-- Reorder buffer
-- --------------------------------------------------------------------------

procedure Accept(s : slot_t; k : key_t);
var
  q : queue_t;
begin
  q := QueueOf(k);
  reorder[s].busy := true;
  reorder[s].key := k;
  reorder[s].state := WAITING;
  reorder[s].head := true;
  reorder[s].tail := true;
  undefine reorder[s].next;

  -- link behind the youngest entry of the queue
  for t : slot_t do
    if t != s & reorder[t].busy then
      if reorder[t].tail & QueueOf(reorder[t].key) = q then
        reorder[t].tail := false;
        reorder[t].next := s;
        reorder[s].head := false;
      endif;
    endif;
  endfor;

  order[q].slot[order[q].count] := s;
  order[q].count := order[q].count + 1;
end;

-- --------------------------------------------------------------------------
-- Host and transport
-- --------------------------------------------------------------------------

ruleset k : key_t do
  rule "submit"
    use[k].phase != OPEN
  ==>
  begin
    use[k].phase := OPEN;
    use[k].opened := false;
    use[k].answered := false;
  endrule;
endruleset;

ruleset k : key_t; w : wheel_t do
  rule "capsule"
    use[k].phase = OPEN & (!use[k].opened | !use[k].answered | LATE_CAPSULE)
  ==>
  begin
    if Capsule(k, w) & !use[k].opened then
      use[k].opened := true;
      for i : 0..MAX_LENGTH-1 do
        use[k].moved[i] := false;
      endfor;
    endif;
  endrule;
endruleset;

-- Counted segments within and just past the length, and one segment of the
-- other engine, since every other segment changes nothing.
ruleset k : key_t; g : engine_t; s : 0..MAX_LENGTH-1; e : 1..MAX_LENGTH do
  rule "segment"
    use[k].phase != UNUSED & s < e &
    (Counted(KeyRead(k), g) -> e <= KeyLength(k) + 1) &
    (!Counted(KeyRead(k), g) -> (s = 0 & e = 1))
  ==>
  begin
    if use[k].phase = OPEN & use[k].opened & Counted(KeyRead(k), g) & e <= KeyLength(k) then
      for i : 0..MAX_LENGTH-1 do
        if s <= i & i < e then
          use[k].moved[i] := true;
        endif;
      endfor;
    endif;
    Segment(k, g, s, e);
  endrule;
endruleset;

ruleset k : key_t do
  rule "completion refused"
    use[k].phase != UNUSED & forall s : slot_t do reorder[s].busy endforall
  ==>
  begin
    -- RETRY_COMPLETION from the ingress, nothing recorded
  endrule;
endruleset;

ruleset k : key_t; s : slot_t do
  rule "completion"
    use[k].phase != UNUSED & !reorder[s].busy
  ==>
  begin
    if use[k].phase = OPEN then
      use[k].answered := true;
    endif;
    Accept(s, k);
    Completion(k, s);
  endrule;
endruleset;

-- --------------------------------------------------------------------------
-- Timer wheel and release
-- --------------------------------------------------------------------------

ruleset c : context_t; w : wheel_t do
  rule "timeout"
    pending[c][w]
  ==>
  begin
    pending[c][w] := false;
    Timeout(c, w);
  endrule;
endruleset;

ruleset s : slot_t do
  rule "release"
    reorder[s].busy & reorder[s].head & reorder[s].state != WAITING
  ==>
  var
    k : key_t;
    q : queue_t;
  begin
    k := reorder[s].key;
    q := QueueOf(k);

    -- per-queue order
    assert order[q].count > 0 & order[q].slot[0] = s "release out of acceptance order";
    for i := 0 to SLOTS - 2 do
      if i + 1 < order[q].count then
        order[q].slot[i] := order[q].slot[i + 1];
      endif;
    endfor;
    order[q].count := order[q].count - 1;
    undefine order[q].slot[order[q].count];

    -- completion entry on cpl_*
    if reorder[s].state = READY then
      assert use[k].phase = OPEN "second completion entry of one use";
      assert use[k].answered "completion entry without a completion";
      assert forall i : 0..MAX_LENGTH-1 do
        i < KeyLength(k) -> use[k].moved[i]
      endforall "completion entry before its data";
      EndUse(k);
    endif;

    if !reorder[s].tail then
      reorder[reorder[s].next].head := true;
    endif;
    undefine reorder[s];
    reorder[s].busy := false;
  endrule;
endruleset;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "reset"
begin
  undefine tag;
  for e : entry_t do
    tag[e].valid := false;
    tag[e].finished := false;
  endfor;
  undefine context;
  free_count := 0;
  for c : context_t do
    PushContext(c);
    for w : wheel_t do
      pending[c][w] := false;
    endfor;
  endfor;
  undefine reorder;
  for s : slot_t do
    reorder[s].busy := false;
  endfor;
  undefine use;
  for k : key_t do
    use[k].phase := UNUSED;
  endfor;
  undefine order;
  for q : queue_t do
    order[q].count := 0;
  endfor;
endstartstate;

-- --------------------------------------------------------------------------
-- Ownership
-- --------------------------------------------------------------------------

invariant "context held by its own tag entry"
  forall c : context_t do
    context[c].live ->
      (tag[context[c].entry].valid &
       tag[context[c].entry].context = c &
       tag[context[c].entry].key = context[c].key)
  endforall;

invariant "live tag entry holds a live context"
  forall e : entry_t do
    tag[e].valid ->
      (context[tag[e].context].live & context[tag[e].context].entry = e)
  endforall;

invariant "one live tag entry per key"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & tag[e].valid & tag[f].valid) -> tag[e].key != tag[f].key
    endforall
  endforall;

invariant "free list holds exactly the idle contexts"
  forall c : context_t do
    (!context[c].live) =
      exists i : 0..CONTEXTS-1 do
        i < free_count & free_list[i] = c
      endexists
  endforall
  &
  forall i : 0..CONTEXTS-1 do
    forall j : 0..CONTEXTS-1 do
      (i < j & j < free_count) -> free_list[i] != free_list[j]
    endforall
  endforall;

invariant "reorder slot held by one completion"
  forall c : context_t do
    (context[c].live & context[c].completed) ->
      (reorder[context[c].slot].busy &
       reorder[context[c].slot].state = WAITING &
       reorder[context[c].slot].key = context[c].key &
       forall d : context_t do
         (d != c & context[d].live & context[d].completed) ->
           context[d].slot != context[c].slot
       endforall)
  endforall
  &
  forall s : slot_t do
    (reorder[s].busy & reorder[s].state = WAITING) ->
      exists c : context_t do
        context[c].live & context[c].completed & context[c].slot = s
      endexists
  endforall;

-- --------------------------------------------------------------------------
-- Data and timer
-- --------------------------------------------------------------------------

invariant "live command belongs to an open use"
  forall c : context_t do
    context[c].live -> use[context[c].key].phase = OPEN
  endforall;

invariant "counted words were moved in this use"
  forall c : context_t do
    (context[c].live & use[context[c].key].phase = OPEN) ->
      (forall i : 0..MAX_LENGTH-1 do
         (i < context[c].prefix) -> use[context[c].key].moved[i]
       endforall &
       forall h : held_t do
         context[c].held[h].stop != 0 ->
           forall i : 0..MAX_LENGTH-1 do
             (context[c].held[h].start <= i & i < context[c].held[h].stop) ->
               use[context[c].key].moved[i]
           endforall
       endforall)
  endforall;

invariant "held segments lie apart beyond the prefix"
  forall c : context_t do
    context[c].live ->
      (context[c].prefix <= context[c].length &
       forall h : held_t do
         context[c].held[h].stop != 0 ->
           (context[c].prefix < context[c].held[h].start &
            context[c].held[h].start < context[c].held[h].stop &
            context[c].held[h].stop <= context[c].length &
            forall g : held_t do
              (g != h & context[c].held[g].stop != 0) ->
                (context[c].held[g].stop < context[c].held[h].start |
                 context[c].held[h].stop < context[c].held[g].start)
            endforall)
       endforall)
  endforall;

invariant "live command finishes once data and completion are in"
  forall c : context_t do
    context[c].live -> !(context[c].completed & context[c].prefix = context[c].length)
  endforall;

invariant "live command has its timer bit"
  forall c : context_t do
    context[c].live -> pending[c][context[c].armed]
  endforall;

-- --------------------------------------------------------------------------
-- Drain
-- --------------------------------------------------------------------------

liveness "every state can drain"
  forall c : context_t do
    !context[c].live &
    forall w : wheel_t do
      !pending[c][w]
    endforall
  endforall
  &
  forall s : slot_t do
    !reorder[s].busy
  endforall;
