#!/usr/bin/env python3
"""Write the condensing sequencer's unit cases from the reference model.

Each case is one condensing phase. Words, in order:

    kind (0x434E0000 + case number), WEIGHT_Q0..Q5, WEIGHT_P0..P5,
    WEIGHT_R0..R1, the cycles from start to done, the images of
    u_sbank_0..3, the images of u_hbank_0..7 before the phase, the number of
    bank write cycles, one record per write cycle (cycle after start * 512 +
    the lanes' 9-bit bank address, then the value written by lanes 0..3),
    and the images of u_hbank_0..7 after the phase.

A last word 0x454E4421 ends the file. Words that the phase neither reads nor
writes hold random data. Before writing, the lane program is run on the
model's lane timing and must give every value of condense_column.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import condense_schedule as S  # noqa: E402
import fp32  # noqa: E402
import nmpc_model as M  # noqa: E402
import scenario  # noqa: E402

KIND = 0x434E0000
END = 0x454E4421
SEED = 4096
WORDS = 256
HBANKS = 2 * M.LANES

# Cases 1 and 2 start from perturbed states. Case 3 runs straight at a heading
# of pi with no weight on px, where F[c][0] of the rows below is -0 only
# because their group starts at node 2q.
PERTURBED = (1, 2)
SIGNED_ZERO = 3
NEGATIVE_ZERO_ROWS = (5, 13, 21, 29, 37)
WEIGHTS = ["WEIGHT_Q%d" % i for i in range(6)] + ["WEIGHT_P%d" % i for i in range(6)] + ["WEIGHT_R0", "WEIGHT_R1"]


def perturbed(engine, rng, spread):
    """Move every shooting state off the rollout and give every input a value."""
    engine.states = [[fp32.from_float(fp32.to_float(v) + rng.uniform(-spread, spread)) for v in state]
                     for state in engine.states]
    engine.inputs = [[fp32.from_float(rng.uniform(-0.4, 0.4)), fp32.from_float(rng.uniform(-5.0, 2.5))]
                     for _ in range(M.NODES)]
    engine.rollout = False


def prepared(index, rng):
    cfg = scenario.config(0.01, 0.5)
    xref, uref = scenario.reference(10 * index)
    state, inputs = scenario.warm_start()
    if index == SIGNED_ZERO:
        cfg["WEIGHT_Q0"] = fp32.POS_ZERO
        cfg["WEIGHT_P0"] = fp32.POS_ZERO
        xref = [[fp32.POS_ZERO] * M.NX for _ in range(M.NODES)]
        state[2] = fp32.from_float(math.pi)
    engine = M.Engine(cfg, xref, uref, state, inputs)
    engine.prepare()
    if index in PERTURBED:
        perturbed(engine, rng, 0.2 * index)
        engine.prepare()
    return cfg, engine.prep


def build_case(index, rng, items, trace):
    cfg, prep = prepared(index, rng)
    sbanks = S.sensitivity_images(prep)

    # perturbed cases have no zero in B, d, v' or rho (A keeps its structural zeros)
    inputs = [prep["B"][k][i][b] for k in range(M.NODES) for i in range(M.NX) for b in range(2)]
    inputs += [value for k in range(M.NODES) for value in prep["d"][k] + prep["v"][k + 1] + prep["rho"][k]]
    zeros = sum(1 for word in inputs if word & 0x7FFFFFFF == 0)
    if index in PERTURBED and zeros:
        sys.exit("case %d: %d words of B, d, v' and rho are zero" % (index, zeros))

    # the signed-zero case must hold the -0 entries that its first node decides
    if index == SIGNED_ZERO and any(prep["F"][c][0] != fp32.NEG_ZERO for c in NEGATIVE_ZERO_ROWS):
        sys.exit("case %d: F[c][0] is not -0 in rows %s" % (index, NEGATIVE_ZERO_ROWS))

    for image in sbanks:
        for w in range(WORDS):
            if image[w] is None:
                image[w] = rng.getrandbits(32)
    before = [[rng.getrandbits(32) for _ in range(WORDS)] for _ in range(HBANKS)]
    after = [list(image) for image in before]
    writes = S.run(items, trace, cfg, sbanks, after)

    # every value against condense_column, and every lane on the same address in the same cycle
    expected = S.expected_writes(prep)
    seen = {}
    records = {}
    for cycle, lane, address, value in writes:
        seen.setdefault((S.hessian_bank(lane, address), address & 0xFF), []).append(value)
        record = records.setdefault(cycle, [address, [None] * M.LANES])
        if record[0] != address or record[1][lane] is not None:
            sys.exit("case %d: lanes disagree on the write of cycle %d" % (index, cycle))
        record[1][lane] = value
    if seen != expected:
        wrong = sorted(key for key in set(seen) | set(expected) if seen.get(key) != expected.get(key))
        sys.exit("case %d: the lane program differs from condense_column at %d words, first %s"
                 % (index, len(wrong), wrong[0]))

    words = [KIND + index] + [cfg[name] for name in WEIGHTS] + [S.phase_cycles(trace)]
    for image in sbanks + before:
        words += image
    words.append(len(records))
    for cycle in sorted(records):
        address, values = records[cycle]
        words.append((cycle + S.START_DELAY + S.U0_DELAY) * 512 + address)
        words += values
    for image in after:
        words += image
    return words, len(records)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases", "condense_cases.hex"))
    args = parser.parse_args()

    items = S.program()
    trace = S.dispatch(items)
    faults = S.check(items, trace) + S.history_fits()
    if faults:
        sys.exit("lane rules broken: %d faults, first: %s" % (len(faults), faults[0]))

    rng = random.Random(SEED)
    words = []
    for index in range(args.cases):
        case_words, records = build_case(index, rng, items, trace)
        words += case_words
    words.append(END)

    with open(args.out, "w") as out:
        out.write("// Generated by model/gen_condense_cases.py from the reference model; do not edit.\n")
        out.write("// %d cases of %d cycles from start to done, %d write cycles each.\n"
                  % (args.cases, S.phase_cycles(trace), records))
        for word in words:
            out.write("%08x\n" % word)


if __name__ == "__main__":
    main()
