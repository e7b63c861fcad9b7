-- ------------------------------------------------------------------
-- hiz_pipeline.m  slice pipeline, tags and forwarding per cycle
-- ------------------------------------------------------------------

-- One rule is one core clock edge. The slice is cut to one set of two ways,
-- three pages of one surface mapping to that set, two blocks that share a
-- bank, one query lane and the update pipe. A stored bound is abstracted to
-- a value 1 or 2, and a result to the value it culls against, with 0 for a
-- result that culls nothing (miss, full range, cancelled).

-- A run is cut to three updates and three queries so that it ends within
-- five minutes. Queries go to page 0 block 0 only, and only updates of that
-- block may carry value 1, so a forward from a wrong address still shows.
-- The mutation switches below stay true in the checked model.

-- sizes
const
  WAYS         : 2;
  PAGES        : 3;
  BLOCKS       : 2;
  DEPTH        : 4;
  RETIRE       : 2;
  CLEAR_WINS   : true;
  BYPASS       : true;
  CANCEL       : true;
  UPDATES      : 3;
  QUERIES      : 3;

type
  way_t    : 0..WAYS-1;
  page_t   : 0..PAGES-1;
  block_t  : 0..BLOCKS-1;
  data_t   : 1..2;
  value_t  : 0..2;
  depth_t  : 0..DEPTH;
  value_set : array [value_t] of boolean;

  query_t : record
    page    : page_t;
    block   : block_t;
    hit     : boolean;
    frame   : way_t;
    cancel  : boolean;
    read    : data_t;
    fwd     : boolean;
    fwd_data : data_t;
    result  : value_t;
    allowed : value_set;
  end;

  update_t : record
    page     : page_t;
    block    : block_t;
    data     : data_t;
    resident : boolean;
  end;

  entry_t : record
    frame  : way_t;
    page   : page_t;
    block  : block_t;
    data   : data_t;
    cancel : boolean;
  end;

  write_t : record
    page  : page_t;
    block : block_t;
    data  : data_t;
  end;

  tag_t : record
    valid : boolean;
    page  : page_t;
  end;

var
  -- residency, fixed per run
  resident    : array [page_t] of boolean;

  -- tags, allocation pointer, block-valid bits, bank words
  tag         : array [way_t] of tag_t;
  pointer     : way_t;
  block_valid : array [way_t] of array [block_t] of boolean;
  word        : array [way_t] of array [block_t] of data_t;
  owner       : array [way_t] of array [block_t] of page_t;

  -- query lane Q1 to Q5
  query_valid : array [1..5] of boolean;
  query       : array [1..5] of query_t;

  -- update pipe U1, U2, write buffer, retired writes
  u1_valid    : boolean;
  u1          : update_t;
  u2_valid    : boolean;
  u2          : update_t;
  count       : depth_t;
  buffer      : array [0..DEPTH-1] of entry_t;
  retired_valid : array [0..RETIRE-1] of boolean;
  retired     : array [0..RETIRE-1] of write_t;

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

procedure clear_query(i : 1..5);
begin
  query_valid[i] := false;
  undefine query[i];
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
  for i : 1..5 do
    clear_query(i);
  end;
  u1_valid := false;
  undefine u1;
  u2_valid := false;
  undefine u2;
  count := 0;
  undefine buffer;
  for i : 0..RETIRE-1 do
    retired_valid[i] := false;
  end;
  undefine retired;
end;
end;

-- core clock edge
ruleset qv : boolean; qp : page_t; qb : block_t;
        uv : boolean; up : page_t; ub : block_t; ud : data_t do
rule "edge"
  qp = 0 & qb = 0
  & (uv | up = 0 & ub = 0 & ud = 1)
  & (ud = 1 -> up = 0 & ub = 0)
  & (qv -> queries_left > 0)
  & (uv -> updates_left > 0)
==>
var
  q_grant    : boolean;
  u_grant    : boolean;
  pop        : boolean;
  head       : entry_t;
  decided    : boolean;
  alloc      : boolean;
  frame      : way_t;
  evict      : boolean;
  evicted    : page_t;
  found      : boolean;
  next       : query_t;
  accept_u   : boolean;
  before     : value_t;
  matched    : boolean;
  age        : 0..RETIRE-1;
begin
  if qv then
    queries_left := queries_left - 1;
  endif;
  accept_u := uv & count + (u1_valid ? 1 : 0) + (u2_valid ? 1 : 0) < DEPTH;

  -- result port
  if query_valid[5] then
    assert query[5].allowed[query[5].result] "query result outside the in-order outcomes";
  endif;

  -- bank arbitration, queries win
  q_grant := query_valid[2] & query[2].hit & !query[2].cancel;
  pop     := false;
  u_grant := false;
  if count > 0 then
    head := buffer[0];
    if head.cancel then
      pop := true;
    elsif !q_grant then
      u_grant := true;
      pop     := true;
    endif;
  endif;

  -- Q4 to Q5, block-valid and forwarding override
  if query_valid[4] then
    next := query[4];
    if next.cancel | !next.hit then
      next.result := 0;
    elsif next.fwd then
      next.result := next.fwd_data;
    elsif block_valid[next.frame][next.block] then
      next.result := next.read;
    else
      next.result := 0;
    endif;
    undefine next.read;
    undefine next.fwd;
    undefine next.fwd_data;
    query[5] := next;
    query_valid[5] := true;
  else
    clear_query(5);
  endif;

  -- Q3 to Q4, forwarding match, newest first
  if query_valid[3] then
    next := query[3];
    matched := false;
    if next.hit & !next.cancel then
      for i := DEPTH-1 to 0 by -1 do
        if !matched & i < count then
          if !buffer[i].cancel & buffer[i].page = next.page & buffer[i].block = next.block then
            matched := true;
            next.fwd_data := buffer[i].data;
          endif;
        endif;
      end;
      for i := 0 to RETIRE-1 do
        if !matched & retired_valid[i] then
          if retired[i].page = next.page & retired[i].block = next.block then
            matched := true;
            next.fwd_data := retired[i].data;
          endif;
        endif;
      end;
    endif;
    next.fwd := matched;
    query[4] := next;
    query_valid[4] := true;
  else
    clear_query(4);
  endif;

  -- Q2 to Q3, bank read
  if query_valid[2] then
    next := query[2];
    if q_grant then
      if !isundefined(word[next.frame][next.block]) then
        next.read := word[next.frame][next.block];
      endif;
    endif;
    query[3] := next;
    query_valid[3] := true;
  else
    clear_query(3);
  endif;

  -- Q1 to Q2, lookup against committed tags
  if query_valid[1] then
    next := query[1];
    next.hit := false;
    for w : way_t do
      if tag[w].valid & tag[w].page = next.page then
        next.hit   := true;
        next.frame := w;
      endif;
    end;
    query[2] := next;
    query_valid[2] := true;
  else
    clear_query(2);
  endif;

  -- bank write and retired writes
  if u_grant then
    assert tag[head.frame].valid & tag[head.frame].page = head.page "write into a frame of another page";
    word[head.frame][head.block]        := head.data;
    owner[head.frame][head.block]       := head.page;
    block_valid[head.frame][head.block] := true;
  endif;
  age := RETIRE-1;
  while age > 0 do
    retired_valid[age] := retired_valid[age-1];
    if retired_valid[age-1] then
      retired[age] := retired[age-1];
    else
      undefine retired[age];
    endif;
    age := age - 1;
  end;
  retired_valid[0] := u_grant;
  if u_grant then
    retired[0].page  := head.page;
    retired[0].block := head.block;
    retired[0].data  := head.data;
  else
    undefine retired[0];
  endif;

  -- write buffer pop
  if pop then
    for i := 0 to DEPTH-2 do
      buffer[i] := buffer[i+1];
    end;
    undefine buffer[DEPTH-1];
    count := count - 1;
  endif;

  -- U2 decision against committed tags
  decided := false;
  alloc   := false;
  evict   := false;
  if u2_valid then
    found := false;
    for w : way_t do
      if tag[w].valid & tag[w].page = u2.page then
        found := true;
        frame := w;
      endif;
    end;
    if found then
      decided := true;
    elsif u2.resident then
      for w : way_t do
        if !found & !tag[w].valid then
          found := true;
          frame := w;
        endif;
      end;
      if !found then
        frame   := pointer;
        evict   := true;
        evicted := tag[frame].page;
        pointer := (pointer + 1) % WAYS;
      endif;
      decided := true;
      alloc   := true;
    endif;
  endif;

  -- allocation commit
  if alloc then
    tag[frame].valid := true;
    tag[frame].page  := u2.page;
    for b : block_t do
      if CLEAR_WINS | !(u_grant & head.frame = frame & head.block = b) then
        block_valid[frame][b] := false;
        undefine word[frame][b];
        undefine owner[frame][b];
      endif;
    end;
  endif;

  -- cancel requests in flight on the replaced frame
  if evict & CANCEL then
    for i := 2 to 4 do
      if query_valid[i] then
        if query[i].hit & query[i].frame = frame then
          query[i].cancel := true;
        endif;
      endif;
    end;
    for i := 0 to DEPTH-1 do
      if i < count then
        if buffer[i].frame = frame then
          buffer[i].cancel := true;
        endif;
      endif;
    end;
  endif;

  -- registered bypass of the decision into Q2
  if alloc & BYPASS & query_valid[2] then
    if query[2].page = u2.page then
      query[2].hit   := true;
      query[2].frame := frame;
    endif;
  endif;

  -- write buffer push
  if decided then
    assert count < DEPTH "write buffer overflow";
    buffer[count].frame  := frame;
    buffer[count].page   := u2.page;
    buffer[count].block  := u2.block;
    buffer[count].data   := u2.data;
    buffer[count].cancel := false;
    count := count + 1;
  endif;

  -- U1 to U2 with the residency bit
  u2_valid := u1_valid;
  if u1_valid then
    u2 := u1;
    u2.resident := resident[u1.page];
  else
    undefine u2;
  endif;

  -- acceptance, update credit counts U1 and U2
  u1_valid := accept_u;
  if accept_u then
    u1.page  := up;
    u1.block := ub;
    u1.data  := ud;
  else
    undefine u1;
  endif;

  if qv then
    query_valid[1] := true;
    undefine query[1];
    query[1].page   := qp;
    query[1].block  := qb;
    query[1].cancel := false;
    for v : value_t do
      query[1].allowed[v] := false;
    end;
    before := ref_lookup(qp, qb);
    query[1].allowed[before] := true;
  else
    clear_query(1);
  endif;

  -- reference, with the order free from the acceptance cycle on
  if accept_u then
    updates_left := updates_left - 1;
    ref_update(up, ub, ud);
    for i := 1 to 5 do
      if query_valid[i] then
        query[i].allowed[ref_lookup(query[i].page, query[i].block)] := true;
      endif;
    end;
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
