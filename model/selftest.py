import random
import sys
import traceback
from fractions import Fraction

from .figures import bank_latencies, gigabits_per_second, pattern, preload, run_stream, stream_throughput
from .lillebaelt_oc import (CTRL_CLEAR, CTRL_ENABLE, ID_REVISIONS, LANE_BITS, LANES, SETS_COUNTER,
                            LillebaeltOC, UnwrittenRegister, feed_word, request_word)

TESTS = []
MASK_ALL = 0x700


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def show(value):
    if isinstance(value, int) and value > 2**64:
        return f'0x..{value & (2**128 - 1):032x}'
    if isinstance(value, (tuple, list)):
        return '(' + ', '.join(show(item) for item in value) + ')'
    return repr(value)


def equal(actual, expected, what):
    check(actual == expected, f'{what}: got {show(actual)}, expected {show(expected)}')


def equal_word(actual, expected, what):
    for index in range(LANES):
        check(lane(actual, index) == lane(expected, index),
              f'{what}, lane {index}: got {lane(actual, index):036x}, expected {lane(expected, index):036x}')


def new_model(num_collectors=3, ctrl=None):
    model = LillebaeltOC(num_collectors, ctrl=ctrl)
    preload(model)
    return model


def idle(model, edges, feed_ready=1):
    return [model.step(feed_ready=feed_ready) for _ in range(edges)]


def drive(model, schedule, edges, feed_ready=1):
    # schedule maps an absolute edge to the port inputs sampled there
    cycles = []
    for _ in range(edges):
        inputs = dict(feed_ready=feed_ready)
        inputs.update(schedule.get(model.edge + 1, {}))
        cycles.append(model.step(**inputs))
    return cycles


def request(reg_a, reg_b, fmt=0, block16=0, reserved=0):
    return dict(req_valid=1, req_data=request_word(reg_a, reg_b, fmt, block16, reserved))


def delivered(cycles):
    return [cycle.delivered for cycle in cycles if cycle.delivered is not None]


def feed_edges(cycles):
    # edges at which feed_valid rises or a new set follows a take
    edges = []
    previous = None
    for cycle in cycles:
        if cycle.feed_valid and (previous is None or not previous.feed_valid or cycle.delivered):
            edges.append(cycle.edge)
        previous = cycle
    return edges


class Source:
    # holds req_ and wb_ valid with their data until the transfer, as the interface requires
    def __init__(self, model):
        self.model = model
        self.requests = []
        self.writebacks = []
        self.accepted = []

    def step(self, feed_ready=1, rst_n=1):
        inputs = dict(feed_ready=feed_ready, rst_n=rst_n)
        if self.requests:
            inputs.update(req_valid=1, req_data=self.requests[0])
        if self.writebacks:
            register, data, scale = self.writebacks[0]
            inputs.update(wb_valid=1, wb_reg=register, wb_data=data, wb_scale=scale)
        cycle = self.model.step(**inputs)
        if cycle.accepted is not None:
            self.requests.pop(0)
            self.accepted.append(cycle.accepted)
        if cycle.wb_accepted is not None:
            self.writebacks.pop(0)
        return cycle


def check_port_rules(cycles):
    previous = None
    for cycle in cycles:
        if previous is not None and previous.feed_valid and not cycle.delivered:
            check(cycle.feed_valid and cycle.feed_data == previous.feed_data,
                  f'the set at the feed port changed or vanished untaken at edge {cycle.edge}')
        if cycle.feed_valid:
            check(cycle.feed_data is not None, f'feed_data missing at edge {cycle.edge}')
        previous = cycle


# latency and throughput

@test
def latency_per_bank():
    for count in (1, 2, 3):
        for key, latency in bank_latencies(count).items():
            equal(latency, 4, f'latency of {key[0]} bank {key[1]} at N={count}')


@test
def throughput_per_collector_count():
    expected = {1: Fraction(1, 2), 2: Fraction(1), 3: Fraction(1)}
    for count, rate in expected.items():
        equal(stream_throughput(count), rate, f'sets per cycle at N={count}')
    check(abs(gigabits_per_second(Fraction(1)) - 2419.2) < 1e-6, 'Gb/s at one set per cycle')
    for count in (2, 3):
        accepted, taken = run_stream(count, 48)
        equal(accepted, list(range(accepted[0], accepted[0] + 48)), f'a request on every edge at N={count}')
        equal([edge - start for edge, start in zip(taken, accepted)], [5] * 48, f'edge of each take at N={count}')


# feed word format

A_DATA = sum((0x1111111111111111 * lane) << 64 * lane for lane in range(16))
B_DATA = sum((0x1111111111111111 * (15 - lane)) << 64 * lane for lane in range(16))
A_SCALE = int.from_bytes(bytes(0x40 + byte for byte in range(16)), 'little')
B_SCALE = int.from_bytes(bytes(0x80 + byte for byte in range(16)), 'little')

BLOCKS = {
    (0, 0): [0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3],
    (0, 1): [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7],
    (2, 0): [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7],
    (2, 1): [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15],
}
BLOCKS[1, 0] = BLOCKS[3, 0] = BLOCKS[0, 0]
BLOCKS[1, 1] = BLOCKS[3, 1] = BLOCKS[0, 1]


def expected_word(fmt, block16):
    word = 0
    for lane, k in enumerate(BLOCKS[fmt, block16]):
        a_chunk = 0x1111111111111111 * lane
        b_chunk = 0x1111111111111111 * (15 - lane)
        bits = a_chunk | (0x40 + k) << 64 | b_chunk << 72 | (0x80 + k) << 136
        word |= bits << LANE_BITS * lane
    return word


def lane(word, index):
    return (word >> LANE_BITS * index) & (2**LANE_BITS - 1)


@test
def feed_word_per_format():
    for (fmt, block16) in BLOCKS:
        word = feed_word((A_DATA, A_SCALE), (B_DATA, B_SCALE), fmt, block16)
        equal_word(word, expected_word(fmt, block16), f'feed word of format {fmt}, block bit {block16}')
    e2m1_16 = feed_word((A_DATA, A_SCALE), (B_DATA, B_SCALE), 2, 1)
    equal(lane(e2m1_16, 5), 0x85AAAAAAAAAAAAAAAA455555555555555555, 'E2M1/16 lane 5')
    e4m3_32 = feed_word((A_DATA, A_SCALE), (B_DATA, B_SCALE), 0, 0)
    equal(lane(e4m3_32, 13), 0x83222222222222222243DDDDDDDDDDDDDDDD, 'E4M3/32 lane 13')
    equal(lane(e4m3_32, 0), 0x80FFFFFFFFFFFFFFFF400000000000000000, 'E4M3/32 lane 0')


@test
def feed_word_through_the_pipeline():
    for (fmt, block16) in BLOCKS:
        model = LillebaeltOC(2)
        model.load_register(40, A_DATA, A_SCALE)
        model.load_register(77, B_DATA, B_SCALE)
        cycles = drive(model, {2: request(40, 77, fmt, block16, reserved=fmt + 4)}, 10)
        sets = delivered(cycles)
        equal(len(sets), 1, 'sets delivered')
        equal_word(sets[0].feed_data, expected_word(fmt, block16), f'feed_data of format {fmt}, block bit {block16}')
        equal((sets[0].request.fmt, sets[0].request.block16), (fmt, block16), 'decoded request fields')


# conflicts between the operands of one request

@test
def operand_conflict_costs_one_cycle():
    for reg_b, element_taken, counted in ((8, True, {0, 8}), (4, False, {8})):
        model = new_model(3, ctrl=MASK_ALL | CTRL_ENABLE)
        cycles = drive(model, {3: request(0, reg_b), 4: request(1, 2)}, 12)
        sets = delivered(cycles)
        equal([record.request.seq for record in sets], [0, 1], f'order with B r{reg_b}')
        equal(feed_edges(cycles), [8, 9], f'feed edges with B r{reg_b}')
        refusals = [refusal for cycle in cycles for refusal in cycle.refusals]
        equal([(r.edge, r.operand, r.register, r.element_taken, r.scale_taken) for r in refusals],
              [(5, 'B', reg_b, element_taken, True)], f'refusals with B r{reg_b}')
        equal({index for index, value in enumerate(model.counters) if value}, counted | {SETS_COUNTER},
              f'counters with B r{reg_b}')
        check(all(record.within_spec() for record in sets), 'values outside the allowed set')
        equal(sets[0].value_b, pattern(reg_b), 'value of B')


# writeback and read of one register

@test
def writeback_hazard_on_shared_register():
    old = pattern(5)
    new = (0xDEADBEEF << 900 | 0x5, 0xC0FFEE << 64 | 0x77)
    q = 6
    # relative edge of the writeback: (value seen, edges from q to feed_valid, allowed values)
    expected = {-1: (new, 4, [new]), 0: (new, 4, [new]), 1: (new, 5, [new]),
                2: (old, 4, [old, new]), 3: (old, 4, [old, new])}
    for offset, (value, latency, allowed) in expected.items():
        model = new_model(3)
        schedule = {q: request(5, 5)}
        schedule.setdefault(q + offset, {}).update(wb_valid=1, wb_reg=5, wb_data=new[0], wb_scale=new[1])
        cycles = drive(model, schedule, 14)
        sets = delivered(cycles)
        equal(len(sets), 1, f'sets with the writeback at q{offset:+}')
        record = sets[0]
        equal(record.value_a, value, f'A with the writeback at q{offset:+}')
        equal(record.value_b, record.value_a, f'B against A with the writeback at q{offset:+}')
        equal(record.allowed_a, allowed, f'allowed values with the writeback at q{offset:+}')
        check(record.within_spec(), f'value outside the allowed set at q{offset:+}')
        equal(feed_edges(cycles), [q + latency], f'feed edge with the writeback at q{offset:+}')
        grants = [grant for cycle in cycles for grant in cycle.grants]
        equal([grant.shared for grant in grants], [False, True], 'B shares the read of A')


@test
def writeback_takes_operand_bank():
    # r5 shares only scale bank 1 with A (r1), r9 shares both of its banks
    for written, counted in ((5, {9}), (9, {1, 9})):
        model = new_model(3, ctrl=MASK_ALL | CTRL_ENABLE)
        schedule = {3: request(1, 2), 4: dict(wb_valid=1, wb_reg=written, wb_data=123, wb_scale=45)}
        cycles = drive(model, schedule, 12)
        refusals = [refusal for cycle in cycles for refusal in cycle.refusals]
        equal([(r.edge, r.operand, r.element_taken, r.scale_taken) for r in refusals],
              [(5, 'A', written == 9, True)], f'refusal by the write to r{written}')
        grants = {(grant.operand, grant.edge) for cycle in cycles for grant in cycle.grants}
        equal(grants, {('A', 6), ('B', 5)}, f'grants beside the write to r{written}')
        equal(feed_edges(cycles), [8], f'feed edge beside the write to r{written}')
        equal({index for index, value in enumerate(model.counters[:SETS_COUNTER]) if value}, counted,
              f'conflict counters beside the write to r{written}')
        equal(delivered(cycles)[0].value_a, pattern(1), 'A value')
        equal(model.registers[written], (123, 45), 'written register')


@test
def older_collector_wins_bank():
    # the retried B of the first request and A of the second both need element bank 0
    model = new_model(2, ctrl=MASK_ALL | CTRL_ENABLE)
    cycles = drive(model, {3: request(0, 8), 4: request(16, 3)}, 12)
    at_six = cycles[5]
    equal(at_six.edge, 6, 'edge numbering')
    equal({(grant.seq, grant.operand, grant.collector) for grant in at_six.grants}, {(0, 'B', 0), (1, 'B', 1)},
          'grants at edge 6')
    equal([(refusal.seq, refusal.operand, refusal.register) for refusal in at_six.refusals], [(1, 'A', 16)],
          'refusal at edge 6')
    equal([(grant.seq, grant.operand) for grant in cycles[6].grants], [(1, 'A')], 'grant at edge 7')
    sets = delivered(cycles)
    equal([(record.request.seq, record.collector) for record in sets], [(0, 0), (1, 1)], 'order and collectors')
    equal(feed_edges(cycles), [8, 9], 'feed edges')


# dispatch and the collector mask

@test
def mask_change_after_dispatch():
    model = new_model(2)
    idle(model, 2)
    model.write_ctrl(0x200, delay=2)
    source = Source(model)
    source.requests = [request_word(1, 2), request_word(3, 4), request_word(9, 10), request_word(11, 12)]
    cycles = [source.step() for _ in range(16)]
    equal(cycles[1].dispatched, (0, 0), 'first request dispatched to collector 0 before the mask changes')
    equal(model.ctrl_value, 0x200, 'mask in force')
    sets = delivered(cycles)
    equal([record.request.seq for record in sets], [0, 1, 2, 3], 'order')
    equal([record.collector for record in sets], [0, 1, 1, 1], 'collectors')
    equal(sets[0].taken, 8, 'the request assigned to the disabled collector completes on time')


@test
def zero_mask_stops_dispatch():
    model = new_model(3)
    source = Source(model)
    source.requests = [request_word(1, 2)]
    cycles = [source.step() for _ in range(3)]
    model.write_ctrl(0, delay=1)
    source.requests = [request_word(3, 4), request_word(5, 6), request_word(9, 10), request_word(11, 12)]
    cycles += [source.step() for _ in range(12)]
    equal(len(source.accepted), 3, 'requests accepted while no collector is enabled')
    check(not any(cycle.dispatched for cycle in cycles[3:]), 'dispatch with an all-zero mask')
    equal(cycles[-1].req_ready, 0, 'req_ready with a full queue')
    model.write_ctrl(0x500, delay=1)
    cycles += [source.step() for _ in range(20)]
    sets = delivered(cycles)
    equal([record.request.seq for record in sets], [0, 1, 2, 3, 4], 'order')
    equal([record.collector for record in sets], [0, 2, 0, 2, 0], 'collectors after the mask returns')
    check(all(record.value_a == pattern(record.request.reg_a) for record in sets), 'values')


# back-pressure

@test
def back_pressure_keeps_order():
    rng = random.Random(11)
    for count in (1, 2, 3):
        model = new_model(count, ctrl=MASK_ALL | CTRL_ENABLE)
        source = Source(model)
        source.requests = [request_word(rng.randrange(512), rng.randrange(512), rng.randrange(4), rng.randrange(2))
                           for _ in range(150)]
        cycles = [source.step(feed_ready=int(rng.random() < 0.4)) for _ in range(600)]
        cycles += [source.step() for _ in range(400)]
        check_port_rules(cycles)
        sets = delivered(cycles)
        equal([record.request.seq for record in sets], list(range(150)), f'order at N={count}')
        for record in sets:
            request = record.request
            expected = feed_word(pattern(request.reg_a), pattern(request.reg_b), request.fmt, request.block16)
            equal_word(record.feed_data, expected, f'feed_data of set {request.seq} at N={count}')
            check(record.taken - request.accepted >= 5, f'set {request.seq} taken early')
        equal(model.counters[SETS_COUNTER], 150, f'delivered-set counter at N={count}')
        check(any(not cycle.req_ready for cycle in cycles), 'the stall never reached the request port')


# counters

@test
def counter_saturation_and_clear():
    model = new_model(3, ctrl=MASK_ALL | CTRL_ENABLE)
    model.counters[8] = 0xFFFFFFFE
    model.counters[SETS_COUNTER] = 0xFFFFFFFE
    drive(model, {2: request(0, 4), 12: request(0, 4), 22: request(0, 4)}, 30)
    equal(model.counters[8], 0xFFFFFFFF, 'scale bank 0 counter after three conflicts')
    equal(model.counters[SETS_COUNTER], 0xFFFFFFFF, 'delivered-set counter after three sets')
    equal(model.read(0x060), 0, 'snapshot before any SNAPSHOT write')
    model.write(0x00C, 1)
    equal(model.read(0x060), 0xFFFFFFFF, 'BANK_CONFLICT 8 snapshot')
    equal(model.read(0x070), 0xFFFFFFFF, 'SETS snapshot')
    equal(model.read(0x040), 0, 'BANK_CONFLICT 0 snapshot')

    model.write_ctrl(MASK_ALL | CTRL_ENABLE | CTRL_CLEAR, delay=2)
    drive(model, {4 + model.edge: request(0, 4)}, 12)
    equal(model.counters, [0] * 13, 'counters while clear is set')

    model.write_ctrl(MASK_ALL | CTRL_ENABLE, delay=2)
    drive(model, {4 + model.edge: request(0, 8)}, 12)
    equal(model.counters[0], 1, 'element bank 0 counter after the clear')
    equal(model.counters[8], 1, 'scale bank 0 counter after the clear')
    equal(model.counters[SETS_COUNTER], 1, 'delivered-set counter after the clear')

    model.write_ctrl(MASK_ALL, delay=2)
    drive(model, {4 + model.edge: request(0, 8)}, 12)
    equal(model.counters[0], 1, 'element bank 0 counter with counting disabled')
    equal(model.counters[SETS_COUNTER], 1, 'delivered-set counter with counting disabled')


# resets

@test
def main_reset_in_traffic():
    model = new_model(3)
    model.write_ctrl(MASK_ALL | CTRL_ENABLE, delay=1)
    source = Source(model)
    rng = random.Random(5)
    source.requests = [request_word(8 * index + 1, 8 * index + 2) for index in range(40)]
    cycles = [source.step(feed_ready=int(rng.random() < 0.7)) for _ in range(20)]
    check(len(delivered(cycles)) > 3, 'traffic before the reset')

    # rst_n falls before edge 21, so the main domain enters reset at edge 22
    fall = model.edge + 1
    before_reset = (0xAAAA, 0x11)
    at_reset = (0xBBBB, 0x22)
    cycles.append(model.step(req_valid=1, req_data=source.requests[0], feed_ready=1, rst_n=0))
    entry = model.step(req_valid=1, req_data=request_word(300, 301), wb_valid=1, wb_reg=300,
                       wb_data=before_reset[0], wb_scale=before_reset[1], feed_ready=1, rst_n=0)
    r0 = fall + 1
    equal(entry.edge, r0, 'edge R0')
    equal(entry.wb_accepted, 300, 'writeback taken at R0')
    equal((entry.req_ready, entry.wb_ready, entry.feed_valid), (0, 0, 0), 'ports from R0')
    held = [model.step(req_valid=1, req_data=0, wb_valid=1, wb_reg=301, wb_data=at_reset[0],
                       wb_scale=at_reset[1], feed_ready=1, rst_n=0) for _ in range(7)]
    equal(held[0].written, 300, 'writeback taken at R0 written at the next edge')
    equal(model.counters, [0] * 13, 'counters in reset')
    check(all(not (cycle.accepted or cycle.wb_accepted is not None or cycle.delivered) for cycle in held),
          'transfer while the main domain is in reset')
    check(all((cycle.req_ready, cycle.wb_ready, cycle.feed_valid) == (0, 0, 0) for cycle in held), 'ports in reset')
    equal(model.read(0x008), 0b100, 'STATUS in reset, with CTRL waiting to be sent')

    release = model.step(feed_ready=1, rst_n=1)
    r1 = model.step(feed_ready=1)
    equal((r1.wb_ready, r1.req_ready), (1, 0), 'ports at R1')
    equal(release.wb_ready, 0, 'wb_ready before R1')
    after = idle(model, 24)
    rise = next(cycle.edge for cycle in after if cycle.req_ready)
    check(rise - r1.edge <= 24, 'req_ready after R1')
    equal(model.read(0x004), MASK_ALL | CTRL_ENABLE, 'CTRL kept over the main reset')
    equal(model.registers[300], before_reset, 'register written by the writeback taken at R0')
    equal(model.registers[301], pattern(301), 'register named by a writeback refused in reset')

    source.requests = [request_word(300, 17), request_word(18, 19)]
    cycles = [source.step() for _ in range(12)]
    sets = delivered(cycles)
    equal([record.collector for record in sets], [0, 1], 'dispatch restarts at collector 0')
    equal(sets[0].value_a, before_reset, 'value written at R0 read after the reset')
    check(all(record.request.accepted > r1.edge for record in sets), 'a request from before the reset was delivered')
    equal(model.counters[SETS_COUNTER], 2, 'counters restart from 0')


@test
def fabric_reset_drops_ctrl_copy():
    model = new_model(3, ctrl=MASK_ALL | CTRL_ENABLE)
    source = Source(model)
    source.requests = [request_word(1, 2), request_word(3, 4)]
    cycles = [source.step() for _ in range(2)]
    model.fabric_reset(delay=6)
    cycles += [source.step() for _ in range(3)]
    equal(cycles[2].req_ready, 0, 'req_ready after the fabric reset')
    equal(model.read(0x004), 0x700, 'CTRL after the fabric reset')
    cycles += [source.step() for _ in range(8)]
    equal([record.request.seq for record in delivered(cycles)], [0, 1], 'accepted requests complete')
    equal(model.counters[SETS_COUNTER], 0, 'no counting without a CTRL copy')
    equal(cycles[-1].req_ready, 1, 'req_ready after the new copy arrives')


# register map

@test
def register_map():
    for count, ctrl in ((1, 0x100), (2, 0x300), (3, 0x700)):
        model = LillebaeltOC(count)
        equal(model.read(0x000), 0x4F430100 | count, f'ID at N={count}')
        equal(model.read(0x004), ctrl, f'CTRL reset value at N={count}')
        model.write(0x004, 0xFFFFFFFF)
        equal(model.read(0x004), ctrl | 3, f'CTRL bits that read back at N={count}')
        equal(model.read(0x008) & 0b101, 0b101, 'STATUS with a copy in flight')
        idle(model, 12)
        equal(model.read(0x008), 1, 'STATUS once the copy arrived')
        equal(model.ctrl_value, ctrl | 3, 'main copy of CTRL')
        model.write(0x000, 0)
        model.write(0x070, 5)
        equal(model.read(0x000), 0x4F430100 | count, 'ID after a write')
        equal(model.read(0x00C), 0, 'SNAPSHOT reads 0')
        equal(model.read(0x100), 0, 'unmapped offset reads 0')


@test
def id_follows_part_and_release():
    expected = {
        ('lillebaelt_oc', '1.0'): 0x4F430100,
        ('lillebaelt_oc', '1.1'): 0x4F430100,
        ('lillebaelt_oc_lp', '1.2'): 0x4F430200,
        ('lillebaelt_oc_1200', '2.0'): 0x4F430100,
        ('lillebaelt_oc_1200', '2.1'): 0x4F431100,
    }
    equal(sorted(ID_REVISIONS), sorted(expected), 'releases with an ID revision')
    for release, word in expected.items():
        for count in (1, 2, 3):
            model = LillebaeltOC(count, id_revision=ID_REVISIONS[release])
            equal(model.read(0x000), word | count, f'ID of {release[0]} release {release[1]} at N={count}')
            model.write(0x000, 0)
            idle(model, 12)
            equal(model.read(0x003), word | count, f'ID of {release[0]} release {release[1]} after a write')
    equal(LillebaeltOC(3, id_revision=0x11).read(0x000), 0x4F431103, 'ID with revision 0x11')
    equal(LillebaeltOC(2, id_revision=0x02).read(0x000), 0x4F430202, 'ID with revision 0x02')
    equal(LillebaeltOC(3).read(0x000), 0x4F430103, 'ID with the default revision')
    for bad in (-1, 0x100, '0x11', None):
        try:
            LillebaeltOC(3, id_revision=bad)
        except ValueError:
            continue
        raise AssertionError(f'ID revision {bad!r} was taken')


@test
def unwritten_register_is_flagged():
    model = LillebaeltOC(3)
    model.load_register(1, 1, 1)
    try:
        drive(model, {1: request(1, 2)}, 4)
    except UnwrittenRegister:
        return
    raise AssertionError('a read of a register never written passed')


# random traffic against the port and hazard rules

@test
def random_traffic_within_spec():
    for count in (1, 2, 3):
        rng = random.Random(100 + count)
        model = new_model(count, ctrl=MASK_ALL | CTRL_ENABLE)
        source = Source(model)
        hot = [rng.randrange(512) for _ in range(12)]
        total = 300
        source.requests = [request_word(rng.choice(hot), rng.choice(hot), rng.randrange(4), rng.randrange(2))
                           for _ in range(total)]
        cycles = []
        for edge in range(1400):
            if rng.random() < 0.3 and len(source.writebacks) < 2:
                source.writebacks.append((rng.choice(hot), rng.getrandbits(1024), rng.getrandbits(128)))
            if rng.random() < 0.02:
                model.write_ctrl(rng.choice([0, 0x100, 0x200, 0x400, 0x300, 0x700]) | CTRL_ENABLE)
            cycles.append(source.step(feed_ready=int(rng.random() < 0.8)))
        model.write_ctrl(MASK_ALL | CTRL_ENABLE)
        source.writebacks = []
        cycles += [source.step() for _ in range(total * 3)]
        check_port_rules(cycles)
        sets = delivered(cycles)
        equal([record.request.seq for record in sets], list(range(total)), f'order at N={count}')
        for record in sets:
            check(record.within_spec(), f'set {record.request.seq} at N={count} holds a value the rules forbid')
        stale = sum(record.value_a != record.allowed_a[-1] for record in sets)
        check(stale > 0, f'no set at N={count} exercised the hazard window')


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f'FAIL {function.__name__}: {error}')
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f'ok   {function.__name__}')
    if not passed + failed:
        print('no test ran')
        failed = 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
