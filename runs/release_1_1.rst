==============================================================================
release_1_1.rst -- run record, release 1.1 of both revisions
==============================================================================

1 Runs
======

The layout of release 1.1 was built at commit 4a8284b, cloned into a clean
folder with an empty build folder, on 2026-12-23 and 24 with ``THREADS=8``,
by the commands below. Release 1.1 is commit b2e5131 (section 2).

.. code-block:: sh

   make signoff                      # base, then make eco-signoff
   make handoff handoff-compare handoff-pins
   signoff run signoff/partition_engine.toml --release \
       -D handoff=build/handoff --out build/signoff/release-base
   signoff run signoff/partition_engine_eco.toml --release \
       -D base=build/partition_engine -D eco=build/partition_engine/eco \
       -D handoff=build/handoff --out build/signoff/release-eco

``make signoff`` started at 23:45 and ended at 01:12, the base's ordinary
run at 00:28; the base's release run started then, beside the ECO's part of
``make signoff``, and ended at 00:46. ``make handoff handoff-compare
handoff-pins`` ended at 01:12 (the views were already built).

2 Verdicts
==========

At 4a8284b the four runs gave:

.. code-block:: text

   SIGNOFF OPEN partition_engine (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   SIGNOFF FAIL partition_engine_eco (not signed off): 31 passed; failed: record; open: mutants; not applicable: levels
   SIGNOFF FAIL partition_engine (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The second is the ECO's ordinary run. Its record check failed on one
figure, ``disturbed_share fail 0.00058876, recorded as 0.00057431 (within
1.15e-05)``: the 1.1 figures had been recorded by runs of the layout checks
alone, which do not measure the share, so ``runs/signoff.csv`` kept 1.0's.
The ECO's release run, started later, was stopped on that finding. Commit
b2e5131 records the share and changes nothing else that a build or a
sign-off run reads; the base's rows of ``runs/signoff.csv`` are the same.
Both ECO runs were made again at b2e5131 in the same folder, from 01:17,
without building anything:

.. code-block:: text

   SIGNOFF OPEN partition_engine_eco (not signed off): 32 passed; open: mutants; not applicable: levels
   SIGNOFF FAIL partition_engine_eco (not signed off): 32 passed; failed: mutants; not applicable: levels

Release 1.1 is therefore commit b2e5131, with the base's runs at 4a8284b
and the ECO's at b2e5131 on one build.

The release bars fail an open item, so the release runs fail on the
mutation check alone. Its line in every run is:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

3 The open item as the reports printed it
=========================================

Every run, ordinary and release, of both revisions printed the committed
row of ``signoff/pending`` after the mutation line, equal to the file
character for character (wrapped here):

.. code-block:: text

   tool: 25 of 30 caught (83.3%, at least 85%). By the mutation log,
   survivors 12, 24 and 25 stay for reasons of the check: its proofs stop at
   20 s of CPU whatever patience is set, which leaves 12 and 25 undecided
   although own proofs settle both as unobservable (make mutant-proofs) and
   its own prover settles 25 in 326 s; and its rule for unused RAM reads set
   control mutant 96 aside but not survivor 24, which only adds merge-cost
   port-B reads. Survivors 3 and 19 stay for the project's own reason: they
   are not settled (testbench notes, section 10).

The 1.0 release runs had printed an earlier wording of the row, which named
all five survivors as covered.

4 Own checks in the same build
==============================

``make signoff`` ran the project's own checks on each revision's final
layout before the sign-off command, each with its fault target, and the
mutant proofs. Some lines of the base's reports are given below.

.. code-block:: text

   chain 0: 1695 flops, pattern arrived after 1695 shifts  [clk]
   chain 7: 732 flops, pattern arrived after 732 shifts  [ms_clk]
   SCAN PASS
   XCHECK PASS: control outputs known for 200 cycles after reset
   PASS utilization            52.8 % of the core less the keep-out for 40248 synthesized standard cells and 9 macros; the layout's cells fill 53.3 % of the core
   PASS keep-out               458.3 um square, 0 intrusions
   PASS pin-sides              318 pins, 0 misplaced
   PASS layers                 signals Metal1-Metal5, 0 shapes off their layers
   PASS scan-chains            8 chains, 170 crossing flops kept off the ends
   PASS clk     slow  skew 0.479 ns, limit 0.600 ns
   PASS clk     slow  insertion delay 2.319 ns, limit 2.700 ns
   PASS m12_previous_x_reset: proved equal at the compared nets in 2 s
   PASS m25_read_busy: proved equal at the compared nets in 99 s
   PASS fault_previous_x: the prover found a difference, as it must, in 2 s
   PASS models: fast below typical below slow, fast at most 80% of slow, in every clock-to-output table

The ECO check of the same build:

.. code-block:: text

   PASS clock-tree   2896 cells, 0 changed
   PASS flops        11634 flops, 0 changed
   PASS disturbed    31 of 52662 cells (0.06 %, at most 3 %): 0 added, 0 removed, 0 resized, 31 moved
   PASS col-pins     34 shapes, east edge above 1091.2 um on Metal3, 0 misplaced
   PASS equivalence of build/partition_engine/eco/route/partition_engine_functional.v

The hold-cell count (``scripts/hold_cells.tcl``), the SRAM clock report
(``scripts/macro_clock.tcl``) and the collocated path report
(``scripts/col_paths.tcl``) were run on the release build's routed
databases with the variables their make targets set, after ``make
signoff``. The hold-cell count gave the same figure in both revisions:

.. code-block:: text

   total      1114
   macro       717   sg13g2_buf_1 314, sg13g2_buf_2 9, sg13g2_buf_4 2, sg13g2_dlygate4sd1_1 29, sg13g2_dlygate4sd2_1 54, sg13g2_dlygate4sd3_1 309
   scan         20   sg13g2_buf_1 19, sg13g2_buf_2 1
   data        377   sg13g2_buf_1 332, sg13g2_buf_2 2, sg13g2_dlygate4sd1_1 1, sg13g2_dlygate4sd2_1 21, sg13g2_dlygate4sd3_1 21

5 Figures
=========

The main figures of both revisions (sign-off reports of the ordinary runs)
are given below with 1.0's.

=======================================  ============  ============  ============  ============
Figure                                   Base 1.0      Base 1.1      ECO 1.0       ECO 1.1
=======================================  ============  ============  ============  ============
Setup slack, slow (ns)                   +0.484        +0.759        +0.484        +0.759
Hold slack (ns)                          +0.054        +0.041        +0.054        +0.041
Shift setup, slow (ns)                   +20.34        +20.39        +16.94        +17.08
``clk`` skew, latency at the ports (ns)  0.209, 2.252  0.245, 2.231  0.209, 2.252  0.245, 2.231
Clock slew at typical (ps)               55.3          94.4          55.3          94.4
Power, workload, typical (mW)            52.75         49.06         52.75         49.05
Clock network power (mW)                 14.97         11.52         --            11.52
Cell area (um2)                          1,209,655     1,142,092     1,209,655     1,142,092
Placed cells, fillers aside              53,987        52,653        --            52,653
IR drop                                  0.089%        0.087%        0.089%        0.087%
Wire length (m)                          3.629         3.772         3.625         3.768
Disturbed share                          --            --            0.057%        0.059%
=======================================  ============  ============  ============  ============

The 1.0 figures are those of its release record and ``runs/signoff.csv``
at 3dd7694, but the clock slew and the clock network power, which come from
runs of the power and clock checks on a rebuild of the 1.0 layout at
64ffe18 on 2026-12-23, and the placed cells, from the 1.0 ECO check; where
a cell holds "--" none of these gives the figure. The 1.1 base
figures come from the base's ordinary run at 4a8284b and the ECO's from its
release run at b2e5131, which read the same layout.

6 Content of the release
========================

Release 1.1 is commit b2e5131. Its layout and views were built at commit
4a8284b, whose build inputs it equals. Over 4a8284b it adds documents, a
fix of the survivor miter's build folder and the ECO revision's disturbed
share in ``runs/signoff.csv`` (section 2).

Releases 1.0 and 1.1 ship from those builds, and neither is signed off,
because the release bars allow no open item and the mutation figure stays
at 25 of 30. Every other check passes in both revisions of both releases.
