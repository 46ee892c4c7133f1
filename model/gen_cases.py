#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : stimulus and expected results of the testbench cases
# =============================================================================

import argparse
import random
import shutil
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import secded                                           # noqa: E402
from model.block import LANES, Block                               # noqa: E402
from model.lookup import lse, make_window                          # noqa: E402
from model.tables import (CMD_RAW_WRITE, CMD_READ, CMD_RESERVED,   # noqa: E402
                          CMD_WRITE, IMPLICIT_NULL, OP_LOCAL, OP_POP, OP_RESERVED, OP_SWAP,
                          TABLE_ADJACENCY, TABLE_BINDING, TABLE_MODE, TABLE_NODE,
                          TABLE_RANGE, AdjacencyEntry, BindingEntry, Command,
                          ModeRegister, NodeEntry, config_stack, max_bind_labels)

CASES_DIR = ROOT / "tests" / "cases"
LABELS = max_bind_labels()

NODE_BASE = 0x10000
ADJ_BASE = 0x20000
BIND_BASE = 0x30000
UNMATCHED_BASE = 0x50000

MASK32 = (1 << 32) - 1
STIM_END = "F" + "0" * 296
EXPECT_END = "0" * 330


class GenerationError(Exception):
    pass


def stim_line(rst_n, inputs):
    text = "%X" % rst_n
    for valid, depth, handle, stack in inputs:
        text += "%X%X%08X%064X" % (valid, depth, handle, stack)
    return text


# ---------------------------------------------------------------------------
# Case driver
# ---------------------------------------------------------------------------

class Case:
    """Drives the cycle model one edge per line and records both files."""

    def __init__(self, name):
        self.name = name
        self.rng = random.Random("pilica-ilm-" + name)
        self.block = Block(LABELS)
        self.stim = []
        self.expect = []
        self.queues = [deque() for _ in range(LANES)]
        self.handles = 0
        self.check_from = None
        self.low_seen = False
        self.junk_idle = False
        self.nodes = {}
        self.adjacencies = {}
        self.bindings = {}
        self.full_run = 0
        self.longest_full_run = 0
        self.accepted = 0
        self.results = 0

    @property
    def cycle(self):
        return len(self.stim)

    def new_handle(self):
        self.handles += 1
        return self.handles * 0x9E3779B1 & MASK32

    # stimulus queues

    def send(self, lane, stack, depth, after=None):
        handle = self.new_handle()
        start = self.cycle if after is None else after
        self.queues[lane].append((start, depth, handle, stack))
        return handle

    def idle_lane(self):
        if not self.junk_idle:
            return (0, 0, 0, 0)
        rng = self.rng
        return (0, rng.randrange(16), rng.getrandbits(32), rng.getrandbits(256))

    def tick(self, rst_n=1, inputs=None):
        cycle = self.cycle
        ready = self.block.ready
        presented = [False] * LANES

        if inputs is None:
            inputs = []
            for lane, queue in enumerate(self.queues):
                if queue and queue[0][0] <= cycle:
                    if ready[lane] is None:
                        raise GenerationError("%s: header offered while ready is unknown"
                                              % self.name)
                    inputs.append((1,) + queue[0][1:])
                    presented[lane] = True
                else:
                    inputs.append(self.idle_lane())

        self.stim.append(stim_line(rst_n, inputs))
        self.expect.append(self.expect_line(cycle))
        accepted = self.block.step(rst_n, inputs)

        for lane in range(LANES):
            if presented[lane] and accepted[lane]:
                self.queues[lane].popleft()
                self.accepted += 1
        if all(presented[lane] and accepted[lane] for lane in range(LANES)):
            self.full_run += 1
            self.longest_full_run = max(self.longest_full_run, self.full_run)
        else:
            self.full_run = 0

        if rst_n == 0:
            self.low_seen = True
        elif self.low_seen and self.check_from is None:
            self.check_from = cycle + 5
        return accepted

    def expect_line(self, cycle):
        ready = self.block.ready
        outputs = self.block.outputs
        checked = self.check_from is not None and cycle >= self.check_from
        if checked and (None in ready or None in outputs):
            raise GenerationError("%s: unknown output checked at line %d (ready %s, %s)"
                                  % (self.name, cycle, ready, self.block.unknown))
        if checked:
            self.results += sum(1 for result in outputs if result.valid)

        text = "%X%X" % (3 if checked else 0,
                         sum((bit or 0) << lane for lane, bit in enumerate(ready)))
        for result in outputs:
            text += result.hex() if result is not None else "0" * 82
        return text

    # cycle helpers

    def start(self, cycles=6):
        for _ in range(cycles):
            self.tick(0)

    def wait(self, cycles, rst_n=1):
        for _ in range(cycles):
            self.tick(rst_n)

    def flush(self):
        """Run until every queued header has been accepted."""
        limit = self.cycle + 5000
        while any(self.queues):
            if self.cycle > limit:
                raise GenerationError("%s: queues never empty" % self.name)
            self.tick()

    def drain(self, extra=2):
        """Run until every queued header has left the block."""
        self.flush()
        limit = self.cycle + 100
        while self.block.busy():
            if self.cycle > limit:
                raise GenerationError("%s: pipeline never drains" % self.name)
            self.tick()
        self.wait(extra)

    def reset(self, cycles=4):
        self.wait(cycles, rst_n=0)

    def traffic(self, cycles, make, lanes=range(LANES), load=1.0, rst=None):
        for step in range(cycles):
            for lane in lanes:
                if not self.queues[lane] and self.rng.random() < load:
                    self.send(lane, *make(self, lane))
            self.tick(1 if rst is None else rst(step))

    def finish(self):
        if any(self.queues) or self.block.busy():
            raise GenerationError("%s: case ends with work in flight" % self.name)
        if self.check_from is None:
            raise GenerationError("%s: nothing is checked" % self.name)
        stim = "\n".join(self.stim + [STIM_END]) + "\n"
        expect = "\n".join(self.expect + [EXPECT_END]) + "\n"
        return stim, expect

    # configuration packets

    def config(self, command, data, after=None, filler=0):
        return self.send(0, config_stack(command, data, filler), 15, after)

    def write(self, table, index, data, after=None, op=CMD_WRITE):
        return self.config(Command(op=op, table=table, index=index), data, after)

    def read(self, table, index=0, lane=0, copy=0, after=None):
        return self.config(Command(op=CMD_READ, table=table, lane=lane, copy=copy, index=index),
                           0, after)

    def write_node(self, index, entry, after=None):
        self.nodes[index] = entry
        return self.write(TABLE_NODE, index, entry.pack(), after)

    def write_adjacency(self, index, entry, after=None):
        self.adjacencies[index] = entry
        return self.write(TABLE_ADJACENCY, index, entry.pack(), after)

    def write_binding(self, index, entry, after=None):
        self.bindings[index] = entry
        return self.write(TABLE_BINDING, index, entry.pack(LABELS), after)

    def write_ranges(self, node=512, adjacency=256, binding=256, after=None):
        self.write(TABLE_RANGE, 0, NODE_BASE | node << 20, after)
        self.write(TABLE_RANGE, 1, ADJ_BASE | adjacency << 20, after)
        self.write(TABLE_RANGE, 2, BIND_BASE | binding << 20, after)

    def write_mode(self, ttl, tc, after=None):
        return self.write(TABLE_MODE, 0, ModeRegister(ttl, tc).pack(), after)

    def read_every_copy(self, table, index=0, after=None):
        for lane in range(LANES):
            copies = (0, 1) if table in (TABLE_NODE, TABLE_ADJACENCY) else (0,)
            for copy in copies:
                self.read(table, index, lane, copy, after)


# ---------------------------------------------------------------------------
# Tables and headers
# ---------------------------------------------------------------------------

def random_label(rng):
    return rng.randrange(16, 1 << 20)


def standard_tables(case, mode=(128, 2)):
    rng = case.rng
    for index in list(range(8)) + [256, 257, 258, 259]:
        case.write_node(index, NodeEntry(out_label=random_label(rng), next_hop=rng.getrandbits(16),
                                         op=OP_SWAP, user=rng.getrandbits(16)))
    for index, ttl_pipe, tc_pipe in ((8, 0, 0), (9, 0, 0), (10, 1, 0), (11, 0, 1), (264, 1, 1)):
        case.write_node(index, NodeEntry(next_hop=rng.getrandbits(16), op=OP_POP,
                                         ttl_pipe=ttl_pipe, tc_pipe=tc_pipe))
    for index, ttl_pipe, tc_pipe in ((12, 0, 0), (13, 1, 1), (14, 1, 0), (268, 0, 1)):
        case.write_node(index, NodeEntry(op=OP_LOCAL, ttl_pipe=ttl_pipe, tc_pipe=tc_pipe,
                                         user=rng.getrandbits(16)))
    for index in range(6):
        case.write_adjacency(index, AdjacencyEntry(next_hop=rng.getrandbits(16),
                                                   ttl_pipe=index & 1, tc_pipe=index >> 1 & 1,
                                                   user=rng.getrandbits(5)))
    for length in range(LABELS + 1):
        labels = tuple(random_label(rng) for _ in range(length))
        case.write_binding(length, BindingEntry(labels=labels, next_hop=rng.getrandbits(16),
                                                ttl_pipe=length & 1, tc_pipe=length >> 1 & 1))
    for index, ttl_pipe, tc_pipe in ((8, 1, 0), (9, 0, 1), (10, 0, 0)):
        labels = tuple(random_label(rng) for _ in range(LABELS))
        case.write_binding(index, BindingEntry(labels=labels, next_hop=rng.getrandbits(16),
                                               ttl_pipe=ttl_pipe, tc_pipe=tc_pipe))
    case.write_ranges()
    case.write_mode(*mode)


def pick(rng, table, test=lambda entry: True):
    """Random index of an entry passing test, or of any entry if none does."""
    indices = sorted(index for index, entry in table.items() if test(entry))
    return rng.choice(indices or sorted(table))


def is_swap(entry):
    return entry.valid and entry.op == OP_SWAP


def is_pop(entry):
    return entry.valid and entry.op == OP_POP


def is_local(entry):
    return entry.valid and entry.op == OP_LOCAL


def is_usable_adjacency(entry):
    return entry.valid and entry.op == OP_POP


def random_ttl(rng):
    return 2 if rng.random() < 0.05 else rng.randrange(3, 256)


def top(rng, label, ttl=None, tc=None, s=0):
    return lse(label, rng.randrange(8) if tc is None else tc, s,
               random_ttl(rng) if ttl is None else ttl)


def filler(rng, position):
    # L1 is looked up after a local pop, so it must never land on an unwritten entry
    if position == 1:
        return UNMATCHED_BASE + rng.randrange(1 << 16)
    choice = rng.random()
    if choice < 0.6:
        return random_label(rng)
    if choice < 0.8:
        return NODE_BASE + rng.randrange(512)
    return rng.choice((ADJ_BASE, BIND_BASE)) + rng.randrange(256)


def build(rng, tops, depth, junk=False):
    """Window with the given top entries, filled to depth; returns (stack, depth)."""
    entries = list(tops)
    while len(entries) < min(depth, 8):
        last = len(entries) == depth - 1
        entries.append(lse(filler(rng, len(entries)), rng.randrange(8), int(last),
                           rng.randrange(1, 256)))
    while len(entries) < 8:
        entries.append(rng.getrandbits(32) if junk else 0)
    return make_window(entries), depth


def forward_label(case, kind=None):
    """Label of L1 behind a local pop."""
    rng = case.rng
    kind = kind or rng.choice(("swap", "pop", "adjacency", "binding"))
    if kind == "swap":
        return NODE_BASE + pick(rng, case.nodes, is_swap)
    if kind == "pop":
        return NODE_BASE + pick(rng, case.nodes, is_pop)
    if kind == "adjacency":
        return ADJ_BASE + pick(rng, case.adjacencies, is_usable_adjacency)
    return BIND_BASE + pick(rng, case.bindings)


def local_label(case):
    rng = case.rng
    if rng.random() < 0.25:
        return rng.choice((0, 2))
    return NODE_BASE + pick(rng, case.nodes, is_local)


def make_header(case, kind, lane=0, junk=None):
    rng = case.rng
    depth = rng.randint(1, 8)
    junk = rng.random() < 0.2 if junk is None else junk

    if kind == "swap":
        tops = [top(rng, NODE_BASE + pick(rng, case.nodes, is_swap))]
    elif kind == "pop":
        tops = [top(rng, NODE_BASE + pick(rng, case.nodes, is_pop))]
    elif kind == "adjacency":
        tops = [top(rng, ADJ_BASE + pick(rng, case.adjacencies, is_usable_adjacency))]
    elif kind == "binding":
        tops = [top(rng, BIND_BASE + pick(rng, case.bindings))]
    elif kind == "local":
        depth = rng.randint(2, 8)
        tops = [top(rng, local_label(case)), top(rng, forward_label(case))]
    elif kind == "end":
        depth = 1
        tops = [top(rng, local_label(case), s=1), rng.getrandbits(32)]
    elif kind == "second":
        depth = rng.randint(2, 8)
        second = rng.choice((0, 2, NODE_BASE + pick(rng, case.nodes, is_local)))
        tops = [top(rng, local_label(case)), top(rng, second)]
    elif kind == "unknown":
        tops = [top(rng, UNMATCHED_BASE + rng.randrange(1 << 16))]
    elif kind == "ttl":
        tops = [top(rng, NODE_BASE + pick(rng, case.nodes), ttl=rng.randrange(2))]
    elif kind == "reserved":
        tops = [top(rng, rng.choice([1] + list(range(3, 16))))]
    elif kind == "depth":
        depths = [0] + list(range(9, 15)) + ([15] if lane else [])
        return rng.getrandbits(256), rng.choice(depths)
    else:
        raise ValueError(kind)

    if "binding" in kind or any(entry >> 12 == BIND_BASE for entry in tops):
        junk = False
    return build(rng, tops, depth, junk)


def mixer(weights):
    kinds = [kind for kind, _ in weights]
    counts = [count for _, count in weights]

    def make(case, lane):
        return make_header(case, case.rng.choices(kinds, counts)[0], lane)
    return make


FORWARD_MIX = [("swap", 30), ("pop", 10), ("adjacency", 15), ("binding", 12), ("local", 22),
               ("end", 4), ("unknown", 2), ("ttl", 2), ("reserved", 1), ("second", 1),
               ("depth", 1)]


def damage(word, *bits):
    for bit in bits:
        word ^= 1 << bit
    return word


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    case = Case("workload")
    case.start()
    standard_tables(case)
    case.flush()
    case.traffic(1040, mixer(FORWARD_MIX))
    case.drain()
    if case.longest_full_run < 1000:
        raise GenerationError("workload: longest full run %d" % case.longest_full_run)
    return case


def case_idle_gaps():
    case = Case("idle_gaps")
    rng = case.rng
    make = mixer(FORWARD_MIX)
    case.start()
    standard_tables(case)
    case.drain()

    # single headers
    for _ in range(24):
        case.send(rng.randrange(LANES), *make(case, 0))
        case.flush()
        case.wait(rng.randint(1, 20))
    case.drain()

    # bursts
    for _ in range(8):
        lanes = rng.sample(range(LANES), rng.randint(1, LANES))
        case.traffic(rng.randint(2, 8), make, lanes)
        case.wait(rng.randint(3, 25))
    case.drain()

    # reset while idle, then headers right behind the configuration packets
    case.reset(5)
    case.wait(12)
    case.write_ranges()
    after = case.cycle + 3
    for lane in range(LANES):
        case.send(lane, *make_header(case, "swap", lane), after=after)
    case.flush()
    case.write_node(5, NodeEntry(out_label=0x12345, next_hop=0x0505))
    for lane in range(LANES):
        case.send(lane, *build(rng, [top(rng, NODE_BASE + 5)], 2))
        case.send(lane, *make(case, lane))
    case.flush()
    case.wait(rng.randint(5, 10))
    for _ in range(4):
        lanes = rng.sample(range(LANES), rng.randint(1, LANES))
        case.traffic(rng.randint(1, 6), make, lanes)
        case.wait(rng.randint(1, 30))
    case.drain()
    return case


def case_config_lanes():
    case = Case("config_lanes")
    rng = case.rng
    case.start()
    case.write_ranges()
    case.flush()

    # depth 15 on lanes 1 to 3 in the packet's cycle and the next
    bogus = config_stack(Command(op=CMD_WRITE, table=TABLE_NODE, index=17), 0x1234)
    case.write_node(17, NodeEntry(out_label=0xABCDE, next_hop=0x1717, user=0x5A5A))
    for lane in range(1, LANES):
        case.send(lane, bogus, 15)
        case.send(lane, bogus, 15, after=case.cycle + 1)
    case.flush()

    # back-to-back packets with lookups waiting on lanes 1 to 3
    entries = [
        (TABLE_NODE, 300, NodeEntry(out_label=0x30030, next_hop=0x0300, op=OP_POP,
                                    ttl_pipe=1, user=0xF00F).pack()),
        (TABLE_ADJACENCY, 40, AdjacencyEntry(next_hop=0x0040, tc_pipe=1, user=0x1F).pack()),
        (TABLE_BINDING, 50, BindingEntry(labels=(0x50501, 0x50502)[:LABELS], next_hop=0x0050,
                                         ttl_pipe=1).pack(LABELS)),
        (TABLE_MODE, 0, ModeRegister(77, 3).pack()),
        (TABLE_RANGE, 2, BIND_BASE | 200 << 20),
    ]
    case.nodes[300] = NodeEntry(out_label=0x30030, next_hop=0x0300, op=OP_POP, ttl_pipe=1)
    for table, index, data in entries:
        case.write(table, index, data)
    for lane in range(1, LANES):
        for label in (NODE_BASE + 17, NODE_BASE + 300, ADJ_BASE + 40, BIND_BASE + 50):
            case.send(lane, *build(rng, [top(rng, label)], rng.randint(1, 8)))
    case.flush()
    case.drain()

    # read back every copy, with lookups between groups
    reads = []
    for index in (17, 300):
        reads += [(TABLE_NODE, index, lane, copy) for lane in range(LANES) for copy in (0, 1)]
    reads += [(TABLE_ADJACENCY, 40, lane, copy) for lane in range(LANES) for copy in (0, 1)]
    reads += [(TABLE_BINDING, 50, lane, 0) for lane in range(LANES)]
    reads += [(TABLE_RANGE, number, lane, 0) for number in range(3) for lane in range(LANES)]
    reads += [(TABLE_MODE, 0, lane, 0) for lane in range(LANES)]
    for start in range(0, len(reads), 4):
        for table, index, lane, copy in reads[start:start + 4]:
            case.read(table, index, lane, copy)
        case.flush()
        for lane in range(LANES):
            label = rng.choice((NODE_BASE + 17, NODE_BASE + 300, ADJ_BASE + 40, BIND_BASE + 50))
            case.send(lane, *build(rng, [top(rng, label)], rng.randint(1, 8)))
    case.drain()
    return case


def case_binding():
    case = Case("binding")
    rng = case.rng
    case.start()
    case.write_ranges()
    for index, ttl_pipe, tc_pipe in ((12, 0, 0), (13, 1, 1), (14, 1, 0), (15, 0, 1)):
        case.write_node(index, NodeEntry(op=OP_LOCAL, ttl_pipe=ttl_pipe, tc_pipe=tc_pipe))

    # every list length with every model pair
    for length in range(LABELS + 1):
        for models in range(4):
            labels = tuple(random_label(rng) for _ in range(length))
            case.write_binding(length * 4 + models,
                               BindingEntry(labels=labels, next_hop=0x0100 * length + models,
                                            ttl_pipe=models & 1, tc_pipe=models >> 1))
    # implicit null ends the list early
    base = 4 * (LABELS + 1)
    case.write_binding(base, BindingEntry(labels=(0x70001, 3) + (0x70003,) * (LABELS - 2),
                                          next_hop=0x0E01))
    case.write_binding(base + 1, BindingEntry(labels=(3,) + (0x70002,) * (LABELS - 1),
                                              next_hop=0x0E02, ttl_pipe=1))
    case.flush()
    indices = sorted(case.bindings)
    locals_ = [NODE_BASE + 12, NODE_BASE + 13, NODE_BASE + 14, NODE_BASE + 15, 0, 2]

    def l0_push(lane, index, depth, ttl=None):
        s = rng.randrange(2)
        case.send(lane, *build(rng, [top(rng, BIND_BASE + index, ttl=ttl, s=s)], depth))

    def l1_push(lane, index, depth, local=None, ttl=None):
        local = rng.choice(locals_) if local is None else local
        tops = [top(rng, local, ttl=ttl), top(rng, BIND_BASE + index, ttl=rng.randrange(2, 256),
                                              s=rng.randrange(2))]
        case.send(lane, *build(rng, tops, depth))

    for phase, mode in enumerate(((255, 0), (64, 5), (1, 7))):
        if phase:
            case.write_mode(*mode)
        full = LABELS * 4
        for depth in range(1, 9):
            l0_push(depth % LANES, full, depth)
            l0_push((depth + 1) % LANES, full + 3, depth)
        for depth in range(2, 9):
            for number, local in enumerate(locals_):
                l1_push((depth + number) % LANES, full + rng.randrange(4), depth, local)
        for index in indices:
            l0_push(rng.randrange(LANES), index, rng.randint(1, 8))
            l0_push(rng.randrange(LANES), index, 1, ttl=2)
            l1_push(rng.randrange(LANES), index, rng.randint(2, 8))
            l1_push(rng.randrange(LANES), index, 2, ttl=2)
        case.flush()
        case.drain()
    empty_lists(case)
    return case


def empty_lists(case):
    """Empty binding lists (slot 0 holds the implicit null) pop the binding
    label and forward the remainder, whose entry 0 takes W - 1 and C in the
    binding entry's uniform models (specification, section 5); at L0 and at
    L1 after a local pop, in each pair of models, on every lane. The local
    entries 12 to 15 are those that case_binding writes."""
    rng = case.rng
    # index 0x80 + models: slot 0 holds 3, so the list is empty
    for models in range(4):
        case.write_binding(0x80 + models, BindingEntry(labels=(3,) * LABELS,
                                                       next_hop=0x0BA0 + models,
                                                       ttl_pipe=models & 1, tc_pipe=models >> 1))
    case.flush()

    for mode in ((255, 0), (9, 5)):
        case.write_mode(*mode)
        case.flush()
        for lane in range(LANES):
            for models in range(4):
                index = 0x80 + models
                for depth in (2, 5, 8):
                    # L0 binding over a remainder of depth - 1
                    tops = [top(rng, BIND_BASE + index, ttl=rng.randrange(2, 256),
                                s=0)]
                    case.send(lane, *build(rng, tops, depth))
                    # L1 binding after a local pop of each model pair
                    local = NODE_BASE + 12 + rng.randrange(4)
                    tops = [top(rng, local, ttl=rng.randrange(2, 256)),
                            top(rng, BIND_BASE + index, ttl=rng.randrange(2, 256))]
                    case.send(lane, *build(rng, tops, depth + 1 if depth < 8 else 8))
                # remainder empty: nothing to take the TTL
                case.send(lane, *build(rng, [top(rng, BIND_BASE + index, ttl=2, s=1)], 1))
            case.flush()
        case.drain()


def case_reset_traffic():
    case = Case("reset_traffic")
    make = mixer(FORWARD_MIX)
    case.start()
    standard_tables(case)
    case.flush()

    for low in (4, 4):
        case.traffic(60, make)
        case.traffic(low, make, rst=lambda step: 0)
        # held headers go in at the first cycle with ready high
        case.traffic(12, make)
        case.write_ranges()
        case.write_mode(128, 2)
        case.traffic(50, make)
    case.drain()
    return case


def case_reset_random():
    case = Case("reset_random")
    rng = case.rng
    make = mixer(FORWARD_MIX)

    # unknown start state
    for _ in range(40):
        inputs = []
        for lane in range(LANES):
            depth = 15 if lane == 0 and rng.random() < 0.2 else rng.randrange(16)
            inputs.append((rng.randrange(2), depth, case.new_handle(), rng.getrandbits(256)))
        case.tick(1, inputs)
    case.reset(4)
    case.wait(4)

    def access_after_reset(with_table):
        first = case.cycle + 1
        if with_table:
            case.write_node(7, NodeEntry(out_label=0x77777, next_hop=0x0707), after=first)
        else:
            case.send(0, *make_header(case, "unknown"), after=first)
        for lane in range(1, LANES):
            kind = rng.choice(("unknown", "reserved", "ttl", "depth"))
            case.send(lane, *make_header(case, kind, lane), after=first)

    # a write and lookups in the first cycle after the reset ends
    access_after_reset(True)
    case.flush()
    standard_tables(case)
    case.flush()
    case.traffic(40, make)
    case.drain()

    for round_number in range(4):
        # reset alone
        case.reset(4)
        case.wait(4)
        access_after_reset(round_number % 2 == 0)
        case.flush()
        case.write_ranges()
        case.traffic(30, make)

        # reset in traffic
        case.traffic(4, make, rst=lambda step: 0)
        case.traffic(rng.randint(4, 9), make, load=0.5)
        case.write_ranges()
        case.traffic(25, make, load=0.7)
        case.drain()
    return case


def node_value(number):
    return NodeEntry(out_label=0x40000 + number, next_hop=0x100 + number, op=OP_SWAP,
                     user=number * 0x0101 & 0xFFFF).pack()


def binding_value(number):
    labels = tuple(0x60000 + 16 * number + slot for slot in range(LABELS))
    return BindingEntry(labels=labels, next_hop=0x200 + number, ttl_pipe=number & 1).pack(LABELS)


def case_reset_write():
    case = Case("reset_write")
    case.start()
    plans = ((TABLE_NODE, 130, node_value), (TABLE_BINDING, 9, binding_value))
    for table, index, value in plans:
        case.write(table, index, value(0))
    case.drain()

    for table, index, value in plans:
        for number, offset in enumerate(range(-1, 17), start=1):
            command = case.cycle + 6
            reset_edge = command + offset
            low = range(reset_edge - 4, reset_edge)
            first = reset_edge + 5
            case.write(table, index, value(number), after=command)
            while case.cycle < first:
                cycle = case.cycle
                accepted = case.tick(0 if cycle in low else 1)
                if cycle == command and accepted[0] != (offset >= 0):
                    raise GenerationError("reset_write: write not accepted as planned")
            case.read_every_copy(table, index, after=first)
            case.write(table, index, value(number))
            case.read_every_copy(table, index)
            case.drain(extra=1)
    return case


def binding_triple(code):
    """Three data bits whose flip leaves odd parity and a syndrome of no bit."""
    columns = code.columns
    for first in range(len(columns)):
        for second in range(first + 1, len(columns)):
            for third in range(second + 1, len(columns)):
                syndrome = columns[first] ^ columns[second] ^ columns[third]
                if syndrome & (syndrome - 1) and syndrome not in code.position:
                    return first, second, third
    raise GenerationError("no uncorrectable triple")


def case_ecc():
    case = Case("ecc")
    rng = case.rng
    case.start()
    case.write_ranges()
    bind_code = secded.binding(LABELS)

    swap = NodeEntry(out_label=0x0ECC0, next_hop=0x0E00, op=OP_SWAP, user=0x1234)
    pop = NodeEntry(next_hop=0x0E01, op=OP_POP)
    local = NodeEntry(op=OP_LOCAL)
    adjacency = AdjacencyEntry(next_hop=0x0E02, user=3)
    binding = BindingEntry(labels=(0x0EC01, 0x0EC02), next_hop=0x0E03)

    raw_nodes = {
        40: damage(swap.word(), 17),           # data bit
        41: damage(swap.word(), 59),           # check bit
        42: damage(local.word(), 63),          # parity bit
        300: damage(swap.word(), 36),          # bank 1
        43: damage(swap.word(), 5, 50),
        301: damage(pop.word(), 2, 60),        # bank 1
        44: damage(local.word(), 0, 63),
        45: swap.word(),
        46: pop.word(),
    }
    raw_adjacencies = {20: damage(adjacency.word(), 16), 21: damage(adjacency.word(), 1, 29),
                       22: adjacency.word()}
    triple = binding_triple(bind_code)
    raw_bindings = {30: damage(binding.word(LABELS), 9),
                    31: damage(binding.word(LABELS), 9, 70),
                    32: damage(binding.word(LABELS), 124),
                    33: damage(binding.word(LABELS), *triple),
                    34: binding.word(LABELS)}
    for index, word in raw_nodes.items():
        case.write(TABLE_NODE, index, word, op=CMD_RAW_WRITE)
    for index, word in raw_adjacencies.items():
        case.write(TABLE_ADJACENCY, index, word, op=CMD_RAW_WRITE)
    for index, word in raw_bindings.items():
        case.write(TABLE_BINDING, index, word, op=CMD_RAW_WRITE)
    case.flush()

    n, a, b = NODE_BASE, ADJ_BASE, BIND_BASE
    lookups = [
        # examined through L0 (copy A)
        [n + 40], [n + 41], [n + 300], [n + 42], [n + 42, a + 22], [n + 43], [n + 301],
        [n + 44, a + 22], [a + 20], [a + 21], [b + 30], [b + 31], [b + 32], [b + 33],
        # examined through L1 (copy B)
        [0, n + 40], [2, n + 300], [0, n + 41], [0, n + 301], [2, n + 43], [n + 42, n + 43],
        [n + 42, n + 40], [0, a + 20], [2, a + 21], [0, b + 30], [n + 42, b + 31],
        [0, b + 32], [2, b + 33],
        # read but not examined
        [n + 45, n + 43], [n + 45, a + 21], [n + 46, n + 301], [a + 22, b + 31],
        [a + 22, n + 44], [b + 34, n + 43],
    ]
    for round_number in range(2):
        for number, labels in enumerate(lookups):
            lane = (number + round_number) % LANES
            depth = len(labels) + rng.randint(0, 3)
            tops = [top(rng, label) for label in labels]
            case.send(lane, *build(rng, tops, depth))
        # damaged entries that are not examined
        case.send(0, *build(rng, [top(rng, n + 43, ttl=1)], 2))
        case.send(1, *build(rng, [top(rng, 0, s=1), top(rng, n + 43)], 1))
        case.send(2, *build(rng, [top(rng, n + 42, s=1), top(rng, a + 21)], 1))
        case.send(3, *build(rng, [top(rng, 5), top(rng, n + 43)], 2))
    case.flush()

    # reads report what is stored
    reads = [(TABLE_NODE, 40, 0, 0), (TABLE_NODE, 41, 1, 1), (TABLE_NODE, 42, 2, 0),
             (TABLE_NODE, 300, 3, 1), (TABLE_NODE, 43, 1, 0), (TABLE_NODE, 301, 2, 1),
             (TABLE_NODE, 45, 3, 0), (TABLE_ADJACENCY, 20, 0, 1), (TABLE_ADJACENCY, 21, 3, 0),
             (TABLE_ADJACENCY, 22, 2, 1), (TABLE_BINDING, 30, 1, 0), (TABLE_BINDING, 31, 2, 0),
             (TABLE_BINDING, 32, 3, 0), (TABLE_BINDING, 33, 0, 0), (TABLE_BINDING, 34, 1, 0)]
    for table, index, lane, copy in reads:
        case.read(table, index, lane, copy)
    case.flush()

    # repair by ordinary writes
    case.write_node(43, swap)
    case.write_binding(31, binding)
    case.read(TABLE_NODE, 43, 2, 1)
    case.read(TABLE_BINDING, 31, 3)
    for lane in range(LANES):
        case.send(lane, *build(rng, [top(rng, n + 43)], 2))
        case.send(lane, *build(rng, [top(rng, 0), top(rng, b + 31)], 3))
    case.drain()
    return case


def case_punts():
    case = Case("punts")
    rng = case.rng
    case.start()
    case.write_ranges()
    nodes = {0: NodeEntry(out_label=0x0AAAA, next_hop=0x0A00), 12: NodeEntry(op=OP_LOCAL),
             13: NodeEntry(op=OP_LOCAL, ttl_pipe=1, tc_pipe=1),
             20: NodeEntry(out_label=0x0BBBB, valid=0), 21: NodeEntry(op=OP_RESERVED),
             300: NodeEntry(next_hop=0x0A01, op=OP_POP)}
    for index, entry in nodes.items():
        case.write_node(index, entry)
    adjacencies = {0: AdjacencyEntry(next_hop=0x0A02), 10: AdjacencyEntry(valid=0),
                   11: AdjacencyEntry(op=0), 12: AdjacencyEntry(op=2), 13: AdjacencyEntry(op=3)}
    for index, entry in adjacencies.items():
        case.write_adjacency(index, entry)
    case.write_binding(0, BindingEntry(labels=(0x0C001,), next_hop=0x0A03))
    case.write(TABLE_NODE, 22, damage(nodes[0].word(), 3, 4), op=CMD_RAW_WRITE)
    case.write(TABLE_ADJACENCY, 14, damage(adjacencies[0].word(), 7, 8), op=CMD_RAW_WRITE)
    case.write(TABLE_BINDING, 20, damage(BindingEntry(labels=(0x0C002,)).word(LABELS), 1, 2),
               op=CMD_RAW_WRITE)
    case.flush()

    n, a, b = NODE_BASE, ADJ_BASE, BIND_BASE
    reserved = [1] + list(range(3, 16))
    for lane in range(LANES):
        items = [([top(rng, n)], 0), ([top(rng, n)], 15 if lane else 14)]
        items += [([top(rng, n + 0)] * 8, depth) for depth in range(9, 15)]
        items += [([top(rng, n, ttl=ttl)], 1) for ttl in (0, 1, 2)]
        items += [([top(rng, 0, ttl=ttl), top(rng, a)], 2) for ttl in (0, 1, 2)]
        items += [([top(rng, n + 13, ttl=80), top(rng, n, ttl=ttl)], 2) for ttl in (0, 1, 2)]
        items += [([top(rng, label)], 2) for label in reserved[lane::LANES]]
        items += [([top(rng, n + 12), top(rng, label)], 3) for label in reserved[lane + 1::LANES]]
        items += [([top(rng, UNMATCHED_BASE + lane)], 1),
                  ([top(rng, 2), top(rng, UNMATCHED_BASE + lane)], 2),
                  ([top(rng, n + 600)], 1), ([top(rng, a + 256)], 1)]
        for null in (0, 2):
            items += [([top(rng, null), top(rng, n)], 2), ([top(rng, n + 12), top(rng, null)], 2),
                      ([top(rng, 2 - null), top(rng, null)], 3), ([top(rng, null, s=1)], 1)]
        items += [([top(rng, n + 12), top(rng, n + 13)], 2), ([top(rng, 0), top(rng, n + 12)], 4)]
        items += [([top(rng, n + 20)], 1), ([top(rng, a + 10)], 1),
                  ([top(rng, 0), top(rng, n + 20)], 2), ([top(rng, n + 12), top(rng, a + 10)], 2)]
        items += [([top(rng, n + 21)], 1), ([top(rng, 2), top(rng, n + 21)], 2)]
        items += [([top(rng, a + index)], 2) for index in (11, 12, 13)]
        items += [([top(rng, 0), top(rng, a + index)], 3) for index in (11, 12, 13)]
        items += [([top(rng, n + 22)], 1), ([top(rng, a + 14)], 1), ([top(rng, b + 20)], 2),
                  ([top(rng, 0), top(rng, n + 22)], 2), ([top(rng, n + 12), top(rng, a + 14)], 2),
                  ([top(rng, 2), top(rng, b + 20)], 3)]
        items += [([top(rng, n + 300)], 1), ([top(rng, b + 0)], 1)]
        rng.shuffle(items)
        for tops, depth in items:
            case.send(lane, *build(rng, tops, depth))

    bad = [Command(op=CMD_RESERVED, table=TABLE_NODE, index=5),
           Command(op=CMD_WRITE, table=5, index=6),
           Command(op=CMD_READ, table=6, lane=2),
           Command(op=CMD_RAW_WRITE, table=7, reserved=0x3FFF, index=0x1FF),
           Command(op=CMD_WRITE, table=TABLE_RANGE, index=3),
           Command(op=CMD_READ, table=TABLE_RANGE, lane=1, index=0x107),
           Command(op=CMD_RESERVED, table=TABLE_MODE, lane=3, copy=1, reserved=0x1555)]
    for command in bad:
        case.config(command, rng.getrandbits(128))
    case.write_node(5, NodeEntry(out_label=0x05555))
    case.read(TABLE_NODE, 5, 1, 0)
    case.read(TABLE_RANGE, 0, 2)
    case.read(TABLE_MODE, 0, 3)
    case.drain()
    return case


def case_ordering():
    case = Case("ordering")
    rng = case.rng
    case.start()
    case.write_ranges()
    case.write_node(30, NodeEntry(out_label=0x03030, next_hop=0x3000))
    case.write_node(31, NodeEntry(out_label=0x03131, next_hop=0x3100))
    case.write_adjacency(5, AdjacencyEntry(next_hop=0x0500))
    case.write_binding(6, BindingEntry(labels=(0x06001,), next_hop=0x0600, ttl_pipe=1))
    case.drain()

    # read after write, write after write
    case.write_node(30, NodeEntry(out_label=0x13030, next_hop=0x3001))
    case.read_every_copy(TABLE_NODE, 30)
    case.write_node(31, NodeEntry(out_label=0x23131, next_hop=0x3101))
    case.write_node(31, NodeEntry(out_label=0x33131, next_hop=0x3102))
    case.read_every_copy(TABLE_NODE, 31)
    case.write_adjacency(5, AdjacencyEntry(next_hop=0x0501))
    case.write_adjacency(5, AdjacencyEntry(next_hop=0x0502, ttl_pipe=1))
    case.read_every_copy(TABLE_ADJACENCY, 5)
    case.write_binding(6, BindingEntry(labels=(0x06002,), next_hop=0x0601))
    case.write_binding(6, BindingEntry(labels=(0x06003, 0x06004), next_hop=0x0602, tc_pipe=1))
    case.read_every_copy(TABLE_BINDING, 6)
    case.drain()

    # headers on every lane around one packet
    def probe(label, lane, after=None, depth=2):
        case.send(lane, *build(rng, [top(rng, label)], depth), after=after)

    changes = [
        (NODE_BASE + 30, lambda after: case.write_node(
            30, NodeEntry(out_label=0x43030, next_hop=0x3003), after=after)),
        (BIND_BASE + 6, lambda after: case.write_binding(
            6, BindingEntry(labels=(0x06005,), next_hop=0x0603, ttl_pipe=1), after=after)),
        (BIND_BASE + 6, lambda after: case.write_mode(33, 6, after=after)),
        (NODE_BASE + 31, lambda after: case.write(TABLE_RANGE, 0, NODE_BASE | 31 << 20,
                                                  after=after)),
        (ADJ_BASE + 5, lambda after: case.write(TABLE_RANGE, 1, ADJ_BASE | 5 << 20,
                                                after=after)),
    ]
    for label, change in changes:
        packet = case.cycle + 2
        for lane in range(LANES):
            probe(label, lane, after=packet - 1)
        change(packet)
        for lane in range(1, LANES):
            probe(label, lane, after=packet)
        for lane in range(LANES):
            probe(label, lane, after=packet + 1)
            probe(label, lane, after=packet + 1)
        case.drain()

    # back-to-back packets with headers waiting
    case.write_ranges()
    case.flush()
    packet = case.cycle + 2
    for value in range(3):
        case.write_node(30, NodeEntry(out_label=0x50000 + value, next_hop=0x3010 + value),
                        after=packet)
    probe(NODE_BASE + 30, 0, after=packet)
    case.write_node(30, NodeEntry(out_label=0x5000F, next_hop=0x301F), after=packet)
    for lane in range(1, LANES):
        for _ in range(3):
            probe(NODE_BASE + 30, lane, after=packet)
    case.read_every_copy(TABLE_NODE, 30)
    case.drain()
    return case


def random_config(case):
    """One random configuration packet on lane 0."""
    rng = case.rng
    choice = rng.random()
    if choice < 0.25:
        index = pick(rng, case.nodes)
        op = case.nodes[index].op if rng.random() < 0.8 else rng.randrange(4)
        entry = NodeEntry(out_label=random_label(rng), next_hop=rng.getrandbits(16), op=op,
                          valid=int(rng.random() < 0.9), ttl_pipe=rng.randrange(2),
                          tc_pipe=rng.randrange(2), user=rng.getrandbits(16))
        case.write_node(index, entry)
    elif choice < 0.35:
        index = pick(rng, case.adjacencies)
        entry = AdjacencyEntry(next_hop=rng.getrandbits(16), op=rng.choice((1, 1, 1, 0, 2)),
                               valid=int(rng.random() < 0.9), ttl_pipe=rng.randrange(2),
                               tc_pipe=rng.randrange(2), user=rng.getrandbits(5))
        case.write_adjacency(index, entry)
    elif choice < 0.45:
        index = pick(rng, case.bindings)
        labels = tuple(random_label(rng) for _ in range(rng.randint(0, LABELS)))
        case.write_binding(index, BindingEntry(labels=labels, next_hop=rng.getrandbits(16),
                                               ttl_pipe=rng.randrange(2),
                                               tc_pipe=rng.randrange(2)))
    elif choice < 0.55:
        table = rng.choice((TABLE_NODE, TABLE_ADJACENCY, TABLE_BINDING))
        if table == TABLE_NODE:
            index = pick(rng, case.nodes)
            word = damage(case.nodes[index].word(), *rng.sample(range(64), rng.randint(0, 2)))
        elif table == TABLE_ADJACENCY:
            index = pick(rng, case.adjacencies)
            word = damage(case.adjacencies[index].word(),
                          *rng.sample(range(32), rng.randint(0, 2)))
        else:
            # single errors only, so a binding drop never meets junk beyond the depth
            index = pick(rng, case.bindings)
            code = secded.binding(LABELS)
            bits = [bit for bit in range(128) if code.covered >> bit & 1]
            word = damage(case.bindings[index].word(LABELS), *rng.sample(bits, rng.randint(0, 1)))
        case.write(table, index, word, op=CMD_RAW_WRITE)
    elif choice < 0.8:
        table = rng.choice((TABLE_NODE, TABLE_ADJACENCY, TABLE_BINDING, TABLE_RANGE, TABLE_MODE))
        index = {TABLE_NODE: lambda: pick(rng, case.nodes),
                 TABLE_ADJACENCY: lambda: pick(rng, case.adjacencies),
                 TABLE_BINDING: lambda: pick(rng, case.bindings),
                 TABLE_RANGE: lambda: rng.randrange(3) | rng.randrange(2) << 8,
                 TABLE_MODE: lambda: rng.getrandbits(9)}[table]()
        command = Command(op=CMD_READ, table=table, lane=rng.randrange(LANES),
                          copy=rng.randrange(2), reserved=rng.getrandbits(14) if
                          rng.random() < 0.2 else 0, index=index)
        case.config(command, rng.getrandbits(128), filler=rng.getrandbits(96))
    elif choice < 0.9:
        number = rng.randrange(3)
        size = rng.choice(((512, 300, 1023), (256, 100, 511), (256, 200, 511))[number])
        base = (NODE_BASE, ADJ_BASE, BIND_BASE)[number]
        case.write(TABLE_RANGE, number, base | size << 20 | rng.getrandbits(98) << 30)
    elif choice < 0.96:
        case.write(TABLE_MODE, rng.getrandbits(9), rng.getrandbits(128))
    else:
        command = rng.choice((Command(op=CMD_RESERVED, table=rng.randrange(8)),
                              Command(op=rng.randrange(3), table=rng.randrange(5, 8)),
                              Command(op=rng.randrange(3), table=TABLE_RANGE, index=3)))
        case.config(command, rng.getrandbits(128), filler=rng.getrandbits(96))


def case_random():
    case = Case("random")
    rng = case.rng
    make = mixer(FORWARD_MIX)
    case.junk_idle = True
    case.start()
    standard_tables(case)
    case.flush()

    next_reset = case.cycle + rng.randint(250, 400)
    while case.cycle < 1450:
        load = rng.choice((0.3, 0.6, 0.9, 1.0))
        for _ in range(rng.randint(20, 80)):
            if case.cycle >= next_reset:
                case.reset(rng.randint(4, 7))
                # a packet offered at Q would be taken at a reset edge and lost
                case.write_ranges(after=case.cycle + 5)
                next_reset = case.cycle + rng.randint(250, 400)
            if not case.queues[0] and rng.random() < 0.04:
                random_config(case)
            case.traffic(1, make, load=load)
    case.drain()
    return case


# ---------------------------------------------------------------------------
# Sweep of ECC positions and range edges
# ---------------------------------------------------------------------------

SWEEP_BASE = 0x40000
NULL_NEIGHBOUR_BITS = tuple(range(20))
EDGE_INDICES = (0, 1, 3, 7, 15, 31, 63, 127, 255, 511)

# Range registers read back with every base and size bit set once and clear
# once: (base, size) of ranges 0, 1 and 2 in each of the two rounds
RANGE_PATTERNS = (((0xAAAAA, 0x2AA), (0x55555, 0x0AA), (0xAAAAA, 0x155)),
                  ((0x55555, 0x155), (0xAAAAA, 0x155), (0x55555, 0x0AA)))


def covered_positions(code):
    return [bit for bit in range(128) if code.covered >> bit & 1]


def check_positions(code):
    return [code.check_lsb + j for j in range(code.check_bits)]


def error_pairs(code):
    """Double errors: two data bits, data and check, two checks, parity with each."""
    data, check, parity = code.data_bits, code.check_lsb, code.parity_bit
    last = check + code.check_bits - 1
    return [(0, data // 2), (1, data - 2), (data // 3, check + 1), (check, last),
            (data - 1, parity), (check + code.check_bits // 2, parity)]


def null_neighbours(rng, slot, bit, count):
    """Binding entries stored with one bit of a slot flipped.

    Returns (true entry, stored word) twice: first a true implicit null
    stored as a label one bit away, then the reverse.
    """
    result = []
    for true_label in (IMPLICIT_NULL, IMPLICIT_NULL ^ 1 << bit):
        labels = [random_label(rng) for _ in range(count)]
        labels[slot] = true_label
        entry = BindingEntry(labels=tuple(labels), next_hop=rng.getrandbits(16),
                             ttl_pipe=rng.randrange(2), tc_pipe=rng.randrange(2))
        result.append((entry, damage(entry.word(count), 20 * slot + bit)))
    return result


def null_pair(rng, slot, bit, count):
    """Binding entry whose slot is stored two bits away from implicit null.

    The stored label differs from 3 in bit and in a lower bit of the slot, and
    a single error at the data bit whose column is the OR of the columns of
    those two bits stands in the word, so that the syndrome equals the near-null
    column of the slot while the corrected label is not 3. Returns (true
    entry, stored word), or None where no lower bit gives such a column.
    """
    code = secded.binding(count)
    column = code.columns[20 * slot + bit]
    lower = [low for low in range(bit) if (column | code.columns[20 * slot + low]) in code.position]
    if not lower:
        return None
    inside = [low for low in lower if code.columns[20 * slot + low] | column == column]
    low = (inside or lower)[0]
    error = code.position[column | code.columns[20 * slot + low]]
    labels = [random_label(rng) for _ in range(count)]
    labels[slot] = IMPLICIT_NULL ^ 1 << bit ^ 1 << low
    stored = BindingEntry(labels=tuple(labels), next_hop=rng.getrandbits(16),
                          ttl_pipe=rng.randrange(2), tc_pipe=rng.randrange(2)).pack(count)
    true = stored ^ 1 << error
    entry = BindingEntry.unpack(true, count)
    if len(entry.pushed()) <= slot:
        raise GenerationError("sweep: null pair at slot %d bit %d ends the list early"
                              % (slot, bit))
    return entry, damage(code.encode(true), error)


def syndrome_word(code, data, syndrome, parity):
    """Code word of data with the given syndrome and word parity."""
    word = code.encode(data) ^ syndrome << code.check_lsb
    if (word & code.covered).bit_count() & 1 != parity:
        word ^= 1 << code.parity_bit
    return word


def syndrome_sweep(code):
    """(syndrome, parity) of the errors that no single position gives.

    Every syndrome above the last data column with odd parity is
    uncorrectable, and only these tell the power-of-two test of the syndrome
    from a compare with the last column, bit by bit; a power of two with even
    parity is a check bit and the parity bit in error.
    """
    last = code.columns[-1]
    odd = [(syndrome, 1) for syndrome in range(last + 1, 1 << code.check_bits)
           if syndrome & (syndrome - 1)]
    return odd + [(1 << j, 0) for j in range(code.check_bits)]


def in_rounds(items, pool):
    """items split into rounds of at most len(pool), each paired with pool."""
    return [list(zip(items[start:start + len(pool)], pool))
            for start in range(0, len(items), len(pool))]


def staggered(items, lane):
    """Items of one lane, rotated a further quarter of the list for each lane."""
    if not items:
        return []
    shift = lane * max(1, len(items) // LANES) % len(items)
    return items[shift:] + items[:shift]


def spare(order, used, count):
    picks = [index for index in order if index not in used][:count]
    if len(picks) < count:
        raise GenerationError("sweep: table has no room for %d more entries" % count)
    used.update(picks)
    return picks


def node_sample(rng, bit):
    """Entry whose use shows an uncorrected flip of bit wherever that is visible."""
    if bit < 20 or bit in (36, 37, 38):
        op = OP_SWAP
    elif bit in (39, 40):
        op = OP_POP
    elif bit < 36:
        op = (OP_SWAP, OP_POP)[bit % 2]
    else:
        op = (OP_SWAP, OP_POP, OP_LOCAL)[bit % 3]
    return NodeEntry(out_label=random_label(rng), next_hop=rng.getrandbits(16), op=op,
                     ttl_pipe=rng.randrange(2), tc_pipe=rng.randrange(2),
                     user=rng.getrandbits(16))


def adjacency_sample(rng):
    return AdjacencyEntry(next_hop=rng.getrandbits(16), ttl_pipe=rng.randrange(2),
                          tc_pipe=rng.randrange(2), user=rng.getrandbits(5))


def binding_sample(rng):
    return BindingEntry(labels=tuple(random_label(rng) for _ in range(LABELS)),
                        next_hop=rng.getrandbits(16), ttl_pipe=rng.randrange(2),
                        tc_pipe=rng.randrange(2))


def case_sweep():
    case = Case("sweep")
    rng = case.rng
    n, a, b = NODE_BASE, ADJ_BASE, BIND_BASE
    bind_code = secded.binding(LABELS)
    locals_ = (0, 2, n + 12, n + 13, n + 14)
    follow = (a + 2, n + 5)

    def probe_all(probes):
        """Every probe on every lane; a probe is (labels, lowest depth) or a
        function of the lane returning one."""
        for lane in range(LANES):
            for probe in staggered(probes, lane):
                labels, low = probe(lane) if callable(probe) else probe
                tops = [top(rng, label) for label in labels]
                case.send(lane, *build(rng, tops, rng.randint(max(low, len(labels)), 8)))
        case.flush()

    def either(label, turn, nulls=(0, 2)):
        # L0 on half of the lanes, L1 behind a local pop on the other half
        def probe(lane):
            if (lane + turn) % 2 == 0:
                return [label], 1
            return [nulls[(lane + turn) // 2 % len(nulls)], label], 2
        return probe

    def raw(table, index, word):
        case.write(table, index, word, op=CMD_RAW_WRITE)

    case.start()
    case.write_ranges()
    case.write_mode(100, 5)
    case.write_node(5, NodeEntry(out_label=0x05005, next_hop=0x0505))
    case.write_node(12, NodeEntry(op=OP_LOCAL))
    case.write_node(13, NodeEntry(op=OP_LOCAL, ttl_pipe=1, tc_pipe=1))
    case.write_node(14, NodeEntry(op=OP_LOCAL, ttl_pipe=1))
    case.write_adjacency(2, AdjacencyEntry(next_hop=0x0202, tc_pipe=1))

    # entries behind the range edges
    node_edges = EDGE_INDICES + (10, 20, 23, 25, 50, 99, 450)
    for index in node_edges:
        case.write_node(index, NodeEntry(out_label=0xA0000 + index, next_hop=0xA000 + index))
    case.write_node(16, NodeEntry(op=OP_LOCAL, tc_pipe=1))
    adjacency_edges = EDGE_INDICES[:-1] + (8, 23, 60, 112, 199)
    for index in adjacency_edges:
        case.write_adjacency(index, AdjacencyEntry(next_hop=0xB000 + index,
                                                   ttl_pipe=index & 1, tc_pipe=index >> 1 & 1))
    binding_edges = EDGE_INDICES[:-1] + (56, 220)
    for number, index in enumerate(binding_edges):
        labels = tuple(0xC0000 + 16 * index + slot for slot in range(number % LABELS + 1))
        case.write_binding(index, BindingEntry(labels=labels, next_hop=0xC000 + index,
                                               ttl_pipe=number & 1))
    case.flush()

    current = [None, None, None]

    def set_ranges(*ranges):
        for number, (base, size) in enumerate(ranges):
            if current[number] != (base, size):
                case.write(TABLE_RANGE, number, base | size << 20)
                current[number] = (base, size)
        case.flush()

    # one bit of the size field at a time
    for bit in range(10):
        size = 1 << bit
        small = size if bit < 9 else 256
        set_ranges((n, size), (a, small), (b, small))
        labels = [n + size - 1, n + size]
        if bit < 9:
            labels += [a + size - 1, a + size, b + size - 1, b + size]
        probe_all([either(label, bit + number) for number, label in enumerate(labels)])

    # sizes above the table size
    for turn, sizes in enumerate(((513, 257, 511), (700, 400, 257), (1023, 511, 300))):
        set_ranges((n, sizes[0]), (a, sizes[1]), (b, sizes[2]))
        labels = [n + index for index in (511, 512, 513)]
        labels += [base + index for base in (a, b) for index in (255, 256, 257)]
        probe_all([either(label, turn + number) for number, label in enumerate(labels)])

    # ranges over the reserved labels
    low_rounds = [(((0, 24), (a, 256), (b, 256)), 16, (16, 23, 24)),
                  (((n, 512), (8, 24), (b, 256)), n + 12, (16, 31, 32)),
                  (((n, 512), (a, 256), (15, 4)), n + 12, (16, 18, 19))]
    for turn, (ranges, local, matched) in enumerate(low_rounds):
        set_ranges(*ranges)
        probes = []
        for label in range(16):
            second = matched[0] if label in (0, 2) else (label + 7) % 16
            probes.append(([label, second], 2))
            probes.append(([(0, 2, local)[label % 3], label], 2))
        probes += [either(label, turn + number, (0, 2, local))
                   for number, label in enumerate(matched)]
        probes += [either(label, turn + number + 1) for number, label in enumerate(matched)]
        probe_all(probes)

    # overlapping ranges: node before adjacency before binding
    overlap_rounds = [(((SWEEP_BASE, 100), (SWEEP_BASE + 40, 200), (SWEEP_BASE + 20, 256)),
                       (10, 20, 25, 50, 99, 100, 239, 240, 275, 276)),
                      (((SWEEP_BASE, 1023), (SWEEP_BASE + 400, 511), (SWEEP_BASE + 600, 300)),
                       (450, 511, 512, 655, 656, 855, 856))]
    for turn, (ranges, offsets) in enumerate(overlap_rounds):
        set_ranges(*ranges)
        probe_all([either(SWEEP_BASE + offset, turn + number)
                   for number, offset in enumerate(offsets)])
    # range registers read back on every lane, each bit set in one round and
    # clear in the other
    for patterns in RANGE_PATTERNS:
        set_ranges(*patterns)
        for lane in range(LANES):
            for number in range(3):
                case.read(TABLE_RANGE, number, lane)
        case.flush()
    set_ranges((n, 512), (a, 256), (b, 256))

    node_used = set(node_edges) | {5, 12, 13, 14, 16}
    node_order = [index for pair in zip(range(128, 256), range(384, 512)) for index in pair]
    adjacency_used = set(adjacency_edges) | {2}
    binding_used = set(binding_edges)
    binding_order = list(range(128, 256)) + list(range(128))

    def node_probes(index, entry):
        label = n + index
        low = 2 if entry.op == OP_POP else 1
        first = [label, rng.choice(follow)] if entry.op == OP_LOCAL else [label]
        second = [locals_[index % len(locals_)], label]
        return [(first, low), (second, low + 1)]

    def adjacency_probes(index):
        return [([a + index], 2), ([locals_[index % len(locals_)], a + index], 3)]

    # single errors at every position, every lane, both copies
    node_single = {}
    positions = covered_positions(secded.NODE)
    probes = []
    for bit, index in zip(positions, spare(node_order, node_used, len(positions))):
        entry = node_sample(rng, bit)
        raw(TABLE_NODE, index, damage(entry.word(), bit))
        node_single[bit] = index
        probes += node_probes(index, entry)
    case.flush()
    probe_all(probes)

    adjacency_single = {}
    positions = covered_positions(secded.ADJACENCY)
    probes = []
    for bit, index in zip(positions, spare(range(128, 256), adjacency_used, len(positions))):
        raw(TABLE_ADJACENCY, index, damage(adjacency_sample(rng).word(), bit))
        adjacency_single[bit] = index
        probes += adjacency_probes(index)
    case.flush()
    probe_all(probes)

    # the bits above the binding data are outside the code and change nothing
    binding_single = {}
    positions = covered_positions(bind_code)
    positions += sorted(set(range(bind_code.data_bits, bind_code.check_lsb, 7)) | {119})
    probes = []
    for number, (bit, index) in enumerate(zip(positions, spare(binding_order, binding_used,
                                                                 len(positions)))):
        raw(TABLE_BINDING, index, damage(binding_sample(rng).word(LABELS), bit))
        binding_single[bit] = index
        probes.append(either(b + index, number, locals_))
    case.flush()
    probe_all(probes)

    # double errors, and a binding triple that decodes as a double
    node_double, adjacency_double, binding_double = [], [], []
    probes = []
    pairs = error_pairs(secded.NODE)
    for pair, index in zip(pairs, spare(node_order, node_used, len(pairs))):
        entry = node_sample(rng, pair[0])
        raw(TABLE_NODE, index, damage(entry.word(), *pair))
        node_double.append(index)
        probes += node_probes(index, entry)
    pairs = error_pairs(secded.ADJACENCY)
    for pair, index in zip(pairs, spare(range(128, 256), adjacency_used, len(pairs))):
        raw(TABLE_ADJACENCY, index, damage(adjacency_sample(rng).word(), *pair))
        adjacency_double.append(index)
        probes += adjacency_probes(index)
    pairs = error_pairs(bind_code) + [binding_triple(bind_code)]
    for pair, index in zip(pairs, spare(binding_order, binding_used, len(pairs))):
        raw(TABLE_BINDING, index, damage(binding_sample(rng).word(LABELS), *pair))
        binding_double.append(index)
        probes += [([b + index], 1), ([rng.choice(locals_), b + index], 2)]
    case.flush()
    probe_all(probes)

    # reads of check bit, parity and double errors on every lane and copy
    node_checks = [node_single[bit] for bit in check_positions(secded.NODE)]
    adjacency_checks = [adjacency_single[bit] for bit in check_positions(secded.ADJACENCY)]
    binding_checks = [binding_single[bit] for bit in check_positions(bind_code)]
    for table, checks, parity, doubles, copies in (
            (TABLE_NODE, node_checks, node_single[63], node_double, 2),
            (TABLE_ADJACENCY, adjacency_checks, adjacency_single[31], adjacency_double, 2),
            (TABLE_BINDING, binding_checks, binding_single[127], binding_double, 1)):
        slots = [(lane, copy) for lane in range(LANES) for copy in range(copies)]
        count = max(len(slots), len(checks))
        for number in range(count):
            lane, copy = slots[number % len(slots)]
            case.read(table, checks[number % len(checks)], lane, copy)
        for lane, copy in slots:
            case.read(table, parity, lane, copy)
        for number in range(max(len(slots), len(doubles))):
            lane, copy = slots[number % len(slots)]
            case.read(table, doubles[number % len(doubles)], lane, copy)
    case.read(TABLE_NODE, node_single[17], 2, 1)
    case.read(TABLE_ADJACENCY, adjacency_single[5], 1, 0)
    case.read(TABLE_BINDING, binding_single[bind_code.data_bits], 3)
    case.read(TABLE_BINDING, binding_single[119], 0)
    case.flush()

    # binding slots one bit away from implicit null, every bit of every slot
    # both ways; then stored two bits away, with the single error whose
    # syndrome is the slot's near-null column; then the syndromes that no
    # single position gives. The entries share one block of indices, rewritten
    # in rounds; every lane pushes every entry.
    words = []
    for bit in NULL_NEIGHBOUR_BITS:
        for slot in range(LABELS):
            for variant in range(2):
                words.append(null_neighbours(rng, slot, bit, LABELS)[variant][1])
    for slot in range(LABELS):
        for bit in range(1, 20):
            pair = null_pair(rng, slot, bit, LABELS)
            if pair is not None:
                words.append(pair[1])
    for syndrome, parity in syndrome_sweep(bind_code):
        words.append(syndrome_word(bind_code, binding_sample(rng).pack(LABELS), syndrome, parity))
    pool = spare(binding_order, binding_used, min(64, 256 - len(binding_used)))
    for round_number, pairs in enumerate(in_rounds(words, pool)):
        probes = []
        for number, (word, index) in enumerate(pairs):
            raw(TABLE_BINDING, index, word)
            probes.append(either(b + index, round_number + number, locals_))
        case.flush()
        probe_all(probes)
    case.drain()
    return case


CASES = {
    "workload": case_workload,
    "idle_gaps": case_idle_gaps,
    "config_lanes": case_config_lanes,
    "binding": case_binding,
    "reset_traffic": case_reset_traffic,
    "reset_random": case_reset_random,
    "reset_write": case_reset_write,
    "ecc": case_ecc,
    "punts": case_punts,
    "ordering": case_ordering,
    "random": case_random,
    "sweep": case_sweep,
}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with tests/cases instead of writing")
    parser.add_argument("cases", nargs="*", metavar="case", help="cases to generate (default all)")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case %s; cases are %s" % (", ".join(unknown), ", ".join(CASES)))
    differ = []
    total = 0
    for name in names:
        case = CASES[name]()
        stim, expect = case.finish()
        total += case.cycle
        folder = CASES_DIR / name
        print("%-14s %5d cycles  %5d headers accepted  %5d results checked"
              % (name, case.cycle, case.accepted, case.results))
        if args.check:
            for file_name, text in (("stim.hex", stim), ("expect.hex", expect)):
                path = folder / file_name
                if not path.is_file() or path.read_text() != text:
                    differ.append(str(path.relative_to(ROOT)))
            continue
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        (folder / "stim.hex").write_text(stim)
        (folder / "expect.hex").write_text(expect)
    print("%-14s %5d cycles (MAX_BIND_LABELS %d)" % ("total", total, LABELS))

    if differ:
        print("out of date: " + ", ".join(differ))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
