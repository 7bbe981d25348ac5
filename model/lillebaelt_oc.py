from collections import deque
from dataclasses import dataclass, field

NUM_REGISTERS = 512
ELEMENT_BANKS = 8
SCALE_BANKS = 4
ELEMENT_BITS = 1024
SCALE_BITS = 128
LANES = 16
LANE_BITS = 144
SET_BITS = LANES * LANE_BITS
QUEUE_DEPTH = 2
COUNTER_MAX = 0xFFFFFFFF
NUM_COUNTERS = ELEMENT_BANKS + SCALE_BANKS + 1
SETS_COUNTER = NUM_COUNTERS - 1
CTRL_DELAY = 10

CTRL_ENABLE = 1 << 0
CTRL_CLEAR = 1 << 1
MASK_SHIFT = 8

ID_OFFSET = 0x000
CTRL_OFFSET = 0x004
STATUS_OFFSET = 0x008
SNAPSHOT_OFFSET = 0x00C
ELEMENT_COUNTER_OFFSET = 0x040
SCALE_COUNTER_OFFSET = 0x060
SETS_OFFSET = 0x070
ID_PREFIX = 0x4F43

# ID[15:8] of each part and release: release 1.2 reads part 0, revision 2, and release 2.1 part 1, revision 1
ID_REVISIONS = {
    ('lillebaelt_oc', '1.0'): 0x01,
    ('lillebaelt_oc', '1.1'): 0x01,
    ('lillebaelt_oc_lp', '1.2'): 0x02,
    ('lillebaelt_oc_1200', '2.0'): 0x01,
    ('lillebaelt_oc_1200', '2.1'): 0x11,
}
ID_REVISION = 0x01

EMPTY, IN_FLIGHT, FULL = 'empty', 'in flight', 'full'
OPERANDS = ('A', 'B')


class UnwrittenRegister(RuntimeError):
    pass


def element_bank(register):
    return register & 7


def scale_bank(register):
    return register & 3


def request_word(reg_a, reg_b, fmt=0, block16=0, reserved=0):
    return reg_a | reg_b << 9 | fmt << 18 | block16 << 20 | reserved << 21


def block_index(lane, fmt, block16):
    width = 4 if fmt == 2 else 8
    size = 16 if block16 else 32
    return lane * 64 // (width * size)


def feed_word(value_a, value_b, fmt, block16):
    data_a, scale_a = value_a
    data_b, scale_b = value_b
    word = 0
    for lane in range(LANES):
        k = block_index(lane, fmt, block16)
        bits = (data_a >> 64 * lane) & (2**64 - 1)
        bits |= ((scale_a >> 8 * k) & 0xFF) << 64
        bits |= ((data_b >> 64 * lane) & (2**64 - 1)) << 72
        bits |= ((scale_b >> 8 * k) & 0xFF) << 136
        word |= bits << LANE_BITS * lane
    return word


@dataclass(frozen=True)
class Request:
    seq: int
    accepted: int
    reg_a: int
    reg_b: int
    fmt: int
    block16: int

    def register(self, operand):
        return self.reg_a if operand == 'A' else self.reg_b


@dataclass(frozen=True)
class Grant:
    edge: int
    collector: int
    seq: int
    operand: str
    register: int
    shared: bool


@dataclass(frozen=True)
class Refusal:
    edge: int
    collector: int
    seq: int
    operand: str
    register: int
    element_taken: bool
    scale_taken: bool


@dataclass
class DeliveredSet:
    request: Request
    collector: int
    taken: int
    feed_data: int
    value_a: tuple
    value_b: tuple
    allowed_a: list
    allowed_b: list

    def within_spec(self):
        if self.value_a not in self.allowed_a or self.value_b not in self.allowed_b:
            return False
        return self.request.reg_a != self.request.reg_b or self.value_a == self.value_b


@dataclass
class Cycle:
    edge: int
    req_ready: int = 0
    wb_ready: int = 0
    feed_valid: int = 0
    feed_data: int = None
    accepted: Request = None
    wb_accepted: int = None
    written: int = None
    dispatched: tuple = None
    grants: list = field(default_factory=list)
    refusals: list = field(default_factory=list)
    delivered: DeliveredSet = None


@dataclass
class _FeedEntry:
    request: Request
    collector: int
    value_a: tuple
    value_b: tuple
    word: int


class _Collector:
    def __init__(self):
        self.waiting = None
        self.granted = set()
        self.holder = None
        self.slots = {operand: [EMPTY, None] for operand in OPERANDS}

    def complete(self):
        return all(state == FULL for state, _ in self.slots.values())


class LillebaeltOC:
    def __init__(self, num_collectors=3, ctrl=None, ctrl_delay=CTRL_DELAY, id_revision=ID_REVISION):
        if not 1 <= num_collectors <= 3:
            raise ValueError('NUM_COLLECTORS must be 1, 2 or 3')
        if ctrl_delay < 1:
            raise ValueError('a CTRL copy needs at least one edge to arrive')
        if not isinstance(id_revision, int) or not 0 <= id_revision <= 0xFF:
            raise ValueError('the ID revision is one byte')
        self.num_collectors = num_collectors
        self.id_revision = id_revision
        self.ctrl_delay = ctrl_delay
        self.edge = 0
        self.registers = [None] * NUM_REGISTERS
        self._history = [[] for _ in range(NUM_REGISTERS)]
        self.snapshots = [0] * NUM_COUNTERS
        self._seq = 0
        self._sync = [1, 1]
        self._copies = deque()
        self._pending_write = None
        self._clear_main()

        # start as if both resets were over and the CTRL copy had arrived
        self.fabric_ctrl = self.ctrl_reset_value() if ctrl is None else self._legal_ctrl(ctrl)
        self.ctrl_valid = True
        self.ctrl_value = self.fabric_ctrl
        self._drive_outputs()

    # backdoor

    def load_register(self, register, data, scale):
        value = (data & (2**ELEMENT_BITS - 1), scale & (2**SCALE_BITS - 1))
        self.registers[register] = value
        self._history[register].append((self.edge, value))

    # fabric side

    def ctrl_reset_value(self):
        return ((1 << self.num_collectors) - 1) << MASK_SHIFT

    def _legal_ctrl(self, value):
        return value & (CTRL_ENABLE | CTRL_CLEAR | self.ctrl_reset_value())

    def write_ctrl(self, value, delay=None):
        self.fabric_ctrl = self._legal_ctrl(value)
        if self._sync[1]:
            self._send_ctrl(self.fabric_ctrl, delay)

    def _send_ctrl(self, value, delay=None):
        arrival = self.edge + max(1, self.ctrl_delay if delay is None else delay)
        if self._copies:
            arrival = max(arrival, self._copies[-1][0] + 1)
        self._copies.append((arrival, value))

    def fabric_reset(self, delay=None):
        self.fabric_ctrl = self.ctrl_reset_value()
        self.snapshots = [0] * NUM_COUNTERS
        self._copies.clear()
        if self._sync[1]:
            self._copies.append((self.edge + 1, None))
            self._send_ctrl(self.fabric_ctrl, delay)

    def snapshot(self):
        if self._sync[1]:
            self.snapshots = list(self.counters)

    def write(self, offset, value):
        offset &= 0xFFC
        if offset == CTRL_OFFSET:
            self.write_ctrl(value)
        elif offset == SNAPSHOT_OFFSET:
            self.snapshot()

    def read(self, offset):
        offset &= 0xFFC
        if offset == ID_OFFSET:
            return ID_PREFIX << 16 | self.id_revision << 8 | self.num_collectors
        if offset == CTRL_OFFSET:
            return self.fabric_ctrl
        if offset == STATUS_OFFSET:
            return self._sync[1] | (1 << 2 if self._copies or not self._sync[1] else 0)
        if ELEMENT_COUNTER_OFFSET <= offset < ELEMENT_COUNTER_OFFSET + 4 * ELEMENT_BANKS:
            return self.snapshots[(offset - ELEMENT_COUNTER_OFFSET) // 4]
        if SCALE_COUNTER_OFFSET <= offset < SCALE_COUNTER_OFFSET + 4 * SCALE_BANKS:
            return self.snapshots[ELEMENT_BANKS + (offset - SCALE_COUNTER_OFFSET) // 4]
        if offset == SETS_OFFSET:
            return self.snapshots[SETS_COUNTER]
        return 0

    # main domain

    def _clear_main(self):
        self._queue = deque()
        self._collectors = [_Collector() for _ in range(self.num_collectors)]
        self._order = deque()
        self._out = None
        self._skid = None
        self._pointer = 0
        self.counters = [0] * NUM_COUNTERS
        self.ctrl_valid = False
        self.ctrl_value = 0

    def _drive_outputs(self):
        live = self._sync[1]
        self.wb_ready = int(live)
        self.req_ready = int(live and self.ctrl_valid and len(self._queue) < QUEUE_DEPTH)
        self.feed_valid = int(live and self._out is not None)
        self.feed_data = self._out.word if self.feed_valid else None

    def _write_pending(self, cycle):
        if self._pending_write is None:
            return
        register, value = self._pending_write
        self.registers[register] = value
        self._history[register].append((cycle.edge, value))
        cycle.written = register
        self._pending_write = None

    def _target(self):
        enabled = self.ctrl_value >> MASK_SHIFT
        for offset in range(self.num_collectors):
            index = (self._pointer + offset) % self.num_collectors
            if enabled >> index & 1:
                return index
        return None

    def _allowed(self, register, accepted, taken):
        first_read = accepted + 2
        values = [None]
        for when, value in self._history[register]:
            if when <= first_read:
                values[0] = value
            elif when <= taken and value not in values:
                values.append(value)
        return values

    def _count(self, index):
        self.counters[index] = min(self.counters[index] + 1, COUNTER_MAX)

    def step(self, req_valid=0, req_data=0, wb_valid=0, wb_reg=0, wb_data=0, wb_scale=0,
             feed_ready=0, rst_n=1):
        self.edge += 1
        cycle = Cycle(self.edge)

        if self._sync[1]:
            self._clock(cycle, req_valid, req_data, wb_valid, wb_reg, wb_data, wb_scale, feed_ready)
        else:
            # held in reset, but a writeback accepted at the reset edge still lands
            self._write_pending(cycle)
            self._clear_main()

        leaving_reset = self._sync[0] and not self._sync[1]
        self._sync = [1 if rst_n else 0, self._sync[0]]
        if not self._sync[1]:
            self._copies.clear()
        elif leaving_reset:
            self._send_ctrl(self.fabric_ctrl)

        # CTRL copies loaded at this edge
        while self._sync[1] and self._copies and self._copies[0][0] <= self.edge:
            value = self._copies.popleft()[1]
            if value is None:
                self.ctrl_valid = False
            else:
                self.ctrl_valid = True
                self.ctrl_value = value

        self._drive_outputs()
        cycle.req_ready = self.req_ready
        cycle.wb_ready = self.wb_ready
        cycle.feed_valid = self.feed_valid
        cycle.feed_data = self.feed_data
        return cycle

    def _clock(self, cycle, req_valid, req_data, wb_valid, wb_reg, wb_data, wb_scale, feed_ready):
        edge = cycle.edge
        req_fire = bool(req_valid and self.req_ready)
        wb_fire = bool(wb_valid and self.wb_ready)
        take = bool(feed_ready and self.feed_valid)
        counting = self.ctrl_valid and self.ctrl_value & CTRL_ENABLE and not self.ctrl_value & CTRL_CLEAR
        clearing = self.ctrl_valid and self.ctrl_value & CTRL_CLEAR

        # hand-off and dispatch decisions from registered state
        head = self._order[0] if self._order else None
        handoff = head is not None and self._collectors[head].complete() and self._skid is None
        dispatch_to = None
        if self._queue:
            target = self._target()
            if target is not None and self._collectors[target].waiting is None:
                dispatch_to = target

        # bank arbitration
        taken_element = set()
        taken_scale = set()
        if self._pending_write is not None:
            taken_element.add(element_bank(self._pending_write[0]))
            taken_scale.add(scale_bank(self._pending_write[0]))
        granted_registers = {}
        conflict_element = set()
        conflict_scale = set()
        waiting = [index for index in range(self.num_collectors) if self._collectors[index].waiting]
        waiting.sort(key=lambda index: self._collectors[index].waiting.seq)
        for index in waiting:
            collector = self._collectors[index]
            request = collector.waiting
            for operand in OPERANDS:
                if operand in collector.granted:
                    continue
                state = collector.slots[operand][0]
                if not (state == EMPTY or (state == FULL and handoff and index == head)):
                    continue
                register = request.register(operand)
                bank_e, bank_s = element_bank(register), scale_bank(register)
                if register in granted_registers:
                    shared = True
                elif bank_e not in taken_element and bank_s not in taken_scale:
                    shared = False
                    taken_element.add(bank_e)
                    taken_scale.add(bank_s)
                    if self.registers[register] is None:
                        raise UnwrittenRegister(f'r{register} is read at edge {edge} before any write')
                    granted_registers[register] = self.registers[register]
                else:
                    refusal = Refusal(edge, index, request.seq, operand, register,
                                      bank_e in taken_element, bank_s in taken_scale)
                    cycle.refusals.append(refusal)
                    if refusal.element_taken:
                        conflict_element.add(bank_e)
                    if refusal.scale_taken:
                        conflict_scale.add(bank_s)
                    continue
                cycle.grants.append(Grant(edge, index, request.seq, operand, register, shared))

        # collector slots
        for collector in self._collectors:
            for slot in collector.slots.values():
                if slot[0] == IN_FLIGHT:
                    slot[0] = FULL
        incoming = None
        if handoff:
            collector = self._collectors[head]
            incoming = _FeedEntry(collector.holder, head, collector.slots['A'][1], collector.slots['B'][1], 0)
            request = collector.holder
            incoming.word = feed_word(incoming.value_a, incoming.value_b, request.fmt, request.block16)
            collector.slots = {operand: [EMPTY, None] for operand in OPERANDS}
            collector.holder = None
            self._order.popleft()
        for grant in cycle.grants:
            collector = self._collectors[grant.collector]
            collector.slots[grant.operand] = [IN_FLIGHT, granted_registers[grant.register]]
            collector.holder = collector.waiting
            collector.granted.add(grant.operand)
        for collector in self._collectors:
            if collector.waiting and len(collector.granted) == len(OPERANDS):
                collector.waiting = None
                collector.granted = set()

        # feed output and skid registers
        if take:
            out = self._out
            request = out.request
            cycle.delivered = DeliveredSet(
                request, out.collector, edge, out.word, out.value_a, out.value_b,
                self._allowed(request.reg_a, request.accepted, edge),
                self._allowed(request.reg_b, request.accepted, edge))
        if self._out is None or take:
            if self._skid is not None:
                self._out, self._skid = self._skid, None
            else:
                self._out = incoming
        elif incoming is not None:
            self._skid = incoming

        # dispatch
        if dispatch_to is not None:
            request = self._queue.popleft()
            self._collectors[dispatch_to].waiting = request
            self._order.append(dispatch_to)
            self._pointer = (dispatch_to + 1) % self.num_collectors
            cycle.dispatched = (dispatch_to, request.seq)

        # writeback port
        self._write_pending(cycle)
        if wb_fire:
            value = (wb_data & (2**ELEMENT_BITS - 1), wb_scale & (2**SCALE_BITS - 1))
            self._pending_write = (wb_reg & (NUM_REGISTERS - 1), value)
            cycle.wb_accepted = self._pending_write[0]

        # request port
        if req_fire:
            request = Request(self._seq, edge, req_data & 0x1FF, (req_data >> 9) & 0x1FF,
                              (req_data >> 18) & 3, (req_data >> 20) & 1)
            self._seq += 1
            self._queue.append(request)
            cycle.accepted = request

        # counters
        if clearing:
            self.counters = [0] * NUM_COUNTERS
        elif counting:
            for bank in conflict_element:
                self._count(bank)
            for bank in conflict_scale:
                self._count(ELEMENT_BANKS + bank)
            if take:
                self._count(SETS_COUNTER)
