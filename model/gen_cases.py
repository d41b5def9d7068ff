#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vc_case import (LEAD, FOREVER, KERNEL, FIGURES, SEND, SEND_WAIT, GO, WAIT_DONE, WAIT_WORDS,
                     WAIT_QUIET, VIOLATE, STALL_OFF, STALL_RANDOM, SEND_TURNS,
                     SEND_SI1_FIRST, SEND_RANDOM, READY_HIGH, READY_RANDOM, READY_LOW, RING_ASYNC,
                     RING_AFTER_RESET, RING_WITH_RESET, RING_NO_REPLY, RING_EITHER, RING_PASS,
                     OP_READ, OP_WRITE, Case, pack)
from vc_kernels import (alu_op, colour_image, colour_inputs, colour_kernel, colour_reference,
                        exchange_kernel, fir_kernel, fir_reference, fir_signal, full_words,
                        idle_fields, peak_kernel, peak_reference, push, random_kernel, read, route)
from vc_model import (ALU_LATENCY, ALU_OPS, FILES, MASK32, RESET_BASE, RESET_LIMIT, RF_DEPTH,
                      ModelError, Word, alu, mul)
from vc_schedule import Kernel

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.path.join(ROOT, 'tests', 'cases')


def check(condition, message):
    if not condition:
        raise ModelError(message)


def random_words(rng, count):
    return [rng.getrandbits(64) for _ in range(count)]


def pops_of(words):
    return [sum(word.si_pop[s] for word in words) for s in range(2)]


def span(words, segment):
    first = None
    last = None
    for index, word in enumerate(words):
        if any(word.accesses()):
            first = index if first is None else first
            last = index
    return segment.start + segment.body + first, segment.start + segment.body + last + 1


def registers(case, busy=False):
    # the stall counter and the idle bits move while traffic runs
    for address in range(16):
        if not (busy and address in (9, 11)):
            case.read(address)


def count_is(case, value):
    # the read names its value, because the testbench's own count wraps at all ones
    check(case.served(case.index), 'the stall counter is read through a node that does not serve it')
    case.packet(OP_READ, case.index, 9, 0x5A5A0009, value)


def forced_stalls(case, segment, stalls, idle=24):
    # forced stalls follow the setup, since its segment command drops any given before it
    case.setup(segment)
    for index, length in stalls:
        case.stall_at(segment.start + index, length)
    case.command(GO)
    case.command(WAIT_DONE, b=idle)


def model_checks():
    # hand-worked edges of the operations
    check(alu(ALU_OPS['ADD'], 0, 1, 0x7FFFFFFF, 1) == 0x7FFFFFFF, 'ADD saturates high')
    check(alu(ALU_OPS['ADD'], 0, 0, 0x7FFFFFFF, 1) == 0x80000000, 'ADD wraps')
    check(alu(ALU_OPS['SUB'], 1, 1, 0x80000001, 0x00010002) == 0x8000FFFF, 'SUB saturates per lane')
    check(alu(ALU_OPS['ADDU'], 2, 1, 0xFF01FE00, 0x01FF0101) == 0xFFFFFF01, 'ADDU clamps')
    check(alu(ALU_OPS['SUBU'], 2, 1, 0x00050000, 0x01030001) == 0x00020000, 'SUBU clamps at 0')
    check(alu(ALU_OPS['SHL'], 2, 1, 0x40C0017F, 0x01010701) == 0x7F807F7F, 'SHL saturates')
    check(alu(ALU_OPS['SRA'], 1, 0, 0x8000FFF0, 0x000F0004) == 0xFFFFFFFF, 'SRA sign fills')
    check(alu(ALU_OPS['SHR'], 0, 0, 0x80000000, 0xFFFFFFFF) == 1, 'SHR uses five bits')
    check(alu(ALU_OPS['LT'], 2, 0, 0x80FF0001, 0x7F000100) == 0xFFFFFF00, 'LT is signed')
    check(alu(ALU_OPS['MINU'], 1, 0, 0xFFFF0001, 0x00010002) == 0x00010001, 'MINU is unsigned')
    check(mul(1, 1, 0x0005FFFB, 0x00010001) == 0x0003FFFE, 'ties round half up')
    check(mul(1, 31, 0x8000, 0x8000) == 1, 'shift 31 of the largest product')
    check(mul(1, 0, 0x8000, 0x8000) == 0x7FFF, 'product saturates')
    check(mul(2, 15, 0x80, 0x80) == 1, 'shift 15 in four lanes')
    check(mul(2, 1, 0xFD, 0x01) == 0xFF, '-1.5 rounds to -1')


# sustained colour conversion
def workload():
    case = Case('workload')
    case.power_up()
    case.enumerate(0)
    pixels = colour_image(96, 36)
    kernel = colour_kernel(len(pixels) // 8)
    words = kernel.schedule()
    stream0, stream1 = colour_inputs(pixels)
    segment = case.program(words, (pack(stream0), pack(stream1)))
    luma, chroma = colour_reference(pixels)
    check(case.sent(segment, 0) == pack(luma), 'workload luma differs from the formula')
    check(case.sent(segment, 1) == pack(chroma), 'workload chroma differs from the formula')
    first, last = span(words, segment)
    case.command(KERNEL, b=first, c=last)
    case.run(segment)
    case.command(FIGURES, b=200, c=9800)
    case.read(9)
    case.read(10)
    case.read(11)
    return case


def fir():
    case = Case('fir')
    case.power_up()
    case.enumerate(1)
    for samples, stalls in ((401, False), (240, True)):
        signal = fir_signal(samples)
        words = fir_kernel(samples).schedule()
        segment = case.program(words, (pack(signal), ()))
        check(case.sent(segment, 0) == pack(fir_reference(signal)), 'fir differs from the formula')
        if stalls:
            case.stall(STALL_RANDOM, 0.05, 20)
            case.out_ready(READY_RANDOM, 0.7)
        case.run(segment)
    case.stall(STALL_OFF)
    case.read(10)
    case.read(11)
    return case


def peak():
    case = Case('peak')
    case.power_up()
    case.enumerate(2)
    rng = random.Random(11)
    iterations = 900
    xs = [rng.getrandbits(32) for _ in range(iterations)]
    ys = [rng.getrandbits(32) for _ in range(iterations)]
    words = peak_kernel(iterations).schedule()
    # building the constants delays the first products by four words, which lengthens both ramps
    check(full_words(words) >= iterations - 16, 'peak kernel leaves units idle')
    segment = case.program(words, (pack(xs), pack(ys)))
    first, second = peak_reference(xs, ys)
    check(case.sent(segment, 0) == pack(first), 'peak SO0 differs')
    check(case.sent(segment, 1) == pack(second), 'peak SO1 differs')
    case.run(segment)
    case.read(10)
    return case


# every ALU opcode and lane mode, multiplier edges, files, scratchpad and exchange details
def lane_edges(width):
    top = (1 << (width - 1)) - 1
    values = (0, 1, 3, top, top + 1, top + 2, (1 << width) - 1, width - 1, width + 1)
    return [value & ((1 << width) - 1) for value in values]


def splat(value, width):
    word = 0
    for lane in range(32 // width):
        word |= value << (lane * width)
    return word


def pack_lanes(pairs, width):
    # lane by lane, so that one word tries several edge pairs
    lanes = 32 // width
    vectors = []
    for first in range(0, len(pairs), lanes):
        a = 0
        b = 0
        for lane, (x, y) in enumerate(pairs[first:first + lanes]):
            a |= x << (lane * width)
            b |= y << (lane * width)
        vectors.append((a, b))
    return vectors


SATURATING = (1, 2, 3, 4, 12)


def alu_vectors(rng):
    vectors = []
    for op in range(1, 19):
        for lanes in range(4):
            width = {0: 32, 1: 16, 2: 8, 3: 32}[lanes]
            edges = lane_edges(width)
            pairs = [(x, y) for x in edges for y in edges]
            if lanes == 3:
                pairs = rng.sample(pairs, 12)
            operands = pack_lanes(pairs, width)
            operands += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(3)]
            for n, (a, b) in enumerate(operands):
                if op in SATURATING:
                    vectors.append((op, lanes, 0, a, b))
                    vectors.append((op, lanes, 1, a, b))
                else:
                    vectors.append((op, lanes, n % 2, a, b))
    return vectors


def mul_vectors(rng):
    vectors = []
    for mode, width, largest in ((1, 16, 31), (2, 8, 15)):
        low = 1 << (width - 1)
        edges = [0, 1, 3, low - 1, low, low + 1, (1 << width) - 1, (1 << width) - 3]
        pairs = [(x, y) for x in edges for y in edges]
        for field in range(32):
            shift = field & largest
            for _ in range(2):
                magnitude = 1 << max(1, min(width - 1, (shift + 2) // 2 + 1))
                a = 0
                b = 0
                for lane in range(32 // width):
                    a |= (rng.randrange(-magnitude, magnitude) & ((1 << width) - 1)) << (lane * width)
                    b |= (rng.randrange(-magnitude, magnitude) & ((1 << width) - 1)) << (lane * width)
                vectors.append((mode, field, a, b))
            vectors.append((mode, field, rng.getrandbits(32), rng.getrandbits(32)))
        for field in (0, 1, width - 1, largest):
            for a, b in pack_lanes(pairs, width):
                vectors.append((mode, field, a, b))
        for shift in range(1, width):
            for sign in (1, -1):
                odd = rng.randrange(1, 1 << max(1, width - shift), 2)
                value = (sign * odd * (1 << (shift - 1))) & ((1 << width) - 1)
                vectors.append((mode, shift, splat(value, width), splat(1, width)))
    return vectors


def units_kernel(rng):
    kernel = Kernel()
    halves = [[], []]
    turn = 0
    names = {code: name for name, code in ALU_OPS.items()}

    def operands(a, b, floor):
        halves[0].append(a)
        halves[1].append(b)
        return kernel.pop(0, floor), kernel.pop(1, floor)

    floor = 0
    for op, lanes, sat, a, b in alu_vectors(rng):
        x, y = operands(a, b, floor)
        kernel.push(turn % 2, kernel.alu(turn % 3, names[op], x, y, lanes=lanes, sat=sat, floor=floor))
        turn += 1
        floor += 1

    # the immediate as operand B
    for n in range(18 * 4):
        x, _ = operands(rng.getrandbits(32), rng.getrandbits(32), floor)
        value = kernel.alu(n % 3, names[1 + n // 4], x, imm=rng.getrandbits(32), lanes=n % 4,
                           sat=rng.randrange(2), floor=floor)
        kernel.push(n % 2, value)
        floor += 1

    # codes that do nothing leave the output register as it was
    for n, code in enumerate([0] + list(range(19, 32))):
        x, y = operands(rng.getrandbits(32), rng.getrandbits(32), floor)
        value = kernel.alu(n % 3, 'SUB', x, y, lanes=n % 4, floor=floor)
        kernel.push(n % 2, kernel.hold(value, code, lanes=rng.randrange(4), sat=rng.randrange(2)))
        floor += 2

    for n, (mode, field, a, b) in enumerate(mul_vectors(rng)):
        x, y = operands(a, b, floor)
        kernel.push(n % 2, kernel.mul(n % 2, mode, x, y, field, floor=floor))
        floor += 1

    for n, code in enumerate((0, 3, 0, 3)):
        x, y = operands(rng.getrandbits(32), rng.getrandbits(32), floor)
        value = kernel.mul(n % 2, 1 + n % 2, x, y, 5, floor=floor)
        kernel.push(n % 2, kernel.hold(value, code))
        floor += 2

    # scratchpad: a store then a load of the same address in the next word
    addresses = []
    for n in range(48):
        address = rng.randrange(256)
        where = kernel.const(n % 3, (rng.getrandbits(24) << 8) | address, floor=floor)
        x, _ = operands(rng.getrandbits(32), rng.getrandbits(32), floor)
        kernel.store(where, x, floor=floor)
        kernel.push(n % 2, kernel.load(where, floor=floor))
        addresses.append(address)
        floor += 2
    for n in range(24):
        where = kernel.const(n % 3, (rng.getrandbits(24) << 8) | rng.choice(addresses), floor=floor)
        kernel.push(n % 2, kernel.load(where, floor=floor))
        floor += 1
    return kernel, halves


def file_words():
    # same-word read and write, reserved switch codes, empty head
    words = [Word() for _ in range(20)]
    for n, entry in enumerate((1, 5, 0, 15)):
        route(words[n], 'A0A', 'SI0', entry)
        words[n].si_pop[0] = 1
    for n, entry in enumerate((15, 1, 5, 0)):
        alu_op(words[4 + n], 0, 'PASS')
        read(words[4 + n], 'A0A', entry)
        push(words[6 + n], 0, 'ALU0')

    route(words[8], 'A0A', 'SI0', 1)
    words[8].si_pop[0] = 1
    words[8].si_end[0] = 1
    alu_op(words[8], 0, 'PASS')
    read(words[8], 'A0A', 1)
    push(words[10], 0, 'ALU0')
    alu_op(words[9], 0, 'PASS')
    read(words[9], 'A0A', 1)
    push(words[11], 0, 'ALU0')

    for n, code in enumerate((10, 15)):
        words[10 + n].src[0] = code
        words[10 + n].wr[0] = 1
    alu_op(words[12], 0, 'PASS')
    read(words[12], 'A0A', 1)
    push(words[14], 0, 'ALU0')

    # SI0 has nothing left, so its head reads zero without a pop
    route(words[15], 'A0B', 'SI0', 2)
    alu_op(words[16], 0, 'XOR')
    read(words[16], 'A0A', 5)
    read(words[16], 'A0B', 2)
    push(words[18], 0, 'ALU0')
    alu_op(words[17], 0, 'PASS')
    read(words[17], 'A0A', 5)
    push(words[19], 0, 'ALU0', end=1)
    return words


SIDE_A = ('A0A', 'A1A', 'A2A', 'M0A', 'M1A', 'SPA', 'XD')
SIDE_B = ('A0B', 'A1B', 'A2B', 'M0B', 'M1B', 'SPD')


def nonzero_lanes(value):
    return all((value >> shift) & 0xFF for shift in range(0, 32, 8))


def hold_values(rng):
    # no zero byte, so that a cleared entry changes its read-back; side A also carries a
    # distinct scratchpad address in its low byte, never 0
    addresses = rng.sample(range(1, 256), RF_DEPTH)
    side_a = []
    side_b = []
    while len(side_a) < RF_DEPTH:
        value = (rng.getrandbits(24) << 8) | addresses[len(side_a)]
        if nonzero_lanes(value):
            side_a.append(value)
    while len(side_b) < 2 * RF_DEPTH:
        value = rng.getrandbits(32)
        if nonzero_lanes(value):
            side_b.append(value)
    return side_a, side_b


def hold_words():
    words = [Word()]
    words[0].so_end = [1, 1]

    # every entry of every file, with a low half left waiting in each SO buffer
    for entry in range(RF_DEPTH):
        word = Word()
        word.si_pop = [1, 1]
        for file in SIDE_A:
            route(word, file, 'SI0', entry)
        for file in SIDE_B:
            route(word, file, 'SI1', entry)
        words.append(word)
    push(words[1], 0, 'SI0')
    push(words[1], 1, 'SI1')

    # scratchpad contents, then fresh store data
    for entry in range(RF_DEPTH):
        word = Word()
        word.sp_op = 2
        read(word, 'SPA', entry)
        read(word, 'SPD', entry)
        word.si_pop[1] = 1
        route(word, 'SPD', 'SI1', entry)
        words.append(word)

    # words that name each entry but write and push nothing
    for entry in range(RF_DEPTH):
        for kind in range(2):
            word = Word()
            for f in range(13):
                word.src[f] = 10 + (f + entry) % 6 if kind else 0
                word.wr[f] = entry
            word.so_src = [10 + entry % 6, 15 - entry % 6]
            words.append(word)
    words[-1].so_end = [1, 1]

    # read every entry back, four words for each
    start = len(words)
    words.extend(Word() for _ in range(4 * RF_DEPTH + 2))
    for entry in range(RF_DEPTH):
        group = words[start + 4 * entry:start + 4 * entry + 6]
        for unit in range(3):
            alu_op(group[0], unit, 'XOR')
            read(group[0], FILES[2 * unit], entry)
            read(group[0], FILES[2 * unit + 1], entry)
        group[0].mul_mode = [1, 1]
        for file in ('M0A', 'M0B', 'M1A', 'M1B', 'XD', 'SPA'):
            read(group[0], file, entry)
        group[0].xch_send = 1
        group[0].sp_op = 1
        group[1].sp_op = 2
        read(group[1], 'SPA', entry)
        read(group[1], 'SPD', entry)
        group[2].sp_op = 1
        read(group[2], 'SPA', entry)
        push(group[2], 0, 'ALU0')
        push(group[2], 1, 'ALU1')
        push(group[3], 0, 'ALU2')
        push(group[3], 1, 'SP')
        push(group[4], 0, 'MUL0')
        push(group[4], 1, 'MUL1')
        push(group[5], 0, 'XCH')
        push(group[5], 1, 'SP')
    words[-1].so_end = [1, 1]
    return words


def scratchpad_words():
    words = [Word() for _ in range(18)]
    route(words[0], 'SPA', 'SI0', 0)
    words[0].si_pop[0] = 1
    words[0].si_end[0] = 1
    route(words[0], 'SPD', 'SI1', 0)
    words[0].si_pop[1] = 1
    words[1].sp_op = 2
    words[2].sp_op = 1
    route(words[3], 'SPD', 'SI1', 1)
    words[3].si_pop[1] = 1
    words[4].sp_op = 3
    read(words[4], 'SPD', 1)
    push(words[5], 0, 'SP')
    words[5].sp_op = 1
    words[6].sp_op = 2
    read(words[6], 'SPD', 1)
    push(words[8], 0, 'SP')
    push(words[9], 0, 'SP')
    words[10].sp_op = 1
    push(words[13], 0, 'SP')
    push(words[14], 0, 'SP', end=1)
    return words


def exchange_words():
    words = [Word() for _ in range(10)]
    route(words[0], 'XD', 'SI0', 3)
    words[0].si_pop[0] = 1
    words[0].si_end[0] = 1
    words[1].xch_send = 1
    read(words[1], 'XD', 3)
    for n in range(4, 8):
        push(words[n], 1, 'XCH')
    return words


def units():
    case = Case('units')
    case.power_up()
    case.enumerate(2)
    case.out_ready(READY_RANDOM, 0.8)
    rng = random.Random(5)
    kernel, halves = units_kernel(rng)
    words = kernel.schedule() + [Word()]
    words[-1].si_end = [1, 1]
    segment = case.program(words, (pack(halves[0]), pack(halves[1])))
    case.run(segment)

    case.run(case.program(file_words(), (pack(random_words(rng, 5)), ())))
    # entries keep their values through words that name them without writing
    side_a, side_b = hold_values(random.Random(6))
    case.run(case.program(hold_words(), (pack(side_a), pack(side_b))))
    # the scratchpad again with a stall on every word, so that the read data waits in its hold register
    for stalls in (False, True):
        address = 0x5A5A5A00 | rng.randrange(256)
        inputs = (pack([address]), pack([rng.getrandbits(32), rng.getrandbits(32)]))
        segment = case.program(scratchpad_words(), inputs)
        lengths = [(index, 1 + index % 2) for index in range(segment.body, segment.end - segment.start)]
        forced_stalls(case, segment, lengths if stalls else [])
    case.run(case.program(exchange_words(), (pack([rng.getrandbits(32)]), ())))
    case.read(10)
    case.read(11)
    return case


# random programs under random stalls
def random_program(case, rng, iterations):
    kernel, _ = random_kernel(iterations, rng)
    words = idle_fields(kernel.schedule(), rng)
    pops = pops_of(words)
    inputs = tuple(random_words(rng, (pops[s] + 1) // 2 + 1) for s in range(2))
    return case.program(words, inputs)


def closing_words():
    words = [Word() for _ in range(3)]
    for s in range(2):
        words[1].si_end[s] = 1
        words[2].so_end[s] = 1
    return words


# distance of the preset below all ones, fewer than the forced stall cycles after it
TOP_MARGIN = 150
TOP_STALLS = (100, 60, 40)


def random_case(seed):
    case = Case('random%d' % seed)
    rng = random.Random(1000 + seed)
    case.stall(STALL_RANDOM, 0.08, 40)
    case.power_up()
    case.enumerate(seed)
    links = ((SEND_TURNS, 0.0, READY_HIGH, 0.0),
             (SEND_RANDOM, 0.7, READY_RANDOM, 0.6),
             (SEND_TURNS, 0.0, READY_RANDOM, 0.85))
    for sender, chance, ready, probability in links:
        case.sender(sender, chance)
        case.out_ready(ready, probability)
        case.run(random_program(case, rng, 300))
    case.sender(SEND_TURNS)
    case.out_ready(READY_HIGH)

    # injected stalls over the first cycles after a reset, then random ones again
    case.run(case.program(closing_words()))
    case.core_reset(cycles=7, hold=True, extra=1 + 2 * seed)
    case.stall(STALL_OFF)
    case.wait_cycles(8)
    case.read(9)
    case.stall(STALL_RANDOM, 0.05 * seed, 60)
    for _ in range(3):
        case.run(random_program(case, rng, 300))
    case.run(case.program(closing_words()))
    case.stall(STALL_OFF)
    case.wait_cycles(8)
    case.read(9)
    case.read(10)
    case.read(11)

    # random stalls from just below the top, with forced ones enough to pass it
    case.write(9, FOREVER - TOP_MARGIN)
    case.read(9)
    case.stall(STALL_RANDOM, 0.08, 40)
    segment = random_program(case, rng, 200)
    body = segment.end - segment.start - segment.body
    stalls = [(segment.body + n * body // 3, length) for n, length in enumerate(TOP_STALLS)]
    forced_stalls(case, segment, stalls)
    case.run(case.program(closing_words()))
    case.stall(STALL_OFF)
    case.wait_cycles(8)
    count_is(case, FOREVER)

    # a write while nothing stalls brings the testbench's count back to the counter
    case.write(9, 0x5A5A)
    case.read(9)
    return case


def exchange():
    case = Case('exchange')
    rng = random.Random(77)
    case.power_up()
    case.enumerate(4)
    case.out_ready(READY_RANDOM, 0.75)
    for stalls, iterations in ((0.0, 200), (0.12, 400), (0.3, 200)):
        words = exchange_kernel(iterations, rng).schedule()
        pops = pops_of(words)
        inputs = tuple(random_words(rng, (pops[s] + 1) // 2) for s in range(2))
        segment = case.program(words, inputs)
        case.stall(STALL_RANDOM if stalls else STALL_OFF, stalls, 6)
        case.run(segment)

    # stalls forced onto the words that send and the words that route the received value
    words = exchange_kernel(40, rng).schedule()
    pops = pops_of(words)
    inputs = tuple(random_words(rng, (pops[s] + 1) // 2) for s in range(2))
    segment = case.program(words, inputs)
    case.stall(STALL_OFF)
    for index, word in enumerate(words):
        if index % 3 == 0 and (word.xch_send or 7 in word.src or 7 in word.so_src):
            case.stall_at(segment.start + segment.body + index, 1 + index % 4)
    case.run(segment)
    case.read(10)
    return case


# control ring
def overflow(case, stream, rng):
    # uncounted pushes into a short region with the link blocked
    case.region(2 + stream, RESET_BASE[2 + stream], RESET_BASE[2 + stream] + 15)
    case.out_ready(READY_LOW)
    words = []
    data = []
    for n in range(80):
        word = Word()
        word.si_pop[0] = 1
        push(word, stream, 'SI0')
        word.uncounted[2 + stream] = 1
        words.append(word)
        data.append(rng.getrandbits(32))
    segment = case.program(words, (pack(data), ()))
    case.setup(segment, prefix=(stream,))
    case.command(GO)
    case.command(WAIT_DONE, b=64)
    case.config.flags |= 1 << (2 + stream)
    case.read(10)
    case.out_ready(READY_HIGH)

    closing = [Word()]
    closing[0].so_end[stream] = 1
    tail = case.program(closing)
    case.setup(tail, keep=(stream,))
    case.command(GO)
    case.command(WAIT_DONE, b=16)
    case.command(WAIT_QUIET, b=200)
    case.region(2 + stream, RESET_BASE[2 + stream], RESET_LIMIT[2 + stream])
    case.out_ready(READY_RANDOM, 0.8)


def empty_pop(case, stream):
    words = [Word(), Word()]
    words[0].si_pop[stream] = 1
    words[0].uncounted[stream] = 1
    push(words[0], stream, 'SI0' if stream == 0 else 'SI1')
    push(words[1], stream, 'SI0' if stream == 0 else 'SI1', end=1)
    words[1].si_pop[stream] = 1
    words[1].uncounted[stream] = 1
    case.run(case.program(words))


def ring():
    case = Case('ring')
    rng = random.Random(9)
    case.power_up()
    case.out_ready(READY_RANDOM, 0.8)

    # before enumeration every packet passes unchanged
    case.read(0, cluster=0)
    case.write(1, 0x123, cluster=0)
    case.enumerate(5)
    case.read(0)
    case.read(0, cluster=4)
    case.write(2, 0x100, cluster=6)
    for cluster in (5, 2):
        case.packet(0, cluster, 9, 0x600DF00D, flags=RING_PASS)
    registers(case)

    # shadow base, then both on the limit write
    for stream, (base, limit) in enumerate(((0x040, 0x0BF), (0x2C0, 0x3FF), (0x400, 0x47F), (0x780, 0x7FF))):
        case.write(1 + 2 * stream, base | 0xFFFFF800)
        case.read(1 + 2 * stream)
        case.write(2 + 2 * stream, limit | 0x5A5A0000)
        case.read(1 + 2 * stream)
        case.read(2 + 2 * stream)
    for address in (0, 11, 12, 13, 14, 15):
        case.write(address, 0xFFFFFFFF)
    registers(case)

    # traffic through the moved regions, each wrapping
    kernel = Kernel()
    halves = [[], []]
    for n in range(700):
        for s in range(2):
            value = kernel.pop(s, floor=n)
            halves[s].append(rng.getrandbits(32))
            kernel.push(1 - s, value)
    case.run(case.program(kernel.schedule(), (pack(halves[0]), pack(halves[1]))))
    for stream in range(4):
        case.region(stream, RESET_BASE[stream], RESET_LIMIT[stream])

    # stall counter
    case.write(9, 1000)
    case.read(9)
    case.wait_cycles(40)
    case.read(9)
    segment = case.program([Word() for _ in range(30)])
    forced_stalls(case, segment, [(index, 1 + index % 7) for index in (3, 9, 10, 20)])
    case.read(9)
    case.write(9, 0)
    case.read(9)

    # error flags, each set and cleared
    empty_pop(case, 0)
    case.read(10)
    empty_pop(case, 1)
    case.read(10)
    case.write(10, 0x001)
    case.read(10)
    overflow(case, 0, rng)
    overflow(case, 1, rng)
    case.read(10)
    case.write(10, 0x00C)
    case.read(10)

    # limit writes to busy streams are dropped and flagged
    parked = case.program([], (random_words(rng, 6), random_words(rng, 6)))
    case.setup(parked)
    case.command(SEND)
    case.command(SEND_WAIT)
    case.wait_cycles(60)
    for stream in range(2):
        case.write(1 + 2 * stream, 0x100 + stream)
        case.write(2 + 2 * stream, 0x17F + stream)
    first = [Word()]
    for s in range(2):
        first[0].si_pop[s] = 1
        push(first[0], s, 'SI0' if s == 0 else 'SI1')
    case.run(case.program(first))
    case.read(11)
    for stream in range(2, 4):
        case.write(1 + 2 * stream, 0x100 + stream)
        case.write(2 + 2 * stream, 0x17F + stream)
    registers(case)
    case.write(10, 0x3FF)
    case.read(10)

    drain = []
    for n in range(11):
        word = Word()
        for s in range(2):
            word.si_pop[s] = 1
            push(word, s, 'SI0' if s == 0 else 'SI1', end=int(n == 10))
        drain.append(word)
    case.run(case.program(drain))
    case.read(11)

    # another enumeration, with the index that wraps
    case.enumerate(7)
    case.read(0)
    case.read(0, cluster=5)
    registers(case)

    counter_top(case)
    return case


def stall_burst(case, lengths):
    segment = case.program([Word() for _ in range(4 * len(lengths))])
    forced_stalls(case, segment, [(segment.body + 4 * n, length) for n, length in enumerate(lengths)])


def counter_top(case):
    # a carry into the top bit
    case.write(9, 0x7FFFFFF0)
    stall_burst(case, (24,))
    count_is(case, 0x80000008)
    case.read(9)

    # stalls past the top
    case.write(9, FOREVER - 15)
    count_is(case, FOREVER - 15)
    stall_burst(case, (24,))
    count_is(case, FOREVER)
    stall_burst(case, (1, 5))
    count_is(case, FOREVER)

    # all ones written, then stalled
    case.write(9, FOREVER)
    count_is(case, FOREVER)
    stall_burst(case, (1, 3))
    count_is(case, FOREVER)

    # a write while saturated loads its value and counting goes on from there
    case.write(9, 7)
    count_is(case, 7)
    case.read(9)
    stall_burst(case, (2,))
    count_is(case, 9)
    case.read(9)
    case.write(9, FOREVER - 2)
    stall_burst(case, (2, 2))
    count_is(case, FOREVER)

    # a core reset, held with a stall, clears the saturated counter
    case.core_reset(cycles=6, hold=True, extra=3)
    case.read(9)
    registers(case)

    # writes that land in a long stall, which goes on past the top
    # the packet leaves once the stalled word is in the IR, and the stall outlasts the access
    for value in (FOREVER, FOREVER - 2):
        case.write(9, 0x20)
        segment = case.program([Word() for _ in range(4)])
        case.setup(segment)
        case.stall_at(segment.start + segment.body, 1000)
        case.command(GO)
        case.command(WAIT_WORDS, b=segment.body + 1)
        case.packet(OP_WRITE, case.index, 9, value, flags=RING_ASYNC)
        case.ring_wait()
        case.command(WAIT_DONE, b=24)
        count_is(case, FOREVER)
    case.write(9, 0)
    registers(case)


# resets of each domain alone
def traffic(rng, iterations, both=True):
    kernel = Kernel()
    halves = [[], []]
    for n in range(iterations):
        x = kernel.pop(0, floor=n)
        halves[0].append(rng.getrandbits(32))
        if n % 2:
            total = kernel.alu(n % 3, 'ADD', x, imm=0, lanes=n % 3)
        else:
            total = kernel.alu(n % 3, 'ADD', x, x, lanes=n % 3)
        kernel.push(0, total)
        if both:
            y = kernel.pop(1, floor=n)
            halves[1].append(rng.getrandbits(32))
            kernel.push(1, y)
    return kernel.schedule(), (pack(halves[0]), pack(halves[1]))


def trap_words():
    words = [Word() for _ in range(8)]
    route(words[0], 'A0A', 'SI0', 3)
    words[0].si_pop[0] = 1
    route(words[0], 'XD', 'SI1', 1)
    words[0].si_pop[1] = 1
    route(words[1], 'SPA', 'SI0', 2)
    words[1].si_pop[0] = 1
    route(words[1], 'SPD', 'SI1', 2)
    words[1].si_pop[1] = 1
    words[2].sp_op = 2
    read(words[2], 'SPA', 2)
    read(words[2], 'SPD', 2)
    route(words[3], 'SPD', 'SI1', 3)
    words[3].si_pop[1] = 1
    route(words[4], 'A1A', 'SI0', 0)
    words[4].si_pop[0] = 1
    alu_op(words[5], 1, 'PASS')
    read(words[5], 'A1A', 0)
    # a load last, whose output register the core reset must clear
    words[6].sp_op = 1
    read(words[6], 'SPA', 2)
    return words


def trap_word():
    # the word that sits in the IR through a core reset and must never run
    word = Word()
    word.si_pop[0] = 1
    word.uncounted[0] = 1
    push(word, 0, 'ALU1')
    word.uncounted[2] = 1
    route(word, 'A0A', 'ALU1', 3)
    word.xch_send = 1
    read(word, 'XD', 1)
    word.sp_op = 2
    read(word, 'SPA', 2)
    read(word, 'SPD', 3)
    return word


def after_trap_words():
    words = [Word() for _ in range(10)]
    push(words[0], 0, 'SP')
    push(words[0], 1, 'XCH')
    alu_op(words[1], 0, 'PASS')
    read(words[1], 'A0A', 3)
    words[1].sp_op = 1
    read(words[1], 'SPA', 2)
    push(words[3], 0, 'ALU0')
    push(words[4], 0, 'SP', end=1)
    push(words[5], 1, 'XCH', end=1)
    return words


def resets():
    case = Case('resets')
    rng = random.Random(21)
    case.power_up()
    case.enumerate(3)
    case.out_ready(READY_RANDOM, 0.8)

    # core reset in mid-traffic after an odd count of ring writes, with a read waiting on it
    case.write(3, 0x280)
    case.parity(odd=True)
    words, inputs = traffic(rng, 900)
    segment = case.program(words, inputs)
    case.setup(segment, prefix=(0, 1))
    case.command(GO)
    case.command(WAIT_WORDS, b=300)
    case.core_reset(cycles=60, abort=True, wait=False, forget=True)
    case.read(2, cluster=4)
    case.read(2, flags=RING_ASYNC | RING_AFTER_RESET)
    words, inputs = traffic(rng, 200)
    segment = case.program(words, inputs)
    case.setup(segment)
    case.command(GO)
    case.ring_wait()
    case.command(WAIT_DONE, b=24)
    registers(case)

    # core reset in mid-traffic after an even count, with a write waiting on it
    case.write(5, 0x480)
    case.write(6, 0x4FF)
    case.parity(odd=False)
    words, inputs = traffic(rng, 900)
    segment = case.program(words, inputs)
    case.setup(segment, prefix=(0, 1))
    case.command(GO)
    case.command(WAIT_WORDS, b=250)
    case.core_reset(cycles=60, abort=True, wait=False, forget=True)
    case.write(8, 0x7BF, flags=RING_ASYNC | RING_AFTER_RESET)
    words, inputs = traffic(rng, 200, both=False)
    segment = case.program(words, inputs)
    case.setup(segment)
    case.command(GO)
    case.ring_wait()
    case.command(WAIT_DONE, b=24)
    registers(case)
    case.write(8, 0x7FF)

    # ring reset in mid-traffic after an odd count, meeting a write
    words, inputs = traffic(rng, 1200, both=False)
    segment = case.program(words, inputs)
    case.setup(segment)
    case.command(GO)
    case.command(WAIT_WORDS, b=100)
    case.write(4, 0x3FF)
    case.parity(odd=True)
    case.packet(OP_WRITE, 3, 8, 0x6FF, flags=RING_WITH_RESET | RING_NO_REPLY)
    case.index = 0
    case.enumerated = False
    case.read(8, cluster=3)
    case.enumerate(3)
    case.read(8, expect=0x7FF, flags=RING_EITHER, alternative=0x6FF)
    case.write(8, 0x7FF)
    registers(case, busy=True)
    case.command(WAIT_DONE, b=24)
    registers(case)

    # ring reset in mid-traffic after an even count, meeting a read
    words, inputs = traffic(rng, 1200, both=False)
    segment = case.program(words, inputs)
    case.setup(segment)
    case.command(GO)
    case.command(WAIT_WORDS, b=100)
    case.write(7, 0x600)
    case.write(8, 0x7FF)
    case.parity(odd=False)
    case.packet(OP_READ, 3, 2, 0x5A5A0002, flags=RING_WITH_RESET | RING_NO_REPLY)
    case.index = 0
    case.enumerated = False
    case.enumerate(6)
    registers(case, busy=True)
    case.command(WAIT_DONE, b=24)
    registers(case)

    # ring reset alone while idle, then an access in its first cycle
    case.ring_reset(cycles=4)
    case.enumerate(1)
    registers(case)

    # core reset held with a stall over a word that must never run
    case.run(case.program(trap_words(), (pack([0x11111111, 0x00000009, 0x22222222]),
                                         pack([0x33333333, 0x44444444, 0x55555555]))))
    trap = case.program([trap_word()], execute=LEAD)
    case.setup(trap)
    case.stall_at(trap.start + LEAD, FOREVER)
    case.command(GO)
    case.command(WAIT_WORDS, b=LEAD + 1)
    case.wait_cycles(5)
    case.core_reset(cycles=12, hold=True, abort=True, extra=6)
    case.run(case.program(after_trap_words()))
    registers(case)

    # core resets that meet a ring access at several points of its handshake
    for delay in (2, 6, 10, 14, 18, 22, 26):
        case.write(8, 0x7BF, flags=RING_ASYNC, apply=False)
        case.wait_cycles(delay)
        case.core_reset(cycles=12)
        case.ring_wait()
        case.read(8, expect=0x7FF, flags=RING_EITHER, alternative=0x7BF)
        case.write(8, 0x7FF)
        case.read(2, flags=RING_ASYNC)
        case.wait_cycles(delay + 1)
        case.core_reset(cycles=12)
        case.ring_wait()
    registers(case)

    # core reset alone while idle, then traffic from its first cycle
    case.core_reset(cycles=5)
    words, inputs = traffic(rng, 100)
    case.run(case.program(words, inputs))
    registers(case)
    return case


# stream ends, regions and descriptors
def passthrough(source, target, count, spacing=1, end=True):
    words = []
    for n in range(count):
        word = Word()
        word.si_pop[source] = 1
        push(word, target, 'SI0' if source == 0 else 'SI1')
        last = n == count - 1
        word.si_end[source] = int(last and end)
        word.so_end[target] = int(last and end)
        words.append(word)
        words.extend(Word() for _ in range(spacing - 1))
    return words


def access_positions(words, stream):
    return [index for index, word in enumerate(words) if word.accesses()[stream]]


def counted_values(count, first):
    # ALU0's output register holds first + n in word n of the last count words, built on a zero
    # that masks its leftover output
    words = [Word() for _ in range(4 + ALU_LATENCY + count)]
    route(words[0], 'A0A', 'ALU0', 0)
    alu_op(words[1], 0, 'AND', bimm=1)
    read(words[1], 'A0A', 0)
    route(words[1 + ALU_LATENCY], 'A0A', 'ALU0', 0)
    for n in range(count):
        alu_op(words[4 + n], 0, 'OR', bimm=1)
        read(words[4 + n], 'A0A', 0)
        words[4 + n].imm = first + n
    return words


def crowded_pads(case, stream, first):
    # every push pads, into a region of one link word while the receiver takes nothing
    target = 2 + stream
    base = RESET_BASE[target] + 0x100
    case.region(target, base, base)
    words = counted_values(24, first)
    for word in words[-24:]:
        push(word, stream, 'ALU0', end=1)
    segment = case.program(words)
    check(case.sent(segment, stream) == [first + n for n in range(24)], 'padded pushes differ')
    case.out_ready(READY_LOW)
    case.setup(segment)
    case.command(GO)
    case.wait_cycles(200)
    case.out_ready(READY_HIGH)
    case.command(WAIT_DONE, b=24)
    case.read(10)
    case.region(target, RESET_BASE[target], RESET_LIMIT[target])


def starved_discards(case, stream, rng):
    # every pop discards the high half of its link word, with the sender at half rate
    words = []
    for _ in range(200):
        word = Word()
        word.si_pop[stream] = 1
        word.si_end[stream] = 1
        push(word, stream, 'SI0' if stream == 0 else 'SI1')
        words.append(word)
    data = [[], []]
    data[stream] = random_words(rng, 200)
    segment = case.program(words, data)
    check(case.sent(segment, stream) == pack([value & MASK32 for value in data[stream]]),
          'discarding pops differ')
    case.out_ready(READY_HIGH)
    case.sender(SEND_RANDOM, 0.5)
    case.run(segment)
    case.sender(SEND_TURNS)
    case.read(10)


def stream_lengths(rng, total):
    lengths = []
    while sum(lengths) < total:
        lengths.append(min(rng.randint(1, 5), total - sum(lengths)))
    return lengths


def close_streams(rng, words, stream):
    position = 0
    for length in stream_lengths(rng, len(words)):
        position += length
        words[position - 1].so_end[stream] = 1


def back_to_back_pops(rng, pairs, total):
    # streams of one to five words, each end followed at once by the next stream's first pop
    words = [Word() for _ in range(total)]
    data = [[], []]
    for source, target in pairs:
        position = 0
        for length in stream_lengths(rng, total):
            halves = [rng.getrandbits(32) for _ in range(length)]
            data[source].extend(pack(halves, filler=rng.getrandbits(32)))
            for word in words[position:position + length]:
                word.si_pop[source] = 1
                push(word, target, 'SI0' if source == 0 else 'SI1')
            position += length
            words[position - 1].si_end[source] = 1
        close_streams(rng, words, target)
    return words, data


def back_to_back_pushes(rng, total, first):
    # both SO streams pushed in every word, with ends of their own
    words = counted_values(total, first)
    for stream in range(2):
        for word in words[-total:]:
            push(word, stream, 'ALU0')
        close_streams(rng, words[-total:], stream)
    return words


def slow_link(case, segment, chance, ready):
    case.stall(STALL_RANDOM, 0.05, 8)
    case.sender(SEND_RANDOM, chance)
    case.out_ready(READY_RANDOM, ready)
    case.run(segment)


def loose_ends(rng, pairs, total):
    # streams of one to five words whose ends stay out of the end counts, each stream's next access
    # three or more words after its end
    words = [Word() for _ in range(total)]
    data = [[], []]
    for source, target in pairs:
        position = 0
        while position + 12 <= total:
            length = rng.randint(1, 5)
            halves = [rng.getrandbits(32) for _ in range(length)]
            data[source].extend(pack(halves, filler=rng.getrandbits(32)))
            for word in words[position:position + length]:
                word.si_pop[source] = 1
                push(word, target, 'SI0' if source == 0 else 'SI1')
            last = position + length - 1

            # an exact end inside the run, since pushes follow it
            if length > 2 and rng.random() < 0.25:
                words[rng.randrange(position, last)].so_end[target] = 1

            # the SI end with the last pop or alone after it, and the same for SO
            finish = last + rng.choice((0, 0, 1, 2))
            words[finish].si_end[source] = 1
            words[finish].uncounted_end[source] = 1
            gap = rng.choice((3, 3, 4, 5))

            # the SO stream stays open only when a later run follows to close it
            if rng.random() < 0.3 and finish + gap + 12 <= total:
                position = finish + gap
                continue
            close = last + rng.choice((0, 0, 1, 2))
            words[close].so_end[target] = 1
            words[close].uncounted_end[2 + target] = 1
            position = max(finish, close) + gap
    return words, data


# SO region size in link words, stream pairs, sender chance and receiver's ready chance of each program
LOOSE_LINKS = ((1, ((0, 0), (1, 1)), 0.9, 0.2),
               (2, ((0, 1), (1, 0)), 0.9, 0.2),
               (2, ((0, 0), (1, 1)), 0.3, 0.5),
               (1, ((0, 1), (1, 0)), 0.3, 0.3))


def loose_runs(case, rng):
    for size, pairs, chance, ready in LOOSE_LINKS:
        for stream in range(2, 4):
            base = RESET_BASE[stream] + 0x100
            case.region(stream, base, base + size - 1)
        words, data = loose_ends(rng, pairs, 360)
        slow_link(case, case.program(words, data), chance, ready)
    case.stall(STALL_OFF)
    case.sender(SEND_TURNS)
    case.out_ready(READY_RANDOM, 0.8)
    for stream in range(2, 4):
        case.region(stream, RESET_BASE[stream], RESET_LIMIT[stream])
    case.read(10, expect=0)


def streams():
    case = Case('streams')
    rng = random.Random(33)
    case.power_up()
    case.enumerate(1)
    case.out_ready(READY_RANDOM, 0.8)

    # ends of one, two and three words with a stall on each of the last three accesses
    for source, target in ((0, 0), (1, 1), (0, 1), (1, 0)):
        for count in (1, 2, 3):
            for back in range(count):
                for spacing in (1, 2):
                    words = passthrough(source, target, count, spacing)
                    data = [[], []]
                    data[source] = pack(random_words(rng, count), filler=0xDEADBEEF)
                    segment = case.program(words, data)
                    position = access_positions(words, source)[count - 1 - back]
                    stall = (segment.body + position, 1 + (back + spacing) % 3)
                    forced_stalls(case, segment, [stall], idle=12)

    # odd lengths, closed by si_end and so_end on later words
    for count in (5, 7, 9):
        words = passthrough(0, 1, count, end=False) + [Word() for _ in range(3)]
        words[count].si_end[0] = 1
        words[count + 2].so_end[1] = 1
        segment = case.program(words, (pack(random_words(rng, count), filler=0xBADC0DE5), ()))
        case.run(segment)
    case.read(11)

    # a loop whose last words carry exact counts, left with stalls on them
    words = []
    for n in range(25):
        body = [Word() for _ in range(3)]
        body[0].si_pop[0] = 1
        push(body[0], 0, 'SI0')
        body[2].si_pop[1] = 1
        push(body[2], 1, 'SI1')
        words.extend(body)
    segment = case.program(words, (pack(random_words(rng, 25)), pack(random_words(rng, 25))))
    last = range(segment.body + len(words) - 3, segment.body + len(words))
    forced_stalls(case, segment, [(index, 6) for index in last])

    # link data arriving late, after the two lead-in words
    for source in range(2):
        words = passthrough(source, source, 24)
        data = [[], []]
        data[source] = pack(random_words(rng, 24))
        segment = case.program(words, data)
        case.sender(SEND_TURNS, delay=60)
        case.run(segment)
    case.sender(SEND_TURNS)
    case.read(10)

    # unequal stream rates, with the link keeping pace
    case.out_ready(READY_HIGH)
    kernel = Kernel()
    halves = [[], []]
    latest = None
    for n in range(900):
        x = kernel.pop(0, floor=n)
        halves[0].append(rng.getrandbits(32))
        if n % 3 == 0:
            latest = kernel.pop(1, floor=n)
            halves[1].append(rng.getrandbits(32))
        kernel.push(0, kernel.alu(n % 3, 'XOR', x, latest, floor=n))
        if n % 2 == 0:
            kernel.push(1, kernel.alu((n + 1) % 3, 'ADD', x, latest, lanes=1, floor=n))
    case.run(case.program(kernel.schedule(), (pack(halves[0]), pack(halves[1]))))

    # SI1 sent a full region ahead while SI0 is consumed
    kernel = Kernel()
    halves = [[], []]
    for n in range(1400):
        kernel.push(0, kernel.pop(0, floor=n))
        halves[0].append(rng.getrandbits(32))
        if n % 8 == 0:
            kernel.push(1, kernel.pop(1, floor=n))
            halves[1].append(rng.getrandbits(32))
    while len(halves[1]) < 1400:
        kernel.push(1, kernel.pop(1))
        halves[1].append(rng.getrandbits(32))
    segment = case.program(kernel.schedule(), (pack(halves[0]), pack(halves[1])))
    case.sender(SEND_SI1_FIRST)
    case.run(segment)
    case.sender(SEND_TURNS)
    case.out_ready(READY_RANDOM, 0.8)
    case.read(10)

    # a descriptor write to a busy SI0 is dropped, to an idle SI1 it takes effect
    parked = case.program([], (random_words(rng, 20), ()))
    case.setup(parked)
    case.command(SEND)
    case.command(SEND_WAIT)
    case.wait_cycles(40)
    case.read(11)
    case.write(1, 0x100)
    case.write(2, 0x17F)
    registers(case)
    case.write(3, 0x300)
    case.write(4, 0x30F)
    registers(case)
    words = passthrough(0, 0, 40) + passthrough(1, 1, 100)
    segment = case.program(words, ((), pack(random_words(rng, 100))))
    case.run(segment)
    case.write(10, 0x010)
    case.read(10)

    # the same for a busy SO0 and an idle SO1
    words = passthrough(0, 0, 1, end=False)
    words[0].si_end[0] = 1
    case.run(case.program(words, (pack(random_words(rng, 1)), ())))
    case.read(11)
    case.write(5, 0x480)
    case.write(6, 0x4FF)
    case.write(7, 0x700)
    case.write(8, 0x70F)
    registers(case)
    closing = [Word()]
    closing[0].so_end[0] = 1
    case.run(case.program(closing))
    case.write(5, 0x480)
    case.write(6, 0x4FF)
    registers(case)
    words = passthrough(0, 0, 300) + passthrough(1, 1, 160)
    data = (pack(random_words(rng, 300)), pack(random_words(rng, 160)))
    case.run(case.program(words, data))
    for stream in range(4):
        case.region(stream, RESET_BASE[stream], RESET_LIMIT[stream])
    case.write(10, 0x3FF)
    registers(case)

    # pads and discards in every word, which take buffer entries beside the pushes and pops
    for stream in range(2):
        crowded_pads(case, stream, 0x30000000 + 0x1000 * stream)
        starved_discards(case, stream, rng)

    # stream ends under random stalls and a slow link, straight, crossed and from ALU0, with SO
    # regions of 16 link words so that the receiver is what holds the SO buffers back
    for stream in range(2, 4):
        case.region(stream, RESET_BASE[stream] + 0x100, RESET_BASE[stream] + 0x10F)
    for pairs, chance, ready in ((((0, 0), (1, 1)), 0.6, 0.5), (((0, 1), (1, 0)), 0.9, 0.4)):
        words, data = back_to_back_pops(rng, pairs, 400)
        slow_link(case, case.program(words, data), chance, ready)
    slow_link(case, case.program(back_to_back_pushes(rng, 400, 0x40000000)), 1.0, 0.4)
    case.stall(STALL_OFF)
    case.sender(SEND_TURNS)
    case.out_ready(READY_RANDOM, 0.8)
    for stream in range(2, 4):
        case.region(stream, RESET_BASE[stream], RESET_LIMIT[stream])
    registers(case)

    # ends left out of the end counts, where the stream's next access is three words away
    loose_runs(case, rng)
    registers(case)
    return case


# the link's ready rule, a slow receiver and words sent without permission
def violation(case, stream, rng):
    other = 1 - stream
    case.region(stream, RESET_BASE[stream], RESET_BASE[stream] + 15)
    kernel = Kernel()
    halves = []
    for n in range(500):
        kernel.push(other, kernel.pop(other, floor=n))
        halves.append(rng.getrandbits(32))
    data = [[], []]
    data[other] = pack(halves)
    data[stream] = random_words(rng, 40)
    segment = case.program(kernel.schedule(), data)
    case.setup(segment)
    case.command(GO)
    case.command(VIOLATE, a=stream, b=6)
    case.command(WAIT_DONE, b=24)
    case.config.flags |= 1 << (8 + stream)
    case.read(10)

    # the words accepted before the region filled come out in order
    case.run(case.program(passthrough(stream, stream, 30, end=False)))
    case.core_reset(cycles=6, forget=True)
    case.read(10)
    case.read(1 + 2 * stream)
    case.read(2 + 2 * stream)


def link():
    case = Case('link')
    rng = random.Random(44)
    case.power_up()
    case.enumerate(6)

    # a receiver that is ready at random and consumers slower than the link
    case.out_ready(READY_RANDOM, 0.4)
    kernel = Kernel()
    halves = [[], []]
    for n in range(1500):
        if n % 2 == 0:
            kernel.push(0, kernel.pop(0, floor=n))
            halves[0].append(rng.getrandbits(32))
        if n % 3 == 0:
            kernel.push(1, kernel.pop(1, floor=n))
            halves[1].append(rng.getrandbits(32))
    case.run(case.program(kernel.schedule(), (pack(halves[0]), pack(halves[1]))))
    case.read(10)

    # full-rate streams with the same receiver
    words, inputs = traffic(rng, 600)
    case.run(case.program(words, inputs))
    case.out_ready(READY_HIGH)
    case.read(10)
    case.read(11)

    violation(case, 1, rng)
    violation(case, 0, rng)
    words, inputs = traffic(rng, 100)
    case.run(case.program(words, inputs))
    case.read(10)
    return case


CASES = (workload, fir, peak, units, lambda: random_case(1), lambda: random_case(2),
         exchange, ring, resets, streams, link)


def main():
    model_checks()
    os.makedirs(FOLDER, exist_ok=True)
    for make in CASES:
        case = make()
        case.write_files(FOLDER)
        print('%-10s %6d words %5d commands' % (case.name, len(case.trace), len(case.script)))


if __name__ == '__main__':
    main()
