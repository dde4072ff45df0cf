#!/usr/bin/env python3
"""Write the model evaluator's unit cases from the reference model.

Each case is one phase (model or expansion) with everything the unit reads
and every memory word it must leave behind. Words, in order:

    kind (0x4D450000 + 2 * rollout + expand), the preparation registers in the
    order of prep_cfg_t from STEP_H to WEIGHT_R1 (25 words), the measured
    state (6), the images of u_tbank_0, u_tbank_1 and u_sbank_0..3 before the
    phase (6 x 256), the same six images after it (6 x 256), the number of
    non-finite results that the phase's scalar ops produce, and the phase's
    cycles from start pulse to done pulse in the schedule model.

A last word 0x454E4421 ends the file. Memory words that the phase does not
write hold random data, so that a missing or stray write shows.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "microprogram"))

import fp32  # noqa: E402
import nmpc_model as M  # noqa: E402
import scenario  # noqa: E402
import plan as schedule_plan  # noqa: E402
import run as schedule_run  # noqa: E402

F = fp32.from_float
KIND = 0x4D450000
END = 0x454E4421
WORDS = 256
SEED = 2718
CYCLES = {}

CFG_ORDER = ["STEP_H", "STEP_H2", "STEP_H3", "STEP_H6", "TIRE_KF", "TIRE_KR", "TIRE_JF", "TIRE_JR",
             "AXLE_LF", "AXLE_LR", "V_MIN"] + ["WEIGHT_Q%d" % i for i in range(6)] \
    + ["WEIGHT_P%d" % i for i in range(6)] + ["WEIGHT_R0", "WEIGHT_R1"]


class Count:
    """Non-finite results of the scalar ops (lane sums are checked in the lanes)."""

    def __init__(self):
        self.value = 0
        self.saved = (M.s_add, M.s_mul, M.s_dot)

        def watch(function):
            def wrapped(*args):
                result = function(*args)
                if not fp32.is_finite(result):
                    self.value += 1
                return result
            return wrapped

        M.s_add, M.s_mul, M.s_dot = watch(M.s_add), watch(M.s_mul), watch(M.s_dot)

    def close(self):
        M.s_add, M.s_mul, M.s_dot = self.saved
        return self.value


def noise(rng):
    return [rng.getrandbits(32) for _ in range(WORDS)]


def jitter(rng, value, spread):
    return F(fp32.to_float(value) + rng.uniform(-spread, spread))


def images(rng, eng):
    """Trajectory banks from the engine state, random words elsewhere."""
    tb0, tb1 = noise(rng), noise(rng)
    if eng.states is not None:
        for k, row in enumerate(eng.states):
            tb0[6 * k:6 * k + 6] = row
        for k, row in enumerate(eng.inputs):
            tb0[126 + 2 * k:128 + 2 * k] = row
    tb0[206:212] = eng.warm_state
    for k, row in enumerate(eng.warm_inputs):
        tb0[212 + 2 * k:214 + 2 * k] = row
    for k, row in enumerate(eng.xref):
        tb1[6 * k:6 * k + 6] = row
    for k, row in enumerate(eng.uref):
        tb1[120 + 2 * k:122 + 2 * k] = row
    return tb0, tb1


def engine(rng, rollout, offset):
    cfg = scenario.config(0.01, 0.5)
    xref, uref = scenario.reference(offset)
    state, inputs = scenario.warm_start()
    state = [jitter(rng, v, 0.3) for v in state]
    inputs = [[F(rng.uniform(-0.2, 0.2)), F(rng.uniform(-2.0, 2.0))] for _ in inputs]
    eng = M.Engine(cfg, xref, uref, state, inputs)
    if not rollout:
        eng.prepare()
        eng.states = [[jitter(rng, v, 0.1) for v in row] for row in eng.states]
        eng.inputs = [[jitter(rng, v, 0.05) for v in row] for row in eng.inputs]
        eng.rollout = False
    return eng


def record_words(bank_images, prep):
    for k in range(M.NODES):
        bank = bank_images[k % 4]
        base = 50 * (k // 4)
        for i in range(M.NX):
            for m in range(2, 6):
                bank[base + 4 * i + m - 2] = prep["A"][k][i][m]
            for b in range(M.NU):
                bank[base + 24 + 2 * i + b] = prep["B"][k][i][b]
            bank[base + 36 + i] = prep["d"][k][i]
            bank[base + 42 + i] = prep["v"][k + 1][i]
        for b in range(M.NU):
            bank[base + 48 + b] = prep["rho"][k][b]


def schedule_cycles():
    """Cycles of each phase in the schedule model, which runs the microprogram against the model."""
    model_plan = schedule_plan.model_plan(verbose=False)
    bad, model = schedule_run.run_model(model_plan, schedule_run.scenario_engine(0, True))
    expand_plan = schedule_plan.plan_expand(schedule_plan.EXPAND_PERIOD, verbose=False)
    eng, x_meas = schedule_run.expand_case(4)
    worse, expand = schedule_run.run_expand(expand_plan, eng, x_meas)
    if bad or worse:
        raise SystemExit("the schedule model fails, no cases written")
    return model, expand


def model_case(rng, eng):
    """Model phase of one preparation."""
    rollout = eng.rollout
    tb0, tb1 = images(rng, eng)
    banks = [noise(rng) for _ in range(4)]
    before = [list(tb0), list(tb1)] + [list(b) for b in banks]
    count = Count()
    prep = eng.prepare()
    nonfinite = count.close()
    if rollout:
        for k, row in enumerate(eng.states):
            tb0[6 * k:6 * k + 6] = row
        for k, row in enumerate(eng.inputs):
            tb0[126 + 2 * k:128 + 2 * k] = row
    record_words(banks, prep)
    after = [tb0, tb1] + banks
    return pack(rollout, False, eng.cfg, [0] * 6, before, after, nonfinite, CYCLES["model"])


def expand_case(rng, eng):
    """Expansion after one step from the prepared engine."""
    eng.prepare()
    x_meas = [jitter(rng, v, 0.2) for v in eng.states[0]]
    eng.feedback(x_meas)
    tb0, tb1 = images(rng, eng)
    tb0[166:206] = eng.last["z"]
    banks = [noise(rng) for _ in range(4)]
    record_words(banks, eng.prep)
    before = [list(tb0), list(tb1)] + [list(b) for b in banks]
    count = Count()
    eng.expand_and_shift()
    nonfinite = count.close()
    for k, row in enumerate(eng.states):
        tb0[6 * k:6 * k + 6] = row
    for k, row in enumerate(eng.inputs):
        tb0[126 + 2 * k:128 + 2 * k] = row
    after = [tb0, tb1] + banks
    return pack(False, True, eng.cfg, x_meas, before, after, nonfinite, CYCLES["expand"])


def pack(rollout, expand, cfg, x_meas, before, after, nonfinite, cycles):
    words = [KIND + 2 * int(rollout) + int(expand)]
    words += [cfg[name] for name in CFG_ORDER]
    words += list(x_meas)
    for image in before + after:
        words += image
    words.append(nonfinite)
    words.append(cycles)
    return words


def edge_states(eng):
    """Standstill, a subnormal and a negative speed, a large angle and a NaN angle."""
    eng.states[3][3] = fp32.POS_ZERO
    eng.states[5][3] = 0x00000005
    eng.states[7][3] = F(-4.0)
    eng.states[9][2] = F(40.0)
    eng.states[12][2] = fp32.QNAN
    eng.states[16][3] = fp32.NEG_INF


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    CYCLES["model"], CYCLES["expand"] = schedule_cycles()
    rng = random.Random(SEED)

    cases = []
    cases.append(model_case(rng, engine(rng, True, 0)))
    cases.append(model_case(rng, engine(rng, True, 3)))
    cases.append(model_case(rng, engine(rng, False, 5)))
    eng = engine(rng, False, 9)
    edge_states(eng)
    cases.append(model_case(rng, eng))
    cases.append(expand_case(rng, engine(rng, False, 2)))
    cases.append(expand_case(rng, engine(rng, False, 11)))

    path = os.path.join(args.out, "model_eval_cases.hex")
    with open(path, "w") as out:
        out.write("// Generated by model/gen_model_eval_cases.py from the reference model; do not edit.\n")
        for words in cases:
            for word in words:
                out.write("%08x\n" % (word & 0xFFFFFFFF))
        out.write("%08x\n" % END)
    print("%s: %d cases" % (path, len(cases)))


if __name__ == "__main__":
    main()
