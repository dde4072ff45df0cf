"""Turn schedules into ROM lines in the RTL's field layout."""

import graph
import lanes
from graph import Val, Mem

SOURCES = ['BYPASS_MUL', 'BYPASS_ADD', 'TB0_DATA', 'TB1_DATA', 'SB_DATA',
           'ZERO', 'NEG_ZERO', 'ONE', 'TWO_OVER_PI', 'ROUND_MAGIC', 'NEG_ROUND_MAGIC',
           'NEG_PIO2_HI', 'NEG_PIO2_LO', 'SIN_C3', 'SIN_C5', 'SIN_C7', 'SIN_C9',
           'COS_C2', 'COS_C4', 'COS_C6', 'COS_C8', 'RECIP_C0', 'RECIP_C1',
           'STEP_H', 'STEP_H2', 'STEP_H3', 'STEP_H6', 'TIRE_KF', 'TIRE_KR', 'TIRE_JF', 'TIRE_JR',
           'AXLE_LF', 'AXLE_LR', 'V_MIN', 'WEIGHT_R0', 'WEIGHT_R1',
           'WNODE0', 'WNODE1', 'WNODE2', 'WNODE3', 'WNODE4', 'WNODE5',
           'XMEAS0', 'XMEAS1', 'XMEAS2', 'XMEAS3', 'XMEAS4', 'XMEAS5']
SOURCE_CODE = {name: 64 + k for k, name in enumerate(SOURCES)}
assert max(SOURCE_CODE.values()) < 128

COND = {'ALWAYS': 0, 'ROLLOUT': 1, 'ROLLOUT_FIRST': 2, 'NOT_FIRST': 3}
SCALE = {'NONE': 0, 'SIX': 1, 'TWO': 2, 'RECORD': 3}

# (base, warm base, scale, warm condition) of each address kind
TB0_MODEL = {'X0': (0, 206, 'SIX', 'ROLLOUT_FIRST'), 'UK': (126, 212, 'TWO', 'ROLLOUT'),
             'SNEXT': (6, 6, 'SIX', 'ALWAYS'), 'S0COPY': (0, 0, 'SIX', 'ALWAYS'),
             'UCOPY': (126, 126, 'TWO', 'ALWAYS'), 'PHI': (6, 6, 'SIX', 'ALWAYS')}
TB0_EXPAND = {'Z': (166, 166, 'TWO', 'ALWAYS'), 'UK': (126, 126, 'TWO', 'ALWAYS'),
              'UPREV': (124, 124, 'TWO', 'ALWAYS'), 'SNEXT': (6, 6, 'SIX', 'ALWAYS'),
              'SCUR': (0, 0, 'SIX', 'ALWAYS'), 'S0': (0, 0, 'NONE', 'ALWAYS')}
TB1 = {'XREF': (0, 'SIX'), 'UREF': (120, 'TWO')}

BIT_FUNC = {'MOVE': 0, 'MAXABS': 1, 'MANT': 2, 'RESCALE': 3, 'SELSIN': 4, 'SELCOS': 5}

LANE_CONST = {'ZERO': 16, 'ONE': 17, 'KF': 18, 'JF': 19, 'STEP': 20, 'WEIGHT': 21}
ENTRIES = ['F0', 'F1', 'COS', 'SIN', 'R', 'VY', 'J43', 'J44', 'J45', 'J53', 'J54', 'J55']


def empty_line():
    return {'mul': None, 'add': None, 'tb0': None, 'tb1': None, 'sb': None, 'lane': None, 'lane_port': None}


class Rom:
    def __init__(self, length):
        self.lines = [empty_line() for _ in range(length)]

    def put(self, t, P, field, value):
        line = self.lines[t % P]
        if line[field] is not None:
            raise RuntimeError('line %d field %s taken' % (t % P, field))
        value['carry'] = t // P
        assert value['carry'] in (0, 1), (t, P, field)
        line[field] = value


def operand(op, x, negate, where, carried):
    if isinstance(x, Val):
        if x.op is None:
            return (negate, where[carried[x]])
        if op.t == x.op.t + x.op.lat:
            return (negate, SOURCE_CODE['BYPASS_' + ('MUL' if x.op.kind == 'mul' else 'ADD')])
        return (negate, where[x])
    if isinstance(x, Mem):
        return (negate, SOURCE_CODE[{'tb0': 'TB0_DATA', 'tb1': 'TB1_DATA', 'sb': 'SB_DATA'}[x.bank]])
    return (negate, SOURCE_CODE[x])


def is_const(x):
    return isinstance(x, str)


def fill(rom, ops, P, where, side_where, tb0_kinds, carried=None):
    carried = carried or {}
    for op in ops:
        (pa, xa, na), (pb, xb, nb) = op.ops
        if op.kind in ('mul', 'add') and is_const(xa) and not is_const(xb):
            xa, na, xb, nb = xb, nb, xa, na
        a = operand(op, xa, na, where, carried)
        b = operand(op, xb, nb, where, carried)
        dest = where.get(op.out)
        field = dict(a=a, b=b, write=dest is not None, dest=dest or 0, check=op.check, name=op.name)
        if op.kind == 'mul':
            rom.put(op.t, P, 'mul', field)
        else:
            field.update(bit=op.kind == 'bit', func=BIT_FUNC.get(op.func, 0),
                         side_write=op.side_out is not None, side_read=op.side_in is not None,
                         side=side_where.get(op.side_out or op.side_in, 0))
            rom.put(op.t, P, 'add', field)
        # fused reads
        for x in (xa, xb):
            if isinstance(x, Mem):
                if x.bank == 'tb0':
                    base, warm, scale, cond = tb0_kinds[x.kind]
                    rom.put(op.t - 3, P, 'tb0', dict(write=False, cond=COND[cond], data=0, scale=SCALE[scale],
                                                     base=base + x.offset, warm_base=warm + x.offset,
                                                     name=op.name))
                elif x.bank == 'tb1':
                    base, scale = TB1[x.kind]
                    rom.put(op.t - 3, P, 'tb1', dict(scale=SCALE[scale], base=base + x.offset, name=op.name))
                else:
                    rom.put(op.t - 3, P, 'sb', dict(write=False, data=0, base=x.offset, name=op.name))
        for st in op.stores:
            when = {'out': op.t + op.lat, 'tb0': op.t}[st.src]
            data = {'out': 'MUL' if op.kind == 'mul' else 'ADD', 'tb0': 'TB0'}[st.src]
            data = {'ADD': 0, 'MUL': 1, 'TB0': 2}[data]
            if st.bank == 'tb0':
                base, warm, scale, _ = tb0_kinds[st.kind]
                rom.put(when, P, 'tb0', dict(write=True, cond=COND[st.cond], data=data, scale=SCALE[scale],
                                             base=base + st.offset, warm_base=warm + st.offset,
                                             name=op.name + ' to ' + st.kind.lower()))
            else:
                rom.put(when, P, 'sb', dict(write=True, data=data, base=st.offset, name=op.name))


def model_rom(plan):
    P = plan['P']
    g = plan['g']
    rom = Rom(P)
    fill(rom, g.ops, P, plan['where'], plan['side_where'], TB0_MODEL)
    for s, start in plan['L'].items():
        rom.put(start - 2, P, 'lane', dict(stage=s, name='stage %d' % s))
    table = {}
    for s in (1, 2, 3, 4):
        for e in ENTRIES:
            val = g.jents[s][e]
            table[(s, e)] = plan['where'].get(val)
    # the lanes read through whichever operand port the line leaves free
    for s in (1, 2, 3, 4):
        for e in ENTRIES:
            for read in g.jents[s][e].lane_reads:
                line = rom.lines[read % P]
                if line['lane_port'] is not None:
                    continue
                busy = set()
                for unit, base in (('mul', 0), ('add', 2)):
                    f = line[unit]
                    if f:
                        for k, o in enumerate((f['a'], f['b'])):
                            if o[1] < 64:
                                busy.add(base + k)
                free = [k for k in (3, 1, 2, 0) if k not in busy]
                if not free:
                    raise RuntimeError('no read port for the lanes at line %d' % (read % P))
                line['lane_port'] = free[0]
    return rom, table


def expand_rom(plan):
    P = plan['P']
    g = plan['g']
    carried = {g.ds_in[i]: g.ds_out[i] for i in range(6)}
    rom = Rom(P)
    fill(rom, g.ops, P, plan['where'], {}, TB0_EXPAND, carried)
    pro = plan['pro']
    # prologue results go straight into the carried words
    where = dict(plan['where'])
    for i in range(6):
        where[pro.ds[i]] = plan['where'][g.ds_out[i]]
    length = max(op.t + op.lat for op in pro.ops) + 1
    prologue = Rom(length)
    fill(prologue, pro.ops, 10 ** 6, where, {}, TB0_EXPAND)
    # the last node's state and inputs are kept twice: copy s_19 to s_20 and u_18 to u_19
    words = [(114 + i, 120 + i) for i in range(6)] + [(162, 164), (163, 165)]
    epilogue = Rom(2 * len(words) + 2)
    for c, (source, target) in enumerate(words):
        epilogue.put(2 * c, 10 ** 6, 'tb0', dict(write=False, cond=0, data=0, scale=0, base=source,
                                                 warm_base=source, name='copy %d' % source))
        epilogue.put(2 * c + 3, 10 ** 6, 'tb0', dict(write=True, cond=0, data=2, scale=0, base=target,
                                                     warm_base=target, name='to %d' % target))
    return rom, prologue, epilogue


def lane_rom():
    """INIT, UPDATE and FINAL patterns, one after the other: lines and {name: (start, length)}."""
    out = []
    starts = {}
    for name, (lines, length) in (('INIT', lanes.init_pattern()), ('UPDATE', lanes.update_pattern()),
                                  ('FINAL', lanes.final_pattern())):
        starts[name] = (len(out), length)
        for o in range(length):
            out.append(dict(lines[o]) if o in lines else None)
    return out, starts
