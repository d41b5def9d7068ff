import bisect
import random

from vc_model import (ALU_OPS, ALU_LATENCY, MUL_LATENCY, SP_LATENCY, XCH_LATENCY,
                      SP_LOAD, SP_STORE, MASK32, RF_DEPTH, Word)

SEARCH = 600
SLACK = 1
HOLD_SLACK = 8

LATENCY = {'alu': ALU_LATENCY, 'mul': MUL_LATENCY, 'load': SP_LATENCY,
           'send': XCH_LATENCY, 'pop': 0, 'store': 0, 'leftover': ALU_LATENCY}


class ScheduleError(Exception):
    pass


class Value:
    def __init__(self, op):
        self.op = op
        self.uses = []
        self.pushes = []
        self.route = {}
        self.push_route = {}
        self.entry = {}
        self.reads_left = {}
        self.last_read = {}

    def last_route(self):
        times = list(self.route.values()) + list(self.push_route.values())
        return max(times) if times else None


class Op:
    def __init__(self, kind, unit, floor):
        self.kind = kind
        self.unit = unit
        self.floor = floor
        self.operands = {}
        self.params = {}
        self.result = None
        self.time = None
        self.hold_of = None
        self.held_by = None

    def file_of(self, port):
        if self.kind == 'alu':
            return 2 * self.unit + (port == 'b')
        if self.kind == 'mul':
            return 6 + 2 * self.unit + (port == 'b')
        if self.kind in ('load', 'store'):
            return 10 if port == 'address' else 11
        if self.kind == 'send':
            return 12
        raise ScheduleError('op %s has no operand port %s' % (self.kind, port))

    def source(self):
        if self.kind in ('alu', 'leftover'):
            return 1 + self.unit
        if self.kind == 'mul':
            return 4 + self.unit
        if self.kind == 'load':
            return 6
        if self.kind == 'send':
            return 7
        if self.kind == 'pop':
            return 8 + self.unit
        raise ScheduleError('op %s has no result' % self.kind)

    def resource(self):
        if self.kind in ('load', 'store'):
            return ('sp', 0)
        if self.kind == 'leftover':
            return ('alu', self.unit)
        return (self.kind, self.unit)


class Kernel:
    def __init__(self, depth=RF_DEPTH, seed=None):
        self.depth = depth
        self.ops = []
        self.zero_value = None
        self.push_order = [[], []]
        self.random = random.Random(seed) if seed is not None else None

    # building the data flow
    def new_op(self, kind, unit, floor, operands=(), result=True):
        op = Op(kind, unit, floor)
        for port, value in operands:
            op.operands[port] = value
            value.uses.append((op, port))
        if result:
            op.result = Value(op)
        self.ops.append(op)
        return op

    def alu(self, unit, name, a, b=None, imm=None, lanes=0, sat=0, floor=0):
        operands = [('a', a)]
        if imm is None:
            operands.append(('b', b))
        op = self.new_op('alu', unit, floor, operands)
        op.params = {'op': ALU_OPS[name], 'lanes': lanes, 'sat': sat, 'imm': imm}
        return op.result

    def zero(self):
        # no entry is known to hold anything yet, so the first zero masks whatever ALU0's output
        # register still holds from before the program
        if self.zero_value is None:
            leftover = self.new_op('leftover', 0, 0)
            self.zero_value = self.alu(0, 'AND', leftover.result, imm=0)
        return self.zero_value

    def const(self, unit, value, floor=0):
        return self.alu(unit, 'OR', self.zero(), imm=value & MASK32, floor=floor)

    def mul(self, unit, mode, a, b, field, floor=0):
        op = self.new_op('mul', unit, floor, [('a', a), ('b', b)])
        op.params = {'mode': mode, 'field': field & 31}
        return op.result

    def hold(self, value, code, lanes=0, sat=0):
        producer = value.op
        if producer.held_by is not None:
            raise ScheduleError('a result can be held only once')
        op = self.new_op(producer.kind, producer.unit, 0)
        op.hold_of = producer
        producer.held_by = op
        if producer.kind == 'alu':
            op.params = {'op': code, 'lanes': lanes, 'sat': sat, 'imm': None}
        else:
            op.params = {'mode': code, 'field': 0}
        return op.result

    def load(self, address, floor=0):
        op = self.new_op('load', 0, floor, [('address', address)])
        return op.result

    def store(self, address, data, floor=0):
        self.new_op('store', 0, floor, [('address', address), ('data', data)], result=False)

    def send(self, data, floor=0):
        op = self.new_op('send', 0, floor, [('data', data)])
        return op.result

    def pop(self, stream, floor=0, end=False):
        op = self.new_op('pop', stream, floor)
        op.params = {'end': end}
        return op.result

    def push(self, stream, value, end=False):
        value.pushes.append((stream, end))
        self.push_order[stream].append(value)

    # placement
    def schedule(self):
        self.busy = set()
        self.imm = {}
        self.writes = set()
        self.so_busy = set()
        self.entries = [[0] * self.depth for _ in range(13)]
        self.open = [[False] * self.depth for _ in range(13)]
        self.last_pop = [-1, -1]
        self.last_sp = -1
        self.last_push = [-1, -1]
        self.pushed = [0, 0]
        self.placed = {}
        for op in self.ops:
            self.place(op)
        return self.emit()

    def dest_files(self, value):
        files = set()
        for consumer, port in value.uses:
            files.add(consumer.file_of(port))
        return files

    def imm_need(self, op):
        if op.kind == 'alu' and op.params.get('imm') is not None:
            return MASK32, op.params['imm']
        if op.kind == 'mul' and op.params['mode'] in (1, 2):
            mask = 31 << (8 * op.unit)
            return mask, op.params['field'] << (8 * op.unit)
        return 0, 0

    def imm_fits(self, time, need):
        mask, value = need
        if not mask:
            return True
        have_mask, have_value = self.imm.get(time, (0, 0))
        common = mask & have_mask
        return (value & common) == (have_value & common)

    def free_entry(self, f, time):
        choices = [e for e in range(self.depth)
                   if not self.open[f][e] and self.entries[f][e] <= time]
        if not choices:
            return None
        if self.random is not None:
            return self.random.choice(choices)
        return choices[0]

    def earliest(self, op):
        time = op.floor
        for port, value in op.operands.items():
            f = op.file_of(port)
            if f not in value.route:
                raise ScheduleError('operand used before its producer is placed')
            time = max(time, value.route[f] + 1)
        if op.kind == 'pop':
            time = max(time, self.last_pop[op.unit] + 1)
        if op.kind in ('load', 'store'):
            time = max(time, self.last_sp + 1)
        return time

    def place(self, op):
        start = self.earliest(op)
        if op.hold_of is not None:
            candidates = [op.hold_of.time + 1]
        elif op.kind == 'leftover':
            candidates = [-LATENCY['leftover']]
        else:
            candidates = range(start, start + SEARCH)
        for time in candidates:
            found = self.try_place(op, time)
            if found is not None:
                self.commit(op, time, found)
                return
        raise ScheduleError('no slot for %s unit %d from word %d' % (op.kind, op.unit, start))

    def neighbours(self, op, time):
        times, ops = self.placed.get(op.resource(), ([], []))
        index = bisect.bisect_left(times, time)
        before = ops[index - 1] if index > 0 else None
        after = ops[index] if index < len(times) and times[index] > time else None
        if after is None and index + 1 < len(times):
            after = ops[index + 1]
        return before, after

    def try_place(self, op, time):
        if op.hold_of is None and (op.resource(), time) in self.busy:
            return None
        if op.held_by is not None and (op.resource(), time + 1) in self.busy:
            return None
        need = self.imm_need(op)
        if not self.imm_fits(time, need):
            return None
        if op.result is None:
            return {}, {}
        value = op.result
        ready = time + LATENCY[op.kind]
        before, after = self.neighbours(op, time)

        # the previous result must have left the output register
        if before is not None and op.hold_of is None:
            last = before.result.last_route()
            if last is not None and last >= ready:
                return None
        if op.kind == 'pop':
            limit = ready + 1
        elif after is not None:
            limit = after.time + LATENCY[after.kind]
        elif op.hold_of is not None:
            limit = ready + HOLD_SLACK
        else:
            limit = ready + SLACK

        plan = {}
        for f in sorted(self.dest_files(value)):
            for route in range(ready, limit):
                if (f, route) in self.writes:
                    continue
                entry = self.free_entry(f, route)
                if entry is not None:
                    plan[f] = (route, entry)
                    break
            else:
                return None
        pushes = {}
        for stream, _ in value.pushes:
            order = self.push_order[stream]
            if order[self.pushed[stream]] is not value:
                raise ScheduleError('pushes of SO%d are produced out of order' % stream)
            for route in range(max(ready, self.last_push[stream] + 1), limit):
                if (stream, route) not in self.so_busy:
                    pushes[stream] = route
                    break
            else:
                return None
        return plan, pushes

    def commit(self, op, time, found):
        plan, pushes = found
        op.time = time
        self.busy.add((op.resource(), time))
        if op.result is not None:
            times, ops = self.placed.setdefault(op.resource(), ([], []))
            index = bisect.bisect_left(times, time)
            times.insert(index, time)
            ops.insert(index, op)
        if op.held_by is not None:
            self.busy.add((op.resource(), time + 1))
        mask, value = self.imm_need(op)
        if mask:
            have_mask, have_value = self.imm.get(time, (0, 0))
            self.imm[time] = (have_mask | mask, have_value | value)
        if op.kind == 'pop':
            self.last_pop[op.unit] = time
        if op.kind in ('load', 'store'):
            self.last_sp = time

        # operand reads release their entries once every reader is placed
        for port, operand in op.operands.items():
            f = op.file_of(port)
            operand.last_read[f] = max(operand.last_read.get(f, 0), time)
            operand.reads_left[f] -= 1
            if operand.reads_left[f] == 0:
                entry = operand.entry[f]
                self.open[f][entry] = False
                self.entries[f][entry] = operand.last_read[f]

        result = op.result
        if result is None:
            return
        for f, (route, entry) in plan.items():
            self.writes.add((f, route))
            result.route[f] = route
            result.entry[f] = entry
            self.open[f][entry] = True
            result.reads_left[f] = sum(1 for consumer, port in result.uses
                                       if consumer.file_of(port) == f)
        for stream, route in pushes.items():
            self.so_busy.add((stream, route))
            result.push_route[stream] = route
            self.last_push[stream] = route
            self.pushed[stream] += 1

    def emit(self):
        length = 0
        for op in self.ops:
            length = max(length, op.time + 1)
            if op.result is not None and op.result.last_route() is not None:
                length = max(length, op.result.last_route() + 1)
        words = [Word() for _ in range(length)]
        if self.random is not None:
            for word in words:
                word.rd = [self.random.randrange(16) for _ in range(13)]
        for time, (mask, value) in self.imm.items():
            words[time].imm = value
        if self.random is not None:
            for time, word in enumerate(words):
                mask, value = self.imm.get(time, (0, 0))
                word.imm = value | (self.random.getrandbits(32) & ~mask)
        for op in self.ops:
            # a leftover only has routes, since its operation ran before the program
            if op.kind != 'leftover':
                self.fill(words[op.time], op)
            result = op.result
            if result is None:
                continue
            for f, entry in result.entry.items():
                target = words[result.route[f]]
                target.src[f] = op.source()
                target.wr[f] = entry
            for stream, end in result.pushes:
                target = words[result.push_route[stream]]
                target.so_src[stream] = op.source()
                target.so_end[stream] = int(end)
        return words

    @staticmethod
    def fill(word, op):
        for port, operand in op.operands.items():
            f = op.file_of(port)
            word.rd[f] = operand.entry[f]
        if op.kind == 'alu':
            word.alu_op[op.unit] = op.params['op']
            word.alu_lanes[op.unit] = op.params['lanes']
            word.alu_sat[op.unit] = op.params['sat']
            word.alu_bimm[op.unit] = int(op.params['imm'] is not None)
        elif op.kind == 'mul':
            word.mul_mode[op.unit] = op.params['mode']
        elif op.kind == 'load':
            word.sp_op = SP_LOAD
        elif op.kind == 'store':
            word.sp_op = SP_STORE
        elif op.kind == 'send':
            word.xch_send = 1
        elif op.kind == 'pop':
            word.si_pop[op.unit] = 1
            word.si_end[op.unit] = int(op.params['end'])
