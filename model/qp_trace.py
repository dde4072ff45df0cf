"""QP unit results that the engine model does not keep: both y copies and the stage's flags."""

import fp32
from fp32 import add, mul, neg, dot, ONE
from nmpc_model import LANES, NV, NX, clamp


# Stage schedule, in cycles after the start pulse's cycle minus one
FIRST_PASS_BEAT = 24
PASS_BEATS = 41
RESULT_DELAY = 134
PRODUCT = 6
SUM = 9
DIFFERENCE = 13
MOMENTUM = 17
Y_NEW = 20
DS0_SUM = 13


def start_entry(element):
    """Cycle in which start element `element` enters the stage."""
    return 3 * element + 2


def qp_entry(iteration, row):
    """Cycle in which the gradient of `row` in `iteration` enters the stage.

    The hub hands over one sum a beat from the lowest lane with a waiting sum,
    so the rows of a pass enter lane by lane.
    """
    lane = row % LANES
    group = row // LANES
    second = group >= 3
    index = 2 * lane + group - 3 if second else 3 * lane + group
    beat = FIRST_PASS_BEAT + PASS_BEATS * (2 * iteration + int(second))
    return 3 * beat + RESULT_DELAY + 3 * index


def offset(hess, g0, uvec):
    """g0'[c] as the OFFSET phase writes it."""
    return [dot([(hess[c][r], neg(uvec[r])) for r in range(NV)] + [(g0[c], ONE)])
            for c in range(NV)]


def feedback(hess, fmap, g0p, s0, uvec, x_meas, cfg):
    """Feedback phase with every word it writes.

    Returns ds0, g, z (final), y copies 0 and 1 (None where never written),
    whether any scalar result of the unit is not finite, and the cycles in
    which the unit's nonfinite output is high. Lane sums are not counted,
    because the lanes check them.
    """
    pulses = set()

    def see(value, cycle):
        if not fp32.is_finite(value):
            pulses.add(cycle + 1)
        return value

    lo = [cfg["STEER_MIN"], cfg["ACCEL_MIN"]]
    hi = [cfg["STEER_MAX"], cfg["ACCEL_MAX"]]
    step = neg(cfg["QP_STEP"])
    beta = cfg["QP_BETA"]
    iters = cfg["QP_ITERS"] & 0xFF

    ds0 = [see(add(x_meas[i], neg(s0[i])), start_entry(i) + DS0_SUM) for i in range(NX)]
    grad0 = [dot([(ONE, g0p[c])] + [(fmap[c][i], ds0[i]) for i in range(NX)]) for c in range(NV)]

    z = [clamp(uvec[c], lo[c % 2], hi[c % 2]) for c in range(NV)]
    y = list(z)
    copies = [list(y), None]
    for n in range(iters):
        grad = [dot([(hess[c][r], y[r]) for r in range(NV)] + [(grad0[c], ONE)]) for c in range(NV)]
        z_new = []
        y_new = []
        for c in range(NV):
            a = qp_entry(n, c)
            t = see(add(y[c], see(mul(step, grad[c]), a + PRODUCT)), a + SUM)
            zc = see(clamp(t, lo[c % 2], hi[c % 2]), a + SUM)
            dz = see(add(zc, neg(z[c])), a + DIFFERENCE)
            yc = see(add(zc, see(mul(beta, dz), a + MOMENTUM)), a + Y_NEW)
            z_new.append(zc)
            y_new.append(yc)
        z, y = z_new, y_new
        copies[(n + 1) % 2] = list(y)
    return {"ds0": ds0, "g": grad0, "z": z, "y_copies": copies, "nonfinite": bool(pulses),
            "pulses": sorted(pulses)}
