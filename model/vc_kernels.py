from vc_model import ALU_OPS, FILE_INDEX, SOURCES, alu, clamp, mul, signed
from vc_schedule import Kernel


def splat8(value):
    return (value & 0xFF) * 0x01010101


def splat16(value):
    return (value & 0xFFFF) * 0x00010001


def lanes_of(word, width):
    mask = (1 << width) - 1
    return [signed((word >> (i * width)) & mask, width) for i in range(32 // width)]


def join_lanes(values, width):
    mask = (1 << width) - 1
    word = 0
    for i, value in enumerate(values):
        word |= (value & mask) << (i * width)
    return word


# low-level word editing
def route(word, file, source, entry):
    word.src[FILE_INDEX[file]] = SOURCES[source]
    word.wr[FILE_INDEX[file]] = entry


def read(word, file, entry):
    word.rd[FILE_INDEX[file]] = entry


def alu_op(word, unit, name, lanes=0, sat=0, bimm=0):
    word.alu_op[unit] = ALU_OPS[name]
    word.alu_lanes[unit] = lanes
    word.alu_sat[unit] = sat
    word.alu_bimm[unit] = bimm


def push(word, stream, source, end=0):
    word.so_src[stream] = SOURCES[source]
    word.so_end[stream] = end


# colour conversion, RGB to YCbCr with the JFIF coefficients times 128, rounded so that
# each row sums to 128 or 0
Y_COEFFICIENTS = (38, 75, 15)
CB_COEFFICIENTS = (-22, -42, 64)
CR_COEFFICIENTS = (64, -54, -10)
COLOUR_SHIFT = 7

# multiplier of each product (Y, Cb, Cr by R, G, B), for the two groups of an iteration
COLOUR_UNITS = ((0, 0, 0, 0, 0, 1, 1, 1, 1),
                (1, 1, 1, 1, 1, 0, 0, 0, 0))
COLOUR_INTERVAL = 9
COLOUR_PROLOGUE = 4


def colour_kernel(iterations):
    kernel = Kernel()

    # flipping bit 7 of a byte subtracts 128, so the signed products see centred pixels
    bias = kernel.const(0, 0x80808080)
    coefficients = {}
    for index, value in enumerate(Y_COEFFICIENTS + CB_COEFFICIENTS + CR_COEFFICIENTS):
        if value not in coefficients:
            coefficients[value] = kernel.const((index + 1) % 3, splat8(value))
    rows = (Y_COEFFICIENTS, CB_COEFFICIENTS, CR_COEFFICIENTS)

    for i in range(iterations):
        floor = COLOUR_PROLOGUE + COLOUR_INTERVAL * i
        for group in range(2):
            red = kernel.pop(0, floor)
            green = kernel.pop(0, floor)
            blue = kernel.pop(1, floor)
            centred = (kernel.alu(0, 'XOR', red, bias, floor=floor),
                       kernel.alu(1, 'XOR', green, bias, floor=floor),
                       kernel.alu(2, 'XOR', blue, bias, floor=floor))
            results = []
            for row, coefficient_row in enumerate(rows):
                products = []
                for column in range(3):
                    unit = COLOUR_UNITS[group][3 * row + column]
                    products.append(kernel.mul(unit, 2, centred[column],
                                               coefficients[coefficient_row[column]],
                                               COLOUR_SHIFT, floor=floor))
                total = kernel.alu(row, 'ADD', products[0], products[1], lanes=2, sat=1)
                total = kernel.alu(row, 'ADD', total, products[2], lanes=2, sat=1)
                results.append(kernel.alu(row, 'XOR', total, bias))
            kernel.push(0, results[0])
            kernel.push(1, results[1])
            kernel.push(1, results[2])
    return kernel


def colour_image(width, height):
    pixels = []
    for y in range(height):
        for x in range(width):
            red = (x * 255) // (width - 1)
            green = (y * 255) // (height - 1)
            blue = ((x + y) * 37 + (x * y) % 23) & 0xFF
            if (x // 8 + y // 8) % 5 == 0:
                red, green, blue = (255, 255, 255) if x % 2 else (0, 0, 0)
            pixels.append((red, green, blue))
    return pixels


def colour_inputs(pixels):
    stream0 = []
    stream1 = []
    for first in range(0, len(pixels), 4):
        group = pixels[first:first + 4]
        stream0.append(join_lanes([p[0] for p in group], 8))
        stream0.append(join_lanes([p[1] for p in group], 8))
        stream1.append(join_lanes([p[2] for p in group], 8))
    return stream0, stream1


def colour_reference(pixels):
    def product(value, coefficient):
        return clamp(((value - 128) * coefficient + (1 << (COLOUR_SHIFT - 1))) >> COLOUR_SHIFT,
                     -128, 127)

    def convert(pixel, row):
        terms = [product(pixel[c], row[c]) for c in range(3)]
        total = clamp(clamp(terms[0] + terms[1], -128, 127) + terms[2], -128, 127)
        return (total & 0xFF) ^ 0x80

    luma = []
    chroma = []
    for first in range(0, len(pixels), 4):
        group = pixels[first:first + 4]
        luma.append(join_lanes([convert(p, Y_COEFFICIENTS) for p in group], 8))
        chroma.append(join_lanes([convert(p, CB_COEFFICIENTS) for p in group], 8))
        chroma.append(join_lanes([convert(p, CR_COEFFICIENTS) for p in group], 8))
    return luma, chroma


# symmetric five-tap FIR on two int16 channels, taps (1, 4, 6, 4, 1) / 16 in Q14
FIR_TAPS = (1024, 4096, 6144)
FIR_SHIFT = 14
FIR_PROLOGUE = 3
FIR_AHEAD = 7


def fir_kernel(samples):
    kernel = Kernel()
    taps = [kernel.const(u, splat16(tap)) for u, tap in enumerate(FIR_TAPS)]
    turns = {'alu': 0, 'mul': 0}

    def unit(kind, count):
        turns[kind] = (turns[kind] + 1) % count
        return turns[kind]

    # pops run ahead of the arithmetic so that their five routes find free write ports
    x = [kernel.pop(0, FIR_PROLOGUE + 2 * n, end=(n == samples - 1))
         for n in range(min(samples, FIR_AHEAD))]
    for n in range(4, samples):
        floor = FIR_PROLOGUE + 2 * n
        if n + FIR_AHEAD - 4 < samples and len(x) < samples:
            x.append(kernel.pop(0, FIR_PROLOGUE + 2 * len(x), end=(len(x) == samples - 1)))
        outer = kernel.alu(unit('alu', 3), 'ADD', x[n], x[n - 4], lanes=1, sat=1, floor=floor)
        inner = kernel.alu(unit('alu', 3), 'ADD', x[n - 1], x[n - 3], lanes=1, sat=1, floor=floor)
        first = kernel.mul(unit('mul', 2), 1, outer, taps[0], FIR_SHIFT, floor=floor)
        second = kernel.mul(unit('mul', 2), 1, inner, taps[1], FIR_SHIFT, floor=floor)
        centre = kernel.mul(unit('mul', 2), 1, x[n - 2], taps[2], FIR_SHIFT, floor=floor)
        total = kernel.alu(unit('alu', 3), 'ADD', first, second, lanes=1, sat=1)
        total = kernel.alu(unit('alu', 3), 'ADD', total, centre, lanes=1, sat=1)
        kernel.push(0, total, end=(n == samples - 1))
    return kernel


def fir_signal(samples):
    values = []
    state = 12345
    for n in range(samples):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        noise = (state >> 16) % 2001 - 1000
        wave = (n * 2731) % 24000 - 12000
        step = 16000 if (n // 37) % 2 else -16000
        values.append(join_lanes([wave + noise, step + noise], 16))
    return values


def fir_reference(values):
    def product(value, tap):
        return clamp((value * tap + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT, -32768, 32767)

    def add(a, b):
        return clamp(a + b, -32768, 32767)

    lanes = [lanes_of(value, 16) for value in values]
    out = []
    for n in range(4, len(values)):
        result = []
        for lane in range(2):
            x = [lanes[n - k][lane] for k in range(5)]
            total = add(product(add(x[0], x[4]), FIR_TAPS[0]), product(add(x[1], x[3]), FIR_TAPS[1]))
            result.append(add(total, product(x[2], FIR_TAPS[2])))
        out.append(join_lanes(result, 16))
    return out


# every unit and every stream in every word
PEAK_COEFFICIENTS = (-77, 53)
PEAK_SHIFT = 7


def peak_kernel(iterations):
    kernel = Kernel()
    first = kernel.const(0, splat8(PEAK_COEFFICIENTS[0]))
    second = kernel.const(1, splat8(PEAK_COEFFICIENTS[1]))
    for i in range(iterations):
        x = kernel.pop(0, i)
        y = kernel.pop(1, i)
        p = kernel.mul(0, 2, x, first, PEAK_SHIFT, floor=i)
        q = kernel.mul(1, 2, y, second, PEAK_SHIFT, floor=i)
        d = kernel.alu(2, 'SUB', x, y, lanes=2, sat=1, floor=i)
        kernel.push(0, kernel.alu(0, 'ADD', p, q, lanes=2, sat=1))
        kernel.push(1, kernel.alu(1, 'MAX', p, d, lanes=2))
    return kernel


def peak_reference(xs, ys):
    out0 = []
    out1 = []
    for x, y in zip(xs, ys):
        p = mul(2, PEAK_SHIFT, x, splat8(PEAK_COEFFICIENTS[0]))
        q = mul(2, PEAK_SHIFT, y, splat8(PEAK_COEFFICIENTS[1]))
        d = alu(ALU_OPS['SUB'], 2, 1, x, y)
        out0.append(alu(ALU_OPS['ADD'], 2, 1, p, q))
        out1.append(alu(ALU_OPS['MAX'], 2, 0, p, d))
    return out0, out1


def full_words(words):
    count = 0
    for word in words:
        busy = (all(1 <= op <= 18 for op in word.alu_op)
                and all(mode == 2 for mode in word.mul_mode)
                and all(word.si_pop) and all(word.so_src))
        count += int(busy)
    return count


# exchange traffic: every value crosses the network, some twice
def exchange_kernel(iterations, rng):
    kernel = Kernel(seed=rng.randrange(1 << 30))
    for i in range(iterations):
        floor = 2 * i
        x = kernel.pop(0, floor)
        y = kernel.pop(1, floor)
        back = kernel.send(x, floor)
        mixed = kernel.alu(i % 3, 'XOR', back, y, floor=floor)
        again = kernel.send(mixed, floor)
        kernel.push(0, again)
        kernel.push(1, kernel.alu((i + 1) % 3, 'ADD', back, mixed, lanes=i % 3))
    return kernel


# random programs over every unit
def random_kernel(iterations, rng, interval=3):
    kernel = Kernel(seed=rng.randrange(1 << 30))
    addresses = []
    for n in range(6):
        address = rng.randrange(256)
        addresses.append((address, kernel.const(n % 3, (rng.getrandbits(24) << 8) | address)))
    stored = []
    pool = [kernel.const(n % 3, rng.getrandbits(32)) for n in range(3)]
    pushes = [0, 0]

    def pick():
        return rng.choice(pool[-6:])

    for i in range(iterations):
        floor = interval * i
        fresh = []
        for s in range(2):
            if rng.random() < 0.6:
                fresh.append(kernel.pop(s, floor))
        for _ in range(rng.randrange(1, 4)):
            unit = rng.randrange(3)
            name = rng.choice(list(ALU_OPS)[1:])
            lanes = rng.randrange(4)
            sat = rng.randrange(2)
            a = kernel.zero() if rng.random() < 0.05 else pick()
            if rng.random() < 0.2:
                value = kernel.alu(unit, name, a, imm=rng.getrandbits(32), lanes=lanes, sat=sat,
                                   floor=floor)
            else:
                value = kernel.alu(unit, name, a, pick(), lanes=lanes, sat=sat, floor=floor)
            fresh.append(value)
        for _ in range(rng.randrange(0, 3)):
            unit = rng.randrange(2)
            value = kernel.mul(unit, rng.choice((1, 2)), pick(), pick(), rng.randrange(32), floor=floor)
            fresh.append(value)
        choice = rng.random()
        if choice < 0.3:
            address, where = rng.choice(addresses)
            kernel.store(where, pick(), floor=floor)
            stored.append((address, where))
        elif choice < 0.6 and stored:
            _, where = rng.choice(stored)
            fresh.append(kernel.load(where, floor=floor))
        if rng.random() < 0.5:
            fresh.append(kernel.send(pick(), floor=floor))
        pool.extend(fresh)
        for s in range(2):
            if fresh and rng.random() < 0.7:
                kernel.push(s, fresh[rng.randrange(len(fresh))])
                pushes[s] += 1
    return kernel, pushes


def idle_fields(words, rng):
    # units without an operation get a random code that does nothing
    for word in words:
        for u in range(3):
            if word.alu_op[u] == 0:
                word.alu_op[u] = rng.choice([0] + list(range(19, 32)))
                word.alu_lanes[u] = rng.randrange(4)
                word.alu_sat[u] = rng.randrange(2)
                word.alu_bimm[u] = rng.randrange(2)
        for u in range(2):
            if word.mul_mode[u] == 0:
                word.mul_mode[u] = rng.choice((0, 3))
        if word.sp_op == 0:
            word.sp_op = rng.choice((0, 3))
    return words
