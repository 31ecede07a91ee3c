-- the slice lookup and operand pipeline, one rule per CORE_CLK edge, for a
-- set of two ways and a set of one way, two addresses in each

const
  DEGREE: 2;
  QUEUE: 2;
  CLOSE_WAIT: 2;
  WAKE_WAIT: 4;

  -- false leaves out set 1, for a run at a larger degree and depth
  SECOND_SET: true;

  -- false gives the input rule as first written, in which a timeout close
  -- takes only a cycle in which no request issues
  CLOSE_FIRST: true;

  -- false gives the issue rule of the input queue change as first written,
  -- with no FREE-way bit to wake a request that was sent back
  WAKE_BY_FREE: true;

  -- false takes an arriving request's blocked flag from the slots before the
  -- edge, without that edge's send-back of its set, or without the success
  -- of the request that holds its set
  ARRIVAL_SEES_SEND_BACK: true;
  ARRIVAL_SEES_RELEASE: true;

  -- false keeps one victim flag for the slice, cleared at any accept
  VICTIM_PER_SLOT: true;

type
  SetIndex: 0..1;
  Way: scalarset(2);
  Address: scalarset(2);
  Opcode: enum { FETCH_ADD, FETCH_OR };
  Index: 0..DEGREE - 1;
  Count: 0..DEGREE;
  EntryState: enum { FREE, OPEN, WAIT, ABSENT };
  Kind: enum { EMPTY, REQUEST, CLOSE };
  Position: 0..QUEUE - 1;

  -- how often each record of the entry is folded into an operand row
  Times: 0..2;
  Operand: array[Index] of Times;

  Row: record
    address: Address;
    opcode: Opcode;
    count: Count;
  end;

  Slot: record
    set: SetIndex;
    address: Address;
    opcode: Opcode;
    looking: boolean;
    blocked: boolean;
    holding: boolean;
    victim: boolean;
  end;

  -- between edges 3 and 4: the op and the tag rows latched at edge 3
  Compare: record
    kind: Kind;
    set: SetIndex;
    address: Address;
    opcode: Opcode;
    target: Way;
    read: array[Way] of Row;
  end;

  -- loaded at edge 4, and again at edge 5 with the operand rows latched then
  Decision: record
    kind: Kind;
    set: SetIndex;
    entering: boolean;
    opening: boolean;
    way: Way;
    index: Index;
    closing: boolean;
    closed: Way;
    closed_count: Count;
    row: Row;
    read: array[Way] of Operand;
  end;

  -- loaded at edge 6: the row just written, for same-entry forwarding
  Written: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    value: Operand;
  end;

var
  -- input queue in arrival order
  queue: record
    count: 0..QUEUE;
    item: array[Position] of Slot;
  end;
  free_seen: array[SetIndex] of boolean;
  victim_flag: boolean;

  compare: Compare;
  decision: Decision;
  operate: Decision;
  written: Written;

  -- tables: tag SRAM rows, state and age flops, operand SRAM, record banks
  tag: array[SetIndex] of array[Way] of Row;
  state: array[SetIndex] of array[Way] of EntryState;
  older: array[SetIndex] of array[Way] of boolean;
  operand: array[SetIndex] of array[Way] of Operand;
  recorded: array[SetIndex] of array[Way] of array[Index] of boolean;

  -- timeouts, the scan and the waits
  timed_out: array[SetIndex] of array[Way] of boolean;
  close_wait: 0..CLOSE_WAIT;
  wake_wait: array[SetIndex] of 0..WAKE_WAIT;
  pushed: array[SetIndex] of array[Way] of boolean;
  carried: array[SetIndex] of array[Way] of Count;

function unit_operand(index: Index): Operand;
var result: Operand;
begin
  for i: Index do
    result[i] := 0;
  end;
  result[index] := 1;
  return result;
end;

function fold(value: Operand; index: Index): Operand;
var result: Operand;
begin
  result := value;
  if result[index] < 2 then
    result[index] := result[index] + 1;
  endif;
  return result;
end;

-- every record below count folded in exactly once
function whole(value: Operand; count: Count): boolean;
begin
  return forall i: Index do value[i] = (i < count ? 1 : 0) end;
end;

procedure empty_compare(var step: Compare);
begin
  undefine step;
  step.kind := EMPTY;
end;

procedure empty_decision(var step: Decision);
begin
  undefine step;
  step.kind := EMPTY;
end;

procedure remove_slot(position: Position);
begin
  for i := 0 to QUEUE - 2 do
    if i >= position & i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- a close of any kind ends the wait for the entry's timeout
procedure leave_open(s: SetIndex; w: Way);
begin
  state[s][w] := WAIT;
  undefine older[s][w];
  undefine tag[s][w];
  timed_out[s][w] := false;
end;

-- set 1 has one way, so either of its two is left out
ruleset absent: Way do
startstate
begin
  queue.count := 0;
  undefine queue.item;
  victim_flag := false;
  empty_compare(compare);
  empty_decision(decision);
  empty_decision(operate);
  undefine written;
  written.valid := false;
  close_wait := 0;
  -- the tag row of an entry that is not OPEN and the operand row of a FREE
  -- entry are undefined, so that a read of a stale row stops the run
  undefine tag;
  undefine operand;
  for s: SetIndex do
    free_seen[s] := true;
    wake_wait[s] := 0;
    for w: Way do
      for i: Index do
        recorded[s][w][i] := false;
      end;
      state[s][w] := (s = 1 & (w = absent | !SECOND_SET)) ? ABSENT : FREE;
      undefine older[s][w];
      timed_out[s][w] := false;
      pushed[s][w] := false;
      undefine carried[s][w];
    end;
  end;
end;
end;

-- events between edges

-- set 1's entries close as victims or when full, never by age, which halves
-- the run
ruleset s: SetIndex; w: Way do
  rule "age reaches the timeout"
    s = 0 & state[s][w] = OPEN & !timed_out[s][w]
  ==>
  begin
    timed_out[s][w] := true;
  end;

  rule "scan frees the entry"
    state[s][w] = WAIT & pushed[s][w]
  ==>
  begin
    if exists i: Index do recorded[s][w][i] != (i < carried[s][w]) end then
      error "a record of the entry is not carried by its update";
    endif;
    state[s][w] := FREE;
    undefine carried[s][w];
    pushed[s][w] := false;
    undefine older[s][w];
    undefine operand[s][w];
    for i: Index do
      recorded[s][w][i] := false;
    end;
  end;
end;

-- one CORE_CLK edge: every register and table loads from the values before
-- the edge, and an SRAM read at the edge of a write returns the old row

procedure edge(arriving: boolean; arrival: Slot);
var next_compare: Compare;
var next_decision: Decision;
var next_operate: Decision;
var next_written: Written;
var tag_before: array[SetIndex] of array[Way] of Row;
var operand_before: array[SetIndex] of array[Way] of Operand;
var state_before: array[SetIndex] of array[Way] of EntryState;
var view: array[Way] of Row;
var value: Operand;
var s: SetIndex;
var hit: boolean;
var hit_way: Way;
var free_found: boolean;
var free_way: Way;
var victim_found: boolean;
var victim_way: Way;
var victim_closed: boolean;
var looked: 0..QUEUE;
var replay: boolean;
var accepted: boolean;
var chosen: 0..QUEUE;
var issue: boolean;
var close_ready: boolean;
var held: boolean;
begin
  tag_before := tag;
  operand_before := operand;
  state_before := state;

  -- edge 6: combined operand written, update pushed
  next_written.valid := false;
  if operate.kind != EMPTY then
    s := operate.set;
    if operate.entering then
      if operate.opening then
        value := unit_operand(0);
      elsif written.valid & written.set = s & written.way = operate.way then
        -- same-entry forwarding from the row written one edge earlier
        cover "merge takes the forwarded operand" true;
        value := fold(written.value, operate.index);
      else
        value := fold(operate.read[operate.way], operate.index);
      endif;
      if !whole(value, operate.index + 1) then
        error "operand row differs from the combination of the records merged so far";
      endif;
      operand[s][operate.way] := value;
      next_written.valid := true;
      next_written.set := s;
      next_written.way := operate.way;
      next_written.value := value;
    endif;
    if operate.closing then
      if operate.entering & operate.closed = operate.way then
        value := next_written.value;
      elsif written.valid & written.set = s & written.way = operate.closed then
        cover "close takes the forwarded operand" true;
        value := written.value;
      else
        value := operate.read[operate.closed];
      endif;
      if !whole(value, operate.closed_count) then
        error "a close misses an earlier merge";
      endif;
      if exists i: Index do i < operate.closed_count & !recorded[s][operate.closed][i] end then
        error "a close before every record of its entry is written";
      endif;
      if pushed[s][operate.closed] then
        error "an entry sends a second update";
      endif;
      pushed[s][operate.closed] := true;
      carried[s][operate.closed] := operate.closed_count;
    endif;
  endif;

  -- edge 5: operand SRAM latches the entry, record written to its bank
  next_operate := decision;
  if decision.kind != EMPTY then
    s := decision.set;
    for w: Way do
      if (decision.entering & decision.way = w & !decision.opening)
         | (decision.closing & decision.closed = w) then
        next_operate.read[w] := operand_before[s][w];
      endif;
    end;
    if decision.entering then
      recorded[s][decision.way][decision.index] := true;
    endif;
  endif;

  -- edge 4: four compares with set forwarding, victim choice, tag write
  empty_decision(next_decision);
  replay := false;
  accepted := false;
  victim_closed := false;
  looked := QUEUE;
  for i: Position do
    if i < queue.count then
      if queue.item[i].looking then
        looked := i;
      endif;
    endif;
  end;
  if compare.kind != EMPTY then
    s := compare.set;
    for w: Way do
      if state_before[s][w] = OPEN then
        -- set forwarding: the row written one edge earlier overrides the read
        if decision.kind != EMPTY & decision.entering & decision.set = s & decision.way = w then
          cover "lookup takes the forwarded tag row" true;
          view[w] := decision.row;
        else
          if decision.kind != EMPTY & decision.entering & decision.set != s & decision.way = w then
            cover "lookup passes over the row of another set" true;
          endif;
          view[w] := compare.read[w];
        endif;
        if view[w].address != tag_before[s][w].address | view[w].opcode != tag_before[s][w].opcode
           | view[w].count != tag_before[s][w].count then
          error "a lookup misses the tag written one edge earlier";
        endif;
      endif;
    end;

    next_decision.kind := compare.kind;
    next_decision.set := s;
    next_decision.entering := false;
    next_decision.closing := false;

    if compare.kind = CLOSE then
      if state_before[s][compare.target] = OPEN then
        cover "timeout close" true;
        next_decision.closing := true;
        next_decision.closed := compare.target;
        next_decision.closed_count := view[compare.target].count;
        leave_open(s, compare.target);
      endif;
    else
      hit := false;
      free_found := false;
      victim_found := false;
      for w: Way do
        if state_before[s][w] = OPEN & view[w].address = compare.address then
          hit := true;
          hit_way := w;
        endif;
        if state_before[s][w] = FREE then
          free_found := true;
          free_way := w;
        endif;
        if state_before[s][w] = OPEN
           & (older[s][w] | forall v: Way do v = w | state_before[s][v] != OPEN end) then
          victim_found := true;
          victim_way := w;
        endif;
      end;

      if hit & view[hit_way].opcode = compare.opcode then
        if view[hit_way].count = DEGREE then
          error "a full entry is matched";
        endif;
        next_decision.entering := true;
        next_decision.opening := false;
        next_decision.way := hit_way;
        next_decision.index := view[hit_way].count;
        next_decision.row := view[hit_way];
        next_decision.row.count := view[hit_way].count + 1;
        tag[s][hit_way] := next_decision.row;
        if next_decision.row.count = DEGREE then
          cover "full close" true;
          next_decision.closing := true;
          next_decision.closed := hit_way;
          next_decision.closed_count := DEGREE;
          leave_open(s, hit_way);
        endif;
        accepted := true;
      elsif hit then
        -- opcode mismatch: the open entry closes in this lookup slot and the
        -- request is sent back
        cover "opcode mismatch close" true;
        next_decision.closing := true;
        next_decision.closed := hit_way;
        next_decision.closed_count := view[hit_way].count;
        leave_open(s, hit_way);
        replay := true;
      elsif free_found then
        for v: Way do
          if state[s][v] = OPEN then
            older[s][v] := true;
          endif;
        end;
        next_decision.entering := true;
        next_decision.opening := true;
        next_decision.way := free_way;
        next_decision.index := 0;
        next_decision.row.address := compare.address;
        next_decision.row.opcode := compare.opcode;
        next_decision.row.count := 1;
        tag[s][free_way] := next_decision.row;
        state[s][free_way] := OPEN;
        older[s][free_way] := false;
        accepted := true;
      else
        -- no free way: the oldest open way closes in this lookup slot unless
        -- this request has closed a victim already, and the request waits
        if victim_found & !(VICTIM_PER_SLOT ? queue.item[looked].victim : victim_flag) then
          cover "victim close" true;
          next_decision.closing := true;
          next_decision.closed := victim_way;
          next_decision.closed_count := view[victim_way].count;
          leave_open(s, victim_way);
          victim_closed := true;
        endif;
        cover "request waits for a free way" true;
        replay := true;
      endif;
    endif;
    if !next_decision.entering & !next_decision.closing then
      empty_decision(next_decision);
    endif;
  endif;

  -- edge 3: the oldest request that is neither in the lookup stage nor
  -- blocked, or that holds its set and is woken by its set's FREE bit
  chosen := QUEUE;
  for i := QUEUE - 1 to 0 by -1 do
    if i < queue.count then
      if !queue.item[i].looking
         & (!queue.item[i].blocked
            | (queue.item[i].holding & WAKE_BY_FREE & free_seen[queue.item[i].set])) then
        chosen := i;
      endif;
    endif;
  end;
  if replay & chosen < QUEUE then
    if queue.item[chosen].set = compare.set then
      cover "request of the set squashed at a send-back" true;
      chosen := QUEUE;
    else
      cover "request of another set issues at a send-back" true;
    endif;
  endif;
  issue := chosen < QUEUE;
  close_ready := exists v: SetIndex do exists w: Way do timed_out[v][w] end end;
  if close_ready & (CLOSE_FIRST | !issue) then
    issue := false;
  endif;

  -- the arrival takes the next-state rule of its set's slots: blocked by a
  -- send-back of its set in this edge, released by the success of the
  -- request that holds its set
  held := false;
  if arriving then
    held := exists i: Position do i < queue.count & queue.item[i].set = arrival.set
                                   & queue.item[i].blocked end;
    if looked < QUEUE then
      if arrival.set = compare.set & replay & ARRIVAL_SEES_SEND_BACK then
        cover "arrival in the edge of a send-back of its set" true;
        held := true;
      elsif arrival.set = compare.set & accepted & queue.item[looked].holding
            & ARRIVAL_SEES_RELEASE then
        cover "arrival in the edge of its set's release" true;
        held := false;
      endif;
    endif;
  endif;

  -- the slot in the lookup stage frees or holds its set
  if looked < QUEUE & accepted then
    if exists i: Position do i < looked & queue.item[i].set = compare.set
                              & queue.item[i].address = compare.address end then
      error "a request is accepted ahead of an older request to its address";
    endif;
    if queue.item[looked].holding then
      for i: Position do
        if i < queue.count then
          if queue.item[i].set = compare.set then
            queue.item[i].blocked := false;
          endif;
        endif;
      end;
    endif;
    remove_slot(looked);
    if chosen < QUEUE & chosen > looked then
      chosen := chosen - 1;
    endif;
    if !VICTIM_PER_SLOT then
      victim_flag := false;
    endif;
  elsif looked < QUEUE & replay then
    for i: Position do
      if i < queue.count then
        if queue.item[i].set = compare.set then
          queue.item[i].blocked := true;
        endif;
      endif;
    end;
    queue.item[looked].looking := false;
    queue.item[looked].holding := true;
    if victim_closed & VICTIM_PER_SLOT then
      queue.item[looked].victim := true;
    elsif victim_closed then
      victim_flag := true;
    endif;
  endif;

  -- the model lets an arrival take the slot freed at the same edge, so that
  -- two slots carry one request per edge
  if arriving & queue.count < QUEUE then
    queue.item[queue.count] := arrival;
    queue.item[queue.count].blocked := held;
    queue.count := queue.count + 1;
  endif;

  -- a request that holds its set and sees a FREE way there issues within a
  -- few edges, behind older requests and timeout closes
  for v: SetIndex do
    if exists i: Position do i < queue.count & queue.item[i].set = v & queue.item[i].holding
                              & !queue.item[i].looking & free_seen[v]
                              & !(issue & i = chosen) end then
      if wake_wait[v] = WAKE_WAIT then
        error "a request that was sent back is not woken by a free way of its set";
      endif;
      wake_wait[v] := wake_wait[v] + 1;
    else
      wake_wait[v] := 0;
    endif;
  end;

  empty_compare(next_compare);
  if close_ready & (CLOSE_FIRST | !issue) then
    next_compare.kind := CLOSE;
    for v: SetIndex do
      for w: Way do
        if timed_out[v][w]
           & (older[v][w] | forall u: Way do u = w | !timed_out[v][u] end) then
          next_compare.set := v;
          next_compare.target := w;
        endif;
      end;
    end;
    timed_out[next_compare.set][next_compare.target] := false;
    next_compare.read := tag_before[next_compare.set];
    close_wait := 0;
  else
    if issue then
      next_compare.kind := REQUEST;
      next_compare.set := queue.item[chosen].set;
      next_compare.address := queue.item[chosen].address;
      next_compare.opcode := queue.item[chosen].opcode;
      next_compare.read := tag_before[next_compare.set];
      queue.item[chosen].looking := true;
    endif;
    if !close_ready then
      close_wait := 0;
    elsif close_wait = CLOSE_WAIT then
      error "a timeout close waits for an input slot without bound";
    else
      close_wait := close_wait + 1;
    endif;
  endif;

  for v: SetIndex do
    free_seen[v] := exists w: Way do state_before[v][w] = FREE end;
  end;

  compare := next_compare;
  decision := next_decision;
  operate := next_operate;
  written := next_written;
end;

rule "edge"
  true
==>
var nothing: Slot;
begin
  undefine nothing;
  edge(false, nothing);
end;

-- a request arrives with the edge that writes it into a slot, one per edge.
-- Set 1 takes fetch-add only, since a mismatch there adds nothing to set 0's.
ruleset s: SetIndex; a: Address; o: Opcode do
  rule "edge with an arrival"
    (queue.count < QUEUE | compare.kind = REQUEST) & (s = 0 | (SECOND_SET & o = FETCH_ADD))
  ==>
  var arrival: Slot;
  begin
    arrival.set := s;
    arrival.address := a;
    arrival.opcode := o;
    arrival.looking := false;
    arrival.blocked := false;
    arrival.holding := false;
    arrival.victim := false;
    edge(true, arrival);
  end;
end;

invariant "one open entry per address"
  forall s: SetIndex do forall v: Way do forall w: Way do
    (v != w & state[s][v] = OPEN & state[s][w] = OPEN) -> tag[s][v].address != tag[s][w].address
  end end end;

invariant "an open entry is never full"
  forall s: SetIndex do forall w: Way do state[s][w] = OPEN -> tag[s][w].count < DEGREE end end;

invariant "a blocked request waits behind the request that holds its set"
  forall i: Position do
    (i < queue.count & queue.item[i].blocked)
    -> exists j: Position do j <= i & queue.item[j].set = queue.item[i].set & queue.item[j].holding end
  end;

invariant "a request waits for a way only while its set has a way that is not open"
  forall i: Position do
    (i < queue.count & queue.item[i].holding)
    -> exists w: Way do state[queue.item[i].set][w] = FREE | state[queue.item[i].set][w] = WAIT end
  end;
