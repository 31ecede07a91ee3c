import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import acu_model as model  # noqa: E402


def load(name):
    return json.loads((ROOT / "tests" / "cases" / name).read_text())


def number(text):
    return int(text, 0)


HASH = load("model_hash.json")
LOW_BYTE = load("model_low_byte.json")
PREFIX = load("model_prefix.json")
WORDS = load("model_words.json")
GROUPING = load("model_grouping.json")
RUNS = load("model_runs.json")
DRAIN = load("model_drain.json")


def request_of(case):
    return model.Request(case["opcode"], number(case["source"]), number(case["tag"]),
                         number(case["address"]), number(case["operand"]))


# hash

@pytest.mark.parametrize("case", HASH["hash"], ids=lambda c: c["address"])
def test_hash(case):
    address = number(case["address"])
    assert model.hash_index(address) == number(case["index"])
    assert model.set_of(address) == case["set"]
    assert model.slice_of(address) == case["slice"]
    assert model.address_tag(address) == number(case["tag"])


def test_one_set():
    group = HASH["one_set"]
    for text in group["addresses"]:
        address = number(text)
        assert (model.set_of(address), model.slice_of(address)) == (group["set"], group["slice"])


@pytest.mark.parametrize("case", HASH["entry"], ids=lambda c: str(c["entry"]))
def test_entry_index(case):
    assert model.entry_index(case["way"], case["set"]) == case["entry"]


@pytest.mark.parametrize("case", LOW_BYTE["low_byte"],
                         ids=lambda c: f"{c['tag']}-{c['set']}-{c['slice']}")
def test_low_byte(case):
    tag = number(case["tag"])
    byte = model.low_byte(tag, case["set"], case["slice"])
    assert byte == number(case["low_byte"])

    address = model.rebuild_address(tag, case["set"], case["slice"])
    assert address == tag << 8 | byte
    assert (model.set_of(address), model.slice_of(address)) == (case["set"], case["slice"])


def test_low_byte_needs_slice_index():
    assert model.rebuild_address(0, 0, 1) == 1
    assert model.rebuild_address(0, 0, 0) == 0


# operations

@pytest.mark.parametrize("case", PREFIX["prefix"], ids=lambda c: c["name"])
def test_prefix(case):
    opcode = case["opcode"]
    old = number(case["old"])
    operands = [number(x) for x in case["operands"]]
    assert model.exclusive_prefix(opcode, old, operands) == [number(x) for x in case["values"]]

    combined = model.combine(opcode, operands)
    assert combined == number(case["combined"])
    assert model.apply(opcode, old, combined) == number(case["new"])

    requests = [model.Request(opcode, 1, i, 0x10, x) for i, x in enumerate(operands)]
    values, final = model.serial_values(old, requests)
    assert values == [number(x) for x in case["values"]]
    assert final == number(case["new"])


# words

@pytest.mark.parametrize("case", WORDS["request"], ids=lambda c: c["word"])
def test_request_word(case):
    request = request_of(case)
    word = number(case["word"])
    assert model.request_word(request) == word
    assert model.decode_request(word) == request
    assert model.decode_request(word | 0x7F << 153) == request

    slice_word = model.slice_request_word(request)
    assert slice_word >> 153 == case["set"]
    assert slice_word & ((1 << 153) - 1) == word


@pytest.mark.parametrize("case", WORDS["update"], ids=lambda c: c["word"])
def test_update_word(case):
    update = model.Update(case["entry"], case["opcode"], number(case["address"]), number(case["operand"]))
    word = number(case["word"])
    assert model.update_word(update) == word
    assert model.decode_update(word) == update
    with pytest.raises(ValueError):
        model.decode_update(word | 1 << 121)


@pytest.mark.parametrize("case", WORDS["memory_response"], ids=lambda c: c["word"])
def test_memory_response_word(case):
    word = model.memory_response_word(case["error"], case["entry"], number(case["old"]))
    assert word == number(case["word"])


@pytest.mark.parametrize("case", WORDS["response"], ids=lambda c: c["word"])
def test_response_word(case):
    response = model.Response(case["error"], number(case["source"]), number(case["tag"]),
                              number(case["value"]))
    word = number(case["word"])
    assert model.response_word(response) == word
    assert model.decode_response(word) == response


def test_error_response():
    case = WORDS["error_entry"]
    records = [model.Request(model.FETCH_ADD, number(r["source"]), number(r["tag"]), 0x10,
                             number(r["operand"])) for r in case["records"]]
    responses = model.error_responses(records)
    assert [model.response_word(r) for r in responses] == [number(w) for w in case["words"]]
    assert all(r.error == 1 and r.value == 0 for r in responses)


def test_field_ranges():
    with pytest.raises(ValueError):
        model.hash_index(1 << 48)
    with pytest.raises(ValueError):
        model.low_byte(0, 32, 0)
    with pytest.raises(ValueError):
        model.entry_index(4, 0)
    with pytest.raises(ValueError):
        model.apply(4, 0, 0)


# grouping

@pytest.mark.parametrize("case", GROUPING["grouping"], ids=lambda c: c["name"])
def test_grouping(case):
    address = number(GROUPING["address"])
    requests = [model.Request(op, 1, i, address, number(x)) for i, (op, x) in enumerate(case["requests"])]
    updates = [model.Update(2, op, address, number(x)) for op, x in case["updates"]]
    expected = [tuple(runs) for runs in case["runs"]]
    assert list(model.groupings(requests, updates, case["degree"])) == expected
    assert model.is_legal_grouping(requests, updates, case["degree"]) == bool(expected)
    if not expected:
        with pytest.raises(model.GroupingError):
            model.check_grouping(requests, updates, case["degree"])


def test_update_of_an_entry():
    records = [model.Request(model.MIN, 1, i, 0x10, x) for i, x in enumerate([9, 4, 4])]
    assert model.update_for(34, records) == model.Update(34, model.MIN, 0x10, 4)
    with pytest.raises(model.GroupingError):
        model.update_for(34, records + [model.Request(model.OR, 1, 3, 0x10, 4)])


# transaction level

@pytest.mark.parametrize("case", RUNS["runs"], ids=lambda c: c["name"])
def test_run(case):
    requests = [request_of(r) for r in case["requests"]]
    updates = [model.Update(u["entry"], u["opcode"], number(u["address"]), number(u["operand"]))
               for u in case["updates"]]
    outcomes = [model.Outcome(u["outcome"]) for u in case["updates"]]
    memory = {number(a): number(v) for a, v in case["memory"].items()}

    responses, final = model.run(requests, updates, outcomes, memory, case["degree"])
    assert [(r.error, r.value) for r in responses] == [(e, number(v)) for e, v in case["responses"]]
    assert [(r.source, r.tag) for r in responses] == [(q.source, q.tag) for q in requests]
    assert final == {number(a): number(v) for a, v in case["final"].items()}

    if all(o == model.Outcome.APPLIED for o in outcomes):
        for address in {q.address for q in requests}:
            mine = [i for i, q in enumerate(requests) if q.address == address]
            values, last = model.serial_values(memory.get(address, 0), [requests[i] for i in mine])
            assert [responses[i].value for i in mine] == values
            assert final[address] == last


def test_run_rejects_illegal_grouping():
    requests = [model.Request(model.FETCH_ADD, 1, i, 0x10, 1) for i in range(5)]
    updates = [model.Update(2, model.FETCH_ADD, 0x10, 5)]
    with pytest.raises(model.GroupingError):
        model.run(requests, updates, [model.Outcome.APPLIED])


# slice input queue

HELD_SET = 9


def queued(set_index, number, tag=0):
    # the tag byte cancels in the hash, so every word here is in slice 0
    address = tag << 8 | ((set_index << 3) ^ tag)
    return model.Request(model.FETCH_ADD, 1, number, address, 1)


def stream(first, last, skip=()):
    """One request per edge to sets other than the held one, numbered from 100."""
    sets = [s for s in range(32) if s != HELD_SET]
    return {edge: queued(sets[edge % len(sets)], 100 + edge)
            for edge in range(first, last + 1) if edge not in skip}


def drive(arrivals, busy_until, edges=80, depth=10):
    """Issue and success edges of each request, and its victim closes.

    A set in busy_until has no FREE way at a lookup decided up to that edge,
    and its registered FREE-way bit rises one edge later.
    """
    queue = model.InputQueue(depth)
    issues = {}
    successes = {}
    victims = {}
    for edge in range(edges):
        free = {s for s in range(32) if edge > busy_until.get(s, -1) + 1}
        outcome = None
        looking = queue.lookup
        if looking is not None and edge <= busy_until.get(looking.set, -1):
            number = looking.request.tag
            victims[number] = victims.get(number, 0) + (not looking.victim)
            outcome = model.SendBack(victim=not looking.victim)
        elif looking is not None:
            successes[looking.request.tag] = edge
        issued = queue.edge(arrivals.get(edge), outcome, free)
        if issued is not None:
            issues.setdefault(issued.request.tag, []).append(edge)
    return issues, successes, victims


def assert_stream_flows(arrivals, issues, successes):
    for edge, request in arrivals.items():
        if request.tag >= 100:
            assert len(issues[request.tag]) == 1
            assert successes[request.tag] - edge <= 3


def test_blocked_set_holds_back_only_itself():
    first = queued(HELD_SET, 0)
    arrivals = {2: first, **stream(3, 30)}
    issues, successes, victims = drive(arrivals, {HELD_SET: 40})

    assert_stream_flows(arrivals, issues, successes)
    assert issues[0] == [3, 42]
    assert successes[0] == 43
    assert victims[0] == 1


def test_word_keeps_its_order_across_a_send_back():
    first = queued(HELD_SET, 0, tag=0x11)
    later = queued(HELD_SET, 1, tag=0x11)
    arrivals = {2: first, **stream(3, 20, skip={8}), 8: later}
    issues, successes, victims = drive(arrivals, {HELD_SET: 30})

    assert_stream_flows(arrivals, issues, successes)
    assert successes[0] < successes[1]
    assert min(issues[1]) > successes[0]
    assert victims == {0: 1}


def test_arrival_in_the_cycle_of_a_send_back():
    first = queued(HELD_SET, 0, tag=0x11)
    later = queued(HELD_SET, 1, tag=0x11)
    arrivals = {2: first, 3: queued(0, 100), 4: later, **stream(5, 20)}
    issues, successes, victims = drive(arrivals, {HELD_SET: 30})

    assert issues[0][0] == 3
    assert_stream_flows(arrivals, issues, successes)
    assert successes[0] < successes[1]
    assert min(issues[1]) > successes[0]


def test_arrival_in_the_cycle_of_a_success():
    first = queued(HELD_SET, 0, tag=0x11)
    later = queued(HELD_SET, 1, tag=0x22)
    arrivals = {2: first, **stream(3, 30, skip={23}), 23: later}
    issues, successes, victims = drive(arrivals, {HELD_SET: 20})

    assert successes[0] == 23
    assert_stream_flows(arrivals, issues, successes)
    assert len(issues[1]) == 1
    assert successes[1] - 23 <= 3


# register file

def drained_registers():
    registers = model.RegisterFile()
    registers.write(model.CONTROL, 0)
    registers.write(model.TIMEOUT, 7)
    registers.write(model.DRAIN, 1)
    registers.counters[3][2] = 11
    return registers


def test_identifier():
    case = DRAIN["identifier"]
    value = model.RegisterFile().read(model.ID)
    assert value == number(case["value"])
    assert value >> 8 == number(case["name"])
    assert value & 0xFF == number(case["revision"])


@pytest.mark.parametrize("case", DRAIN["reset"], ids=lambda c: c["name"])
def test_register_reset_value(case):
    assert model.RegisterFile().read(number(case["address"])) == number(case["value"])


@pytest.mark.parametrize("case", DRAIN["writes"], ids=lambda c: f"{c['address']}-{c['data']}")
def test_register_write(case):
    registers = model.RegisterFile()
    registers.write(number(case["address"]), number(case["data"]))
    assert registers.read(number(case["address"])) == number(case["value"])


def test_drain_reads_back():
    registers = model.RegisterFile()
    registers.write(0x0010, 1)
    assert registers.read(0x0010) == 1
    assert registers.drain == 1
    registers.write(0x0010, 0)
    assert registers.read(0x0010) == 0
    assert registers.drain == 0


def test_control_keeps_its_reserved_bits_out_of_drain():
    registers = model.RegisterFile()
    port = model.RequestPort(registers, ready=True)
    taken = [port.edge(True, write=(model.CONTROL, 0xFFFFFFFF) if edge == 2 else None)
             for edge in range(8)]
    assert all(taken)
    assert registers.read(model.CONTROL) == 1
    assert registers.read(model.DRAIN) == 0


@pytest.mark.parametrize("case", DRAIN["busy"], ids=lambda c: f"{c['slices']}-{c['top']}")
def test_busy_with_top_bit(case):
    registers = model.RegisterFile()
    registers.slice_busy = number(case["slices"])
    registers.top_busy = case["top"]
    value = registers.read(model.BUSY)
    assert value == number(case["value"])
    assert value >> 9 == 0
    assert (value == 0) == (registers.slice_busy == 0 and registers.top_busy == 0)


def test_counters():
    registers = model.RegisterFile()
    for k in range(model.SLICES):
        for index in range(len(model.COUNTERS)):
            registers.counters[k][index] = k * 16 + index + 1
    for k in range(model.SLICES):
        for index in range(len(model.COUNTERS)):
            address = model.COUNTER_BASE + 0x20 * k + 4 * index
            registers.write(address, 0)
            assert registers.read(address) == k * 16 + index + 1


@pytest.mark.parametrize("address", DRAIN["unmapped"])
def test_unmapped_address(address):
    registers = model.RegisterFile()
    registers.counters = [[0xFFFFFFFF] * len(model.COUNTERS) for _ in range(model.SLICES)]
    registers.write(number(address), 0xFFFFFFFF)
    assert registers.read(number(address)) == 0
    for case in DRAIN["reset"]:
        assert registers.read(number(case["address"])) == number(case["value"])


def test_drain_is_not_unmapped():
    assert "0x0010" not in DRAIN["unmapped"]
    registers = model.RegisterFile()
    registers.write(model.DRAIN, 0xFFFFFFFF)
    assert registers.read(model.DRAIN) == 1


def test_core_reset_clears_drain():
    registers = drained_registers()
    registers.core_reset()
    for case in DRAIN["reset"]:
        assert registers.read(number(case["address"])) == number(case["value"])
    assert registers.read(0x0168) == 0


def test_register_reset_keeps_drain():
    registers = drained_registers()
    registers.register_reset()
    assert registers.read(model.DRAIN) == 1
    assert registers.read(model.CONTROL) == 0
    assert registers.read(model.TIMEOUT) == 7
    assert registers.read(0x0168) == 11


# request port under drain

EDGES = 16


@pytest.mark.parametrize("case", DRAIN["edges"], ids=lambda c: c["name"])
def test_drain_edges(case):
    offers = set(range(EDGES)) if case["offers"] == "every" else set(case["offers"])
    taken = model.drained_edges(offers, case["drain"], case["clear"], EDGES, set(case["no_room"]))
    assert taken == case["taken"]

    during = [edge for edge in taken if edge > case["drain"]
              and (case["clear"] is None or edge <= case["clear"] + 1)]
    assert during in ([], [case["drain"] + 1])


@pytest.mark.parametrize("drain_edge", [0, 3, 10])
def test_last_request_before_the_acknowledge(drain_edge):
    clocks = DRAIN["clocks"]
    acknowledge = drain_edge * clocks["core_period_ps"] + clocks["acknowledge_reg_cycles"] * clocks["reg_period_ps"]
    taken = model.drained_edges(set(range(64)), drain_edge)
    assert max(taken) == drain_edge + 1
    assert max(taken) * clocks["core_period_ps"] < acknowledge


def test_drain_is_cleared_by_a_core_reset():
    registers = model.RegisterFile()
    port = model.RequestPort(registers, ready=True)
    assert port.edge(True, write=(model.DRAIN, 1))
    assert port.edge(True)
    assert not port.edge(True)

    port.core_reset()
    assert registers.read(model.DRAIN) == 0
    assert not port.edge(True, room=False)
    assert not port.edge(True)
    assert port.edge(True)


def test_drain_holds_across_a_register_reset():
    registers = model.RegisterFile()
    port = model.RequestPort(registers, ready=True)
    port.edge(False, write=(model.DRAIN, 1))
    port.edge(False)

    registers.register_reset()
    assert registers.read(model.DRAIN) == 1
    assert not any(port.edge(True) for _ in range(8))


def test_drain_rejects_a_clear_before_the_set():
    with pytest.raises(ValueError):
        model.drained_edges({1}, 5, 5)
