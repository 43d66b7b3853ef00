-- Context half of the partition pipeline, one core_clk cycle per rule: input
-- FIFO with credits, context read at the descriptor, write-back buffer and
-- the R1 bypass. The next state n is computed from the registers in s.
--
-- The lanes, open-line table and drain are in the slot model. Here a beat is
-- placed in one or more cycles, chosen freely each cycle, which takes in
-- every stall that the slot side can cause. A beat carries 2 elements of a
-- nest of 4, and a packet is a descriptor and 1 or 2 payload beats. Protocol
-- errors, template commits and core reset are in the message model.

const
  CONTEXTS : 2;
  NEST : 4;
  LANES : 2;
  FIFO_DEPTH : 3;

type
  ContextId : scalarset(CONTEXTS);
  Position : 0..NEST;
  Kind : enum { FIRST, MIDDLE, LAST, ONLY };
  ContextState : enum { FREE, ACTIVE };
  Source : enum { BYPASS, READING, READY };

  ContextValue : record
    state : ContextState;
    position : Position;
  end;

  Beat : record
    desc : boolean;
    last : boolean;
    context : ContextId;
    kind : Kind;
    expected : Position;
  end;

  State : record
    -- link source and credits
    owed : 0..2;
    put_open : array [ContextId] of boolean;
    put_position : array [ContextId] of Position;
    credits : 0..FIFO_DEPTH;
    credit_return : boolean;

    -- input FIFO
    fifo : array [0..FIFO_DEPTH-1] of Beat;
    fifo_count : 0..FIFO_DEPTH;

    -- context store, write-back buffer, next descriptor
    store : array [ContextId] of ContextValue;
    wb_valid : boolean;
    wb_context : ContextId;
    wb_value : ContextValue;
    next_valid : boolean;
    next_context : ContextId;
    next_kind : Kind;
    next_expected : Position;
    next_source : Source;
    next_value : ContextValue;

    -- address generator
    gen_active : boolean;
    gen_context : ContextId;
    gen_kind : Kind;
    gen_position : Position;
    gen_holding : boolean;
    gen_last : boolean;
  end;

var
  s : State;

startstate
begin
  undefine s;
  s.owed := 0;
  for c : ContextId do
    s.put_open[c] := false;
    s.store[c].state := FREE;
  endfor;
  s.credits := FIFO_DEPTH;
  s.credit_return := false;
  s.fifo_count := 0;
  s.wb_valid := false;
  s.next_valid := false;
  s.gen_active := false;
  s.gen_holding := false;
end;

-- The link source sends a beat when it has a credit. A packet's kind is
-- chosen when its descriptor goes, and puts follow the sender's rules.
-- send: 1 or 3 sends a first or middle packet, 2 or 4 a last or only
-- packet, of 1 or 2 beats.
ruleset send : 0..4; c : ContextId; placed : boolean do
  rule "cycle"
    (send != 0 -> s.credits > 0)
    & (s.owed > 0 -> send <= 1)
    & (placed -> s.gen_holding)
  ==>
  var
    n : State;
    read_made : boolean;
    popped : boolean;
    beat : Beat;
    ended : boolean;
    final : ContextValue;
  begin
    n := s;
    read_made := false;
    popped := false;
    ended := false;

    -- lanes place the held beat
    if placed & s.gen_holding then
      n.gen_holding := false;
      n.gen_position := n.gen_position + LANES > NEST ? NEST : n.gen_position + LANES;
      if n.gen_last then
        ended := true;
        if s.gen_kind = LAST | s.gen_kind = ONLY then
          final.state := FREE;
          undefine final.position;
        else
          final.state := ACTIVE;
          final.position := n.gen_position;
        endif;
        n.gen_active := false;
        undefine n.gen_context;
        undefine n.gen_kind;
        undefine n.gen_position;
      endif;
      undefine n.gen_last;
    endif;

    -- input FIFO head: payload to the generator, descriptor to the lookup
    if s.fifo_count > 0 then
      beat := s.fifo[0];
      if !beat.desc & n.gen_active & !n.gen_holding then
        popped := true;
        n.gen_holding := true;
        n.gen_last := beat.last;
      elsif beat.desc & !s.next_valid then
        popped := true;
        n.next_valid := true;
        n.next_context := beat.context;
        n.next_kind := beat.kind;
        if beat.kind = MIDDLE | beat.kind = LAST then
          n.next_expected := beat.expected;
        endif;

        -- R1: the put that the generator holds continues from the
        -- generator's own next state, because that state is not yet in
        -- the write-back buffer.
        if s.gen_active & s.gen_context = beat.context then
          n.next_source := BYPASS;
          undefine n.next_value;
        elsif s.wb_valid & s.wb_context = beat.context then
          n.next_source := READY;
          n.next_value := s.wb_value;
        else
          n.next_source := READING;
          n.next_value := s.store[beat.context];
          read_made := true;
        endif;
      endif;
    endif;
    if popped then
      for i : 0..FIFO_DEPTH-2 do
        if i + 1 < s.fifo_count then
          n.fifo[i] := n.fifo[i+1];
        endif;
      endfor;
      undefine n.fifo[FIFO_DEPTH-1];
      n.fifo_count := n.fifo_count - 1;
    endif;
    n.credit_return := popped;

    -- context read data
    if s.next_valid & s.next_source = READING then
      n.next_source := READY;
    endif;

    -- generator loads the next packet
    if s.next_valid & s.next_source = READY & !s.gen_active then
      if s.next_kind = MIDDLE | s.next_kind = LAST then
        assert s.next_value.state = ACTIVE "packet resumes a FREE context";
        assert s.next_value.position = s.next_expected "packet resumes from a stale position";
      else
        assert s.next_value.state = FREE "put opens on an ACTIVE context";
      endif;
      n.gen_active := true;
      n.gen_context := s.next_context;
      n.gen_kind := s.next_kind;
      if s.next_kind = MIDDLE | s.next_kind = LAST then
        n.gen_position := s.next_value.position;
      else
        n.gen_position := 0;
      endif;
      n.next_valid := false;
      undefine n.next_context;
      undefine n.next_kind;
      undefine n.next_expected;
      undefine n.next_source;
      undefine n.next_value;
    endif;

    -- write-back buffer retires in a cycle without a read
    if s.wb_valid & !read_made then
      n.store[s.wb_context] := s.wb_value;
      n.wb_valid := false;
      undefine n.wb_context;
      undefine n.wb_value;
    endif;
    if ended then
      assert !n.wb_valid "write-back buffer overflow";
      n.wb_valid := true;
      n.wb_context := s.gen_context;
      n.wb_value := final;
      if n.next_valid & n.next_source = BYPASS then
        n.next_source := READY;
        n.next_value := final;
      endif;
    endif;

    -- link source
    if s.credit_return then
      n.credits := n.credits + 1;
    endif;
    if send != 0 then
      n.credits := n.credits - 1;
      assert n.fifo_count < FIFO_DEPTH "input FIFO overflow";
      if s.owed > 0 then
        n.fifo[n.fifo_count].desc := false;
        n.fifo[n.fifo_count].last := s.owed = 1;
        n.owed := s.owed - 1;
      else
        if s.put_open[c] then
          n.fifo[n.fifo_count].kind := send % 2 = 1 ? MIDDLE : LAST;
          n.fifo[n.fifo_count].expected := s.put_position[c];
        else
          n.fifo[n.fifo_count].kind := send % 2 = 1 ? FIRST : ONLY;
          n.put_position[c] := 0;
        endif;
        n.fifo[n.fifo_count].desc := true;
        n.fifo[n.fifo_count].last := false;
        n.fifo[n.fifo_count].context := c;
        n.owed := send > 2 ? 2 : 1;
        n.put_open[c] := send % 2 = 1;
        if send % 2 = 1 then
          n.put_position[c] := n.put_position[c] + n.owed * LANES > NEST ? NEST : n.put_position[c] + n.owed * LANES;
        else
          undefine n.put_position[c];
        endif;
      endif;
      n.fifo_count := n.fifo_count + 1;
    endif;

    s := n;
  end;
endruleset;

invariant "credits and FIFO agree"
  s.credits + s.fifo_count + (s.credit_return ? 1 : 0) = FIFO_DEPTH;

invariant "generator holds a beat only inside a packet"
  s.gen_holding -> s.gen_active;

cover "R1 bypass used" s.next_valid & s.next_source = BYPASS;
cover "read served from the write-back buffer"
  s.next_valid & s.next_source = READY & s.wb_valid & s.wb_context = s.next_context & !s.gen_active;
cover "read while the buffer holds another context"
  s.next_valid & s.next_source = READING & s.wb_valid & s.wb_context != s.next_context;
cover "put at the end of its nest" s.gen_active & s.gen_position = NEST;

liveness "pipeline empties" s.fifo_count = 0 & !s.gen_active & !s.next_valid & !s.wb_valid;
