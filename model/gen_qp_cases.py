#!/usr/bin/env python3
"""Write the QP unit's test cases (memory images before and after each phase) and its trajectory-bank traces."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32  # noqa: E402
import qp_trace  # noqa: E402
import scenario  # noqa: E402
from nmpc_model import NODES, NU, NV, NX, Engine  # noqa: E402

BANK_WORDS = 256
ROW_WORDS = 47
HEADER_WORDS = 18
HBANKS = 8
ROWS_PER_BANK = NV // HBANKS
RECORD_WORDS = HEADER_WORDS + (HBANKS + 2) * BANK_WORDS * 2 + HBANKS * BANK_WORDS

# Word addresses in the trajectory banks
STATE_BASE = 0
INPUT_BASE = 126
Z_BASE = 166
WARM_STATE_BASE = 206
WARM_INPUT_BASE = 212
XREF_BASE = 0
UREF_BASE = 120
Y_BASE = (160, 200)

F = fp32.from_float


def filler(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def prepared_engine(samples, rng):
    """An engine after `samples` full steps, so that defects and inputs are nonzero."""
    xref, uref = scenario.reference(0)
    warm_state, warm_inputs = scenario.warm_start()
    engine = Engine(scenario.config(1e-3, 0.5), xref, uref, warm_state, warm_inputs)
    engine.prepare()
    for sample in range(samples):
        step, beta = scenario.qp_settings(engine)
        engine.cfg.update(scenario.config(step, beta))
        true_state = [fp32.to_float(v) for v in engine.states[0]]
        measured = perturbed(true_state, rng)
        engine.feedback(measured)
        engine.expand_and_shift()
        engine.xref, engine.uref = scenario.reference(sample + 1)
        engine.prepare()
    return engine


def perturbed(state, rng):
    scale = [0.05, 0.05, 0.01, 0.2, 0.05, 0.02]
    return [F(state[i] + rng.uniform(-scale[i], scale[i])) for i in range(NX)]


def hbank_images(prep, offset_words, rng):
    """Hessian banks with H, g0 (or g0', g) and F of the five rows c = 8q + j of bank j."""
    banks = []
    for bank in range(HBANKS):
        words = filler(rng, BANK_WORDS)
        for q in range(ROWS_PER_BANK):
            c = HBANKS * q + bank
            base = ROW_WORDS * q
            words[base:base + NV] = prep["H"][c]
            words[base + NV] = offset_words[c]
            words[base + NV + 1:base + NV + 1 + NX] = prep["F"][c]
        banks.append(words)
    return banks


def make_case(name, samples, seed, iterations, adjust=None):
    rng = random.Random(seed)
    engine = prepared_engine(samples, rng)
    prep = engine.prep
    step, beta = scenario.qp_settings(engine)
    cfg = dict(engine.cfg)
    cfg.update(scenario.config(step, beta, iterations))
    states = [list(s) for s in engine.states]
    inputs = [list(u) for u in engine.inputs]
    x_meas = perturbed([fp32.to_float(v) for v in states[0]], rng)
    if adjust:
        adjust(cfg, inputs, x_meas, rng)
    uvec = [inputs[k][b] for k in range(NODES) for b in range(NU)]

    g0p = qp_trace.offset(prep["H"], prep["g0"], uvec)
    trace = qp_trace.feedback_trace(cfg["QP_ITERS"] & 0xFF)
    result = qp_trace.feedback(prep["H"], prep["F"], g0p, states[0], uvec, x_meas, cfg, trace)
    result["feedback cycles"] = trace.done + 1

    # cross-check against the engine model where the inputs are its own
    if not adjust:
        assert g0p == prep["g0p"], name
        engine.cfg = cfg
        command, _ = engine.feedback(x_meas)
        assert command == (result["z"][0], result["z"][1]), name
        assert engine.last["grad0"] == result["g"], name

    # memories before the phases
    hbank_start = hbank_images(prep, prep["g0"], rng)
    tbank0 = filler(rng, BANK_WORDS)
    for k in range(NODES + 1):
        tbank0[STATE_BASE + NX * k:STATE_BASE + NX * (k + 1)] = states[k]
    tbank0[INPUT_BASE:INPUT_BASE + NV] = uvec
    tbank0[WARM_STATE_BASE:WARM_STATE_BASE + NX] = engine.warm_state
    tbank0[WARM_INPUT_BASE:WARM_INPUT_BASE + NV] = [v for row in engine.warm_inputs for v in row]
    tbank1 = filler(rng, BANK_WORDS)
    tbank1[XREF_BASE:XREF_BASE + NX * NODES] = [v for row in engine.xref for v in row]
    tbank1[UREF_BASE:UREF_BASE + NV] = [v for row in engine.uref for v in row]

    # after OFFSET, only word 40 of each row changes
    hbank_offset = [list(words) for words in hbank_start]
    hbank_feedback = [list(words) for words in hbank_start]
    for bank in range(HBANKS):
        for q in range(ROWS_PER_BANK):
            c = HBANKS * q + bank
            hbank_offset[bank][ROW_WORDS * q + NV] = g0p[c]
            hbank_feedback[bank][ROW_WORDS * q + NV] = result["g"][c]
    tbank0_end = list(tbank0)
    tbank0_end[Z_BASE:Z_BASE + NV] = result["z"]
    tbank1_end = list(tbank1)
    for copy in range(2):
        if result["y_copies"][copy] is not None:
            tbank1_end[Y_BASE[copy]:Y_BASE[copy] + NV] = result["y_copies"][copy]

    header = [cfg["STEER_MIN"], cfg["STEER_MAX"], cfg["ACCEL_MIN"], cfg["ACCEL_MAX"],
              cfg["QP_STEP"], cfg["QP_BETA"], cfg["QP_ITERS"] & 0xFF]
    header += list(x_meas)
    header += [len(result["pulses"]), result["z"][0], result["z"][1]]
    header += [qp_trace.offset_trace().done + 1, result["feedback cycles"]]
    assert len(header) == HEADER_WORDS

    words = header
    for image in hbank_start + [tbank0, tbank1]:
        words += image
    for image in hbank_offset:
        words += image
    for image in hbank_feedback + [tbank0_end, tbank1_end]:
        words += image
    assert len(words) == RECORD_WORDS
    return words, result


def tight_bounds(cfg, inputs, x_meas, rng):
    """Bounds that the iterate and the start both hit."""
    cfg["STEER_MIN"], cfg["STEER_MAX"] = F(-0.004), F(0.003)
    cfg["ACCEL_MIN"], cfg["ACCEL_MAX"] = F(-0.25), F(0.125)
    for row in inputs:
        row[0] = F(rng.uniform(-0.01, 0.01))
        row[1] = F(rng.uniform(-0.5, 0.5))


def infinite_speed(cfg, inputs, x_meas, rng):
    """A measured speed of infinity, which makes ds0 and everything after it non-finite."""
    x_meas[3] = fp32.POS_INF


def infinite_bound(cfg, inputs, x_meas, rng):
    """A steering bound of infinity, so that the projection itself gives infinity."""
    cfg["STEER_MAX"] = fp32.POS_INF
    cfg["STEER_MIN"] = fp32.POS_INF


def inverted_bounds(cfg, inputs, x_meas, rng):
    """Acceleration bounds with lo > hi, which give hi everywhere."""
    cfg["ACCEL_MIN"], cfg["ACCEL_MAX"] = F(0.125), F(-0.25)
    for row in inputs:
        row[1] = F(rng.uniform(-0.5, 0.5))


def edge_bounds(cfg, inputs, x_meas, rng):
    """Signed-zero steering bounds (lo = +0, hi = -0) and subnormal acceleration bounds."""
    cfg["STEER_MIN"], cfg["STEER_MAX"] = fp32.POS_ZERO, fp32.NEG_ZERO
    cfg["ACCEL_MIN"], cfg["ACCEL_MAX"] = 0x00000003, 0x00000005
    for row in inputs:
        row[0] = F(rng.uniform(-0.01, 0.01))
        row[1] = F(rng.uniform(-0.5, 0.5))


CASES = [
    ("sample1", 1, 11, 50, None),
    ("sample2", 2, 12, 50, None),
    ("bounds", 1, 13, 7, tight_bounds),
    ("single", 2, 14, 1, None),
    ("nonfinite", 1, 15, 2, infinite_speed),
    ("infinite bound", 2, 16, 2, infinite_bound),
    ("inverted bounds", 1, 17, 3, inverted_bounds),
    ("edge bounds", 2, 18, 3, edge_bounds),
    ("no iterations", 1, 19, 0, None),
]


def port_lists():
    """Trajectory-bank accesses of OFFSET and of FEEDBACK at every iteration count of the cases.

    A list starts with its key (bit 8 set for FEEDBACK, the iteration count in
    bits 7 to 0) and its length. An access is the cycle after the start pulse
    in bits 31 to 16, the bank in bit 9, write in bit 8 and the address.
    """
    traces = [(0, qp_trace.offset_trace())]
    for count in sorted({case[3] for case in CASES}):
        traces.append((0x100 | count, qp_trace.feedback_trace(count)))
    lines = ["%08x" % len(traces)]
    for key, trace in traces:
        events = trace.tbank_events()
        lines.append("// %s, %d accesses, done %d cycles after the start pulse"
                     % (trace.name if key < 0x100 else "FEEDBACK at %d iterations" % (key & 0xFF),
                        len(events), trace.done + 1))
        lines += ["%08x" % key, "%08x" % len(events)]
        for cycle, bank, write, address in events:
            assert cycle < 1 << 16
            lines.append("%08x" % ((cycle << 16) | (bank << 9) | (write << 8) | address))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    args = parser.parse_args()
    qp_trace.check_rejects()

    lines = ["// Generated by model/gen_qp_cases.py, do not edit.",
             "// Word 0 is the case count, then one record of %d words a case." % RECORD_WORDS]
    lines.append("%08x" % len(CASES))
    for name, samples, seed, iterations, adjust in CASES:
        words, result = make_case(name, samples, seed, iterations, adjust)
        lines.append("// case %s: %d iterations, %d cycles with a non-finite result"
                     % (name, iterations, len(result["pulses"])))
        lines += ["%08x" % w for w in words]
    path = os.path.join(args.out, "qp_cases.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s (%d cases)" % (path, len(CASES)))

    lines = ["// Generated by model/gen_qp_cases.py, do not edit.",
             "// Word 0 is the list count, then per list its key, its length and the accesses."]
    lines += port_lists()
    path = os.path.join(args.out, "qp_ports.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % path)


if __name__ == "__main__":
    main()
