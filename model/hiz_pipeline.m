-- ------------------------------------------------------------------
-- hiz_pipeline.m  slice pipeline, tags and forwarding per cycle
-- ------------------------------------------------------------------

-- One rule is one core clock edge. The slice is cut to one set of two ways,
-- three pages of one surface mapping to that set, two blocks that share a
-- bank, one query lane and the update pipe. A stored bound is abstracted to
-- a value 1 or 2, and a result to the value it culls against, with 0 for a
-- result that culls nothing (miss, full range, cancelled). Residency is fixed
-- per run, so the bit that U1 reads is taken at U2 from the page.

-- A run is cut to three updates and three queries so that it ends within
-- five minutes. Queries go to block 0 of page 0 or of page 2, which may be
-- non-resident, and only updates of page 0 block 0 may carry value 1, so a
-- forward from a wrong address still shows. Three updates never fill six
-- slots, so make also runs this model with three slots, four updates and two
-- queries, where the credit window alone keeps a slot free.

-- The slots are kept in acceptance order from the head, which stands for the
-- rotating slot pointers. With one lane a query never loses its bank, so Q2
-- never stalls. The mutation switches below stay true in the checked model.
-- READ_REGISTER stays false. It moves the forwarding match to Q4, where the
-- read data would arrive behind a register at the bank outputs.

-- REVISION2 adds the second revision's grant. A head that has requested its
-- bank in AGE cycles without a grant wins it over the lane, which then waits
-- in Q2 and holds Q1, and no query is presented while Q1 is held. AGE is 2,
-- because three queries a run hold the bank for three cycles at most, so 4
-- is never reached. VALID_AT_LOOKUP and VALID_AT_REQUEST stay false. They
-- take the block-valid bit at the lookup or in the first request cycle
-- instead of in the grant cycle.

-- sizes
const
  WAYS          : 2;
  PAGES         : 3;
  BLOCKS        : 2;
  SLOTS         : 6;
  CREDIT        : 3;
  UPDATES       : 3;
  QUERIES       : 3;
  CLEAR_WINS    : true;
  BYPASS        : true;
  CANCEL        : true;
  SUPERSEDE     : true;
  READ_REGISTER : false;
  REVISION2     : false;
  AGE           : 2;
  VALID_AT_LOOKUP : false;
  VALID_AT_REQUEST : false;

type
  way_t     : 0..WAYS-1;
  page_t    : 0..PAGES-1;
  block_t   : 0..BLOCKS-1;
  data_t    : 1..2;
  value_t   : 0..2;
  count_t   : 0..SLOTS;
  slot_i    : 0..SLOTS-1;
  value_set : array [value_t] of boolean;

  -- payload fields are undefined where the RTL holds a stale value
  slot_t : record
    live  : boolean;
    frame : way_t;
    page  : page_t;
    block : block_t;
    data  : data_t;
  end;

  q2_t : record
    page    : page_t;
    request : boolean;
    cancel  : boolean;
    frame   : way_t;
    block   : block_t;
    valid   : boolean;
    taken   : boolean;
    first   : boolean;
    allowed : value_set;
  end;

  q3_t : record
    page    : page_t;
    live    : boolean;
    frame   : way_t;
    block   : block_t;
    valid   : boolean;
    read    : data_t;
    allowed : value_set;
  end;

  q4_t : record
    page    : page_t;
    pass    : boolean;
    live    : boolean;
    frame   : way_t;
    block   : block_t;
    forward : boolean;
    bound   : data_t;
    read    : data_t;
    allowed : value_set;
  end;

  tag_t : record
    valid : boolean;
    page  : page_t;
  end;

var
  -- residency, fixed per run
  resident    : array [page_t] of boolean;

  -- tags, victim pointer, block-valid rows, bank words
  tag         : array [way_t] of tag_t;
  pointer     : way_t;
  block_valid : array [way_t] of array [block_t] of boolean;
  word        : array [way_t] of array [block_t] of data_t;
  owner       : array [way_t] of array [block_t] of page_t;

  -- query lane, head register to Q4
  q1_valid    : boolean;
  q1_page     : page_t;
  q1_allowed  : value_set;
  q2_valid    : boolean;
  q2          : q2_t;
  q3_valid    : boolean;
  q3          : q3_t;
  q4_valid    : boolean;
  q4          : q4_t;

  -- update pipe, slots in acceptance order from the head
  u1_valid    : boolean;
  u2_valid    : boolean;
  count       : count_t;
  slot        : array [slot_i] of slot_t;
  ready       : boolean;
  ready_last  : array [1..2] of boolean;
  wait        : 0..AGE;

  -- request budget
  updates_left : 0..UPDATES;
  queries_left : 0..QUERIES;

  -- in-order reference
  ref_tag     : array [way_t] of tag_t;
  ref_pointer : way_t;
  ref_value   : array [page_t] of array [block_t] of value_t;

-- reference lookup
function ref_lookup(p : page_t; b : block_t) : value_t;
begin
  for w : way_t do
    if ref_tag[w].valid & ref_tag[w].page = p then
      return ref_value[p][b];
    endif;
  end;
  return 0;
end;

-- reference update, applied at acceptance
procedure ref_update(p : page_t; b : block_t; d : data_t);
var
  hit    : boolean;
  victim : way_t;
  found  : boolean;
begin
  hit := false;
  for w : way_t do
    if ref_tag[w].valid & ref_tag[w].page = p then
      hit := true;
    endif;
  end;
  if !hit & resident[p] then
    found := false;
    for w : way_t do
      if !found & !ref_tag[w].valid then
        victim := w;
        found  := true;
      endif;
    end;
    if !found then
      victim := ref_pointer;
      ref_pointer := (ref_pointer + 1) % WAYS;
      for k : block_t do
        ref_value[ref_tag[victim].page][k] := 0;
      end;
    endif;
    ref_tag[victim].valid := true;
    ref_tag[victim].page  := p;
    hit := true;
  endif;
  if hit then
    ref_value[p][b] := d;
  endif;
end;

-- live slot holding a frame and block, newest first
function forward_slot(f : way_t; b : block_t) : value_t;
begin
  for i := SLOTS-1 to 0 by -1 do
    if i < count then
      if slot[i].live then
        if slot[i].frame = f & slot[i].block = b then
          return slot[i].data;
        endif;
      endif;
    endif;
  end;
  return 0;
end;

procedure clear_slot(i : slot_i);
begin
  undefine slot[i];
  slot[i].live := false;
end;

-- the lane loses its bank to an aged head in the second revision
function stalls() : boolean;
begin
  return REVISION2 & q2_valid & q2.request & count > 0 & slot[0].live & wait = AGE;
end;

-- every page resident, or the last one not
ruleset last : boolean do
startstate "reset"
begin
  resident[0] := true;
  resident[1] := true;
  resident[2] := last;
  updates_left := UPDATES;
  queries_left := QUERIES;
  for w : way_t do
    tag[w].valid := false;
    undefine tag[w].page;
    ref_tag[w].valid := false;
    undefine ref_tag[w].page;
    for b : block_t do
      block_valid[w][b] := false;
      undefine word[w][b];
      undefine owner[w][b];
    end;
  end;
  pointer     := 0;
  ref_pointer := 0;
  for p : page_t do
    for b : block_t do
      ref_value[p][b] := 0;
    end;
  end;
  q1_valid := false;
  undefine q1_allowed;
  q2_valid := false;
  undefine q2;
  q3_valid := false;
  undefine q3;
  q4_valid := false;
  undefine q4;
  u1_valid := false;
  u2_valid := false;
  count    := 0;
  undefine slot;
  ready         := true;
  ready_last[1] := false;
  ready_last[2] := false;
  wait          := 0;
end;
end;

-- core clock edge
ruleset qv : boolean; qp : page_t;
        uv : boolean; up : page_t; ub : block_t; ud : data_t do
rule "edge"
  (qv ? qp != 1 : qp = 0)
  & (uv | up = 0 & ub = 0 & ud = 1)
  & (ud = 1 -> up = 0 & ub = 0)
  & (qv -> queries_left > 0)
  & (qv -> !(q1_valid & stalls()))
  & (uv -> updates_left > 0 & (ready | ready_last[1] | ready_last[2]))
==>
var
  q_request  : boolean;
  q_stall    : boolean;
  u_request  : boolean;
  grant      : boolean;
  pop        : boolean;
  head       : slot_t;
  u2_index   : slot_i;
  hit        : boolean;
  commit     : boolean;
  allocate   : boolean;
  evict      : boolean;
  frame      : way_t;
  victim     : way_t;
  found      : boolean;
  page       : page_t;
  block      : block_t;
  look_hit   : boolean;
  look_frame : way_t;
  q2_kill    : boolean;
  matched    : value_t;
  next2      : q2_t;
  next3      : q3_t;
  next4      : q4_t;
  result     : value_t;
begin
  if qv then
    queries_left := queries_left - 1;
  endif;

  -- bank arbitration, queries always win
  -- The head's registered request is its live bit after the last edge, so
  -- a write cancelled in this cycle can still be granted.
  q_request := q2_valid & q2.request;
  u_request := false;
  pop       := false;
  if count > 0 then
    head      := slot[0];
    u_request := head.live;
    pop       := (count > (u1_valid ? 1 : 0) + (u2_valid ? 1 : 0)) & (!head.live | !q_request);
  endif;
  grant   := u_request & (!q_request | (REVISION2 & wait = AGE));
  q_stall := q_request & grant;
  if REVISION2 & count > 0 then
    pop := (count > (u1_valid ? 1 : 0) + (u2_valid ? 1 : 0)) & (!head.live | grant);
  endif;

  -- U2 decision against committed tags
  hit      := false;
  commit   := false;
  allocate := false;
  evict    := false;
  if u2_valid then
    u2_index := count - 1 - (u1_valid ? 1 : 0);
    page     := slot[u2_index].page;
    block    := slot[u2_index].block;
    for w : way_t do
      if tag[w].valid & tag[w].page = page then
        hit   := true;
        frame := w;
      endif;
    end;
    if !hit & resident[page] then
      found := false;
      for w : way_t do
        if !found & !tag[w].valid then
          found  := true;
          frame  := w;
        endif;
      end;
      if !found then
        frame  := pointer;
        victim := pointer;
        evict  := true;
      endif;
      allocate := true;
    endif;
    commit := hit | allocate;
  endif;

  -- Q1 lookup with the bypass of the U2 decision
  if q1_valid then
    look_hit := false;
    if BYPASS & u2_valid & page = q1_page then
      look_hit := commit;
      if commit then
        look_frame := frame;
      endif;
    else
      for w : way_t do
        if tag[w].valid & tag[w].page = q1_page then
          look_hit   := true;
          look_frame := w;
        endif;
      end;
      if BYPASS & look_hit & evict then
        look_hit := look_frame != victim;
      endif;
    endif;
  endif;

  -- Q2 cancellation
  q2_kill := false;
  if q_request then
    q2_kill := CANCEL & evict & q2.frame = victim;
  endif;

  -- Q4 to result, check against the in-order outcomes
  if q4_valid then
    next4 := q4;
    if READ_REGISTER & !isundefined(next4.live) then
      matched := forward_slot(next4.frame, next4.block);
      next4.forward := matched != 0;
      if next4.forward then
        next4.bound := matched;
      endif;
      next4.pass := next4.pass | next4.forward;
    endif;
    if !next4.pass then
      result := 0;
    elsif next4.forward then
      result := next4.bound;
    else
      result := next4.read;
    endif;
    assert next4.allowed[result] "query result outside the in-order outcomes";
  endif;

  -- Q3 to Q4, match against live slots before this edge
  if q3_valid then
    next3 := q3;
    undefine next4;
    next4.page    := next3.page;
    next4.allowed := next3.allowed;
    next4.pass    := next3.live & next3.valid;
    next4.forward := false;
    if next3.live then
      if READ_REGISTER then
        next4.live  := true;
        next4.frame := next3.frame;
        next4.block := next3.block;
      else
        matched := forward_slot(next3.frame, next3.block);
        next4.forward := matched != 0;
        if next4.forward then
          next4.bound := matched;
          next4.pass  := true;
        endif;
      endif;
      if !isundefined(next3.read) then
        next4.read := next3.read;
      endif;
    endif;
    q4 := next4;
    q4_valid := true;
  else
    q4_valid := false;
    undefine q4;
  endif;

  -- Q2 to Q3, grant, bank read and block-valid capture
  if q_stall then
    if q2_kill then
      q2.cancel := true;
    endif;
    if !q2.taken then
      q2.first := block_valid[q2.frame][q2.block];
      q2.taken := true;
    endif;
    q3_valid := false;
    undefine q3;
  elsif q2_valid then
    next2 := q2;
    undefine next3;
    next3.page    := next2.page;
    next3.allowed := next2.allowed;
    next3.live    := next2.request & !q2_kill & !next2.cancel;
    if next3.live then
      next3.frame := next2.frame;
      next3.block := next2.block;
      if VALID_AT_LOOKUP then
        next3.valid := next2.valid;
      elsif VALID_AT_REQUEST & next2.taken then
        next3.valid := next2.first;
      else
        next3.valid := block_valid[next2.frame][next2.block];
      endif;
      if !isundefined(word[next2.frame][next2.block]) then
        next3.read := word[next2.frame][next2.block];
      endif;
    endif;
    q3 := next3;
    q3_valid := true;
  else
    q3_valid := false;
    undefine q3;
  endif;

  -- Q1 to Q2, held while Q2 waits for its bank
  if q_stall then
  elsif q1_valid then
    undefine next2;
    next2.page    := q1_page;
    next2.allowed := q1_allowed;
    next2.request := look_hit;
    next2.cancel  := false;
    if REVISION2 then
      next2.taken := false;
    endif;
    if look_hit then
      next2.frame := look_frame;
      next2.block := 0;
      if VALID_AT_LOOKUP then
        next2.valid := block_valid[look_frame][0];
      endif;
    endif;
    q2 := next2;
    q2_valid := true;
  else
    q2_valid := false;
    undefine q2;
  endif;

  -- head write when granted
  if grant then
    word[head.frame][head.block]        := head.data;
    owner[head.frame][head.block]       := head.page;
    block_valid[head.frame][head.block] := true;
  endif;

  -- allocation commit, the row clear over a write in the same cycle
  if allocate then
    tag[frame].valid := true;
    tag[frame].page  := page;
    if evict then
      pointer := (pointer + 1) % WAYS;
    endif;
    for b : block_t do
      if CLEAR_WINS | !(grant & head.frame = frame & head.block = b) then
        block_valid[frame][b] := false;
        undefine word[frame][b];
        undefine owner[frame][b];
      endif;
    end;
  endif;

  -- cancel buffered writes on the victim frame and older writes of the word
  for i : slot_i do
    if i < count then
      if slot[i].live then
        if CANCEL & evict & slot[i].frame = victim then
          clear_slot(i);
        elsif SUPERSEDE & commit & slot[i].frame = frame & slot[i].block = block then
          clear_slot(i);
        endif;
      endif;
    endif;
  end;

  -- slot of U2 takes its frame, or is dropped
  if u2_valid then
    if commit then
      slot[u2_index].live  := true;
      slot[u2_index].frame := frame;
    else
      clear_slot(u2_index);
    endif;
  endif;

  -- head release
  if pop then
    for i := 0 to SLOTS-2 do
      slot[i] := slot[i+1];
    end;
    clear_slot(SLOTS-1);
    count := count - 1;
  endif;

  -- wait of the head for its bank
  if REVISION2 then
    if pop | !u_request then
      wait := 0;
    elsif wait < AGE then
      wait := wait + 1;
    endif;
  endif;

  -- acceptance takes the next slot
  if uv then
    assert count + (pop ? 1 : 0) < SLOTS "update accepted without a free slot";
    updates_left := updates_left - 1;
    slot[count].live  := false;
    slot[count].page  := up;
    slot[count].block := ub;
    slot[count].data  := ud;
    count := count + 1;
  endif;
  u2_valid := u1_valid;
  u1_valid := uv;

  -- credit, held for three cycles by the sender
  ready_last[2] := ready_last[1];
  ready_last[1] := ready;
  ready         := count <= SLOTS - CREDIT;

  -- query acceptance, Q1 held while Q2 waits
  if q_stall & q1_valid then
  else
  q1_valid := qv;
  if qv then
    q1_page := qp;
    for v : value_t do
      q1_allowed[v] := false;
    end;
    q1_allowed[ref_lookup(qp, 0)] := true;
  else
    undefine q1_page;
    undefine q1_allowed;
  endif;
  endif;

  -- reference, with the order free from the acceptance cycle on
  if uv then
    ref_update(up, ub, ud);
    if q1_valid then
      q1_allowed[ref_lookup(q1_page, 0)] := true;
    endif;
    if q2_valid then
      q2.allowed[ref_lookup(q2.page, 0)] := true;
    endif;
    if q3_valid then
      q3.allowed[ref_lookup(q3.page, 0)] := true;
    endif;
    if q4_valid then
      q4.allowed[ref_lookup(q4.page, 0)] := true;
    endif;
  endif;
end;
end;

-- ownership
invariant "one frame per page"
  forall w : way_t do forall x : way_t do
    (w != x & tag[w].valid & tag[x].valid) -> tag[w].page != tag[x].page
  end end;

invariant "block-valid belongs to the frame's page"
  forall w : way_t do forall b : block_t do
    block_valid[w][b] -> (tag[w].valid & owner[w][b] = tag[w].page)
  end end;

invariant "live slot belongs to its frame's page"
  forall i : slot_i do
    (i < count & slot[i].live) -> (tag[slot[i].frame].valid & tag[slot[i].frame].page = slot[i].page)
  end;

invariant "one live slot per word"
  forall i : slot_i do forall j : slot_i do
    (i < j & j < count & slot[i].live & slot[j].live)
      -> !(slot[i].frame = slot[j].frame & slot[i].block = slot[j].block)
  end end;

invariant "requesting query belongs to its frame's page"
  (q2_valid & q2.request & !q2.cancel) -> (tag[q2.frame].valid & tag[q2.frame].page = q2.page);

-- tags and data against the reference once updates drain
invariant "tags follow the in-order reference"
  (!u1_valid & !u2_valid) ->
    (pointer = ref_pointer & forall w : way_t do tag[w] = ref_tag[w] end);

invariant "bank words follow the in-order reference"
  (!u1_valid & !u2_valid & count = 0) ->
    forall w : way_t do forall b : block_t do
      (tag[w].valid & block_valid[w][b] -> ref_value[tag[w].page][b] = word[w][b])
      & (tag[w].valid & !block_valid[w][b] -> ref_value[tag[w].page][b] = 0)
    end end;

-- progress once queries stop
liveness "write buffer drains" count = 0 & !u1_valid & !u2_valid;
