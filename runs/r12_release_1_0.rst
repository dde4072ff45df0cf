r12: release 1.0, both revisions from a clean checkout
======================================================

Commit fe3a66a was cloned into an empty folder with an empty build folder,
and ``make signoff FLOW_THREADS=8`` built both revisions from it: the base
flow from synthesis to GDS, the project's own checks, the functional ECO with
its checks, the whole sign-off run of each configuration and the hand-off
views of both revisions. It took 44 minutes, and every step passed::

    XPROP PASS 2000 cycles
    SCAN PASS 17 chains, 1980 shift cycles
    CLOCK PASS
    floorplan check: passed
    Verdict: EQUIVALENT (exit 0)                      (base netlist, base RTL)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle
    +test=halved_steering: BENCH PASS                 (and the other 9 runs)
    BENCH FAIL ... run halved_steering ...            (the new run on the base RTL)
    ECO CELL COUNT PASS: 172 cells changed, limit 250
    Verdict: EQUIVALENT (exit 0)                      (ECO netlist, patched RTL)
    SCAN PASS 17 chains, 2004 shift cycles            (revision B)
    CLOCK PASS                                        (revision B)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle  (revision B)
    SIGNOFF PASS palila_nmpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` does not apply in the clone, which has no locked limits beside it to
compare with. The limits are the project's own copy, which the runs in the
working tree compared with the locked ones (``lock`` passed in r11 and in the
release runs below).

A first attempt at this build failed at sign-off, and not by the design. Three
sign-off runs shared the machine's 47 GB (this build's and two release runs),
and the kernel ended three of them for want of memory::

    Out of memory: Killed process 30236 (python3) total-vm:13294892kB, anon-rss:8890536kB
    Killed
    FAILED: sign-off of palila_nmpc

The build folder was emptied and the whole build run again, with at most two
sign-off runs on the machine at a time. The figures above are from that
second build.

The release runs (``signoff run CONFIG --release -j 4``) were made in the
working tree on the same commit, on layouts that are the same as the clone's
(the flow is deterministic, and r11's ECO netlist and DEF were rebuilt with
equal checksums)::

    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

In a release run the kit's extra DRC rules are not run above 10,000 cells,
as the run notes, and the density checks are off in the configuration.
Commit 4a00d67 adds this record and the README's text to fe3a66a and
changes nothing that is built.
