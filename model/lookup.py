# =============================================================================
# lookup.py : classification, resolution, rewrite and expansion
# =============================================================================

from dataclasses import dataclass, field

from . import secded
from .tables import (OP_LOCAL, OP_POP, OP_RESERVED, OP_SWAP, RANGE_ADJACENCY,
                     RANGE_BINDING, RANGE_NODE, AdjacencyEntry, BindingEntry,
                     ModeRegister, NodeEntry, RangeRegister)

KIND_FORWARD = 0
KIND_PUNT = 1
KIND_DROP = 2
KIND_RESPONSE = 3

REASON_NONE = 0
REASON_DEPTH_ZERO = 1
REASON_DEPTH_BAD = 2
REASON_DEPTH_RESERVED = 3
REASON_RESERVED_LABEL = 4
REASON_UNKNOWN_LABEL = 5
REASON_TTL_EXPIRED = 6
REASON_SECOND_LOCAL = 7
REASON_NO_ENTRY = 8
REASON_BAD_ENTRY = 9
REASON_ECC_DOUBLE = 10
REASON_BAD_COMMAND = 12

FLAG_CORRECTED = 0x80
FLAG_DOUBLE = 0x40
FLAG_END_OF_STACK = 0x20

CLASS_EXPLICIT_NULL = "explicit_null"
CLASS_RESERVED = "reserved"
CLASS_NODE = "node"
CLASS_ADJACENCY = "adjacency"
CLASS_BINDING = "binding"
CLASS_UNMATCHED = "unmatched"

ECC_FLAGS = {secded.NONE: 0, secded.SINGLE: FLAG_CORRECTED, secded.DOUBLE: FLAG_DOUBLE}


class UnknownEntry(Exception):
    """An examined entry or read register was never written since power-up."""


# ---------------------------------------------------------------------------
# Label stack entries and windows
# ---------------------------------------------------------------------------

def lse(label, tc=0, s=0, ttl=64):
    return (label & 0xFFFFF) << 12 | (tc & 7) << 9 | (s & 1) << 8 | ttl & 0xFF


def lse_fields(entry):
    """(label, tc, s, ttl) of a label stack entry."""
    return entry >> 12 & 0xFFFFF, entry >> 9 & 7, entry >> 8 & 1, entry & 0xFF


def window_entries(stack):
    return [stack >> (224 - 32 * i) & 0xFFFFFFFF for i in range(8)]


def make_window(entries):
    stack = 0
    for i, entry in enumerate(entries[:8]):
        stack |= (entry & 0xFFFFFFFF) << (224 - 32 * i)
    return stack


# ---------------------------------------------------------------------------
# Lane state
# ---------------------------------------------------------------------------

@dataclass
class LaneState:
    """Tables and registers of one lane; a missing table index is unknown."""
    node: list = field(default_factory=lambda: [{}, {}])
    adjacency: list = field(default_factory=lambda: [{}, {}])
    binding: dict = field(default_factory=dict)
    ranges: list = field(default_factory=lambda: [RangeRegister()] * 3)
    mode: ModeRegister = field(default_factory=ModeRegister)

    def node_word(self, copy, index):
        try:
            return self.node[copy][index & 0x1FF]
        except KeyError:
            raise UnknownEntry("node copy %d index %d" % (copy, index)) from None

    def adjacency_word(self, copy, index):
        try:
            return self.adjacency[copy][index & 0xFF]
        except KeyError:
            raise UnknownEntry("adjacency copy %d index %d" % (copy, index)) from None

    def binding_word(self, index):
        try:
            return self.binding[index & 0xFF]
        except KeyError:
            raise UnknownEntry("binding index %d" % index) from None

    def reset_registers(self):
        self.ranges = [RangeRegister()] * 3
        self.mode = ModeRegister()


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def classify(label, ranges):
    """(class, index) of a label against the three range registers."""
    if label in (0, 2):
        return CLASS_EXPLICIT_NULL, 0
    if label < 16:
        return CLASS_RESERVED, 0
    for number, name in ((RANGE_NODE, CLASS_NODE),
                         (RANGE_ADJACENCY, CLASS_ADJACENCY),
                         (RANGE_BINDING, CLASS_BINDING)):
        if ranges[number].contains(label, number):
            return name, label - ranges[number].base
    return CLASS_UNMATCHED, 0


def classify_window(stack, ranges):
    entries = window_entries(stack)
    return classify(entries[0] >> 12, ranges), classify(entries[1] >> 12, ranges)


# ---------------------------------------------------------------------------
# Slice resolution
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Lookup:
    """Slice result (lkp_*); strip is the pop count p."""
    kind: int
    stack: int
    depth: int
    strip: int = 0
    next_hop: int = 0
    flags: int = 0
    handle: int = 0
    bind_valid: int = 0
    bind_index: int = 0
    ttl: int = 0
    tc: int = 0


def _remainder(entries, depth, popped):
    kept = entries[popped:depth]
    return kept + [0] * (8 - len(kept))


def resolve_slice(stack, depth, handle, classes, state, lane=0):
    """Resolve L0 and L1 of a header whose labels were classified as `classes`."""
    entries = window_entries(stack)

    def stop(kind, reason, flags=0):
        return Lookup(kind=kind, stack=stack, depth=depth, handle=handle,
                      flags=flags | reason)

    def pop_forward(popped, ttl, tc, entry, flags):
        rest = _remainder(entries, depth, popped)
        if depth > popped:
            label, old_tc, s, old_ttl = lse_fields(rest[0])
            rest[0] = lse(label,
                          old_tc if entry.tc_pipe else tc,
                          s,
                          old_ttl if entry.ttl_pipe else ttl - 1)
        return Lookup(kind=KIND_FORWARD, stack=make_window(rest), depth=depth - popped,
                      strip=popped, next_hop=entry.next_hop, flags=flags, handle=handle,
                      ttl=ttl, tc=tc)

    def push(popped, ttl, tc, index, flags):
        rest = _remainder(entries, depth, popped)
        return Lookup(kind=KIND_FORWARD, stack=make_window(rest), depth=depth - popped,
                      strip=popped, flags=flags, handle=handle, bind_valid=1,
                      bind_index=index & 0xFF, ttl=ttl, tc=tc)

    def examine_node(copy, index):
        outcome, data = secded.NODE.decode(state.node_word(copy, index))
        return outcome, NodeEntry.unpack(data)

    def examine_adjacency(copy, index):
        outcome, data = secded.ADJACENCY.decode(state.adjacency_word(copy, index))
        return outcome, AdjacencyEntry.unpack(data)

    # header checks
    if depth == 15 and lane != 0:
        return stop(KIND_DROP, REASON_DEPTH_RESERVED)
    if depth == 0:
        return stop(KIND_PUNT, REASON_DEPTH_ZERO)
    if depth > 8:
        return stop(KIND_PUNT, REASON_DEPTH_BAD)

    _, tc0, s0, ttl0 = lse_fields(entries[0])
    _, tc1, s1, ttl1 = lse_fields(entries[1])
    (class0, index0), (class1, index1) = classes

    # L0
    if ttl0 <= 1:
        return stop(KIND_PUNT, REASON_TTL_EXPIRED)
    if class0 == CLASS_RESERVED:
        return stop(KIND_PUNT, REASON_RESERVED_LABEL)
    if class0 == CLASS_UNMATCHED:
        return stop(KIND_PUNT, REASON_UNKNOWN_LABEL)

    flags = 0
    if class0 == CLASS_NODE:
        outcome, entry = examine_node(0, index0)
        if outcome == secded.DOUBLE:
            return stop(KIND_DROP, REASON_ECC_DOUBLE, FLAG_DOUBLE)
        flags = ECC_FLAGS[outcome]
        if not entry.valid:
            return stop(KIND_PUNT, REASON_NO_ENTRY, flags)
        if entry.op == OP_RESERVED:
            return stop(KIND_PUNT, REASON_BAD_ENTRY, flags)
        if entry.op == OP_SWAP:
            rest = _remainder(entries, depth, 0)
            rest[0] = lse(entry.out_label, tc0, s0, ttl0 - 1)
            return Lookup(kind=KIND_FORWARD, stack=make_window(rest), depth=depth,
                          strip=0, next_hop=entry.next_hop, flags=flags, handle=handle,
                          ttl=ttl0, tc=tc0)
        if entry.op == OP_POP:
            return pop_forward(1, ttl0, tc0, entry, flags)
        ttl = ttl1 if entry.ttl_pipe else ttl0
        tc = tc1 if entry.tc_pipe else tc0
    elif class0 == CLASS_ADJACENCY:
        outcome, entry = examine_adjacency(0, index0)
        if outcome == secded.DOUBLE:
            return stop(KIND_DROP, REASON_ECC_DOUBLE, FLAG_DOUBLE)
        flags = ECC_FLAGS[outcome]
        if not entry.valid:
            return stop(KIND_PUNT, REASON_NO_ENTRY, flags)
        if entry.op != OP_POP:
            return stop(KIND_PUNT, REASON_BAD_ENTRY, flags)
        return pop_forward(1, ttl0, tc0, entry, flags)
    elif class0 == CLASS_BINDING:
        return push(1, ttl0, tc0, index0, 0)
    else:
        ttl, tc = ttl0, tc0

    # L1 after a local pop of L0
    if depth == 1:
        return Lookup(kind=KIND_FORWARD, stack=0, depth=0, strip=1,
                      flags=flags | FLAG_END_OF_STACK, handle=handle, ttl=ttl, tc=tc)
    if ttl <= 1:
        return stop(KIND_PUNT, REASON_TTL_EXPIRED, flags)
    if class1 == CLASS_EXPLICIT_NULL:
        return stop(KIND_PUNT, REASON_SECOND_LOCAL, flags)
    if class1 == CLASS_RESERVED:
        return stop(KIND_PUNT, REASON_RESERVED_LABEL, flags)
    if class1 == CLASS_UNMATCHED:
        return stop(KIND_PUNT, REASON_UNKNOWN_LABEL, flags)

    if class1 == CLASS_NODE:
        outcome, entry = examine_node(1, index1)
        if outcome == secded.DOUBLE:
            return stop(KIND_DROP, REASON_ECC_DOUBLE, flags | FLAG_DOUBLE)
        flags |= ECC_FLAGS[outcome]
        if not entry.valid:
            return stop(KIND_PUNT, REASON_NO_ENTRY, flags)
        if entry.op == OP_RESERVED:
            return stop(KIND_PUNT, REASON_BAD_ENTRY, flags)
        if entry.op == OP_LOCAL:
            return stop(KIND_PUNT, REASON_SECOND_LOCAL, flags)
        if entry.op == OP_SWAP:
            rest = _remainder(entries, depth, 1)
            rest[0] = lse(entry.out_label, tc, s1, ttl - 1)
            return Lookup(kind=KIND_FORWARD, stack=make_window(rest), depth=depth - 1,
                          strip=1, next_hop=entry.next_hop, flags=flags, handle=handle,
                          ttl=ttl, tc=tc)
        return pop_forward(2, ttl, tc, entry, flags)

    if class1 == CLASS_ADJACENCY:
        outcome, entry = examine_adjacency(1, index1)
        if outcome == secded.DOUBLE:
            return stop(KIND_DROP, REASON_ECC_DOUBLE, flags | FLAG_DOUBLE)
        flags |= ECC_FLAGS[outcome]
        if not entry.valid:
            return stop(KIND_PUNT, REASON_NO_ENTRY, flags)
        if entry.op != OP_POP:
            return stop(KIND_PUNT, REASON_BAD_ENTRY, flags)
        return pop_forward(2, ttl, tc, entry, flags)

    return push(2, ttl, tc, index1, flags)


# ---------------------------------------------------------------------------
# Expansion
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Result:
    valid: int = 0
    kind: int = 0
    depth: int = 0
    strip: int = 0
    next_hop: int = 0
    flags: int = 0
    handle: int = 0
    stack: int = 0

    def hex(self):
        if not self.valid:
            return "0" * 82
        return "1%X%X%X%04X%02X%08X%064X" % (self.kind, self.depth, self.strip,
                                             self.next_hop, self.flags, self.handle,
                                             self.stack)


IDLE = Result()


def expand(lookup, binding_word, mode, labels):
    """Result of a slice lookup; binding_word is read only for a push."""
    if not lookup.bind_valid:
        strip = lookup.strip + lookup.depth if lookup.kind == KIND_FORWARD else 0
        return Result(valid=1, kind=lookup.kind, depth=lookup.depth, strip=strip,
                      next_hop=lookup.next_hop, flags=lookup.flags,
                      handle=lookup.handle, stack=lookup.stack)

    outcome, data = secded.binding(labels).decode(binding_word)
    if outcome == secded.DOUBLE:
        return Result(valid=1, kind=KIND_DROP, depth=lookup.depth, strip=0,
                      flags=lookup.flags & FLAG_CORRECTED | FLAG_DOUBLE | REASON_ECC_DOUBLE,
                      handle=lookup.handle, stack=lookup.stack)

    entry = BindingEntry.unpack(data, labels)
    pushed = entry.pushed()
    rest = window_entries(lookup.stack)[:lookup.depth]
    kept = rest[:8 - len(pushed)]

    ttl = mode.ttl if entry.ttl_pipe else lookup.ttl - 1
    tc = mode.tc if entry.tc_pipe else lookup.tc
    window = []
    for i, label in enumerate(pushed):
        bottom = int(i == len(pushed) - 1 and not rest)
        window.append(lse(label, tc, bottom, ttl))
    if not pushed and kept:
        # an empty list pops the binding label: entry 0 of the remainder
        # takes the TTL and TC as after any pop
        label, old_tc, s, old_ttl = lse_fields(kept[0])
        kept = [lse(label, old_tc if entry.tc_pipe else lookup.tc, s,
                    old_ttl if entry.ttl_pipe else lookup.ttl - 1)] + kept[1:]
    window += kept

    return Result(valid=1, kind=KIND_FORWARD, depth=len(window),
                  strip=lookup.strip + len(kept), next_hop=entry.next_hop,
                  flags=lookup.flags | ECC_FLAGS[outcome], handle=lookup.handle,
                  stack=make_window(window + [0] * (8 - len(window))))


def lookup(stack, depth, state, labels, lane=0, handle=0):
    """Result of one header against a lane state, without timing."""
    classes = classify_window(stack, state.ranges)
    found = resolve_slice(stack, depth, handle, classes, state, lane)
    word = state.binding_word(found.bind_index) if found.bind_valid else None
    return expand(found, word, state.mode, labels)
