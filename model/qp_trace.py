#!/usr/bin/env python3
"""Cycle schedule of the QP unit at four lanes, its port and order checks, and the words it writes."""

import argparse
import sys

import fp32
from fp32 import add, mul, neg, dot, ONE
import nmpc_model
from nmpc_model import NV, NX, clamp

LANES = 4
SLOTS = 3
RESULT_QUEUE = 4
ROWS_PER_LANE = NV // LANES

# Row groups q of each pass, in slot order; row c = 4q + lane
PASS_GROUPS = ((0, 1, 2), (3, 4, 5), (6, 7, 8), (9,))

# Beats a pass takes
GRADIENT_TERMS = NV + 1
FEEDBACK_TERMS = NX + 1

# First beats
OFFSET_FIRST_BEAT = 1
FEEDBACK_FIRST_BEAT = 4

# Lane and hub timing, in cycles after a micro-operation is presented to the hub
BANK_READ = 2
SUM_READY = 11
QUEUE_READY = 12

# Hessian bank record
RECORD_WORDS = 47
G_WORD = 40
F_WORD = 41

# Trajectory bank words
INPUT_BASE = 126
Z_BASE = 166
Y_BASE = (160, 200)

# Stage steps, in cycles after an element enters
Y_READ = 2
PRODUCT = 6
Z_READ = 6
SUM = 9
Z_WRITE = 10
START_Y_WRITE = 12
DIFFERENCE = 13
DS0_SUM = 13
MOMENTUM = 17
Y_NEW = 20
Y_WRITE = 21
STAGE_EMPTY = 22
START_ELEMENTS = NX + NV

# Phase of each trajectory bank access
TBANK_PHASES = {
    (0, "stage read"): 1, (0, "stage write"): 2, (0, "broadcast read"): 2,
    (1, "stage read"): 0, (1, "stage write"): 1, (1, "broadcast read"): 2,
}


class ScheduleError(AssertionError):
    pass


def require(condition, text):
    if not condition:
        raise ScheduleError(text)


require(nmpc_model.LANES == LANES, "the engine model has %d lanes" % nmpc_model.LANES)


def presented(beat, slot):
    """Cycle in which slot `slot` of beat `beat` is presented to the hub."""
    return 3 * beat + slot + 1


def phase(cycle):
    return (cycle - 1) % 3


def hbank_side(q):
    """0 for u_hbank_k (north), 1 for u_hbank_(k+4) (south)."""
    return q % 2


def hbank_address(q, offset):
    return RECORD_WORDS * (q // 2) + offset


def row_of(q, lane):
    return LANES * q + lane


class Trace:
    """Accesses of every port by cycle, with the word each read expects to find."""

    def __init__(self, name):
        self.name = name
        self.accesses = {}
        self.memory = {}
        self.uops = []
        self.entries = {}
        self.entry_list = []
        self.queue_peak = 0
        self.done = None
        self.pass_beats = []
        self.last_pass_rule = []

    def preset(self, port, address, token):
        self.memory.setdefault(port, {})[address] = token

    def access(self, port, cycle, write, address, token, what):
        self.accesses.setdefault(port, {}).setdefault(cycle, []).append((write, address, token, what))

    def check_ports(self):
        """One access a cycle on every single-port memory, and every read finds its word."""
        for port, by_cycle in self.accesses.items():
            memory = self.memory.setdefault(port, {})
            for cycle in sorted(by_cycle):
                found = by_cycle[cycle]
                require(len(found) == 1, "%s: %s accessed %d times in cycle %d: %s"
                        % (self.name, port, len(found), cycle, [item[3] for item in found]))
                write, address, token, what = found[0]
                if write:
                    memory[address] = token
                else:
                    require(memory.get(address) == token, "%s: %s in cycle %d reads %s at %d, expected %s"
                            % (self.name, what, cycle, memory.get(address), address, token))
                if port[0] == "tbank":
                    expected = TBANK_PHASES[(port[1], what.split(" of ")[0])]
                    require(phase(cycle) == expected, "%s: %s in cycle %d is in phase %d"
                            % (self.name, what, cycle, phase(cycle)))

    def tbank_events(self):
        """(cycle, bank, write, address) of both trajectory banks in cycle order."""
        events = []
        for bank in (0, 1):
            for cycle, found in self.accesses.get(("tbank", bank), {}).items():
                write, address = found[0][0], found[0][1]
                events.append((cycle, bank, int(write), address))
        return sorted(events)


def preset_hbanks(trace, g_token):
    for lane in range(LANES):
        for q in range(ROWS_PER_LANE):
            c = row_of(q, lane)
            port = ("hbank", lane, hbank_side(q))
            for r in range(NV):
                trace.preset(port, hbank_address(q, r), ("H", c, r))
            trace.preset(port, hbank_address(q, G_WORD), (g_token, c))
            for i in range(NX):
                trace.preset(port, hbank_address(q, F_WORD + i), ("F", c, i))


def issue_pass(trace, kind, groups, first_beat, iteration=0):
    """Micro-operations, Hessian bank accesses and broadcast words of one pass.

    kind is "offset", "feedback" or "qp". Returns the cycle of the last
    micro-operation.
    """
    terms = FEEDBACK_TERMS if kind == "feedback" else GRADIENT_TERMS
    trace.pass_beats.append((kind, iteration, groups, first_beat))
    last = None
    for term in range(terms):
        beat = first_beat + term
        for slot, q in enumerate(groups):
            s = presented(beat, slot)
            final = term == terms - 1
            trace.uops.append({"cycle": s, "kind": kind, "q": q, "term": term, "iteration": iteration,
                               "last": final})
            last = s
            if kind == "feedback":
                offset = G_WORD if term == 0 else F_WORD + term - 1
            else:
                offset = term
            for lane in range(LANES):
                c = row_of(q, lane)
                port = ("hbank", lane, hbank_side(q))
                if offset == G_WORD:
                    token = {"offset": ("g0", c), "feedback": ("g0p", c), "qp": ("g", c)}[kind]
                elif offset > G_WORD:
                    token = ("F", c, offset - F_WORD)
                else:
                    token = ("H", c, offset)
                trace.access(port, s + BANK_READ, False, hbank_address(q, offset), token,
                             "bank read of row %d term %d" % (c, term))
                if final and kind != "qp":
                    written = ("g0p", c) if kind == "offset" else ("g", c)
                    trace.access(port, s + SUM_READY, True, hbank_address(q, G_WORD), written,
                                 "bank write of row %d" % c)

        # broadcast word, read in phase 2 of the beat before or taken from ds0
        if kind == "offset" and term < NV:
            trace.access(("tbank", 0), 3 * beat, False, INPUT_BASE + term, ("u", term),
                         "broadcast read of u[%d]" % term)
        elif kind == "qp" and term < NV:
            copy = iteration % 2
            trace.access(("tbank", 1), 3 * beat, False, Y_BASE[copy] + term, ("y", iteration, term),
                         "broadcast read of y[%d]" % term)
        elif kind == "feedback" and term > 0:
            stored = 3 * (term - 1) + 2 + DS0_SUM
            loaded = 3 * beat + 2
            require(loaded > stored, "%s: ds0[%d] loaded in cycle %d, stored at the end of %d"
                    % (trace.name, term - 1, loaded, stored))
    return last


def offset_trace(groups=PASS_GROUPS):
    trace = Trace("OFFSET")
    preset_hbanks(trace, "g0")
    for r in range(NV):
        trace.preset(("tbank", 0), INPUT_BASE + r, ("u", r))
    beat = OFFSET_FIRST_BEAT
    last = None
    for pass_groups in groups:
        last = issue_pass(trace, "offset", pass_groups, beat)
        beat += GRADIENT_TERMS
    trace.check_ports()
    trace.done = last + SUM_READY + 1
    return trace


def qp_first_beat(groups=PASS_GROUPS):
    return FEEDBACK_FIRST_BEAT + len(groups) * FEEDBACK_TERMS


def feedback_trace(iterations, groups=PASS_GROUPS):
    trace = Trace("FEEDBACK")
    preset_hbanks(trace, "g0p")
    for i in range(NX):
        trace.preset(("tbank", 0), i, ("s0", i))
    for r in range(NV):
        trace.preset(("tbank", 0), INPUT_BASE + r, ("u", r))

    # lane programs
    beat = FEEDBACK_FIRST_BEAT
    last_uop = None
    for pass_groups in groups:
        last_uop = issue_pass(trace, "feedback", pass_groups, beat)
        beat += FEEDBACK_TERMS
    require(beat == qp_first_beat(groups), "QP start")
    for n in range(iterations):
        for pass_groups in groups:
            last_uop = issue_pass(trace, "qp", pass_groups, beat, n)
            beat += GRADIENT_TERMS

    # finished QP sums into the hub's queues
    arrivals = {}
    for uop in trace.uops:
        if uop["kind"] == "qp" and uop["last"]:
            for lane in range(LANES):
                arrivals.setdefault(uop["cycle"] + SUM_READY, []).append(
                    (lane, uop["q"], uop["iteration"]))
    expected_results = LANES * ROWS_PER_LANE * iterations

    # stage entries: the start elements first, then the queues lowest lane first
    queues = [[] for _ in range(LANES)]
    start_next = 0
    taken = 0
    cycle = 0
    while start_next < START_ELEMENTS or taken < expected_results:
        require(cycle < 100000, "stage never drains")
        if phase(cycle) == 1:
            if start_next < START_ELEMENTS:
                require(cycle == 3 * start_next + 2, "start element timing")
                enter_start(trace, start_next, cycle)
                start_next += 1
            else:
                for lane in range(LANES):
                    if queues[lane]:
                        q, n = queues[lane].pop(0)
                        enter_qp(trace, n, row_of(q, lane), cycle)
                        taken += 1
                        break
        for lane, q, n in arrivals.get(cycle, []):
            queues[lane].append((q, n))
        trace.queue_peak = max([trace.queue_peak] + [len(entries) for entries in queues])
        require(trace.queue_peak <= RESULT_QUEUE, "%s: result queue over %d in cycle %d"
                % (trace.name, RESULT_QUEUE, cycle))
        cycle += 1

    gaps = [b - a for a, b in zip(trace.entry_list, trace.entry_list[1:])]
    require(min(gaps) >= 2, "stage takes more than one element in two cycles")
    check_last_pass_rule(trace, iterations, groups)
    trace.check_ports()
    trace.done = max(trace.entry_list[-1] + STAGE_EMPTY + 1, last_uop + SUM_READY + 1)
    return trace


def enter_start(trace, element, a):
    trace.entry_list.append(a)
    if element < NX:
        trace.access(("tbank", 0), a + Z_READ, False, element, ("s0", element), "stage read of s_0[%d]" % element)
        trace.entries[("ds0", element)] = a
        return
    c = element - NX
    trace.entries[("start", c)] = a
    trace.access(("tbank", 0), a + Z_READ, False, INPUT_BASE + c, ("u", c), "stage read of u[%d]" % c)
    trace.access(("tbank", 0), a + Z_WRITE, True, Z_BASE + c, ("z", 0, c), "stage write of z[%d]" % c)
    trace.access(("tbank", 1), a + START_Y_WRITE, True, Y_BASE[0] + c, ("y", 0, c), "stage write of y[%d]" % c)


def enter_qp(trace, n, c, a):
    trace.entry_list.append(a)
    trace.entries[("qp", n, c)] = a
    copy = n % 2
    trace.access(("tbank", 1), a + Y_READ, False, Y_BASE[copy] + c, ("y", n, c), "stage read of y[%d]" % c)
    trace.access(("tbank", 0), a + Z_READ, False, Z_BASE + c, ("z", n, c), "stage read of z[%d]" % c)
    trace.access(("tbank", 0), a + Z_WRITE, True, Z_BASE + c, ("z", n + 1, c), "stage write of z[%d]" % c)
    trace.access(("tbank", 1), a + Y_WRITE, True, Y_BASE[1 - copy] + c, ("y", n + 1, c),
                 "stage write of y[%d]" % c)


def check_last_pass_rule(trace, iterations, groups):
    """y_new of a last-pass row must be written before the next pass reads it.

    A pass at beat P writes element k' of its stage output in cycle
    3P + 155 + 3k', and the pass after it reads y[r] in cycle 3P + 123 + 3r,
    so a last-pass row r at position k' needs r >= k' + 11.
    """
    for n in range(iterations):
        passes = [entry for entry in trace.pass_beats if entry[0] == "qp" and entry[1] == n]
        _, _, last_groups, first_beat = passes[-1]
        rows = sorted(((trace.entries[("qp", n, row_of(q, lane))], row_of(q, lane))
                       for q in last_groups for lane in range(LANES)))
        for position, (entered, r) in enumerate(rows):
            write = entered + Y_WRITE
            read = 3 * (first_beat + GRADIENT_TERMS) + 3 * r
            require(write == 3 * first_beat + 155 + 3 * position,
                    "stage write time of row %d differs from 3P + 155 + 3k'" % r)
            require(r >= position + 11, "%s: row %d at position %d of the last pass of iteration %d "
                    "is read in cycle %d before its write in cycle %d" % (trace.name, r, position, n, read, write))
            trace.last_pass_rule.append((n, r, position, read - write))


# Words of the phases

def offset(hess, g0, uvec):
    """g0'[c] as the OFFSET phase writes it."""
    return [dot([(hess[c][r], neg(uvec[r])) for r in range(NV)] + [(g0[c], ONE)])
            for c in range(NV)]


def feedback(hess, fmap, g0p, s0, uvec, x_meas, cfg, trace=None):
    """Feedback phase with every word it writes.

    Returns ds0, g, z (final), y copies 0 and 1 (None where never written),
    whether any scalar result of the unit is not finite, and the cycles in
    which the unit's nonfinite output is high. Lane sums are not counted,
    because the lanes check them.
    """
    iters = cfg["QP_ITERS"] & 0xFF
    if trace is None:
        trace = feedback_trace(iters)
    entries = trace.entries
    pulses = set()

    def see(value, cycle):
        if not fp32.is_finite(value):
            pulses.add(cycle + 1)
        return value

    lo = [cfg["STEER_MIN"], cfg["ACCEL_MIN"]]
    hi = [cfg["STEER_MAX"], cfg["ACCEL_MAX"]]
    step = neg(cfg["QP_STEP"])
    beta = cfg["QP_BETA"]

    ds0 = [see(add(x_meas[i], neg(s0[i])), entries[("ds0", i)] + DS0_SUM) for i in range(NX)]
    grad0 = [dot([(ONE, g0p[c])] + [(fmap[c][i], ds0[i]) for i in range(NX)]) for c in range(NV)]

    # the start iterate, per input: steering at even rows, acceleration at odd rows
    z = [clamp(uvec[c], lo[c % 2], hi[c % 2]) for c in range(NV)]
    y = list(z)
    copies = [list(y), None]
    for n in range(iters):
        grad = [dot([(hess[c][r], y[r]) for r in range(NV)] + [(grad0[c], ONE)]) for c in range(NV)]
        z_new = []
        y_new = []
        for c in range(NV):
            a = entries[("qp", n, c)]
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


# Budget

def budget(iterations):
    """Lines of the cycle budget, counted from the start pulse (done = cycle + 1)."""
    off = offset_trace()
    fb = feedback_trace(iterations)
    qp_beat = qp_first_beat()
    qp_start = presented(qp_beat, 0)
    pass_cycles = 3 * GRADIENT_TERMS
    iteration_cycles = len(PASS_GROUPS) * pass_cycles
    lines = {
        "pass": pass_cycles,
        "iteration": iteration_cycles,
        "offset": off.done + 1,
        "offset passes": len(PASS_GROUPS) * pass_cycles,
        "offset lead": presented(OFFSET_FIRST_BEAT, 0),
        "offset drain": off.done + 1 - presented(OFFSET_FIRST_BEAT, 0) - len(PASS_GROUPS) * pass_cycles,
        "feedback": fb.done + 1,
        "feedback lead": presented(FEEDBACK_FIRST_BEAT, 0),
        "gradient passes": qp_start - presented(FEEDBACK_FIRST_BEAT, 0),
        "qp passes": iterations * iteration_cycles,
        "feedback drain": fb.done + 1 - qp_start - iterations * iteration_cycles,
        "queue peak": fb.queue_peak,
        "tightest last-pass margin": min((m for _, _, _, m in fb.last_pass_rule), default=None),
    }
    return lines


def check_rejects():
    """Schedules that break a rule must be refused."""
    refused = []
    bad_orders = {
        "rows 0 to 3 in the last pass": ((1, 2, 3), (4, 5, 6), (7, 8, 9), (0,)),
        "same bank in one slot of consecutive passes": ((0, 1, 2), (6, 7, 8), (3, 4, 5), (9,)),
    }
    for name, groups in bad_orders.items():
        for build in (lambda: offset_trace(groups), lambda: feedback_trace(2, groups)):
            try:
                build()
            except ScheduleError as error:
                refused.append((name, str(error)))
                break
        else:
            raise ScheduleError("schedule with %s was accepted" % name)
    return refused


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iterations", type=int, default=50)
    args = parser.parse_args()

    lines = budget(args.iterations)
    print("QP pass: %d cycles, iteration: %d cycles (four passes)" % (lines["pass"], lines["iteration"]))
    print("OFFSET: %d cycles = %d lead + %d passes + %d drain"
          % (lines["offset"], lines["offset lead"], lines["offset passes"], lines["offset drain"]))
    print("FEEDBACK at %d iterations: %d cycles = %d lead + %d gradient + %d QP + %d drain"
          % (args.iterations, lines["feedback"], lines["feedback lead"], lines["gradient passes"],
             lines["qp passes"], lines["feedback drain"]))
    print("FEEDBACK at 0 iterations: %d cycles" % (feedback_trace(0).done + 1))
    print("result queue peak: %d of %d" % (lines["queue peak"], RESULT_QUEUE))
    print("tightest y margin of a last-pass row: %s cycles" % lines["tightest last-pass margin"])
    for name, error in check_rejects():
        print("refused as expected (%s): %s" % (name, error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
