"""Modulo list scheduler and register allocator for the node programs."""

from graph import Val, Mem
import lanes

SCRATCH = 48          # words of the scratch file
SIDES = 4


def mem_reservations(op, t, P):
    """Port reservations of an op issued at t: list of keys."""
    keys = []
    for _, x, _ in op.ops:
        if isinstance(x, Mem):
            keys.append(port_key(x.bank, t - 3, P))
    for st in op.stores:
        if st.src == 'out':
            keys.append(port_key(st.bank, t + op.lat, P))
        elif st.src == 'out_d1':
            keys.append(port_key(st.bank, t + op.lat + 1, P))
        elif st.src == 'tb0':
            keys.append(port_key(st.bank, t, P))
        elif st.src == 'tb0_late':
            keys.append(port_key(st.bank, t + 1, P))
            keys.append(port_key(st.bank, t - 2, P))
    return keys


def port_key(bank, t, P):
    if bank == 'sb':
        return ('sb', t % P, t // P)
    return (bank, t % P)


def unit_key(op, t, P):
    return ('mul' if op.kind == 'mul' else 'aslot', t % P)


def heights(ops, deadline):
    """ALAP issue times against per-op deadlines (None: the common end)."""
    succ = {op: [] for op in ops}
    for op in ops:
        for p, dist in op.preds():
            if p is not None and p in succ:
                succ[p].append((op, dist))
    alap = {}
    order = topo(ops)
    for op in reversed(order):
        limit = deadline.get(op, 10 ** 6)
        for s, dist in succ[op]:
            limit = min(limit, alap[s] - dist)
        alap[op] = limit
    return alap


def topo(ops):
    seen, order = set(), []

    def visit(op):
        if op in seen:
            return
        seen.add(op)
        for p, _ in op.preds():
            if p is not None:
                visit(p)
        order.append(op)
    for op in ops:
        visit(op)
    return order


def schedule(ops, P, deadline, reserved=(), start=0, horizon=None, seed=None):
    """Place every op at its earliest free slot, most urgent first."""
    alap = heights(ops, deadline)
    if seed is not None:
        import random
        rng = random.Random(seed)
        alap = {op: value + rng.uniform(-3, 3) for op, value in alap.items()}
    mrt = set(reserved)
    placed = {}
    horizon = horizon or 2 * P
    pending = set(ops)
    while pending:
        ready = [op for op in pending
                 if all(p is None or p in placed for p, _ in op.preds())]
        ready.sort(key=lambda op: (alap[op], ops.index(op)))
        op = ready[0]
        earliest = start
        for p, dist in op.preds():
            if p is not None:
                earliest = max(earliest, placed[p] + dist)
        # memory operands are read three cycles ahead
        for _, x, _ in op.ops:
            if isinstance(x, Mem):
                earliest = max(earliest, 3)
        t = earliest
        while True:
            if t >= horizon:
                raise RuntimeError('no slot for %s below %d' % (op, horizon))
            keys = [unit_key(op, t, P)] + mem_reservations(op, t, P)
            if len(set(keys)) == len(keys) and not any(k in mrt for k in keys):
                break
            t += 1
        mrt.update(keys)
        placed[op] = t
        op.t = t
        pending.remove(op)
    for op in ops:
        op.t = placed[op]
    return placed, mrt


def value_reads(val, P, carried_from=None):
    """Scratch read cycles of a value (bypass reads excluded)."""
    w = val.op.t + val.op.lat
    reads = []
    bypass = []
    for op, _ in val.uses:
        if op.t == w:
            bypass.append(op.t)
        elif op.t > w:
            reads.append(op.t)
        else:
            raise RuntimeError('%s read by %s at %d before %d' % (val, op, op.t, w))
    for read in val.lane_reads:
        if read <= w:
            raise RuntimeError('%s read by the lanes at %d, written at %d' % (val, read, w))
        reads.append(read)
    if carried_from is not None:
        for op, _ in carried_from.uses:
            reads.append(op.t + P)
    return w, reads, bypass


def allocate(values, P, count=SCRATCH, fixed=None):
    """First-fit modulo allocation; returns {value: word}."""
    busy = [set() for _ in range(count)]
    where = {}
    items = []
    for val, (w, reads) in values.items():
        if not reads:
            continue
        last = max(reads)
        if last - w > P:
            raise RuntimeError('%s lives %d cycles, longer than the period' % (val, last - w))
        cycles = {c % P for c in range(w + 1, last + 1)}
        items.append((w, val, cycles))
    items.sort(key=lambda item: item[0])
    for w, val, cycles in items:
        for word in range(count):
            if not (busy[word] & cycles):
                busy[word] |= cycles
                where[val] = word
                break
        else:
            raise RuntimeError('no scratch word for %s' % val)
    return where, busy
