"""Lane program of the condensing phase, its dispatch and its lane rules.

The program is the list of items (sums, selector loads and idle beats) that
condense_seq hands out, in order. dispatch() gives each item to the slot that
frees first, as the sequencer does, and check() tests the resulting cycle
trace against the lane rules. run() executes the trace on the four lanes and
their eight Hessian banks with the lane pipeline's timing, so that the
program can be compared with condense_column before any RTL runs. Run as a
script, it prints the cycles of each group and of the phase.
"""

import sys

import fp32
from fp32 import ONE, NEG_ZERO, POS_ZERO
from nmpc_model import NODES, NX, NU, NV, LANES, dot

if LANES != 4:
    raise SystemExit("condense_schedule: the lane program is written for four lanes, LANES is %d" % LANES)

GROUPS = NV // LANES
WINDOW = LANES // NU
ROW_WORDS = 47
BANK_WORDS = 256
RESULT_QUEUE = 4

# Bit 8 of a bank address selects the lane's south bank, u_hbank_(lane + 4)
SOUTH = 0x100

# Register file words
REG_G = 12
REG_ZERO = 13
PAIR_EVEN = (14, 15)
PAIR_ODD = (10, 11)
Z_BUFFERS = ((0, 1, 2, 3, 4, 5), (0, 1, 6, 7, 8, 9))
LAMBDA_BUFFERS = ((0, 1, 2, 3, 4, 5), (6, 7, 8, 9, 10, 11))

# Round tables. A forward round n holds the sums of node 2q + n and the
# gradient sum of the node before it, the turn the gradient sum of node 19
# and the weights of node 20, and a backward round the sums of node 19 - n.
FORWARD_ROUND = ["SEL0_ONE", "SEL0_ZERO", "Z2", "SEL1_ONE", "SEL1_ZERO", "Z3", "FG", "Z4", "Z5",
                 "Z0", "Z1"]
TURN = ["P2", "P3", "P4", "P5", "IDLE", "IDLE", "IDLE", "IDLE", "IDLE", "IDLE", "FG", "P0", "P1", "IDLE"]
BACKWARD_ROUND = ["L0", "L1", "L2", "L3", "SEL0_ONE", "SEL0_ZERO", "SEL1_ONE", "SEL1_ZERO",
                  "L4", "L5", "H0", "BG", "H1"]

# Cycles from the start pulse to the first decision, from a decision to U0,
# and from the last decision to the done pulse
START_DELAY = 1
U0_DELAY = 6
DONE_DELAY = 15

# Lane timing relative to U0: register file read at U2, LOAD write at U2,
# finished sum in the result register and the bank at U0 + 8, bank read
# issued from the hub's column register one cycle before U0
RF_READ = 2
LOAD_WRITE = 2
SUM_WRITE = 8
BANK_READ = -1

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
    def __init__(self, name, terms, load=False, mask=0xF, wd=None, bank_waddr=None, to_hub=False):
        self.name = name
        self.terms = terms
        self.load = load
        self.mask = mask
        self.wd = wd
        self.bank_waddr = bank_waddr
        self.to_hub = to_hub
        self.group = None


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
    everyone = (1 << LANES) - 1
    if name.endswith("ONE"):
        return Item(name, [Term("opnd", "one", source=SRC_CONST, operand=ONE)],
                    load=True, mask=1 << lane, wd=pair[which])
    return Item(name, [Term("opnd", "one", source=SRC_CONST, operand=POS_ZERO)],
                load=True, mask=everyone & ~(1 << lane), wd=pair[which])


def first_node(q):
    return WINDOW * q


def row_address(q):
    """Bank address of row 4q + lane: record q div 2 of the north bank for even q, of the south bank for odd q."""
    return (q % 2) * SOUTH + ROW_WORDS * (q // 2)


def history_word(q, k, i):
    """Word of z_k[i] during group q (k = 2q+1..19), just above the records
    that the earlier groups built in the lane's other bank."""
    return ROW_WORDS * ((q + 1) // 2) + 6 * (k - first_node(q) - 1) + i


def history_address(q, k, i):
    """Bank address of z_k[i] during group q, in the bank that the group's rows do not use."""
    return (1 - q % 2) * SOUTH + history_word(q, k, i)


def forward_item(name, q, k):
    first = first_node(q)
    p = k - first
    x = (REG_ZERO,) * NX if p == 0 else Z_BUFFERS[p % 2]
    y = Z_BUFFERS[(p + 1) % 2]
    if p < WINDOW:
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
    first = first_node(q)
    p = k - first
    x = LAMBDA_BUFFERS[(20 - k) % 2]
    y = LAMBDA_BUFFERS[(21 - k) % 2]
    sel = PAIR_EVEN if 0 <= p < WINDOW else (REG_ZERO, REG_ZERO)
    row = row_address(q)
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


def group_items(q):
    """Forward rounds, turn and backward rounds of group q."""
    items = []
    first = first_node(q)
    count = NODES - first

    # forward pass, rounds 0..count-1
    for n in range(count):
        for name in FORWARD_ROUND:
            if name == "FG":
                if n >= 1:
                    items.append(forward_item("FG", q, first + n - 1))
            elif name.startswith("SEL"):
                if n + 1 < WINDOW:
                    items.append(selector_load(name, forward_pair(n + 1), n + 1))
            else:
                items.append(idle() if name == "IDLE" else forward_item(name, q, first + n))

    # turn: the gradient sum of node 19 and lambda_20 = P z_20
    z_last = Z_BUFFERS[count % 2]
    for name in TURN:
        if name == "FG":
            items.append(forward_item("FG", q, NODES - 1))
        elif name == "IDLE":
            items.append(idle())
        else:
            i = int(name[1])
            items.append(Item("P%d" % i, [mac(z_last[i], weight="P%d" % i)], wd=LAMBDA_BUFFERS[1][i]))

    # backward pass, rounds 0..19
    for n in range(NODES):
        k = NODES - 1 - n
        for name in BACKWARD_ROUND:
            if name.startswith("SEL"):
                if 0 <= k - first < WINDOW:
                    items.append(selector_load(name, PAIR_EVEN, k - first))
            else:
                items.append(backward_item(name, q, k))
    for item in items:
        item.group = q
    return items


def program():
    """Every item of the phase, in the order in which the sequencer hands them out."""
    items = [Item("ZERO", [Term("opnd", "one", source=SRC_CONST, operand=POS_ZERO)],
                  load=True, wd=REG_ZERO)]
    items += [selector_load(name, PAIR_EVEN, 0)
              for name in ("SEL0_ONE", "SEL0_ZERO", "SEL1_ONE", "SEL1_ZERO")]
    for q in range(GROUPS):
        items += group_items(q)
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


def group_cycles(items, trace):
    """Decision cycles of each group, from its first decision to the next group's first."""
    starts = {}
    for e, entry in enumerate(trace):
        if entry is not None and entry[1] == 0:
            group = items[entry[0]].group
            if group is not None:
                starts.setdefault(group, e)
    last = max(e for e, entry in enumerate(trace) if entry is not None)
    ends = [starts[q + 1] for q in range(GROUPS - 1)] + [last + 1]
    return [ends[q] - starts[q] for q in range(GROUPS)]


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
    """Lane rules on the trace. Returns the violations (empty when clean).

    Register file: no register read at U2 in the cycle in which it is written,
    and no two writes to one register in a cycle. Banks: a bank read leaves in
    the cycle before U0, so it conflicts with a write of a sum finished in that
    cycle on the same bank, that is a sum whose last term was at U0 nine
    cycles earlier. Hub: the phase has no consumer of finished sums, so no
    item may send one to the hub's four-deep queues. Whether each read gets
    the value it needs is shown by run() against the model.
    """
    faults = []
    ops = lane_ops(items, trace)
    rf_writes = {}
    bank_writes = {}
    in_queue = 0
    for e, item, term, first, last in ops:
        if item.load:
            rf_writes.setdefault(e + LOAD_WRITE, []).append(item.wd)
        elif last:
            if item.wd is not None:
                rf_writes.setdefault(e + SUM_WRITE, []).append(item.wd)
            if item.bank_waddr is not None:
                bank_writes.setdefault(e + SUM_WRITE, []).append(item.bank_waddr >> 8)
            if item.to_hub:
                in_queue += 1
    for cycle, words in rf_writes.items():
        if len(set(words)) != len(words):
            faults.append("cycle %d: two writes to one register" % cycle)
    for e, item, term, first, last in ops:
        if term.b_sel == "bank" and term.bank_raddr >> 8 in bank_writes.get(e + BANK_READ, []):
            faults.append("cycle %d: %s reads bank %s in a write cycle of that bank"
                          % (e, item.name, "south" if term.bank_raddr >> 8 else "north"))
        if term.b_sel == "rf" and term.rb in rf_writes.get(e + RF_READ, []):
            faults.append("cycle %d: %s reads r%d in its write cycle" % (e, item.name, term.rb))
    if in_queue > 0:
        faults.append("%d sums sent to the hub, which has no consumer in this phase (queues of %d)"
                      % (in_queue, RESULT_QUEUE))
    return faults + check_order(items, trace)


def check_order(items, trace):
    """Every read, in every lane, must see the write of the item that comes
    last before the reader in program order, and no later item's write."""
    faults = []
    position = {id(item): n for n, item in enumerate(items)}
    for lane in range(LANES):
        writes = {}
        reads = []
        for e, item, term, first, last in lane_ops(items, trace):
            if not item.mask >> lane & 1:
                continue
            n = position[id(item)]
            if item.load:
                writes.setdefault(("r", item.wd), []).append((e + LOAD_WRITE, n))
            elif last:
                if item.wd is not None:
                    writes.setdefault(("r", item.wd), []).append((e + SUM_WRITE, n))
                if item.bank_waddr is not None:
                    writes.setdefault(("b", item.bank_waddr), []).append((e + SUM_WRITE, n))
            if term.b_sel == "rf":
                reads.append((e + RF_READ - 1, ("r", term.rb), n, item.name))
            elif term.b_sel == "bank":
                reads.append((e + BANK_READ - 1, ("b", term.bank_raddr), n, item.name))
        for seen_by, key, n, name in reads:
            earlier = [w for w in writes.get(key, []) if w[1] < n]
            if not earlier:
                faults.append("lane %d: %s reads %s%d before any write" % (lane, name, key[0], key[1]))
                continue
            wanted = max(earlier, key=lambda w: w[1])
            landed = [w for w in writes[key] if w[0] <= seen_by]
            got = max(landed, key=lambda w: w[0]) if landed else None
            if got != wanted:
                faults.append("lane %d cycle %d: %s reads %s%d %s" % (
                    lane, seen_by, name, key[0], key[1],
                    "too early" if got is None or got[1] < wanted[1] else "after a later write"))
    return faults


def sensitivity_images(prep):
    """Contents of u_sbank_0..3 for the prepared A, B, d, v' and rho."""
    images = [[None] * BANK_WORDS for _ in range(4)]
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


def hessian_bank(lane, address):
    """Index of the Hessian bank (u_hbank_n) that lane reaches with a 9-bit address."""
    return lane + LANES * (address >> 8)


def run(items, trace, cfg, sbanks, hbanks):
    """Execute the trace on the lanes with their pipeline timing.

    Cycle numbers are those of U0. A register written at the end of cycle w
    is read at U2 from cycle w + 1 on. A bank word written in cycle w is seen
    by a read issued from w + 1 on, that is by an operation at U0 from w + 2
    on. hbanks (u_hbank_0..7) is changed in place. Returns the bank writes in
    order as (cycle, lane, address, value), with the 9-bit lane address.
    """
    regs = [[None] * 16 for _ in range(LANES)]
    pending_rf = {}
    pending_bank = {}
    sums = {}
    writes = []
    ops = lane_ops(items, trace)
    by_cycle = {e: (item, term, first, last) for e, item, term, first, last in ops}
    for cycle in range(max(by_cycle) + SUM_WRITE - BANK_READ + 2):
        for w in [w for w in pending_rf if w <= cycle + RF_READ - 1]:
            for lane, word, value in pending_rf.pop(w):
                regs[lane][word] = value
        for w in [w for w in pending_bank if w <= cycle + BANK_READ - 1]:
            for lane, address, value in pending_bank.pop(w):
                hbanks[hessian_bank(lane, address)][address & 0xFF] = value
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
                pending_rf.setdefault(cycle + LOAD_WRITE, []).append((lane, item.wd, operand))
                continue
            a = ONE if term.a_sel == "one" else operand
            if term.b_sel == "rf":
                b = regs[lane][term.rb]
            elif term.b_sel == "bank":
                b = hbanks[hessian_bank(lane, term.bank_raddr)][term.bank_raddr & 0xFF]
            else:
                b = ONE
            key = (lane, cycle % 3)
            product = fp32.mul(a, b)
            total = fp32.add(product, NEG_ZERO) if first else fp32.add(sums[key], product)
            sums[key] = total
            if last:
                if item.wd is not None:
                    pending_rf.setdefault(cycle + SUM_WRITE, []).append((lane, item.wd, total))
                if item.bank_waddr is not None:
                    pending_bank.setdefault(cycle + SUM_WRITE, []).append((lane, item.bank_waddr, total))
    return writes


def forward_history(c, prep):
    """z_k of row c for k = 2q+1..20, with the forward pass of condense_column."""
    q = c // LANES
    j, a = c // 2, c % 2
    z = [POS_ZERO] * NX
    history = {}
    for k in range(first_node(q), NODES):
        e = [ONE if (k == j and b == a) else POS_ZERO for b in range(2)]
        terms = [[(ONE, z[i])] if i < 2 else [] for i in range(NX)]
        z = [dot(terms[i] + [(prep["A"][k][i][m], z[m]) for m in range(2, NX)]
                 + [(prep["B"][k][i][b], e[b]) for b in range(2)]) for i in range(NX)]
        history[k + 1] = z
    return history


def expected_writes(prep):
    """Per Hessian bank and word, the values that the phase writes there, in order."""
    expected = {}

    def put(lane, address, value):
        expected.setdefault((hessian_bank(lane, address), address & 0xFF), []).append(value)

    for q in range(GROUPS):
        for lane in range(LANES):
            c = LANES * q + lane
            history = forward_history(c, prep)
            for k in range(first_node(q) + 1, NODES):
                for i in range(NX):
                    put(lane, history_address(q, k, i), history[k][i])
            row = row_address(q)
            for r in range(2 * NODES):
                put(lane, row + r, prep["H"][c][r])
            put(lane, row + 40, prep["g0"][c])
            for i in range(NX):
                put(lane, row + 41 + i, prep["F"][c][i])
    return expected


def history_fits():
    """Faults where a group's z history would leave its bank or cover a record
    of that bank built earlier and still needed."""
    faults = []
    for q in range(GROUPS):
        low = history_word(q, first_node(q) + 1, 0)
        high = history_word(q, NODES - 1, NX - 1)
        if high >= BANK_WORDS:
            faults.append("group %d: history ends at word %d" % (q, high))
        bank = history_address(q, first_node(q) + 1, 0) >> 8
        for p in range(q):
            if row_address(p) >> 8 == bank and low < (row_address(p) & 0xFF) + ROW_WORDS:
                faults.append("group %d: history at %d covers the record of group %d" % (q, low, p))
    return faults


def main():
    items = program()
    trace = dispatch(items)
    faults = check(items, trace) + history_fits()
    for q, cycles in enumerate(group_cycles(items, trace)):
        side = ("north", "south")
        print("group %d: %5d cycles, rows in the %s bank at %3d, history in the %s bank at %3d to %3d"
              % (q, cycles, side[row_address(q) >> 8], row_address(q) & 0xFF,
                 side[history_address(q, NODES - 1, 0) >> 8], history_word(q, first_node(q) + 1, 0),
                 history_word(q, NODES - 1, NX - 1)))
    print("phase: %d cycles from start to done" % phase_cycles(trace))
    for fault in faults[:10]:
        print("FAULT", fault)
    print("%d lane rule faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
