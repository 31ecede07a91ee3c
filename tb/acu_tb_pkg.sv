`timescale 1ns/1ps

package acu_tb_pkg;

  localparam int DEGREE = 4;
  localparam int CHANNELS = 8;
  localparam int CHANNEL_CREDITS = 8;
  localparam int RESPONSE_CREDITS = 8;

  localparam int OP_ADD = 0;
  localparam int OP_AND = 1;
  localparam int OP_OR = 2;
  localparam int OP_MIN = 3;

  // request states
  localparam int RQ_NEW = 0;
  localparam int RQ_PENDING = 1;
  localparam int RQ_GROUPED = 2;
  localparam int RQ_SKIPPED = 3;

  // update states
  localparam int UP_SENT = 0;
  localparam int UP_APPLIED = 1;
  localparam int UP_FAILED = 2;
  localparam int UP_DISCARDED = 3;

  typedef struct {
    longint unsigned key;
    longint unsigned address;
    int opcode;
    longint unsigned operand;
    logic [6:0] reserved;
    int slice;
    int state;
    bit accepted;
    bit answered;
    bit flushed;
    bit answer_error;
    int update;
    int position;
    bit expected_valid;
    longint unsigned expected;
    realtime accept_time;
    realtime response_time;
  } request_t;

  typedef struct {
    int channel;
    int entry;
    longint unsigned address;
    int opcode;
    longint unsigned operand;
    int size;
    int members[DEGREE];
    int state;
    bit flushed;
    realtime sent_time;
    realtime done_time;
  } update_t;

  // outcome bookkeeping
  int unsigned failures = 0;
  int unsigned printed_failures = 0;
  int unsigned checks[string];
  int unsigned failed_checks[string];

  // shared word store of the fabric
  longint unsigned memory[longint unsigned];
  longint unsigned memory_salt = 64'h9e37_79b9_7f4a_7c15;

  // scoreboard
  request_t requests[int];
  update_t updates[int];
  int outstanding[longint unsigned];
  int pending[longint unsigned][$];
  int request_next = 0;
  int update_next = 0;
  longint unsigned key_mask = 0;
  int unsigned address_sequence[longint unsigned];
  longint unsigned min_operand[longint unsigned];

  // channel history seen by the fabric models
  realtime last_down_time[CHANNELS];
  bit purge_armed[CHANNELS];
  bit purge_down_seen[CHANNELS];

  // fabric settings, written by the bench
  int round_trip[CHANNELS];
  int response_lag[CHANNELS];
  int error_permille[CHANNELS];
  bit fabric_up[CHANNELS];
  bit fabric_hold[CHANNELS];

  // fabric observations
  longint unsigned fabric_cycle[CHANNELS];
  int unsigned fabric_updates[CHANNELS];
  int unsigned fabric_responses[CHANNELS];
  int unsigned fabric_errors[CHANNELS];
  int unsigned fabric_discards[CHANNELS];
  int unsigned fabric_late_responses[CHANNELS];
  int unsigned fabric_downs[CHANNELS];
  realtime fabric_update_time[CHANNELS];
  realtime fabric_response_time[CHANNELS];

  // bench counts per slice since the last core reset
  int unsigned slice_accepted[CHANNELS];
  int unsigned slice_groups[CHANNELS];

  // run totals
  int unsigned total_accepted = 0;
  int unsigned total_answered = 0;
  int unsigned total_errors = 0;
  int unsigned total_values = 0;
  int unsigned total_updates = 0;
  int unsigned total_skipped = 0;
  int unsigned total_flushed = 0;
  int unsigned group_sizes[DEGREE + 1];

  // outputs are judged only once the bench has released the first reset
  bit started = 0;

  // combining disabled, as known from the register writes
  bit combine_off = 0;
  realtime combine_off_time = 0;

  function automatic void fail(string check, string message);
    failures++;
    failed_checks[check]++;
    if (printed_failures < 40) begin
      printed_failures++;
      $display("[%0.3f ns] ERROR %s: %s", $realtime, check, message);
    end
  endfunction

  function automatic void pass(string check);
    checks[check]++;
  endfunction

  function automatic void expect_true(bit condition, string check, string message);
    if (condition)
      pass(check);
    else
      fail(check, message);
  endfunction

  function automatic void reset_state(longint unsigned seed_value);
    for (int k = 0; k < CHANNELS; k++) begin
      last_down_time[k] = 0;
      purge_armed[k] = 0;
      purge_down_seen[k] = 0;
      round_trip[k] = 64;
      response_lag[k] = 0;
      error_permille[k] = 0;
      fabric_up[k] = 0;
      fabric_hold[k] = 0;
      fabric_cycle[k] = 0;
      fabric_updates[k] = 0;
      fabric_responses[k] = 0;
      fabric_errors[k] = 0;
      fabric_discards[k] = 0;
      fabric_late_responses[k] = 0;
      fabric_downs[k] = 0;
      fabric_update_time[k] = 0;
      fabric_response_time[k] = 0;
      slice_accepted[k] = 0;
      slice_groups[k] = 0;
    end
    for (int i = 0; i <= DEGREE; i++)
      group_sizes[i] = 0;
    memory_salt = seed_value * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
    key_mask = random64() & ((64'd1 << 39) - 1);
  endfunction

  function automatic longint unsigned random64();
    return {$urandom(), $urandom()};
  endfunction

  // address hash

  function automatic logic [7:0] fold(longint unsigned address);
    logic [7:0] h;
    h = 0;
    for (int i = 0; i < 6; i++)
      h ^= address[8 * i +: 8];
    return h;
  endfunction

  function automatic int slice_of(longint unsigned address);
    logic [7:0] h;
    h = fold(address);
    return int'(h[2:0]);
  endfunction

  function automatic int set_of(longint unsigned address);
    logic [7:0] h;
    h = fold(address);
    return int'(h[7:3]);
  endfunction

  function automatic longint unsigned address_in(int slice, int set, longint unsigned upper);
    logic [47:0] address;
    logic [7:0] h;
    address = {upper[39:0], 8'h00};
    h = {set[4:0], slice[2:0]};
    address[7:0] = h ^ fold({16'h0, address[47:8], 8'h00});
    return {16'h0, address};
  endfunction

  function automatic longint unsigned random_address(int slice, int set);
    return address_in(slice, set, random64());
  endfunction

  function automatic longint unsigned combine(int opcode, longint unsigned a, longint unsigned b);
    case (opcode)
      OP_ADD: return a + b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      default: return (a < b) ? a : b;
    endcase
  endfunction

  function automatic longint unsigned memory_read(longint unsigned address);
    longint unsigned x;
    if (!memory.exists(address)) begin
      x = address ^ memory_salt;
      x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
      memory[address] = x ^ (x >> 31);
    end
    return memory[address];
  endfunction

  // Operands are chosen so that the requests an update combines can be told
  // from its combined operand: OR and AND carry a one-hot (or one-cold) mark
  // of the address's number number in bits 47:0, and min operands fall
  // strictly for each address.
  function automatic longint unsigned make_operand(longint unsigned address, int opcode);
    int unsigned number;
    longint unsigned mark;
    longint unsigned step;
    number = address_sequence.exists(address) ? address_sequence[address] : 0;
    address_sequence[address] = number + 1;
    mark = 64'd1 << (number % 48);
    case (opcode)
      OP_ADD: return random64() | 64'd1;
      OP_OR: return (random64() & 64'hffff_0000_0000_0000) | mark;
      OP_AND: return (random64() | 64'h0000_ffff_ffff_ffff) & ~mark;
      default: begin
        if (!min_operand.exists(address))
          min_operand[address] = random64() | 64'h0000_0100_0000_0000;
        step = 1 + longint'($urandom_range(32'hffff_ffff, 0));
        min_operand[address] = min_operand[address] - step;
        return min_operand[address];
      end
    endcase
  endfunction

  // requests

  function automatic int make_request(longint unsigned address, int opcode);
    request_t r;
    int id;
    id = request_next++;
    r.key = (longint'(id) ^ key_mask) & ((64'd1 << 39) - 1);
    r.address = address & 64'h0000_ffff_ffff_ffff;
    r.opcode = opcode;
    r.operand = make_operand(r.address, opcode);
    r.reserved = 7'($urandom());
    r.slice = slice_of(r.address);
    r.state = RQ_NEW;
    r.accepted = 0;
    r.answered = 0;
    r.flushed = 0;
    r.answer_error = 0;
    r.update = -1;
    r.position = 0;
    r.expected_valid = 0;
    r.expected = 0;
    r.accept_time = 0;
    r.response_time = 0;
    requests[id] = r;
    return id;
  endfunction

  function automatic logic [159:0] request_data(int id);
    request_t r;
    r = requests[id];
    return {r.reserved, r.opcode[1:0], r.key[38:0], r.address[47:0], r.operand};
  endfunction

  function automatic void accept(int id, realtime now);
    longint unsigned key;
    key = requests[id].key;
    if (outstanding.exists(key))
      fail("bench", "source and tag reused while outstanding");
    requests[id].accepted = 1;
    requests[id].state = RQ_PENDING;
    requests[id].accept_time = now;
    outstanding[key] = id;
    pending[requests[id].address].push_back(id);
    slice_accepted[requests[id].slice]++;
    total_accepted++;
  endfunction

  function automatic bit skippable(int id);
    return requests[id].flushed || last_down_time[requests[id].slice] >= requests[id].accept_time;
  endfunction

  function automatic void remove_pending(int id);
    longint unsigned address;
    address = requests[id].address;
    if (!pending.exists(address))
      return;
    for (int i = 0; i < pending[address].size(); i++)
      if (pending[address][i] == id) begin
        pending[address].delete(i);
        break;
      end
    if (pending[address].size() == 0)
      pending.delete(address);
  endfunction

  // A core reset loses every accepted request without an answer. Their
  // updates may still reach the fabric until the channel goes down, so they
  // stay matchable until each channel has been down and up again.
  function automatic void flush(realtime now);
    foreach (outstanding[key]) begin
      requests[outstanding[key]].flushed = 1;
      total_flushed++;
    end
    outstanding.delete();
    for (int k = 0; k < CHANNELS; k++) begin
      purge_armed[k] = 1;
      purge_down_seen[k] = 0;
      slice_accepted[k] = 0;
      slice_groups[k] = 0;
    end
    combine_off = 0;
  endfunction

  function automatic void purge(int channel);
    longint unsigned addresses[$];
    foreach (pending[address])
      addresses.push_back(address);
    foreach (addresses[i]) begin
      for (int j = pending[addresses[i]].size() - 1; j >= 0; j--)
        if (requests[pending[addresses[i]][j]].flushed && requests[pending[addresses[i]][j]].slice == channel)
          pending[addresses[i]].delete(j);
      if (pending[addresses[i]].size() == 0)
        pending.delete(addresses[i]);
    end
  endfunction

  function automatic void note_down(int channel, realtime now);
    last_down_time[channel] = now;
  endfunction

  // updates

  function automatic int match_update(int channel, logic [127:0] data, realtime now);
    update_t u;
    int uid;
    logic [7:0] h;
    int found;
    int start;
    int size;
    longint unsigned folded;
    int count;
    uid = update_next++;
    u.channel = channel;
    u.entry = int'(data[120:114]);
    u.opcode = int'(data[113:112]);
    u.address = {16'h0, data[111:64]};
    u.operand = data[63:0];
    u.size = 0;
    for (int i = 0; i < DEGREE; i++)
      u.members[i] = -1;
    u.state = UP_SENT;
    u.flushed = 0;
    u.sent_time = now;
    u.done_time = 0;
    total_updates++;
    h = fold(u.address);
    expect_true(int'(h[2:0]) == channel, "update_channel",
                $sformatf("channel %0d update for word %h, which hashes to slice %0d", channel, u.address, h[2:0]));
    expect_true(data[118:114] == h[7:3], "update_entry_set",
                $sformatf("channel %0d update for word %h names entry %0d, set %0d expected", channel, u.address, u.entry, h[7:3]));
    expect_true(data[127:121] == 0, "update_reserved",
                $sformatf("channel %0d update with reserved bits %h", channel, data[127:121]));
    found = 0;
    start = 0;
    size = 0;
    if (pending.exists(u.address)) begin
      count = pending[u.address].size();
      for (int j = 0; j < count && !found; j++) begin
        folded = 0;
        for (int n = 1; n <= DEGREE && j + n - 1 < count; n++) begin
          if (requests[pending[u.address][j + n - 1]].opcode != u.opcode)
            break;
          folded = (n == 1) ? requests[pending[u.address][j]].operand
                            : combine(u.opcode, folded, requests[pending[u.address][j + n - 1]].operand);
          if (folded == u.operand) begin
            found = 1;
            start = j;
            size = n;
            break;
          end
        end
        if (!found && !skippable(pending[u.address][j]))
          break;
      end
    end
    if (!found) begin
      fail("update_group", $sformatf("channel %0d update word %h opcode %0d operand %h entry %0d matches no group of outstanding requests (%0d pending for the word)",
                                     channel, u.address, u.opcode, u.operand, u.entry,
                                     pending.exists(u.address) ? pending[u.address].size() : 0));
    end else begin
      pass("update_group");
      for (int i = 0; i < start; i++) begin
        requests[pending[u.address][0]].state = RQ_SKIPPED;
        total_skipped++;
        pending[u.address].delete(0);
      end
      for (int i = 0; i < size; i++) begin
        int id;
        id = pending[u.address][0];
        pending[u.address].delete(0);
        requests[id].state = RQ_GROUPED;
        requests[id].update = uid;
        requests[id].position = i;
        if (requests[id].flushed)
          u.flushed = 1;
        u.members[i] = id;
      end
      if (pending[u.address].size() == 0)
        pending.delete(u.address);
      u.size = size;
      group_sizes[size]++;
      if (!u.flushed)
        slice_groups[channel]++;
      if (combine_off && requests[u.members[0]].accept_time > combine_off_time)
        expect_true(size == 1, "combine_disabled",
                    $sformatf("word %h: %0d requests combined with combine_enable 0", u.address, size));
    end
    updates[uid] = u;
    return uid;
  endfunction

  // The fabric applies an update when it sends the response, and returns
  // the old value. The prefix values of the members follow from it.
  function automatic longint unsigned respond(int uid, bit error, realtime now);
    longint unsigned old;
    longint unsigned value;
    old = memory_read(updates[uid].address);
    updates[uid].done_time = now;
    if (error) begin
      updates[uid].state = UP_FAILED;
      return random64();
    end
    value = old;
    for (int i = 0; i < updates[uid].size; i++) begin
      int id;
      id = updates[uid].members[i];
      requests[id].expected = value;
      requests[id].expected_valid = 1;
      value = combine(updates[uid].opcode, value, requests[id].operand);
    end
    memory[updates[uid].address] = combine(updates[uid].opcode, old, updates[uid].operand);
    if (updates[uid].size > 0 && value != memory[updates[uid].address])
      fail("bench", "prefix fold differs from the combined operand");
    updates[uid].state = UP_APPLIED;
    return old;
  endfunction

  function automatic void discard(int uid, realtime now);
    updates[uid].state = UP_DISCARDED;
    updates[uid].done_time = now;
  endfunction

  // responses

  function automatic void response(logic [103:0] data, realtime now);
    longint unsigned key;
    int id;
    bit error;
    longint unsigned value;
    bit allowed;
    int uid;
    int state;
    int update_state;
    key = {25'h0, data[102:64]};
    error = data[103];
    value = data[63:0];
    if (!outstanding.exists(key)) begin
      fail("response_match", $sformatf("response source %h tag %h error %0d value %h matches no outstanding request",
                                       data[102:79], data[78:64], error, value));
      return;
    end
    pass("response_match");
    id = outstanding[key];
    outstanding.delete(key);
    requests[id].answered = 1;
    requests[id].answer_error = error;
    requests[id].response_time = now;
    total_answered++;
    uid = requests[id].update;
    if (requests[id].state == RQ_GROUPED) begin
      for (int i = 0; i < requests[id].position; i++)
        expect_true(requests[updates[uid].members[i]].answered, "response_order",
                    $sformatf("word %h: response %0d of an entry left before response %0d", requests[id].address,
                              requests[id].position, i));
    end
    if (error) begin
      total_errors++;
      expect_true(value == 0, "error_value", $sformatf("error response for word %h carries value %h", requests[id].address, value));
      allowed = 0;
      state = requests[id].state;
      case (state)
        RQ_PENDING: begin
          allowed = skippable(id);
          requests[id].state = RQ_SKIPPED;
          total_skipped++;
          remove_pending(id);
        end
        RQ_SKIPPED:
          allowed = 1;
        RQ_GROUPED: begin
          update_state = updates[uid].state;
          case (update_state)
            UP_FAILED, UP_DISCARDED: allowed = 1;
            UP_SENT: allowed = skippable(id);
            default: allowed = last_down_time[requests[id].slice] >= updates[uid].done_time;
          endcase
        end
        default:
          allowed = 0;
      endcase
      expect_true(allowed, "error_cause",
                  $sformatf("error response for word %h (slice %0d, accepted at %0.3f ns) with no failed update and no channel down since",
                            requests[id].address, requests[id].slice, requests[id].accept_time));
    end else begin
      if (requests[id].state != RQ_GROUPED) begin
        fail("response_applied", $sformatf("response for word %h value %h before any update carried the request",
                                           requests[id].address, value));
      end else if (updates[uid].state != UP_APPLIED) begin
        fail("response_applied", $sformatf("response for word %h value %h, but its update %s",
                                           requests[id].address, value,
                                           updates[uid].state == UP_SENT ? "has no memory response yet" :
                                           updates[uid].state == UP_FAILED ? "failed" : "was discarded"));
      end else begin
        pass("response_applied");
        total_values++;
        expect_true(value == requests[id].expected, "response_value",
                    $sformatf("word %h opcode %0d position %0d of %0d: value %h, serial order gives %h",
                              requests[id].address, requests[id].opcode, requests[id].position,
                              updates[uid].size, value, requests[id].expected));
      end
    end
  endfunction

  function automatic int unsigned outstanding_count();
    return outstanding.size();
  endfunction

  function automatic int unsigned outstanding_for(int slice);
    int unsigned count;
    count = 0;
    foreach (outstanding[key])
      if (requests[outstanding[key]].slice == slice)
        count++;
    return count;
  endfunction

  function automatic void report_outstanding(int limit);
    int shown;
    shown = 0;
    foreach (outstanding[key]) begin
      if (shown < limit) begin
        int id;
        id = outstanding[key];
        $display("  unanswered: word %h slice %0d opcode %0d accepted at %0.3f ns, %s", requests[id].address,
                 requests[id].slice, requests[id].opcode, requests[id].accept_time,
                 requests[id].state == RQ_PENDING ? "in no update" :
                 requests[id].state == RQ_SKIPPED ? "skipped by a later update" :
                 updates[requests[id].update].state == UP_SENT ? "update unanswered by the fabric" :
                 updates[requests[id].update].state == UP_APPLIED ? "update applied" :
                 updates[requests[id].update].state == UP_FAILED ? "update failed" : "update discarded");
      end
      shown++;
    end
  endfunction

endpackage
