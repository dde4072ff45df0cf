#!/usr/bin/env python3
"""Accuracy of the reference model against double precision.

Prints one line per bound of the specification's accuracy table and exits 1
if any bound is missed. With --self-test it also shows that a wrong model is
caught: the sine polynomial loses its last coefficient and the check must fail.
"""

import math
import random
import sys

import numpy as np

import fp32
import nmpc_model
import scenario
from nmpc_model import NODES, Engine, integrate_node, recip_clamped, sincos

T = fp32.to_float
F = fp32.from_float

BOUND_SINCOS = 2.0e-7
BOUND_RECIP = 2.0e-7
BOUND_PHI = 5.0e-7
BOUND_CONDENSE = 2.0e-6


def check_sincos():
    worst = 0.0
    for t in np.linspace(-50.0, 50.0, 40001):
        s, c = sincos(F(float(t)))
        ft = T(F(float(t)))
        worst = max(worst, abs(T(s) - math.sin(ft)), abs(T(c) - math.cos(ft)))
    return worst


def check_recip():
    worst = 0.0
    vmin = F(1.0)
    for v in np.linspace(-100.0, 100.0, 40001):
        fv = T(F(float(v)))
        ref = 1.0 / math.copysign(max(abs(fv), 1.0), fv)
        worst = max(worst, abs(T(recip_clamped(F(fv), vmin)) - ref) / abs(ref))
    return worst


def phi_double(x, u):
    h = scenario.STEP

    def f(x):
        px, py, psi, vx, vy, r = x
        vxs = math.copysign(max(abs(vx), scenario.V_MIN), vx)
        af = u[0] - (vy + scenario.AXLE_LF * r) / vxs
        ar = (scenario.AXLE_LR * r - vy) / vxs
        kf = scenario.STIFF_F / scenario.MASS
        kr = scenario.STIFF_R / scenario.MASS
        jf = scenario.AXLE_LF * scenario.STIFF_F / scenario.INERTIA
        jr = scenario.AXLE_LR * scenario.STIFF_R / scenario.INERTIA
        return np.array([vx * math.cos(psi) - vy * math.sin(psi),
                         vx * math.sin(psi) + vy * math.cos(psi),
                         r, u[1] + vy * r, kf * af + kr * ar - vx * r, jf * af - jr * ar])

    k1 = f(x)
    k2 = f(x + h / 2 * k1)
    k3 = f(x + h / 2 * k2)
    k4 = f(x + h * k3)
    return x + h / 6 * (k1 + 2 * k2 + 2 * k3 + k4)


def check_phi(cfg):
    rng = random.Random(7)
    worst = 0.0
    for _ in range(50):
        x = np.array([rng.uniform(-50, 50), rng.uniform(-5, 5), rng.uniform(-1, 1),
                      rng.uniform(5, 25), rng.uniform(-1, 1), rng.uniform(-0.5, 0.5)])
        u = np.array([rng.uniform(-0.3, 0.3), rng.uniform(-3, 2)])
        x = np.array([T(F(v)) for v in x])
        u = np.array([T(F(v)) for v in u])
        phi, _, _ = integrate_node([F(v) for v in x], [F(v) for v in u], cfg)
        ref = phi_double(x, u)
        err = np.abs(np.array([T(v) for v in phi]) - ref) / np.maximum(1.0, np.abs(ref))
        worst = max(worst, float(np.max(err)))
    return worst


def check_condense(cfg):
    """Relative error of H, F and g0 against a double-precision condensing of the same A, B, d."""
    rng = random.Random(3)
    xref, uref = scenario.reference(0)
    state, inputs = scenario.warm_start()
    engine = Engine(cfg, xref, uref, state, inputs)
    engine.prepare()
    engine.states = [[F(T(v) + rng.uniform(-0.05, 0.05)) for v in s] for s in engine.states]
    engine.inputs = [[F(rng.uniform(-0.1, 0.1)), F(rng.uniform(-1, 1))] for _ in range(NODES)]
    prep = engine.prepare()
    a_list = [np.array([[T(v) for v in row] for row in a]) for a in prep["A"]]
    b_list = [np.array([[T(v) for v in row] for row in b]) for b in prep["B"]]
    d_list = [np.array([T(v) for v in d]) for d in prep["d"]]
    s = [np.array([T(v) for v in x]) for x in engine.states]
    u = np.array([T(v) for k in range(NODES) for v in engine.inputs[k]])
    xr = [np.array([T(v) for v in x]) for x in xref]
    ur = np.array([T(v) for k in range(NODES) for v in uref[k]])
    q = np.diag([T(cfg["WEIGHT_Q%d" % i]) for i in range(6)])
    p = np.diag([T(cfg["WEIGHT_P%d" % i]) for i in range(6)])
    r = np.array([T(cfg["WEIGHT_R0"]), T(cfg["WEIGHT_R1"])] * NODES)
    n = NODES
    gamma = np.zeros((6 * (n + 1), 2 * n))
    phi = np.zeros((6 * (n + 1), 6))
    c = np.zeros(6 * (n + 1))
    phi[0:6] = np.eye(6)
    for k in range(n):
        rows = slice(6 * (k + 1), 6 * (k + 2))
        phi[rows] = a_list[k] @ phi[6 * k:6 * k + 6]
        gamma[rows] = a_list[k] @ gamma[6 * k:6 * k + 6]
        gamma[rows, 2 * k:2 * k + 2] = b_list[k]
        c[rows] = a_list[k] @ c[6 * k:6 * k + 6] + d_list[k]
    w = np.zeros((6 * (n + 1), 6 * (n + 1)))
    for k in range(1, n + 1):
        w[6 * k:6 * k + 6, 6 * k:6 * k + 6] = p if k == n else q
    resid = np.concatenate([np.zeros(6)] + [s[k] + c[6 * k:6 * k + 6] - xr[k - 1] for k in range(1, n + 1)])
    hess = gamma.T @ w @ gamma + np.diag(r)
    fmap = gamma.T @ w @ phi
    g0 = gamma.T @ w @ resid + r * (u - ur)

    def rel(model, ref):
        return float(np.max(np.abs(model - ref)) / np.max(np.abs(ref)))

    hm = np.array([[T(v) for v in row] for row in prep["H"]])
    fm = np.array([[T(v) for v in row] for row in prep["F"]])
    gm = np.array([T(v) for v in prep["g0"]])
    gp = np.array([T(v) for v in prep["g0p"]])
    return max(rel(hm, hess), rel(fm, fmap), rel(gm, g0), rel(gp, g0 - hess @ u))


def main():
    if "--self-test" in sys.argv:
        nmpc_model.SIN_C9 = fp32.POS_ZERO
        nmpc_model.COS_C8 = fp32.POS_ZERO
    cfg = scenario.config(1.0e-3, 0.9)
    results = [
        ("sine and cosine, |psi| <= 50", check_sincos(), BOUND_SINCOS),
        ("reciprocal, |vx| <= 100", check_recip(), BOUND_RECIP),
        ("node phi, relative to max(1, |x|)", check_phi(cfg), BOUND_PHI),
        ("condensing H, F, g0, g0'", check_condense(cfg), BOUND_CONDENSE),
    ]
    ok = True
    for name, value, bound in results:
        verdict = "ok" if value <= bound else "MISS"
        ok = ok and value <= bound
        print("%-34s %.3e (bound %.1e) %s" % (name, value, bound, verdict))
    print("MODEL CHECK PASS" if ok else "MODEL CHECK FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
