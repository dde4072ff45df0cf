"""Lane program of the condensing phase, its dispatch and its lane rules.

The program is the list of items (sums, selector loads and idle beats) that
condense_seq hands out, in order. dispatch() gives each item to the slot that
frees first, as the sequencer does, and check() tests the resulting cycle
trace against the lane rules. run() executes the trace on eight lanes with
the lane pipeline's timing, so that the program can be compared with
condense_column before any RTL runs.
"""

import fp32
from fp32 import ONE, NEG_ZERO, POS_ZERO
from nmpc_model import NODES, NX, LANES, dot

GROUPS = 5
ROW_WORDS = 47

# Register file words
REG_G = 12
REG_ZERO = 13
PAIR_EVEN = (14, 15)
PAIR_ODD = (10, 11)
Z_BUFFERS = ((0, 1, 2, 3, 4, 5), (0, 1, 6, 7, 8, 9))
LAMBDA_BUFFERS = ((0, 1, 2, 3, 4, 5), (6, 7, 8, 9, 10, 11))

# Round tables. A forward round n holds the sums of node 4q + n and the
# gradient sum of the node before it, a backward round those of node 19 - n.
FORWARD_ROUND = ["FG", "SEL0_ONE", "SEL0_ZERO", "Z0", "IDLE", "SEL1_ONE", "SEL1_ZERO",
                 "Z1", "Z2", "Z3", "Z4", "Z5"]
BACKWARD_ROUND = ["L0", "L1", "L2", "L3", "SEL0_ONE", "SEL0_ZERO", "SEL1_ONE", "SEL1_ZERO",
                  "L4", "L5", "H0", "BG", "H1"]

# Cycles from the start pulse to the first decision, from a decision to U0,
# and from the last decision to the done pulse
START_DELAY = 1
U0_DELAY = 6
DONE_DELAY = 15

# Operand sources
SRC_NONE, SRC_SBANK, SRC_WEIGHT, SRC_CONST = range(4)


class Term:
    """One micro-operation of an item and its broadcast operand."""

    def __init__(self, a_sel, b_sel, rb=0, bank_raddr=0, source=SRC_NONE, operand=0):
        self.a_sel = a_sel          # "opnd", "one"
        self.b_sel = b_sel          # "rf", "bank", "one"
        self.rb = rb
        self.bank_raddr = bank_raddr
        self.source = source
        self.operand = operand      # (bank, address), weight name or constant pattern


class Item:
    def __init__(self, name, terms, load=False, mask=0xFF, wd=None, bank_waddr=None):
        self.name = name
        self.terms = terms
        self.load = load
        self.mask = mask
        self.wd = wd
        self.bank_waddr = bank_waddr


def sbank(k, offset):
    return SRC_SBANK, (k % 4, 50 * (k // 4) + offset)


def mac(reg, k=None, offset=None, weight=None, bank=None):
    """A term with a register (or bank) B operand and a broadcast or 1.0 A operand."""
    if offset is not None:
        source, operand = sbank(k, offset)
    elif weight is not None:
        source, operand = SRC_WEIGHT, weight
    else:
        source, operand = SRC_NONE, 0
    a_sel = "one" if source == SRC_NONE else "opnd"
    if bank is not None:
        return Term(a_sel, "bank", bank_raddr=bank, source=source, operand=operand)
    return Term(a_sel, "rf", rb=reg, source=source, operand=operand)


def forward_pair(p):
    return PAIR_EVEN if p % 2 == 0 else PAIR_ODD


def selector_load(name, pair, p):
    which = int(name[3])
    lane = 2 * p + which
    if name.endswith("ONE"):
        return Item(name, [Term("opnd", "one", source=SRC_CONST, operand=ONE)],
                    load=True, mask=1 << lane, wd=pair[which])
    return Item(name, [Term("opnd", "one", source=SRC_CONST, operand=POS_ZERO)],
                load=True, mask=0xFF & ~(1 << lane), wd=pair[which])


def history_address(q, k, i):
    """Word of z_k[i] in the lane's bank during group q (k = 4q+1..19)."""
    return ROW_WORDS * (q + 1) + 6 * (k - 4 * q - 1) + i


def forward_item(name, q, k):
    first = 4 * q
    p = k - first
    x = (REG_ZERO,) * NX if p == 0 else Z_BUFFERS[p % 2]
    y = Z_BUFFERS[(p + 1) % 2]
    if p <= 3:
        sel = forward_pair(p)
    else:
        sel = (REG_ZERO, REG_ZERO)
    if name == "FG":
        g = REG_ZERO if p == 0 else REG_G
        terms = [mac(g)] + [mac(y[i], k, 42 + i) for i in range(NX)]
        return Item("F%d G" % k, terms, wd=REG_G)
    i = int(name[1])
    terms = [mac(x[i])] if i < 2 else []
    terms += [mac(x[m], k, 4 * i + m - 2) for m in range(2, NX)]
    terms += [mac(sel[b], k, 24 + 2 * i + b) for b in range(2)]
    waddr = history_address(q, k + 1, i) if k + 1 <= NODES - 1 else None
    return Item("F%d Z%d" % (k, i), terms, wd=y[i], bank_waddr=waddr)


def backward_item(name, q, k):
    first = 4 * q
    p = k - first
    x = LAMBDA_BUFFERS[(20 - k) % 2]
    y = LAMBDA_BUFFERS[(21 - k) % 2]
    sel = PAIR_EVEN if 0 <= p <= 3 else (REG_ZERO, REG_ZERO)
    row = ROW_WORDS * q
    if name[0] == "H":
        b = int(name[1])
        terms = [mac(x[i], k, 24 + 2 * i + b) for i in range(NX)]
        terms.append(mac(sel[b], weight="R%d" % b))
        return Item("B%d H%d" % (k, b), terms, bank_waddr=row + 2 * k + b)
    if name == "BG":
        terms = [mac(REG_G)] + [mac(x[i], k, 36 + i) for i in range(NX)]
        terms += [mac(sel[b], k, 48 + b) for b in range(2)]
        if k == 0:
            return Item("B0 G", terms, bank_waddr=row + 40)
        return Item("B%d G" % k, terms, wd=REG_G)
    i = int(name[1])
    terms = []
    if k > first:
        terms.append(mac(None, weight="Q%d" % i, bank=history_address(q, k, i)))
    if i < 2:
        terms.append(mac(x[i]))
    else:
        terms += [mac(x[m], k, 4 * m + i - 2) for m in range(NX)]
    if k == 0:
        return Item("B0 L%d" % i, terms, bank_waddr=row + 41 + i)
    return Item("B%d L%d" % (k, i), terms, wd=y[i])


def idle():
    return Item("IDLE", [None])


def program():
    """Every item of the phase, in the order in which the sequencer hands them out."""
    items = [Item("ZERO", [Term("opnd", "one", source=SRC_CONST, operand=POS_ZERO)],
                  load=True, wd=REG_ZERO)]
    items += [selector_load(name, PAIR_EVEN, 0)
              for name in ("SEL0_ONE", "SEL0_ZERO", "SEL1_ONE", "SEL1_ZERO")]
    for q in range(GROUPS):
        first = 4 * q
        count = NODES - first

        # forward pass, rounds 0..count
        for n in range(count + 1):
            for name in FORWARD_ROUND:
                if name == "FG":
                    if n >= 1:
                        items.append(forward_item("FG", q, first + n - 1))
                elif name.startswith("SEL"):
                    if n <= 2:
                        items.append(selector_load(name, forward_pair(n + 1), n + 1))
                elif n < count:
                    items.append(idle() if name == "IDLE" else forward_item(name, q, first + n))

        # turn: lambda_20 = P z_20
        z_last = Z_BUFFERS[count % 2]
        for i in range(NX):
            items.append(Item("P%d" % i, [mac(z_last[i], weight="P%d" % i)], wd=LAMBDA_BUFFERS[1][i]))

        # backward pass, rounds 0..19
        for n in range(NODES):
            k = NODES - 1 - n
            for name in BACKWARD_ROUND:
                if name.startswith("SEL"):
                    if 0 <= k - first <= 3:
                        items.append(selector_load(name, PAIR_EVEN, k - first))
                else:
                    items.append(backward_item(name, q, k))
    return items


def dispatch(items):
    """Greedy dispatch over three slots. The context of cycle e takes the next
    item once its own item has ended. Returns one (item, term) or None per cycle."""
    ring = [None, None, None]
    position = 0
    trace = []
    while position < len(items) or any(ring):
        slot = len(trace) % 3
        context = ring[slot]
        if context is None and position < len(items):
            context = [position, 0]
            position += 1
        if context is None:
            trace.append(None)
        else:
            trace.append((context[0], context[1]))
            context[1] += 1
            if context[1] == len(items[context[0]].terms):
                context = None
        ring[slot] = context
    return trace


def phase_cycles(trace):
    """Cycles from the start pulse to the done pulse."""
    last = max(e for e, entry in enumerate(trace) if entry is not None)
    return START_DELAY + last + DONE_DELAY


def lane_ops(items, trace):
    """Operations at U0, in decision cycles: (cycle, item, term, is_first, is_last)."""
    ops = []
    for e, entry in enumerate(trace):
        if entry is None:
            continue
        index, j = entry
        item = items[index]
        if item.terms[j] is None:
            continue
        ops.append((e, item, item.terms[j], j == 0, j == len(item.terms) - 1))
    return ops


def check(items, trace):
    """Lane rules on the trace: no register read at U2 in the cycle it is
    written, no two writes to one register in a cycle, and no bank read in a
    bank write cycle. Returns the violations (empty when clean). Whether each
    read gets the value it needs is shown by run() against the model."""
    faults = []
    ops = lane_ops(items, trace)
    rf_writes = {}
    bank_writes = set()
    for e, item, term, first, last in ops:
        if item.load:
            rf_writes.setdefault(e + 2, []).append(item.wd)
        elif last:
            if item.wd is not None:
                rf_writes.setdefault(e + 8, []).append(item.wd)
            if item.bank_waddr is not None:
                bank_writes.add(e + 8)
    for cycle, words in rf_writes.items():
        if len(set(words)) != len(words):
            faults.append("cycle %d: two writes to one register" % cycle)
    for e, item, term, first, last in ops:
        if term.b_sel == "bank" and e in bank_writes:
            faults.append("cycle %d: %s reads the bank in a write cycle" % (e, item.name))
        if term.b_sel == "rf" and term.rb in rf_writes.get(e + 2, []):
            faults.append("cycle %d: %s reads r%d in its write cycle" % (e, item.name, term.rb))
    return faults


def sensitivity_images(prep):
    """Contents of u_sbank_0..3 for the prepared A, B, d, v' and rho."""
    images = [[None] * 256 for _ in range(4)]
    for k in range(NODES):
        image = images[k % 4]
        base = 50 * (k // 4)
        for i in range(NX):
            for m in range(2, NX):
                image[base + 4 * i + m - 2] = prep["A"][k][i][m]
            for b in range(2):
                image[base + 24 + 2 * i + b] = prep["B"][k][i][b]
            image[base + 36 + i] = prep["d"][k][i]
            image[base + 42 + i] = prep["v"][k + 1][i]
        for b in range(2):
            image[base + 48 + b] = prep["rho"][k][b]
    return images


def weight_value(cfg, name):
    prefix = {"Q": "WEIGHT_Q", "P": "WEIGHT_P", "R": "WEIGHT_R"}[name[0]]
    return cfg[prefix + name[1:]]


def run(items, trace, cfg, sbanks, hbanks):
    """Execute the trace on LANES lanes with the pipeline timing of the lanes.

    Cycle numbers are those of U0. A register written at the end of cycle w
    is read at U2 from cycle w + 1 on, and a bank word written in cycle w is
    read at U0 from cycle w + 1 on. hbanks is changed in place. Returns the
    bank writes in order as (cycle, lane, address, value).
    """
    regs = [[None] * 16 for _ in range(LANES)]
    pending_rf = {}
    pending_bank = {}
    sums = {}
    writes = []
    ops = lane_ops(items, trace)
    by_cycle = {e: (item, term, first, last) for e, item, term, first, last in ops}
    for cycle in range(max(by_cycle) + 10):
        for w in [w for w in pending_rf if w <= cycle + 1]:
            for lane, word, value in pending_rf.pop(w):
                regs[lane][word] = value
        for w in [w for w in pending_bank if w <= cycle - 1]:
            for lane, address, value in pending_bank.pop(w):
                hbanks[lane][address] = value
                writes.append((w, lane, address, value))
        if cycle not in by_cycle:
            continue
        item, term, first, last = by_cycle[cycle]
        if term.source == SRC_SBANK:
            bank, address = term.operand
            operand = sbanks[bank][address]
        elif term.source == SRC_WEIGHT:
            operand = weight_value(cfg, term.operand)
        else:
            operand = term.operand
        for lane in range(LANES):
            if not item.mask >> lane & 1:
                continue
            if item.load:
                pending_rf.setdefault(cycle + 2, []).append((lane, item.wd, operand))
                continue
            a = ONE if term.a_sel == "one" else operand
            if term.b_sel == "rf":
                b = regs[lane][term.rb]
            elif term.b_sel == "bank":
                b = hbanks[lane][term.bank_raddr]
            else:
                b = ONE
            key = (lane, cycle % 3)
            product = fp32.mul(a, b)
            total = fp32.add(product, NEG_ZERO) if first else fp32.add(sums[key], product)
            sums[key] = total
            if last:
                if item.wd is not None:
                    pending_rf.setdefault(cycle + 8, []).append((lane, item.wd, total))
                if item.bank_waddr is not None:
                    pending_bank.setdefault(cycle + 8, []).append((lane, item.bank_waddr, total))
    return writes


def forward_history(c, prep):
    """z_k of row c for k = 4q+1..20, with the forward pass of condense_column."""
    q = c // LANES
    j, a = c // 2, c % 2
    z = [POS_ZERO] * NX
    history = {}
    for k in range(4 * q, NODES):
        e = [ONE if (k == j and b == a) else POS_ZERO for b in range(2)]
        terms = [[(ONE, z[i])] if i < 2 else [] for i in range(NX)]
        z = [dot(terms[i] + [(prep["A"][k][i][m], z[m]) for m in range(2, NX)]
                 + [(prep["B"][k][i][b], e[b]) for b in range(2)]) for i in range(NX)]
        history[k + 1] = z
    return history


def expected_writes(prep):
    """Per lane and bank word, the values that the phase writes there, in order."""
    expected = {}
    for q in range(GROUPS):
        for lane in range(LANES):
            c = LANES * q + lane
            history = forward_history(c, prep)
            for k in range(4 * q + 1, NODES):
                for i in range(NX):
                    expected.setdefault((lane, history_address(q, k, i)), []).append(history[k][i])
            row = ROW_WORDS * q
            for r in range(2 * NODES):
                expected.setdefault((lane, row + r), []).append(prep["H"][c][r])
            expected.setdefault((lane, row + 40), []).append(prep["g0"][c])
            for i in range(NX):
                expected.setdefault((lane, row + 41 + i), []).append(prep["F"][c][i])
    return expected
