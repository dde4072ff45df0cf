"""Schedules of the model phase and the expansion."""

import sys

import graph
import lanes
import sched
from graph import Val

UPDATE, UPDATE_LEN = lanes.update_pattern()
FINAL, FINAL_LEN = lanes.final_pattern()
INIT, INIT_LEN = lanes.init_pattern()
# Chosen schedules: the model period is the lanes' 488 cycles a node, and stage 1 starts as soon as
# the scalar program has its first Jacobian entries.
MODEL_PERIOD = 488
MODEL_STAGE_ONE = 82
MODEL_SEED = None
EXPAND_PERIOD = 55
TRIGGER_LEAD = 2          # a trigger in line t puts the pattern's first line in the register at t+2
HUB_TO_REQUEST = 10
PHI_MARGIN = 6       # last term in the register at o: U0 at o+4, result o+12, popped o+13 at best


def stage_starts(l1):
    """Pattern start of each stage; a stage runs its pattern once for each column."""
    return {1: l1, 2: l1 + 2 * UPDATE_LEN, 3: l1 + 4 * UPDATE_LEN, 4: l1 + 6 * UPDATE_LEN}


def column_reads(s, L):
    """(read cycle, entry) of the Jacobian entries that stage s reads, both columns."""
    pattern, length = (FINAL, FINAL_LEN) if s == 4 else (UPDATE, UPDATE_LEN)
    out = []
    for column in range(lanes.COLUMNS):
        for o, entry, _ in lanes.j_reads(pattern):
            out.append((L[s] + column * length + o + 2, entry))
    return out


def hub_pops(l4):
    """Cycles at which the sbank write requests of one node's totals are registered."""
    pushes = []
    for column in range(lanes.COLUMNS):
        for o, line in sorted(FINAL.items()):
            if line['to_hub']:
                push = l4 + column * FINAL_LEN + o + 4 + 8          # result register of the lanes
                pushes.append((push, line['row']))
    queues = {lane: [] for lane in lanes.SENSITIVITY_LANES}
    t = min(p for p, _ in pushes)
    requests = []
    most = 0
    events = sorted(pushes)
    k = 0
    while k < len(events) or any(queues.values()):
        # consumer port sees entries pushed in earlier cycles
        waiting = [lane for lane in lanes.SENSITIVITY_LANES if queues[lane] and queues[lane][0][0] < t]
        if waiting:
            lane = waiting[0]
            queues[lane].pop(0)
            requests.append((t + 1, lane))
        while k < len(events) and events[k][0] == t:
            for lane in lanes.SENSITIVITY_LANES:
                queues[lane].append(events[k])
            k += 1
        most = max(most, max(len(q) for q in queues.values()))
        t += 1
    return requests, most


def plan_model(P, l1, verbose=True, seed=None):
    g = graph.model_node()
    L = stage_starts(l1)
    assert L[1] + P >= L[4] + 2 * FINAL_LEN, 'lane patterns overlap'

    # deadlines of the Jacobian entries
    deadline = {}
    for s in (1, 2, 3, 4):
        for read, entry in column_reads(s, L):
            val = g.jents[s][entry]
            limit = read - 1 - val.op.lat
            deadline[val.op] = min(deadline.get(val.op, 10 ** 6), limit)

    # rollout: phi goes back to memory before the next node reads it as x0
    for i in range(6):
        deadline[g.phi[i].op] = P - PHI_MARGIN
    for op in g.ops:
        if not op.out.uses and not op.stores and op not in deadline:
            deadline[op] = P - PHI_MARGIN

    # sensitivity results of the node arrive through the hub into its own bank
    requests, most = hub_pops(L[4])
    reserved = {sched.port_key('sb', t, P) for t, _ in requests}

    placed, mrt = sched.schedule(g.ops, P, deadline, reserved, seed=seed)

    # lane reads of the Jacobian entries
    late = []
    for s in (1, 2, 3, 4):
        for read, entry in column_reads(s, L):
            val = g.jents[s][entry]
            val.lane_reads.append(read)
            if val.op.t + val.op.lat + 1 > read:
                late.append((s, entry, val.op.t + val.op.lat + 1 - read))
    if late:
        raise RuntimeError('late entries %s' % late)

    # rollout: next node's x0 read after phi is written
    for i in range(6):
        phi_write = g.phi[i].op.t + 4
        x0_read = g.x0[i].op.t - 3 + P
        if x0_read <= phi_write:
            raise RuntimeError('rollout recurrence: phi %d written %d, read %d' % (i, phi_write, x0_read))

    values = {}
    for op in g.ops:
        w, reads, _ = sched.value_reads(op.out, P)
        values[op.out] = (w, reads)
    where, busy = sched.allocate(values, P)

    # side registers
    sides = {}
    for op in g.ops:
        if op.side_out is not None:
            side = op.side_out
            w = op.t + 1 if op.kind == 'bit' else op.t + op.lat
            reads = [u.t + 1 for u in side.uses]
            sides[side] = (w, reads)
    side_where, _ = sched.allocate(sides, P, count=sched.SIDES)

    end = max(max(op.t + op.lat + (1 if op.stores else 0) for op in g.ops), max(t for t, _ in requests) + 1)
    if verbose:
        used = sum(1 for word in busy if word)
        peak = max(sum(1 for word in busy if c in word) for c in range(P))
        print('P %d  L %s  ops %d  span %d  end %d  words %d  peak %d  queue %d' %
              (P, L, len(g.ops), max(placed.values()), end, used, peak, most))
    return dict(g=g, P=P, L=L, where=where, side_where=side_where, requests=requests, end=end,
                mrt=mrt)


def model_plan(verbose=True):
    return plan_model(MODEL_PERIOD, MODEL_STAGE_ONE, verbose=verbose, seed=MODEL_SEED)


def plan_expand(P, verbose=True, seeds=200):
    g = graph.expand_node()
    pro = graph.expand_prologue()
    for seed in range(seeds):
        try:
            placed, mrt = sched.schedule(g.ops, P, {}, seed=seed)
            # loop-carried ds
            for i in range(6):
                out = g.ds_out[i]
                for op, _ in g.ds_in[i].uses:
                    if op.t + P < out.op.t + out.op.lat + 1:
                        raise RuntimeError('ds %d recurrence: used %d, made %d' % (i, op.t + P, out.op.t + 4))
            break
        except RuntimeError as err:
            failure = err
    else:
        raise failure
    values = {}
    for op in g.ops:
        carried = None
        if op.out in g.ds_out:
            carried = g.ds_in[g.ds_out.index(op.out)]
        w, reads, _ = sched.value_reads(op.out, P, carried)
        values[op.out] = (w, reads)
    where, busy = sched.allocate(values, P)

    # prologue writes ds0 into the carried words before node 0 reads them
    first_read = min(op.t for i in range(6) for op, _ in g.ds_in[i].uses)
    pro_placed, _ = sched.schedule(pro.ops, 10 ** 4, {}, horizon=10 ** 4)
    pro_len = max(op.t + op.lat for op in pro.ops) + 1 - first_read
    pro_len = max(pro_len, max(op.t for op in pro.ops) + 1)
    end = max(op.t + op.lat + (2 if op.stores else 0) for op in g.ops)
    if verbose:
        used = sum(1 for word in busy if word)
        print('expand P %d  span %d  end %d  words %d  prologue %d  first ds read %d' %
              (P, max(placed.values()), end, used, pro_len, first_read))
    return dict(g=g, pro=pro, P=P, where=where, end=end, pro_len=pro_len)


if __name__ == '__main__':
    for P in range(int(sys.argv[1]), int(sys.argv[2])):
        for l1 in range(40, 120, 2):
            try:
                plan_model(P, l1)
                break
            except (RuntimeError, AssertionError) as err:
                last = err
        else:
            print('P %d fails: %s' % (P, last))
