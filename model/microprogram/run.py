"""Run the emitted programs in the cycle simulation and compare with the model."""

import random
import sys

sys.path.insert(0, __import__('os').path.join(__import__('os').path.dirname(__file__), '..'))

import fp32  # noqa: E402
import nmpc_model as M  # noqa: E402
import scenario  # noqa: E402
import emit  # noqa: E402
import lanes as LP  # noqa: E402
import plan as PL  # noqa: E402
import sim  # noqa: E402

F = fp32.from_float
START_TO_LINE = 2       # start pulse in cycle 0, first line in the register at cycle 2
LAST_LINE_TO_DONE = 8   # the done pulse, once the last request has reached its memory


def stage_jacobians(x0, u, cfg):
    h, h2 = cfg['STEP_H'], cfg['STEP_H2']
    out = {}
    f1, j1 = M.rhs_jacobian(x0, u, cfg)
    x2 = [M.s_add(x0[i], M.s_mul(h2, f1[i])) for i in range(6)]
    f2, j2 = M.rhs_jacobian(x2, u, cfg)
    x3 = [M.s_add(x0[i], M.s_mul(h2, f2[i])) for i in range(6)]
    f3, j3 = M.rhs_jacobian(x3, u, cfg)
    x4 = [M.s_add(x0[i], M.s_mul(h, f3[i])) for i in range(6)]
    f4, j4 = M.rhs_jacobian(x4, u, cfg)
    for s, (f, jac) in enumerate(((f1, j1), (f2, j2), (f3, j3), (f4, j4)), 1):
        out[s] = {'F0': f[0], 'F1': f[1], 'COS': jac[0][3], 'SIN': jac[1][3], 'R': jac[3][4], 'VY': jac[3][5],
                  'J43': jac[4][3], 'J44': jac[4][4], 'J45': jac[4][5],
                  'J53': jac[5][3], 'J54': jac[5][4], 'J55': jac[5][5]}
    return out


def scenario_engine(seed, rollout):
    rng = random.Random(seed)
    cfg = scenario.config(0.01, 0.5)
    xref, uref = scenario.reference(seed % 7)
    state, inputs = scenario.warm_start()
    if seed:
        state = [F(fp32.to_float(v) + rng.uniform(-0.3, 0.3)) for v in state]
        inputs = [[F(rng.uniform(-0.2, 0.2)), F(rng.uniform(-1, 1))] for _ in inputs]
    eng = M.Engine(cfg, xref, uref, state, inputs)
    if not rollout:
        eng.prepare()
        # perturb the live trajectory as a shifted step would leave it
        eng.states = [[F(fp32.to_float(v) + rng.uniform(-0.1, 0.1)) for v in row] for row in eng.states]
        eng.inputs = [[F(fp32.to_float(v) + rng.uniform(-0.05, 0.05)) for v in row] for row in eng.inputs]
        eng.rollout = False
    return eng


def memories(eng):
    tb0 = [0] * 256
    tb1 = [0] * 256
    if eng.states is not None:
        for k, row in enumerate(eng.states):
            for i, v in enumerate(row):
                tb0[6 * k + i] = v
    if eng.inputs is not None:
        for k, row in enumerate(eng.inputs):
            for b, v in enumerate(row):
                tb0[126 + 2 * k + b] = v
    for i, v in enumerate(eng.warm_state):
        tb0[206 + i] = v
    for k, row in enumerate(eng.warm_inputs):
        for b, v in enumerate(row):
            tb0[212 + 2 * k + b] = v
    for k, row in enumerate(eng.xref):
        for i, v in enumerate(row):
            tb1[6 * k + i] = v
    for k, row in enumerate(eng.uref):
        for b, v in enumerate(row):
            tb1[120 + 2 * k + b] = v
    return tb0, tb1


def run_model(plan, eng):
    rollout = eng.rollout
    tb0, tb1 = memories(eng)
    cfg = dict(eng.cfg)
    # expected values
    before_states = None if rollout else [list(r) for r in eng.states]
    before_inputs = None if rollout else [list(r) for r in eng.inputs]
    prep = eng.prepare()
    states = before_states or eng.states
    inputs = before_inputs or eng.inputs
    jac = {k: stage_jacobians(states[k], inputs[k], cfg) for k in range(20)}

    rom, table = emit.model_rom(plan)
    lane_lines, starts = emit.lane_rom()
    P = plan['P']
    m = sim.Machine(cfg, tb0, tb1, [[0] * 256 for _ in range(4)], rollout)
    m.expect_j = lambda node, stage, name, negated: (fp32.neg(jac[node][stage][name]) if negated
                                                     else jac[node][stage][name])
    end_line = plan['end'] - P
    timeline = {}
    for k in range(21):
        for line in range(P):
            if k == 20 and line > end_line:
                break
            timeline[START_TO_LINE + k * P + line] = (rom.lines[line], k)
    last = max(timeline)
    lane_queue = {START_TO_LINE + o: (lane_lines[starts['INIT'][0] + o], 0, 0, 0) for o in range(starts['INIT'][1])}

    def enabled(k):
        return lambda f: (k >= 1) if f['carry'] else (k <= 19)

    for cycle in range(last + 40):
        m.start_of_cycle(cycle)
        m.lane_operand(cycle)
        if cycle in timeline:
            line, k = timeline[cycle]
            m.run_line(cycle, line, k, enabled(k))
            f = line['lane']
            if f is not None and enabled(k)(f):
                name = 'FINAL' if f['stage'] == 4 else 'UPDATE'
                start, length = starts[name]
                node = k - f['carry']
                # the pattern runs once for each column, back to back
                for column in range(LP.COLUMNS):
                    for o in range(length):
                        at = cycle + 2 + column * length + o
                        if at in lane_queue:
                            m.err('lane patterns overlap at %d' % at)
                        lane_queue[at] = (lane_lines[start + o], f['stage'], node, column)
        if cycle in lane_queue:
            line, stage, node, column = lane_queue[cycle]
            m.lane_issue(cycle, line, stage, node, column, table)
        m.lane_step(cycle)
        m.hub_step(cycle)
        m.end_of_cycle(cycle)

    # compare
    misses = 0
    for k in range(20):
        bank = m.mem['sb%d' % (k % 4)].words
        base = 50 * (k // 4)
        want = {}
        for i in range(6):
            for mm in range(2, 6):
                want[4 * i + mm - 2] = prep['A'][k][i][mm]
            for b in range(2):
                want[24 + 2 * i + b] = prep['B'][k][i][b]
            want[36 + i] = prep['d'][k][i]
            want[42 + i] = prep['v'][k + 1][i]
        for b in range(2):
            want[48 + b] = prep['rho'][k][b]
        for off, value in want.items():
            if bank[base + off] != value:
                misses += 1
                if misses < 10:
                    print('node %d offset %d: %08x model %08x' % (k, off, bank[base + off], value))
    if rollout:
        for k in range(21):
            for i in range(6):
                if m.mem['tb0'].words[6 * k + i] != eng.states[k][i]:
                    misses += 1
                    print('s_%d[%d] %08x model %08x' % (k, i, m.mem['tb0'].words[6 * k + i], eng.states[k][i]))
        for k in range(20):
            for b in range(2):
                if m.mem['tb0'].words[126 + 2 * k + b] != eng.inputs[k][b]:
                    misses += 1
    done = last + LAST_LINE_TO_DONE
    last_request = max(c for _, c in m.requests)
    if last_request + 1 >= done:
        m.err('last memory request in cycle %d, done pulse in %d' % (last_request, done))
    if m.hub_count != 20 * 36:
        m.err('%d lane totals reached the sensitivity banks, 720 expected' % m.hub_count)
    print('model phase: %d cycles from start to done, %d a node, %d lane operands and %d register map reads '
          'checked, %d bank reads, result queue at most %d, %d misses, %d errors' %
          (done, P, m.lane_operand_checks, m.register_map_checks, m.bank_reads, m.queue_most, misses,
           len(m.errors)))
    for e in m.errors[:10]:
        print('  ', e)
    return misses + len(m.errors), done


if __name__ == '__main__':
    plan = PL.model_plan()
    run_model(plan, scenario_engine(0, True))
    run_model(plan, scenario_engine(3, False))


def expand_case(seed):
    eng = scenario_engine(seed, False)
    eng.prepare()
    rng = random.Random(seed + 100)
    x_meas = [F(fp32.to_float(v) + rng.uniform(-0.2, 0.2)) for v in eng.states[0]]
    eng.feedback(x_meas)
    return eng, x_meas


def run_expand(plan, eng, x_meas):
    tb0, tb1 = memories(eng)
    for c, v in enumerate(eng.last['z']):
        tb0[166 + c] = v
    sbanks = [[0] * 256 for _ in range(4)]
    prep = eng.prep
    for k in range(20):
        base = 50 * (k // 4)
        bank = sbanks[k % 4]
        for i in range(6):
            for mm in range(2, 6):
                bank[base + 4 * i + mm - 2] = prep['A'][k][i][mm]
            for b in range(2):
                bank[base + 24 + 2 * i + b] = prep['B'][k][i][b]
            bank[base + 36 + i] = prep['d'][k][i]
    eng.expand_and_shift()
    rom, prologue, epilogue = emit.expand_rom(plan)
    P = plan['P']
    m = sim.Machine(dict(eng.cfg), tb0, tb1, sbanks, False, xmeas=x_meas)
    timeline = {}
    cycle = START_TO_LINE
    for line in prologue.lines:
        timeline[cycle] = (line, 0)
        cycle += 1
    end_line = plan['end'] - P
    for k in range(21):
        for line in range(P):
            if k == 20 and line > end_line:
                break
            timeline[cycle] = (rom.lines[line], k)
            cycle += 1
    for line in epilogue.lines:
        timeline[cycle] = (line, 0)
        cycle += 1
    last = cycle - 1

    def enabled(k):
        return lambda f: (k >= 1) if f['carry'] else (k <= 19)

    for cycle in range(last + 10):
        m.start_of_cycle(cycle)
        if cycle in timeline:
            line, k = timeline[cycle]
            m.run_line(cycle, line, k, enabled(k))
        m.end_of_cycle(cycle)
    misses = 0
    for k in range(21):
        for i in range(6):
            if m.mem['tb0'].words[6 * k + i] != eng.states[k][i]:
                misses += 1
                if misses < 10:
                    print('s_%d[%d] %08x model %08x' % (k, i, m.mem['tb0'].words[6 * k + i], eng.states[k][i]))
    for k in range(20):
        for b in range(2):
            if m.mem['tb0'].words[126 + 2 * k + b] != eng.inputs[k][b]:
                misses += 1
                if misses < 10:
                    print('u_%d[%d] %08x model %08x' % (k, b, m.mem['tb0'].words[126 + 2 * k + b], eng.inputs[k][b]))
    done = last + LAST_LINE_TO_DONE
    print('expansion: %d cycles from start to done, %d misses, %d errors' % (done, misses, len(m.errors)))
    for e in m.errors[:10]:
        print('  ', e)
    return misses + len(m.errors), done
