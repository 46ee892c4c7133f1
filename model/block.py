# =============================================================================
# block.py : cycle model of pilica_ilm
# =============================================================================

from collections import deque
from dataclasses import replace

from . import secded
from .lookup import (IDLE, KIND_RESPONSE, REASON_BAD_COMMAND, LaneState, Result,
                     UnknownEntry, classify_window, expand, resolve_slice)
from .tables import (CMD_RAW_WRITE, CMD_READ, CMD_RESERVED, CMD_WRITE, TABLE_ADJACENCY,
                     TABLE_BINDING, TABLE_MODE, TABLE_NODE, TABLE_RANGE, Command, ModeRegister, RangeRegister, max_bind_labels)

LANES = 4
RESET_DELAY = 4

STAGE_RANGE = 3
STAGE_TABLE = 5
STAGE_BINDING = 11
STAGE_MODE = 15
STAGE_RESULT = 16

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

NO_HEADER = (0, 0, 0, 0)


# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------

class HeaderSlot:
    def __init__(self, start, depth, handle, stack):
        self.start = start
        self.depth = depth
        self.handle = handle
        self.stack = stack
        self.classes = None
        self.lookup = None
        self.binding_word = None
        self.result = None
        self.unknown = None

    def advance(self, stage, state, lane, labels):
        if self.unknown:
            return
        try:
            if stage == STAGE_RANGE:
                self.classes = classify_window(self.stack, state.ranges)
            elif stage == STAGE_TABLE:
                self.lookup = resolve_slice(self.stack, self.depth, self.handle,
                                            self.classes, state, lane)
            elif stage == STAGE_BINDING and self.lookup.bind_valid:
                self.binding_word = state.binding_word(self.lookup.bind_index)
            elif stage == STAGE_MODE:
                self.result = expand(self.lookup, self.binding_word, state.mode, labels)
        except UnknownEntry as error:
            self.unknown = str(error)

    def output(self):
        return None if self.unknown else self.result


class Decoded:
    """Configuration command as normalized by the north station."""

    def __init__(self, stack, handle, labels):
        command = Command.unpack(stack >> 224 & MASK32)
        if command.bad:
            command = replace(command, op=CMD_RESERVED)
        self.command = command
        self.handle = handle
        self.data = stack >> 96 & MASK128

        if command.op == CMD_WRITE and command.table == TABLE_NODE:
            self.word = secded.NODE.encode(self.data)
        elif command.op == CMD_WRITE and command.table == TABLE_ADJACENCY:
            self.word = secded.ADJACENCY.encode(self.data)
        elif command.op == CMD_WRITE and command.table == TABLE_BINDING:
            self.word = secded.binding(labels).encode(self.data)
        else:
            self.word = self.data

    @property
    def writes(self):
        return self.command.op in (CMD_WRITE, CMD_RAW_WRITE)

    @property
    def reads(self):
        return self.command.op == CMD_READ


class CommandSlot:
    def __init__(self, start, decoded, lane):
        self.start = start
        self.decoded = decoded
        self.lane = lane
        self.value = None
        self.flags = 0
        self.unknown = None

    def advance(self, stage, state, lane, labels):
        decoded = self.decoded
        command = decoded.command
        table = command.table
        named = decoded.reads and command.lane == lane
        try:
            if stage == STAGE_RANGE and table == TABLE_RANGE:
                number = command.index & 3
                if decoded.writes:
                    ranges = list(state.ranges)
                    ranges[number] = RangeRegister.unpack(decoded.data, number)
                    state.ranges = ranges
                elif named:
                    self.value = state.ranges[number].pack(number)

            elif stage == STAGE_TABLE and table == TABLE_NODE:
                index = command.index & 0x1FF
                if decoded.writes:
                    for copy in state.node:
                        copy[index] = decoded.word & MASK64
                elif named:
                    self.value = state.node_word(command.copy, index)
                    self.flags = secded.NODE.flags(self.value)

            elif stage == STAGE_TABLE and table == TABLE_ADJACENCY:
                index = command.index & 0xFF
                if decoded.writes:
                    for copy in state.adjacency:
                        copy[index] = decoded.word & MASK32
                elif named:
                    self.value = state.adjacency_word(command.copy, index)
                    self.flags = secded.ADJACENCY.flags(self.value)

            elif stage == STAGE_BINDING and table == TABLE_BINDING:
                index = command.index & 0xFF
                if decoded.writes:
                    state.binding[index] = decoded.word & MASK128
                elif named:
                    self.value = state.binding_word(index)
                    self.flags = secded.binding(labels).flags(self.value)

            elif stage == STAGE_MODE and table == TABLE_MODE:
                if decoded.writes:
                    state.mode = ModeRegister.unpack(decoded.data)
                elif named:
                    self.value = state.mode.pack()
        except UnknownEntry as error:
            self.unknown = str(error)

    def output(self):
        decoded = self.decoded
        command = decoded.command
        if decoded.reads:
            if command.lane != self.lane:
                return IDLE
            if self.unknown:
                return None
            value, flags = self.value, self.flags
        elif self.lane == 0:
            value = decoded.word
            flags = REASON_BAD_COMMAND if command.op == CMD_RESERVED else 0
        else:
            return IDLE

        word = replace(command, respond=1).pack()
        return Result(valid=1, kind=KIND_RESPONSE, depth=15, strip=0, next_hop=0,
                      flags=flags, handle=decoded.handle,
                      stack=word << 224 | (value & MASK128) << 96)


# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

class Block:
    """Cycle model of the top; step() is one rising edge of clk.

    Before the first reset takes effect the state is unknown: ready and
    outputs read None and inputs are ignored.  Table entries that were
    never written are unknown too, and a result that depends on one is
    reported as None.
    """

    def __init__(self, labels=None, known=False, macro_write_at_reset=True):
        self.labels = labels if labels is not None else max_bind_labels()
        self.macro_write_at_reset = macro_write_at_reset
        self.lanes = [LaneState() for _ in range(LANES)]
        self.pipes = [[] for _ in range(LANES)]
        self.pending = None
        self.history = deque([None] * RESET_DELAY)
        self.edge = 0
        self.known = known
        self.ready = [1] * LANES if known else [None] * LANES
        self.outputs = [IDLE] * LANES if known else [None] * LANES
        self.unknown = [None] * LANES

    def busy(self):
        return (any(self.pipes) or self.pending is not None
                or any(result is None or result.valid for result in self.outputs))

    def step(self, rst_n, inputs=None):
        """Advance one edge; inputs holds (valid, depth, handle, stack) per lane.

        Returns the lanes whose header was accepted at this edge in the
        sense of the handshake, including those discarded by a reset.
        """
        inputs = inputs or [NO_HEADER] * LANES
        edge = self.edge
        self.edge += 1
        sampled = self.history.popleft()
        self.history.append(rst_n)

        ready = self.ready
        accepted = [bool(inputs[lane][0]) and ready[lane] == 1 for lane in range(LANES)]

        if sampled == 0:
            if self.macro_write_at_reset:
                self._macro_writes(edge)
            self._reset()
            return accepted
        if not self.known:
            return [False] * LANES

        # pipeline stages
        outputs = [IDLE] * LANES
        for lane in range(LANES):
            state = self.lanes[lane]
            remaining = []
            for slot in self.pipes[lane]:
                stage = edge - slot.start + 1
                if stage == STAGE_RESULT:
                    outputs[lane] = slot.output()
                    if outputs[lane] is None:
                        self.unknown[lane] = slot.unknown
                    continue
                slot.advance(stage, state, lane, self.labels)
                remaining.append(slot)
            self.pipes[lane] = remaining

        # north station
        command = None
        valid, depth, handle, stack = inputs[0]
        if accepted[0]:
            if depth == 15:
                command = Decoded(stack, handle, self.labels)
                self.pipes[0].append(CommandSlot(edge, command, 0))
            else:
                self.pipes[0].append(HeaderSlot(edge, depth, handle, stack))

        for lane in range(1, LANES):
            valid, depth, handle, stack = inputs[lane]
            if self.pending is not None:
                self.pipes[lane].append(CommandSlot(edge, self.pending, lane))
            elif accepted[lane]:
                self.pipes[lane].append(HeaderSlot(edge, depth, handle, stack))

        self.pending = command
        self.ready = [1] + [0 if command else 1] * (LANES - 1)
        self.outputs = outputs
        return accepted

    def _macro_writes(self, edge):
        # The macros have no reset, so a write whose address and enable
        # registers were loaded before the reset edge still lands at it.
        for lane in range(LANES):
            for slot in self.pipes[lane]:
                stage = edge - slot.start + 1
                if (isinstance(slot, CommandSlot) and slot.decoded.writes
                        and stage in (STAGE_TABLE, STAGE_BINDING)):
                    slot.advance(stage, self.lanes[lane], lane, self.labels)

    def _reset(self):
        self.known = True
        self.pipes = [[] for _ in range(LANES)]
        self.pending = None
        self.ready = [0] * LANES
        self.outputs = [IDLE] * LANES
        for state in self.lanes:
            state.reset_registers()
