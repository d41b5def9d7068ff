from collections import deque

FILES = ('A0A', 'A0B', 'A1A', 'A1B', 'A2A', 'A2B',
         'M0A', 'M0B', 'M1A', 'M1B', 'SPA', 'SPD', 'XD')
FILE_INDEX = {name: index for index, name in enumerate(FILES)}

SOURCES = {'ALU0': 1, 'ALU1': 2, 'ALU2': 3, 'MUL0': 4, 'MUL1': 5,
           'SP': 6, 'XCH': 7, 'SI0': 8, 'SI1': 9}

ALU_OPS = {'NOP': 0, 'ADD': 1, 'SUB': 2, 'ADDU': 3, 'SUBU': 4, 'EQ': 5,
           'LT': 6, 'LTU': 7, 'MIN': 8, 'MAX': 9, 'MINU': 10, 'MAXU': 11,
           'SHL': 12, 'SHR': 13, 'SRA': 14, 'AND': 15, 'OR': 16, 'XOR': 17,
           'PASS': 18}

LANE_WIDTH = {0: 32, 1: 16, 2: 8, 3: 32}

MUL_LANES = {1: 16, 2: 8}

SP_LOAD = 1
SP_STORE = 2

ALU_LATENCY = 2
MUL_LATENCY = 4
SP_LATENCY = 3
XCH_LATENCY = 3

RF_DEPTH = 16

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

RESET_BASE = (0x000, 0x200, 0x400, 0x600)
RESET_LIMIT = (0x1FF, 0x3FF, 0x5FF, 0x7FF)


class ModelError(Exception):
    pass


class Word:
    def __init__(self):
        self.rd = [0] * 13
        self.src = [0] * 13
        self.wr = [0] * 13
        self.so_src = [0, 0]
        self.alu_op = [0, 0, 0]
        self.alu_lanes = [0, 0, 0]
        self.alu_sat = [0, 0, 0]
        self.alu_bimm = [0, 0, 0]
        self.mul_mode = [0, 0]
        self.sp_op = 0
        self.xch_send = 0
        self.si_pop = [0, 0]
        self.si_end = [0, 0]
        self.so_end = [0, 0]
        self.count = [0, 0, 0, 0]
        self.end_count = [0, 0, 0, 0]
        self.imm = 0
        self.uncounted = [0, 0, 0, 0]
        self.uncounted_end = [0, 0, 0, 0]

    def accesses(self):
        return (self.si_pop[0], self.si_pop[1],
                int(self.so_src[0] in SOURCES.values()), int(self.so_src[1] in SOURCES.values()))

    def counted(self):
        return [access & ~skip for access, skip in zip(self.accesses(), self.uncounted)]

    def encode(self):
        bits = 0
        for f in range(13):
            bits |= (self.rd[f] & 15) << (4 * f)
            bits |= (self.src[f] & 15) << (52 + 8 * f)
            bits |= (self.wr[f] & 15) << (56 + 8 * f)
        bits |= (self.so_src[0] & 15) << 156
        bits |= (self.so_src[1] & 15) << 160
        for u in range(3):
            base = 164 + 9 * u
            bits |= (self.alu_op[u] & 31) << base
            bits |= (self.alu_lanes[u] & 3) << (base + 5)
            bits |= (self.alu_sat[u] & 1) << (base + 7)
            bits |= (self.alu_bimm[u] & 1) << (base + 8)
        for u in range(2):
            bits |= (self.mul_mode[u] & 3) << (192 + 2 * u)
        bits |= (self.sp_op & 3) << 196
        bits |= (self.xch_send & 1) << 198
        for s in range(2):
            bits |= (self.si_pop[s] & 1) << (199 + s)
            bits |= (self.si_end[s] & 1) << (201 + s)
            bits |= (self.so_end[s] & 1) << (203 + s)
        for s in range(4):
            bits |= (self.count[s] & 3) << (205 + 2 * s)
            bits |= (self.end_count[s] & 3) << (213 + 2 * s)
        return bits

    def hex(self):
        return '%064x%08x' % (self.encode(), self.imm & MASK32)


def signed(value, width):
    if value >> (width - 1) & 1:
        return value - (1 << width)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def alu_lane(op, width, sat, a, b):
    mask = (1 << width) - 1
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    sa = signed(a, width)
    sb = signed(b, width)
    shift = b & (width - 1)

    if op == 1:
        result = sa + sb
        if sat:
            result = clamp(result, low, high)
    elif op == 2:
        result = sa - sb
        if sat:
            result = clamp(result, low, high)
    elif op == 3:
        result = a + b
        if sat:
            result = min(result, mask)
    elif op == 4:
        result = a - b
        if sat:
            result = max(result, 0)
    elif op == 5:
        result = mask if a == b else 0
    elif op == 6:
        result = mask if sa < sb else 0
    elif op == 7:
        result = mask if a < b else 0
    elif op == 8:
        result = min(sa, sb)
    elif op == 9:
        result = max(sa, sb)
    elif op == 10:
        result = min(a, b)
    elif op == 11:
        result = max(a, b)
    elif op == 12:
        if sat:
            result = clamp(sa << shift, low, high)
        else:
            result = a << shift
    elif op == 13:
        result = a >> shift
    elif op == 14:
        result = sa >> shift
    elif op == 15:
        result = a & b
    elif op == 16:
        result = a | b
    elif op == 17:
        result = a ^ b
    elif op == 18:
        result = a
    else:
        raise ModelError('alu_lane called for a no-op code %d' % op)
    return result & mask


def alu_is_op(op):
    return 1 <= op <= 18


def alu(op, lanes, sat, a, b):
    width = LANE_WIDTH[lanes]
    mask = (1 << width) - 1
    result = 0
    for lane in range(32 // width):
        shift = lane * width
        value = alu_lane(op, width, sat, (a >> shift) & mask, (b >> shift) & mask)
        result |= value << shift
    return result


def mul_shift(mode, unit, imm):
    field = (imm >> (8 * unit)) & 31
    if mode == 2:
        return field & 15
    return field


def mul(mode, shift, a, b):
    width = MUL_LANES[mode]
    mask = (1 << width) - 1
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    result = 0
    for lane in range(32 // width):
        position = lane * width
        product = signed((a >> position) & mask, width) * signed((b >> position) & mask, width)
        if shift:
            product += 1 << (shift - 1)
        product >>= shift
        result |= (clamp(product, low, high) & mask) << position
    return result


class StreamIn:
    def __init__(self):
        self.words = deque()
        self.high_next = False

    def pop(self):
        if not self.words:
            return None
        word = self.words[0]
        if self.high_next:
            self.words.popleft()
            self.high_next = False
            return (word >> 32) & MASK32
        self.high_next = True
        return word & MASK32

    def end(self):
        if not self.high_next:
            return False
        self.words.popleft()
        self.high_next = False
        return True

    def idle(self):
        return not self.words


class StreamOut:
    def __init__(self):
        self.low = None
        self.sent = []

    def push(self, value):
        if self.low is None:
            self.low = value
        else:
            self.sent.append(self.low | (value << 32))
            self.low = None

    def end(self):
        if self.low is None:
            return False
        self.sent.append(self.low)
        self.low = None
        return True

    def idle(self):
        return self.low is None


class Cluster:
    def __init__(self, depth=RF_DEPTH):
        self.depth = depth
        self.rf = [[None] * depth for _ in FILES]
        self.scratchpad = [None] * 256
        self.reset()

    def reset(self):
        self.alu_out = [0, 0, 0]
        self.mul_out = [0, 0]
        self.sp_out = 0
        self.pending = []
        self.xch_out = 0
        self.xch_history = deque([0, 0, 0], maxlen=3)
        self.stream_in = [StreamIn(), StreamIn()]
        self.stream_out = [StreamOut(), StreamOut()]
        self.flags = 0
        self.words = 0

    def forget(self):
        self.rf = [[None] * self.depth for _ in FILES]
        self.scratchpad = [None] * 256

    def settle(self):
        for _, unit, index, value in sorted(self.pending, key=lambda item: item[0]):
            self.apply(unit, index, value)
        self.pending = []
        self.xch_history = deque([self.xch_out] * 3, maxlen=3)

    def apply(self, unit, index, value):
        if unit == 'alu':
            self.alu_out[index] = value
        elif unit == 'mul':
            self.mul_out[index] = value
        else:
            self.sp_out = value

    def read(self, f, address):
        if address >= self.depth:
            return 0
        return self.rf[f][address]

    def step(self, word):
        now = self.words
        due = [item for item in self.pending if item[0] <= now]
        self.pending = [item for item in self.pending if item[0] > now]
        for _, unit, index, value in sorted(due, key=lambda item: item[0]):
            self.apply(unit, index, value)

        operand = [self.read(f, word.rd[f]) for f in range(13)]

        # switch sources as seen in this word
        sources = {1: self.alu_out[0], 2: self.alu_out[1], 3: self.alu_out[2],
                   4: self.mul_out[0], 5: self.mul_out[1], 6: self.sp_out,
                   7: self.xch_history[0]}
        for s in range(2):
            stream = self.stream_in[s]
            if word.si_pop[s]:
                value = stream.pop()
                if value is None:
                    self.flags |= 1 << s
                    value = 0
                sources[8 + s] = value
            elif stream.idle():
                sources[8 + s] = 0
            else:
                sources[8 + s] = 'head'

        def source(code):
            value = sources[code]
            if value == 'head':
                raise ModelError('word %d routes a stream head that it does not pop' % now)
            return value

        for f in range(13):
            if word.src[f] in SOURCES.values() and word.wr[f] < self.depth:
                self.rf[f][word.wr[f]] = source(word.src[f])
        for s in range(2):
            code = word.so_src[s]
            if code not in SOURCES.values():
                continue
            value = source(code)
            if value is None:
                raise ModelError('word %d pushes an undefined value into SO%d' % (now, s))
            self.stream_out[s].push(value)
        ended = [0, 0, 0, 0]
        for s in range(2):
            if word.si_end[s]:
                ended[s] = int(self.stream_in[s].end())
            if word.so_end[s]:
                ended[2 + s] = int(self.stream_out[s].end())

        # units
        for u in range(3):
            op = word.alu_op[u]
            if not alu_is_op(op):
                continue
            a = operand[2 * u]
            b = word.imm if word.alu_bimm[u] else operand[2 * u + 1]
            value = None
            if a is not None and b is not None:
                value = alu(op, word.alu_lanes[u], word.alu_sat[u], a, b)
            self.pending.append((now + ALU_LATENCY, 'alu', u, value))
        for u in range(2):
            mode = word.mul_mode[u]
            if mode not in MUL_LANES:
                continue
            a = operand[6 + 2 * u]
            b = operand[7 + 2 * u]
            value = None
            if a is not None and b is not None:
                value = mul(mode, mul_shift(mode, u, word.imm), a, b)
            self.pending.append((now + MUL_LATENCY, 'mul', u, value))
        if word.sp_op in (SP_LOAD, SP_STORE):
            address = operand[10]
            if address is None:
                raise ModelError('word %d uses an undefined scratchpad address' % now)
            address &= 255
            if word.sp_op == SP_STORE:
                self.scratchpad[address] = operand[11]
            else:
                self.pending.append((now + SP_LATENCY, 'sp', 0, self.scratchpad[address]))

        if word.xch_send:
            self.xch_out = operand[12]
        self.xch_history.append(self.xch_out)
        self.words += 1
        return ended


def window_counts(marks):
    counts = []
    for index in range(len(marks)):
        window = marks[index:index + 3]
        counts.append([sum(mark[s] for mark in window) for s in range(4)])
    return counts


def access_counts(words):
    return window_counts([word.counted() for word in words])


class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.base = list(RESET_BASE)
        self.limit = list(RESET_LIMIT)
        self.shadow_base = list(RESET_BASE)
        self.flags = 0

    def read(self, address, cluster, index, enumerated):
        if address == 0:
            return (index & 7) | (int(enumerated) << 8)
        if 1 <= address <= 8:
            stream = (address - 1) // 2
            if address % 2:
                return self.base[stream]
            return self.limit[stream]
        if address == 10:
            return self.flags | cluster.flags
        if address == 11:
            idle = 0
            for s in range(2):
                idle |= int(cluster.stream_in[s].idle()) << s
                idle |= int(cluster.stream_out[s].idle()) << (s + 2)
            return idle
        if address == 9:
            raise ModelError('the stall counter is kept by the testbench')
        return 0

    def write(self, address, data, cluster):
        if 1 <= address <= 8:
            stream = (address - 1) // 2
            if address % 2:
                self.shadow_base[stream] = data & 0x7FF
                return
            if self.stream_idle(stream, cluster):
                self.base[stream] = self.shadow_base[stream]
                self.limit[stream] = data & 0x7FF
            else:
                self.flags |= 1 << (4 + stream)
        elif address == 10:
            self.flags &= ~data
            cluster.flags &= ~data

    @staticmethod
    def stream_idle(stream, cluster):
        if stream < 2:
            return cluster.stream_in[stream].idle()
        return cluster.stream_out[stream - 2].idle()
