"""Cycle simulation of the emitted ROM lines against the reference model."""

import sys

sys.path.insert(0, __import__('os').path.join(__import__('os').path.dirname(__file__), '..'))

import fp32  # noqa: E402
import nmpc_model as M  # noqa: E402
import emit  # noqa: E402
import lanes as LP  # noqa: E402

SB = 0x80000000
RESULT_QUEUE = 4


def canon(v):
    return fp32.QNAN if fp32.is_nan(v) else v


def constants(cfg):
    c = {'ZERO': 0, 'NEG_ZERO': fp32.NEG_ZERO, 'ONE': fp32.ONE, 'TWO_OVER_PI': M.TWO_OVER_PI,
         'ROUND_MAGIC': M.ROUND_MAGIC, 'NEG_ROUND_MAGIC': fp32.neg(M.ROUND_MAGIC),
         'NEG_PIO2_HI': M.NEG_PIO2_HI, 'NEG_PIO2_LO': M.NEG_PIO2_LO,
         'SIN_C3': M.SIN_C3, 'SIN_C5': M.SIN_C5, 'SIN_C7': M.SIN_C7, 'SIN_C9': M.SIN_C9,
         'COS_C2': M.COS_C2, 'COS_C4': M.COS_C4, 'COS_C6': M.COS_C6, 'COS_C8': M.COS_C8,
         'RECIP_C0': M.RECIP_C0, 'RECIP_C1': M.RECIP_C1}
    for name in ('STEP_H', 'STEP_H2', 'STEP_H3', 'STEP_H6', 'TIRE_KF', 'TIRE_KR', 'TIRE_JF', 'TIRE_JR',
                 'AXLE_LF', 'AXLE_LR', 'V_MIN', 'WEIGHT_R0', 'WEIGHT_R1'):
        c[name] = cfg[name]
    return c


def bitfield(func, a, b, side):
    if func == 0:
        return a, None
    if func == 1:
        mag = M.bit_max_positive(fp32.fabs(a), b)
        return mag, (int(fp32.is_nan(a)), a >> 31)
    if func == 2:
        return M.bit_mantissa(a), None
    if func == 3:
        nan, sign = side
        r = M.bit_rescale(a, b) | (sign << 31)
        return (fp32.QNAN if nan else r), None
    bad, q = side
    if bad:
        return fp32.QNAN, None
    if func == 4:
        val, flip = (b if q & 1 else a), q >> 1
    else:
        val, flip = (a if q & 1 else b), (q & 1) ^ (q >> 1)
    if fp32.is_nan(val):
        return fp32.QNAN, None
    return val ^ (flip << 31), None


class Memory:
    """Single port: request register loads at the end of cycle c, the macro acts at the edge
    that ends c+1, and the capture register holds the word from the end of c+2."""

    def __init__(self, words):
        self.words = list(words)
        self.data = 0
        self.pending = []
        self.captures = []

    def request(self, cycle, write, address, value):
        self.pending.append((cycle + 1, write, address, value))

    def end_of_cycle(self, cycle):
        for when, value in [c for c in self.captures if c[0] == cycle]:
            self.data = value
        self.captures = [c for c in self.captures if c[0] != cycle]
        for when, write, address, value in [p for p in self.pending if p[0] == cycle]:
            if write:
                self.words[address] = value
            else:
                value = self.words[address]
            self.captures.append((cycle + 1, value))
        self.pending = [p for p in self.pending if p[0] != cycle]


class Machine:
    def __init__(self, cfg, tb0, tb1, sbanks, rollout, xmeas=None, lane_sim=True):
        self.cfg = cfg
        self.const = constants(cfg)
        self.scratch = [0xDEADBEEF] * 64
        self.side = [None] * 4
        self.mem = {'tb0': Memory(tb0), 'tb1': Memory(tb1)}
        for b in range(4):
            self.mem['sb%d' % b] = Memory(sbanks[b])
        self.rollout = rollout
        self.xmeas = xmeas or [0] * 6
        self.flight = []     # (due, unit, value, write, dest, check, side)
        self.nonfinite = 0
        self.errors = []
        self.requests = {}   # (bank, cycle) -> who
        self.lane_sim = lane_sim
        # every register and bank word holds (value, contents) for the register map check
        self.lanes = {k: dict(rf=[(0, None)] * 16, bank=[(0, None)] * 512) for k in LP.SENSITIVITY_LANES}
        self.lane_events = []
        self.queues = {k: [] for k in LP.SENSITIVITY_LANES}
        self.queue_most = 0
        self.hub_count = 0
        self.bank_reads = 0
        self.register_map_checks = 0
        self.lane_operand_checks = 0
        self.bitwork = []

    def start_of_cycle(self, cycle):
        for when, f, a, b in [w for w in self.bitwork if w[0] == cycle]:
            sidev = self.side[f['side']] if f['side_read'] else None
            value, sideout = bitfield(f['func'], a, b, sidev)
            if f['side_write']:
                self.flight.append((cycle, 'side', None, False, 0, False, (f['side'], sideout)))
            self.flight.append((cycle + 3, 'add', value, f['write'], f['dest'], False, None))
        self.bitwork = [w for w in self.bitwork if w[0] != cycle]

    def err(self, text):
        if len(self.errors) < 30:
            self.errors.append(text)

    def due(self, cycle, unit):
        got = [f for f in self.flight if f[0] == cycle and f[1] == unit]
        return got[0][2] if got else None

    def source(self, code, cycle, node):
        if code < 64:
            return self.scratch[code]
        name = emit.SOURCES[code - 64]
        if name.startswith('BYPASS'):
            value = self.due(cycle, name[7:].lower())
            if value is None:
                self.err('cycle %d: bypass %s empty' % (cycle, name))
                return 0
            return value
        if name == 'TB0_DATA':
            return self.mem['tb0'].data
        if name == 'TB1_DATA':
            return self.mem['tb1'].data
        if name == 'SB_DATA':
            return self.mem['sb%d' % (node % 4)].data
        if name.startswith('WNODE'):
            i = int(name[-1])
            return self.cfg[('WEIGHT_P%d' if node == 19 else 'WEIGHT_Q%d') % i]
        if name.startswith('XMEAS'):
            return self.xmeas[int(name[-1])]
        return self.const[name]

    def claim(self, bank, cycle, who):
        key = (bank, cycle)
        if key in self.requests:
            self.err('cycle %d: %s port taken by %s and %s' % (cycle, bank, self.requests[key], who))
        self.requests[key] = who

    def address(self, field, node):
        scale = [0, 6 * node, 2 * node, 50 * (node // 4)][field['scale']]
        return (field['base'] + scale) & 0xFF

    def cond(self, code, node):
        return [True, self.rollout, self.rollout and node == 0, node != 0][code]

    def run_line(self, cycle, line, period, enabled):
        if line is None:
            return
        for unit in ('mul', 'add'):
            f = line[unit]
            if f is None or not enabled(f):
                continue
            node = period - f['carry']
            a = self.source(f['a'][1], cycle, node) ^ (SB if f['a'][0] else 0)
            b = self.source(f['b'][1], cycle, node) ^ (SB if f['b'][0] else 0)
            if unit == 'mul':
                self.flight.append((cycle + 4, 'mul', fp32.mul(a, b), f['write'], f['dest'], f['check'], None))
            elif not f['bit']:
                value = fp32.add(a, b)
                side = None
                if f['side_write']:
                    side = (f['side'], (int(not fp32.is_finite(value)), value & 3))
                self.flight.append((cycle + 4, 'add', value, f['write'], f['dest'], f['check'], side))
            else:
                self.bitwork.append((cycle + 1, f, a, b))
        for bank in ('tb0', 'tb1', 'sb'):
            f = line[bank]
            if f is None or not enabled(f):
                continue
            node = period - f['carry']
            write = f.get('write', False)
            if bank == 'tb1':
                f = dict(f, scale=f['scale'])
            name = bank if bank != 'sb' else 'sb%d' % (node % 4)
            if write and bank == 'tb0' and not self.cond(f['cond'], node):
                continue
            if bank == 'tb0' and not write and self.cond(f['cond'], node) and f['cond'] != 0:
                address = (f['warm_base'] + [0, 6 * node, 2 * node, 0][f['scale']]) & 0xFF
            else:
                address = self.address(dict(f, scale=3 if bank == 'sb' else f['scale']), node)
            value = 0
            if write:
                src = f['data']
                value = [self.due(cycle, 'add'), self.due(cycle, 'mul'), self.mem['tb0'].data][src]
                if value is None:
                    self.err('cycle %d: write data %d empty' % (cycle, src))
                    value = 0
            self.claim(name, cycle, 'scalar')
            self.mem[name].request(cycle, write, address, value)

    def end_of_cycle(self, cycle):
        for f in [f for f in self.flight if f[0] == cycle]:
            due, unit, value, write, dest, check, side = f
            if unit in ('mul', 'add') and write:
                self.scratch[dest] = value
            if check and not fp32.is_finite(value):
                self.nonfinite += 1
            if side:
                self.side[side[0]] = side[1]
        self.flight = [f for f in self.flight if f[0] > cycle]
        for m in self.mem.values():
            m.end_of_cycle(cycle)

    # Lanes 0 to 2 and the hub, at micro-operation level
    def lane_issue(self, cycle, line, stage, node, column, table):
        """A lane line in the lane micro-instruction register at `cycle`."""
        if line is None:
            return
        ev = dict(line)
        ev['u0'] = cycle + 4
        ev['stage'] = stage
        ev['node'] = node
        ev['column'] = column if line['label_column'] is None else line['label_column']
        ev['pattern_column'] = column
        ev['table'] = table
        ev['operand_cycle'] = cycle + 2
        if ev['op'] == 'MAC' and ev['b'] == 'BANK':
            ev['read_word'] = LP.bank_read_word(line, stage, column)
        if ev['wr_bank']:
            ev['write_word'] = LP.column_word(line['bwaddr'], column)
        ev['ra'] = LP.column_register(line['ra'], column)
        ev['rb'] = LP.column_register(line['rb'], column)
        ev['wd'] = LP.column_register(line['wd'], column)
        for reg, used in ((ev['ra'], ev['a'] == 'RF'), (ev['rb'], ev['b'] == 'RF'),
                          (ev['wd'], ev['wr_rf'] or ev['op'] == 'LOAD')):
            if used and not 0 <= reg < 16:
                self.err('cycle %d: register %d outside the file' % (cycle, reg))
        self.lane_events.append(ev)

    def lane_operand(self, cycle):
        for ev in self.lane_events:
            if ev['operand_cycle'] != cycle or ev['operand'] is None:
                continue
            kind, name = ev['operand']
            stage = ev['stage']
            if kind == 'c':
                value = {'ZERO': 0, 'ONE': fp32.ONE, 'KF': self.cfg['TIRE_KF'], 'JF': self.cfg['TIRE_JF'],
                         'STEP': self.cfg[{1: 'STEP_H2', 2: 'STEP_H2', 3: 'STEP_H'}.get(stage, 'STEP_H')],
                         'WEIGHT': self.cfg[{1: 'STEP_H6', 2: 'STEP_H3', 3: 'STEP_H3', 4: 'STEP_H6'}.get(stage, 'STEP_H6')]}[name]
            else:
                value = self.scratch[ev['table'][(stage, name)]]
                if kind == '-':
                    value ^= SB
                want = self.expect_j(ev['node'], stage, name, kind == '-')
                self.lane_operand_checks += 1
                if canon(value) != canon(want):
                    self.err('node %d stage %d entry %s%s: %08x, model %08x' %
                             (ev['node'], stage, kind, name, value, want))
            ev['value'] = value

    def version(self, ev, when):
        node, stage = ev['node'], ev['stage']
        if when == 'cur':
            return (node, stage)
        if when == 'prev':
            return (node, stage - 1)
        return (node, stage + 1) if stage < 4 else (node + 1, 1)

    def resolve(self, ev, label):
        """Concrete contents that a label names for this operation."""
        if label is None:
            return None
        kind = label[0]
        column = ev['column']
        if kind == 'T' and label[2] == 'prev' and ev['stage'] == 1:
            return ('I', label[1], column)
        if kind in ('S', 'K', 'T'):
            return (kind, label[1], column) + self.version(ev, label[2])
        if kind == 'I':
            return ('I', label[1], column)
        return label

    def check_holds(self, cycle, lane, place, held, ev, label):
        want = self.resolve(ev, label)
        self.register_map_checks += 1
        if held != want:
            self.err('cycle %d: lane %d %s holds %s, node %d stage %d column %d wants %s' %
                     (cycle, lane, place, held, ev['node'], ev['stage'], ev['column'], want))

    def lane_step(self, cycle):
        writes_now = [ev for ev in self.lane_events if ev['u0'] + 8 == cycle and ev['op'] == 'MAC' and ev['last']]

        # Bank reads leave from the hub's column register, one cycle ahead of U0
        for ev in self.lane_events:
            if ev['u0'] - 1 != cycle or ev['op'] != 'MAC' or ev['b'] != 'BANK':
                continue
            bank = ev['read_word'] >> 8
            self.bank_reads += 1
            for w in writes_now:
                if w['wr_bank'] and (w['write_word'] >> 8) == bank:
                    self.err('cycle %d: bank %d read for U0 in %d and written by U0 of %d' %
                             (cycle, bank, ev['u0'], w['u0']))
            for lane in LP.SENSITIVITY_LANES:
                if (ev['mask'] >> lane) & 1:
                    ev.setdefault('bank_word', {})[lane] = self.lanes[lane]['bank'][ev['read_word']]

        for ev in self.lane_events:
            if ev['u0'] + 2 != cycle:
                continue
            if ev['mask'] & ~LP.MASK:
                self.err('cycle %d: operation for an idle lane' % cycle)
            for lane in LP.SENSITIVITY_LANES:
                if not (ev['mask'] >> lane) & 1:
                    continue
                st = self.lanes[lane]
                if ev['op'] == 'LOAD':
                    st.setdefault('rf_next', []).append((ev['wd'], (ev['value'], self.resolve(ev, ev['label']))))
                    continue
                for reg in ([ev['ra']] if ev['a'] == 'RF' else []) + ([ev['rb']] if ev['b'] == 'RF' else []):
                    if any(w['wr_rf'] and w['wd'] == reg and (w['mask'] >> lane) & 1 for w in writes_now):
                        self.err('cycle %d: lane %d reads r%d as it is written' % (cycle, lane, reg))
                    if any(w['op'] == 'LOAD' and w['u0'] + 2 == cycle and w['wd'] == reg and (w['mask'] >> lane) & 1
                           for w in self.lane_events):
                        self.err('cycle %d: lane %d reads r%d as it is loaded' % (cycle, lane, reg))
                if ev['a'] == 'RF':
                    a, held = st['rf'][ev['ra']]
                    self.check_holds(cycle, lane, 'r%d' % ev['ra'], held, ev, ev['expect_a'])
                else:
                    a = {'OPND': ev.get('value'), 'ONE': fp32.ONE}[ev['a']]
                if ev['b'] == 'RF':
                    b, held = st['rf'][ev['rb']]
                    self.check_holds(cycle, lane, 'r%d' % ev['rb'], held, ev, ev['expect_b'])
                elif ev['b'] == 'BANK':
                    b, held = ev['bank_word'][lane]
                    self.check_holds(cycle, lane, 'word %03x' % ev['read_word'], held, ev, ev['expect_b'])
                else:
                    b = fp32.ONE
                prod = fp32.mul(a, b)
                sums = st.setdefault('sums', {})
                if ev['first']:
                    total = fp32.add(prod, fp32.NEG_ZERO)
                else:
                    prev = sums.get(ev['u0'] - 3)
                    if prev is None or prev[1]:
                        self.err('cycle %d: lane %d term without its sum' % (cycle, lane))
                        prev = (0, True)
                    total = fp32.add(prev[0], prod)
                sums[ev['u0']] = (total, ev['last'])
                ev.setdefault('result', {})[lane] = total

        # finished sums at the end of this cycle
        for ev in writes_now:
            for lane in LP.SENSITIVITY_LANES:
                if not (ev['mask'] >> lane) & 1:
                    continue
                st = self.lanes[lane]
                value = ev['result'][lane]
                label = self.resolve(ev, ev['label'])
                if ev['wr_rf']:
                    st.setdefault('rf_next', []).append((ev['wd'], (value, label)))
                if ev['wr_bank']:
                    st['bank'][ev['write_word']] = (value, label)
                if ev['to_hub']:
                    self.queues[lane].append((cycle, ev['node'], ev['row'], ev['pattern_column'], value))
                    self.queue_most = max(self.queue_most, len(self.queues[lane]))
                    if len(self.queues[lane]) > RESULT_QUEUE:
                        self.err('cycle %d: lane %d queue overflow' % (cycle, lane))
        for lane in LP.SENSITIVITY_LANES:
            st = self.lanes[lane]
            for reg, entry in st.pop('rf_next', []):
                st['rf'][reg] = entry
        self.lane_events = [ev for ev in self.lane_events if ev['u0'] + 8 >= cycle]

    def hub_step(self, cycle):
        for lane in LP.SENSITIVITY_LANES:
            q = self.queues[lane]
            if q and q[0][0] < cycle:
                pushed, node, row, column, value = q.pop(0)
                offset = total_offset(lane, column, row)
                bank = 'sb%d' % (node % 4)
                self.claim(bank, cycle + 1, 'hub')
                self.mem[bank].request(cycle + 1, True, 50 * (node // 4) + offset, value)
                self.hub_count += 1
                break


def total_offset(lane, column, row):
    """Record offset of a lane total: A_k column j at 4i + (j - 2), B_k column j - 6 at 24 + 2i + (j - 6)."""
    j = LP.column_of(lane, column)
    if j < 6:
        return 4 * row + j - 2
    return 24 + 2 * row + j - 6
