-- Slot half of the partition pipeline, one core_clk cycle per rule: lanes,
-- open-line table, free list, bank crossbar with pending counts, drain, and
-- the top's grants on the collection chain. P0 is modelled in full and P1,
-- east of it, as a grant pipeline with one more register. The next state n
-- is computed from the registers in s.
--
-- The context half is in the context model. Here the generator starts a
-- packet at any time, at the start of a nest of 4, with either layout and 1
-- or 2 beats, and takes each beat whenever it chooses. Every packet writes
-- the same lines, so lines are written again after they close. A beat carries
-- 2 elements and an element is one bank word. Sizes: 2 lanes, 2 banks (a
-- line is 2 bank words), 2 open-line entries, 3 slots and an output queue of
-- 2 lines.
--
-- The crossbar is 3 register stages and a 2-entry queue per bank, so a write
-- lands 4 or more cycles after its lane, and the drain's earliest read of a
-- line comes 4 cycles after it closes. With 2 lanes a bank backlog grows by
-- at most one a cycle, so the fixed part is this long to let a write still
-- land after that read, as 8-lane transposes do in the design.
--
-- Left out: more than two misses in a cycle (needs 3 lanes), 4-byte
-- elements and partial bank words, byte strobes and line data beyond the
-- slot, the AXI4 channels behind the output queue, P2 and P3, and core reset.

const
  NEST : 4;
  LANES : 2;
  BANKS : 2;
  SLOTS : 3;
  ENTRIES : 2;
  MAX_NEW_LINES : 2;
  XBAR_STAGES : 3;
  BANK_QUEUE : 2;
  OUT_QUEUE : 2;
  ORDER_DEPTH : 5;
  REMOTE_DELAY : 5;

type
  Position : 0..NEST;
  LineAddress : 0..NEST-1;
  Bank : 0..BANKS-1;
  Slot : scalarset(SLOTS);
  Lane : 0..LANES-1;
  Layout : enum { CONTIGUOUS, TRANSPOSE };
  Write : record
    valid : boolean;
    bank : Bank;
    slot : Slot;
  end;

  Entry : record
    line : LineAddress;
    slot : Slot;
    mask : array [Bank] of boolean;
  end;

  ClosedLine : record
    line : LineAddress;
    slot : Slot;
    announced : boolean;
  end;

  OutLine : record
    valid : boolean;
    slot : Slot;
  end;

  State : record
    -- address generator and lanes
    gen_active : boolean;
    gen_beats : 0..2;
    gen_layout : Layout;
    gen_position : Position;
    gen_left : 0..LANES;
    gen_last : boolean;

    -- open-line table, free list, slots
    table : array [0..ENTRIES-1] of Entry;
    table_count : 0..ENTRIES;
    free : array [Slot] of boolean;
    pending : array [Slot] of 0..XBAR_STAGES*LANES+BANK_QUEUE;

    -- crossbar
    stage : array [0..XBAR_STAGES-1] of array [Lane] of Write;
    queue : array [Bank] of array [0..BANK_QUEUE-1] of Slot;
    queue_count : array [Bank] of 0..BANK_QUEUE;

    -- drain
    closed : array [0..SLOTS-1] of ClosedLine;
    closed_count : 0..SLOTS;
    line_req : boolean;
    grant_in : boolean;
    read_stage : OutLine;
    data_stage : OutLine;
    line_out : OutLine;

    -- top: arbiter, chain and output queue
    announced : 0..SLOTS;
    top_grant : array [0..1] of boolean;
    remote_grant : boolean;
    remote_requested : boolean;
    remote_announced : boolean;
    remote_pipe : array [0..REMOTE_DELAY-1] of boolean;
    round_robin : 0..1;
    in_flight : 0..OUT_QUEUE;
    merge : array [0..1] of OutLine;
    merge_remote : boolean;
    out_count : 0..OUT_QUEUE;

    -- close order, in the model only
    order : array [0..ORDER_DEPTH-1] of Slot;
    order_count : 0..ORDER_DEPTH;
  end;

var
  s : State;

function LineOf(layout : Layout; p : Position) : LineAddress;
begin
  if layout = CONTIGUOUS then
    return p / 2;
  endif;
  return p;
end;

function BankOf(layout : Layout; p : Position) : Bank;
begin
  if layout = CONTIGUOUS then
    return p % 2;
  endif;
  return 0;
end;

procedure ClearOut(var o : OutLine);
begin
  o.valid := false;
  undefine o.slot;
end;

procedure ClearWrite(var w : Write);
begin
  w.valid := false;
  undefine w.bank;
  undefine w.slot;
end;

-- a line leaves the table for the drain
procedure CloseEntry(var n : State; index : 0..ENTRIES-1);
begin
  assert n.closed_count < SLOTS "close queue overflow";
  n.closed[n.closed_count].line := n.table[index].line;
  n.closed[n.closed_count].slot := n.table[index].slot;
  n.closed[n.closed_count].announced := false;
  n.closed_count := n.closed_count + 1;

  assert n.order_count < ORDER_DEPTH "order record overflow";
  n.order[n.order_count] := n.table[index].slot;
  n.order_count := n.order_count + 1;

  for i : 0..ENTRIES-2 do
    if i >= index then
      n.table[i] := n.table[i+1];
    endif;
  endfor;
  undefine n.table[ENTRIES-1];
  n.table_count := n.table_count - 1;
end;

function BankLoad(var n : State; b : Bank) : 0..XBAR_STAGES*LANES+BANK_QUEUE;
var load : 0..XBAR_STAGES*LANES+BANK_QUEUE;
begin
  load := n.queue_count[b];
  for k : 0..XBAR_STAGES-1 do
    for l : Lane do
      if n.stage[k][l].valid & n.stage[k][l].bank = b then
        load := load + 1;
      endif;
    endfor;
  endfor;
  return load;
end;

function FreeSlots(var n : State) : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for i : Slot do
    if n.free[i] then count := count + 1; endif;
  endfor;
  return count;
end;

startstate
begin
  undefine s;

  s.gen_active := false;
  s.gen_left := 0;

  s.table_count := 0;
  for i : Slot do
    s.free[i] := true;
    s.pending[i] := 0;
  endfor;

  for k : 0..XBAR_STAGES-1 do
    for l : Lane do
      ClearWrite(s.stage[k][l]);
    endfor;
  endfor;
  for b : Bank do
    s.queue_count[b] := 0;
  endfor;

  s.closed_count := 0;
  s.line_req := false;
  s.grant_in := false;
  ClearOut(s.read_stage);
  ClearOut(s.data_stage);
  ClearOut(s.line_out);

  s.announced := 0;
  s.top_grant[0] := false;
  s.top_grant[1] := false;
  s.remote_grant := false;
  s.remote_requested := false;
  s.remote_announced := false;
  for i : 0..REMOTE_DELAY-1 do
    s.remote_pipe[i] := false;
  endfor;
  s.round_robin := 0;
  s.in_flight := 0;
  for k : 0..1 do
    ClearOut(s.merge[k]);
  endfor;
  s.merge_remote := false;
  s.out_count := 0;
  s.order_count := 0;
end;

-- start: 0 starts no packet, 1 to 4 a packet of the given layout and beat
-- count.
ruleset start : 0..4; take : boolean; axi_ready : boolean; remote : boolean do
  rule "cycle"
    (start != 0 -> !s.gen_active)
    & (take -> s.gen_active & s.gen_beats > 0)
    & (axi_ready -> s.out_count > 0)
    & (remote -> !s.remote_requested)
  ==>
  var
    n : State;
    granted : 0..2;
    allocated : 0..LANES;
    stalled : boolean;
    line : LineAddress;
    bank : Bank;
    hit : -1..ENTRIES-1;
    slot : Slot;
    lane : 0..LANES;
    found : boolean;
  begin
    n := s;

    -- output queue and AXI4
    if axi_ready & s.out_count > 0 then
      n.out_count := n.out_count - 1;
    endif;

    -- chain: stage 1 feeds the queue, stage 0 and P1 feed stage 1
    if s.merge[1].valid | s.merge_remote then
      assert n.out_count < OUT_QUEUE "output queue overflow";
      n.out_count := n.out_count + 1;
      n.in_flight := n.in_flight - 1;
      if s.merge[1].valid then
        assert s.order_count > 0 "line without a close";
        assert s.order[0] = s.merge[1].slot "lines leave out of close order";
        for i : 0..ORDER_DEPTH-2 do
          if i + 1 < s.order_count then
            n.order[i] := n.order[i+1];
          endif;
        endfor;
        undefine n.order[ORDER_DEPTH-1];
        n.order_count := n.order_count - 1;
      endif;
    endif;
    assert !(s.merge[0].valid & s.remote_pipe[REMOTE_DELAY-1]) "two lines at one merge stage";
    n.merge[1] := s.merge[0];
    n.merge_remote := s.remote_pipe[REMOTE_DELAY-1];
    n.merge[0] := s.line_out;

    -- P1 stands in as a grant pipeline with one more register than P0
    for i : 1..REMOTE_DELAY-1 do
      n.remote_pipe[i] := s.remote_pipe[i-1];
    endfor;
    n.remote_pipe[0] := s.top_grant[1];
    if s.remote_pipe[REMOTE_DELAY-1] then
      n.remote_requested := false;
    endif;
    if remote & !s.remote_requested then
      n.remote_requested := true;
      n.remote_announced := true;
    endif;

    -- arbiter: one grant a cycle, only with room in the output queue
    granted := 2;
    if s.in_flight + s.out_count < OUT_QUEUE then
      if s.round_robin = 0 then
        if s.announced > 0 | s.line_req then
          granted := 0;
        elsif s.remote_announced then
          granted := 1;
        endif;
      else
        if s.remote_announced then
          granted := 1;
        elsif s.announced > 0 | s.line_req then
          granted := 0;
        endif;
      endif;
    endif;
    n.top_grant[0] := granted = 0;
    n.top_grant[1] := granted = 1;
    if granted != 2 then
      n.in_flight := n.in_flight + 1;
      n.round_robin := 1 - granted;
    endif;
    if s.line_req then
      n.announced := n.announced + 1;
    endif;
    if granted = 0 then
      n.announced := n.announced - 1;
    endif;
    if granted = 1 then
      n.remote_announced := false;
    endif;

    -- drain: output registers
    n.grant_in := s.top_grant[0];
    n.line_out := s.data_stage;
    n.data_stage := s.read_stage;
    ClearOut(n.read_stage);

    -- drain: announce the oldest closed line once its writes have landed
    n.line_req := false;
    found := false;
    for i : 0..SLOTS-1 do
      if !found & i < s.closed_count then
        if !s.closed[i].announced then
          found := true;
          if s.pending[s.closed[i].slot] = 0 then
            n.closed[i].announced := true;
            n.line_req := true;
          endif;
        endif;
      endif;
    endfor;

    -- drain: read the granted line and free its slot
    if s.grant_in then
      assert s.closed_count > 0 & s.closed[0].announced "grant without an announced line";
      slot := s.closed[0].slot;
      for k : 0..XBAR_STAGES-1 do
        for l : Lane do
          assert !(s.stage[k][l].valid & s.stage[k][l].slot = slot)
            "line read before its writes landed";
        endfor;
      endfor;
      for b : Bank do
        for q : 0..BANK_QUEUE-1 do
          if q < s.queue_count[b] then
            assert s.queue[b][q] != slot "line read before its writes landed";
          endif;
        endfor;
      endfor;
      n.read_stage.valid := true;
      n.read_stage.slot := slot;
      for i : 0..SLOTS-2 do
        n.closed[i] := n.closed[i+1];
      endfor;
      undefine n.closed[SLOTS-1];
      n.closed_count := n.closed_count - 1;
      n.free[slot] := true;
    endif;

    -- crossbar: each bank takes one write a cycle
    for b : Bank do
      if s.queue_count[b] > 0 then
        slot := s.queue[b][0];
        assert !s.free[slot] "write lands in a free slot";
        found := false;
        for i : 0..SLOTS-1 do
          if i < s.closed_count then
            if s.closed[i].slot = slot then found := true; endif;
          endif;
        endfor;
        for i : 0..ENTRIES-1 do
          if i < s.table_count then
            if s.table[i].slot = slot then found := true; endif;
          endif;
        endfor;
        assert found "write lands in a slot that is neither open nor closed";
        n.pending[slot] := n.pending[slot] - 1;
        for q : 0..BANK_QUEUE-2 do
          if q + 1 < s.queue_count[b] then
            n.queue[b][q] := n.queue[b][q+1];
          endif;
        endfor;
        undefine n.queue[b][BANK_QUEUE-1];
        n.queue_count[b] := n.queue_count[b] - 1;
      endif;
    endfor;
    for l : Lane do
      if s.stage[XBAR_STAGES-1][l].valid then
        bank := s.stage[XBAR_STAGES-1][l].bank;
        assert n.queue_count[bank] < BANK_QUEUE "bank queue overflow";
        n.queue[bank][n.queue_count[bank]] := s.stage[XBAR_STAGES-1][l].slot;
        n.queue_count[bank] := n.queue_count[bank] + 1;
      endif;
    endfor;
    for k : 1..XBAR_STAGES-1 do
      n.stage[k] := s.stage[k-1];
    endfor;
    for l : Lane do
      ClearWrite(n.stage[0][l]);
    endfor;

    -- lanes: place the held beat's elements
    if s.gen_active & s.gen_left > 0 then
      allocated := 0;
      stalled := false;
      lane := 0;
      while lane < LANES & n.gen_left > 0 & !stalled do
        if n.gen_position = NEST then
          n.gen_left := n.gen_left - 1;
          lane := lane + 1;
        else
          line := LineOf(s.gen_layout, n.gen_position);
          bank := BankOf(s.gen_layout, n.gen_position);
          hit := -1;
          for i : 0..ENTRIES-1 do
            if i < n.table_count then
              if n.table[i].line = line then hit := i; endif;
            endif;
          endfor;

          -- The lane stage waits for a free slot and for room in the bank's
          -- queue, because the free list empties while the drain is held
          -- and an 8-lane transpose puts 8 writes on one bank in a cycle.
          if BankLoad(n, bank) + 1 > BANK_QUEUE then
            stalled := true;
          elsif hit = -1 & (allocated = MAX_NEW_LINES | FreeSlots(s) = allocated) then
            stalled := true;
          else
            if hit = -1 then
              if n.table_count = ENTRIES then
                CloseEntry(n, 0);
              endif;
              undefine slot;
              found := false;
              for i : Slot do
                if !found & s.free[i] & n.free[i] then
                  slot := i;
                  found := true;
                endif;
              endfor;
              assert found "allocation from an empty free list";
              n.free[slot] := false;
              hit := n.table_count;
              n.table[hit].line := line;
              n.table[hit].slot := slot;
              for b : Bank do
                n.table[hit].mask[b] := false;
              endfor;
              n.table_count := n.table_count + 1;
              allocated := allocated + 1;
            endif;

            slot := n.table[hit].slot;
            n.table[hit].mask[bank] := true;
            n.stage[0][lane].valid := true;
            n.stage[0][lane].bank := bank;
            n.stage[0][lane].slot := slot;
            n.pending[slot] := n.pending[slot] + 1;
            if forall b : Bank do n.table[hit].mask[b] endforall then
              CloseEntry(n, hit);
            endif;

            n.gen_position := n.gen_position + 1;
            n.gen_left := n.gen_left - 1;
            lane := lane + 1;
          endif;
        endif;
      endwhile;

      -- packet end: close its lines oldest first
      if n.gen_left = 0 & s.gen_last then
        while n.table_count > 0 do
          CloseEntry(n, 0);
        endwhile;
        n.gen_active := false;
        undefine n.gen_beats;
        undefine n.gen_layout;
        undefine n.gen_position;
        undefine n.gen_last;
        n.gen_left := 0;
      endif;
    endif;

    -- generator: next beat of the packet, or a new packet
    if take & n.gen_left = 0 then
      n.gen_left := LANES;
      n.gen_last := s.gen_beats = 1;
      n.gen_beats := s.gen_beats - 1;
    endif;
    if start != 0 then
      n.gen_active := true;
      n.gen_layout := start <= 2 ? CONTIGUOUS : TRANSPOSE;
      n.gen_position := 0;
      n.gen_beats := (start - 1) % 2 + 1;
      n.gen_left := 0;
      undefine n.gen_last;
    endif;

    s := n;
  end;
endruleset;

-- every slot is in exactly one place
invariant "slot ownership"
  forall i : Slot do
    (s.free[i] ? 1 : 0)
    + ((exists e : 0..ENTRIES-1 do e < s.table_count & s.table[e].slot = i endexists) ? 1 : 0)
    + ((exists e : 0..SLOTS-1 do e < s.closed_count & s.closed[e].slot = i endexists) ? 1 : 0) = 1
  endforall;

invariant "no slot in two close entries"
  forall e : 0..SLOTS-1 do forall f : 0..SLOTS-1 do
    (e < s.closed_count & f < s.closed_count & e != f) -> s.closed[e].slot != s.closed[f].slot
  endforall endforall;

invariant "free slot has nothing pending"
  forall i : Slot do s.free[i] -> s.pending[i] = 0 endforall;

invariant "one line address per open entry"
  forall e : 0..ENTRIES-1 do forall f : 0..ENTRIES-1 do
    (e < s.table_count & f < s.table_count & e != f) -> s.table[e].line != s.table[f].line
  endforall endforall;


cover "announce held by a pending write"
  s.closed_count > 0 & !s.closed[0].announced & s.pending[s.closed[0].slot] > 0;
cover "free list empty" forall i : Slot do !s.free[i] endforall;
cover "lines of both partitions on the chain" s.merge[0].valid & s.merge_remote;
cover "line written again after it closed"
  exists e : 0..SLOTS-1 do exists f : 0..ENTRIES-1 do
    e < s.closed_count & f < s.table_count & s.closed[e].line = s.table[f].line
  endexists endexists;

liveness "partition drains" !s.gen_active & s.closed_count = 0 & s.table_count = 0 & s.out_count = 0;
