from fractions import Fraction

from .lillebaelt_oc import (ELEMENT_BANKS, NUM_REGISTERS, SCALE_BANKS, SET_BITS, LillebaeltOC,
                            request_word)

CLOCK_GHZ = 1.05


def pattern(register):
    data = int.from_bytes(bytes((register * 7 + byte) & 0xFF for byte in range(128)), 'little')
    scale = int.from_bytes(bytes((register * 13 + byte) & 0xFF for byte in range(16)), 'little')
    return data, scale


def preload(model, registers=range(NUM_REGISTERS)):
    for register in registers:
        model.load_register(register, *pattern(register))


def isolated_latency(reg_a, reg_b, num_collectors=3):
    model = LillebaeltOC(num_collectors)
    preload(model, {reg_a, reg_b})
    model.step(feed_ready=1)
    cycle = model.step(req_valid=1, req_data=request_word(reg_a, reg_b), feed_ready=1)
    if cycle.accepted is None:
        raise RuntimeError('an idle block refused a request')
    for _ in range(16):
        later = model.step(feed_ready=1)
        if later.feed_valid:
            return later.edge - cycle.accepted.accepted
    raise RuntimeError(f'no set for (A r{reg_a}, B r{reg_b})')


def bank_latencies(num_collectors=3):
    # the other operand sits in the next element bank, which never shares a scale bank
    latencies = {}
    for bank in range(ELEMENT_BANKS):
        subject = 8 + bank
        other = 16 + (bank + 1) % ELEMENT_BANKS
        latencies['element', bank] = max(isolated_latency(subject, other, num_collectors),
                                         isolated_latency(other, subject, num_collectors))
    for bank in range(SCALE_BANKS):
        results = []
        for subject in (8 + bank, 8 + bank + SCALE_BANKS):
            other = 16 + (subject + 1) % ELEMENT_BANKS
            results += [isolated_latency(subject, other, num_collectors),
                        isolated_latency(other, subject, num_collectors)]
        latencies['scale', bank] = max(results)
    return latencies


def stream_words(count):
    # request i uses element banks 2i and 2i+1, so neighbours use disjoint scale banks
    words = []
    for index in range(count):
        row = (index // 4) % 64
        reg_a = 8 * row + (2 * index) % ELEMENT_BANKS
        reg_b = 8 * ((row + 1) % 64) + (2 * index + 1) % ELEMENT_BANKS
        words.append(request_word(reg_a, reg_b))
    return words


def run_stream(num_collectors, count=64):
    model = LillebaeltOC(num_collectors)
    preload(model)
    words = stream_words(count)
    accepted = []
    taken = []
    index = 0
    while len(taken) < count:
        if model.edge > 4 * count + 20:
            raise RuntimeError('the stream stalled')
        valid = index < count
        cycle = model.step(req_valid=int(valid), req_data=words[index] if valid else 0, feed_ready=1)
        if cycle.accepted is not None:
            accepted.append(cycle.edge)
            index += 1
        if cycle.delivered is not None:
            taken.append(cycle.edge)
    return accepted, taken


def stream_throughput(num_collectors, count=64):
    _, taken = run_stream(num_collectors, count)
    steady = taken[count // 4:]
    return Fraction(len(steady) - 1, steady[-1] - steady[0])


def gigabits_per_second(sets_per_cycle):
    return float(sets_per_cycle) * SET_BITS * CLOCK_GHZ
