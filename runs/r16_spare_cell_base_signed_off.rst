r16: spare-cell base and revision B from spares, both signed off
================================================================

Run r15 left three things open on the spare-cell base: the early leaves of the
revision-B spare flops broke the skew limit (0.756 ns), one reset branch of
revision B had a fanout of 27, and the setup margin of revision B moved with
every layout. This run changes the base and the ECO script for the causes
found in r15's paths, lays the base out twice, and signs both revisions off.
The second layout (``w6`` below) is the one that commits ``a31ccfd`` and
``eb10a36`` build by default, and release 1.1 (run r17) rebuilds it from a
clean checkout.

Causes read from r15
--------------------

The paths of r15's revision B, timed again on its routed database with
sign-off's parasitics, showed where its margin went:

- the cone register holding the flag drove 51 fF with a drive-1 flop
  (0.56 ns), because the repair after the tree had sized the unloaded spare
  flops down, and its inverter was a die-wide ``inv_1`` with seven loads and
  84 fF (0.57 ns)
- the XOR2 of bound bit 28 sat beside its register and drove the 154 um wire
  to the projection stage (0.58 ns); the kit has no larger XOR2 and the gate
  had one load, so neither a larger spare nor a clone could help
- the bound registers' leaves were not moved at all, since the only net above
  them was full; the early leaves that broke the skew were those of six spare
  flops at 1.63 ns, against a latest sink of 2.42 ns in that timing

Changes
-------

- ``flow/spare_clock.tcl`` sets the 36 spare flops and the 64 bound registers
  to drive 2 after the tree and keeps them dont_touch, together with the
  die-wide spare flops and clock gates. A leaf moves only onto a net driven by
  a buffer of drive 4 or more, only if the leaf then stays within 0.5 ns of
  the latest ``clk_core`` sink at the tree's estimate, and the move is undone
  if the leaf comes out less than 0.05 ns earlier or the latest sink later.
- ``flow/eco_metal.tcl``: within each group of cone cells the larger drives
  take their spares first (the first layout stopped with no free
  ``nand2b_2``, taken by a drive-1 cell); a gate is repaired below 0.1 ns of
  slack, not 0; a gate with no larger drive may move to a free spare of its
  master nearer its loads; each index or flag input joins the net of the
  same polarity behind its register's own buffers whose driver is nearest;
  a spare given up by a repair is tied and routed again.
- ``flow/eco_timing.tcl`` runs ``repair_design`` at sign-off's extraction
  before the timing repair, for the capacitance miss below.
- The two flow changes of r14 (``test_mode`` bounded to registers in the flow
  constraints, ``set_opt_config -area_per_period 20`` in the timing ECO) are
  committed with the provision.
- The floorplan check holds each die-wide spare within 40 um of its grid
  point, in place of a cluster span of 60 um, which r15's layouts broke by
  1 um on two clusters (spread by legalization over 61 um). The new rule
  failed on a copy of the placed DEF with one XOR2 moved 50 um (``FAIL
  spare_grid_6_9_xor2_1 lies more than 40 um from its grid point``).

First layout (w5)
-----------------

The tree's estimate put the latest sink at 2.321 ns, so the floor was
1.821 ns. Five leaves of spare flops moved from 2.21 to 2.27 ns up to 1.89 to
1.91 ns, and two leaves of bound registers from 2.22 to 2.09 ns. The routed
clock check gave 1.787 to 2.243 ns (skew 0.456 ns, ``CLOCK PASS``), the
floorplan check passed, and the base closed at +0.153 ns in the flow.

Revision B on it, by the router's extraction with sign-off's scaling:

.. list-table::
   :header-rows: 1

   * - attempt
     - worst slack
     - cause, and what followed
   * - spares as in r15, larger drives first
     - -0.133 ns, XOR2 of bound bits 28 and 29
     - XOR2 beside the register on the long wire; repair had only larger
       drives and clones
   * - output gates may move toward their loads
     - TNS -0.224 ns, worst -0.03 ns on ``tbank0_data[16]``
     - the XOR2s moved to spares 80 um from the projection stage and met, but
       the index input on ``u_qp.u_stage.element[3][1]`` (a drive-1 flop)
       now drove 31 fF instead of 12 fF, +0.10 ns on the stage's own paths
   * - index and flag taps behind the register's buffers
     - +0.056 ns (recovery of a cone register), +0.073 ns (clk_core)
     - index bit 0 joined the net of an inverter of drive 4

Sign-off of this pair passed slack on both (base +0.072 ns; revision B
+0.065 ns, the recovery of a cone register) and failed ``electrical`` on both
at one base buffer:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer19978/X 324.9 fF (at most 300)

That ``sg13g2_buf_1`` drives one load 325 fF away at sign-off's scaled
extraction, 290 fF at the nominal one on which the flow's repair judged it.
The revision-B run was then ended by the kernel for want of memory while the
next layout ran beside it, with 12 of its checks not run (among them
routing, power, DRC, LVS and IR).

Second layout (w6)
------------------

Only the timing ECO stage and what follows changed. ``repair_design`` found
the one capacitance violation, resized three cells and inserted one buffer.
The base closed at +0.164 ns in the flow, and revision B at +0.029 ns
(recovery of ``spare_b_flop_24``) and +0.060 ns (clk_core), with 0 cells
added, moved or resized (``ECO CELL COUNT PASS: 0 cells changed, limit 0``).

Whole sign-off runs with ``--record``, one after the other:

::

    SIGNOFF PASS palila_nmpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS palila_nmpc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

(``lock`` is not applicable in a working folder without the locked limits
beside it; release 1.1 runs with them.)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0.1 base (r13)
     - spare-cell base
     - revision B from spares
   * - setup, slow corner, func / shift
     - +0.208 / +0.279 ns
     - +0.067 / +0.456 ns
     - +0.046 / +0.450 ns
   * - hold, fast corner
     - +0.040 ns
     - +0.047 ns
     - +0.047 ns
   * - power, IR drop (VDD)
     - 83.47 mW, 0.044 %
     - 86.13 mW, 0.047 %
     - 86.14 mW
   * - cell area
     - 1.948 mm2
     - 1.986 mm2
     - the same cells
   * - placed cells
     - 115,829
     - 119,426
     - 119,426, 0 ECO cells

The base's worst setup path is an SRAM read into the model datapath
(``u_sbank_1.read_data[1]`` to ``u_model.u_datapath.mul_b[1]``), not a spare
or cone path. Timed at the flow's extraction on both layouts, the same path
reads +0.798 ns in release 1.0.1 and +0.275 ns here. In 1.0.1 the read
register drives 4 fF into a buffer; in the spare-cell layout it drives 115 fF
itself (0.77 ns), and a drive-1 NAND2 on the path drives 122 fF (1.03 ns).
The path's wires came out much longer when the base was placed again with the
spares. The timing ECO keeps 0.25 ns in hand at
its own extraction and so left the path alone, while sign-off's 5 % derate on
a path of about 5.6 ns takes most of that margin. The loss is one of
placement on this path; the spare and cone paths are not the worst. Revision B's worst
path is the recovery of a cone register from the core reset's synchronizer
through the reset branch that it took.

Placed cells of the base by origin, from the final DEF (fill and decap cells
not counted):

.. list-table::
   :header-rows: 1

   * - origin
     - cells
   * - synthesized logic, scan flops and clock gates as sized
     - 83,442
   * - timing and slew repair buffers
     - 23,818
   * - clock tree buffers
     - 5,636
   * - tap cells
     - 2,551
   * - die-wide spares
     - 1,524
   * - hold buffers
     - 915
   * - spare tie cells
     - 618
   * - port buffers
     - 437
   * - revision-B spares
     - 428
   * - antenna diodes
     - 57
   * - SRAM macros
     - 14

The project's own checks on w6, all passing: clock insertion and skew
1.786 to 2.238 ns, skew 0.452 ns (base) and 1.796 to 2.238 ns, 0.442 ns
(revision B); floorplan and scan check; scan shift through 17 chains
(2,042 cycles) on both; ``EQUIVALENT`` for both; command traces of the
workload on both, of the flagged workload on revision B, and the base RTL's
first change at step 2; the halving bench run failing on the base RTL;
four-state check; base-layer XOR (``9 layers compared, 0 differ``,
``BASE LAYERS PASS``).

Not run here: the DRC deck's extra rules and density, and the kit's stricter
antenna deck, as on every release.
