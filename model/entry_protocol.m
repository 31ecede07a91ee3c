-- one set of a slice with two ways and two addresses, three requesters,
-- the slice's memory side and the fabric end of its channel

const
  DEGREE: 2;
  CREDITS: 2;
  SLOTS: 2;
  VALUES: 4;

  -- each run of the checker issues this many requests and asserts this many
  -- resets after the first release, one at a time
  REQUESTS: 3;
  RESETS: 2;

  -- false gives the handshake as first written, in which down itself is the
  -- request to the core side
  FOUR_PHASE: true;

  -- false gives the fabric as first written, which judges credits and
  -- updates by its own delayed copy of req_up
  SAME_CYCLE_LEVEL: true;

type
  Requester: scalarset(3);
  Address: scalarset(2);
  Way: scalarset(2);
  Value: 0..VALUES - 1;
  Opcode: enum { FETCH_ADD, FETCH_OR };
  Count: 0..DEGREE;
  Slot: 0..DEGREE - 1;
  Place: 0..SLOTS - 1;
  EntryState: enum { FREE, OPEN, WAIT };

  Entry: record
    state: EntryState;
    address: Address;
    opcode: Opcode;
    count: Count;
    records: array[Slot] of Requester;
    operand: Value;
    older: boolean;
    failed: boolean;
  end;

  -- records and stale are bookkeeping of the checker, not fields of the channel
  Update: record
    way: Way;
    address: Address;
    opcode: Opcode;
    operand: Value;
    count: Count;
    records: array[Slot] of Requester;
    stale: boolean;
  end;

  Response: record
    way: Way;
    failure: boolean;
    old: Value;
    stale: boolean;
  end;

  Updates: record
    count: 0..SLOTS;
    item: array[Place] of Update;
  end;

  Responses: record
    count: 0..SLOTS;
    item: array[Place] of Response;
  end;

  Request: record
    pending: boolean;
    address: Address;
    opcode: Opcode;
    applied: boolean;
    expected: Value;
  end;

  IssueOrder: record
    count: 0..2;
    way: array[0..1] of Way;
  end;

var
  -- requesters and the core side
  request: array[Requester] of Request;
  arrivals: record
    count: 0..3;
    item: array[0..2] of Requester;
  end;
  entry: array[Way] of Entry;
  core_reset: boolean;
  chan_down: boolean;
  chan_ack: boolean;

  -- asynchronous FIFOs
  update_fifo: Updates;
  response_fifo: Responses;

  -- memory side
  mem_reset: boolean;
  mem_core_reset: boolean;
  mem_ack: boolean;
  down: boolean;
  down_request: boolean;
  req_up: boolean;
  req_credits: 0..CREDITS;
  rsp_granted: 0..SLOTS;

  -- channel wires
  update_wire: Updates;
  response_wire: Responses;
  req_credit_wire: 0..CREDITS;
  rsp_credit_wire: 0..SLOTS;

  -- fabric
  fabric_reset: boolean;
  rsp_up: boolean;
  fabric_req_up: boolean;
  fabric_credits: 0..CREDITS;
  fabric_queue: Updates;
  fabric_rsp_credits: 0..SLOTS;
  memory: array[Address] of Value;

  -- checker
  issued: array[Address] of IssueOrder;
  resets_allowed: boolean;
  requests_left: 0..REQUESTS;
  resets_left: 0..RESETS;

-- operations

function operand_of(opcode: Opcode): Value;
begin
  if opcode = FETCH_ADD then
    return 1;
  else
    return 2;
  endif;
end;

function apply(opcode: Opcode; value: Value; operand: Value): Value;
var result: Value;
begin
  if opcode = FETCH_ADD then
    return (value + operand) % VALUES;
  endif;
  result := value;
  if operand % 2 = 1 & value % 2 = 0 then
    result := result + 1;
  endif;
  if operand >= 2 & value < 2 then
    result := result + 2;
  endif;
  return result;
end;

-- queues

procedure pop_update(var queue: Updates);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_update(var queue: Updates; update: Update);
begin
  if queue.count = SLOTS then
    error "update queue overflows";
  endif;
  queue.item[queue.count] := update;
  queue.count := queue.count + 1;
end;

procedure pop_response(var queue: Responses);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  end;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_response(var queue: Responses; response: Response);
begin
  if queue.count = SLOTS then
    error "response queue overflows";
  endif;
  queue.item[queue.count] := response;
  queue.count := queue.count + 1;
end;

-- issue order of live updates, kept by the checker

procedure forget(address: Address; way: Way);
begin
  if issued[address].count = 2 & issued[address].way[0] = way then
    issued[address].way[0] := issued[address].way[1];
    undefine issued[address].way[1];
    issued[address].count := 1;
  elsif issued[address].count = 2 & issued[address].way[1] = way then
    undefine issued[address].way[1];
    issued[address].count := 1;
  elsif issued[address].count = 1 & issued[address].way[0] = way then
    undefine issued[address].way[0];
    issued[address].count := 0;
  endif;
end;

procedure forget_update(update: Update);
begin
  if !update.stale then
    forget(update.address, update.way);
  endif;
end;

procedure mark_stale_updates(var queue: Updates; way: Way);
begin
  for i := 0 to SLOTS - 1 do
    if i < queue.count then
      if queue.item[i].way = way & !queue.item[i].stale then
        forget(queue.item[i].address, way);
        queue.item[i].stale := true;
      endif;
    endif;
  end;
end;

procedure mark_stale_responses(var queue: Responses; way: Way);
begin
  for i := 0 to SLOTS - 1 do
    if i < queue.count then
      if queue.item[i].way = way then
        queue.item[i].stale := true;
      endif;
    endif;
  end;
end;

-- a way's messages still on their way belong to nobody once it completes
procedure mark_stale(way: Way);
begin
  mark_stale_updates(update_fifo, way);
  mark_stale_updates(update_wire, way);
  mark_stale_updates(fabric_queue, way);
  mark_stale_responses(response_wire, way);
  mark_stale_responses(response_fifo, way);
end;

-- entries

function open_match(w: Way; address: Address): boolean;
begin
  return entry[w].state = OPEN & entry[w].address = address;
end;

function any_open_match(address: Address): boolean;
begin
  return exists w: Way do open_match(w, address) end;
end;

function oldest_open(w: Way): boolean;
begin
  return entry[w].state = OPEN
       & (entry[w].older | forall v: Way do v = w | entry[v].state != OPEN end);
end;

procedure close(w: Way);
var update: Update;
begin
  entry[w].state := WAIT;
  undefine entry[w].older;
  if chan_down then
    entry[w].failed := true;
  else
    update.way := w;
    update.address := entry[w].address;
    update.opcode := entry[w].opcode;
    update.operand := entry[w].operand;
    update.count := entry[w].count;
    update.records := entry[w].records;
    update.stale := false;

    -- the update FIFO is held clear while the memory reset is asserted
    if !mem_reset then
      push_update(update_fifo, update);
      issued[update.address].way[issued[update.address].count] := w;
      issued[update.address].count := issued[update.address].count + 1;
    endif;
  endif;
end;

procedure open(w: Way; r: Requester);
begin
  for v: Way do
    if v != w & entry[v].state = OPEN then
      entry[v].older := true;
    endif;
  end;
  entry[w].state := OPEN;
  entry[w].address := request[r].address;
  entry[w].opcode := request[r].opcode;
  entry[w].count := 1;
  entry[w].records[0] := r;
  entry[w].operand := operand_of(request[r].opcode);
  entry[w].older := false;
  entry[w].failed := false;
end;

procedure merge(w: Way; r: Requester);
begin
  if entry[w].state != OPEN | entry[w].count = DEGREE then
    error "merge into an entry that is full or not open";
  endif;
  entry[w].records[entry[w].count] := r;
  entry[w].count := entry[w].count + 1;
  entry[w].operand := apply(entry[w].opcode, entry[w].operand, operand_of(entry[w].opcode));
end;

procedure free(w: Way);
begin
  entry[w].state := FREE;
  undefine entry[w].address;
  undefine entry[w].opcode;
  entry[w].count := 0;
  undefine entry[w].records;
  undefine entry[w].operand;
  undefine entry[w].older;
  undefine entry[w].failed;
end;

procedure answer(r: Requester);
begin
  request[r].pending := false;
  undefine request[r].address;
  undefine request[r].opcode;
  undefine request[r].applied;
  undefine request[r].expected;
end;

procedure complete(w: Way; error_response: boolean; old: Value);
var value: Value;
var r: Requester;
begin
  value := old;
  for i := 0 to DEGREE - 1 do
    if i < entry[w].count then
      r := entry[w].records[i];
      if !request[r].pending then
        error "a response for a request that is not pending";
      endif;
      if error_response then
        cover "error response to an applied update" request[r].applied;
      elsif !request[r].applied | request[r].expected != value then
        error "fetched value differs from the serial order the fabric applied";
      endif;
      value := apply(entry[w].opcode, value, operand_of(entry[w].opcode));
      answer(r);
    endif;
  end;
  mark_stale(w);
  free(w);
end;

procedure pop_arrival();
begin
  for i := 0 to 1 do
    if i + 1 < arrivals.count then
      arrivals.item[i] := arrivals.item[i + 1];
    endif;
  end;
  undefine arrivals.item[arrivals.count - 1];
  arrivals.count := arrivals.count - 1;
end;

-- memory side

procedure go_down();
begin
  down := true;
  if !FOUR_PHASE then
    down_request := true;
  endif;
  req_up := false;
  req_credits := 0;
  rsp_granted := 0;
end;

procedure clear_memory_side();
begin
  go_down();
  down_request := true;
  mem_ack := false;
end;

function link_up(): boolean;
begin
  return req_up & rsp_up;
end;

procedure fabric_discard();
begin
  for i := 0 to SLOTS - 1 do
    if i < fabric_queue.count then
      forget_update(fabric_queue.item[i]);
      cover "fabric discards an accepted update" true;
    endif;
  end;
  fabric_queue.count := 0;
  undefine fabric_queue.item;
  fabric_credits := 0;
  fabric_rsp_credits := 0;
end;

-- a credit or an update counts only if the sender's up level is high in the
-- same cycle, so the fabric samples req_up together with each of them
procedure fabric_samples();
begin
  if req_up then
    fabric_req_up := true;
  elsif fabric_req_up then
    fabric_req_up := false;
    fabric_discard();
  endif;
end;

procedure clear_update_fifo();
begin
  for i := 0 to SLOTS - 1 do
    if i < update_fifo.count then
      forget_update(update_fifo.item[i]);
    endif;
  end;
  update_fifo.count := 0;
  undefine update_fifo.item;
end;

procedure clear_response_fifo();
begin
  response_fifo.count := 0;
  undefine response_fifo.item;
end;

startstate "channel up and idle"
begin
  undefine request;
  for r: Requester do
    request[r].pending := false;
  end;
  arrivals.count := 0;
  undefine arrivals.item;
  for w: Way do
    free(w);
  end;
  core_reset := false;
  chan_down := false;
  chan_ack := false;

  update_fifo.count := 0;
  undefine update_fifo.item;
  response_fifo.count := 0;
  undefine response_fifo.item;

  mem_reset := false;
  mem_core_reset := false;
  mem_ack := false;
  down := false;
  down_request := false;
  req_up := true;
  req_credits := CREDITS;
  rsp_granted := SLOTS;

  update_wire.count := 0;
  undefine update_wire.item;
  response_wire.count := 0;
  undefine response_wire.item;
  req_credit_wire := 0;
  rsp_credit_wire := 0;

  fabric_reset := false;
  rsp_up := true;
  fabric_req_up := true;
  fabric_credits := CREDITS;
  fabric_queue.count := 0;
  undefine fabric_queue.item;
  fabric_rsp_credits := SLOTS;
  for a: Address do
    memory[a] := 0;
    issued[a].count := 0;
    undefine issued[a].way;
  end;
  resets_allowed := true;
  requests_left := REQUESTS;
  resets_left := RESETS;
end;

-- requesters

ruleset r: Requester; a: Address; o: Opcode do
  rule "request"
    !core_reset & !request[r].pending & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    request[r].pending := true;
    request[r].address := a;
    request[r].opcode := o;
    request[r].applied := false;
    arrivals.item[arrivals.count] := r;
    arrivals.count := arrivals.count + 1;
  end;
end;

-- lookup of the oldest arrival

ruleset w: Way do
  rule "merge"
    !core_reset & arrivals.count > 0
    & open_match(w, request[arrivals.item[0]].address)
    & entry[w].opcode = request[arrivals.item[0]].opcode
  ==>
  begin
    merge(w, arrivals.item[0]);
    pop_arrival();
    if entry[w].count = DEGREE then
      cover "full close" true;
      close(w);
    endif;
  end;

  rule "opcode mismatch close"
    !core_reset & arrivals.count > 0
    & open_match(w, request[arrivals.item[0]].address)
    & entry[w].opcode != request[arrivals.item[0]].opcode
  ==>
  begin
    close(w);
  end;

  rule "open"
    !core_reset & arrivals.count > 0
    & !any_open_match(request[arrivals.item[0]].address)
    & entry[w].state = FREE
  ==>
  begin
    open(w, arrivals.item[0]);
    pop_arrival();
  end;

  rule "victim close"
    !core_reset & arrivals.count > 0
    & !any_open_match(request[arrivals.item[0]].address)
    & (forall v: Way do entry[v].state != FREE end)
    & oldest_open(w)
  ==>
  begin
    cover "victim close" true;
    close(w);
  end;

  rule "timeout close"
    !core_reset & entry[w].state = OPEN
  ==>
  begin
    close(w);
  end;

  rule "error completion"
    !core_reset & entry[w].state = WAIT & entry[w].failed
  ==>
  begin
    complete(w, true, 0);
  end;
end;

-- responses and the down handshake on the core side

rule "response pop"
  !core_reset & response_fifo.count > 0
==>
var response: Response;
begin
  response := response_fifo.item[0];
  pop_response(response_fifo);
  if chan_down then
    cover "response dropped by the core side" true;
  else
    if entry[response.way].state != WAIT | entry[response.way].failed then
      error "a response for an entry that is not waiting";
    endif;
    if response.stale then
      error "a stale response completes a reused entry";
    endif;
    complete(response.way, response.failure, response.old);
  endif;
end;

rule "core side sees the down request change"
  !core_reset & chan_down != down_request
==>
begin
  chan_down := down_request;
  if chan_down then
    for w: Way do
      if entry[w].state = WAIT then
        entry[w].failed := true;
      endif;
    end;
  else
    chan_ack := false;
  endif;
end;

rule "core side acknowledges"
  !core_reset & chan_down & !chan_ack & response_fifo.count = 0
==>
begin
  chan_ack := true;
end;

-- memory side

rule "memory side sees the core reset change"
  mem_core_reset != core_reset
==>
begin
  mem_core_reset := core_reset;
  if mem_core_reset then
    clear_memory_side();
  endif;
end;

rule "memory side sees the acknowledge change"
  !mem_reset & !mem_core_reset & mem_ack != chan_ack
==>
begin
  mem_ack := chan_ack;
end;

rule "channel goes down"
  !down & !rsp_up
==>
begin
  go_down();
end;

rule "down request rises"
  FOUR_PHASE & down & !down_request & !mem_ack
==>
begin
  down_request := true;
end;

-- the sixteen cycles of a down period outlast the fabric's four and every
-- wire, so the channel leaves down only once both have settled
rule "channel leaves down"
  down & down_request & !mem_reset & !mem_core_reset & rsp_up
  & mem_ack & update_fifo.count = 0
  & !fabric_req_up & update_wire.count = 0 & response_wire.count = 0
  & req_credit_wire = 0 & rsp_credit_wire = 0
==>
begin
  down := false;
  down_request := false;
end;

rule "up level rises"
  !down & !down_request & !req_up & !mem_ack & rsp_up
==>
begin
  req_up := true;
end;

rule "update discarded while down"
  down & update_fifo.count > 0
==>
begin
  forget_update(update_fifo.item[0]);
  pop_update(update_fifo);
end;

rule "update sent"
  link_up() & req_credits > 0 & update_fifo.count > 0
==>
begin
  push_update(update_wire, update_fifo.item[0]);
  pop_update(update_fifo);
  req_credits := req_credits - 1;
end;

rule "request credit arrives"
  req_credit_wire > 0
==>
begin
  req_credit_wire := req_credit_wire - 1;
  if link_up() then
    if req_credits = CREDITS then
      error "more request credits than the fabric grants";
    endif;
    req_credits := req_credits + 1;
  elsif !down & !req_up then
    error "a request credit before the up level rose";
  endif;
end;

rule "response credit granted"
  link_up() & rsp_granted + response_fifo.count < SLOTS
==>
begin
  rsp_granted := rsp_granted + 1;
  rsp_credit_wire := rsp_credit_wire + 1;
end;

rule "response arrives"
  response_wire.count > 0
==>
var response: Response;
begin
  response := response_wire.item[0];
  pop_response(response_wire);
  if link_up() then
    if rsp_granted = 0 then
      error "a response without a response credit";
    endif;
    rsp_granted := rsp_granted - 1;
    if core_reset then
      cover "response lost in a clearing FIFO" true;
    else
      push_response(response_fifo, response);
    endif;
  elsif !down & rsp_up then
    error "a response before the up level rose";
  else
    cover "response dropped by the memory side" true;
  endif;
end;

-- fabric

rule "fabric sees the up level change"
  !fabric_reset & fabric_req_up != req_up
==>
begin
  fabric_samples();
end;

rule "fabric grants a request credit"
  rsp_up & fabric_req_up & fabric_credits + fabric_queue.count < CREDITS
==>
begin
  fabric_credits := fabric_credits + 1;
  req_credit_wire := req_credit_wire + 1;
end;

rule "fabric receives an update"
  update_wire.count > 0
==>
var update: Update;
begin
  update := update_wire.item[0];
  pop_update(update_wire);
  if SAME_CYCLE_LEVEL & !fabric_reset then
    fabric_samples();
  endif;
  if rsp_up & fabric_req_up then
    if fabric_credits = 0 then
      error "an update without a request credit";
    endif;
    fabric_credits := fabric_credits - 1;
    push_update(fabric_queue, update);
  else
    forget_update(update);
  endif;
end;

rule "fabric receives a response credit"
  rsp_credit_wire > 0
==>
begin
  rsp_credit_wire := rsp_credit_wire - 1;
  if SAME_CYCLE_LEVEL & !fabric_reset then
    fabric_samples();
  endif;
  if rsp_up & fabric_req_up then
    if fabric_rsp_credits = SLOTS then
      error "more response credits than the response FIFO holds";
    endif;
    fabric_rsp_credits := fabric_rsp_credits + 1;
  endif;
end;

ruleset failing: boolean do
  rule "fabric answers"
    rsp_up & fabric_req_up & fabric_queue.count > 0 & fabric_rsp_credits > 0
  ==>
  var update: Update;
  var response: Response;
  var value: Value;
  var r: Requester;
  begin
    update := fabric_queue.item[0];
    pop_update(fabric_queue);
    fabric_rsp_credits := fabric_rsp_credits - 1;
    response.way := update.way;
    response.failure := failing;
    response.old := memory[update.address];
    response.stale := update.stale;

    -- an update takes effect exactly when its response is sent
    if !failing then
      value := memory[update.address];
      if update.stale then
        cover "stale update applied" true;
      else
        if issued[update.address].count = 0 | issued[update.address].way[0] != update.way then
          error "updates of one address applied out of issue order";
        endif;
        forget(update.address, update.way);
        for i := 0 to DEGREE - 1 do
          if i < update.count then
            r := update.records[i];
            if !request[r].pending | request[r].applied then
              error "an update applied for a request that is not waiting for it";
            endif;
            request[r].applied := true;
            request[r].expected := value;
            value := apply(update.opcode, value, operand_of(update.opcode));
          endif;
        end;
        if value != apply(update.opcode, memory[update.address], update.operand) then
          error "combined operand differs from its records";
        endif;
      endif;
      memory[update.address] := apply(update.opcode, memory[update.address], update.operand);
    else
      forget_update(update);
      response.old := 0;
    endif;
    push_response(response_wire, response);
  end;
end;

-- resets

rule "core reset"
  resets_allowed & resets_left > 0 & !core_reset & !mem_reset & !fabric_reset
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  for r: Requester do
    if request[r].pending then
      answer(r);
    endif;
  end;
  arrivals.count := 0;
  undefine arrivals.item;
  for w: Way do
    mark_stale(w);
    free(w);
  end;
  chan_down := true;
  chan_ack := false;
  clear_update_fifo();
  clear_response_fifo();
end;

-- the minimum length lets the memory side see every core reset
rule "core reset ends"
  core_reset & mem_core_reset
==>
begin
  core_reset := false;
end;

rule "memory reset"
  resets_allowed & resets_left > 0 & !core_reset & !mem_reset & !fabric_reset
==>
begin
  resets_left := resets_left - 1;
  mem_reset := true;
  clear_memory_side();
  clear_update_fifo();
  clear_response_fifo();
end;

-- the minimum length lets the core side see the down request
rule "memory reset ends"
  mem_reset & chan_down
==>
begin
  mem_reset := false;
end;

rule "fabric reset"
  resets_allowed & resets_left > 0 & !core_reset & !mem_reset & !fabric_reset
==>
begin
  resets_left := resets_left - 1;
  fabric_reset := true;
  rsp_up := false;
  fabric_req_up := false;
  fabric_discard();
end;

rule "fabric reset ends"
  fabric_reset & down
==>
begin
  fabric_reset := false;
  rsp_up := true;
end;

rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- once every request is answered the model may stay where it is, so a
-- state with no rule enabled is one that holds a request for ever
rule "idle"
  forall r: Requester do !request[r].pending end
==>
begin
end;

-- properties

invariant "one open entry per address"
  forall v: Way do forall w: Way do
    (v != w & entry[v].state = OPEN & entry[w].state = OPEN)
    -> entry[v].address != entry[w].address
  end end;

invariant "an open entry is never full"
  forall w: Way do entry[w].state = OPEN -> entry[w].count < DEGREE end;

function arrived(r: Requester): boolean;
begin
  return exists i: 0..2 do i < arrivals.count & arrivals.item[i] = r end;
end;

function recorded(r: Requester): boolean;
begin
  return exists w: Way do exists i: Slot do
    entry[w].state != FREE & i < entry[w].count & entry[w].records[i] = r end end;
end;

invariant "a request is held exactly once while it waits"
  forall r: Requester do
    request[r].pending = (arrived(r) != recorded(r)) & !(arrived(r) & recorded(r))
  end;

liveness "every request is answered once resets stop"
  !resets_allowed & forall r: Requester do !request[r].pending end;
