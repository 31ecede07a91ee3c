from dataclasses import dataclass
from enum import Enum

FETCH_ADD = 0
AND = 1
OR = 2
MIN = 3
OPCODES = (FETCH_ADD, AND, OR, MIN)

WORD_MASK = (1 << 64) - 1
ADDRESS_BITS = 48
SLICES = 8
SETS = 32
WAYS = 4
COMBINE_DEGREE = 4


@dataclass(frozen=True)
class Request:
    opcode: int
    source: int
    tag: int
    address: int
    operand: int


@dataclass(frozen=True)
class Update:
    entry: int
    opcode: int
    address: int
    operand: int


@dataclass(frozen=True)
class Response:
    error: int
    source: int
    tag: int
    value: int


class Outcome(Enum):
    APPLIED = "applied"
    DROPPED = "dropped"
    FAILED = "failed"


class GroupingError(ValueError):
    pass


def _check(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value:#x} does not fit in {bits} bits")
    return value


# address hash

def hash_index(address):
    _check(address, ADDRESS_BITS, "address")
    index = 0
    for shift in range(0, ADDRESS_BITS, 8):
        index ^= (address >> shift) & 0xFF
    return index


def set_of(address):
    return hash_index(address) >> 3


def slice_of(address):
    return hash_index(address) & 0x7


def address_tag(address):
    _check(address, ADDRESS_BITS, "address")
    return address >> 8


def low_byte(tag, set_index, slice_index):
    _check(tag, 40, "address tag")
    _check(set_index, 5, "set")
    _check(slice_index, 3, "slice index")
    byte = (set_index << 3) | slice_index
    for shift in range(0, 40, 8):
        byte ^= (tag >> shift) & 0xFF
    return byte


def rebuild_address(tag, set_index, slice_index):
    return (tag << 8) | low_byte(tag, set_index, slice_index)


def entry_index(way, set_index):
    _check(way, 2, "way")
    _check(set_index, 5, "set")
    return way * SETS + set_index


# operations

def apply(opcode, value, operand):
    if opcode == FETCH_ADD:
        return (value + operand) & WORD_MASK
    if opcode == AND:
        return value & operand
    if opcode == OR:
        return value | operand
    if opcode == MIN:
        return min(value, operand)
    raise ValueError(f"opcode {opcode} is not one of {OPCODES}")


def combine(opcode, operands):
    if not operands:
        raise ValueError("an entry holds at least one record")
    result = operands[0]
    for operand in operands[1:]:
        result = apply(opcode, result, operand)
    return result


def exclusive_prefix(opcode, old, operands):
    values = []
    value = old
    for operand in operands:
        values.append(value)
        value = apply(opcode, value, operand)
    return values


def serial_values(initial, requests):
    values = []
    value = initial
    for request in requests:
        values.append(value)
        value = apply(request.opcode, value, request.operand)
    return values, value


# words

def request_word(request):
    return (_check(request.opcode, 2, "opcode") << 151
            | _check(request.source, 24, "source") << 127
            | _check(request.tag, 15, "tag") << 112
            | _check(request.address, 48, "address") << 64
            | _check(request.operand, 64, "operand"))


def decode_request(word):
    _check(word, 160, "request word")
    return Request(opcode=(word >> 151) & 0x3,
                   source=(word >> 127) & 0xFFFFFF,
                   tag=(word >> 112) & 0x7FFF,
                   address=(word >> 64) & 0xFFFFFFFFFFFF,
                   operand=word & WORD_MASK)


def slice_request_word(request):
    return set_of(request.address) << 153 | request_word(request)


def update_word(update):
    return (_check(update.entry, 7, "entry") << 114
            | _check(update.opcode, 2, "opcode") << 112
            | _check(update.address, 48, "address") << 64
            | _check(update.operand, 64, "operand"))


def decode_update(word):
    _check(word, 128, "update word")
    if word >> 121:
        raise ValueError("reserved update bits 127:121 must be 0")
    return Update(entry=(word >> 114) & 0x7F,
                  opcode=(word >> 112) & 0x3,
                  address=(word >> 64) & 0xFFFFFFFFFFFF,
                  operand=word & WORD_MASK)


def memory_response_word(error, entry, old):
    return (_check(error, 1, "error") << 71
            | _check(entry, 7, "entry") << 64
            | _check(old, 64, "old value"))


def response_word(response):
    return (_check(response.error, 1, "error") << 103
            | _check(response.source, 24, "source") << 79
            | _check(response.tag, 15, "tag") << 64
            | _check(response.value, 64, "value"))


def decode_response(word):
    _check(word, 104, "response word")
    return Response(error=word >> 103,
                    source=(word >> 79) & 0xFFFFFF,
                    tag=(word >> 64) & 0x7FFF,
                    value=word & WORD_MASK)


# one entry

def update_for(entry, records):
    opcode = records[0].opcode
    address = records[0].address
    if any(r.opcode != opcode or r.address != address for r in records):
        raise GroupingError("an entry holds records of one address and one opcode")
    return Update(entry, opcode, address, combine(opcode, [r.operand for r in records]))


def entry_responses(records, old):
    values = exclusive_prefix(records[0].opcode, old, [r.operand for r in records])
    return [Response(0, r.source, r.tag, v) for r, v in zip(records, values)]


def error_responses(records):
    return [Response(1, r.source, r.tag, 0) for r in records]


# grouping

def groupings(requests, updates, degree=COMBINE_DEGREE):
    """Yield every split of the requests into runs, one run per update, that is legal."""
    if not 2 <= degree <= 4:
        raise ValueError("COMBINE_DEGREE is 2 to 4")

    def fits(start, count, update):
        run = requests[start:start + count]
        return (all(r.opcode == update.opcode and r.address == update.address for r in run)
                and combine(update.opcode, [r.operand for r in run]) == update.operand)

    def split(start, index):
        if index == len(updates):
            if start == len(requests):
                yield ()
            return
        for count in range(1, degree + 1):
            if start + count > len(requests):
                break
            if fits(start, count, updates[index]):
                for rest in split(start + count, index + 1):
                    yield (count,) + rest

    return split(0, 0)


def check_grouping(requests, updates, degree=COMBINE_DEGREE):
    for runs in groupings(requests, updates, degree):
        return runs
    raise GroupingError(f"{len(updates)} updates are no legal grouping of {len(requests)} requests")


def is_legal_grouping(requests, updates, degree=COMBINE_DEGREE):
    try:
        check_grouping(requests, updates, degree)
    except GroupingError:
        return False
    return True


# transaction level

def run(requests, updates, outcomes, memory=None, degree=COMBINE_DEGREE):
    """Responses and final memory for requests in acceptance order.

    updates are in the channel's issue order, with one Outcome each: APPLIED
    (old value returned and used), DROPPED (applied by the fabric, response
    dropped by the slice) or FAILED (never applied).
    """
    if len(updates) != len(outcomes):
        raise ValueError("one outcome per update")
    memory = dict(memory or {})

    records = [None] * len(updates)
    for address in dict.fromkeys(r.address for r in requests):
        mine = [i for i, r in enumerate(requests) if r.address == address]
        theirs = [k for k, u in enumerate(updates) if u.address == address]
        runs = check_grouping([requests[i] for i in mine], [updates[k] for k in theirs], degree)
        start = 0
        for k, count in zip(theirs, runs):
            records[k] = mine[start:start + count]
            start += count
    if None in records:
        raise GroupingError("an update matches no accepted request")

    responses = [None] * len(requests)
    for k, (update, outcome) in enumerate(zip(updates, outcomes)):
        entry = [requests[i] for i in records[k]]
        old = memory.get(update.address, 0)
        if outcome in (Outcome.APPLIED, Outcome.DROPPED):
            memory[update.address] = apply(update.opcode, old, update.operand)
        if outcome == Outcome.APPLIED:
            answers = entry_responses(entry, old)
        else:
            answers = error_responses(entry)
        for index, answer in zip(records[k], answers):
            responses[index] = answer
    return responses, memory


# slice input queue

@dataclass(eq=False)
class Slot:
    request: Request
    set: int
    blocked: bool = False
    holding: bool = False
    victim: bool = False
    room: bool = False


@dataclass(frozen=True)
class SendBack:
    victim: bool = False
    room: bool = False


class InputQueue:
    """Issue order of one slice's input queue, one call of edge() per CORE_CLK edge."""

    def __init__(self, depth):
        self.depth = depth
        self.slots = []
        self.lookup = None

    @property
    def credits(self):
        return self.depth - len(self.slots)

    def eligible(self, slot, free_sets, room):
        if slot is self.lookup:
            return False
        if not slot.blocked:
            return True
        if slot.holding:
            return room if slot.room else slot.set in free_sets
        return False

    def edge(self, arrival=None, outcome=None, free_sets=(), room=True, close=False):
        """Advance one edge and return the slot that enters the lookup stage.

        outcome is the decision on the request in the lookup stage: None for
        a lookup that succeeds, a SendBack otherwise. free_sets and room are
        the registered wake-up bits as seen before the edge. close gives the
        edge's lookup slot to a timeout close.
        """
        choice = None
        if not close:
            choice = next((s for s in self.slots if self.eligible(s, free_sets, room)), None)

        # an arrival takes the next-state rule of the slots of its set
        if arrival is not None:
            if len(self.slots) == self.depth:
                raise OverflowError("a request arrives with every slot taken")
            set_index = set_of(arrival.address)
            held = any(s.blocked and s.set == set_index for s in self.slots)
            self.slots.append(Slot(arrival, set_index, blocked=held))

        done, self.lookup = self.lookup, None
        if done is not None and outcome is None:
            self.slots.remove(done)
            if done.holding:
                for slot in self.slots:
                    if slot.set == done.set:
                        slot.blocked = False
        elif done is not None:
            for slot in self.slots:
                if slot.set == done.set:
                    slot.blocked = True
            done.holding = True
            done.victim = done.victim or outcome.victim
            done.room = outcome.room
            if choice is not None and choice.set == done.set:
                choice = None

        self.lookup = choice
        return choice


# register file

ID = 0x0000
CONTROL = 0x0004
TIMEOUT = 0x0008
BUSY = 0x000C
DRAIN = 0x0010
COUNTER_BASE = 0x0100
COUNTERS = ("requests", "opens", "merges", "updates", "timeouts")

IDENTIFIER = 0x41435502


def counter_at(address):
    """(slice, counter) read at a register address, or None."""
    if address & 0x3 or address >> 8 != COUNTER_BASE >> 8:
        return None
    index = (address >> 2) & 0x7
    if index >= len(COUNTERS):
        return None
    return (address >> 5) & 0x7, index


class RegisterFile:
    """Registers of release 1.2 as seen at the register port.

    slice_busy, top_busy and counters are the status that the core drives,
    and are set by the caller.
    """

    def __init__(self):
        self.slice_busy = 0
        self.top_busy = 0
        self.core_reset()

    def core_reset(self):
        self.combine_enable = 1
        self.timeout = 0x20
        self.drain = 0
        self.counters = [[0] * len(COUNTERS) for _ in range(SLICES)]

    def register_reset(self):
        # the register file is on CORE_CLK, so this reset clears only the
        # REG_CLK side of the port and leaves every register as it was
        pass

    def read(self, address):
        _check(address, 16, "register address")
        if address == ID:
            return IDENTIFIER
        if address == CONTROL:
            return self.combine_enable
        if address == TIMEOUT:
            return self.timeout
        if address == BUSY:
            return _check(self.top_busy, 1, "top busy") << 8 | _check(self.slice_busy, 8, "slice busy")
        if address == DRAIN:
            return self.drain
        counter = counter_at(address)
        if counter is not None:
            slice_index, index = counter
            return _check(self.counters[slice_index][index], 32, "counter")
        return 0

    def write(self, address, data):
        _check(address, 16, "register address")
        _check(data, 32, "write data")
        if address == CONTROL:
            self.combine_enable = data & 0x1
        elif address == TIMEOUT:
            self.timeout = data & 0xFF or 1
        elif address == DRAIN:
            self.drain = data & 0x1


# request port under drain

class RequestPort:
    """req_ready edge by edge, one call of edge() per CORE_CLK edge."""

    def __init__(self, registers, ready=False):
        self.registers = registers
        self.ready = ready

    def core_reset(self):
        self.ready = False
        self.registers.core_reset()

    def edge(self, offered, room=True, write=None):
        """Advance one edge and return whether the offered request is taken.

        offered is req_valid in the cycle before the edge. room is the rule
        of req_ready without drain, as the register samples it at this edge.
        write is an (address, data) pair that the register file performs at
        this edge.
        """
        taken = offered and self.ready

        # the register samples drain as it was before this edge's write
        self.ready = room and not self.registers.drain
        if write is not None:
            self.registers.write(*write)
        return taken


def drained_edges(offers, drain_edge, clear_edge=None, edges=64, no_room=()):
    """Edges of offers at which a request is taken, with drain set at drain_edge.

    The port is out of reset and ready before the first edge. drain becomes 1
    at drain_edge and, if clear_edge is given, returns to 0 there. no_room
    lists the edges at which req_ready's own rule samples low.
    """
    if clear_edge is not None and clear_edge <= drain_edge:
        raise ValueError("drain is cleared after it is set")
    port = RequestPort(RegisterFile(), ready=True)
    taken = []
    for edge in range(edges):
        write = None
        if edge == drain_edge:
            write = (DRAIN, 1)
        elif edge == clear_edge:
            write = (DRAIN, 0)
        if port.edge(edge in offers, edge not in no_room, write):
            taken.append(edge)
    return taken
