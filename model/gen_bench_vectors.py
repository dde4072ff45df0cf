#!/usr/bin/env python3
"""Write the top-level testbench vectors, one file per run, from the reference model."""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
import scenario  # noqa: E402
from bench_probe import ProductProbe, TieProbe, operand_for  # noqa: E402
from nmpc_model import NODES, REG, Engine  # noqa: E402

F = fp32.from_float

# Record kinds, in bits 31 to 24 of a record's first word; bits 15 to 0 count the words that follow
KIND_FILE = 0x7B
KIND_CONFIG = 0xC1
KIND_REFERENCE = 0xC2
KIND_WARM = 0xC3
KIND_STEP = 0xC4
KIND_STATE = 0xC5
KIND_END = 0xCF

# STEP_STATUS word 0
SENT = 0x1
FAILED = 0x2
ABANDONED = 0x4
OVERRUN = 0x8

SEED = 6450
RUNS = ("workload", "packets", "reset_fabric", "reset_core", "reset_both",
        "overrun", "bist", "fp_edges", "packets_during_step", "workload_flagged")


class Vectors:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.count = 1

    def _record(self, kind, words, label):
        self.lines.append("// " + label)
        self.lines.append("%08x" % ((kind << 24) | len(words)))
        self.lines += ["%08x" % (w & 0xFFFFFFFF) for w in words]
        self.count += 1 + len(words)

    def config(self, pairs, label):
        words = []
        for name, value in pairs:
            words += [REG[name], value]
        self._record(KIND_CONFIG, words, label)

    def reference(self, xref, uref, label):
        words = [v for row in xref for v in row] + [v for row in uref for v in row]
        assert len(words) == 160
        self._record(KIND_REFERENCE, words, label)

    def warm(self, state, inputs, label):
        words = list(state) + [v for row in inputs for v in row]
        assert len(words) == 46
        self._record(KIND_WARM, words, label)

    def step(self, state, flags, status, command, label):
        self._record(KIND_STEP, list(state) + [flags, status] + list(command), label)

    def state(self, state, flags, label):
        self._record(KIND_STATE, list(state) + [flags], label)

    def write(self, path, seed):
        self._record(KIND_END, [], "end")
        with open(path, "w") as handle:
            handle.write("// Written by model/gen_bench_vectors.py from model/nmpc_model.py; do not edit by hand.\n")
            handle.write("// Run %s, seed %d. Records: kind in bits 31:24, word count in bits 15:0.\n"
                         % (self.name, seed))
            handle.write("%08x\n" % ((KIND_FILE << 24) | self.count))
            handle.write("\n".join(self.lines) + "\n")


class Plant:
    """The vehicle in double precision, seen through a noisy sensor."""

    NOISE = (0.02, 0.02, 0.002, 0.05, 0.01, 0.002)

    def __init__(self, rng, start):
        self.rng = rng
        self.true = list(start)

    def measure(self):
        return [F(v + self.rng.gauss(0.0, s)) for v, s in zip(self.true, self.NOISE)]

    def advance(self, command):
        self.true = scenario.plant(self.true, [fp32.to_float(c) for c in command])


def flags_for(rng, bit0=0):
    return (rng.getrandbits(8) & 0xFE) | bit0


def setup(vectors, iters, ref_offset=0, beta_bits=None, bounds=()):
    """Configuration with the QP step and momentum taken from the first preparation."""
    xref, uref = scenario.reference(ref_offset)
    state, inputs = scenario.warm_start()
    probe = Engine(scenario.config(1.0, 0.0, iters), xref, uref, state, inputs)
    probe.prepare()
    qp_step, qp_beta = scenario.qp_settings(probe)
    if beta_bits is not None:
        qp_beta = truncate_significand(qp_beta, beta_bits)
    cfg = scenario.config(qp_step, qp_beta, iters)
    cfg.update(bounds)
    emit_setup(vectors, cfg, xref, uref, state, inputs)
    return Engine(cfg, xref, uref, state, inputs)


def truncate_significand(value, bits):
    """A positive value cut to `bits` significant bits."""
    scale = 2.0 ** (math.floor(math.log2(value)) - bits + 1)
    return math.floor(value / scale) * scale


def emit_setup(vectors, cfg, xref, uref, state, inputs):
    pairs = sorted(((n, v) for n, v in cfg.items() if n != "CONTROL"), key=lambda p: REG[p[0]])
    vectors.config(pairs, "configuration, RUN clear")
    vectors.reference(xref, uref, "references")
    vectors.warm(state, inputs, "warm start")
    vectors.config([("CONTROL", cfg["CONTROL"])], "RUN")


def run_step(vectors, engine, state, flags, label, extra=0):
    command, failed = engine.feedback(state)
    if failed:
        engine.fail_recovery()
        vectors.step(state, flags, FAILED | extra, (0, 0), label + ", fails")
    else:
        engine.expand_and_shift()
        vectors.step(state, flags, SENT | extra, command, label)
    return command, failed


def start_state():
    return [0.0, 0.4, 0.03, 15.2, 0.05, 0.0]


# Runs

def workload(vectors, rng):
    engine = setup(vectors, 50)
    plant = Plant(rng, start_state())
    for n in range(4):
        engine.prepare()
        command, failed = run_step(vectors, engine, plant.measure(), flags_for(rng), "step %d" % (n + 1))
        assert not failed
        plant.advance(command)


# Steering bounds that the halving of node 0's bounds cuts into
FLAGGED_BOUNDS = (("STEER_MIN", F(-0.1)), ("STEER_MAX", F(0.1)))


def workload_flagged(vectors, rng):
    """The workload's steps with flag 0 clear, set, clear and set, and tighter steering bounds."""
    engine = setup(vectors, 50, bounds=FLAGGED_BOUNDS)
    plant = Plant(rng, start_state())
    for n, bit0 in enumerate((0, 1, 0, 1), start=1):
        engine.prepare()
        state = plant.measure()
        flags = flags_for(rng, bit0)

        # Revision B's command trace must first leave the base revision's at step 2
        if n == 2 and not halving_clips(engine, state):
            raise RuntimeError("the halved steering bounds do not clip the command of step 2")

        label = "step %d, flag 0 %s" % (n, "set" if bit0 else "clear")
        command, failed = run_step(vectors, engine, state, flags, label)
        assert not failed
        plant.advance(command)


def halving_clips(engine, state):
    """Whether the steering command with the full bounds lies outside the halved bounds."""
    command, _ = copy.deepcopy(engine).feedback(state)
    steer = fp32.to_float(command[0])
    low = fp32.to_float(engine.cfg["STEER_MIN"]) / 2
    high = fp32.to_float(engine.cfg["STEER_MAX"]) / 2
    return not low <= steer <= high


def packets(vectors, rng):
    engine = setup(vectors, 4)
    engine.prepare()
    plant = Plant(rng, start_state())
    command, _ = run_step(vectors, engine, plant.measure(), flags_for(rng), "step 1")
    plant.advance(command)

    # references sent during step 1 are cut once applied, which leaves the engine idle;
    # sent again whole, they start a preparation from the warm start
    engine.xref, engine.uref = scenario.reference(5)
    vectors.reference(engine.xref, engine.uref, "references sent during step 1, cut, then sent whole")
    engine.fail_recovery()
    engine.prepare()
    run_step(vectors, engine, plant.measure(), flags_for(rng), "step 2, status held, RUN cleared")


def overrun(vectors, rng):
    engine = setup(vectors, 8)
    engine.prepare()
    plant = Plant(rng, start_state())

    # DR-03: step A has flag 0 set, and a bound write during its QP must not reach it
    state_a = plant.measure()
    name, value = bound_that_clips(engine, state_a)
    command, _ = run_step(vectors, engine, state_a, flags_for(rng, 1), "step A", OVERRUN)
    vectors.state(plant.measure(), flags_for(rng, 0), "state B, replaced during step A")
    vectors.config([(name, value)], "bound written during step A")
    engine.cfg[name] = value
    plant.advance(command)

    engine.prepare()
    command, _ = run_step(vectors, engine, plant.measure(), flags_for(rng, 0), "state C, step 2")
    plant.advance(command)
    engine.prepare()
    run_step(vectors, engine, plant.measure(), flags_for(rng), "state D, offered as waiting starts")


def bound_that_clips(engine, state):
    """A bound, halfway to step A's command, that would change that command."""
    trial = copy.deepcopy(engine)
    command, failed = trial.feedback(state)
    assert not failed
    for index, (low, high) in enumerate((("STEER_MIN", "STEER_MAX"), ("ACCEL_MIN", "ACCEL_MAX"))):
        value = fp32.to_float(command[index])
        if value == 0.0:
            continue
        name = low if value < 0 else high
        bound = F(value / 2)
        changed = copy.deepcopy(engine)
        changed.cfg[name] = bound
        if changed.feedback(state)[0] != command:
            return name, bound
    raise RuntimeError("no bound changes step A's command")


def bist(vectors, rng):
    engine = setup(vectors, 10)
    engine.prepare()
    plant = Plant(rng, start_state())

    # memory test while waiting, then the same preparation from the warm start
    vectors.reference(engine.xref, engine.uref, "references after memory test while waiting")
    vectors.warm(engine.warm_state, engine.warm_inputs, "warm start after memory test while waiting")

    # DR-12: memory test raised during the QP of step 1, with a state waiting
    vectors.step(plant.measure(), flags_for(rng), ABANDONED, (0, 0), "step 1, abandoned by memory test")
    vectors.state(plant.measure(), flags_for(rng), "state waiting when memory test starts")
    vectors.reference(engine.xref, engine.uref, "references again")
    vectors.warm(engine.warm_state, engine.warm_inputs, "warm start again")
    engine.fail_recovery()
    engine.prepare()
    run_step(vectors, engine, plant.measure(), flags_for(rng), "step 2, from the warm start")


def fp_edges(vectors, rng):
    # A momentum factor of five significant bits (0.96875) puts some momentum products on exact ties
    engine = setup(vectors, 4, beta_bits=5)
    plant = Plant(rng, start_state())

    # DR-02: infinite and NaN speeds after good preparations
    for label, speed in (("step 1, infinite vx", fp32.POS_INF), ("step 2, NaN vx", 0x7FA00001)):
        engine.prepare()
        state = plant.measure()
        state[3] = speed
        _, failed = run_step(vectors, engine, state, flags_for(rng), label)
        assert failed

    # DR-11: ds0 of px and vy chosen so that F ds0 has a product rounded up
    # to 2^-126 and a flushed one (s_0 is the warm start, zero there)
    prep = engine.prepare()
    position = tiny_operand(prep["F"], 0, True)
    lateral = tiny_operand(prep["F"], 4, False)
    state = [position, F(0.2), F(0.0), 0x80000001, lateral, F(0.0)]
    baseline = copy.deepcopy(engine)
    other_way = copy.deepcopy(engine)
    with ProductProbe() as plain:
        baseline.feedback([0, state[1], state[2], state[3], 0, state[5]])
    beta = engine.cfg["QP_BETA"]
    with ProductProbe() as probe, TieProbe(beta) as ties:
        command, failed = run_step(vectors, engine, state, flags_for(rng), "step 3, subnormal vx, tiny px and vy")
    assert not failed
    assert probe.rounded_up > plain.rounded_up and probe.flushed > plain.flushed

    # the command depends on how the momentum ties round
    with TieProbe(beta, other_way=True):
        assert other_way.feedback(state)[0] != command, "momentum ties do not reach the command of step 3"
    assert ties.ties > 0
    plant.advance(command)

    # Near standstill the next preparation overflows, so step 4 fails whatever its state
    engine.prepare()
    state = plant.measure()
    state[3] = F(0.0)
    _, failed = run_step(vectors, engine, state, flags_for(rng), "step 4, vx 0 after a standstill")
    assert failed

    # vx one ulp above that of s_0, so that ds0[3] cancels to a single bit
    engine.prepare()
    state = plant.measure()
    state[3] = engine.states[0][3] + 1
    level = copy.deepcopy(engine)
    command, failed = run_step(vectors, engine, state, flags_for(rng), "step 5, vx one ulp above s_0")
    assert not failed
    level_state = list(state)
    level_state[3] = level.states[0][3]
    assert level.feedback(level_state)[0] != command, "a ds0 of one ulp does not reach the command of step 5"


def tiny_operand(fmap, column, round_up):
    """A normal pattern whose product with some F entry of `column` is rounded up or flushed."""
    rows = sorted(range(len(fmap)), key=lambda c: -(fmap[c][column] & 0x7FFFFFFF))
    for c in rows:
        entry = fmap[c][column]
        if not fp32.is_finite(entry) or fp32.to_float(entry & 0x7FFFFFFF) >= 1.0:
            continue
        if entry & 0x7FFFFFFF == 0:
            continue
        found = operand_for(entry, round_up)
        if found is not None:
            return found
    raise RuntimeError("no F entry of column %d gives the wanted product" % column)


def packets_during_step(vectors, rng):
    engine = setup(vectors, 8)
    engine.prepare()
    plant = Plant(rng, start_state())

    # references sent during preparation 1: the engine prepares again on the same trajectory
    engine.xref, engine.uref = scenario.reference(10)
    vectors.reference(engine.xref, engine.uref, "references sent during preparation 1")
    engine.prepare()

    # warm start sent during preparation 2: preparation 3 starts from it
    set_warm(engine, (0.0, 0.5, 0.0, 14.0, 0.0, 0.0), (0.01, 0.1))
    vectors.warm(engine.warm_state, engine.warm_inputs, "warm start sent during preparation 2")
    engine.fail_recovery()
    engine.prepare()

    # references sent while waiting, then a warm start with the state close behind it
    engine.xref, engine.uref = scenario.reference(15)
    vectors.reference(engine.xref, engine.uref, "references sent while waiting")
    engine.prepare()
    set_warm(engine, (0.0, 0.45, 0.005, 14.5, 0.01, 0.0), (0.0, 0.15))
    vectors.warm(engine.warm_state, engine.warm_inputs, "warm start sent while waiting")
    engine.fail_recovery()
    engine.prepare()
    command, _ = run_step(vectors, engine, plant.measure(), flags_for(rng), "step 1, after five preparations")
    plant.advance(command)

    # warm start sent during step 1, held through preparation 6 and applied before step 2,
    # whose state replaced another during preparation 6
    set_warm(engine, (0.0, 0.3, 0.01, 15.0, 0.02, 0.0), (-0.005, 0.2))
    vectors.warm(engine.warm_state, engine.warm_inputs, "warm start sent during step 1")
    vectors.state(plant.measure(), flags_for(rng), "state replaced during preparation 6")
    engine.fail_recovery()
    engine.prepare()
    command, _ = run_step(vectors, engine, plant.measure(), flags_for(rng), "step 2, from the held warm start",
                          OVERRUN)
    plant.advance(command)

    # references sent while waiting after step 2: preparation 8 runs on the shifted trajectory
    engine.prepare()
    state = plant.measure()
    unchanged = copy.deepcopy(engine)
    engine.xref, engine.uref = scenario.reference(20)
    fresh = copy.deepcopy(engine)
    fresh.fail_recovery()
    fresh.prepare()
    vectors.reference(engine.xref, engine.uref, "references sent while waiting after step 2")
    engine.prepare()
    command, failed = run_step(vectors, engine, state, flags_for(rng), "step 3, shifted trajectory, new references")
    assert not failed
    assert fresh.feedback(state)[0] != command, "step 3 from the warm start gives the same command"
    assert unchanged.feedback(state)[0] != command, "step 3 without the new references gives the same command"


def set_warm(engine, state, inputs):
    engine.warm_state = [F(v) for v in state]
    engine.warm_inputs = [[F(v) for v in inputs] for _ in range(NODES)]


def reset_fabric(vectors, rng):
    engine = setup(vectors, 6)
    plant = Plant(rng, start_state())
    for n in range(2):
        engine.prepare()
        command, _ = run_step(vectors, engine, plant.measure(), flags_for(rng), "step %d" % (n + 1))
        plant.advance(command)


def reset_core(vectors, rng):
    """Also used for reset_both: a state cut off by the reset, and a step from scratch."""
    engine = setup(vectors, 6)
    plant = Plant(rng, start_state())
    vectors.state(plant.measure(), flags_for(rng), "state whose step the reset stops")
    emit_setup(vectors, engine.cfg, engine.xref, engine.uref, engine.warm_state, engine.warm_inputs)
    engine.prepare()
    run_step(vectors, engine, plant.measure(), flags_for(rng), "step after the resets")


# Runs of the packet path's port rules, kept out of RUNS so that the seeds of the
# runs above stay as they are in both revisions
PORT_RUNS = ("bist_packet", "reset_report", "out_handshake")
PORT_SEED_OFFSET = 100


def bist_packet(vectors, rng):
    """Memory test across memory packets; the references and the warm start are sent
    again and again from the same records, and one step follows the final reload."""
    engine = setup(vectors, 4)
    plant = Plant(rng, start_state())
    engine.prepare()
    command, failed = run_step(vectors, engine, plant.measure(), flags_for(rng), "step after the final reload")
    assert not failed


def reset_report(vectors, rng):
    """A configured engine with RUN set, which the resets then stop."""
    setup(vectors, 4)


def out_handshake(vectors, rng):
    """Reads, PREP_DONE and a STEP_STATUS through hosts whose ready follows valid or alternates."""
    engine = setup(vectors, 4)
    plant = Plant(rng, start_state())
    engine.prepare()
    command, failed = run_step(vectors, engine, plant.measure(), flags_for(rng), "step 1")
    assert not failed


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("runs", nargs="*", default=list(RUNS) + list(PORT_RUNS))
    args = parser.parse_args()

    makers = {"workload": workload, "packets": packets, "reset_fabric": reset_fabric,
              "reset_core": reset_core, "reset_both": reset_core, "overrun": overrun,
              "bist": bist, "fp_edges": fp_edges, "packets_during_step": packets_during_step,
              "workload_flagged": workload_flagged}
    for name in args.runs:
        # The flagged workload takes the workload's seed, so that both revisions draw the
        # same samples for it although revision B lists another run before it
        if name in PORT_RUNS:
            seed = args.seed + PORT_SEED_OFFSET + PORT_RUNS.index(name)
        else:
            seed = args.seed + RUNS.index("workload" if name == "workload_flagged" else name)
        vectors = Vectors(name)
        {"bist_packet": bist_packet, "reset_report": reset_report,
         "out_handshake": out_handshake}.get(name, makers.get(name))(vectors, random.Random(seed))
        path = os.path.join(args.out, "bench_%s.hex" % name)
        vectors.write(path, seed)
        print("%s: %d words" % (path, vectors.count))


if __name__ == "__main__":
    main()
