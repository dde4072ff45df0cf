"""Bit-exact reference model of the Palila-NMPC engine.

Every value is a binary32 bit pattern and every operation goes through
model/fp32.py, in the order that the specification gives. A lane dot product
is fp32.dot over its terms in index order. The model follows the engine's
phases: preparation (model evaluation with sensitivities, then condensing),
feedback (gradient and fast-gradient QP) and expansion with the shift.
"""

import fp32
from fp32 import add, mul, neg, fabs, dot, from_float as F, ONE, NEG_ZERO, POS_ZERO, QNAN

NODES = 20
NX = 6
NU = 2
NV = NODES * NU
LANES = 4

# Register addresses
REG = {
    "CONTROL": 0x00, "STEP_H": 0x01, "STEP_H2": 0x02, "STEP_H3": 0x03, "STEP_H6": 0x04,
    "TIRE_KF": 0x05, "TIRE_KR": 0x06, "TIRE_JF": 0x07, "TIRE_JR": 0x08,
    "AXLE_LF": 0x09, "AXLE_LR": 0x0A, "V_MIN": 0x0B,
    "WEIGHT_Q0": 0x0C, "WEIGHT_Q1": 0x0D, "WEIGHT_Q2": 0x0E, "WEIGHT_Q3": 0x0F,
    "WEIGHT_Q4": 0x10, "WEIGHT_Q5": 0x11,
    "WEIGHT_P0": 0x12, "WEIGHT_P1": 0x13, "WEIGHT_P2": 0x14, "WEIGHT_P3": 0x15,
    "WEIGHT_P4": 0x16, "WEIGHT_P5": 0x17,
    "WEIGHT_R0": 0x18, "WEIGHT_R1": 0x19,
    "STEER_MIN": 0x1A, "STEER_MAX": 0x1B, "ACCEL_MIN": 0x1C, "ACCEL_MAX": 0x1D,
    "QP_STEP": 0x1E, "QP_BETA": 0x1F, "QP_ITERS": 0x20,
}

# Special-function constants
TWO_OVER_PI = F(0.6366197723675814)
ROUND_MAGIC = F(12582912.0)
NEG_PIO2_HI = F(-1.5703125)
NEG_PIO2_LO = F(-(1.5707963267948966 - 1.5703125))
SIN_C3 = F(-1.0 / 6.0)
SIN_C5 = F(1.0 / 120.0)
SIN_C7 = F(-1.0 / 5040.0)
SIN_C9 = F(1.0 / 362880.0)
COS_C2 = F(-0.5)
COS_C4 = F(1.0 / 24.0)
COS_C6 = F(-1.0 / 720.0)
COS_C8 = F(1.0 / 40320.0)
RECIP_C0 = F(48.0 / 17.0)
RECIP_C1 = F(-32.0 / 17.0)


class Flags:
    """Sticky record of non-finite results, cleared at each preparation start."""

    def __init__(self):
        self.nonfinite = False

    def see(self, value):
        if not fp32.is_finite(value):
            self.nonfinite = True
        return value


FLAGS = Flags()


def lane_dot(pairs):
    return FLAGS.see(dot(pairs))


def s_add(a, b):
    return FLAGS.see(add(a, b))


def s_mul(a, b):
    return FLAGS.see(mul(a, b))


# Bit-field operations of the model evaluator

def bit_max_positive(a, b):
    """Larger of two non-negative values; a NaN input gives NaN."""
    if fp32.is_nan(a) or fp32.is_nan(b):
        return QNAN
    return a if a >= b else b


def bit_mantissa(a):
    """Same significand, exponent set so that the value lies in [0.5, 1)."""
    return (a & 0x7FFFFF) | (126 << 23)


def bit_rescale(y, x):
    """y * 2^(126 - exp(x)) by exponent arithmetic, flushed below 2^-126."""
    biased = ((y >> 23) & 0xFF) + 126 - ((x >> 23) & 0xFF)
    if biased <= 0:
        return y & 0x80000000
    if biased >= 255:
        return (y & 0x80000000) | fp32.POS_INF
    return (y & 0x807FFFFF) | (biased << 23)


def recip_clamped(vx, vmin):
    """1 / (sign(vx) * max(|vx|, vmin))."""
    mag = bit_max_positive(fabs(vx), vmin)
    m = bit_mantissa(mag)
    y = s_add(RECIP_C0, s_mul(RECIP_C1, m))
    for _ in range(3):
        t = s_mul(m, y)
        e = s_add(ONE, neg(t))
        y = s_add(y, s_mul(y, e))
    r = bit_rescale(y, mag) | (vx & 0x80000000)
    return QNAN if fp32.is_nan(vx) else r


def sincos(psi):
    """(sin, cos) by range reduction to [-pi/4, pi/4] and two polynomials."""
    t = s_mul(psi, TWO_OVER_PI)
    big = s_add(t, ROUND_MAGIC)
    quadrant = big & 3
    n = s_add(big, neg(ROUND_MAGIC))
    r = s_add(psi, s_mul(n, NEG_PIO2_HI))
    r = s_add(r, s_mul(n, NEG_PIO2_LO))
    r2 = s_mul(r, r)
    ps = SIN_C9
    for c in (SIN_C7, SIN_C5, SIN_C3):
        ps = s_add(c, s_mul(r2, ps))
    r3 = s_mul(r, r2)
    sr = s_add(r, s_mul(r3, ps))
    pc = COS_C8
    for c in (COS_C6, COS_C4, COS_C2):
        pc = s_add(c, s_mul(r2, pc))
    cr = s_add(ONE, s_mul(r2, pc))
    if not fp32.is_finite(psi):
        return QNAN, QNAN
    if quadrant == 0:
        return sr, cr
    if quadrant == 1:
        return cr, neg(sr)
    if quadrant == 2:
        return neg(sr), neg(cr)
    return neg(cr), sr


def rhs_jacobian(x, u, cfg):
    """Right-hand side f (6) and the 6x8 Jacobian [df/dx | df/du]."""
    px, py, psi, vx, vy, r = x
    delta, accel = u
    kf, kr, jf, jr = cfg["TIRE_KF"], cfg["TIRE_KR"], cfg["TIRE_JF"], cfg["TIRE_JR"]
    lf, lr, vmin = cfg["AXLE_LF"], cfg["AXLE_LR"], cfg["V_MIN"]

    s, c = sincos(psi)
    ivx = recip_clamped(vx, vmin)

    # slip angles
    tf = s_mul(s_add(vy, s_mul(lf, r)), ivx)
    tr = s_mul(s_add(s_mul(lr, r), neg(vy)), ivx)
    af = s_add(delta, neg(tf))
    ar = tr

    # right-hand side
    f0 = s_add(s_mul(vx, c), neg(s_mul(vy, s)))
    f1 = s_add(s_mul(vx, s), s_mul(vy, c))
    f2 = r
    f3 = s_add(accel, s_mul(vy, r))
    f4 = s_add(s_add(s_mul(kf, af), s_mul(kr, ar)), neg(s_mul(vx, r)))
    f5 = s_add(s_mul(jf, af), neg(s_mul(jr, ar)))

    # slip-angle derivatives
    daf_dvx = s_mul(tf, ivx)
    dar_dvx = neg(s_mul(tr, ivx))
    daf_dvy = neg(ivx)
    dar_dvy = neg(ivx)
    daf_dr = neg(s_mul(lf, ivx))
    dar_dr = s_mul(lr, ivx)

    j43 = s_add(s_add(s_mul(kf, daf_dvx), s_mul(kr, dar_dvx)), neg(r))
    j44 = s_add(s_mul(kf, daf_dvy), s_mul(kr, dar_dvy))
    j45 = s_add(s_add(s_mul(kf, daf_dr), s_mul(kr, dar_dr)), neg(vx))
    j53 = s_add(s_mul(jf, daf_dvx), neg(s_mul(jr, dar_dvx)))
    j54 = s_add(s_mul(jf, daf_dvy), neg(s_mul(jr, dar_dvy)))
    j55 = s_add(s_mul(jf, daf_dr), neg(s_mul(jr, dar_dr)))

    z = POS_ZERO
    jac = [
        [z, z, neg(f1), c, neg(s), z, z, z],
        [z, z, f0, s, c, z, z, z],
        [z, z, z, z, z, ONE, z, z],
        [z, z, z, z, r, vy, z, ONE],
        [z, z, z, j43, j44, j45, kf, z],
        [z, z, z, j53, j54, j55, jf, z],
    ]
    return [f0, f1, f2, f3, f4, f5], jac


# Lanes of the model phase: columns 2 to 7 of the augmented 8x8 sensitivity
SENS_COLUMNS = range(2, 8)


def integrate_node(x0, u, cfg):
    """One Runge-Kutta step with forward sensitivities.

    Returns phi (6), A (6x6, columns 0 and 1 are the identity by structure)
    and B (6x2).
    """
    h, h2, h3, h6 = cfg["STEP_H"], cfg["STEP_H2"], cfg["STEP_H3"], cfg["STEP_H6"]

    # scalar state stages
    f1, j1 = rhs_jacobian(x0, u, cfg)
    x2 = [s_add(x0[i], s_mul(h2, f1[i])) for i in range(NX)]
    f2, j2 = rhs_jacobian(x2, u, cfg)
    x3 = [s_add(x0[i], s_mul(h2, f2[i])) for i in range(NX)]
    f3, j3 = rhs_jacobian(x3, u, cfg)
    x4 = [s_add(x0[i], s_mul(h, f3[i])) for i in range(NX)]
    f4, j4 = rhs_jacobian(x4, u, cfg)
    phi = []
    for i in range(NX):
        acc = s_add(x0[i], s_mul(h6, f1[i]))
        acc = s_add(acc, s_mul(h3, f2[i]))
        acc = s_add(acc, s_mul(h3, f3[i]))
        acc = s_add(acc, s_mul(h6, f4[i]))
        phi.append(acc)

    # lane j holds column j of the augmented sensitivity (rows 6 and 7 select the inputs)
    identity = {j: [ONE if i == j else POS_ZERO for i in range(8)] for j in SENS_COLUMNS}
    sens = {j: list(identity[j]) for j in SENS_COLUMNS}
    total = {}
    coeffs = [(h6, h2), (h3, h2), (h3, h), (h6, None)]
    for stage, jac in enumerate((j1, j2, j3, j4)):
        weight, step = coeffs[stage]
        for j in SENS_COLUMNS:
            k = [lane_dot([(jac[i][m], sens[j][m]) for m in range(2, 8)]) for i in range(NX)]
            if stage == 0:
                total[j] = [lane_dot([(ONE, identity[j][i]), (weight, k[i])]) for i in range(NX)]
            else:
                total[j] = [lane_dot([(ONE, total[j][i]), (weight, k[i])]) for i in range(NX)]
            if step is not None:
                for i in range(2, NX):
                    sens[j][i] = lane_dot([(ONE, identity[j][i]), (step, k[i])])
    a_matrix = [[ONE if i == m else POS_ZERO for m in range(NX)] for i in range(NX)]
    b_matrix = [[POS_ZERO, POS_ZERO] for _ in range(NX)]
    for i in range(NX):
        for m in range(2, 6):
            a_matrix[i][m] = total[m][i]
        b_matrix[i][0] = total[6][i]
        b_matrix[i][1] = total[7][i]
    return phi, a_matrix, b_matrix


class Engine:
    """Engine state kept in the memories between steps."""

    def __init__(self, cfg, xref, uref, warm_state, warm_inputs):
        self.cfg = dict(cfg)
        self.xref = [list(row) for row in xref]          # nodes 1..20 at index k-1
        self.uref = [list(row) for row in uref]          # nodes 0..19
        self.warm_state = list(warm_state)
        self.warm_inputs = [list(row) for row in warm_inputs]
        self.states = None                               # s_0..s_20
        self.inputs = None                               # u_0..u_19
        self.rollout = True
        self.prep = None

    # configuration of a preparation and a step
    def weights(self, k):
        prefix = "WEIGHT_P" if k == NODES else "WEIGHT_Q"
        return [self.prep_cfg[prefix + str(i)] for i in range(NX)]

    def prepare(self):
        """Model evaluation, condensing and the gradient offset of a preparation."""
        FLAGS.nonfinite = False
        self.prep_cfg = dict(self.cfg)
        cfg = self.prep_cfg
        if self.rollout:
            self.states = [list(self.warm_state)] + [None] * NODES
            self.inputs = [list(row) for row in self.warm_inputs]

        # model phase, node by node
        a_list, b_list, d_list, vres, rho = [], [], [], [None] * (NODES + 1), []
        r_weight = [cfg["WEIGHT_R0"], cfg["WEIGHT_R1"]]
        for k in range(NODES):
            phi, a_matrix, b_matrix = integrate_node(self.states[k], self.inputs[k], cfg)
            if self.rollout:
                self.states[k + 1] = list(phi)
            d = [s_add(phi[i], neg(self.states[k + 1][i])) for i in range(NX)]
            w = self.weights(k + 1)
            xr = self.xref[k]
            v = [s_mul(w[i], s_add(self.states[k + 1][i], neg(xr[i]))) for i in range(NX)]
            rh = [s_mul(r_weight[b], s_add(self.inputs[k][b], neg(self.uref[k][b]))) for b in range(NU)]
            a_list.append(a_matrix)
            b_list.append(b_matrix)
            d_list.append(d)
            vres[k + 1] = v
            rho.append(rh)
        self.rollout = False

        # condensing, one column of H per lane and group
        hess = [[None] * NV for _ in range(NV)]
        fmap = [None] * NV
        g0 = [None] * NV
        for c in range(NV):
            hess[c], fmap[c], g0[c] = condense_column(c, a_list, b_list, d_list, vres, rho,
                                                      self.weights, r_weight)

        # gradient offset g0' = g0 - H u
        uvec = [self.inputs[k][b] for k in range(NODES) for b in range(NU)]
        g0p = [lane_dot([(hess[c][r], neg(uvec[r])) for r in range(NV)] + [(g0[c], ONE)])
               for c in range(NV)]
        self.prep = {"A": a_list, "B": b_list, "d": d_list, "H": hess, "F": fmap,
                     "g0": g0, "g0p": g0p, "v": vres, "rho": rho,
                     "failed": FLAGS.nonfinite}
        return self.prep

    def feedback(self, x_meas):
        """Gradient, fast-gradient iterations and the command of one step."""
        step_cfg = dict(self.cfg)
        prep = self.prep
        FLAGS.nonfinite = prep["failed"]
        ds0 = [s_add(x_meas[i], neg(self.states[0][i])) for i in range(NX)]
        grad0 = [lane_dot([(ONE, prep["g0p"][c])] + [(prep["F"][c][i], ds0[i]) for i in range(NX)])
                 for c in range(NV)]
        lo = [step_cfg["STEER_MIN"], step_cfg["ACCEL_MIN"]]
        hi = [step_cfg["STEER_MAX"], step_cfg["ACCEL_MAX"]]
        step = neg(step_cfg["QP_STEP"])
        beta = step_cfg["QP_BETA"]
        iters = step_cfg["QP_ITERS"] & 0xFF
        uvec = [self.inputs[k][b] for k in range(NODES) for b in range(NU)]
        z = [clamp(uvec[c], lo[c % 2], hi[c % 2]) for c in range(NV)]
        y = list(z)
        for _ in range(iters):
            grad = [lane_dot([(prep["H"][c][r], y[r]) for r in range(NV)] + [(grad0[c], ONE)])
                    for c in range(NV)]
            z_new = []
            y_new = []
            for c in range(NV):
                zc = FLAGS.see(clamp(s_add(y[c], s_mul(step, grad[c])), lo[c % 2], hi[c % 2]))
                yc = s_add(zc, s_mul(beta, s_add(zc, neg(z[c]))))
                z_new.append(zc)
                y_new.append(yc)
            z, y = z_new, y_new
        command = (z[0], z[1])
        failed = FLAGS.nonfinite or not all(fp32.is_finite(v) for v in command)
        self.last = {"ds0": ds0, "grad0": grad0, "z": z, "command": command, "failed": failed}
        return command, failed

    def expand_and_shift(self):
        """Input update, state expansion and the shift by one node."""
        prep = self.prep
        z = self.last["z"]
        ds = list(self.last["ds0"])
        new_states = [[s_add(self.states[0][i], ds[i]) for i in range(NX)]]
        new_inputs = []
        for k in range(NODES):
            du = [s_add(z[2 * k + b], neg(self.inputs[k][b])) for b in range(NU)]
            a_matrix, b_matrix, d = prep["A"][k], prep["B"][k], prep["d"][k]
            ds = [s_dot(structural_terms(a_matrix, i, ds)
                        + [(b_matrix[i][b], du[b]) for b in range(NU)]
                        + [(d[i], ONE)]) for i in range(NX)]
            new_states.append([s_add(self.states[k + 1][i], ds[i]) for i in range(NX)])
            new_inputs.append([z[2 * k], z[2 * k + 1]])
        self.states = new_states[1:] + [list(new_states[NODES])]
        self.inputs = new_inputs[1:] + [list(new_inputs[NODES - 1])]

    def fail_recovery(self):
        self.rollout = True


def s_dot(pairs):
    """Dot product on the model evaluator's scalar units, in index order."""
    return FLAGS.see(dot(pairs))


def structural_terms(a_matrix, i, vec):
    """Row i of A times vec, without the structural zeros of columns 0 and 1."""
    terms = [(ONE, vec[i])] if i < 2 else []
    return terms + [(a_matrix[i][m], vec[m]) for m in range(2, NX)]


def clamp(x, lo, hi):
    if fp32.is_nan(x):
        return QNAN
    if less(x, lo):
        x = lo
    if less(hi, x):
        x = hi
    return x


def less(a, b):
    """IEEE less-than on non-NaN patterns (the zeros are equal)."""
    fa = fp32.to_float(a)
    fb = fp32.to_float(b)
    return fa < fb


def condense_column(c, a_list, b_list, d_list, vres, rho, weights, r_weight):
    """Row c of H, F and g0, as lane (c mod 4) computes it in group c div 4.

    The lane runs the whole group's range of nodes, from the group's first
    node 2q on, with input selectors, so that every lane of a group executes
    the same dot products.
    """
    group = c // LANES
    j = c // NU
    a = c % NU
    first = group * (LANES // NU)

    def selector(k):
        return [ONE if (k == j and b == a) else POS_ZERO for b in range(NU)]

    # forward: z_{k+1} = A_k z_k + B_k e (nodes first..19), and the v' chunks of g0
    z = [POS_ZERO] * NX
    history = {}
    gacc = POS_ZERO
    for k in range(first, NODES):
        e = selector(k)
        am, bm = a_list[k], b_list[k]
        new = []
        for i in range(NX):
            terms = structural_terms(am, i, z) + [(bm[i][b], e[b]) for b in range(NU)]
            new.append(lane_dot(terms))
        z = new
        history[k + 1] = z
        v = vres[k + 1]
        gacc = lane_dot([(ONE, gacc)] + [(v[i], z[i]) for i in range(NX)])

    # backward: lambda_k = W_k z_k + A_k' lambda_{k+1}, H entries, d chunks of g0
    w20 = weights(NODES)
    lam = [lane_dot([(w20[i], history[NODES][i])]) for i in range(NX)]
    row = [None] * NV
    for k in range(NODES - 1, -1, -1):
        e = selector(k)
        am, bm, d = a_list[k], b_list[k], d_list[k]
        for b in range(NU):
            row[2 * k + b] = lane_dot([(bm[i][b], lam[i]) for i in range(NX)] + [(r_weight[b], e[b])])
        gacc = lane_dot([(ONE, gacc)] + [(d[i], lam[i]) for i in range(NX)]
                        + [(rho[k][b], e[b]) for b in range(NU)])
        w = weights(k) if k > 0 else None
        new = []
        for i in range(NX):
            terms = []
            if k > first:
                terms.append((w[i], history[k][i]))
            if i < 2:
                terms.append((ONE, lam[i]))
            else:
                terms += [(am[m][i], lam[m]) for m in range(NX)]
            new.append(lane_dot(terms))
        lam = new
    return row, lam, gacc
