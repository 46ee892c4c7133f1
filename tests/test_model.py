# =============================================================================
# test_model.py : unit tests of the Pilica-ILM reference model
# =============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import secded                                          # noqa: E402
from model.block import Block                                     # noqa: E402
from model.lookup import (KIND_DROP, KIND_FORWARD, KIND_PUNT,     # noqa: E402
                          KIND_RESPONSE, LaneState, classify, lookup, lse,
                          make_window, window_entries)
from model.tables import (CMD_RAW_WRITE, CMD_READ, CMD_WRITE,     # noqa: E402
                          OP_LOCAL, OP_POP, OP_RESERVED, OP_SWAP, TABLE_BINDING,
                          TABLE_MODE, TABLE_NODE, TABLE_RANGE, AdjacencyEntry,
                          BindingEntry, Command, ModeRegister, NodeEntry,
                          RangeRegister, config_stack, max_bind_labels)

NODE_BASE = 0x10000
ADJ_BASE = 0x20000
BIND_BASE = 0x30000
HANDLE = 0x00C0FFEE

CODES = {"node": secded.NODE, "adjacency": secded.ADJACENCY,
         "binding3": secded.binding(3), "binding4": secded.binding(4),
         "binding5": secded.binding(5)}


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def lane_state(nodes=None, adjacencies=None, bindings=None, labels=4, mode=None):
    state = LaneState()
    state.ranges = [RangeRegister(NODE_BASE, 512), RangeRegister(ADJ_BASE, 256),
                    RangeRegister(BIND_BASE, 256)]
    state.mode = mode or ModeRegister()
    for index, entry in (nodes or {}).items():
        word = entry if isinstance(entry, int) else entry.word()
        for copy in state.node:
            copy[index] = word
    for index, entry in (adjacencies or {}).items():
        word = entry if isinstance(entry, int) else entry.word()
        for copy in state.adjacency:
            copy[index] = word
    for index, entry in (bindings or {}).items():
        state.binding[index] = entry if isinstance(entry, int) else entry.word(labels)
    return state


def window(*entries):
    return make_window(list(entries) + [0] * (8 - len(entries)))


def run(state, entries, depth=None, lane=0, labels=4):
    depth = len(entries) if depth is None else depth
    return lookup(window(*entries), depth, state, labels, lane, HANDLE)


def assert_kept(result, entries, depth, kind, reason, flags=0):
    """A punt or drop returns the received window unchanged."""
    assert result.kind == kind
    assert result.flags == flags | reason
    assert result.stack == window(*entries)
    assert result.depth == depth
    assert result.strip == 0
    assert result.next_hop == 0
    assert result.handle == HANDLE


def flip(word, *positions):
    for position in positions:
        word ^= 1 << position
    return word


def covered_bits(code):
    return [bit for bit in range(128) if code.covered >> bit & 1]


SWAP = NodeEntry(out_label=0x7777, next_hop=0x0101, op=OP_SWAP)
POP = NodeEntry(next_hop=0x0202, op=OP_POP)
LOCAL = NodeEntry(op=OP_LOCAL)
LOCAL_PIPE = NodeEntry(op=OP_LOCAL, ttl_pipe=1, tc_pipe=1)
ADJ = AdjacencyEntry(next_hop=0x0303)
BIND = BindingEntry(labels=(0x11111, 0x22222), next_hop=0x0404)


# ---------------------------------------------------------------------------
# SEC-DED code
# ---------------------------------------------------------------------------

def test_column_sequence():
    assert secded.columns(12) == [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17]


@pytest.mark.parametrize("name, data_bits, check_lsb, parity", [
    ("node", 57, 57, 63), ("adjacency", 26, 26, 31),
    ("binding3", 78, 120, 127), ("binding4", 98, 120, 127), ("binding5", 118, 120, 127)])
def test_word_layout(name, data_bits, check_lsb, parity):
    code = CODES[name]
    assert code.data_bits == data_bits
    assert code.check_lsb == check_lsb
    assert code.parity_bit == parity
    assert code.check_lsb + code.check_bits == parity


def test_check_bits_by_column():
    # data bit 0 has column 3, so it sets c0 and c1; data bit 1 (column 5) sets c0 and c2
    assert secded.NODE.encode(1) == 1 | 0b011 << 57 | 1 << 63
    assert secded.NODE.encode(2) == 2 | 0b101 << 57 | 1 << 63
    assert secded.ADJACENCY.encode(1 << 25) == 1 << 25 | 31 << 26 | 0 << 31


@pytest.mark.parametrize("name", CODES)
def test_every_single_error(name):
    code = CODES[name]
    rng = random.Random(name)
    for _ in range(3):
        data = rng.getrandbits(code.data_bits)
        word = code.encode(data)
        assert (word & code.covered).bit_count() % 2 == 0
        assert code.decode(word) == (secded.NONE, data)
        for bit in covered_bits(code):
            assert code.decode(flip(word, bit)) == (secded.SINGLE, data), bit
            assert code.flags(flip(word, bit)) == 0x80


@pytest.mark.parametrize("name", CODES)
def test_double_errors(name):
    code = CODES[name]
    rng = random.Random(name + "double")
    positions = covered_bits(code)
    for _ in range(300):
        data = rng.getrandbits(code.data_bits)
        first, second = rng.sample(positions, 2)
        word = flip(code.encode(data), first, second)
        assert code.decode(word)[0] == secded.DOUBLE
        assert code.flags(word) == 0x40


def test_decoding_table_rows():
    code = secded.binding(3)
    data = 0x123456789ABCDEF012
    word = code.encode(data)
    assert code.decode(flip(word, 127)) == (secded.SINGLE, data)
    assert code.decode(flip(word, 123)) == (secded.SINGLE, data)
    assert code.decode(flip(word, 40)) == (secded.SINGLE, data)
    # syndrome 127 with odd parity is no column of the 78 data bits
    assert code.decode(word ^ 127 << 120)[0] == secded.DOUBLE
    assert code.decode(flip(word, 0, 1))[0] == secded.DOUBLE


def test_uncovered_binding_bits_ignored():
    code = secded.binding(3)
    word = code.encode(0xABCDE)
    assert code.decode(word | 1 << 119 | 1 << 78) == (secded.NONE, 0xABCDE)


# ---------------------------------------------------------------------------
# Entry formats
# ---------------------------------------------------------------------------

def test_node_bit_map():
    entry = NodeEntry(out_label=0xFFFFF, next_hop=0xABCD, op=2, valid=1,
                      ttl_pipe=1, tc_pipe=0, user=0x8001)
    data = entry.pack()
    assert data & 0xFFFFF == 0xFFFFF
    assert data >> 20 & 0xFFFF == 0xABCD
    assert data >> 36 & 3 == 2
    assert data >> 38 & 7 == 0b011
    assert data >> 41 == 0x8001
    assert NodeEntry.unpack(data) == entry


def test_adjacency_bit_map():
    entry = AdjacencyEntry(next_hop=0x1234, op=1, valid=1, ttl_pipe=0, tc_pipe=1, user=0x15)
    data = entry.pack()
    assert data == 0x1234 | 1 << 16 | 1 << 18 | 1 << 20 | 0x15 << 21
    assert AdjacencyEntry.unpack(data) == entry


@pytest.mark.parametrize("labels, next_hop_lsb, data_bits", [(3, 60, 78), (4, 80, 98), (5, 100, 118)])
def test_binding_bit_map(labels, next_hop_lsb, data_bits):
    entry = BindingEntry(labels=tuple(0x10001 + i for i in range(labels)),
                         next_hop=0xBEEF, ttl_pipe=1, tc_pipe=1)
    data = entry.pack(labels)
    for i in range(labels):
        assert data >> 20 * i & 0xFFFFF == 0x10001 + i
    assert data >> next_hop_lsb & 0xFFFF == 0xBEEF
    assert data >> next_hop_lsb + 16 & 1 == 1
    assert data >> next_hop_lsb + 17 & 1 == 1
    assert data.bit_length() == data_bits
    assert secded.binding(labels).data_bits == data_bits

    word = entry.word(labels)
    assert word >> data_bits & (1 << 120 - data_bits) - 1 == 0
    assert BindingEntry.unpack(word & (1 << data_bits) - 1, labels) == entry


def test_binding_list_length():
    assert BindingEntry(labels=(0x20, 3, 0x30)).pushed() == (0x20,)
    assert BindingEntry(labels=(3, 0x20)).pushed() == ()
    assert BindingEntry.unpack(BindingEntry(labels=(0x40,)).pack(5), 5).pushed() == (0x40,)


@pytest.mark.parametrize("labels", [3, 4, 5])
def test_max_bind_labels_parse(tmp_path, labels):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  localparam int MAX_BIND_LABELS = %d;\nendpackage\n" % labels)
    assert max_bind_labels(package) == labels


def test_max_bind_labels_rejects(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("  localparam int MAX_BIND_LABELS = 6;\n")
    with pytest.raises(ValueError):
        max_bind_labels(package)
    package.write_text("  localparam int OTHER = 4;\n")
    with pytest.raises(ValueError):
        max_bind_labels(package)


def test_max_bind_labels_of_rtl():
    assert 3 <= max_bind_labels() <= 5


def test_command_word():
    command = Command(op=CMD_READ, table=TABLE_BINDING, lane=2, copy=1, reserved=0x2A5, index=0x1FF)
    assert command.pack() == 2 << 30 | 2 << 27 | 2 << 25 | 1 << 24 | 0x2A5 << 9 | 0x1FF
    assert Command.unpack(command.pack()) == command
    assert Command(op=3).bad
    assert Command(table=5).bad and Command(table=7).bad
    assert Command(table=TABLE_RANGE, index=3).bad
    assert Command(table=TABLE_RANGE, index=0x1FF).bad
    assert not Command(table=TABLE_RANGE, index=0x106).bad


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def test_classification_order_and_bounds():
    ranges = [RangeRegister(NODE_BASE, 512), RangeRegister(NODE_BASE + 500, 256),
              RangeRegister(BIND_BASE, 256)]
    assert classify(0, ranges) == ("explicit_null", 0)
    assert classify(2, ranges) == ("explicit_null", 0)
    for label in [1] + list(range(3, 16)):
        assert classify(label, ranges)[0] == "reserved"
    assert classify(NODE_BASE - 1, ranges)[0] == "unmatched"
    assert classify(NODE_BASE, ranges) == ("node", 0)
    assert classify(NODE_BASE + 511, ranges) == ("node", 511)
    assert classify(NODE_BASE + 512, ranges) == ("adjacency", 12)
    assert classify(BIND_BASE + 255, ranges) == ("binding", 255)
    assert classify(BIND_BASE + 256, ranges)[0] == "unmatched"


def test_classification_clamps_size():
    ranges = [RangeRegister(0, 1023), RangeRegister(0x800, 511), RangeRegister(0x900, 0)]
    assert classify(5, ranges)[0] == "reserved"
    assert classify(16, ranges) == ("node", 16)
    assert classify(511, ranges) == ("node", 511)
    assert classify(512, ranges)[0] == "unmatched"
    assert classify(0x8FF, ranges) == ("adjacency", 255)
    assert classify(0x900, ranges)[0] == "unmatched"


def test_reset_ranges_match_nothing():
    ranges = [RangeRegister()] * 3
    for label in (16, 0x100, 0xFFFFF):
        assert classify(label, ranges)[0] == "unmatched"


# ---------------------------------------------------------------------------
# Resolution of L0
# ---------------------------------------------------------------------------

def test_l0_depth_reserved_on_lanes_1_to_3():
    entries = [lse(NODE_BASE, 1, 0, 64), lse(0x9999, 0, 1, 64)]
    state = lane_state({0: SWAP})
    for lane in (1, 2, 3):
        assert_kept(run(state, entries, 15, lane), entries, 15, KIND_DROP, 3)


def test_l0_depth_zero():
    entries = [lse(NODE_BASE, 1, 0, 64)]
    assert_kept(run(lane_state({0: SWAP}), entries, 0), entries, 0, KIND_PUNT, 1)


@pytest.mark.parametrize("depth", range(9, 15))
def test_l0_depth_bad(depth):
    entries = [lse(NODE_BASE, 1, 0, 64)] * 8
    assert_kept(run(lane_state({0: SWAP}), entries, depth), entries, depth, KIND_PUNT, 2)


@pytest.mark.parametrize("ttl", [0, 1])
def test_l0_ttl_expired_before_examination(ttl):
    damaged = flip(SWAP.word(), 3, 9)
    entries = [lse(NODE_BASE, 2, 0, ttl), lse(0x5000, 0, 1, 64)]
    assert_kept(run(lane_state({0: damaged}), entries), entries, 2, KIND_PUNT, 6)
    assert_kept(run(lane_state(), [lse(0, 0, 1, ttl)]), [lse(0, 0, 1, ttl)], 1, KIND_PUNT, 6)


@pytest.mark.parametrize("label", [1] + list(range(3, 16)))
def test_l0_reserved(label):
    entries = [lse(label, 0, 0, 64), lse(NODE_BASE, 0, 1, 64)]
    assert_kept(run(lane_state({0: SWAP}), entries), entries, 2, KIND_PUNT, 4)


def test_l0_unmatched():
    entries = [lse(0x40000, 0, 1, 64)]
    assert_kept(run(lane_state(), entries), entries, 1, KIND_PUNT, 5)


def test_l0_node_double_error():
    entries = [lse(NODE_BASE + 7, 0, 1, 64)]
    state = lane_state({7: flip(SWAP.word(), 0, 40)})
    assert_kept(run(state, entries), entries, 1, KIND_DROP, 10, 0x40)


def test_l0_node_not_valid_and_bad_op():
    entries = [lse(NODE_BASE + 7, 0, 1, 64)]
    state = lane_state({7: NodeEntry(out_label=0x7777, valid=0), 8: NodeEntry(op=OP_RESERVED)})
    assert_kept(run(state, entries), entries, 1, KIND_PUNT, 8)
    entries = [lse(NODE_BASE + 8, 0, 1, 64)]
    assert_kept(run(state, entries), entries, 1, KIND_PUNT, 9)


def test_l0_swap():
    below = lse(0x55555, 6, 1, 200)
    result = run(lane_state({5: SWAP}), [lse(NODE_BASE + 5, 3, 0, 59), below])
    assert result.kind == KIND_FORWARD
    assert result.stack == window(lse(0x7777, 3, 0, 58), below)
    assert (result.depth, result.strip, result.next_hop, result.flags) == (2, 2, 0x0101, 0)


def test_l0_swap_clears_entries_beyond_depth():
    junk = lse(0xFFFFF, 7, 1, 255)
    result = run(lane_state({5: SWAP}), [lse(NODE_BASE + 5, 3, 1, 59), junk, junk], depth=1)
    assert result.stack == window(lse(0x7777, 3, 1, 58))
    assert (result.depth, result.strip) == (1, 1)


@pytest.mark.parametrize("ttl_pipe, tc_pipe, top", [
    (0, 0, lse(0x22222, 3, 0, 58)), (1, 0, lse(0x22222, 3, 0, 64)),
    (0, 1, lse(0x22222, 1, 0, 58)), (1, 1, lse(0x22222, 1, 0, 64))])
def test_l0_pop_and_forward(ttl_pipe, tc_pipe, top):
    entry = NodeEntry(next_hop=0x0202, op=OP_POP, ttl_pipe=ttl_pipe, tc_pipe=tc_pipe)
    last = lse(0x33333, 0, 1, 9)
    result = run(lane_state({9: entry}), [lse(NODE_BASE + 9, 3, 0, 59), lse(0x22222, 1, 0, 64), last])
    assert result.kind == KIND_FORWARD
    assert result.stack == window(top, last)
    assert (result.depth, result.strip, result.next_hop, result.flags) == (2, 3, 0x0202, 0)


def test_l0_pop_and_forward_of_last_label():
    result = run(lane_state({9: POP}), [lse(NODE_BASE + 9, 3, 1, 59), lse(0x22222, 1, 0, 64)], depth=1)
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 0, 1, 0x0202)
    assert result.stack == 0 and result.flags == 0


@pytest.mark.parametrize("adjacency, reason, flags", [
    (flip(ADJ.word(), 2, 30), 10, 0x40), (AdjacencyEntry(valid=0), 8, 0),
    (AdjacencyEntry(op=0), 9, 0), (AdjacencyEntry(op=2), 9, 0), (AdjacencyEntry(op=3), 9, 0)])
def test_l0_adjacency_faults(adjacency, reason, flags):
    entries = [lse(ADJ_BASE + 1, 0, 0, 64), lse(0x44444, 0, 1, 64)]
    kind = KIND_DROP if reason == 10 else KIND_PUNT
    assert_kept(run(lane_state(adjacencies={1: adjacency}), entries), entries, 2, kind, reason, flags)


def test_l0_adjacency_pop():
    entry = AdjacencyEntry(next_hop=0x0303, tc_pipe=1)
    result = run(lane_state(adjacencies={1: entry}),
                 [lse(ADJ_BASE + 1, 5, 0, 100), lse(0x44444, 2, 1, 30)])
    assert result.stack == window(lse(0x44444, 2, 1, 99))
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 1, 2, 0x0303)


def test_l0_binding_push():
    rest = lse(0x44444, 2, 1, 30)
    result = run(lane_state(bindings={4: BIND}), [lse(BIND_BASE + 4, 5, 0, 100), rest])
    assert result.stack == window(lse(0x11111, 5, 0, 99), lse(0x22222, 5, 0, 99), rest)
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 3, 2, 0x0404)


@pytest.mark.parametrize("null", [0, 2])
def test_l0_explicit_null_is_uniform_local_pop(null):
    result = run(lane_state(adjacencies={1: ADJ}),
                 [lse(null, 5, 0, 59), lse(ADJ_BASE + 1, 1, 0, 64), lse(0x66666, 0, 1, 64)])
    assert result.stack == window(lse(0x66666, 5, 1, 58))
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 1, 3, 0x0303)


# ---------------------------------------------------------------------------
# Resolution of L1 after a local pop
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("top", [lse(NODE_BASE + 2, 4, 1, 9), lse(0, 4, 1, 9), lse(2, 4, 1, 9)])
def test_end_of_stack(top):
    junk = lse(NODE_BASE + 3, 7, 1, 0)
    state = lane_state({2: LOCAL, 3: flip(SWAP.word(), 1, 2)})
    result = run(state, [top, junk], depth=1)
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 0, 1, 0)
    assert result.flags == 0x20
    assert result.stack == 0


@pytest.mark.parametrize("ttl1", [0, 1])
def test_l1_ttl_expired_pipe(ttl1):
    entries = [lse(NODE_BASE + 2, 4, 0, 100), lse(NODE_BASE + 3, 0, 1, ttl1)]
    state = lane_state({2: LOCAL_PIPE, 3: SWAP})
    assert_kept(run(state, entries), entries, 2, KIND_PUNT, 6)


@pytest.mark.parametrize("null", [0, 2])
def test_l1_explicit_null(null):
    entries = [lse(NODE_BASE + 2, 4, 0, 100), lse(null, 0, 1, 64)]
    assert_kept(run(lane_state({2: LOCAL}), entries), entries, 2, KIND_PUNT, 7)
    entries = [lse(0, 4, 0, 100), lse(null, 0, 1, 64)]
    assert_kept(run(lane_state(), entries), entries, 2, KIND_PUNT, 7)


def test_l1_reserved_and_unmatched():
    entries = [lse(0, 4, 0, 100), lse(7, 0, 1, 64)]
    assert_kept(run(lane_state(), entries), entries, 2, KIND_PUNT, 4)
    entries = [lse(0, 4, 0, 100), lse(0x50000, 0, 1, 64)]
    assert_kept(run(lane_state(), entries), entries, 2, KIND_PUNT, 5)


@pytest.mark.parametrize("node, reason, flags", [
    (flip(SWAP.word(), 10, 11), 10, 0x40), (NodeEntry(valid=0), 8, 0),
    (NodeEntry(op=OP_RESERVED), 9, 0), (LOCAL, 7, 0)])
def test_l1_node_faults(node, reason, flags):
    entries = [lse(0, 4, 0, 100), lse(NODE_BASE + 300, 0, 1, 64)]
    kind = KIND_DROP if reason == 10 else KIND_PUNT
    assert_kept(run(lane_state({300: node}), entries), entries, 2, kind, reason, flags)


def test_l1_swap():
    last = lse(0x12345, 1, 1, 7)
    result = run(lane_state({2: LOCAL, 300: SWAP}),
                 [lse(NODE_BASE + 2, 4, 0, 100), lse(NODE_BASE + 300, 6, 0, 20), last])
    assert result.stack == window(lse(0x7777, 4, 0, 99), last)
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 2, 3, 0x0101)


def test_l1_pop_and_forward():
    last = lse(0x12345, 1, 1, 7)
    result = run(lane_state({2: LOCAL, 300: POP}),
                 [lse(NODE_BASE + 2, 4, 0, 100), lse(NODE_BASE + 300, 6, 0, 20), last])
    assert result.stack == window(lse(0x12345, 4, 1, 99))
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 1, 3, 0x0202)


@pytest.mark.parametrize("adjacency, reason, flags", [
    (flip(ADJ.word(), 0, 31), 10, 0x40), (AdjacencyEntry(valid=0), 8, 0),
    (AdjacencyEntry(op=0), 9, 0), (AdjacencyEntry(op=3), 9, 0)])
def test_l1_adjacency_faults(adjacency, reason, flags):
    entries = [lse(2, 4, 0, 100), lse(ADJ_BASE + 9, 0, 1, 64)]
    kind = KIND_DROP if reason == 10 else KIND_PUNT
    assert_kept(run(lane_state(adjacencies={9: adjacency}), entries), entries, 2, kind, reason, flags)


def test_l1_binding_push():
    rest = lse(0x12345, 1, 1, 7)
    result = run(lane_state({2: LOCAL}, bindings={6: BIND}),
                 [lse(NODE_BASE + 2, 4, 0, 100), lse(BIND_BASE + 6, 6, 0, 20), rest])
    assert result.stack == window(lse(0x11111, 4, 0, 99), lse(0x22222, 4, 0, 99), rest)
    assert (result.kind, result.depth, result.strip, result.next_hop) == (KIND_FORWARD, 3, 3, 0x0404)


def test_l1_ignored_below_depth_2():
    state = lane_state({2: LOCAL})
    for second in (lse(0, 0, 0, 0), lse(5, 0, 0, 64), lse(NODE_BASE + 99, 0, 0, 64)):
        result = run(state, [lse(NODE_BASE + 2, 4, 1, 100), second], depth=1)
        assert (result.kind, result.flags, result.depth) == (KIND_FORWARD, 0x20, 0)


# ---------------------------------------------------------------------------
# Worked examples of the TTL and TC models
# ---------------------------------------------------------------------------

def test_uniform_local_pop_then_binding():
    bind = BindingEntry(labels=(0x11111, 0x22222, 0x33333), next_hop=0x0404)
    result = run(lane_state({2: LOCAL}, bindings={6: bind}),
                 [lse(NODE_BASE + 2, 5, 0, 59), lse(BIND_BASE + 6, 1, 1, 64)])
    assert result.stack == window(lse(0x11111, 5, 0, 58), lse(0x22222, 5, 0, 58),
                                  lse(0x33333, 5, 1, 58))
    assert (result.depth, result.strip) == (3, 2)


def test_uniform_local_pop_then_adjacency():
    result = run(lane_state({2: LOCAL}, adjacencies={1: ADJ}),
                 [lse(NODE_BASE + 2, 5, 0, 59), lse(ADJ_BASE + 1, 1, 0, 64), lse(0x66666, 0, 1, 64)])
    assert result.stack == window(lse(0x66666, 5, 1, 58))


def test_pipe_local_pop_then_binding_and_adjacency():
    bind = BindingEntry(labels=(0x11111,), next_hop=0x0404)
    result = run(lane_state({2: LOCAL_PIPE}, bindings={6: bind}),
                 [lse(NODE_BASE + 2, 5, 0, 59), lse(BIND_BASE + 6, 1, 1, 64)])
    assert result.stack == window(lse(0x11111, 1, 1, 63))
    result = run(lane_state({2: LOCAL_PIPE}, adjacencies={1: ADJ}),
                 [lse(NODE_BASE + 2, 5, 0, 59), lse(ADJ_BASE + 1, 1, 0, 64), lse(0x66666, 0, 1, 9)])
    assert result.stack == window(lse(0x66666, 1, 1, 63))


def test_binding_pipe_uses_mode_register():
    bind = BindingEntry(labels=(0x11111, 0x22222), next_hop=0x0404, ttl_pipe=1, tc_pipe=1)
    state = lane_state(bindings={6: bind}, mode=ModeRegister(ttl=33, tc=6))
    result = run(state, [lse(BIND_BASE + 6, 2, 1, 59)])
    assert result.stack == window(lse(0x11111, 6, 0, 33), lse(0x22222, 6, 1, 33))
    assert (result.depth, result.strip, result.next_hop) == (2, 1, 0x0404)


# ---------------------------------------------------------------------------
# Expansion merge
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("labels", [3, 4, 5])
def test_merge_truncates_above_eight(labels):
    bind = BindingEntry(labels=tuple(0x70000 + i for i in range(labels)), next_hop=0x0505)
    rest = [lse(0x60000 + i, 0, int(i == 6), 50) for i in range(7)]
    result = run(lane_state(bindings={1: bind}, labels=labels),
                 [lse(BIND_BASE + 1, 2, 0, 80)] + rest, labels=labels)
    kept = 8 - labels
    pushed = [lse(0x70000 + i, 2, 0, 79) for i in range(labels)]
    assert result.stack == window(*(pushed + rest[:kept]))
    assert (result.depth, result.strip, result.next_hop) == (8, 1 + kept, 0x0505)


@pytest.mark.parametrize("count", [0, 1, 2, 3, 4])
def test_merge_every_list_length(count):
    bind = BindingEntry(labels=tuple(0x70000 + i for i in range(count)), next_hop=0x0505)
    rest = lse(0x60000, 3, 1, 50)
    state = lane_state(bindings={1: bind})
    with_rest = run(state, [lse(BIND_BASE + 1, 2, 0, 80), rest])
    alone = run(state, [lse(BIND_BASE + 1, 2, 0, 80)])
    pushed = [lse(0x70000 + i, 2, 0, 79) for i in range(count)]
    # below an empty list the remainder's entry 0 takes W - 1 and C
    exposed = rest if count else lse(0x60000, 2, 1, 79)
    assert with_rest.stack == window(*(pushed + [exposed]))
    assert (with_rest.depth, with_rest.strip) == (count + 1, 2)
    if count:
        pushed[-1] |= 1 << 8
    assert alone.stack == window(*pushed)
    assert (alone.kind, alone.depth, alone.strip) == (KIND_FORWARD, count, 1)


@pytest.mark.parametrize("ttl_pipe, tc_pipe", [(0, 0), (1, 0), (0, 1), (1, 1)])
@pytest.mark.parametrize("local", [False, True])
def test_empty_list_pops_and_forwards(ttl_pipe, tc_pipe, local):
    # Specification, section 5: an empty list on a remainder that is not
    # empty forwards as a pop does, in the binding entry's models
    bind = BindingEntry(labels=(3, 0x70001, 0x70002), next_hop=0x0BAD,
                        ttl_pipe=ttl_pipe, tc_pipe=tc_pipe)
    inner = lse(0x12345, 6, 1, 200)
    tops = [lse(BIND_BASE + 5, 2, 0, 10)]
    if local:
        tops = [lse(NODE_BASE + 12, 4, 0, 30), lse(BIND_BASE + 5, 2, 0, 10)]
    state = lane_state(nodes={12: LOCAL}, bindings={5: bind}, mode=ModeRegister(ttl=77, tc=5))
    result = run(state, tops + [inner])
    ttl, tc = (30, 4) if local else (10, 2)
    expected = lse(0x12345, 6 if tc_pipe else tc, 1, 200 if ttl_pipe else ttl - 1)
    assert result.kind == KIND_FORWARD
    assert (result.depth, result.strip, result.next_hop) == (1, len(tops) + 1, 0x0BAD)
    assert result.stack == window(expected)


def test_binding_ecc():
    rest = lse(0x60000, 3, 1, 50)
    word = BIND.word(4)
    result = run(lane_state(bindings={1: flip(word, 5)}), [lse(BIND_BASE + 1, 2, 0, 80), rest])
    assert result.flags == 0x80 and result.kind == KIND_FORWARD
    assert result.stack == window(lse(0x11111, 2, 0, 79), lse(0x22222, 2, 0, 79), rest)

    result = run(lane_state({2: LOCAL}, bindings={1: flip(word, 5, 126)}),
                 [lse(NODE_BASE + 2, 1, 0, 90), lse(BIND_BASE + 1, 2, 0, 80), rest, rest])
    assert (result.kind, result.flags, result.depth, result.strip) == (KIND_DROP, 0x4A, 2, 0)
    assert result.stack == window(rest, rest)
    assert result.next_hop == 0


# ---------------------------------------------------------------------------
# ECC in the slice
# ---------------------------------------------------------------------------

def test_single_error_corrected_in_l0():
    result = run(lane_state({5: flip(SWAP.word(), 20)}), [lse(NODE_BASE + 5, 3, 1, 59)])
    assert result.stack == window(lse(0x7777, 3, 1, 58))
    assert (result.flags, result.next_hop) == (0x80, 0x0101)


def test_single_error_then_l1_fault_keeps_flag():
    state = lane_state({2: flip(LOCAL.word(), 63)})
    entries = [lse(NODE_BASE + 2, 1, 0, 90), lse(0x50000, 0, 1, 64)]
    assert_kept(run(state, entries), entries, 2, KIND_PUNT, 5, 0x80)


def test_entry_read_but_not_examined():
    state = lane_state({5: SWAP, 6: flip(SWAP.word(), 1, 2)}, adjacencies={3: flip(ADJ.word(), 4)})
    result = run(state, [lse(NODE_BASE + 5, 3, 0, 59), lse(NODE_BASE + 6, 0, 1, 64)])
    assert result.flags == 0
    result = run(state, [lse(NODE_BASE + 5, 3, 0, 59), lse(ADJ_BASE + 3, 0, 1, 64)])
    assert result.flags == 0


# ---------------------------------------------------------------------------
# Punts keep the header
# ---------------------------------------------------------------------------

def test_punt_keeps_received_window():
    junk = lse(0xABCDE, 7, 1, 3)
    entries = [lse(0x50000, 6, 0, 77), lse(0x50001, 2, 1, 66), junk, junk]
    assert_kept(run(lane_state(), entries, depth=2), entries, 2, KIND_PUNT, 5)


def test_ttl_one_punted_unchanged():
    entries = [lse(NODE_BASE + 5, 6, 1, 1)]
    result = run(lane_state({5: SWAP}), entries)
    assert_kept(result, entries, 1, KIND_PUNT, 6)
    assert window_entries(result.stack)[0] & 0xFF == 1


# ---------------------------------------------------------------------------
# Cycle model
# ---------------------------------------------------------------------------

IDLE_LANES = [(0, 0, 0, 0)] * 4


def fresh_block(labels=4):
    block = Block(labels)
    for _ in range(6):
        block.step(0)
    while block.ready[0] != 1:
        block.step(1)
    return block


def configure(block, command, data, handle, lanes=None, rst_n=1):
    inputs = list(lanes or IDLE_LANES)
    inputs[0] = (1, 15, handle, config_stack(command, data))
    return block.step(rst_n, inputs)


def node_range(block, handle=0x100):
    configure(block, Command(op=CMD_WRITE, table=TABLE_RANGE, index=0), NODE_BASE | 512 << 20, handle)


def test_reset_timing():
    block = fresh_block()
    for _ in range(20):
        block.step(1)
    ready_after = []
    pattern = [0, 0, 0, 0] + [1] * 12
    for rst_n in pattern:
        block.step(rst_n)
        ready_after.append(block.ready[0])
    # R is edge 0 and Q is edge 4, so ready falls after edge 4 and rises after edge 8
    assert ready_after == [1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1]


def test_reset_timing_long():
    block = fresh_block()
    ready_after = []
    for rst_n in [0] * 9 + [1] * 6:
        block.step(rst_n)
        ready_after.append(block.ready[3])
    assert ready_after == [1] * 4 + [0] * 9 + [1] * 2


def test_unknown_until_reset():
    block = Block(4)
    block.step(1)
    assert block.ready == [None] * 4 and block.outputs == [None] * 4
    for _ in range(4):
        block.step(0)
    assert block.ready == [None] * 4
    block.step(0)
    assert block.ready == [0] * 4


def test_latency_and_reset_discard():
    block = fresh_block()
    node_range(block)
    for _ in range(3):
        block.step(1)
    header = (1, 1, 0x77, window(lse(0x50000, 0, 1, 64)))
    block.step(1, [header] * 4)
    for cycle in range(15):
        assert not block.outputs[1].valid
        block.step(1)
    assert block.outputs[1].valid and block.outputs[1].handle == 0x77
    assert block.outputs[1].flags == 5
    block.step(1)
    assert not block.outputs[1].valid

    # result sampled at R + 4 survives, the next one is lost
    block.step(1, [(1, 1, 0x80, window(lse(0x50000, 0, 1, 64)))] * 4)
    block.step(1, [(1, 1, 0x81, window(lse(0x50000, 0, 1, 64)))] * 4)
    for _ in range(10):
        block.step(1)
    seen = []
    for rst_n in [0, 0, 0, 0, 1, 1, 1, 1, 1, 1]:
        seen.append([result.handle for result in block.outputs if result.valid])
        block.step(rst_n)
    assert seen[4] == [0x80] * 4
    assert all(not handles for handles in seen[5:])


def test_configuration_bubble_and_order():
    block = fresh_block()
    node_range(block, 0x100)
    configure(block, Command(op=CMD_WRITE, table=TABLE_NODE, index=5), SWAP.pack(), 0x101)
    for _ in range(20):
        block.step(1)

    new = NodeEntry(out_label=0x8888, next_hop=0x0909, op=OP_SWAP)
    header = window(lse(NODE_BASE + 5, 0, 1, 64))
    before = [(0, 0, 0, 0)] + [(1, 1, 0x200 + lane, header) for lane in range(1, 4)]
    accepted = configure(block, Command(op=CMD_WRITE, table=TABLE_NODE, index=5),
                         new.pack(), 0x102, before)
    assert accepted == [True] * 4
    assert block.ready == [1, 0, 0, 0]
    after = [(1, 1, 0x300 + lane, header) for lane in range(4)]
    assert block.step(1, after) == [True, False, False, False]
    assert block.ready == [1] * 4
    after[0] = (0, 0, 0, 0)
    assert block.step(1, after) == [False, True, True, True]

    seen = {}
    for _ in range(20):
        for lane, result in enumerate(block.outputs):
            if result.valid:
                seen[result.handle] = (lane, result)
        block.step(1)
    for lane in range(1, 4):
        assert seen[0x200 + lane][1].next_hop == 0x0101
        assert seen[0x300 + lane][1].next_hop == 0x0909
    assert seen[0x300][1].next_hop == 0x0909
    assert seen[0x102][0] == 0 and seen[0x102][1].kind == KIND_RESPONSE
    assert seen[0x102][1].stack >> 96 & (1 << 128) - 1 == new.word()


def test_read_responses_by_lane_and_slot():
    block = fresh_block()
    configure(block, Command(op=CMD_WRITE, table=TABLE_MODE), 0x5FF, 0x10)
    configure(block, Command(op=CMD_READ, table=TABLE_MODE, lane=2, reserved=0x155), 0, 0x11)
    outputs = []
    for _ in range(20):
        block.step(1)
        outputs.append(block.outputs)
    # the write answers on lane 0 at its own slot, the read on lane 2 one slot later
    assert outputs[13][0].handle == 0x10 and outputs[13][0].flags == 0
    assert not any(result.valid for result in outputs[14])
    response = outputs[15][2]
    assert response.handle == 0x11 and response.kind == KIND_RESPONSE
    assert response.depth == 15 and response.strip == 0 and response.next_hop == 0
    expected = Command(op=CMD_READ, table=TABLE_MODE, lane=2, respond=1, reserved=0x155)
    assert response.stack == expected.pack() << 224 | 0x5FF << 96


def test_bad_command():
    block = fresh_block()
    command = Command(op=CMD_WRITE, table=TABLE_RANGE, index=3)
    configure(block, command, NODE_BASE | 512 << 20, 0x21)
    for _ in range(15):
        block.step(1)
    response = block.outputs[0]
    assert response.flags == 12
    assert response.stack >> 224 == Command(op=3, table=TABLE_RANGE, index=3, respond=1).pack()
    assert all(state.ranges[number].size == 0 for state in block.lanes for number in range(3))


def test_depth_15_on_other_lanes_is_dropped():
    block = fresh_block()
    stack = config_stack(Command(op=CMD_WRITE, table=TABLE_NODE, index=1), SWAP.pack())
    inputs = [(1, 15, 0x31, stack), (1, 15, 0x32, stack), (0, 0, 0, 0), (1, 15, 0x33, stack)]
    block.step(1, inputs)
    for _ in range(15):
        block.step(1)
    assert [result.flags for result in block.outputs] == [0, 3, 0, 3]
    assert block.outputs[1].kind == KIND_DROP and block.outputs[1].depth == 15
    assert block.outputs[1].stack == stack
    assert all(1 in state.node[0] for state in block.lanes)


def write_across_reset(block, table, index, data, offset):
    """Write accepted at edge 0 with R + 4 at edge `offset`."""
    low = range(offset - 4, offset)
    for edge in range(-4, 40):
        inputs = list(IDLE_LANES)
        if edge == 0:
            command = Command(op=CMD_WRITE, table=table, index=index)
            inputs[0] = (1, 15, 0x99, config_stack(command, data))
        accepted = block.step(0 if edge in low else 1, inputs)
        if edge == 0:
            assert accepted[0]


@pytest.mark.parametrize("macro_write", [True, False])
@pytest.mark.parametrize("offset", range(0, 15))
def test_reset_during_write(offset, macro_write):
    block = fresh_block()
    block.macro_write_at_reset = macro_write
    old_node = NodeEntry(out_label=0x1111).pack()
    new_node = NodeEntry(out_label=0x2222).pack()
    old_bind = BindingEntry(labels=(0x1111,)).pack(4)
    new_bind = BindingEntry(labels=(0x2222,)).pack(4)
    configure(block, Command(op=CMD_WRITE, table=TABLE_NODE, index=300), old_node, 1)
    configure(block, Command(op=CMD_WRITE, table=TABLE_BINDING, index=7), old_bind, 2)
    for _ in range(20):
        block.step(1)

    # lane 0 enters stage 5 at edge 4 and stage 11 at edge 10, the other lanes one edge later
    late = 0 if macro_write else 1
    write_across_reset(block, TABLE_NODE, 300, new_node, offset)
    for lane, state in enumerate(block.lanes):
        written = offset >= 4 + int(lane > 0) + late
        expected = secded.NODE.encode(new_node if written else old_node)
        assert state.node[0][300] == state.node[1][300] == expected

    write_across_reset(block, TABLE_BINDING, 7, new_bind, offset)
    for lane, state in enumerate(block.lanes):
        written = offset >= 10 + int(lane > 0) + late
        expected = secded.binding(4).encode(new_bind if written else old_bind)
        assert state.binding[7] == expected


def test_range_write_at_reset_edge_is_lost():
    block = fresh_block()
    block.step(0)
    block.step(0)
    # lane 0 enters stage 3 at edge R + 4, lanes 1 to 3 one edge later
    configure(block, Command(op=CMD_WRITE, table=TABLE_RANGE, index=0), NODE_BASE | 512 << 20, 5,
              rst_n=0)
    for rst_n in (0, 1, 1, 1, 1, 1, 1, 1):
        block.step(rst_n)
    assert all(state.ranges[0].size == 0 for state in block.lanes)


@pytest.mark.parametrize("labels", [3, 4, 5])
def test_binding_write_encodes_for_every_width(labels):
    block = fresh_block(labels)
    entry = BindingEntry(labels=tuple(0x20000 + i for i in range(labels)), next_hop=0x0BB0)
    configure(block, Command(op=CMD_WRITE, table=TABLE_BINDING, index=0x1FF), entry.pack(labels), 7)
    for _ in range(15):
        block.step(1)
    assert block.outputs[0].stack >> 96 & (1 << 128) - 1 == entry.word(labels)
    assert block.outputs[0].stack >> 224 & 0x1FF == 0x1FF
    assert all(state.binding[0xFF] == entry.word(labels) for state in block.lanes)


def test_raw_write_and_read_flags():
    block = fresh_block()
    damaged = flip(SWAP.word(), 3, 4)
    configure(block, Command(op=CMD_RAW_WRITE, table=TABLE_NODE, index=260), damaged, 0x41)
    configure(block, Command(op=CMD_READ, table=TABLE_NODE, lane=3, copy=1, index=260), 0, 0x42)
    seen = {}
    for _ in range(20):
        block.step(1)
        for lane, result in enumerate(block.outputs):
            if result.valid:
                seen[result.handle] = (lane, result)
    assert seen[0x41][1].stack >> 96 & (1 << 128) - 1 == damaged
    lane, response = seen[0x42]
    assert lane == 3 and response.flags == 0x40
    assert response.stack >> 96 & (1 << 128) - 1 == damaged


# ---------------------------------------------------------------------------
# Sweep case helpers
# ---------------------------------------------------------------------------

def generator():
    sys.path.insert(0, str(ROOT / "model"))
    import gen_cases
    return gen_cases


@pytest.mark.parametrize("name", sorted(CODES))
def test_sweep_positions(name):
    gen_cases = generator()
    code = CODES[name]
    positions = gen_cases.covered_positions(code)
    checks = gen_cases.check_positions(code)
    assert len(positions) == code.data_bits + code.check_bits + 1
    assert positions[:code.data_bits] == list(range(code.data_bits))
    assert positions[code.data_bits:] == checks + [code.parity_bit]
    for bit in checks + [code.parity_bit]:
        assert code.decode(flip(code.encode(0x5A5A5A), bit)) == (secded.SINGLE, 0x5A5A5A)


@pytest.mark.parametrize("name", sorted(CODES))
def test_sweep_error_pairs(name):
    gen_cases = generator()
    code = CODES[name]
    pairs = gen_cases.error_pairs(code)
    checks = set(gen_cases.check_positions(code))
    word = code.encode(0x123456)
    for pair in pairs:
        assert len(set(pair)) == 2
        assert all(code.covered >> bit & 1 for bit in pair)
        assert code.decode(flip(word, *pair))[0] == secded.DOUBLE
    assert any(set(pair) <= checks for pair in pairs)
    assert any(pair[0] < code.data_bits and pair[1] in checks for pair in pairs)
    assert any(code.parity_bit in pair and pair[0] in checks for pair in pairs)
    assert any(code.parity_bit in pair and pair[0] < code.data_bits for pair in pairs)


@pytest.mark.parametrize("labels", [3, 4, 5])
@pytest.mark.parametrize("bit", [0, 1, 2, 12, 19])
def test_null_neighbours(labels, bit):
    gen_cases = generator()
    code = secded.binding(labels)
    rng = random.Random(bit)
    for slot in range(labels):
        (null_entry, null_word), (label_entry, label_word) = \
            gen_cases.null_neighbours(rng, slot, bit, labels)

        # a true null stored one bit away: correction shortens the list to slot
        outcome, data = code.decode(null_word)
        assert outcome == secded.SINGLE and data == null_entry.pack(labels)
        stored = BindingEntry.unpack(null_word & code.data_mask, labels)
        assert stored.labels[slot] == 3 ^ 1 << bit
        assert len(null_entry.pushed()) == slot
        assert len(stored.pushed()) > slot

        # a label one bit from null stored as null: correction lengthens the list
        outcome, data = code.decode(label_word)
        assert outcome == secded.SINGLE and data == label_entry.pack(labels)
        stored = BindingEntry.unpack(label_word & code.data_mask, labels)
        assert stored.labels[slot] == 3
        assert len(stored.pushed()) == slot
        assert len(label_entry.pushed()) == labels


def test_null_neighbours_cover_every_bit():
    gen_cases = generator()
    assert gen_cases.NULL_NEIGHBOUR_BITS == tuple(range(20))


@pytest.mark.parametrize("labels", [3, 4, 5])
def test_null_pairs(labels):
    gen_cases = generator()
    code = secded.binding(labels)
    rng = random.Random(labels)
    found = 0
    for slot in range(labels):
        for bit in range(1, 20):
            pair = gen_cases.null_pair(rng, slot, bit, labels)
            if pair is None:
                # no lower bit of the slot gives a syndrome that is a data column
                column = code.columns[20 * slot + bit]
                assert all((column | code.columns[20 * slot + low]) not in code.position
                           for low in range(bit))
                continue
            found += 1
            entry, word = pair
            outcome, data = code.decode(word)
            assert outcome == secded.SINGLE and data == entry.pack(labels)
            stored = word >> 20 * slot & 0xFFFFF
            difference = stored ^ 3
            assert difference.bit_count() == 2 and difference >> bit & 1
            assert difference < 1 << bit + 1
            # the syndrome is the OR of the columns of the two differing bits
            syndrome, parity = code.syndrome(word)
            low = (difference ^ 1 << bit).bit_length() - 1
            assert parity == 1
            assert syndrome == code.columns[20 * slot + bit] | code.columns[20 * slot + low]
            # the corrected list runs past the slot
            assert entry.labels[slot] != 3
            assert len(entry.pushed()) > slot
    assert found >= 15 * labels


@pytest.mark.parametrize("labels", [3, 4, 5])
def test_syndrome_sweep(labels):
    gen_cases = generator()
    code = secded.binding(labels)
    sweep = gen_cases.syndrome_sweep(code)
    last = code.columns[-1]
    odd = [syndrome for syndrome, parity in sweep if parity]
    even = [syndrome for syndrome, parity in sweep if not parity]
    assert odd == [value for value in range(last + 1, 128) if value & (value - 1)]
    assert even == [1 << j for j in range(code.check_bits)]
    if labels == 3:
        assert 96 in odd
    data = BindingEntry(labels=(0x12345,), next_hop=0x4321).pack(labels)
    for syndrome, parity in sweep:
        word = gen_cases.syndrome_word(code, data, syndrome, parity)
        assert code.syndrome(word) == (syndrome, parity)
        assert word & code.data_mask == data
        assert code.decode(word)[0] == secded.DOUBLE


def test_range_patterns_set_and_clear_every_bit():
    gen_cases = generator()
    widths = (10, 9, 9)
    first, second = gen_cases.RANGE_PATTERNS
    for number, width in enumerate(widths):
        (base0, size0), (base1, size1) = first[number], second[number]
        assert base0 ^ base1 == (1 << 20) - 1
        assert size0 ^ size1 == (1 << width) - 1
    # neighbouring registers differ, so a read of the wrong one shows
    for pattern in gen_cases.RANGE_PATTERNS:
        assert len(set(pattern)) == 3


def test_in_rounds():
    gen_cases = generator()
    rounds = gen_cases.in_rounds(list(range(7)), [10, 11, 12])
    assert rounds == [[(0, 10), (1, 11), (2, 12)], [(3, 10), (4, 11), (5, 12)], [(6, 10)]]
    assert gen_cases.in_rounds([], [1]) == []


@pytest.mark.parametrize("count", [1, 2, 3, 4, 7, 128])
def test_staggered_covers_every_item_on_every_lane(count):
    gen_cases = generator()
    items = list(range(count))
    orders = [gen_cases.staggered(items, lane) for lane in range(4)]
    for order in orders:
        assert sorted(order) == items
    if count >= 4:
        for step in range(count):
            assert len({order[step] for order in orders}) == 4
    assert gen_cases.staggered([], 2) == []


def test_spare_skips_used_and_runs_out():
    gen_cases = generator()
    used = {1, 3}
    assert gen_cases.spare(range(6), used, 3) == [0, 2, 4]
    assert used == {0, 1, 2, 3, 4}
    with pytest.raises(gen_cases.GenerationError):
        gen_cases.spare(range(6), used, 2)


def test_node_sample_shows_its_bit():
    gen_cases = generator()
    rng = random.Random(7)
    for bit in list(range(20)) + [36, 37, 38]:
        assert gen_cases.node_sample(rng, bit).op == OP_SWAP
    for bit in (39, 40):
        assert gen_cases.node_sample(rng, bit).op == OP_POP
    for bit in range(20, 36):
        assert gen_cases.node_sample(rng, bit).op in (OP_SWAP, OP_POP)


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("labels", [3, 5])
def test_cases_generate_for_other_widths(monkeypatch, labels):
    sys.path.insert(0, str(ROOT / "model"))
    import gen_cases
    monkeypatch.setattr(gen_cases, "LABELS", labels)
    for name in ("binding", "ecc", "punts", "sweep"):
        gen_cases.CASES[name]().finish()


def test_cases_up_to_date():
    done = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stdout + done.stderr
