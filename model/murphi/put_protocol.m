-- Two puts take turns on one put identifier, so both use the same context.
-- Contexts of different identifiers share nothing but the template table, so
-- one context is enough here. A packet carries one element per beat and the
-- nest has 3 elements.
--
-- The generation counts modulo 3 here and modulo 256 in the design. While a
-- put is open its template is committed at most one time less than the
-- modulus, because a put that sees a whole wrap of commits passes the check.
--
-- Left out: pipeline timing (see the pipeline models), a packet that names
-- another template than its put's first packet, and the top's framing errors.

const
  PUTS : 2;
  NEST : 3;
  MAX_ELEMENTS : 2;
  GENERATIONS : 3;
  LINK_DEPTH : 2;

type
  PutIndex : 0..PUTS-1;
  Position : 0..NEST;
  Generation : 0..GENERATIONS-1;
  Commits : 0..GENERATIONS-1;
  ElementCount : 1..MAX_ELEMENTS;
  LinkCount : 0..LINK_DEPTH;
  Kind : enum { FIRST, MIDDLE, LAST, ONLY };
  ContextState : enum { FREE, ACTIVE };

  Packet : record
    put_index : PutIndex;
    kind : Kind;
    generation : Generation;
    elements : ElementCount;
    aligned : boolean;
    stream : Position;
    commits : Commits;
    checked : boolean;
  end;

  Context : record
    state : ContextState;
    generation : Generation;
    position : Position;
    owner : PutIndex;
  end;

  Sender : record
    open : boolean;
    sent : Position;
    commits : Commits;
    disturbed : boolean;
  end;

  Outcome : record
    accepted : boolean;
    restart : boolean;
    done : boolean;
    free_after : boolean;
    err_proto : boolean;
    err_gen : boolean;
    err_align : boolean;
  end;

var
  template_generation : Generation;
  context : Context;
  sender : array [PutIndex] of Sender;
  clean : array [PutIndex] of boolean;
  link : array [0..LINK_DEPTH-1] of Packet;
  link_count : LinkCount;

-- context protocol table
function Decide(kind : Kind; state : ContextState; same : boolean; aligned : boolean) : Outcome;
var o : Outcome;
begin
  o.accepted := false;
  o.restart := false;
  o.done := false;
  o.free_after := false;
  o.err_proto := false;
  o.err_gen := false;
  o.err_align := false;

  -- A misaligned last or only packet ends the context. The table as first
  -- written left it ACTIVE, so the next put on the identifier took ERR_PROTO.
  if !aligned then
    o.err_align := true;
    if (kind = LAST | kind = ONLY) & state = ACTIVE then
      o.free_after := true;
    endif;
    return o;
  endif;

  switch kind
  case FIRST:
    o.accepted := true;
    o.restart := true;
    o.err_proto := state = ACTIVE;
  case ONLY:
    o.accepted := true;
    o.restart := true;
    o.done := true;
    o.free_after := true;
    o.err_proto := state = ACTIVE;
  case MIDDLE:
    if state = FREE then
      o.err_proto := true;
    elsif same then
      o.accepted := true;
    else
      o.err_gen := true;
    endif;
  case LAST:
    if state = FREE then
      o.err_proto := true;
    elsif same then
      o.accepted := true;
      o.done := true;
      o.free_after := true;
    else
      o.err_gen := true;
      o.free_after := true;
    endif;
  else
    error "kind without an outcome";
  endswitch;
  return o;
end;

function Errors(o : Outcome) : 0..3;
var n : 0..3;
begin
  n := 0;
  if o.err_proto then n := n + 1; endif;
  if o.err_gen then n := n + 1; endif;
  if o.err_align then n := n + 1; endif;
  return n;
end;

function Advance(p : Position; n : ElementCount) : Position;
begin
  if p + n > NEST then
    return NEST;
  endif;
  return p + n;
end;

procedure ClearContext();
begin
  context.state := FREE;
  undefine context.generation;
  undefine context.position;
  undefine context.owner;
end;

procedure SendPacket(p : PutIndex; k : Kind; n : ElementCount; a : boolean);
begin
  if k = FIRST | k = ONLY then
    sender[p].disturbed := false;
    sender[p].sent := 0;
    sender[p].commits := 0;
  endif;
  for q : PutIndex do
    if q != p & sender[q].open then
      sender[q].disturbed := true;
      sender[p].disturbed := true;
    endif;
  endfor;

  link[link_count].put_index := p;
  link[link_count].kind := k;
  link[link_count].generation := template_generation;
  link[link_count].elements := n;
  link[link_count].aligned := a;
  link[link_count].stream := sender[p].sent;
  link[link_count].commits := sender[p].commits;
  link[link_count].checked := !sender[p].disturbed;
  link_count := link_count + 1;

  sender[p].sent := Advance(sender[p].sent, n);
  sender[p].open := k = FIRST | k = MIDDLE;
  if !sender[p].open then
    undefine sender[p].sent;
    undefine sender[p].commits;
  endif;
end;

startstate
begin
  template_generation := 0;
  ClearContext();
  for p : PutIndex do
    sender[p].open := false;
    undefine sender[p].sent;
    undefine sender[p].commits;
    sender[p].disturbed := false;
    clean[p] := false;
  endfor;
  undefine link;
  link_count := 0;
end;

-- A put may start while the other put on the identifier is still open. That
-- breaks the sender's rule, so neither put's data is checked afterwards, but
-- every packet still gets the table's outcome.
ruleset p : PutIndex; k : Kind; n : ElementCount; a : boolean do
  rule "send packet"
    link_count < LINK_DEPTH
    & (sender[p].open -> (k = MIDDLE | k = LAST))
    & (!sender[p].open -> (k = FIRST | k = ONLY))
  ==>
  begin
    SendPacket(p, k, n, a);
  end;
endruleset;

-- a middle or last packet with no open put
ruleset p : PutIndex; k : Kind; n : ElementCount; a : boolean do
  rule "send packet of a finished put"
    link_count < LINK_DEPTH
    & !sender[p].open
    & (k = MIDDLE | k = LAST)
  ==>
  begin
    sender[p].sent := 0;
    sender[p].commits := 0;
    sender[p].disturbed := true;
    SendPacket(p, k, n, a);
  end;
endruleset;

rule "template commit"
  forall p : PutIndex do
    sender[p].open -> sender[p].commits < GENERATIONS - 1
  endforall
==>
begin
  template_generation := (template_generation + 1) % GENERATIONS;
  for p : PutIndex do
    if sender[p].open then
      sender[p].commits := sender[p].commits + 1;
    endif;
  endfor;
end;

rule "core reset"
  true
==>
begin
  ClearContext();
  for p : PutIndex do
    sender[p].open := false;
    undefine sender[p].sent;
    undefine sender[p].commits;
    sender[p].disturbed := false;
    clean[p] := false;
  endfor;
  undefine link;
  link_count := 0;
end;

-- partition
rule "take packet"
  link_count > 0
==>
var
  packet : Packet;
  before : Context;
  o : Outcome;
  same : boolean;
begin
  packet := link[0];
  for i : 0..LINK_DEPTH-2 do
    link[i] := link[i+1];
  endfor;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;

  before := context;
  same := context.state = ACTIVE & context.generation = packet.generation;
  o := Decide(packet.kind, context.state, same, packet.aligned);

  assert Errors(o) <= 1 "a packet counts two errors";
  assert !(o.accepted & (o.err_gen | o.err_align)) "a dropped packet writes elements";
  assert !o.done | o.accepted "PUTS_DONE for a dropped packet";

  -- receiver view of the put
  if packet.kind = FIRST | packet.kind = ONLY then
    clean[packet.put_index] := packet.checked;
  endif;
  if !packet.checked then
    clean[packet.put_index] := false;
  endif;

  -- checks of a put whose sender kept the rules
  if packet.checked & clean[packet.put_index] then
    if o.accepted & !o.restart then
      assert context.owner = packet.put_index "packet resumes another put's context";
      assert context.position = packet.stream "elements resume at the wrong position";
      assert packet.commits = 0 "packet mixes two template layouts";
    endif;
    assert !(o.err_proto) "ERR_PROTO for a put that kept the rules";
  endif;

  -- apply
  if o.accepted then
    if o.restart then
      context.state := ACTIVE;
      context.position := 0;
      context.owner := packet.put_index;
    endif;
    context.generation := packet.generation;
    context.position := Advance(context.position, packet.elements);
  endif;
  if o.free_after then
    ClearContext();
  endif;

  -- A dropped packet leaves the context as it was, except that a last or
  -- only packet still ends it.
  if !o.accepted then
    if o.free_after then
      assert packet.kind = LAST | packet.kind = ONLY "only an end of put frees a context";
    else
      assert context = before "a dropped packet changed the context";
    endif;
  endif;

  if packet.kind = LAST | packet.kind = ONLY then
    assert context.state = FREE "a put ended and left its context ACTIVE";
  endif;

  if o.err_proto | o.err_gen | o.err_align then
    clean[packet.put_index] := false;
  endif;
end;

invariant "ACTIVE context holds generation, position and owner"
  context.state = ACTIVE ->
    (!isundefined(context.generation) & !isundefined(context.position) & !isundefined(context.owner));

invariant "FREE context holds nothing"
  context.state = FREE ->
    (isundefined(context.generation) & isundefined(context.position) & isundefined(context.owner));

-- every cell of the table is reached
cover "first on FREE" link_count > 0 & link[0].aligned & link[0].kind = FIRST & context.state = FREE;
cover "first on ACTIVE" link_count > 0 & link[0].aligned & link[0].kind = FIRST & context.state = ACTIVE & context.generation = link[0].generation;
cover "first on ACTIVE, other generation" link_count > 0 & link[0].aligned & link[0].kind = FIRST & context.state = ACTIVE & context.generation != link[0].generation;
cover "middle on FREE" link_count > 0 & link[0].aligned & link[0].kind = MIDDLE & context.state = FREE;
cover "middle on ACTIVE" link_count > 0 & link[0].aligned & link[0].kind = MIDDLE & context.state = ACTIVE & context.generation = link[0].generation;
cover "middle on ACTIVE, other generation" link_count > 0 & link[0].aligned & link[0].kind = MIDDLE & context.state = ACTIVE & context.generation != link[0].generation;
cover "last on FREE" link_count > 0 & link[0].aligned & link[0].kind = LAST & context.state = FREE;
cover "last on ACTIVE" link_count > 0 & link[0].aligned & link[0].kind = LAST & context.state = ACTIVE & context.generation = link[0].generation;
cover "last on ACTIVE, other generation" link_count > 0 & link[0].aligned & link[0].kind = LAST & context.state = ACTIVE & context.generation != link[0].generation;
cover "only on FREE" link_count > 0 & link[0].aligned & link[0].kind = ONLY & context.state = FREE;
cover "only on ACTIVE" link_count > 0 & link[0].aligned & link[0].kind = ONLY & context.state = ACTIVE & context.generation = link[0].generation;
cover "only on ACTIVE, other generation" link_count > 0 & link[0].aligned & link[0].kind = ONLY & context.state = ACTIVE & context.generation != link[0].generation;
cover "misaligned last on ACTIVE" link_count > 0 & !link[0].aligned & link[0].kind = LAST & context.state = ACTIVE;
cover "put at the end of its nest" context.state = ACTIVE & context.position = NEST;
