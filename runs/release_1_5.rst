==============================================================================
release_1_5.rst -- run record, release 1.5: a build that runs through
==============================================================================

Release 1.5 changes the build and the proofs, not the design. Its release
build has not yet been made. This record gives the builds of its
candidate commits so far, with the figures that chose the settings of the
release build.

1 Builds
========

Two builds were made on 2026-12-25, each from a clean clone of its commit
with an empty build folder, beside the project's working tree, so the lock
check compared the clone with the locked files. The command was
``make signoff``, the first of the three of the README, section 3.

- **Build 1, commit bffe301**: the keep-going build, the own proofs'
  prover settings and bounds, and the proofs on each file set. Started
  09:39:37; all seven layouts by 09:49:40; stopped at 12:00:33 after four
  of the seven ordinary sign-off runs, all 32 own proof runs (26 proofs
  and 6 faults) and all own checks. It made none of its release runs.
- **Build 2, commit b1a0c36**: build 1's commit with the fault
  targets run through the grade's settings (R8-6), the kit's extra DRC
  rules left out of every run (R8-7) and the streams logged live (R8-8).
  Started 12:00:47; all seven layouts by 12:10:46; stopped at 13:03:18
  after four ordinary sign-off runs, all own checks and all 32 proof runs,
  to measure the proofs alone on an idle machine (testbench notes,
  section 10.2).

The timeline of build 1 is given below. The layouts, the inputs and each
stream come from the build's own log (``build/log/signoff/timeline.txt``);
each proof's start and end from its prover log, and each sign-off run's
from the memory samples (``build/log/signoff/memory.csv``, every 10 s),
since build 1's streams held their output to the end of each recipe line
(R8-8). Peak is the largest sum of resident memory of the run's processes
in one sample, pages that they share counted more than once.

========  ========  ===============================================================================
Start     End       Step
========  ========  ===============================================================================
09:39:40  09:43:21  layouts of the block: base, ECO, A1 synthesis, both A1 (``layouts-a0``)
09:43:21  09:46:02  layouts of the 133 MHz grade
09:46:02  09:49:40  layout of the derivative
09:49:40  09:50:31  files and hand-off views that the runs read (``signoff-inputs``)
09:50:31  10:12:34  stream of the own checks (ended with one failure, section 2)
09:50:31  10:51:16  stream of the own proofs
09:50:31  stopped   stream of the sign-off runs
09:50:32  09:50:34  proof ``m12_previous_x_reset`` [A0]
09:50:32  09:50:35  proof ``fault_previous_x`` [A0]
09:50:34  09:56:45  proof ``m25_read_busy`` [A0]
09:50:35  09:50:41  proof ``fault_collocated_word4`` [A0]
09:50:41  09:53:02  proof ``fault_group_found`` [A0]
09:50:41  10:46:40  sign-off run ``partition_engine`` (peak 19.9 GB, largest process 7.3 GB)
09:50:41  10:55:43  sign-off run ``partition_engine_c20`` (peak 20.1 GB, largest process 7.6 GB)
09:53:03  09:53:04  proof ``fault_cost_a_bit10`` [A0]
09:53:05  10:01:20  proof ``fault_cost_a_late`` [A0]
09:56:45  09:59:02  proof ``m03_collocated_word4`` [A0]
09:59:02  10:02:30  proof ``m03_collocated_use`` [A0]
10:01:20  10:06:08  proof ``fault_cost_b_unread`` [A0]
10:02:30  10:02:31  proof ``m19_cost_a_hold`` [A0]
10:02:31  10:12:17  proof ``m19_cost_a_use`` [A0]
10:06:08  10:06:11  proof ``m12_previous_x_reset`` [A1]
10:06:11  10:10:35  proof ``m25_read_busy`` [A1]
10:10:36  10:12:19  proof ``m03_collocated_word4`` [A1]
10:12:18  10:15:44  proof ``m24_cost_b_use`` [A0]
10:12:20  10:27:54  proof ``m03_collocated_use`` [A1]
10:15:44  10:15:45  proof ``m12_previous_x_reset`` [133]
10:15:46  10:18:20  proof ``m25_read_busy`` [133]
10:18:20  10:19:54  proof ``m03_collocated_word4`` [133]
10:19:54  10:34:50  proof ``m03_collocated_use`` [133]
10:27:54  10:27:55  proof ``m19_cost_a_hold`` [A1]
10:27:55  10:35:03  proof ``m19_cost_a_use`` [A1]
10:34:50  10:34:51  proof ``m19_cost_a_hold`` [133]
10:34:51  10:42:05  proof ``m19_cost_a_use`` [133]
10:35:03  10:38:10  proof ``m24_cost_b_use`` [A1]
10:38:11  10:38:13  proof ``m12_previous_x_reset`` [C20]
10:38:14  10:41:58  proof ``m25_read_busy`` [C20]
10:41:59  10:41:59  proof ``m19_cost_a_hold`` [C20]
10:41:59  10:47:44  proof ``m19_cost_a_use`` [C20]
10:42:05  10:45:08  proof ``m24_cost_b_use`` [133]
10:46:50  11:41:57  sign-off run ``partition_engine_eco`` (peak 19.1 GB, largest process 8.5 GB)
10:47:44  10:51:16  proof ``m24_cost_b_use`` [C20]
10:55:53  11:52:41  sign-off run ``partition_engine_a1`` (peak 18.2 GB, largest process 8.5 GB)
11:42:07  12:00:33  sign-off run ``partition_engine_eco_a1`` (peak 18.4 GB, largest process 8.6 GB), stopped
11:52:51  12:00:33  sign-off run ``partition_engine_133`` (peak 11.1 GB, largest process 5.9 GB), stopped
========  ========  ===============================================================================

The machine's used memory (total less available) peaked at 43.6 GB at
10:08:30, with both sign-off runs, two of the build's proofs, the own
checks and five more provers of the stopped first try of run L2
(testbench notes, section 10.2) beside them. Run L2 (11:02 to 11:59) ran
beside the sign-off runs of ``partition_engine_eco`` and
``partition_engine_a1``. Build 1 was stopped at 12:00:33 by hand, its two
running sign-off runs with it, since it could not have ended within five
and a half hours (section 3) and build 2 was to be measured.

2 Verdicts, checks and proofs
=============================

Build 1 made four ordinary sign-off runs before it was stopped. Their
verdicts are below, with each run's time from the memory samples (10 s
steps). Each ran with ``--record``, which writes the run's figures to
``runs/signoff.csv`` and leaves the record check not applicable; every
figure written equalled the committed one, so the clone's file stayed as
committed, byte for byte. The mutation check gave the same draw and the
same five survivors as in 1.4 (``fail all: 83.333 % (at least 85), 25 of
30 caught``), and the 'tool:' rows of ``signoff/pending`` hold for the
12-candidate layouts; the derivative's draw catches 26 of 30. The kit's
extra DRC rules ran in all four and passed (``drc`` 3 of 3 items).

=============================  ==================  ========================================================
Run                            Time                Verdict
=============================  ==================  ========================================================
``partition_engine_c20``       3,902 s (65 min)    SIGNOFF PASS, 31 passed; not applicable: frozen, levels,
                                                   record
``partition_engine``           3,359 s (56 min)    SIGNOFF OPEN, 30 passed; open: mutants; not applicable:
                                                   frozen, levels, record
``partition_engine_eco``       3,307 s (55 min)    SIGNOFF OPEN, 31 passed; open: mutants; not applicable:
                                                   levels, record
``partition_engine_a1``        3,408 s (57 min)    SIGNOFF OPEN, 31 passed; open: mutants; not applicable:
                                                   levels, record
``partition_engine_eco_a1``    stopped at 1,106 s  --
``partition_engine_133``       stopped at 462 s    --
``partition_engine_133_eco``   not started         --
=============================  ==================  ========================================================

The own-check stream ran every own check of the seven layouts in 22
minutes (09:50 to 10:12). All passed but one: the derivative's
``macro-clock-fault`` stopped on a Tcl error (``not enough arguments to
math function "max"``) instead of failing on slack, because fault targets
ran the layout script with the block's settings and macro views, so that
the derivative's 1P 256x64 strip stores had no clock arrival. Commit
381b76e runs them through ``flow/grade.tcl`` as ``run_layout`` does
(R8-6). Run on build 1's layouts from a clone of 381b76e, the derivative's
floorplan, clock, spare and SRAM clock faults and the grade's floorplan,
clock, spare, SRAM clock, ECO, ECO floorplan and ECO clock faults each
failed as they must (12 of 12, the derivative's SRAM clock fault with
``FAIL 13 SRAM checks with negative slack``). With ``make -k`` the
failure stopped no other check and no sign-off run: the keep-going build
did what R8-2 asks.

The own-proof stream proved all 26 proofs of the four file sets, found
all six faults, each within its bound (run L1 of the testbench notes,
section 10.2). Every proof gave one course digest over all its runs, alone
and under load, on every file set (same section).

Build 2 ran the same way without the extra rules. Its layouts equal
build 1's (section 4). Its own-check stream passed every own check in
15 minutes (12:11:34 to 12:26:56, exit 0), the derivative's SRAM clock
fault included, and its own-proof stream proved all 26 proofs and found
all six faults in 46 minutes (12:11:34 to 12:57:34, run L3 of the
testbench notes, section 10.2). Its ordinary runs, timed by the build's
own timeline:

=============================  ==================  ========================================================
Run                            Time                Verdict
=============================  ==================  ========================================================
``partition_engine_c20``       1,715 s (29 min)    SIGNOFF PASS, 31 passed; not applicable: frozen, levels,
                                                   record
``partition_engine``           1,540 s (26 min)    SIGNOFF OPEN, 30 passed; open: mutants; not applicable:
                                                   frozen, levels, record
``partition_engine_eco``       1,355 s (23 min)    SIGNOFF OPEN, 31 passed; open: mutants; not applicable:
                                                   levels, record
``partition_engine_a1``        1,364 s (23 min)    SIGNOFF OPEN, 31 passed; open: mutants; not applicable:
                                                   levels, record
``partition_engine_eco_a1``    stopped at 189 s    --
``partition_engine_133``       stopped at 5 s      --
``partition_engine_133_eco``   not started         --
=============================  ==================  ========================================================

Each ``drc`` noted that the extra rules were not run; every other item
and figure was as in build 1.

3 Parallelism, time and memory
==============================

The machine of record has 15 cores and 47.2 GB of memory, with no swap.
The figures behind the settings of ``make signoff`` and ``make
release-signoff`` (``SIGNOFF_PARALLEL`` = 2 runs at a time,
``SIGNOFF_JOBS`` = 7 cores a run, one own-check target and two proof
targets at a time) are these:

=========================================  =====  =========================  ===========================  ======================
Runs                                       Cores  Time of each run           Peak of a run, largest       Machine's peak in use
                                                                             process
=========================================  =====  =========================  ===========================  ======================
1.4 release runs, two at a time            4      1,708 to 2,033 s           --                           25.9 GB
1.4 ordinary runs, beside one to three     4      2,730 and 3,358 s          --, 7.9 GB                   --
others
1.3 ordinary runs, three at a time         4      one was killed for lack    six DRC processes of 2 to    47 GB (killed)
                                                  of memory                  3 GB each a run
Build 1 ordinary runs with the extra       7      3,307 to 3,902 s           18.2 to 20.1 GB, 7.3 to      43.6 GB (five more
rules, two at a time                                                         8.6 GB                       provers beside)
Trial ordinary runs, two at a time,        7      stopped after 2,137 s,     18.6 and 21.5 GB, 7.4 and    37.7 GB
08:34 to 09:10 (working tree)                     in the extra rules         7.7 GB
Build 2 ordinary runs without the extra    7      1,355 to 1,715 s           15.6 to 17.7 GB, 7.2 to      34.2 GB
rules, two at a time                                                         8.5 GB
=========================================  =====  =========================  ===========================  ======================

Peak is the largest sum of resident memory over a run's processes in one
10 s sample; the largest process is always the sign-off command's own
Python process. Two runs at 7 cores kept the machine's used memory
between 30 and 44 GB for most of their length, so a third run at once,
at either core count tried (4 in 1.3, 7 here), would pass the machine's 47 GB, as it did in
1.3. Two at a time is the parallelism. Seven cores a run leaves one core
for the own checks and proofs beside them. At 7 cores build 1's runs ended
their checks other than DRC in 939 to 1,600 s (the first two beside the
build's proofs), against 1,330 and 1,480 s for the base's and the
derivative's 1.4 release runs at 4 cores.

With the kit's extra DRC rules, each ordinary run's ``drc`` ended at
2,781 to 3,365 s, about 25 minutes after every other check, and the
faults then took 506 to 538 s: 55 to 65 minutes a run. Seven such runs
two at a time take four rounds, about 4 hours, and seven release runs
another four, about 2 hours: with the layouts (10 minutes) the build
would take about 6 hours, past the five and a half hours
that a release build may take. Build 2 leaves the extra rules out (R8-7).
Build 2's ordinary runs took 23 to 29 minutes. Scheduled two at a time
in the order of ``SIGNOFF_RUNS``, seven of them end about 95 minutes
after the layouts; the release runs, which check the same items, take
about as long again. With the layouts and inputs (11 minutes) and the
hand-off (about 2 minutes), the release build of build 2's settings is
expected to take about three and a half hours, within the five and a
half hours allowed. That is a forecast from these figures; the release
build itself is still to be made (section 5).

4 Rebuilt layouts and the record
================================

Build 1's layouts equal release 1.4's: each DEF byte for byte, and each
GDS apart from the time stamps that the stream writes into its headers
(``scripts/gds_same.py``), compared with the files of the 1.4 release
build (clean clone of c4d4c6c, 2026-12-25), which were kept on the
machine for this.

=======================  ==============  ============================  ===========================
Layout                   DEF             GDS                           GDS records
=======================  ==============  ============================  ===========================
Base A0                  equal           equal, dates aside            8,257,966
ECO A0                   equal           equal, dates aside            8,257,646
Base A1                  equal           equal, dates aside            8,258,593
ECO A1                   equal           equal, dates aside            8,258,273
133 MHz base             equal           equal, dates aside            8,375,258
133 MHz ECO              equal           equal, dates aside            8,375,338
20 candidates            equal           equal, dates aside            9,157,222
=======================  ==============  ============================  ===========================

``runs/layout_hashes.csv`` records, for each layout, the SHA-256 of its
DEF, of its GDS with the header dates zeroed and of each committed view
(LEF and three Liberty models), 42 hashes in all. It was written by
``make layout-hashes`` (``scripts/layout_hashes.py``) from the working
build, whose layouts equal release 1.4's, and ``make layout-hashes-check``
on build 1 found 42 of 42 equal. The next release compares against these
figures rather than a rebuild; ``make release-signoff`` runs the check and
its fault after the release runs. On build 2, ``layout-hashes-check``
also found 42 of 42 equal, so its layouts equal build 1's and release
1.4's.

The grade's rows of ``runs/signoff.csv`` are still the ones copied by hand
in release 1.3 (R7-3): build 1 was stopped before the grade's ordinary
runs ended, so none wrote them. The figures that build 1's four ordinary
runs wrote (14 each for ``partition_engine``, ``partition_engine_eco``,
``partition_engine_a1`` and ``partition_engine_c20``) equalled the
committed ones, and so did build 2's. The README's columns still name the runs of 1.2 to 1.4, since no
run of a 1.5 release build has been made.

5 Open
======

- **The release build of 1.5 has not been made.** No build has yet given
  all fourteen verdicts: build 1 could not end within five and a half
  hours with the extra rules, and neither build could end within this
  working session. The next step is a clean clone of the release commit
  (the last commit that changes an input, at the earliest 825c411) with
  an empty build folder and the three commands of the README, section 3,
  then the README's columns named after its runs (R8-3).
- The grade's rows of ``runs/signoff.csv`` are still the copied ones
  (R8-5, R7-3); the grade's ordinary runs in the release build write
  them, and this record is then to give each figure copied against
  written.
- The kit's extra DRC rules are left out of every sign-off run from
  commit b1a0c36 on (R8-7). They passed on all seven layouts in earlier
  ordinary runs of the same layouts (1.3 for the six 12-candidate ones,
  1.4 for the derivative, and build 1 above for four of them), and a
  changed layout would need them run again; no make target does that.
- In builds 1 and 2 the memory monitor labelled a proof by its name and
  work folder as the command line gave it, so that two clones with the
  same relative build path (build 1 and run L2) shared a label; the
  proofs' times in this record come from their prover logs instead.
  Commit 825c411 labels each proof by its absolute work folder.
- Releases 1.0 to 1.4 were not rebuilt from their commits here; release
  1.4's layouts were compared through its kept files (section 4).
- The 12-candidate layouts stay not signed off on the mutation check alone
  (the 'tool:' rows of ``signoff/pending``).
