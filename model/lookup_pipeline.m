-- the slice lookup and operand pipeline, one rule per CORE_CLK edge, for one
-- set of two ways and two addresses

const
  DEGREE: 4;
  QUEUE: 3;
  CLOSE_WAIT: 2;

  -- false gives the input rule as first written, in which a timeout close
  -- takes only a cycle in which no request issues
  CLOSE_FIRST: true;

type
  Way: scalarset(2);
  Address: scalarset(2);
  Opcode: enum { FETCH_ADD, FETCH_OR };
  Slot: 0..DEGREE - 1;
  Count: 0..DEGREE;
  EntryState: enum { FREE, OPEN, WAIT };
  Kind: enum { EMPTY, REQUEST, CLOSE };

  -- how often each record of the entry is folded into an operand row
  Times: 0..2;
  Operand: array[Slot] of Times;

  Row: record
    address: Address;
    opcode: Opcode;
    count: Count;
  end;

  Arrival: record
    address: Address;
    opcode: Opcode;
  end;

  -- between edges 3 and 4: the op and the tag rows latched at edge 3
  Compare: record
    kind: Kind;
    address: Address;
    opcode: Opcode;
    target: Way;
    read: array[Way] of Row;
  end;

  -- loaded at edge 4, and again at edge 5 with the operand rows latched then
  Decision: record
    kind: Kind;
    entering: boolean;
    opening: boolean;
    way: Way;
    index: Slot;
    closing: boolean;
    closed: Way;
    closed_count: Count;
    row: Row;
    read: array[Way] of Operand;
  end;

  -- loaded at edge 6: the row just written, for same-entry forwarding
  Written: record
    valid: boolean;
    way: Way;
    value: Operand;
  end;

var
  queue: record
    count: 0..QUEUE;
    item: array[0..QUEUE - 1] of Arrival;
  end;
  stalled: boolean;

  compare: Compare;
  decision: Decision;
  operate: Decision;
  written: Written;

  -- tables: tag SRAM rows, state and age flops, operand SRAM, record banks
  tag: array[Way] of Row;
  state: array[Way] of EntryState;
  older: array[Way] of boolean;
  operand: array[Way] of Operand;
  recorded: array[Way] of array[Slot] of boolean;

  -- timeouts and the scan
  timed_out: array[Way] of boolean;
  close_wait: 0..CLOSE_WAIT;
  pushed: array[Way] of boolean;
  carried: array[Way] of Count;

function unit_operand(index: Slot): Operand;
var result: Operand;
begin
  for i: Slot do
    result[i] := 0;
  end;
  result[index] := 1;
  return result;
end;

function fold(value: Operand; index: Slot): Operand;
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
  return forall i: Slot do value[i] = (i < count ? 1 : 0) end;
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

procedure pop_queue();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_front(address: Address; opcode: Opcode);
begin
  if queue.count = QUEUE then
    error "input queue overflows on a replay";
  endif;
  for i := QUEUE - 1 to 1 by -1 do
    if i <= queue.count then
      queue.item[i] := queue.item[i - 1];
    endif;
  end;
  queue.item[0].address := address;
  queue.item[0].opcode := opcode;
  queue.count := queue.count + 1;
end;

-- a close of any kind ends the wait for the entry's timeout
procedure leave_open(w: Way);
begin
  state[w] := WAIT;
  undefine older[w];
  timed_out[w] := false;
end;

startstate
begin
  queue.count := 0;
  undefine queue.item;
  stalled := false;
  empty_compare(compare);
  empty_decision(decision);
  empty_decision(operate);
  undefine written;
  written.valid := false;
  -- SRAM rows hold old contents from the start, as after an earlier entry
  for w: Way do
    for a: Address do
      tag[w].address := a;
    end;
    tag[w].opcode := FETCH_ADD;
    tag[w].count := 0;
    for i: Slot do
      operand[w][i] := 0;
    end;
  end;
  for w: Way do
    state[w] := FREE;
    undefine older[w];
    for i: Slot do
      recorded[w][i] := false;
    end;
    timed_out[w] := false;
    pushed[w] := false;
    undefine carried[w];
  end;
  close_wait := 0;
end;

-- events between edges

ruleset a: Address; o: Opcode do
  -- a queue slot frees only once the lookup of its request has succeeded
  rule "request arrives"
    queue.count + (compare.kind = REQUEST ? 1 : 0) < QUEUE
  ==>
  begin
    queue.item[queue.count].address := a;
    queue.item[queue.count].opcode := o;
    queue.count := queue.count + 1;
  end;
end;

ruleset w: Way do
  rule "age reaches the timeout"
    state[w] = OPEN & !timed_out[w]
  ==>
  begin
    timed_out[w] := true;
  end;

  rule "scan frees the entry"
    state[w] = WAIT & pushed[w]
  ==>
  begin
    if exists i: Slot do recorded[w][i] != (i < carried[w]) end then
      error "a record of the entry is not carried by its update";
    endif;
    state[w] := FREE;
    undefine carried[w];
    pushed[w] := false;
    undefine older[w];
    for i: Slot do
      recorded[w][i] := false;
    end;
  end;
end;

-- one CORE_CLK edge: every register and table loads from the values before
-- the edge, and an SRAM read at the edge of a write returns the old row

rule "edge"
  true
==>
var next_compare: Compare;
var next_decision: Decision;
var next_operate: Decision;
var next_written: Written;
var tag_before: array[Way] of Row;
var operand_before: array[Way] of Operand;
var state_before: array[Way] of EntryState;
var view: array[Way] of Row;
var value: Operand;
var hit: boolean;
var hit_way: Way;
var free_found: boolean;
var free_way: Way;
var victim_found: boolean;
var victim_way: Way;
var replay: boolean;
var issue: boolean;
var close_ready: boolean;
begin
  tag_before := tag;
  operand_before := operand;
  state_before := state;

  -- edge 6: combined operand written, update pushed
  next_written.valid := false;
  if operate.kind != EMPTY then
    if operate.entering then
      if operate.opening then
        value := unit_operand(0);
      elsif written.valid & written.way = operate.way then
        -- same-entry forwarding from the row written one edge earlier
        cover "merge takes the forwarded operand" true;
        value := fold(written.value, operate.index);
      else
        value := fold(operate.read[operate.way], operate.index);
      endif;
      if !whole(value, operate.index + 1) then
        error "operand row differs from the combination of the records merged so far";
      endif;
      operand[operate.way] := value;
      next_written.valid := true;
      next_written.way := operate.way;
      next_written.value := value;
    endif;
    if operate.closing then
      if operate.entering & operate.closed = operate.way then
        value := next_written.value;
      elsif written.valid & written.way = operate.closed then
        cover "close takes the forwarded operand" true;
        value := written.value;
      else
        value := operate.read[operate.closed];
      endif;
      if !whole(value, operate.closed_count) then
        error "a close misses an earlier merge";
      endif;
      if exists i: Slot do i < operate.closed_count & !recorded[operate.closed][i] end then
        error "a close before every record of its entry is written";
      endif;
      if pushed[operate.closed] then
        error "an entry sends a second update";
      endif;
      pushed[operate.closed] := true;
      carried[operate.closed] := operate.closed_count;
    endif;
  endif;

  -- edge 5: operand SRAM latches the entry, record written to its bank
  next_operate := decision;
  if decision.kind != EMPTY then
    for w: Way do
      if (decision.entering & decision.way = w & !decision.opening)
         | (decision.closing & decision.closed = w) then
        next_operate.read[w] := operand_before[w];
      endif;
    end;
    if decision.entering then
      recorded[decision.way][decision.index] := true;
    endif;
  endif;

  -- edge 4: four compares with set forwarding, victim choice, tag write
  empty_decision(next_decision);
  replay := false;
  if compare.kind != EMPTY then
    for w: Way do
      if state_before[w] = OPEN then
        -- set forwarding: the row written one edge earlier overrides the read
        if decision.kind != EMPTY & decision.entering & decision.way = w then
          cover "lookup takes the forwarded tag row" true;
          view[w] := decision.row;
        else
          view[w] := compare.read[w];
        endif;
        if view[w].address != tag_before[w].address | view[w].opcode != tag_before[w].opcode
           | view[w].count != tag_before[w].count then
          error "a lookup misses the tag written one edge earlier";
        endif;
      endif;
    end;

    next_decision.kind := compare.kind;
    next_decision.entering := false;
    next_decision.closing := false;

    if compare.kind = CLOSE then
      if state_before[compare.target] = OPEN then
        cover "timeout close" true;
        next_decision.closing := true;
        next_decision.closed := compare.target;
        next_decision.closed_count := view[compare.target].count;
        leave_open(compare.target);
      endif;
    else
      hit := false;
      free_found := false;
      victim_found := false;
      for w: Way do
        if state_before[w] = OPEN & view[w].address = compare.address then
          hit := true;
          hit_way := w;
        endif;
        if state_before[w] = FREE then
          free_found := true;
          free_way := w;
        endif;
        if state_before[w] = OPEN
           & (older[w] | forall v: Way do v = w | state_before[v] != OPEN end) then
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
        tag[hit_way] := next_decision.row;
        if next_decision.row.count = DEGREE then
          cover "full close" true;
          next_decision.closing := true;
          next_decision.closed := hit_way;
          next_decision.closed_count := DEGREE;
          leave_open(hit_way);
        endif;
      elsif hit then
        -- opcode mismatch: the open entry closes in this lookup slot and the
        -- request goes back to the head of the input queue
        cover "opcode mismatch close" true;
        next_decision.closing := true;
        next_decision.closed := hit_way;
        next_decision.closed_count := view[hit_way].count;
        leave_open(hit_way);
        replay := true;
      elsif free_found then
        for v: Way do
          if state[v] = OPEN then
            older[v] := true;
          endif;
        end;
        next_decision.entering := true;
        next_decision.opening := true;
        next_decision.way := free_way;
        next_decision.index := 0;
        next_decision.row.address := compare.address;
        next_decision.row.opcode := compare.opcode;
        next_decision.row.count := 1;
        tag[free_way] := next_decision.row;
        state[free_way] := OPEN;
        older[free_way] := false;
      else
        -- no free way: the oldest open way closes in this lookup slot and the
        -- request waits at the head of the input queue for a free way
        if victim_found then
          cover "victim close" true;
          next_decision.closing := true;
          next_decision.closed := victim_way;
          next_decision.closed_count := view[victim_way].count;
          leave_open(victim_way);
        endif;
        cover "request waits for a free way" true;
        replay := true;
      endif;
    endif;
    if !next_decision.entering & !next_decision.closing then
      empty_decision(next_decision);
    endif;
  endif;

  -- edge 3: tag SRAMs latch the set
  empty_compare(next_compare);
  if replay then
    push_front(compare.address, compare.opcode);
    stalled := true;
  endif;
  issue := !replay & queue.count > 0
           & (!stalled | exists w: Way do state_before[w] = FREE end);
  close_ready := exists w: Way do timed_out[w] end;
  if close_ready & (CLOSE_FIRST | !issue) then
    next_compare.kind := CLOSE;
    for w: Way do
      if timed_out[w] & (older[w] | forall v: Way do v = w | !timed_out[v] end) then
        next_compare.target := w;
      endif;
    end;
    timed_out[next_compare.target] := false;
    next_compare.read := tag_before;
    close_wait := 0;
  else
    if issue then
      next_compare.kind := REQUEST;
      next_compare.address := queue.item[0].address;
      next_compare.opcode := queue.item[0].opcode;
      next_compare.read := tag_before;
      pop_queue();
      stalled := false;
    endif;
    if !close_ready then
      close_wait := 0;
    elsif close_wait = CLOSE_WAIT then
      error "a timeout close waits for an input slot without bound";
    else
      close_wait := close_wait + 1;
    endif;
  endif;

  compare := next_compare;
  decision := next_decision;
  operate := next_operate;
  written := next_written;
end;

invariant "one open entry per address"
  forall v: Way do forall w: Way do
    (v != w & state[v] = OPEN & state[w] = OPEN) -> tag[v].address != tag[w].address
  end end;

invariant "an open entry is never full"
  forall w: Way do state[w] = OPEN -> tag[w].count < DEGREE end;
