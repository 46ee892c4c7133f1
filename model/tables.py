# =============================================================================
# tables.py : entry, register and command word formats
# =============================================================================

import re
from dataclasses import dataclass
from pathlib import Path

from . import secded

NODE_ENTRIES = 512
ADJACENCY_ENTRIES = 256
BINDING_ENTRIES = 256

OP_SWAP = 0
OP_POP = 1
OP_LOCAL = 2
OP_RESERVED = 3

IMPLICIT_NULL = 3

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "pilica_pkg.sv"


def max_bind_labels(path=PACKAGE):
    """MAX_BIND_LABELS as set in the RTL package."""
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+MAX_BIND_LABELS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError("MAX_BIND_LABELS not found in %s" % path)
    labels = int(match.group(1))
    if not 3 <= labels <= 5:
        raise ValueError("MAX_BIND_LABELS %d outside 3 to 5" % labels)
    return labels


def bits(value, msb, lsb):
    return value >> lsb & ((1 << (msb - lsb + 1)) - 1)


# ---------------------------------------------------------------------------
# Node entry
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class NodeEntry:
    out_label: int = 0
    next_hop: int = 0
    op: int = OP_SWAP
    valid: int = 1
    ttl_pipe: int = 0
    tc_pipe: int = 0
    user: int = 0

    def pack(self):
        return (self.out_label & 0xFFFFF
                | (self.next_hop & 0xFFFF) << 20
                | (self.op & 3) << 36
                | (self.valid & 1) << 38
                | (self.ttl_pipe & 1) << 39
                | (self.tc_pipe & 1) << 40
                | (self.user & 0xFFFF) << 41)

    def word(self):
        return secded.NODE.encode(self.pack())

    @classmethod
    def unpack(cls, data):
        return cls(out_label=bits(data, 19, 0), next_hop=bits(data, 35, 20),
                   op=bits(data, 37, 36), valid=bits(data, 38, 38),
                   ttl_pipe=bits(data, 39, 39), tc_pipe=bits(data, 40, 40),
                   user=bits(data, 56, 41))


# ---------------------------------------------------------------------------
# Adjacency entry
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class AdjacencyEntry:
    next_hop: int = 0
    op: int = OP_POP
    valid: int = 1
    ttl_pipe: int = 0
    tc_pipe: int = 0
    user: int = 0

    def pack(self):
        return (self.next_hop & 0xFFFF
                | (self.op & 3) << 16
                | (self.valid & 1) << 18
                | (self.ttl_pipe & 1) << 19
                | (self.tc_pipe & 1) << 20
                | (self.user & 0x1F) << 21)

    def word(self):
        return secded.ADJACENCY.encode(self.pack())

    @classmethod
    def unpack(cls, data):
        return cls(next_hop=bits(data, 15, 0), op=bits(data, 17, 16),
                   valid=bits(data, 18, 18), ttl_pipe=bits(data, 19, 19),
                   tc_pipe=bits(data, 20, 20), user=bits(data, 25, 21))


# ---------------------------------------------------------------------------
# Binding entry
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class BindingEntry:
    """Slots beyond the given labels are filled with implicit null."""
    labels: tuple = ()
    next_hop: int = 0
    ttl_pipe: int = 0
    tc_pipe: int = 0

    def slots(self, count):
        if len(self.labels) > count:
            raise ValueError("%d labels do not fit %d slots" % (len(self.labels), count))
        return tuple(self.labels) + (IMPLICIT_NULL,) * (count - len(self.labels))

    def pack(self, count):
        data = 0
        for i, label in enumerate(self.slots(count)):
            data |= (label & 0xFFFFF) << 20 * i
        data |= (self.next_hop & 0xFFFF) << 20 * count
        data |= (self.ttl_pipe & 1) << 20 * count + 16
        data |= (self.tc_pipe & 1) << 20 * count + 17
        return data

    def word(self, count):
        return secded.binding(count).encode(self.pack(count))

    def pushed(self):
        """Labels before the first implicit null."""
        result = []
        for label in self.labels:
            if label == IMPLICIT_NULL:
                break
            result.append(label)
        return tuple(result)

    @classmethod
    def unpack(cls, data, count):
        labels = tuple(bits(data, 20 * i + 19, 20 * i) for i in range(count))
        return cls(labels=labels, next_hop=bits(data, 20 * count + 15, 20 * count),
                   ttl_pipe=bits(data, 20 * count + 16, 20 * count + 16),
                   tc_pipe=bits(data, 20 * count + 17, 20 * count + 17))


# ---------------------------------------------------------------------------
# Range and mode registers
# ---------------------------------------------------------------------------

RANGE_NODE = 0
RANGE_ADJACENCY = 1
RANGE_BINDING = 2

RANGE_TABLE_SIZE = (NODE_ENTRIES, ADJACENCY_ENTRIES, BINDING_ENTRIES)
RANGE_SIZE_BITS = (10, 9, 9)


@dataclass(frozen=True)
class RangeRegister:
    base: int = 0
    size: int = 0

    def pack(self, index):
        size_mask = (1 << RANGE_SIZE_BITS[index]) - 1
        return self.base & 0xFFFFF | (self.size & size_mask) << 20

    @classmethod
    def unpack(cls, data, index):
        return cls(base=bits(data, 19, 0),
                   size=bits(data, 19 + RANGE_SIZE_BITS[index], 20))

    def contains(self, label, index):
        offset = label - self.base
        return 0 <= offset < min(self.size, RANGE_TABLE_SIZE[index])


@dataclass(frozen=True)
class ModeRegister:
    ttl: int = 255
    tc: int = 0

    def pack(self):
        return self.ttl & 0xFF | (self.tc & 7) << 8

    @classmethod
    def unpack(cls, data):
        return cls(ttl=bits(data, 7, 0), tc=bits(data, 10, 8))


# ---------------------------------------------------------------------------
# Configuration command word
# ---------------------------------------------------------------------------

CMD_WRITE = 0
CMD_RAW_WRITE = 1
CMD_READ = 2
CMD_RESERVED = 3

TABLE_NODE = 0
TABLE_ADJACENCY = 1
TABLE_BINDING = 2
TABLE_RANGE = 3
TABLE_MODE = 4


@dataclass(frozen=True)
class Command:
    op: int = CMD_WRITE
    table: int = TABLE_NODE
    lane: int = 0
    copy: int = 0
    respond: int = 0
    reserved: int = 0
    index: int = 0

    def pack(self):
        return ((self.op & 3) << 30
                | (self.table & 7) << 27
                | (self.lane & 3) << 25
                | (self.copy & 1) << 24
                | (self.respond & 1) << 23
                | (self.reserved & 0x3FFF) << 9
                | self.index & 0x1FF)

    @classmethod
    def unpack(cls, word):
        return cls(op=bits(word, 31, 30), table=bits(word, 29, 27),
                   lane=bits(word, 26, 25), copy=bits(word, 24, 24),
                   respond=bits(word, 23, 23), reserved=bits(word, 22, 9),
                   index=bits(word, 8, 0))

    @property
    def bad(self):
        return (self.op == CMD_RESERVED or self.table > TABLE_MODE
                or (self.table == TABLE_RANGE and self.index & 3 == 3))


def config_stack(command, data, filler=0):
    """Window of a configuration packet; filler goes to bits 95:0."""
    word = command.pack() if isinstance(command, Command) else command
    return (word & 0xFFFFFFFF) << 224 | (data & (1 << 128) - 1) << 96 | filler & (1 << 96) - 1
