#!/usr/bin/env python3
"""Write random micro-operation programs for the lane array and the hub, with their expected results."""

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32  # noqa: E402

# Micro-operation encodings of nmpc_pkg
OP_NOP, OP_MAC, OP_LOAD = 0, 1, 2
A_OPND, A_RF, A_ONE = 0, 1, 2
B_RF, B_BANK, B_ONE = 0, 1, 2
OPND_VALUE, OPND_LANE, OPND_HOLD = 0, 1, 2
# Width of lane_uop_t without its mask
UOP_FIXED_BITS = 51

RF_WORDS = 16
# A lane's two banks as one space: bit 8 of an address selects the south bank
BANK_WORDS = 512
BANK_SOUTH = 256
QUEUE_DEPTH = 4

# Cycles after the sequencer presents a micro-operation in cycle s
READ = 2
U2 = 5
RESULT = 11
OPERAND_LINE = 2

CASES = {
    "lane_mixed": dict(seed=11, cycles=1500, start_sum=0.55, load=0.15, long_sums=0.4,
                       broadcast=0.5, ready=0.8, random_mask=0.25, to_hub=0.45),
    "lane_broadcast": dict(seed=23, cycles=1200, start_sum=0.7, load=0.1, long_sums=0.7,
                           broadcast=0.9, ready=0.9, random_mask=0.1, to_hub=0.3),
    "lane_queue": dict(seed=37, cycles=1200, start_sum=0.75, load=0.1, long_sums=0.1,
                       broadcast=0.3, ready=0.35, random_mask=0.5, to_hub=0.9),
}


class Op:
    def __init__(self, kind, mask):
        self.kind = kind
        self.mask = mask
        self.first = 0
        self.last = 0
        self.a_sel = A_ONE
        self.b_sel = B_ONE
        self.ra = 0
        self.rb = 0
        self.bank_raddr = 0
        self.wr_rf = 0
        self.wd = 0
        self.wr_bank = 0
        self.bank_waddr = 0
        self.to_hub = 0
        self.tag = 0
        self.needs_operand = False
        self.fresh_operand = False
        self.total = None


class Sum:
    def __init__(self, length, mask, ending):
        self.length = length
        self.mask = mask
        self.ending = ending
        self.issued = 0
        self.special = False


def random_value(rng):
    """A binary32 pattern, mostly of moderate size, sometimes special or tiny."""
    roll = rng.random()
    if roll < 0.004:
        return rng.choice([fp32.POS_INF, fp32.NEG_INF, 0x7FC00000 | rng.getrandbits(22),
                           0xFF800001 | rng.getrandbits(21), 0x7F7FFFFF])
    if roll < 0.01:
        return rng.choice([fp32.POS_ZERO, fp32.NEG_ZERO, 0x00000001 | rng.getrandbits(23),
                           0x80000001 | rng.getrandbits(23), 0x00800000])
    sign = rng.getrandbits(1)
    if roll < 0.02:
        exponent = rng.randint(-80, -55)
    else:
        exponent = rng.randint(-5, 0)
    return (sign << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


def is_special(value):
    return not fp32.is_finite(value) or (value & 0x7FFFFFFF) == 0x7F7FFFFF


def lanes_of(mask, lanes):
    return [lane for lane in range(lanes) if (mask >> lane) & 1]


class Generator:
    def __init__(self, lanes, knobs, bank_init):
        self.lanes = lanes
        self.knobs = knobs
        self.rng = random.Random(knobs["seed"])
        self.all_lanes = (1 << lanes) - 1
        self.ops = {}
        self.lines = {}
        self.slots = [None, None, None]
        self.select_loaded = False

        # Words last written by a sum are "derived". A product takes at most one derived
        # operand, so that values do not square their way to infinity over a long program.
        self.rf_derived = [[False] * RF_WORDS for _ in range(lanes)]
        self.bank_derived = [[False] * BANK_WORDS for _ in range(lanes)]
        self.rf_events = {}
        self.bank_events = {}
        self.select_derived = False

        # Sums that read an infinity, a NaN or the largest finite value go only to the hub,
        # so such values reach the results without filling the register files and banks.
        self.rf_special = [[False] * RF_WORDS for _ in range(lanes)]
        self.bank_special = [[is_special(word) for word in words] for words in bank_init]
        self.select_special = False

    def pick_mask(self):
        rng = self.rng
        if rng.random() < self.knobs["random_mask"]:
            if rng.random() < 0.05:
                return 0
            return rng.randint(1, self.all_lanes)
        return self.all_lanes

    def garbage(self, op):
        """Fields that the operation must ignore get random values."""
        rng = self.rng
        if op.kind != OP_MAC or op.a_sel != A_RF:
            op.ra = rng.randrange(RF_WORDS)
        if op.kind != OP_MAC or op.b_sel != B_RF:
            op.rb = rng.randrange(RF_WORDS)
        if op.kind != OP_MAC or op.b_sel != B_BANK:
            op.bank_raddr = rng.randrange(BANK_WORDS)
        if op.kind == OP_LOAD:
            op.first = rng.getrandbits(1)
            op.last = rng.getrandbits(1)
            op.a_sel = rng.randrange(4)
            op.b_sel = rng.randrange(4)
            op.wr_bank = rng.getrandbits(1)
            op.to_hub = rng.getrandbits(1)
            op.wr_rf = rng.getrandbits(1)
        if op.kind == OP_MAC and not op.last:
            op.wr_rf = rng.getrandbits(1)
            op.wd = rng.randrange(RF_WORDS)
            op.wr_bank = rng.getrandbits(1)
            op.to_hub = rng.getrandbits(1)
        if not (op.kind == OP_MAC and op.last and op.wr_bank):
            op.bank_waddr = rng.randrange(BANK_WORDS)
        if not (op.kind == OP_MAC and op.last and op.to_hub):
            op.tag = rng.getrandbits(10)

    def rf_written_at_u2(self, s):
        """Register written by a finished sum at the end of op s's U2 cycle, if any."""
        earlier = self.ops.get(s - (RESULT - U2))
        if earlier and earlier.kind == OP_MAC and earlier.last and earlier.wr_rf and earlier.mask:
            return earlier.wd
        return None

    def bank_written_at_read(self, s):
        """The bank (0 north, 1 south) that a finished sum writes in the cycle op s reads, if any."""
        earlier = self.ops.get(s - (RESULT - READ))
        if earlier and earlier.kind == OP_MAC and earlier.last and earlier.wr_bank and earlier.mask:
            return earlier.bank_waddr // BANK_SOUTH
        return None

    def pick_register(self, s, busy):
        """A register to read at U2, often the one that became readable in this very cycle."""
        recent = self.ops.get(s - (RESULT - U2) - 1)
        if (recent and recent.kind == OP_MAC and recent.last and recent.wr_rf
                and recent.wd != busy and self.rng.random() < 0.4):
            return recent.wd
        while True:
            register = self.rng.randrange(RF_WORDS)
            if register != busy:
                return register

    def pick_bank_address(self, s, busy_bank):
        """A bank word to read, often the one written in the cycle before the read, never in the
        bank that is written in the read cycle itself."""
        recent = self.ops.get(s - (RESULT - READ) - 1)
        if (recent and recent.kind == OP_MAC and recent.last and recent.wr_bank
                and recent.bank_waddr // BANK_SOUTH != busy_bank and self.rng.random() < 0.5):
            return recent.bank_waddr
        while True:
            address = self.rng.randrange(BANK_WORDS)
            if address // BANK_SOUTH != busy_bank:
                return address

    def present_operand(self, s, op):
        """Choose the broadcast operand for op s, shown to the hub in cycle s + 2."""
        rng = self.rng
        line = s + OPERAND_LINE
        finished = self.ops.get(line - RESULT)
        if (finished and finished.kind == OP_MAC and finished.last and finished.mask
                and not op.fresh_operand and rng.random() < self.knobs["broadcast"]):
            lane = rng.choice(lanes_of(finished.mask, self.lanes))
            self.lines[line] = (OPND_LANE, rng.getrandbits(32), lane)
            self.select_derived = True
            self.select_special = False
        elif (self.select_loaded and not (op.fresh_operand and self.select_derived)
                and rng.random() < 0.2):
            self.lines[line] = (OPND_HOLD, rng.getrandbits(32), rng.randrange(self.lanes))
        else:
            value = random_value(rng)
            self.lines[line] = (OPND_VALUE, value, rng.randrange(self.lanes))
            self.select_derived = False
            self.select_special = is_special(value)
        self.select_loaded = True

    def idle_operand(self, s):
        rng = self.rng
        line = s + OPERAND_LINE
        if rng.random() < 0.2:
            value = random_value(rng)
            self.lines[line] = (OPND_VALUE, value, rng.randrange(self.lanes))
            self.select_loaded = True
            self.select_derived = False
            self.select_special = is_special(value)
        else:
            self.lines[line] = (OPND_HOLD, rng.getrandbits(32), rng.randrange(self.lanes))

    def term(self, s, total):
        """Next term of the sum in this slot."""
        rng = self.rng
        op = Op(OP_MAC, total.mask)
        op.first = int(total.issued == 0)
        op.last = int(total.issued == total.length - 1)
        busy = self.rf_written_at_u2(s)

        if total.length == 1 and rng.random() < 0.8:
            # Move through 1.0
            choice = rng.randrange(4)
            op.a_sel, op.b_sel = [(A_RF, B_ONE), (A_ONE, B_BANK), (A_OPND, B_ONE), (A_ONE, B_RF)][choice]
        else:
            op.a_sel = rng.choices([A_OPND, A_RF, A_ONE], [0.35, 0.45, 0.2])[0]
            op.b_sel = rng.choices([B_RF, B_BANK, B_ONE], [0.45, 0.4, 0.15])[0]
        busy_bank = self.bank_written_at_read(s)

        if op.a_sel == A_RF:
            op.ra = self.pick_register(s, busy)
        if op.b_sel == B_RF:
            op.rb = self.pick_register(s, busy)
        if op.b_sel == B_BANK:
            op.bank_raddr = self.pick_bank_address(s, busy_bank)
        op.needs_operand = op.a_sel == A_OPND

        lanes = lanes_of(op.mask, self.lanes)
        a_derived = op.a_sel == A_RF and any(self.rf_derived[lane][op.ra] for lane in lanes)
        b_derived = ((op.b_sel == B_RF and any(self.rf_derived[lane][op.rb] for lane in lanes))
                     or (op.b_sel == B_BANK and any(self.bank_derived[lane][op.bank_raddr] for lane in lanes)))
        if a_derived and b_derived:
            fresh = [register for register in range(RF_WORDS) if register != busy
                     and not any(self.rf_derived[lane][register] for lane in lanes)]
            if fresh:
                op.b_sel = B_RF
                op.rb = rng.choice(fresh)
            else:
                op.b_sel = B_ONE
        op.fresh_operand = b_derived and op.b_sel != B_ONE and not a_derived
        op.total = total
        if op.a_sel == A_RF and any(self.rf_special[lane][op.ra] for lane in lanes):
            total.special = True
        if op.b_sel == B_RF and any(self.rf_special[lane][op.rb] for lane in lanes):
            total.special = True
        if op.b_sel == B_BANK and any(self.bank_special[lane][op.bank_raddr] for lane in lanes):
            total.special = True

        if op.last:
            wr_rf, wr_bank, to_hub = total.ending
            op.wr_rf = wr_rf
            op.wd = rng.randrange(RF_WORDS)
            op.wr_bank = wr_bank
            op.bank_waddr = rng.randrange(BANK_WORDS)
            op.to_hub = to_hub
            op.tag = rng.getrandbits(10)
        total.issued += 1
        return op

    def load(self, s, mask):
        op = Op(OP_LOAD, mask)
        collide = self.rf_written_at_u2(s)
        if collide is not None and self.rng.random() < 0.3:
            op.wd = collide
        else:
            op.wd = self.rng.randrange(RF_WORDS)
        op.needs_operand = True
        return op

    def new_sum(self):
        rng = self.rng
        if rng.random() < self.knobs["long_sums"]:
            length = rng.randint(4, 12)
        else:
            length = rng.choice([1, 1, 1, 2, 3])
        wr_rf = int(rng.random() < 0.5)
        wr_bank = int(rng.random() < 0.3)
        to_hub = int(rng.random() < self.knobs["to_hub"])
        if not (wr_rf or wr_bank or to_hub):
            to_hub = 1
        return Sum(length, self.pick_mask(), (wr_rf, wr_bank, to_hub))

    def generate(self):
        rng = self.rng
        knobs = self.knobs
        s = 0

        # Fill every register of every lane first
        for register in range(RF_WORDS):
            op = Op(OP_LOAD, self.all_lanes)
            op.wd = register
            op.needs_operand = True
            self.issue(s, op)
            s += 1

        while s < knobs["cycles"] or any(self.slots):
            self.advance(s)
            slot = s % 3
            active = self.slots[slot]
            op = None
            if active is not None:
                op = self.term(s, active)
                if active.issued == active.length:
                    self.slots[slot] = None
            elif s < knobs["cycles"]:
                roll = rng.random()
                if roll < knobs["start_sum"]:
                    total = self.new_sum()
                    op = self.term(s, total)
                    if total.issued < total.length:
                        self.slots[slot] = total
                elif roll < knobs["start_sum"] + knobs["load"]:
                    op = self.load(s, self.pick_mask())
            self.issue(s, op)
            s += 1
        self.last_issue = s

    def advance(self, s):
        """Derived flags as op s will see them at its bank read and at U2 (registers)."""
        for cycle in sorted(c for c in self.rf_events if c <= s + U2 - 1):
            for lane, register, derived, special in self.rf_events.pop(cycle):
                self.rf_derived[lane][register] = derived
                self.rf_special[lane][register] = special
        for cycle in sorted(c for c in self.bank_events if c <= s + READ - 1):
            for lane, address in self.bank_events.pop(cycle):
                self.bank_derived[lane][address] = True
                self.bank_special[lane][address] = False

    def issue(self, s, op):
        if op is None:
            self.ops[s] = None
            self.idle_operand(s)
            return
        self.ops[s] = op
        self.garbage(op)
        if op.needs_operand:
            self.present_operand(s, op)
        else:
            self.idle_operand(s)

        if op.kind == OP_MAC and op.a_sel == A_OPND and self.select_special:
            op.total.special = True
        if op.kind == OP_MAC and op.last and op.total.special:
            op.wr_rf = 0
            op.wr_bank = 0
            op.to_hub = 1

        lanes = lanes_of(op.mask, self.lanes)
        if op.kind == OP_LOAD:
            events = self.rf_events.setdefault(s + U2, [])
            events.extend((lane, op.wd, self.select_derived, self.select_special) for lane in lanes)
        elif op.last and op.wr_rf:
            events = self.rf_events.setdefault(s + RESULT, [])
            events.extend((lane, op.wd, True, False) for lane in lanes)
        if op.kind == OP_MAC and op.last and op.wr_bank:
            events = self.bank_events.setdefault(s + RESULT, [])
            events.extend((lane, op.bank_waddr) for lane in lanes)

    def simulate(self, bank_init):
        """Cycle-by-cycle values of every lane, following the lane pipeline."""
        lanes = self.lanes
        rf = [[None] * RF_WORDS for _ in range(lanes)]
        bank = [list(words) for words in bank_init]
        result_register = [dict() for _ in range(lanes)]
        select = {0: None}
        bank_word = {}
        pairs = {}
        finished = []
        self.pushes = {}
        end = self.last_issue + RESULT + 2

        for c in range(end):
            rf_writes = []
            load_writes = []
            bank_writes = []

            # Bank reads, one cycle ahead of U0
            op = self.ops.get(c - READ)
            if op and op.kind == OP_MAC and op.b_sel == B_BANK:
                for lane in lanes_of(op.mask, lanes):
                    bank_word[(c - READ, lane)] = bank[lane][op.bank_raddr]

            # U2 operands and loads
            op = self.ops.get(c - U2)
            if op:
                operand = select[c - 2]
                for lane in lanes_of(op.mask, lanes):
                    if op.kind == OP_LOAD:
                        load_writes.append((lane, op.wd, operand))
                        continue
                    a = {A_OPND: operand, A_RF: rf[lane][op.ra], A_ONE: fp32.ONE}[op.a_sel]
                    b = {B_RF: rf[lane][op.rb], B_ONE: fp32.ONE}.get(op.b_sel)
                    if op.b_sel == B_BANK:
                        b = bank_word[(c - U2, lane)]
                    assert a is not None and b is not None, "read of an unwritten word"
                    pairs.setdefault((id(op.total), lane), []).append((a, b))

            # Finished sums, in index order from the first product
            op = self.ops.get(c - RESULT)
            if op and op.kind == OP_MAC and op.last:
                values = []
                for lane in lanes_of(op.mask, lanes):
                    value = fp32.dot(pairs.pop((id(op.total), lane)))
                    result_register[lane][c] = value
                    values.append(value)
                    finished.append((c, lane, value))
                    if op.wr_rf:
                        rf_writes.append((lane, op.wd, value))
                    if op.wr_bank:
                        bank_writes.append((lane, op.bank_waddr, value))
                if op.mask:
                    self.pushes[c] = (c - RESULT, op.mask, op.tag, values)

            # Select register at the end of the cycle
            source, value, lane = self.lines.get(c, (OPND_HOLD, 0, 0))
            if source == OPND_VALUE:
                select[c + 1] = value
            elif source == OPND_LANE:
                select[c + 1] = result_register[lane][c]
            else:
                select[c + 1] = select[c]

            # Writes at the end of the cycle, the LOAD last
            for lane, word, value in rf_writes + load_writes:
                rf[lane][word] = value
            for lane, address, value in bank_writes:
                bank[lane][address] = value

        assert not pairs, "a sum was left open"
        self.finished = finished
        self.rf = rf
        self.bank = bank

    def drain(self, ready_probability):
        """Result queues and consumer port, with to_hub dropped wherever a queue would overflow."""
        rng = random.Random(self.knobs["seed"] * 7 + 1)
        horizon = self.last_issue + RESULT + 400
        ready = [int(rng.random() < ready_probability) for _ in range(horizon)]
        while True:
            queues = [deque() for _ in range(self.lanes)]
            results = []
            overflow = None
            c = 0
            while True:
                if c >= len(ready):
                    ready.append(1)
                offered = next((lane for lane in range(self.lanes) if queues[lane]), None)
                if offered is not None and ready[c]:
                    tag, value = queues[offered].popleft()
                    results.append((c, offered, tag, value))
                push = self.pushes.get(c)
                if push and self.ops[push[0]].to_hub:
                    _, mask, tag, values = push
                    for lane, value in zip(lanes_of(mask, self.lanes), values):
                        queues[lane].append((tag, value))
                        if len(queues[lane]) > QUEUE_DEPTH:
                            overflow = push[0]
                    if overflow is not None:
                        break
                c += 1
                if c > self.last_issue + RESULT and not any(queues):
                    break
            if overflow is None:
                break
            self.ops[overflow].to_hub = 0
        self.results = results
        self.length = c + 4
        self.ready = ready[:self.length] + [1] * max(0, self.length - len(ready))

    def program_word(self, s):
        word = 0
        source, value, lane = self.lines.get(s, (OPND_HOLD, 0, 0))
        word |= value & 0xFFFFFFFF
        word |= source << 32
        word |= lane << 36
        word |= self.ready[s] << 40
        op = self.ops.get(s)
        rng = self.rng
        if op is None:
            # Idle cycles carry random fields, half of them as a valid NOP
            valid = rng.getrandbits(1)
            uop = rng.getrandbits(UOP_FIXED_BITS + self.lanes)
            uop &= ~(3 << (UOP_FIXED_BITS - 2 + self.lanes))
            if not valid:
                uop |= rng.choice([OP_MAC, OP_LOAD]) << (UOP_FIXED_BITS - 2 + self.lanes)
            word |= valid << 41
            word |= uop << 64
            return word
        fields = [(op.kind, 2), (op.mask, self.lanes), (op.first, 1), (op.last, 1), (op.a_sel, 2),
                  (op.b_sel, 2), (op.ra, 4), (op.rb, 4), (op.bank_raddr, 9), (op.wr_rf, 1), (op.wd, 4),
                  (op.wr_bank, 1), (op.bank_waddr, 9), (op.to_hub, 1), (op.tag, 10)]
        uop = 0
        for value, width in fields:
            uop = (uop << width) | (value & ((1 << width) - 1))
        word |= 1 << 41
        word |= uop << 64
        return word


def write_case(path, name, lanes, knobs):
    rng = random.Random(knobs["seed"] * 3 + 2)
    bank_init = [[random_value(rng) for _ in range(BANK_WORDS)] for _ in range(lanes)]
    generator = Generator(lanes, knobs, bank_init)
    generator.generate()
    generator.simulate(bank_init)
    generator.drain(knobs["ready"])
    finished = sorted(generator.finished)
    results = generator.results

    meta = (lanes | (RF_WORDS << 16) | (generator.length << 32) | (len(finished) << 48)
            | (len(results) << 64) | (BANK_WORDS << 80))
    with open(path, "w") as out:
        out.write(f"// {name}: generated by model/gen_lane_cases.py, do not edit\n")
        out.write(f"// seed {knobs['seed']}, {lanes} lanes, {generator.length} cycles, "
                  f"{len(finished)} finished sums, {len(results)} results at the consumer port\n")
        out.write(f"{meta:032x}\n")
        out.write("// program\n")
        for s in range(generator.length):
            out.write(f"{generator.program_word(s):032x}\n")
        out.write("// bank contents at the start\n")
        for lane in range(lanes):
            for word in bank_init[lane]:
                out.write(f"{word:032x}\n")
        out.write("// finished sums at the lanes' result registers\n")
        for cycle, lane, value in finished:
            out.write(f"{(cycle << 64) | (lane << 32) | value:032x}\n")
        out.write("// finished sums at the consumer port\n")
        for cycle, lane, tag, value in results:
            out.write(f"{(cycle << 64) | (tag << 48) | (lane << 32) | value:032x}\n")
        out.write("// register files at the end\n")
        for lane in range(lanes):
            for word in generator.rf[lane]:
                out.write(f"{word:032x}\n")
        out.write("// bank contents at the end\n")
        for lane in range(lanes):
            for word in generator.bank[lane]:
                out.write(f"{word:032x}\n")
        out.write("// first word again, to show that the file is whole\n")
        out.write(f"{meta:032x}\n")
    return generator.length, len(finished), len(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=4, choices=[4])
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        path = os.path.normpath(os.path.join(args.out, name + ".hex"))
        length, finished, results = write_case(path, name, args.lanes, CASES[name])
        print(f"{path}: {length} cycles, {finished} finished sums, {results} results")


if __name__ == "__main__":
    main()
