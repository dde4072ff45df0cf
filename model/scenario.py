"""Vehicle, weights and the lane-change workload used by the testbench vectors."""

import math

import numpy as np

import fp32
from nmpc_model import NODES, NX, NU, Engine

F = fp32.from_float

MASS = 1500.0
INERTIA = 2500.0
AXLE_LF = 1.2
AXLE_LR = 1.4
STIFF_F = 80000.0
STIFF_R = 90000.0
STEP = 0.05
V_MIN = 1.0
SPEED = 15.0
LANE = 3.5


def config(qp_step, qp_beta, iters=50):
    cfg = {
        "CONTROL": 1,
        "STEP_H": F(STEP), "STEP_H2": F(STEP / 2), "STEP_H3": F(STEP / 3), "STEP_H6": F(STEP / 6),
        "TIRE_KF": F(STIFF_F / MASS), "TIRE_KR": F(STIFF_R / MASS),
        "TIRE_JF": F(AXLE_LF * STIFF_F / INERTIA), "TIRE_JR": F(AXLE_LR * STIFF_R / INERTIA),
        "AXLE_LF": F(AXLE_LF), "AXLE_LR": F(AXLE_LR), "V_MIN": F(V_MIN),
        "STEER_MIN": F(-0.5), "STEER_MAX": F(0.5), "ACCEL_MIN": F(-6.0), "ACCEL_MAX": F(3.0),
        "QP_STEP": F(qp_step), "QP_BETA": F(qp_beta), "QP_ITERS": iters,
    }
    for i, w in enumerate([1.0, 4.0, 10.0, 1.0, 0.5, 0.5]):
        cfg["WEIGHT_Q%d" % i] = F(w)
        cfg["WEIGHT_P%d" % i] = F(10.0 * w)
    cfg["WEIGHT_R0"] = F(20.0)
    cfg["WEIGHT_R1"] = F(0.2)
    return cfg


def reference(offset):
    """State references of nodes 1..20 and input references of nodes 0..19 for sample `offset`."""
    xref = []
    for k in range(1, NODES + 1):
        t = (offset + k) * STEP
        lane_y = LANE / (1.0 + math.exp(-(t - 1.5) * 4.0))
        xref.append([F(SPEED * t), F(lane_y), F(0.0), F(SPEED), F(0.0), F(0.0)])
    uref = [[F(0.0), F(0.0)] for _ in range(NODES)]
    return xref, uref


def warm_start():
    state = [F(0.0), F(0.0), F(0.0), F(SPEED), F(0.0), F(0.0)]
    inputs = [[F(0.0), F(0.0)] for _ in range(NODES)]
    return state, inputs


def plant(x, u):
    """Double-precision step of the vehicle over one sample, as the measured state."""
    def f(x):
        px, py, psi, vx, vy, r = x
        vxs = math.copysign(max(abs(vx), V_MIN), vx)
        af = u[0] - (vy + AXLE_LF * r) / vxs
        ar = (AXLE_LR * r - vy) / vxs
        kf, kr = STIFF_F / MASS, STIFF_R / MASS
        jf, jr = AXLE_LF * STIFF_F / INERTIA, AXLE_LR * STIFF_R / INERTIA
        return np.array([vx * math.cos(psi) - vy * math.sin(psi),
                         vx * math.sin(psi) + vy * math.cos(psi),
                         r, u[1] + vy * r, kf * af + kr * ar - vx * r, jf * af - jr * ar])
    x = np.array(x, dtype=float)
    sub = 10
    h = STEP / sub
    for _ in range(sub):
        k1 = f(x)
        k2 = f(x + h / 2 * k1)
        k3 = f(x + h / 2 * k2)
        k4 = f(x + h * k3)
        x = x + h / 6 * (k1 + 2 * k2 + 2 * k3 + k4)
    return list(x)


def qp_settings(engine):
    """Step 1/L and momentum from the double-precision spectrum of the prepared H."""
    hess = np.array([[fp32.to_float(v) for v in row] for row in engine.prep["H"]])
    eig = np.linalg.eigvalsh(0.5 * (hess + hess.T))
    lmax, lmin = float(eig[-1]), max(float(eig[0]), 1e-9)
    beta = (math.sqrt(lmax) - math.sqrt(lmin)) / (math.sqrt(lmax) + math.sqrt(lmin))
    return 1.0 / lmax, beta
