==============================================================================
release_1_2.rst -- run record, release 1.2 of both revisions, A0 and A1
==============================================================================

1 Build
=======

Release 1.2 was built in the working tree on 2026-12-24 with ``THREADS=8``:
the flow of commit fdab411 from the placement stage on (synthesis and
floorplan unchanged), the ECO on its routed base, and A1 of each revision by
``metal/a1.tcl`` (commit e4255eb), with ``make a1-synth`` for the A1 RTL.
A clean clone at commit 016d13f, with an empty build folder and
``THREADS=4`` (the CI run of README section 3), rebuilt the final DEFs of
the A0 base, the ECO revision and the A1 base byte for byte (SHA-256 equal
to the working build's). The ECO revision's A1 is not part of CI.

The four ordinary runs were made one at a time with ``--record``:

.. code-block:: sh

   signoff run signoff/partition_engine.toml --record -D handoff=build/handoff -j 8
   signoff run signoff/partition_engine_eco.toml --record -D handoff=build/handoff -j 8
   signoff run signoff/partition_engine_a1.toml --record -j 8
   signoff run signoff/partition_engine_eco_a1.toml --record -j 8

===========================  =======  =======  ======================================
Run                          Commit   Time     Verdict
===========================  =======  =======  ======================================
``partition_engine``         5d2ec02  2,615 s  SIGNOFF OPEN, 30 passed; open: mutants
``partition_engine_eco``     016d13f  2,930 s  SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_a1``      926b50c  3,080 s  SIGNOFF OPEN, 30 passed; open: mutants
``partition_engine_eco_a1``  926b50c  2,930 s  SIGNOFF OPEN, 30 passed; open: mutants
===========================  =======  =======  ======================================

Each commit named there differs from the next one's build inputs in
documents, checks of the project and ``runs/signoff.csv`` only; no file of
the flow, the RTL or the sign-off configuration of that run changed until
the last run ended. ``record`` is not applicable in each, since the run
wrote the figures that 1.1's rows held: the 1.2 figures are in
``runs/signoff.csv``.

A first try to run the two A1 configurations with ``--release --record``
stopped at once: "SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own". The release runs of 1.2 were
therefore not made in this session (section 3).

2 Reports
=========

The lines of each run's check summary follow, cut at 78 characters, with
the verdict line whole.

2.1 ``partition_engine`` (A0 base)
----------------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        15 of 15 items passed, 26 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  crossings    7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  macros       19 of 19 items passed, 226 s
   PASS  gatesim      22 of 22 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 231 s
   PASS  sdc          21 of 21 items passed, 231 s
   PASS  exceptions   3 of 3 items passed, 232 s
   PASS  power        4 of 4 items passed, 351 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  routing      6 of 6 items passed, 554 s
   OPEN  mutants      1 of 2 items passed, 575 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          13 of 13 items passed, 713 s
   PASS  drc          3 of 3 items passed, 2187 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 419 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN partition_engine (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record


2.2 ``partition_engine_eco`` (A0, ECO revision)
-----------------------------------------------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  crossings    7 of 7 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  corners      12 of 12 items passed, 152 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  constrained  19 of 19 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  sdc          21 of 21 items passed, 277 s
   PASS  frozen       4 of 4 items passed, 282 s
   PASS  gatesim      22 of 22 items passed, 327 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  macros       19 of 19 items passed, 457 s
   OPEN  mutants      1 of 2 items passed, 542 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  rtl          7 of 7 items passed, 639 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  lvs          13 of 13 items passed, 856 s
   PASS  drc          3 of 3 items passed, 2417 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 443 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN partition_engine_eco (not signed off): 31 passed; open: mutants; not applicable: levels, record


2.3 ``partition_engine_a1`` (A1 base)
-------------------------------------

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        15 of 15 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  corners      12 of 12 items passed, 144 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  frozen       15 of 15 items passed, 264 s
   PASS  constrained  19 of 19 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 290 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  sdc          21 of 21 items passed, 291 s
   PASS  macros       19 of 19 items passed, 323 s
   PASS  gatesim      22 of 22 items passed, 349 s
   PASS  power        4 of 4 items passed, 361 s
   OPEN  mutants      1 of 2 items passed, 514 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  rtl          7 of 7 items passed, 695 s
   PASS  lvs          13 of 13 items passed, 926 s
   PASS  drc          3 of 3 items passed, 2586 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 484 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN partition_engine_a1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record


2.4 ``partition_engine_eco_a1`` (A1, ECO revision)
--------------------------------------------------

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        15 of 15 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  slack        39 of 39 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  frozen       15 of 15 items passed, 291 s
   PASS  power        4 of 4 items passed, 326 s
   PASS  gatesim      22 of 22 items passed, 327 s
   PASS  clocks       16 of 16 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  sdc          21 of 21 items passed, 353 s
   PASS  macros       19 of 19 items passed, 353 s
   OPEN  mutants      1 of 2 items passed, 618 s
   PASS  routing      6 of 6 items passed, 666 s
   PASS  ir           2 of 2 items passed, 677 s
   PASS  rtl          7 of 7 items passed, 749 s
   PASS  lvs          13 of 13 items passed, 963 s
   PASS  drc          3 of 3 items passed, 2505 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 414 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN partition_engine_eco_a1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record


The mutation check's line and its open row are the same in all four runs
(A1's RTL draws the same 30 mutants and the same five survive):

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

3 Not run
=========

The release runs (``signoff run --release``) of 1.2 were not made: each
takes as long as an ordinary run (44 to 51 minutes here), the machine's
note asks for one whole run at a time, and the four ordinary runs took the
session's time. The release bars allow no open item, so each would fail on
the mutation check, as those of 1.0 and 1.1 did; that is an expectation, not
a result. 1.2 is not signed off.
