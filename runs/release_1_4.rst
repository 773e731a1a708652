==============================================================================
release_1_4.rst -- run record, release 1.4 with the 20-candidate derivative
==============================================================================

1 Build
=======

Release 1.4 is commit c4d4c6c. It is the last commit that changes an input
of the release runs: RTL, cases, configurations, pending rows, proofs,
flow, views and recorded figures. The commits after it change documents,
and add ``scripts/gds_same.py``, which section 3 uses and no release run
reads. A clean clone of c4d4c6c with an empty build folder was built on
2026-12-25, beside the project's working tree, so the lock check compared
the clone with the locked files. The commands were those of the README,
section 3:

.. code-block:: sh

   make -j2 signoff THREADS=8 SIGNOFF_JOBS=4
   make handoff handoff-compare handoff-pins THREADS=8
   signoff run signoff/NAME.toml --release --out build/signoff/release-NAME -j 4

``make signoff`` started at 03:04 UTC. It built all seven layouts in about
eight minutes and ran the project's own checks of the first two targets,
``c20-signoff`` and ``base-signoff``. It then stopped without a sign-off
run: the use proof of survivor 19 at 20 candidates (``m19_cost_a_use``
under ``c20-mutant-proofs``) ran past its 2,400 s bound (exit 124 at
03:55), and the same proof on A0 under ``base-signoff`` ran past it at
04:07. No ordinary sign-off run of 1.4 was therefore made by the release
build. The make was ended by hand once the first failure was reported,
and the hand-off and the seven release runs followed, two at a time.

The two time-outs have one cause, which the prover's logs show. The proof
holds two assertions, and the prover (ABC's ``pdr`` in its anytime mode,
``TimeMax = 139``) gives each output a time slice per pass and retries
it in the next. Its course therefore depends on the wall time of each
slice, not on its input alone. In the same hour, CI proved A0's
``m19_cost_a_use`` from a byte-identical AIGER model in 421 s, and the two
logs part at the second time-out (frame 27 in CI, frame 26 in the release
build). Earlier runs of the 20-candidate proof took 734 s and 1,300 s.
A larger bound would not make the build reproducible; one proof for each
assertion, which leaves the prover no slices to share, is the fix that
the next release must try (section 6).

2 Verdicts
==========

The verdicts of the release runs are given below, with the time each took.
Two ran at a time. ``make signoff`` stopped before its own sign-off runs
(section 1).

====================================  =======  ========================================
Run                                   Time     Verdict
====================================  =======  ========================================
``release-partition_engine_c20``      2,033 s  SIGNOFF PASS, 32 passed
``release-partition_engine``          1,821 s  SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_eco``      1,708 s  SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_a1``       1,738 s  SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_eco_a1``   1,715 s  SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_133``      1,751 s  SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_133_eco``  1,882 s  SIGNOFF FAIL, 32 passed; failed: mutants
====================================  =======  ========================================

Once the release runs had freed the slots, the sign-off commands of the
derivative's and the base's make targets were run in the clone by hand,
with the same arguments as their recipes, so that 1.4 has ordinary runs of
both. The other five ordinary runs were not made.

=====================================  =======  ==========================================
Run                                    Time     Verdict
=====================================  =======  ==========================================
``partition_engine_c20``               3,358 s  SIGNOFF PASS, 32 passed
``partition_engine``                   2,730 s  SIGNOFF OPEN, 31 passed; open: mutants
=====================================  =======  ==========================================

Every run passed the lock, rebuilt and record checks. The six
12-candidate configurations fail on the mutation check alone, as in 1.3
(``fail all: 83.333 % (at least 85), 25 of 30 caught`` in each): the check was tried again with sign-off 1.6d, drew the same 30
mutants and left the same five survivors, and the 'tool:' rows of
``signoff/pending`` hold. The release bars allow no open item. The
derivative's draw sets mutant 3 aside and catches 26 of 30, so its release
run passes every check, ``record`` included against the rows written by
``--record`` (run record "20-candidate derivative", section 6).

3 Rebuilt layouts
=================

The release build's DEFs of the six earlier layouts are equal byte for
byte to those of a build of the 1.3 release commit (bbc3a9d), and their
GDS files are equal apart from the time stamps that every stream writes
into its headers (``scripts/gds_same.py``). The 1.3 release build itself
ran on another machine, whose files were not kept and whose hashes were
not recorded, so the comparison is with ``make layouts`` of a clean clone
of bbc3a9d made on this machine on the same day (6 min 56 s at 8
threads); that rebuild also shows release 1.3 still buildable from its
commit. The derivative's DEF and GDS equal, in the same sense, those of
the working tree on which its figures were recorded.

=======================  =============  =============
Layout                   DEF            GDS
=======================  =============  =============
Base A0                  equal          equal, dates aside
ECO A0                   equal          equal, dates aside
Base A1                  equal          equal, dates aside
ECO A1                   equal          equal, dates aside
133 MHz base             equal          equal, dates aside
133 MHz ECO              equal          equal, dates aside
20 candidates            equal          equal, dates aside
=======================  =============  =============

4 Time and memory
=================

The build's own load, and what it gave, are summarized below.

- Layouts: all seven in about eight minutes at 8 threads (03:04 to
  03:12).
- Proofs under ``make -j2``, with CI running beside them: survivor 12 in 1
  to 2 s, survivor 25 in 113 and 134 s, survivor 3's in 67 s and 299 s,
  survivor 19's hold proof in 0 to 1 s, and survivor 19's use proof past
  2,400 s on both A0 and the derivative (section 1). CI's run of the same
  hour took 422 s for A0's.
- Release runs: 1,708 to 2,033 s each, two at a time, all seven in
  2 h (03:57 to 05:56).
- Memory: the machine's used memory, sampled every 10 s, peaked at
  25.9 GB with two release runs and their DRC decks at once, and at
  20.5 GB with the derivative's ordinary run, a CI run and proofs. The
  largest single process of an ordinary run held 7.9 GB. Two sign-off
  runs at a time, as the README gives, leave about 20 GB of the machine's
  47 GB; three at once were killed for memory in the 1.3 build.

A trial after the build split survivor 19's use proof into one proof for
each of its two assertions. Run twice each, they took 138 and 150 s and
356 and 444 s, so the split shortens the proof, but the prover still
times out outputs in its anytime passes and its course still varies
between runs. It is not part of 1.4.

5 The derivative's reports
==========================

The check lines of ``release-partition_engine_c20`` follow, cut at 78
characters, with the verdict line whole.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    7 of 7 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  placement    3 of 3 items passed, 229 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  bench        16 of 16 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  electrical   19 of 19 items passed, 357 s
   PASS  corners      12 of 12 items passed, 409 s
   PASS  slack        39 of 39 items passed, 432 s
   PASS  constrained  19 of 19 items passed, 578 s
   PASS  clocks       16 of 16 items passed, 578 s
   PASS  exceptions   3 of 3 items passed, 578 s
   PASS  sdc          21 of 21 items passed, 578 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  routing      6 of 6 items passed, 750 s
   PASS  macros       19 of 19 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 1188 s
   PASS  rtl          7 of 7 items passed, 1245 s
   PASS  lvs          13 of 13 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 1480 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 551 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS partition_engine_c20: 32 passed; not applicable: frozen, levels

Its three worst setup paths of each clock at the slow corner and three
worst hold paths at the fast corner, from its path reports
(``scripts/worst_paths.py``), are given below.

The ``func`` mode's setup paths at the slow corner: 

======  ========  ==============================  =======================  ===========  =========  ==========  =======  ======================================
Clock   Slack ns  Start                           End                      Kind         Launch ns  Capture ns  Data ns  Largest stage, ns
======  ========  ==============================  =======================  ===========  =========  ==========  =======  ======================================
clk     +0.690    u_grid_bank1 (SRAM)             u_grid_bank1.b_rdata[5]  SRAM read    2.236      10.578      7.115    u_grid_bank1 (SRAM)/B_DOUT[5] 6.919
clk     +0.691    u_grid_bank1 (SRAM)             u_grid_bank1.b_rdata[6]  SRAM read    2.236      10.578      7.114    u_grid_bank1 (SRAM)/B_DOUT[6] 6.920
clk     +0.692    u_grid_bank1 (SRAM)             u_grid_bank1.b_rdata[7]  SRAM read    2.236      10.578      7.114    u_grid_bank1 (SRAM)/B_DOUT[7] 6.920
ms_clk  +4.099    u_front_end.u_framer.cmd_ready  cmd_ready                output port  1.615      --          1.102    u_front_end.u_framer.cmd_ready/Q 0.737
ms_clk  +4.211    u_front_end.u_framer.sad_ready  sad_ready                output port  1.620      --          0.985    u_front_end.u_framer.sad_ready/Q 0.654
ms_clk  +4.230    scan_in[6]                      spare_c18_flop_ms_clk    input port   5.616      11.453      0.847    rebuffer15998/X 0.508
======  ========  ==============================  =======================  ===========  =========  ==========  =======  ======================================

The ``func`` mode's hold paths at the fast corner: 

======  ========  ==============================  ===================================  ==========  =========  ==========  =======  ======================================
Clock   Slack ns  Start                           End                                  Kind        Launch ns  Capture ns  Data ns  Largest stage, ns
======  ========  ==============================  ===================================  ==========  =========  ==========  =======  ======================================
clk     +0.032    u_sad_tree.strip_columns_q[17]  u_strip_columns.g_256x64.u_macro     SRAM input  1.014      0.993       0.354    u_sad_tree.strip_columns_q[17]/Q 0.190
clk     +0.035    u_sad_tree.strip_columns_q[2]   u_strip_columns.g_256x64.u_macro     SRAM input  1.011      0.993       0.355    u_sad_tree.strip_columns_q[2]/Q 0.190
clk     +0.036    u_sad_tree.cost_b_sad[14]       u_merge_cost (SRAM)                  SRAM input  1.010      0.944       0.309    u_sad_tree.cost_b_sad[14]/Q 0.171
ms_clk  +0.033    sad_data[59]                    u_front_end.u_framer.sad_data_q[59]  input port  0.607      0.671       0.051    input11747/X 0.049
ms_clk  +0.044    sad_data[86]                    u_front_end.u_framer.sad_data_q[86]  input port  0.607      0.674       0.062    input11769/X 0.058
ms_clk  +0.044    sad_data[27]                    u_front_end.u_framer.sad_data_q[27]  input port  0.607      0.679       0.068    input11720/X 0.064
======  ========  ==============================  ===================================  ==========  =========  ==========  =======  ======================================


6 Open
======

- ``make signoff`` does not run through: survivor 19's use proof passed
  its 2,400 s bound twice in this build (section 1). R7-2 of the design
  review stays open. Only the derivative's and the base's ordinary runs
  were made, by hand, after the release runs.
- The six 12-candidate configurations are not signed off (mutation check,
  'tool:' rows).
