==============================================================================
release_1_0.rst -- run record, release 1.0 of both revisions
==============================================================================

1 Runs
======

Release 1.0 is commit 3dd7694. It was cloned into a clean folder with an
empty build folder and built on 2026-12-23 with ``THREADS=4`` by the
commands below, in this order.

.. code-block:: sh

   make signoff                      # base, then make eco-signoff
   make handoff handoff-compare handoff-pins
   signoff run signoff/partition_engine.toml --release \
       -D handoff=build/handoff --out build/signoff/release-base
   signoff run signoff/partition_engine_eco.toml --release \
       -D base=build/partition_engine -D eco=build/partition_engine/eco \
       -D handoff=build/handoff --out build/signoff/release-eco

The base's release run started once its ordinary run had ended, beside the
ECO's ordinary run. ``make signoff`` took 80 minutes (13:32 to 14:52), of
which the base's part took 38. The release runs ended at 15:10.

2 Verdicts
==========

The verdict lines of the four runs are given below.

.. code-block:: text

   SIGNOFF OPEN partition_engine (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   SIGNOFF OPEN partition_engine_eco (not signed off): 32 passed; open: mutants; not applicable: levels
   SIGNOFF FAIL partition_engine (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
   SIGNOFF FAIL partition_engine_eco (not signed off): 32 passed; failed: mutants; not applicable: levels

The release bars fail an open item, so the release runs fail on the
mutation check alone. The line of that check in every run is:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

3 Own checks in the same build
==============================

``make signoff`` ran the project's own checks on each revision's final
layout before the sign-off command, each with its fault target. Some lines
of the base's reports are given below. The ECO revision gave the same
figures, with 0 of 318 pins misplaced for its east ``col_`` pins.

.. code-block:: text

   chain 0: 1695 flops, pattern arrived after 1695 shifts  [clk]
   chain 7: 732 flops, pattern arrived after 732 shifts  [ms_clk]
   SCAN PASS
   XCHECK PASS: control outputs known for 200 cycles after reset
   PASS utilization            52.8 % of the core less the keep-out for 40257 synthesized cells, 58.4 % with the cells in the layout
   PASS keep-out               458.3 um square, 0 intrusions
   PASS pin-sides              318 pins, 0 misplaced
   PASS layers                 signals Metal1-Metal5, 0 shapes off their layers
   PASS clk     slow  skew 0.226 ns, limit 0.600 ns
   PASS clk     slow  insertion delay 2.317 ns, limit 2.700 ns
   PASS disturbed    31 of 53987 cells (0.06 %, at most 3 %): 0 added, 0 removed, 0 resized, 31 moved
   PASS models: fast below typical below slow, fast at most 80% of slow, in every clock-to-output table
   arcs that differ by more than 5%: none

The release build's ``make signoff`` did not yet run the mutant proofs and
the collocated path report, which came in later commits. They were run on
the routed layouts of a rebuild at the final commit, whose netlist, DEF,
parasitics, LEF and Liberty equal the release build's byte for byte.

4 Figures
=========

The main figures of both revisions are given below (sign-off reports of the
ordinary runs).

===========================================  ==============  ==============
Figure                                       Base            ECO
===========================================  ==============  ==============
Setup slack, slow (ns)                       +0.484          +0.484
Hold slack, fast (ns)                        +0.054          +0.054
Scan shift setup slack, slow (ns)            +20.34          +16.94
Clock skew and latency at the ports (ns)     0.209, 2.252    0.209, 2.252
Static IR drop                               0.089%          0.089%
Power, workload, typical (mW)                52.7            52.7
Cycles per CTU                               292             292
Synthesized cells                            40,248          40,248
Utilization after repair and tree            55.2%           55.2%
DRC, router markers                          0, 0            0, 0
Mutants caught                               25 of 30        25 of 30
===========================================  ==============  ==============

5 Not checked
=============

1.0 is not signed off: the mutation check stays open in both revisions.
The release build ran no CI; CI at the same commit passed 15 of 15 steps in
a separate clean clone.

The reports of the 1.0 runs print an earlier wording of the open item,
which named all five survivors as covered (run record of release 1.1,
section 3).
