-- --------------------------------------------------------------------------
-- slice_pipeline.m
-- Slice pipeline against a one-at-a-time reference
-- --------------------------------------------------------------------------

const
  KEYS       : 3;
  DATA_KEYS  : 2;
  BANKS      : 2;
  ROWS       : 1;
  CONTEXTS   : 2;
  SEGMENTS   : 1;
  MAX_LENGTH : 2;
  SLOTS      : 2;
  WHEEL      : 2;

  -- forwarding paths and the place of the free-list pop
  FORWARD_TAG_ONE : true;
  FORWARD_TAG_TWO : true;
  FORWARD_CONTEXT : true;
  NEAREST_FIRST   : true;
  POP_IN_S1       : false;

type
  key_t     : 0..KEYS-1;
  bank_t    : 0..BANKS-1;
  row_t     : 0..ROWS-1;
  half_t    : 0..1;
  context_t : scalarset(CONTEXTS);
  slot_t    : scalarset(SLOTS);
  wheel_t   : scalarset(WHEEL);
  held_t    : 0..SEGMENTS-1;
  word_t    : 0..MAX_LENGTH;
  count_t   : 0..CONTEXTS;

  kind_t    : enum { IDLE, CAPSULE, SEGMENT, COMPLETION, TIMEOUT };
  engine_t  : enum { NET, HOST };
  status_t  : enum { NO_STATUS, DUP_CAPSULE, DUP_COMPLETION, UNKNOWN,
                     TABLE_FULL, RETRY_SEGMENT, INVALID };
  update_t  : enum { NO_UPDATE, READY, ABORTED, DROPPED };

  event_t : record
    kind    : kind_t;
    key     : key_t;
    length  : word_t;
    engine  : engine_t;
    start   : word_t;
    stop    : word_t;
    slot    : slot_t;
    wheel   : wheel_t;
    context : context_t;
  end;

  tag_t : record
    valid    : boolean;
    finished : boolean;
    key      : key_t;
    context  : context_t;
  end;

  position_t : record
    bank : bank_t;
    row  : row_t;
    half : half_t;
  end;

  segment_t : record
    start : word_t;
    stop  : word_t;
  end;

  held_array_t : array [held_t] of segment_t;

  context_rec_t : record
    live      : boolean;
    read      : boolean;
    completed : boolean;
    slot      : slot_t;
    armed     : wheel_t;
    length    : word_t;
    prefix    : word_t;
    key       : key_t;
    entry     : position_t;
  end;

  candidates_t : array [bank_t] of array [half_t] of tag_t;

  -- S1 result
  select_t : record
    hit      : boolean;
    finished : boolean;
    free     : boolean;
    entry    : position_t;
    context  : context_t;
    popped   : boolean;
  end;

  tag_write_t : record
    valid : boolean;
    entry : position_t;
    value : tag_t;
  end;

  context_write_t : record
    valid   : boolean;
    context : context_t;
    value   : context_rec_t;
    held    : held_array_t;
  end;

  outcome_t : record
    status : status_t;
    arm    : boolean;
    update : update_t;
    slot   : slot_t;
    abort  : boolean;
    stale  : boolean;
    cause  : boolean;
    key    : key_t;
    wheel  : wheel_t;
    context: context_t;
  end;

  tables_t : record
    tag        : array [bank_t] of array [row_t] of array [half_t] of tag_t;
    context    : array [context_t] of context_rec_t;
    held       : array [context_t] of held_array_t;
    free_count : count_t;
    free_list  : array [0..CONTEXTS-1] of context_t;
  end;

var
  memory : tables_t;
  model  : tables_t;

  -- S1: event and tag read data
  s1_event : event_t;
  s1_read  : candidates_t;

  -- S2: event, select and context read data
  s2_event  : event_t;
  s2_select : select_t;
  s2_read   : context_rec_t;
  s2_held   : held_array_t;

  -- S3: writes of the previous S2
  s3_tag     : tag_write_t;
  s3_context : context_write_t;

-- --------------------------------------------------------------------------
-- Hash and direction
-- --------------------------------------------------------------------------

function Row(k : key_t; b : bank_t) : row_t;
begin
  if b = 0 then
    return k % ROWS;
  else
    return (k + 1) % ROWS;
  endif;
end;

function KeyRead(k : key_t) : boolean;
begin
  return k = 1;
end;

function Counted(read : boolean; g : engine_t) : boolean;
begin
  return read = (g = HOST);
end;

-- --------------------------------------------------------------------------
-- Select and update, shared by the pipeline and the reference
-- --------------------------------------------------------------------------

procedure Select(ev : event_t; var c : candidates_t; var sel : select_t);
begin
  undefine sel;
  sel.hit := false;
  sel.finished := false;
  sel.free := false;
  sel.popped := false;
  for b : bank_t do
    for h : half_t do
      if c[b][h].valid & c[b][h].key = ev.key & !sel.hit then
        sel.hit := true;
        sel.entry.bank := b;
        sel.entry.row := Row(ev.key, b);
        sel.entry.half := h;
        sel.context := c[b][h].context;
      endif;
      if !c[b][h].valid & c[b][h].finished & c[b][h].key = ev.key then
        sel.finished := true;
      endif;
    endfor;
  endfor;
  if ev.kind = CAPSULE & !sel.hit then
    for b : bank_t do
      for h : half_t do
        if !c[b][h].valid & !sel.free then
          sel.free := true;
          sel.entry.bank := b;
          sel.entry.row := Row(ev.key, b);
          sel.entry.half := h;
        endif;
      endfor;
    endfor;
  endif;
end;

-- Merge of a counted segment, false when it must be resent
function Merge(var x : context_rec_t; var held : held_array_t;
               s : word_t; e : word_t) : boolean;
var
  start : word_t;
  stop  : word_t;
  found : boolean;
  low   : held_t;
begin
  if e <= x.prefix then
    return true;
  endif;

  if s <= x.prefix then
    stop := e;
    for h : held_t do
      if held[h].stop != 0 & held[h].start <= e then
        if held[h].stop > stop then
          stop := held[h].stop;
        endif;
        held[h].start := 0;
        held[h].stop := 0;
      endif;
    endfor;
    x.prefix := stop;
    return true;
  endif;

  start := s;
  stop := e;
  found := false;
  for h : held_t do
    if held[h].stop != 0 & held[h].start <= e & held[h].stop >= s then
      if held[h].start < start then
        start := held[h].start;
      endif;
      if held[h].stop > stop then
        stop := held[h].stop;
      endif;
      if !found then
        found := true;
        low := h;
      endif;
      held[h].start := 0;
      held[h].stop := 0;
    endif;
  endfor;
  if found then
    held[low].start := start;
    held[low].stop := stop;
    return true;
  endif;

  for h : held_t do
    if held[h].stop = 0 then
      held[h].start := s;
      held[h].stop := e;
      return true;
    endif;
  endfor;
  return false;
end;

procedure Quiet(var out : outcome_t; var tw : tag_write_t;
                var cw : context_write_t);
begin
  undefine out;
  out.status := NO_STATUS;
  out.arm := false;
  out.update := NO_UPDATE;
  out.abort := false;
  out.stale := false;
  undefine tw;
  tw.valid := false;
  undefine cw;
  cw.valid := false;
end;

procedure Free(c : context_t; var x : context_rec_t; var tw : tag_write_t;
               var cw : context_write_t);
begin
  tw.valid := true;
  tw.entry := x.entry;
  undefine tw.value;
  tw.value.valid := false;
  cw.valid := true;
  cw.context := c;
  undefine cw.value;
  cw.value.live := false;
  undefine cw.held;
end;

procedure Finish(c : context_t; var x : context_rec_t; var out : outcome_t;
                 var tw : tag_write_t; var cw : context_write_t);
var
  k : key_t;
begin
  k := x.key;
  out.update := READY;
  out.slot := x.slot;
  Free(c, x, tw, cw);
  tw.value.finished := true;
  tw.value.key := k;
end;

-- One event in S2. The caller forwards x and held, and gives the head of the
-- free list (or the context popped in S1).
procedure Update(ev : event_t; sel : select_t; var x : context_rec_t;
                 var held : held_array_t; available : boolean; head : context_t;
                 var out : outcome_t; var tw : tag_write_t;
                 var cw : context_write_t; var pop : boolean);
var
  c    : context_t;
  kept : boolean;
begin
  Quiet(out, tw, cw);
  pop := false;
  switch ev.kind
  case CAPSULE:
    if sel.hit then
      out.status := DUP_CAPSULE;
    elsif !sel.free | !available then
      out.status := TABLE_FULL;
    else
      pop := true;
      tw.valid := true;
      tw.entry := sel.entry;
      tw.value.valid := true;
      tw.value.finished := false;
      tw.value.key := ev.key;
      tw.value.context := head;
      cw.valid := true;
      cw.context := head;
      cw.value.live := true;
      cw.value.read := KeyRead(ev.key);
      cw.value.completed := false;
      cw.value.armed := ev.wheel;
      cw.value.length := ev.length;
      cw.value.prefix := 0;
      cw.value.key := ev.key;
      cw.value.entry := sel.entry;
      for h : held_t do
        cw.held[h].start := 0;
        cw.held[h].stop := 0;
      endfor;
      out.arm := true;
      out.context := head;
      out.wheel := ev.wheel;
    endif;

  case SEGMENT:
    if !sel.hit then
      out.status := UNKNOWN;
    elsif ev.stop <= ev.start | ev.stop > x.length then
      out.status := INVALID;
    elsif Counted(x.read, ev.engine) then
      c := sel.context;
      kept := Merge(x, held, ev.start, ev.stop);
      if !kept then
        out.status := RETRY_SEGMENT;
      elsif x.completed & x.prefix = x.length then
        Finish(c, x, out, tw, cw);
      else
        cw.valid := true;
        cw.context := c;
        cw.value := x;
        cw.held := held;
      endif;
    endif;

  case COMPLETION:
    if sel.hit then
      c := sel.context;
      if x.completed then
        out.status := DUP_COMPLETION;
        out.update := DROPPED;
        out.slot := ev.slot;
      else
        x.completed := true;
        x.slot := ev.slot;
        if x.prefix = x.length then
          Finish(c, x, out, tw, cw);
        else
          cw.valid := true;
          cw.context := c;
          cw.value := x;
          cw.held := held;
        endif;
      endif;
    else
      if sel.finished then
        out.status := DUP_COMPLETION;
      else
        out.status := UNKNOWN;
      endif;
      out.update := DROPPED;
      out.slot := ev.slot;
    endif;

  case TIMEOUT:
    if x.live then
      if x.armed = ev.wheel then
        out.abort := true;
        out.key := x.key;
        out.wheel := ev.wheel;
        out.cause := x.completed;
        if x.completed then
          out.update := ABORTED;
          out.slot := x.slot;
        endif;
        Free(ev.context, x, tw, cw);
        tw.value.finished := false;
      else
        out.stale := true;
      endif;
    else
      out.stale := true;
    endif;
  endswitch;
end;

-- --------------------------------------------------------------------------
-- Tables
-- --------------------------------------------------------------------------

procedure WriteTables(var t : tables_t; tw : tag_write_t;
                      cw : context_write_t; pop : boolean);
begin
  if tw.valid then
    t.tag[tw.entry.bank][tw.entry.row][tw.entry.half] := tw.value;
  endif;
  if cw.valid then
    t.context[cw.context] := cw.value;
    t.held[cw.context] := cw.held;
  endif;

  -- pop the head, push a freed context at the tail
  if pop then
    for i := 0 to CONTEXTS - 2 do
      if i + 1 < t.free_count then
        t.free_list[i] := t.free_list[i + 1];
      endif;
    endfor;
    t.free_count := t.free_count - 1;
    undefine t.free_list[t.free_count];
  endif;
  if cw.valid & !cw.value.live then
    t.free_list[t.free_count] := cw.context;
    t.free_count := t.free_count + 1;
  endif;
end;

procedure PopHead(var t : tables_t);
begin
  for i := 0 to CONTEXTS - 2 do
    if i + 1 < t.free_count then
      t.free_list[i] := t.free_list[i + 1];
    endif;
  endfor;
  t.free_count := t.free_count - 1;
  undefine t.free_list[t.free_count];
end;

procedure ReadRows(var t : tables_t; k : key_t; var c : candidates_t);
begin
  for b : bank_t do
    for h : half_t do
      c[b][h] := t.tag[b][Row(k, b)][h];
    endfor;
  endfor;
end;

function SameTag(a : tag_t; b : tag_t) : boolean;
begin
  return a.valid = b.valid & a.finished = b.finished &
         ((a.valid | a.finished) -> a.key = b.key) &
         (a.valid -> a.context = b.context);
end;

function SameTables(var a : tables_t; var b : tables_t; lists : boolean) : boolean;
begin
  for bank : bank_t do
    for r : row_t do
      for h : half_t do
        if !SameTag(a.tag[bank][r][h], b.tag[bank][r][h]) then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  for c : context_t do
    if a.context[c].live != b.context[c].live then
      return false;
    endif;
    if a.context[c].live then
      if a.context[c].read != b.context[c].read |
         a.context[c].completed != b.context[c].completed |
         a.context[c].armed != b.context[c].armed |
         a.context[c].length != b.context[c].length |
         a.context[c].prefix != b.context[c].prefix |
         a.context[c].key != b.context[c].key |
         a.context[c].entry.bank != b.context[c].entry.bank |
         a.context[c].entry.row != b.context[c].entry.row |
         a.context[c].entry.half != b.context[c].entry.half then
        return false;
      endif;
      if a.context[c].completed then
        if a.context[c].slot != b.context[c].slot then
          return false;
        endif;
      endif;
      for h : held_t do
        if a.held[c][h].start != b.held[c][h].start |
           a.held[c][h].stop != b.held[c][h].stop then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  if !lists then
    return true;
  endif;
  if a.free_count != b.free_count then
    return false;
  endif;
  for i : 0..CONTEXTS-1 do
    if i < a.free_count then
      if a.free_list[i] != b.free_list[i] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function SameOutcome(a : outcome_t; b : outcome_t) : boolean;
begin
  if a.status != b.status | a.arm != b.arm | a.update != b.update |
     a.abort != b.abort | a.stale != b.stale then
    return false;
  endif;
  if a.arm then
    if a.context != b.context | a.wheel != b.wheel then
      return false;
    endif;
  endif;
  if a.update != NO_UPDATE then
    if a.slot != b.slot then
      return false;
    endif;
  endif;
  if a.abort then
    if a.key != b.key | a.cause != b.cause | a.wheel != b.wheel then
      return false;
    endif;
  endif;
  return true;
end;

-- --------------------------------------------------------------------------
-- Reference: the event that leaves S2, applied whole
-- --------------------------------------------------------------------------

procedure Reference(ev : event_t; var out : outcome_t);
var
  cand : candidates_t;
  sel  : select_t;
  x    : context_rec_t;
  held : held_array_t;
  c    : context_t;
  tw   : tag_write_t;
  cw   : context_write_t;
  pop  : boolean;
  head : context_t;
begin
  undefine x;
  undefine held;
  undefine head;
  undefine sel;
  sel.hit := false;
  if ev.kind = TIMEOUT then
    c := ev.context;
    x := model.context[c];
    held := model.held[c];
  else
    ReadRows(model, ev.key, cand);
    Select(ev, cand, sel);
    if sel.hit then
      x := model.context[sel.context];
      held := model.held[sel.context];
    endif;
  endif;
  if model.free_count > 0 then
    head := model.free_list[0];
  endif;
  Update(ev, sel, x, held, model.free_count > 0, head, out, tw, cw, pop);
  WriteTables(model, tw, cw, pop);
end;

-- --------------------------------------------------------------------------
-- One clock cycle with ev in S0
-- --------------------------------------------------------------------------

procedure Cycle(ev : event_t);
var
  x         : context_rec_t;
  held      : held_array_t;
  out       : outcome_t;
  expect    : outcome_t;
  tw        : tag_write_t;
  cw        : context_write_t;
  pop       : boolean;
  head      : context_t;
  available : boolean;
  cand      : candidates_t;
  sel       : select_t;
  read      : context_rec_t;
  read_held : held_array_t;
  popped    : boolean;
  rows      : candidates_t;
  one       : boolean;
  two       : boolean;
begin
  -- S2: context forwarding, update
  Quiet(out, tw, cw);
  pop := false;
  if s2_event.kind != IDLE then
    x := s2_read;
    held := s2_held;
    if FORWARD_CONTEXT & s3_context.valid & s2_select.hit & s3_context.context = s2_select.context then
      x := s3_context.value;
      held := s3_context.held;
    endif;
    undefine head;
    if POP_IN_S1 then
      available := s2_select.popped;
      if available then
        head := s2_select.context;
      endif;
    else
      available := memory.free_count > 0;
      if available then
        head := memory.free_list[0];
      endif;
    endif;
    Update(s2_event, s2_select, x, held, available, head, out, tw, cw, pop);
    if POP_IN_S1 then
      pop := false;
    endif;

    -- compare with the event applied whole
    Reference(s2_event, expect);
    assert SameOutcome(out, expect) "outcome differs from the reference";
  endif;

  -- S1: tag forwarding, select, context read address
  undefine sel;
  undefine read;
  undefine read_held;
  popped := false;
  if s1_event.kind != IDLE & s1_event.kind != TIMEOUT then
    cand := s1_read;
    for b : bank_t do
      for h : half_t do
        two := FORWARD_TAG_TWO & s3_tag.valid &
               s3_tag.entry.bank = b & s3_tag.entry.row = Row(s1_event.key, b) &
               s3_tag.entry.half = h;
        one := FORWARD_TAG_ONE & tw.valid &
               tw.entry.bank = b & tw.entry.row = Row(s1_event.key, b) &
               tw.entry.half = h;
        if one & (NEAREST_FIRST | !two) then
          cand[b][h] := tw.value;
        elsif two then
          cand[b][h] := s3_tag.value;
        endif;
      endfor;
    endfor;
    Select(s1_event, cand, sel);
    -- The reads below come before the write back, so a context that S2
    -- writes in this cycle is read with its old contents.
    if sel.hit then
      read := memory.context[sel.context];
      read_held := memory.held[sel.context];
    endif;
    if POP_IN_S1 & s1_event.kind = CAPSULE & !sel.hit & sel.free & memory.free_count > 0 then
      sel.context := memory.free_list[0];
      sel.popped := true;
      popped := true;
    endif;
  elsif s1_event.kind = TIMEOUT then
    sel.popped := false;
    sel.hit := true;
    sel.context := s1_event.context;
    read := memory.context[s1_event.context];
    read_held := memory.held[s1_event.context];
  endif;

  -- S0: tag read of both hash rows, old data when S2 writes the row
  undefine rows;
  if ev.kind != IDLE & ev.kind != TIMEOUT then
    ReadRows(memory, ev.key, rows);
  endif;

  -- write back at the end of S2
  if popped then
    PopHead(memory);
  endif;
  WriteTables(memory, tw, cw, pop);

  -- advance
  s3_tag := tw;
  s3_context := cw;
  s2_event := s1_event;
  s2_select := sel;
  s2_read := read;
  s2_held := read_held;
  s1_event := ev;
  s1_read := rows;
end;

-- --------------------------------------------------------------------------
-- Events
-- --------------------------------------------------------------------------

rule "idle"
  true
==>
var
  ev : event_t;
begin
  undefine ev;
  ev.kind := IDLE;
  Cycle(ev);
endrule;

ruleset k : key_t; l : word_t; w : wheel_t do
  rule "capsule"
    (l = 0 | l = MAX_LENGTH) & (k >= DATA_KEYS -> l = 0)
  ==>
  var
    ev : event_t;
  begin
    undefine ev;
    ev.kind := CAPSULE;
    ev.key := k;
    ev.length := l;
    ev.wheel := w;
    Cycle(ev);
  endrule;
endruleset;

-- counted segments, and one of the other engine
ruleset k : 0..DATA_KEYS-1; g : engine_t; s : 0..MAX_LENGTH-1; e : 1..MAX_LENGTH do
  rule "segment"
    s < e & (!Counted(KeyRead(k), g) -> (s = 0 & e = 1))
  ==>
  var
    ev : event_t;
  begin
    undefine ev;
    ev.kind := SEGMENT;
    ev.key := k;
    ev.engine := g;
    ev.start := s;
    ev.stop := e;
    Cycle(ev);
  endrule;
endruleset;

ruleset k : 0..DATA_KEYS-1; s : slot_t do
  rule "completion"
    true
  ==>
  var
    ev : event_t;
  begin
    undefine ev;
    ev.kind := COMPLETION;
    ev.key := k;
    ev.slot := s;
    Cycle(ev);
  endrule;
endruleset;

ruleset c : context_t; w : wheel_t do
  rule "timeout"
    true
  ==>
  var
    ev : event_t;
  begin
    undefine ev;
    ev.kind := TIMEOUT;
    ev.context := c;
    ev.wheel := w;
    Cycle(ev);
  endrule;
endruleset;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "reset"
begin
  undefine memory;
  for b : bank_t do
    for r : row_t do
      for h : half_t do
        memory.tag[b][r][h].valid := false;
        memory.tag[b][r][h].finished := false;
      endfor;
    endfor;
  endfor;
  memory.free_count := 0;
  for c : context_t do
    memory.context[c].live := false;
    memory.free_list[memory.free_count] := c;
    memory.free_count := memory.free_count + 1;
  endfor;
  model := memory;

  undefine s1_event;
  s1_event.kind := IDLE;
  undefine s1_read;
  undefine s2_event;
  s2_event.kind := IDLE;
  undefine s2_select;
  undefine s2_read;
  undefine s2_held;
  undefine s3_tag;
  s3_tag.valid := false;
  undefine s3_context;
  s3_context.valid := false;
endstartstate;

-- --------------------------------------------------------------------------
-- Tables after every cycle
-- --------------------------------------------------------------------------

-- A context popped in S1 leaves the list a cycle ahead of the reference.
invariant "tables equal the reference"
  SameTables(memory, model,
             !(s2_event.kind = CAPSULE & s2_select.popped));
