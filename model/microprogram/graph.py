"""Op graphs of the model evaluator's node programs."""

LAT = {'mul': 4, 'add': 4, 'bit': 4}


class Val:
    count = 0

    def __init__(self, name):
        self.name = name
        self.op = None
        self.uses = []          # (op, port)
        self.lane_reads = []    # (stage, offset) filled by the lane placement
        Val.count += 1
        self.id = Val.count

    def __repr__(self):
        return self.name


class Side:
    def __init__(self, name):
        self.name = name
        self.op = None
        self.uses = []


def neg(x):
    return ('neg', x)


class Mem:
    def __init__(self, bank, kind, offset):
        self.bank, self.kind, self.offset = bank, kind, offset

    def __repr__(self):
        return '%s:%s+%d' % (self.bank, self.kind, self.offset)


class Store:
    def __init__(self, bank, kind, offset, cond='ALWAYS', src='out'):
        self.bank, self.kind, self.offset, self.cond, self.src = bank, kind, offset, cond, src


class Op:
    def __init__(self, kind, a, b, name, func=None, check=True):
        self.kind = kind
        self.func = func
        self.name = name
        self.check = check
        self.ops = []
        for port, x in (('a', a), ('b', b)):
            negate = False
            if isinstance(x, tuple) and x[0] == 'neg':
                negate, x = True, x[1]
            self.ops.append((port, x, negate))
        self.out = None
        self.side_in = None
        self.side_out = None
        self.stores = []
        self.after = []         # (op, distance): self.t >= op.t + distance
        self.t = None

    @property
    def lat(self):
        return LAT[self.kind]

    def preds(self):
        for _, x, _ in self.ops:
            if isinstance(x, Val) and x.op is not None:
                yield x.op, x.op.lat
        if self.side_in is not None:
            yield self.side_in.op, self.side_in.op.lat
        for op, dist in self.after:
            yield op, dist

    def __repr__(self):
        return self.name


class Graph:
    def __init__(self):
        self.ops = []

    def _op(self, kind, a, b, name, func=None, check=True):
        op = Op(kind, a, b, name, func, check)
        for port, x, _ in op.ops:
            if isinstance(x, Val):
                x.uses.append((op, port))
        v = Val(name)
        v.op = op
        op.out = v
        self.ops.append(op)
        return op

    def mul(self, a, b, name, check=True):
        return self._op('mul', a, b, name, check=check).out

    def add(self, a, b, name, check=True):
        return self._op('add', a, b, name, check=check).out

    def bit(self, func, a, b, name, side_in=None, side_out=None):
        op = self._op('bit', a, b, name, func=func)
        if side_in is not None:
            op.side_in = side_in
            side_in.uses.append(op)
        if side_out is not None:
            op.side_out = side_out
            side_out.op = op
        return op.out

    def last_op(self):
        return self.ops[-1]


STAGE_STEP = {1: 'STEP_H2', 2: 'STEP_H2', 3: 'STEP_H'}
STAGE_WEIGHT = {1: 'STEP_H6', 2: 'STEP_H3', 3: 'STEP_H3', 4: 'STEP_H6'}


def rhs(g, s, x, u):
    """rhs_jacobian of the model for stage s; returns f, J entries."""
    psi, vx, vy, r = x[2], x[3], x[4], x[5]
    delta, accel = u
    p = 's%d_' % s

    # sincos(psi)
    t = g.mul(psi, 'TWO_OVER_PI', p + 't')
    quadrant = Side(p + 'quadrant')
    big = g.add(t, 'ROUND_MAGIC', p + 'big')
    g.last_op().side_out = quadrant
    quadrant.op = g.last_op()
    n = g.add(big, 'NEG_ROUND_MAGIC', p + 'n')
    nh = g.mul(n, 'NEG_PIO2_HI', p + 'nhi')
    r1 = g.add(psi, nh, p + 'r1')
    nl = g.mul(n, 'NEG_PIO2_LO', p + 'nlo')
    rr = g.add(r1, nl, p + 'r')
    r2 = g.mul(rr, rr, p + 'r2')
    ps = 'SIN_C9'
    for c in ('SIN_C7', 'SIN_C5', 'SIN_C3'):
        m = g.mul(r2, ps, p + 'ps_m' + c[-1])
        ps = g.add(m, c, p + 'ps' + c[-1])
    r3 = g.mul(rr, r2, p + 'r3')
    m = g.mul(r3, ps, p + 'r3ps')
    sr = g.add(rr, m, p + 'sr')
    pc = 'COS_C8'
    for c in ('COS_C6', 'COS_C4', 'COS_C2'):
        m = g.mul(r2, pc, p + 'pc_m' + c[-1])
        pc = g.add(m, c, p + 'pc' + c[-1])
    m = g.mul(r2, pc, p + 'r2pc')
    cr = g.add(m, 'ONE', p + 'cr')
    sn = g.bit('SELSIN', sr, cr, p + 'sin', side_in=quadrant)
    cs = g.bit('SELCOS', sr, cr, p + 'cos', side_in=quadrant)

    # recip_clamped(vx)
    speed = Side(p + 'speed')
    mag = g.bit('MAXABS', vx, 'V_MIN', p + 'mag', side_out=speed)
    mm = g.bit('MANT', mag, 'ZERO', p + 'm')
    y = g.add(g.mul(mm, 'RECIP_C1', p + 'c1m'), 'RECIP_C0', p + 'y0')
    for it in range(3):
        tt = g.mul(mm, y, p + 'nt%d' % it)
        e = g.add(neg(tt), 'ONE', p + 'ne%d' % it)
        y = g.add(y, g.mul(y, e, p + 'ny%d' % it), p + 'y%d' % (it + 1))
    ivx = g.bit('RESCALE', y, mag, p + 'ivx', side_in=speed)

    # slip angles
    tf = g.mul(g.add(vy, g.mul(r, 'AXLE_LF', p + 'lfr'), p + 'qf'), ivx, p + 'tf')
    tr = g.mul(g.add(g.mul(r, 'AXLE_LR', p + 'lrr'), neg(vy), p + 'qr'), ivx, p + 'tr')
    af = g.add(delta, neg(tf), p + 'af')
    ar = tr

    # right-hand side
    f0 = g.add(g.mul(vx, cs, p + 'vxc'), neg(g.mul(vy, sn, p + 'vys')), p + 'f0')
    f1 = g.add(g.mul(vx, sn, p + 'vxs'), g.mul(vy, cs, p + 'vyc'), p + 'f1')
    f3 = g.add(accel, g.mul(vy, r, p + 'vyr'), p + 'f3')
    f4a = g.add(g.mul(af, 'TIRE_KF', p + 'kfaf'), g.mul(ar, 'TIRE_KR', p + 'krar'), p + 'f4a')
    f4 = g.add(f4a, neg(g.mul(vx, r, p + 'vxr')), p + 'f4')
    f5 = g.add(g.mul(af, 'TIRE_JF', p + 'jfaf'), neg(g.mul(ar, 'TIRE_JR', p + 'jrar')), p + 'f5')

    # slip-angle derivatives (negations ride on the consumers)
    daf_dvx = g.mul(tf, ivx, p + 'dafdvx')
    nd1 = g.mul(tr, ivx, p + 'nd1')          # dar_dvx = -nd1
    nd2 = g.mul(ivx, 'AXLE_LF', p + 'nd2')   # daf_dr = -nd2
    dar_dr = g.mul(ivx, 'AXLE_LR', p + 'dardr')

    j43 = g.add(g.add(g.mul(daf_dvx, 'TIRE_KF', p + 'm43a'), g.mul(neg(nd1), 'TIRE_KR', p + 'm43b'), p + 'a43'),
                neg(r), p + 'j43')
    j44 = g.add(g.mul(neg(ivx), 'TIRE_KF', p + 'm44a'), g.mul(neg(ivx), 'TIRE_KR', p + 'm44b'), p + 'j44')
    j45 = g.add(g.add(g.mul(neg(nd2), 'TIRE_KF', p + 'm45a'), g.mul(dar_dr, 'TIRE_KR', p + 'm45b'), p + 'a45'),
                neg(vx), p + 'j45')
    j53 = g.add(g.mul(daf_dvx, 'TIRE_JF', p + 'm53a'), neg(g.mul(neg(nd1), 'TIRE_JR', p + 'm53b')), p + 'j53')
    j54 = g.add(g.mul(neg(ivx), 'TIRE_JF', p + 'm54a'), neg(g.mul(neg(ivx), 'TIRE_JR', p + 'm54b')), p + 'j54')
    j55 = g.add(g.mul(neg(nd2), 'TIRE_JF', p + 'm55a'), neg(g.mul(dar_dr, 'TIRE_JR', p + 'm55b')), p + 'j55')

    f = [f0, f1, r, f3, f4, f5]
    jent = {'F0': f0, 'F1': f1, 'COS': cs, 'SIN': sn, 'R': r, 'VY': vy,
            'J43': j43, 'J44': j44, 'J45': j45, 'J53': j53, 'J54': j54, 'J55': j55}
    return f, jent


def model_node():
    """Scalar program of one node of the model phase."""
    g = Graph()
    x0 = []
    for i in range(6):
        v = g.bit('MOVE', Mem('tb0', 'X0', i), 'ZERO', 'x0_%d' % i)
        g.last_op().stores.append(Store('tb0', 'S0COPY', i, 'ROLLOUT_FIRST', 'tb0'))
        x0.append(v)
    u = []
    for b in range(2):
        v = g.bit('MOVE', Mem('tb0', 'UK', b), 'ZERO', 'u_%d' % b)
        g.last_op().stores.append(Store('tb0', 'UCOPY', b, 'ROLLOUT', 'tb0'))
        u.append(v)

    x = x0
    acc = [None] * 6
    jents = {}
    for s in (1, 2, 3, 4):
        f, jents[s] = rhs(g, s, x, u)
        w = STAGE_WEIGHT[s]
        for i in range(6):
            prod = g.mul(f[i], w, 's%d_w%d' % (s, i))
            acc[i] = g.add(x0[i] if s == 1 else acc[i], prod, 's%d_acc%d' % (s, i))
        if s < 4:
            c = STAGE_STEP[s]
            xn = []
            for i in range(6):
                prod = g.mul(f[i], c, 's%d_c%d' % (s, i))
                xn.append(g.add(x0[i], prod, 'x%d_%d' % (s + 1, i)))
            x = xn

    phi = acc
    tails = []
    for i in range(6):
        phi[i].op.stores.append(Store('tb0', 'PHI', i, 'ROLLOUT', 'out'))
        d = g.add(phi[i], neg(Mem('tb0', 'SNEXT', i)), 'd_%d' % i)
        dop = g.last_op()
        dop.after.append((phi[i].op, 8))
        dop.stores.append(Store('sb', 'REC', 36 + i))
        res = g.add(Mem('tb0', 'SNEXT', i), neg(Mem('tb1', 'XREF', i)), 'res_%d' % i)
        g.last_op().after.append((phi[i].op, 8))
        vp = g.mul(res, 'WNODE%d' % i, 'vp_%d' % i)
        g.last_op().stores.append(Store('sb', 'REC', 42 + i))
        tails += [dop]
    for b in range(2):
        res = g.add(u[b], neg(Mem('tb1', 'UREF', b)), 'ures_%d' % b)
        g.mul(res, 'WEIGHT_R%d' % b, 'rho_%d' % b)
        g.last_op().stores.append(Store('sb', 'REC', 48 + b))

    # Dead stage states (positions) have no consumer and no register
    for op in g.ops:
        op.x0 = x0
    g.x0 = x0
    g.phi = phi
    g.jents = jents
    return g


def expand_node():
    """Scalar program of one node of the expansion, with ds carried between nodes."""
    g = Graph()
    # ds_k comes from the previous node (or the prologue); a placeholder value
    ds_in = [Val('ds_in%d' % i) for i in range(6)]
    z = []
    for b in range(2):
        v = g.bit('MOVE', Mem('tb0', 'Z', b), 'ZERO', 'z_%d' % b)
        op = g.last_op()
        op.stores.append(Store('tb0', 'UPREV', b, 'NOT_FIRST', 'tb0'))
        z.append(v)
    du = [g.add(z[b], neg(Mem('tb0', 'UK', b)), 'du_%d' % b) for b in range(2)]
    ds_out = []
    for i in range(6):
        terms = []
        if i < 2:
            terms.append(('ONE', ds_in[i]))
        for m in range(2, 6):
            terms.append((Mem('sb', 'REC', 4 * i + m - 2), ds_in[m]))
        for b in range(2):
            terms.append((Mem('sb', 'REC', 24 + 2 * i + b), du[b]))
        terms.append((Mem('sb', 'REC', 36 + i), 'ONE'))
        acc = None
        for j, (a, b) in enumerate(terms):
            prod = g.mul(a, b, 'e%d_p%d' % (i, j), check=False)
            last = j == len(terms) - 1
            if acc is None:
                acc = g.add(prod, 'NEG_ZERO', 'e%d_a%d' % (i, j), check=last)
            else:
                acc = g.add(acc, prod, 'e%d_a%d' % (i, j), check=last)
        ds_out.append(acc)
        g.add(Mem('tb0', 'SNEXT', i), acc, 'snew_%d' % i)
        op = g.last_op()
        op.stores.append(Store('tb0', 'SCUR', i, 'ALWAYS', 'out'))
    g.ds_in = ds_in
    g.ds_out = ds_out
    return g


def expand_prologue():
    g = Graph()
    # ds0 was already checked in the feedback phase
    ds = [g.add('XMEAS%d' % i, neg(Mem('tb0', 'S0', i)), 'ds0_%d' % i, check=False) for i in range(6)]
    g.ds = ds
    return g
