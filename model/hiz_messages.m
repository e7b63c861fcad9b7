-- ------------------------------------------------------------------
-- hiz_messages.m  ring handshake, port credit and resets
-- ------------------------------------------------------------------

-- Each rule is one clock edge of one domain, so the two clocks interleave
-- freely except that the core takes at least RATIO edges between two ring
-- edges. The reset lengths are counted in edges of the other domain from the
-- first edge that applies the reset. The top's port ready is gated by the
-- core reset, so no transfer is accepted in a cycle of reset.

-- limits
const
  RATIO           : 1;
  RING_RESET_CORE : 2;
  CORE_RESET_RING : 2;
  QUEUE           : 4;
  CREDIT_LEVEL    : 1;

type
  opcode      : enum { CFG_WRITE, RES_WRITE, SURFACE_CLEAR };
  bit         : 0..1;
  count       : 0..QUEUE;
  edges       : 0..3;

  packet : record
    op    : opcode;
    value : bit;
  end;

  node_state : enum { EMPTY, REQ, REL, OUT };
  core_state : enum { IDLE, HOLD, DONE };

  surface_state : record
    enable   : bit;
    resident : bit;
    tagged   : bit;
  end;

var
  -- ring domain
  ring_reset       : boolean;
  ring_reset_core  : edges;
  node             : node_state;
  node_packet      : packet;
  node_applied     : boolean;
  node_applied_core : boolean;
  req              : boolean;
  ack_sync1        : boolean;
  ack_sync2        : boolean;

  -- core domain
  core_reset       : boolean;
  core_reset_ring  : edges;
  fill             : boolean;
  req_sync1        : boolean;
  req_sync2        : boolean;
  ack              : boolean;
  core             : core_state;
  copy             : packet;
  copy_current     : boolean;
  slice            : surface_state;

  -- update port, top stage and slice queue
  top_ready        : boolean;
  top_stage        : boolean;
  slice_ready      : boolean;
  ready_history    : array [0..1] of boolean;
  queue            : count;

  -- clocks
  core_since_ring  : 0..RATIO;

-- command semantics
function apply_command(p : packet; s : surface_state) : surface_state;
var r : surface_state;
begin
  r := s;
  switch p.op
  case CFG_WRITE:
    r.enable := p.value;
  case RES_WRITE:
    r.resident := p.value;
    r.tagged   := 0;
  case SURFACE_CLEAR:
    r.tagged   := 0;
  endswitch;
  return r;
end;

procedure clear_slice();
begin
  slice.enable   := 0;
  slice.resident := 0;
  slice.tagged   := 0;
end;

startstate "reset"
begin
  ring_reset      := false;
  undefine ring_reset_core;
  node            := EMPTY;
  undefine node_packet;
  undefine node_applied;
  req             := false;
  ack_sync1       := false;
  ack_sync2       := false;

  core_reset      := false;
  undefine core_reset_ring;
  fill            := false;
  req_sync1       := false;
  req_sync2       := false;
  ack             := false;
  core            := IDLE;
  undefine copy;
  undefine copy_current;
  clear_slice();

  top_ready        := true;
  top_stage        := false;
  slice_ready      := true;
  ready_history[0] := true;
  ready_history[1] := true;
  queue            := 0;

  core_since_ring := RATIO;
end;

-- reset assertion, either domain, at any time
rule "ring reset asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  undefine ring_reset_core;
end;

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  undefine core_reset_ring;
end;

-- ring clock edge
ruleset offer : boolean; op : opcode; value : bit; out_ready : boolean; release : boolean do
rule "ring edge"
  core_since_ring = RATIO
  & (offer | (op = CFG_WRITE & value = 0))
  & (release -> ring_reset)
==>
var
  ack_seen : boolean;
begin
  ack_seen := ack_sync2;

  if isundefined(core_reset_ring) then
  elsif core_reset_ring < 3 then
    core_reset_ring := core_reset_ring + 1;
  endif;

  if ring_reset then
    -- reset applies at this edge
    req       := false;
    ack_sync1 := false;
    ack_sync2 := false;
    node      := EMPTY;
    undefine node_applied;
    undefine node_applied_core;
    if !isundefined(copy_current) then
      copy_current := false;
    endif;
    if isundefined(ring_reset_core) then
      ring_reset_core := 0;
    endif;
    if release then
      if ring_reset_core >= RING_RESET_CORE then
        ring_reset := false;
        undefine ring_reset_core;
      endif;
    endif;
  else
    ack_sync2 := ack_sync1;
    ack_sync1 := ack;

    switch node
    case EMPTY:
      assert !ack_seen "acknowledge seen by an empty node";
      if offer then
        assert !req_sync1 & !req_sync2 & core != HOLD "packet loaded while the core can copy it";
        node_packet.op    := op;
        node_packet.value := value;
        node_applied      := false;
        node_applied_core := false;
        req               := true;
        node              := REQ;
      endif;
    case REQ:
      if ack_seen then
        req  := false;
        node := REL;
      endif;
    case REL:
      if !ack_seen then
        assert node_applied "packet forwarded unapplied";
        node := OUT;
      endif;
    case OUT:
      if out_ready then
        node := EMPTY;
        undefine node_applied;
        undefine node_applied_core;
      endif;
    endswitch;
  endif;

  core_since_ring := 0;
end;
end;

-- core clock edge
ruleset valid : boolean; drain : boolean; slot : boolean; fill_end : boolean; release : boolean do
rule "core edge"
  (release -> core_reset)
  & (fill_end -> fill & !core_reset)
==>
var
  req_seen : boolean;
  lookup   : boolean;
begin
  req_seen := req_sync2;

  if core_since_ring < RATIO then
    core_since_ring := core_since_ring + 1;
  endif;

  if !isundefined(ring_reset_core) then
    if ring_reset_core < 3 then
      ring_reset_core := ring_reset_core + 1;
    endif;
  endif;

  if core_reset then
    -- reset applies at this edge, top and slice together
    req_sync1 := false;
    req_sync2 := false;
    ack       := false;
    core      := IDLE;
    undefine copy;
    undefine copy_current;
    clear_slice();
    if node != EMPTY then
      node_applied_core := false;
    endif;
    fill      := true;
    top_ready        := false;
    top_stage        := false;
    slice_ready      := false;
    ready_history[0] := false;
    ready_history[1] := false;
    queue            := 0;
    if isundefined(core_reset_ring) then
      core_reset_ring := 0;
    endif;
    if release then
      if core_reset_ring >= CORE_RESET_RING then
        core_reset := false;
        undefine core_reset_ring;
      endif;
    endif;
  else
    req_sync2 := req_sync1;
    req_sync1 := req;
    lookup    := false;

    -- handshake
    switch core
    case IDLE:
      if req_seen & !fill then
        copy         := node_packet;
        copy_current := !ring_reset;
        core         := HOLD;
      endif;
    case HOLD:
      if !req_seen then
        undefine copy;
        undefine copy_current;
        core := IDLE;
      elsif slot then
        assert !ring_reset -> (copy_current & (node = REQ | node = REL)) "stale packet applied";
        if !ring_reset then
          assert !node_applied_core "packet applied twice without a core reset";
        endif;
        slice  := apply_command(copy, slice);
        assert apply_command(copy, slice) = slice "command not idempotent";
        if !ring_reset then
          node_applied      := true;
          node_applied_core := true;
        endif;
        undefine copy;
        undefine copy_current;
        ack    := true;
        core   := DONE;
        lookup := true;
      endif;
    case DONE:
      if !req_seen then
        ack  := false;
        core := IDLE;
      endif;
    endswitch;

    -- arrival at the slice from the top stage
    if top_stage then
      assert !fill "transfer accepted during the zero fill";
      assert slice_ready | ready_history[0] | ready_history[1] "transfer without credit";
      assert queue < QUEUE "slice queue overflow";
      queue := queue + 1;
    endif;

    -- the command takes the update lookup of this cycle
    if drain & queue > 0 & !lookup then
      queue := queue - 1;
    endif;

    if fill_end then
      fill := false;
    endif;

    -- top accepts on its registered view of the slice credit
    top_stage        := valid & top_ready;
    top_ready        := slice_ready;
    ready_history[1] := ready_history[0];
    ready_history[0] := slice_ready;
    slice_ready      := !fill & queue <= CREDIT_LEVEL;
  endif;
end;
end;

-- progress
liveness "node drains" node = EMPTY;
liveness "core returns to idle" core = IDLE & !ack;
