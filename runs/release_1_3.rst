==============================================================================
release_1_3.rst -- run record, release 1.3 with the 133 MHz grade
==============================================================================

1 Build
=======

Release 1.3 is commit bbc3a9d. It is the last commit that changes an input
of the release runs: configurations, pending rows, proofs, flow, views and
recorded figures. The commits after it change documents, and ``.ci/run``,
which the release runs do not read. A clean clone of bbc3a9d with an empty
build folder was built and signed off on 2026-12-24. The clone lies beside
the project's working tree, so the lock check compared it with the locked
files and passed in every run.

.. code-block:: sh

   make -j3 signoff THREADS=8 SIGNOFF_JOBS=4
   make -j2 base-signoff eco-signoff a1-signoff eco-a1-signoff THREADS=8 SIGNOFF_JOBS=4
   PROOF_LIMIT=2400 make base-signoff THREADS=8 SIGNOFF_JOBS=4
   PROOF_LIMIT=2400 make -j2 eco-signoff a1-signoff THREADS=8 SIGNOFF_JOBS=4
   PROOF_LIMIT=2400 make eco-signoff THREADS=8 SIGNOFF_JOBS=4
   make handoff handoff-compare handoff-pins THREADS=8
   signoff run signoff/NAME.toml --release --out build/signoff/release-NAME -j 4

``make signoff`` built all six layouts and ran the project's checks, and
then the sign-off runs. It ended after 4,203 s (18:55 to 20:05 UTC) with
both runs of the 133 MHz grade done and none of the 120 MHz grade's: the
use proof of survivor 19 (``m19_cost_a_use``), a prerequisite of
``base-signoff``, ran past its 900 s bound, and make stopped. That proof
had taken 386 s alone in CI at bed413e, and 350 s in the third command
above, but the machine then also ran two sign-off runs and a CI run. The
second command stopped on the same proof (901 s) after ``eco-a1-signoff``
had finished. The third and fourth commands gave the proofs 2,400 s
through ``PROOF_LIMIT``, which ``tests/proofs/run_proof.sh`` reads, and
made the remaining three targets. With three ordinary runs at once, the
sign-off run of ``eco-signoff`` was killed for lack of memory while the
kit's extra DRC rules ran in all three (six KLayout processes of 2 to 3 GB
each per run); its orphaned DRC processes were ended and the target was
made again alone (fifth command). No input changed between the commands;
each ``make`` found every layout up to date.

The grade's release runs started once its ordinary runs and hand-off views
were complete, while the 120 MHz grade's ordinary runs went on, and the
other release runs once each configuration's ordinary run was done. At most
three sign-off runs ran at a time.

2 Verdicts
==========

The verdicts of the twelve runs are given below. The release bars allow no
open item, so each release run fails on the mutation check alone.

=======================================  ==========  ===========================================
Run                                      Time        Verdict
=======================================  ==========  ===========================================
``partition_engine``                     --          SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_eco``                 --          SIGNOFF OPEN, 32 passed; open: mutants
``partition_engine_a1``                  --          SIGNOFF OPEN, 32 passed; open: mutants
``partition_engine_eco_a1``              --          SIGNOFF OPEN, 32 passed; open: mutants
``partition_engine_133``                 --          SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_133_eco``             --          SIGNOFF OPEN, 32 passed; open: mutants
``release-partition_engine``             1,967 s     SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_eco``         1,934 s     SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_a1``          1,905 s     SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_eco_a1``      2,140 s     SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_133``         2,121 s     SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_133_eco``     2,092 s     SIGNOFF FAIL, 32 passed; failed: mutants
=======================================  ==========  ===========================================

The mutation lines are the same in every run:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Every run read the pending rows of the release commit, which are those of
``signoff/pending`` today. The row that the grade's runs printed with the
failed mutation item is quoted below as the report gave it; the rows of the
other configurations differ only in their last sentence (none for A0, "A1's
RTL gives the same draw and the same five survivors." for A1).

.. code-block:: text

   tool: 25 of 30 caught (83.3%, at least 85%). By the mutation log,
   survivors 12, 24 and 25 stay for reasons of the check: its proofs stop at
   20 s of CPU whatever patience is set, which leaves 12 and 25 undecided
   although own proofs settle both as unobservable (make mutant-proofs) and
   its own prover settles 25 in 326 s; and its rule for unused RAM reads set
   control mutant 96 aside but not survivor 24, which only adds merge-cost
   port-B reads; sign-off 1.6d gives the same draw, survivors and 20 s
   limit. Own proofs (make mutant-proofs; testbench notes, section 10.1)
   show survivor 3 unobservable for every input sequence and survivor 19
   with scan_en at 0; survivor 19 with scan_en toggling stays open for the
   project's own reason. The grade's RTL, A1's, gives the same draw and the
   same five survivors.

Every ordinary run passed ``record`` against ``runs/signoff.csv``. The
grade's rows were copied from the reports of its first whole runs in the
working tree, of the same layouts (run record "133 MHz grade", section 4),
since those runs were not made with ``--record``; the release build
reproduced them within the check's 2%.

3 Reports of the grade
======================

The check lines of the grade's release runs follow, cut at 78 characters,
with the verdict line whole.

3.1 ``release-partition_engine_133`` (base)
-------------------------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  electrical   19 of 19 items passed, 322 s
   PASS  corners      12 of 12 items passed, 390 s
   PASS  slack        39 of 39 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  constrained  19 of 19 items passed, 604 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  exceptions   3 of 3 items passed, 604 s
   PASS  sdc          21 of 21 items passed, 604 s
   PASS  macros       19 of 19 items passed, 1015 s
   PASS  routing      6 of 6 items passed, 1077 s
   PASS  rtl          7 of 7 items passed, 1089 s
   PASS  power        4 of 4 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  lvs          13 of 13 items passed, 1407 s
   FAIL  mutants      1 of 2 items passed, 1498 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 610 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL partition_engine_133 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

3.2 ``release-partition_engine_133_eco`` (ECO revision)
-------------------------------------------------------

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 166 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  bench        16 of 16 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 341 s
   PASS  electrical   19 of 19 items passed, 342 s
   PASS  corners      12 of 12 items passed, 346 s
   PASS  slack        39 of 39 items passed, 347 s
   PASS  frozen       4 of 4 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 519 s
   PASS  exceptions   3 of 3 items passed, 519 s
   PASS  sdc          21 of 21 items passed, 520 s
   PASS  power        4 of 4 items passed, 581 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  lvs          13 of 13 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  routing      6 of 6 items passed, 1138 s
   PASS  macros       19 of 19 items passed, 1158 s
   PASS  gatesim      24 of 24 items passed, 1209 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1335 s
   FAIL  mutants      1 of 2 items passed, 1506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 573 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL partition_engine_133_eco (not signed off): 32 passed; failed: mutants; not applicable: levels

4 Worst paths
=============

The three worst setup paths of each clock at slow and the three worst hold
paths at fast, in the functional mode, are listed below from the release
run ``release-partition_engine_133`` (``scripts/worst_paths.py`` on its
timing reports); its ordinary run gave the same rows. Launch and capture
are the clock arrivals at the start and end points (for an input port, its
input delay), data is the data path's delay, and the last column gives its
largest stage.

Base revision of the grade, setup at slow:

======  ========  ====================  ===================================  ==========  =========  ==========  =======  =====================================
Clock   Slack ns  Start                 End                                  Kind        Launch ns  Capture ns  Data ns  Largest stage, ns
======  ========  ====================  ===================================  ==========  =========  ==========  =======  =====================================
clk     +0.234    u_motion_line (SRAM)  u_motion_line.rdata[30]              SRAM read   2.020      9.662       6.908    u_motion_line (SRAM)/A_DOUT[30] 6.739
clk     +0.237    u_motion_line (SRAM)  u_motion_line.rdata[2]               SRAM read   2.020      9.539       6.883    u_motion_line (SRAM)/A_DOUT[2] 6.747
clk     +0.243    u_motion_line (SRAM)  u_motion_line.rdata[31]              SRAM read   2.020      9.662       6.901    u_motion_line (SRAM)/A_DOUT[31] 6.739
ms_clk  +3.561    cmd_data[32]          u_front_end.u_framer.cmd_data_q[32]  input port  6.503      11.774      0.875    rebuffer15681/X 0.642
ms_clk  +3.593    cmd_data[7]           u_front_end.u_framer.cmd_data_q[7]   input port  6.503      11.775      0.849    rebuffer15696/X 0.615
ms_clk  +3.625    cmd_data[19]          u_front_end.u_framer.cmd_data_q[19]  input port  6.502      11.774      0.823    rebuffer15674/X 0.599
======  ========  ====================  ===================================  ==========  =========  ==========  =======  =====================================

Base revision of the grade, hold at fast:

======  ========  ===========================================  ========================================  ==========  =========  ==========  =======  ===================================================
Clock   Slack ns  Start                                        End                                       Kind        Launch ns  Capture ns  Data ns  Largest stage, ns
======  ========  ===========================================  ========================================  ==========  =========  ==========  =======  ===================================================
clk     +0.018    u_merge.u_neighbour.motion_line_we           u_motion_line (SRAM)                      SRAM input  0.880      0.898       0.212    u_merge.u_neighbour.motion_line_we/Q 0.164
clk     +0.033    u_front_end.u_table.g_entry[11].motion_q[2]  u_front_end.u_table.act_cand_motion[343]  register    0.832      1.041       0.158    u_front_end.u_table.g_entry[11].motion_q[2]/Q 0.157
clk     +0.042    u_merge.merge_cost_a_addr[0]                 u_merge_cost (SRAM)                       SRAM input  0.894      0.858       0.338    u_merge.merge_cost_a_addr[0]/Q 0.203
ms_clk  +0.102    sad_data[102]                                u_front_end.u_framer.sad_data_q[102]      input port  0.749      0.812       0.118    hold16574/X 0.079
ms_clk  +0.104    sad_data[66]                                 u_front_end.u_framer.sad_data_q[66]       input port  0.749      0.813       0.120    hold16571/X 0.080
ms_clk  +0.104    sad_data[90]                                 u_front_end.u_framer.sad_data_q[90]       input port  0.749      0.811       0.126    hold16593/X 0.044
======  ========  ===========================================  ========================================  ==========  =========  ==========  =======  ===================================================

The ECO revision of the grade (``release-partition_engine_133_eco``) gave
the same start and end points, with ``clk`` setup at +0.229, +0.237 and
+0.237 ns and every other row equal.

The worst ``clk`` setup paths are now reads of the motion-line SRAM, whose
clock-to-output (6.74 ns at slow) is nearly the whole 6.9 ns data path; the
merge-cost reads, which limited the first runs, follow at +0.29 ns
(specification, section 6.2). The worst ``clk`` hold path ends at the
motion-line SRAM's write enable, bound by the macro's hold time at fast.
Both would move with a later clock at the motion-line SRAM's capture
registers, which the plan did not delay further because they are already
among the latest registers. On ``ms_clk`` the command inputs limit setup
through their 45% budget and the SAD inputs limit hold at fast, as in the
120 MHz grade.

The layouts of the 120 MHz grade are those of release 1.2 (their base and
ECO DEFs rebuild byte for byte), whose worst paths the run record of
release 1.2 gives in section 4.

5 Content of the release
========================

Release 1.3 adds a 133 MHz grade of the block: A1's RTL at a 7.5 ns core
clock, laid out in both revisions as a drop-in for the same place at the
top level (integration notes, section 2, and run record "133 MHz grade").
The layouts of the 120 MHz grade are those of release 1.2. Release 1.3
also tests A1's ``chained`` flag where the chain breaks without a reset
(testbench notes, section 12.3).

Every one of the twelve runs passed every check but the mutation check,
with the lock, record and rebuilt checks passing. The release bars allow no
open item, and the mutation figure stays at 25 of 30 in every layout, so
release 1.3 is not signed off, and no earlier release was.

6 Rebuilding a release
======================

Each release was built from a clean checkout with an empty build folder by
``make signoff`` (which also builds the hand-off views), ``make handoff
handoff-compare handoff-pins``, and then ``signoff run --release`` on each
configuration. The release runs of each configuration carry the
``release-`` prefix (``release-base`` and ``release-eco`` in 1.0 and 1.1).

Each release stays buildable from its commit. Release 1.0 is 3dd7694, 1.1
is b2e5131, 1.2 is 0c6edb3 and 1.3 is bbc3a9d. ``git worktree add
../partition_engine-1.3 bbc3a9d`` (or the commit of another release), then
``make signoff`` and ``make handoff`` in that folder, with a build folder
of its own, build and sign off that release's layouts. Each commit holds
its release's views and its sign-off figures in ``runs/signoff.csv``,
which the record check of its runs compares.
