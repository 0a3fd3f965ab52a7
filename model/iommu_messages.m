-- Message model of the miss buffer, the walker, the crossing and both domain resets
--
-- At most three requests or packets are inside, and the lookup pipeline is an
-- in-order channel without cycles. Page-table contents, the pointer cache (it
-- hits or misses freely), descriptor writes and sweep steps are left out.

const
  STREAM_COUNT: 2;
  PAGE_COUNT: 2;
  ENTRY_COUNT: 3;
  SLOT_COUNT: 2;
  TOKEN_COUNT: 3;
  SKID_DEPTH: 1;
  PIPE_DEPTH: 3;
  FIFO_DEPTH: 2;

  -- Review cases. 0 checks the rules as specified. Each other value removes
  -- one rule so that its counterexample can be seen:
  --   1 ordered write waits only behind LEAD, FOLLOW and WAIT entries
  --   2 a miss that meets a completed walk follows it instead of joining
  --     as READY (R6)
  --   3 a miss merges only with LEAD and FOLLOW entries (R6)
  --   4 the wait rule is not applied again to replays
  --   5 replays issue ahead of fills
  --   6 the fabric half forwards beats of stale IDs
  --   7 walks are not aborted while the crossing is down (R5)
  --   8 a read still in the AR register when the fabric half leaves RUN is
  --     not marked stale
  --   9 a slot goes idle when its fill has passed, while entries still link
  --     to it
  --  10 a new entry does not clear its column of the age matrix
  REVIEW_CASE: 0;

type
  stream_t: scalarset(STREAM_COUNT);
  page_t: scalarset(PAGE_COUNT);
  token_t: scalarset(TOKEN_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: scalarset(SLOT_COUNT);

  kind_t: enum {UNORDERED, ORDERED_WRITE, CONFIG};
  result_t: enum {R_VALID, R_FAULT};
  response_t: enum {RESP_VALID, RESP_INVALID, RESP_ERROR};
  level_t: enum {L1, L2};
  outcome_t: enum {O_HIT, O_FAULT, O_MISS};
  lookup_t: enum {LK_MISS, LK_HIT};

  token_r: record
    active: boolean;
    stream: stream_t;
    page: page_t;
    kind: kind_t;
    older: array[token_t] of boolean;
  end;

  op_kind_t: enum {OP_NEW, OP_REPLAY, OP_FILL, OP_CONFIG};
  op_r: record
    kind: op_kind_t;
    token: token_t;
    entry: entry_t;
    slot: slot_t;
    lookup: lookup_t;
  end;

  entry_state_t: enum {FREE, LEAD, FOLLOW, WAIT, READY, REPLAY};
  entry_r: record
    state: entry_state_t;
    token: token_t;
    has_walk: boolean;
    on_slot: boolean;
    link_entry: entry_t;
    link_slot: slot_t;
    older: array[entry_t] of boolean;
  end;

  slot_state_t: enum {IDLE, START, WAIT_L1, WAIT_L2, DONE};
  slot_r: record
    state: slot_state_t;
    stream: stream_t;
    page: page_t;
    result: result_t;
    fill_pending: boolean;
    fill_open: boolean;
  end;

  read_r: record
    id: slot_t;
    stream: stream_t;
    page: page_t;
    level: level_t;
    old: boolean;
  end;


var
  tokens: array[token_t] of token_r;
  skid: array[0..SKID_DEPTH-1] of token_t;
  skid_count: 0..SKID_DEPTH;
  pipe: array[0..PIPE_DEPTH-1] of op_r;
  pipe_count: 0..PIPE_DEPTH;
  entries: array[entry_t] of entry_r;
  slots: array[slot_t] of slot_r;
  cache: array[stream_t] of array[page_t] of boolean;

  address_fifo: array[0..FIFO_DEPTH-1] of read_r;
  address_count: 0..FIFO_DEPTH;
  ar_valid: boolean;
  ar: read_r;
  ar_marked: boolean;
  memory: array[slot_t] of read_r;
  outstanding: array[slot_t] of boolean;
  stale: array[slot_t] of boolean;

  core_run: boolean;
  fabric_run: boolean;
  fabric_reset: boolean;
  disturb: boolean;

-- Helpers

function IsTranslation(k: kind_t): boolean;
begin
  return k != CONFIG;
end;

function EntryValid(e: entry_t): boolean;
begin
  return entries[e].state != FREE;
end;

function EntryStream(e: entry_t): stream_t;
begin
  return tokens[entries[e].token].stream;
end;

function EntryPage(e: entry_t): page_t;
begin
  return tokens[entries[e].token].page;
end;

function FreeCount(): 0..ENTRY_COUNT;
var
  n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if !EntryValid(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function NewInPipe(): 0..PIPE_DEPTH;
var
  n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = OP_NEW then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function ConfigInPipe(): boolean;
begin
  return exists i: 0..PIPE_DEPTH-1 do
    i < pipe_count & pipe[i].kind = OP_CONFIG
  endexists;
end;

function FillPending(): boolean;
begin
  return exists k: slot_t do slots[k].fill_pending endexists;
end;

function ReadyExists(): boolean;
begin
  return exists e: entry_t do entries[e].state = READY endexists;
end;

-- f is an older entry of the stream of the replay of e
function OlderOf(e: entry_t; f: entry_t): boolean;
begin
  return f != e & EntryValid(f) & entries[e].older[f]
         & EntryStream(f) = EntryStream(e);
end;

function Settled(f: entry_t): boolean;
begin
  return entries[f].state = READY | entries[f].state = REPLAY;
end;

-- Eviction by pages outside the model is taken at the lookup, the only place
-- where it can be seen.
procedure Lookup(t: token_t; evict: boolean; var l: lookup_t);
begin
  alias c: cache[tokens[t].stream][tokens[t].page] do
    if evict then
      c := false;
    endif;
    if c then
      l := LK_HIT;
    else
      l := LK_MISS;
    endif;
  endalias;
end;

function Places(t: token_t): 0..SKID_DEPTH+PIPE_DEPTH+ENTRY_COUNT;
var
  n: 0..SKID_DEPTH+PIPE_DEPTH+ENTRY_COUNT;
begin
  n := 0;
  for i := 0 to SKID_DEPTH-1 do
    if i < skid_count then
      if skid[i] = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = OP_NEW | pipe[i].kind = OP_CONFIG then
        if pipe[i].token = t then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if EntryValid(e) then
      if entries[e].token = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Ghost checks of request order

function OlderInside(t: token_t): boolean;
begin
  return exists u: token_t do
    tokens[u].active & u != t & tokens[t].older[u]
    & IsTranslation(tokens[u].kind) & tokens[u].stream = tokens[t].stream
  endexists;
end;

procedure Retire(t: token_t);
begin
  undefine tokens[t];
  tokens[t].active := false;
  for u: token_t do
    if tokens[u].active then
      tokens[u].older[t] := false;
    endif;
  endfor;
end;

-- Queues

procedure SkidPop();
begin
  for i := 0 to SKID_DEPTH-1 do
    if i + 1 < skid_count then
      skid[i] := skid[i+1];
    endif;
  endfor;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

procedure PipePush(op: op_r);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overflow";
  pipe[pipe_count] := op;
  pipe_count := pipe_count + 1;
end;

procedure PipePop();
begin
  for i := 0 to PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- The egress buffer keeps ORD order, so a request leaves when ORD writes it.

procedure Leave(t: token_t; translated: boolean; s: stream_t; p: page_t);
begin
  if translated then
    if s != tokens[t].stream | p != tokens[t].page then
      error "translation leaves with the walk result of another page";
    endif;
  endif;
  if tokens[t].kind = ORDERED_WRITE & OlderInside(t) then
    error "ordered write leaves before an older request of its stream";
  endif;
  Retire(t);
end;

-- An old read keeps only its ID, because no walk may take its response.
procedure MakeOld(var r: read_r);
begin
  undefine r.stream;
  undefine r.page;
  undefine r.level;
  r.old := true;
end;

procedure MarkReadsOld();
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i < address_count then
      MakeOld(address_fifo[i]);
    endif;
  endfor;
  if ar_valid then
    MakeOld(ar);
  endif;
  for k: slot_t do
    if outstanding[k] then
      MakeOld(memory[k]);
    endif;
  endfor;
end;

-- Miss buffer

procedure Allocate(t: token_t; var n: entry_t);
var
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & !EntryValid(e) then
      n := e;
      found := true;
    endif;
  endfor;
  if !found then
    error "ORD found no free miss-buffer entry";
  endif;

  for f: entry_t do
    entries[n].older[f] := f != n & EntryValid(f);
    if REVIEW_CASE != 10 & EntryValid(f) then
      entries[f].older[n] := false;
    endif;
  endfor;
  entries[n].token := t;
end;

procedure FreeEntry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for f: entry_t do
    if EntryValid(f) & REVIEW_CASE != 10 then
      entries[f].older[e] := false;
    endif;
  endfor;
end;

procedure ClearLink(e: entry_t);
begin
  entries[e].has_walk := false;
  undefine entries[e].on_slot;
  undefine entries[e].link_entry;
  undefine entries[e].link_slot;
end;

-- Walker

procedure Complete(k: slot_t; r: result_t);
begin
  slots[k].state := DONE;
  slots[k].result := r;
  slots[k].fill_pending := r = R_VALID;
  slots[k].fill_open := r = R_VALID;
  for f: entry_t do
    if EntryValid(f) & entries[f].has_walk then
      if entries[f].on_slot & entries[f].link_slot = k then
        if entries[f].state = LEAD | entries[f].state = FOLLOW then
          entries[f].state := READY;
        else
          error "walk completion reaches an entry that does not wait for it";
        endif;
      endif;
    endif;
  endfor;
end;

-- A waiting write is released once every older entry of its stream is READY
-- or REPLAY. We release at once, one cycle earlier than the hardware.
procedure Promote();
begin
  for round := 1 to ENTRY_COUNT do
    for e: entry_t do
      if entries[e].state = WAIT then
        if forall f: entry_t do !OlderOf(e, f) | Settled(f) endforall then
          entries[e].state := READY;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure FreeSlots();
begin
  for k: slot_t do
    if slots[k].state = DONE & !slots[k].fill_open
       & (REVIEW_CASE = 9
          | !exists f: entry_t do
              EntryValid(f) & entries[f].has_walk & entries[f].on_slot
              & entries[f].link_slot = k
            endexists) then
      undefine slots[k];
      slots[k].state := IDLE;
      slots[k].fill_pending := false;
      slots[k].fill_open := false;
    endif;
  endfor;
end;

-- ORD decision of a translation or replay

procedure Translate(op: op_r);
var
  t: token_t;
  e: entry_t;
  n: entry_t;
  j: entry_t;
  k: slot_t;
  replay: boolean;
  walked: boolean;
  outcome: outcome_t;
  origin_stream: stream_t;
  origin_page: page_t;
  older_any: boolean;
  older_pending: boolean;
  found: boolean;
begin
  replay := op.kind = OP_REPLAY;
  if replay then
    e := op.entry;
    if entries[e].state != REPLAY then
      error "replay reaches ORD for an entry not in REPLAY";
    endif;
    t := entries[e].token;
    walked := entries[e].has_walk;
  else
    t := op.token;
    walked := false;
  endif;

  -- Outcome
  if walked then
    if !entries[e].on_slot then
      error "replay with a walk that has no slot";
    endif;
    k := entries[e].link_slot;
    if slots[k].state != DONE then
      error "replay of a walk that has not completed";
    endif;
    if slots[k].result = R_VALID then
      outcome := O_HIT;
    else
      outcome := O_FAULT;
    endif;
    origin_stream := slots[k].stream;
    origin_page := slots[k].page;
  else
    if op.lookup = LK_HIT then
      outcome := O_HIT;
    else
      outcome := O_MISS;
    endif;
    origin_stream := tokens[t].stream;
    origin_page := tokens[t].page;
  endif;

  -- Older entries of the stream
  older_any := false;
  older_pending := false;
  for f: entry_t do
    if EntryValid(f) & EntryStream(f) = tokens[t].stream
       & (!replay | OlderOf(e, f)) then
      if REVIEW_CASE != 1 | !Settled(f) then
        older_any := true;
      endif;
      if !Settled(f) then
        older_pending := true;
      endif;
    endif;
  endfor;

  -- Rule 1: ordered write behind an older entry
  if tokens[t].kind = ORDERED_WRITE & older_any & (REVIEW_CASE != 4 | !replay) then
    if replay then
      if walked then
        error "ordered write with a walk result is stored again";
      endif;
      n := e;
    else
      Allocate(t, n);
      ClearLink(n);
    endif;
    if older_pending then
      entries[n].state := WAIT;
    else
      entries[n].state := READY;
    endif;

  -- Rule 2: hit or fault leaves
  elsif outcome != O_MISS then
    if outcome = O_HIT then
      Leave(t, true, origin_stream, origin_page);
    else
      Leave(t, false, origin_stream, origin_page);
    endif;
    if replay then
      FreeEntry(e);
    endif;

  -- Rule 3: miss merges or leads
  else
    if walked then
      error "a walk result misses again";
    endif;
    if replay then
      n := e;
    else
      Allocate(t, n);
    endif;
    found := false;
    for f: entry_t do
      if !found & f != n & EntryValid(f) then
        if entries[f].has_walk & EntryStream(f) = tokens[t].stream
           & EntryPage(f) = tokens[t].page
           & (REVIEW_CASE != 3 | entries[f].state = LEAD | entries[f].state = FOLLOW) then
          j := f;
          found := true;
        endif;
      endif;
    endfor;
    entries[n].has_walk := true;
    if found then
      entries[n].on_slot := entries[j].on_slot;
      if entries[j].on_slot then
        entries[n].link_slot := entries[j].link_slot;
        undefine entries[n].link_entry;
        if slots[entries[j].link_slot].state = DONE & REVIEW_CASE != 2 then
          entries[n].state := READY;
        else
          entries[n].state := FOLLOW;
        endif;
      else
        entries[n].link_entry := entries[j].link_entry;
        undefine entries[n].link_slot;
        entries[n].state := FOLLOW;
      endif;
    else
      if tokens[t].kind = ORDERED_WRITE & OlderInside(t) then
        error "ordered write starts a walk while an older request of its stream is inside";
      endif;
      entries[n].state := LEAD;
      entries[n].on_slot := false;
      entries[n].link_entry := n;
      undefine entries[n].link_slot;
    endif;
  endif;
end;

-- Checks of every step that changes the core domain. We run them from the
-- rules, because as invariants they would also run after every fabric step.

function OwnershipHolds(): boolean;
begin
  return forall t: token_t do
    Places(t) = (tokens[t].active ? 1 : 0)
  endforall;
end;

function ReplaysMatch(): boolean;
begin
  return forall e: entry_t do
    (entries[e].state = REPLAY) =
      (exists i: 0..PIPE_DEPTH-1 do
         i < pipe_count & pipe[i].kind = OP_REPLAY & pipe[i].entry = e
       endexists)
  endforall;
end;

function LinksLive(): boolean;
begin
  return forall e: entry_t do
    (EntryValid(e) & entries[e].has_walk) ->
      (entries[e].on_slot ->
         (((entries[e].state = LEAD | entries[e].state = FOLLOW)
           -> (slots[entries[e].link_slot].state != IDLE
               & slots[entries[e].link_slot].state != DONE))
          & ((entries[e].state = READY | entries[e].state = REPLAY)
           -> slots[entries[e].link_slot].state = DONE)
          & slots[entries[e].link_slot].stream = EntryStream(e)
          & slots[entries[e].link_slot].page = EntryPage(e)))
      & (!entries[e].on_slot ->
         (entries[entries[e].link_entry].state = LEAD
          & !entries[entries[e].link_entry].on_slot
          & (entries[e].state = LEAD | entries[e].state = FOLLOW)
          & EntryPage(entries[e].link_entry) = EntryPage(e)
          & EntryStream(entries[e].link_entry) = EntryStream(e)))
  endforall;
end;

function OneWalkPerPage(): boolean;
begin
  return forall e: entry_t do forall f: entry_t do
    (e != f & EntryValid(e) & EntryValid(f) & entries[e].has_walk & entries[f].has_walk
     & EntryStream(e) = EntryStream(f) & EntryPage(e) = EntryPage(f)) ->
      (entries[e].on_slot = entries[f].on_slot
       & (entries[e].on_slot -> entries[e].link_slot = entries[f].link_slot)
       & (!entries[e].on_slot -> entries[e].link_entry = entries[f].link_entry))
  endforall endforall;
end;

function WaitJustified(): boolean;
begin
  return forall e: entry_t do
    entries[e].state = WAIT ->
      (tokens[entries[e].token].kind = ORDERED_WRITE & !entries[e].has_walk
       & exists f: entry_t do OlderOf(e, f) & !Settled(f) endexists)
  endforall;
end;

function AgeOrdered(): boolean;
begin
  return forall e: entry_t do forall f: entry_t do
    (e != f & EntryValid(e) & EntryValid(f)) ->
      (entries[e].older[f] != entries[f].older[e])
  endforall endforall;
end;

function CreditsCover(): boolean;
begin
  return NewInPipe() <= FreeCount();
end;

procedure CheckState();
begin
  assert OwnershipHolds() "every request is in exactly one place";
  assert ReplaysMatch() "a replay in the pipeline belongs to an entry in REPLAY";
  assert LinksLive() "walk links point to a live walk";
  assert OneWalkPerPage() "at most one walk of a page";
  assert WaitJustified() "a waiting entry is an ordered write behind an unsettled older entry";
  assert AgeOrdered() "age matrix orders every pair of entries";
  assert CreditsCover() "credits cover the translations in flight";
end;

-- Start

startstate
begin
  undefine tokens;
  for t: token_t do
    tokens[t].active := false;
  endfor;
  undefine skid;
  skid_count := 0;
  undefine pipe;
  pipe_count := 0;
  undefine entries;
  for e: entry_t do
    entries[e].state := FREE;
  endfor;
  undefine slots;
  for k: slot_t do
    slots[k].state := IDLE;
    slots[k].fill_pending := false;
    slots[k].fill_open := false;
  endfor;
  undefine cache;
  for s: stream_t do
    for p: page_t do
      cache[s][p] := false;
    endfor;
  endfor;
  undefine address_fifo;
  address_count := 0;
  ar_valid := false;
  undefine ar;
  ar_marked := false;
  undefine memory;
  for k: slot_t do
    outstanding[k] := false;
    stale[k] := false;
  endfor;
  core_run := true;
  fabric_run := true;
  fabric_reset := false;
  disturb := true;
end;

-- Request port

ruleset t: token_t; s: stream_t; p: page_t; k: kind_t do
  rule "translation request"
    !tokens[t].active & skid_count < SKID_DEPTH & k != CONFIG
  ==>
  begin
    for u: token_t do
      tokens[t].older[u] := tokens[u].active;
    endfor;
    tokens[t].active := true;
    tokens[t].stream := s;
    tokens[t].page := p;
    tokens[t].kind := k;
    skid[skid_count] := t;
    skid_count := skid_count + 1;
  endrule;
endruleset;

ruleset t: token_t do
  rule "configuration request"
    !tokens[t].active & skid_count < SKID_DEPTH
  ==>
  begin
    for u: token_t do
      tokens[t].older[u] := tokens[u].active;
    endfor;
    tokens[t].active := true;
    tokens[t].kind := CONFIG;
    skid[skid_count] := t;
    skid_count := skid_count + 1;
  endrule;
endruleset;

-- Op select

-- Fill and slot choices are left open where the hardware takes the lowest
-- index, so slots stay symmetric. Entries are chosen by age or are alike.
ruleset k: slot_t do
  rule "issue fill"
    slots[k].fill_pending & pipe_count < PIPE_DEPTH
    & (REVIEW_CASE != 5 | !ReadyExists())
  ==>
  var
    op: op_r;
  begin
    if slots[k].result != R_VALID then
      error "a fault is cached";
    endif;
    if cache[slots[k].stream][slots[k].page] then
      error "fill duplicates a tag";
    endif;
    cache[slots[k].stream][slots[k].page] := true;
    slots[k].fill_pending := false;
    undefine op;
    op.kind := OP_FILL;
    op.slot := k;
    PipePush(op);
    FreeSlots();
    CheckState();
  endrule;
endruleset;

ruleset evict: boolean do
  rule "issue replay"
    ReadyExists() & pipe_count < PIPE_DEPTH
    & (!FillPending() | REVIEW_CASE = 5)
  ==>
  var
    e: entry_t;
    op: op_r;
  begin
    for f: entry_t do
      if entries[f].state = READY then
        if !exists g: entry_t do
             g != f & entries[g].state = READY & entries[f].older[g]
           endexists then
          e := f;
        endif;
      endif;
    endfor;
    entries[e].state := REPLAY;
    undefine op;
    op.kind := OP_REPLAY;
    op.entry := e;
    if !entries[e].has_walk then
      Lookup(entries[e].token, evict, op.lookup);
    endif;
    PipePush(op);
    CheckState();
  endrule;

  rule "issue translation"
    skid_count > 0 & IsTranslation(tokens[skid[0]].kind)
    & !FillPending() & !ReadyExists() & pipe_count < PIPE_DEPTH
    & !ConfigInPipe()
    & NewInPipe() < FreeCount()
  ==>
  var
    op: op_r;
  begin
    undefine op;
    op.kind := OP_NEW;
    op.token := skid[0];
    Lookup(skid[0], evict, op.lookup);
    PipePush(op);
    SkidPop();
    CheckState();
  endrule;
endruleset;

rule "issue configuration"
  skid_count > 0 & !IsTranslation(tokens[skid[0]].kind)
  & pipe_count = 0 & FreeCount() = ENTRY_COUNT
  & (forall k: slot_t do slots[k].state = IDLE endforall)
==>
var
  op: op_r;
begin
  undefine op;
  op.kind := OP_CONFIG;
  op.token := skid[0];
  PipePush(op);
  SkidPop();
  CheckState();
endrule;

-- ORD

rule "ORD"
  pipe_count > 0
==>
var
  op: op_r;
  t: token_t;
begin
  op := pipe[0];
  PipePop();
  switch op.kind
  case OP_FILL:
    if slots[op.slot].state != DONE | !slots[op.slot].fill_open
       | slots[op.slot].fill_pending then
      error "fill reaches ORD for a slot that does not expect it";
    endif;
    slots[op.slot].fill_open := false;

  case OP_CONFIG:
    t := op.token;
    if FreeCount() != ENTRY_COUNT
       | exists k: slot_t do slots[k].state != IDLE endexists then
      error "configuration acts with a miss or walk inside";
    endif;
    for u: token_t do
      if tokens[u].active & tokens[t].older[u] then
        error "configuration acts before an older request has passed ORD";
      endif;
    endfor;
    for s: stream_t do
      for p: page_t do
        cache[s][p] := false;
      endfor;
      endfor;
    Retire(t);

  case OP_NEW, OP_REPLAY:
    Translate(op);
  endswitch;
  Promote();
  FreeSlots();
  CheckState();
endrule;

-- Miss buffer

-- Walker, core half

ruleset k: slot_t do
  rule "assign slot"
    slots[k].state = IDLE
    & exists e: entry_t do entries[e].state = LEAD & !entries[e].on_slot endexists
  ==>
  var
    e: entry_t;
  begin
    for f: entry_t do
      if entries[f].state = LEAD & !entries[f].on_slot then
        if !exists g: entry_t do
             g != f & entries[g].state = LEAD & !entries[g].on_slot
             & entries[f].older[g]
           endexists then
          e := f;
        endif;
      endif;
    endfor;

    slots[k].state := START;
    slots[k].stream := EntryStream(e);
    slots[k].page := EntryPage(e);
    slots[k].fill_pending := false;
    slots[k].fill_open := false;
    for f: entry_t do
      if EntryValid(f) & entries[f].has_walk then
        if !entries[f].on_slot & entries[f].link_entry = e then
          entries[f].on_slot := true;
          entries[f].link_slot := k;
          undefine entries[f].link_entry;
        endif;
      endif;
    endfor;
    CheckState();
  endrule;
endruleset;

procedure PushRead(k: slot_t; l: level_t);
begin
  if address_count = FIFO_DEPTH then
    error "address FIFO overflow";
  endif;
  alias r: address_fifo[address_count] do
    r.id := k;
    r.stream := slots[k].stream;
    r.page := slots[k].page;
    r.level := l;
    r.old := false;
  endalias;
  address_count := address_count + 1;
  if l = L1 then
    slots[k].state := WAIT_L1;
  else
    slots[k].state := WAIT_L2;
  endif;
end;

procedure TakeBeat(k: slot_t; x: read_r; r: response_t);
begin
  if slots[k].state = WAIT_L1 | slots[k].state = WAIT_L2 then
    if x.old then
      error "a new walk takes the response to a read issued before the crossing stopped";
    elsif x.stream != slots[k].stream | x.page != slots[k].page
       | (x.level = L1) != (slots[k].state = WAIT_L1) then
      error "a walk takes the response to another read";
    endif;
    if r != RESP_VALID then
      Complete(k, R_FAULT);
    elsif slots[k].state = WAIT_L1 then
      PushRead(k, L2);
    else
      Complete(k, R_VALID);
    endif;
  endif;
end;

-- The pointer cache may hit or miss, since page-table contents are not
-- modelled.
ruleset k: slot_t; pointer_hit: boolean do
  rule "start walk"
    slots[k].state = START & core_run
  ==>
  begin
    if pointer_hit then
      PushRead(k, L2);
    else
      PushRead(k, L1);
    endif;
  endrule;
endruleset;

-- A walk assigned while the crossing is down is aborted at the next edge.
ruleset k: slot_t do
  rule "abort walk"
    slots[k].state != IDLE & slots[k].state != DONE
    & !core_run & REVIEW_CASE != 7
  ==>
  begin
    Complete(k, R_FAULT);
    Promote();
    CheckState();
  endrule;
endruleset;

-- Fabric half and memory

rule "load AR register"
  fabric_run & !ar_valid & address_count > 0
  & !stale[address_fifo[0].id]
==>
begin
  ar := address_fifo[0];
  ar_valid := true;
  ar_marked := false;
  for i := 0 to FIFO_DEPTH-2 do
    address_fifo[i] := address_fifo[i+1];
  endfor;
  address_count := address_count - 1;
  undefine address_fifo[address_count];
  undefine address_fifo[FIFO_DEPTH-1];
endrule;

rule "AR handshake"
  ar_valid
==>
begin
  if outstanding[ar.id] then
    error "a read is issued on an ID whose earlier read is outstanding";
  endif;
  memory[ar.id] := ar;
  outstanding[ar.id] := true;
  if !fabric_run | ar_marked then
    stale[ar.id] := true;
  endif;
  ar_valid := false;
  ar_marked := false;
  undefine ar;
endrule;

-- The data FIFO is folded into the beat. A beat that the fabric half pushes
-- while the core half is not RUN stays in the FIFO until it is cleared, so it
-- is dropped here, and one that the core half pops is taken here.
ruleset k: slot_t; r: response_t do
  rule "R beat"
    outstanding[k]
  ==>
  var
    x: read_r;
  begin
    x := memory[k];
    undefine memory[k];

    if fabric_run & core_run
       & (!stale[k] | REVIEW_CASE = 6) then
      TakeBeat(k, x, r);
      Promote();
    endif;
    outstanding[k] := false;
    stale[k] := false;
    CheckState();
  endrule;
endruleset;

-- Crossing

-- Nothing moves through the address FIFO once both halves have stopped, and
-- its pointers are cleared before either runs again, so we drop its contents
-- at once.
procedure ClearIfDown();
begin
  if !core_run & !fabric_run then
    undefine address_fifo;
    address_count := 0;
  endif;
end;

-- Every walk in flight is aborted at the edge after the core half leaves RUN.
procedure StopCore();
begin
  if core_run then
    MarkReadsOld();
  endif;
  core_run := false;
  if REVIEW_CASE != 7 then
    for k: slot_t do
      if slots[k].state != IDLE & slots[k].state != DONE then
        Complete(k, R_FAULT);
      endif;
    endfor;
    Promote();
  endif;
  ClearIfDown();
end;

rule "fabric half sees core stop"
  fabric_run & !core_run
==>
begin
  fabric_run := false;
  for k: slot_t do
    if outstanding[k] then
      stale[k] := true;
    endif;
  endfor;
  if REVIEW_CASE != 8 then
    ar_marked := ar_valid;
  endif;
  ClearIfDown();
endrule;

-- Both halves pass CLR and READY, which we take as one step.
rule "restart crossing"
  !core_run & !fabric_run & !fabric_reset
  & forall k: slot_t do slots[k].state = IDLE | slots[k].state = DONE endforall
==>
begin
  core_run := true;
  fabric_run := true;
endrule;

-- Resets

rule "core reset"
  disturb
==>
begin
  for t: token_t do
    if tokens[t].active then
      Retire(t);
    endif;
  endfor;
  undefine skid;
  skid_count := 0;
  undefine pipe;
  pipe_count := 0;
  undefine entries;
  for e: entry_t do
    entries[e].state := FREE;
  endfor;
  undefine slots;
  for k: slot_t do
    slots[k].state := IDLE;
    slots[k].fill_pending := false;
    slots[k].fill_open := false;
  endfor;
  undefine cache;
  for s: stream_t do
    for p: page_t do
      cache[s][p] := false;
    endfor;
  endfor;
  StopCore();
  CheckState();
endrule;

-- The core half stops in the same step. The beats still in the data FIFO
-- then would complete their walks, which is the same as arriving earlier.
rule "fabric reset"
  disturb & !fabric_reset
==>
begin
  fabric_reset := true;
  fabric_run := false;
  ar_valid := false;
  ar_marked := false;
  undefine ar;
  undefine memory;
  for k: slot_t do
    outstanding[k] := false;
    stale[k] := false;
  endfor;
  StopCore();
  CheckState();
endrule;

rule "fabric reset release"
  disturb & fabric_reset
==>
begin
  fabric_reset := false;
endrule;

rule "no further resets"
  disturb
==>
begin
  disturb := false;
endrule;

