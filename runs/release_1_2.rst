==============================================================================
release_1_2.rst -- run record, release 1.2 of both revisions, A0 and A1
==============================================================================

1 Build
=======

Release 1.2 is commit 0c6edb3. A clean clone of that commit, with an empty
build folder, was built and signed off on 2026-12-24 by the commands below:

.. code-block:: sh

   make -j2 signoff THREADS=8 SIGNOFF_JOBS=4
   make handoff handoff-compare handoff-pins THREADS=8
   signoff run signoff/NAME.toml --release --out build/signoff/release-NAME -j 4

``make signoff`` built the four layouts (A0 base, ECO revision and A1 of
each) in about five minutes, ran the project's own checks and then the four
ordinary sign-off runs, two at a time. It took 7,067 s (10:33 to 12:31
UTC). ``make handoff`` then found every view in place (17 s). The release
runs followed, two at a time (base and ECO, then both A1). The clone lies
outside the project's parent folder, so the lock check had nothing to
compare in these runs (N/A). The lock is compared in the working tree,
where it passes.

The layouts are those of the working build from which the figures of
``runs/signoff.csv`` were recorded. Every ordinary run compared its figures
with that file and passed ``record`` (16 or 17 items), and all four passed
``rebuilt`` on the committed views, both A1 configurations included
(``views/a1``, ``views/eco_a1``).

2 Verdicts
==========

The verdicts of the eight runs are given below. The release bars allow no
open item, so each release run fails on the mutation check alone.

=====================================  ==========  ==========================================
Run                                    Time        Verdict
=====================================  ==========  ==========================================
``partition_engine``                   --          SIGNOFF OPEN, 30 passed; open: mutants
``partition_engine_eco``               --          SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_a1``                --          SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_eco_a1``            --          SIGNOFF OPEN, 31 passed; open: mutants
``release-partition_engine``           1,610 s     SIGNOFF FAIL, 30 passed; failed: mutants
``release-partition_engine_eco``       1,641 s     SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_a1``        1,564 s     SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_eco_a1``    1,592 s     SIGNOFF FAIL, 31 passed; failed: mutants
=====================================  ==========  ==========================================

The mutation line is the same in every run:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The runs read the open rows as they stood at the release commit, which
called survivors 3 and 19 not settled. The proofs of the testbench notes,
section 10.1, landed after the release commit, and the rows were then
reworded. No layout, view, constraint or sign-off configuration changed.

3 Reports
=========

The check lines of each release run follow, cut at 78 characters, with the
verdict line whole. In the lock check's line the path of the locked folder,
which lies outside the repository, is given as [locked folder].

3.1 ``release-partition_engine`` (A0 base)
------------------------------------------

::

   N/A   lock         there is no [locked folder], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  crossings    7 of 7 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  bench        15 of 15 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  electrical   19 of 19 items passed, 297 s
   PASS  corners      12 of 12 items passed, 330 s
   PASS  slack        39 of 39 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 420 s
   PASS  constrained  19 of 19 items passed, 497 s
   PASS  clocks       16 of 16 items passed, 498 s
   PASS  exceptions   3 of 3 items passed, 498 s
   PASS  sdc          21 of 21 items passed, 498 s
   PASS  power        4 of 4 items passed, 527 s
   PASS  lvs          13 of 13 items passed, 710 s
   PASS  macros       19 of 19 items passed, 754 s
   PASS  rtl          7 of 7 items passed, 839 s
   PASS  routing      6 of 6 items passed, 882 s
   PASS  gatesim      22 of 22 items passed, 910 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  ir           2 of 2 items passed, 964 s
   FAIL  mutants      1 of 2 items passed, 1126 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 473 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL partition_engine (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, levels


3.2 ``release-partition_engine_eco`` (A0, ECO revision)
-------------------------------------------------------

::

   N/A   lock         there is no [locked folder], so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  crossings    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 238 s
   PASS  corners      12 of 12 items passed, 241 s
   PASS  slack        39 of 39 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  frozen       4 of 4 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 390 s
   PASS  constrained  19 of 19 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 391 s
   PASS  sdc          21 of 21 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 579 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  macros       19 of 19 items passed, 878 s
   PASS  gatesim      22 of 22 items passed, 899 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  drc          3 of 3 items passed, 977 s
   PASS  lvs          13 of 13 items passed, 1067 s
   FAIL  mutants      1 of 2 items passed, 1160 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 469 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL partition_engine_eco (not signed off): 31 passed; failed: mutants; not applicable: lock, levels


3.3 ``release-partition_engine_a1`` (A1 base)
---------------------------------------------

::

   N/A   lock         there is no [locked folder], so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 147 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  bench        15 of 15 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  electrical   19 of 19 items passed, 258 s
   PASS  corners      12 of 12 items passed, 263 s
   PASS  slack        39 of 39 items passed, 263 s
   PASS  frozen       15 of 15 items passed, 280 s
   PASS  constrained  19 of 19 items passed, 471 s
   PASS  clocks       16 of 16 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  sdc          21 of 21 items passed, 477 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 583 s
   PASS  lvs          13 of 13 items passed, 740 s
   PASS  macros       19 of 19 items passed, 776 s
   PASS  routing      6 of 6 items passed, 854 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 933 s
   PASS  gatesim      22 of 22 items passed, 940 s
   FAIL  mutants      1 of 2 items passed, 1125 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 436 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL partition_engine_a1 (not signed off): 31 passed; failed: mutants; not applicable: lock, levels


3.4 ``release-partition_engine_eco_a1`` (A1, ECO revision)
----------------------------------------------------------

::

   N/A   lock         there is no [locked folder], so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  crossings    7 of 7 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  bench        15 of 15 items passed, 180 s
   PASS  grid         7 of 7 items passed, 208 s
   PASS  frozen       15 of 15 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   19 of 19 items passed, 427 s
   PASS  corners      12 of 12 items passed, 431 s
   PASS  slack        39 of 39 items passed, 459 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  power        4 of 4 items passed, 559 s
   PASS  rtl          7 of 7 items passed, 588 s
   PASS  routing      6 of 6 items passed, 588 s
   PASS  constrained  19 of 19 items passed, 624 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  exceptions   3 of 3 items passed, 625 s
   PASS  sdc          21 of 21 items passed, 625 s
   PASS  lvs          13 of 13 items passed, 721 s
   PASS  macros       19 of 19 items passed, 768 s
   PASS  gatesim      22 of 22 items passed, 889 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1039 s
   FAIL  mutants      1 of 2 items passed, 1161 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 428 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL partition_engine_eco_a1 (not signed off): 31 passed; failed: mutants; not applicable: lock, levels


4 Worst paths
=============

The three worst setup paths of each clock at slow and the three worst hold
paths at fast, in the functional mode, are listed below from the ordinary
run ``partition_engine`` of the release build (``scripts/worst_paths.py`` on
its timing reports). The other three configurations gave the same rows to
the picosecond. Launch and capture are the clock arrivals at the start and
end points (for an input port, its input delay), data is the data path's
delay, and the last column gives its largest stage.

Func mode, setup at slow:

======  ========  ==============================  ==================================  ===========  =========  ==========  =======  ======================================
Clock   Slack ns  Start                           End                                 Kind         Launch ns  Capture ns  Data ns  Largest stage, ns
======  ========  ==============================  ==================================  ===========  =========  ==========  =======  ======================================
clk     +0.699    u_merge_cost (SRAM)             u_merge_cost.a_rdata[16]            SRAM read    2.081      10.431      7.118    u_merge_cost (SRAM)/A_DOUT[16] 6.921
clk     +0.701    u_merge_cost (SRAM)             u_merge_cost.a_rdata[17]            SRAM read    2.081      10.431      7.115    u_merge_cost (SRAM)/A_DOUT[17] 6.918
clk     +0.709    u_merge_cost (SRAM)             u_merge_cost.b_rdata[12]            SRAM read    2.081      10.444      7.123    u_merge_cost (SRAM)/B_DOUT[12] 6.922
ms_clk  +4.034    u_front_end.u_framer.sad_ready  sad_ready                           output port  1.566      --          1.176    u_front_end.u_framer.sad_ready/Q 0.789
ms_clk  +4.072    u_front_end.u_framer.cmd_ready  cmd_ready                           output port  1.568      --          1.136    u_front_end.u_framer.cmd_ready/Q 0.469
ms_clk  +4.133    scan_in[6]                      u_front_end.u_framer.cmd_data_q[0]  input port   5.576      11.376      0.922    rebuffer14866/Y 0.499
======  ========  ==============================  ==================================  ===========  =========  ==========  =======  ======================================

Func mode, hold at fast:

======  ========  =========================  ===================================  ==========  =========  ==========  =======  =================================
Clock   Slack ns  Start                      End                                  Kind        Launch ns  Capture ns  Data ns  Largest stage, ns
======  ========  =========================  ===================================  ==========  =========  ==========  =======  =================================
clk     +0.045    u_sad_tree.cost_a_sad[3]   u_merge_cost (SRAM)                  SRAM input  0.936      0.907       0.361    u_sad_tree.cost_a_sad[3]/Q 0.161
clk     +0.053    u_sad_tree.cost_b_sad[6]   u_merge_cost (SRAM)                  SRAM input  0.916      0.907       0.398    u_sad_tree.cost_b_sad[6]/Q 0.196
clk     +0.054    u_sad_tree.cost_a_sad[17]  u_merge_cost (SRAM)                  SRAM input  0.935      0.907       0.367    u_sad_tree.cost_a_sad[17]/Q 0.174
ms_clk  +0.064    cmd_data[62]               u_front_end.u_framer.cmd_data_q[62]  input port  0.594      0.628       0.055    input10790/X 0.052
ms_clk  +0.065    cmd_data[22]               u_front_end.u_framer.cmd_data_q[22]  input port  0.593      0.631       0.058    input10754/X 0.055
ms_clk  +0.066    cmd_data[43]               u_front_end.u_framer.cmd_data_q[43]  input port  0.594      0.628       0.056    input10777/X 0.053
======  ========  =========================  ===================================  ==========  =========  ==========  =======  =================================

The worst ``clk`` setup paths are reads of the merge-cost SRAM. Its
clock-to-output at slow (6.92 ns of the 8.333 ns period) is nearly the
whole path, and the macro and its capture registers are clocked within
20 ps of each other. The worst ``clk`` hold paths end at the same macro's
data inputs, from the SAD tree's cost registers, and are bound by the
macro's hold time at fast (0.37 ns). Both would move next with an earlier
clock at that macro alone, on its own clock buffer: the read gains setup
and the inputs gain hold, while its write and address paths, with over
5 ns to spare, pay. The clock check's skew limit, which counts the SRAMs'
offsets (0.467 ns of 0.6 ns), bounds that move.

On ``ms_clk`` the worst setup paths are the ready outputs and the scan and
command inputs, each one register from its port, so only their budgets
move them. The worst hold paths are the command inputs into the framer's
registers, with the ports' zero minimum input delay against the tree's
insertion at fast. A delay cell on each such input, or a shorter ``ms_clk``
tree, would move them.

5 DRC rules of the release and ordinary runs
============================================

The DRC reports of an ordinary run hold 862 rule categories and those of a
release run 590 (counted in the report databases of the base's pair of
runs, the top cell's entry aside). The 272 that differ are exactly the
kit's extra rule set, which the sign-off command splits into six scripts in
an ordinary run. The release log gives the reason: "the kit's extra rules
were not run: this is a release of over 10,000 cells".

Many extra rules apply to this layout: Metal1 minimum area (M1.d), the
endcap enclosure of vias on Metal1 to Metal5 (M1.c1 to M5.c1), via rules
V1 to V4, the latch-up distance to taps (LU.a to LU.d1), and the contact,
active, gate, n-well and implant rules that the cells meet (Cnt, CntB, Act,
Gat, NW, pSD). The rest do not (seal ring, pads, bipolar devices, MIM,
resistors and filler shapes, none of which is drawn). The release runs
therefore leave out rules that apply, and the ordinary runs of the same
GDS files ran them all without a marker, in the working build and in the
release build. Neither kind checks metal density, which the configuration
leaves off: the block holds no metal fill, and density is judged at the
top level after fill.

6 Content of the release
========================

Release 1.2 adds a planned population of spare cells to the layout of both
revisions (revision A0) and makes a first change of function as a
metal-only revision of each (revision A1). In A1, bit 27 of the decision
header is the CTU's ``chained`` flag (interface, section 3.4). A0's RTL is
the frozen RTL of commit bdbeddc, byte for byte. A1's RTL is the file set
of ``design_a1.json``, which takes four files from ``rtl_a1/``. A1 is
built from the spares and ties that A0 placed, on Metal1 to Metal3 and
their vias, with no cell added, removed, moved or resized (specification,
section 12).

The outline, pins and macro places are those of 1.1, and so is the clock
plan (specification, section 6.1, and run record "SRAM clock arrival, hold
cells and clock power for 1.1"), with the spare flops on the trees. The ECO
revision, applied by ``eco/eco.tcl`` to the routed A0 base, moves 31 port
buffers (0.06% of the instances, spares counted), keeps every clock cell,
flop and spare in type and place, and is proved equal to the frozen RTL.

Release 1.2 is not signed off, and neither were 1.0 and 1.1. All four
layouts pass every sign-off check but the mutation check, which catches 25
of 30 mutants where 26 are needed (testbench notes, sections 10 and 13).
The item is listed in ``signoff/pending`` with a reason that starts with
'tool:', because by the check's own log three survivors stay for reasons
of the check. Of the other two, the project's own proofs show survivor 3
unobservable for every input sequence and survivor 19 with ``scan_en`` at
0. Survivor 19 with ``scan_en`` toggling stays open.

The lock check of the release build had nothing to compare (section 1), so
each of its runs passes one check fewer than the same configuration in
1.1. The lock passes in the working tree.

7 Targets and results
=====================

The table compares the targets of the requirements and of release 1.2 with
the base revision's figures in 1.1 and in both revisions of layout of 1.2.
Every 1.1 figure comes from the release build of 1.1 (commit b2e5131). The
1.2 figures come from the working build of release 1.2 (layout of commit
fdab411's flow, 2026-12-24, ``THREADS=8``): A0 from sign-off run
``partition_engine`` at commit 5d2ec02 and A1 from run
``partition_engine_a1`` at commit 926b50c, unless the last column names
the project's own check of the same build. The release build of commit
0c6edb3 gave the same figures, since each of its four ordinary runs passed
the record check against ``runs/signoff.csv`` (section 1).

=====================================  ===================  ===============  =================  ===============  ===================
Target                                 Requirement          1.1              1.2 A0             1.2 A1           Source
=====================================  ===================  ===============  =================  ===============  ===================
Setup slack, slow, OCV, both clocks    >= 0; 1.2: >= 0.484  +0.759 ns        +0.699 ns          +0.699 ns        sign-off
``clk`` and ``ms_clk`` setup, slow     >= 0                 +0.75, +3.62 ns  +0.71, +3.93 ns    +0.71, +3.93 ns  flow final timing
Hold slack, slow, typical and fast     >= 0                 +0.041 ns        +0.045 ns          +0.045 ns        sign-off
Scan shift at 25 MHz, setup            >= 0 at 40 ns        +20.39 ns        +20.53 ns          +20.53 ns        sign-off
``clk`` skew and latency at the ports  0.6 ns, 2.7 ns       0.245, 2.231 ns  0.225, 2.219 ns    0.225, 2.219 ns  sign-off
Skew and insertion, routed, slow,      0.6 ns, 2.7 ns       0.479, 2.319 ns  0.467, 2.283 ns    0.468, 2.284 ns  clock check
every ``clk`` sink with the SRAMs
Hold cells (``make hold-cells``)       <= 1,270             1,114            1,117 (799 SRAM,   1,117 (as A0)    ``make hold-cells``
                                                                             7 scan, 311 data)
Power, sustained workload, typical     <= 50.0 mW           49.06 mW         48.96 mW           48.96 mW         sign-off
Clock network power, same run          < 15.0 mW            11.52 mW         11.04 mW           11.04 mW         sign-off
Cell area, spares included             < 1,209,655 um2      1,142,092 um2    1,155,922 um2      1,155,922 um2    sign-off
Spare area, share of cell area         <= 2%                --               1.19%              1.19%            ``make spares``
Every register within 200 um of a      200 um               --               180.1 um           (4 spares        ``make spares``
whole spare cluster of its domain                                                               in use)
Static IR drop per rail                2%                   0.087%           0.079%             0.079%           sign-off
Cycles per CTU, sustained workload     <= 450               292              292                292              sign-off bench
Standard cells after synthesis         about 31,000         40,248           40,248             40,144 (A1       sign-off
                                                                                                RTL)
Die area (outline goal)                3.71 to 3.79 mm2     3.751 mm2        3.751 mm2          3.751 mm2        sign-off
Outline, keep-out, pins, macros        as 1.1               --               as 1.1             as A0            floorplan check,
                                                                                                                 frozen check
Scan chains flushed, routed netlist    8                    6 x 1695,        6 x 1704-1705,     as A0            scan shift
                                                            2 x 732          2 x 738-739
Metal masks changed against A0         fewest that close    --               --                 Metal1 to        sign-off frozen,
                                                                                                Metal3, Via1,    ``make a1-layers``
                                                                                                Via2
Cells added, removed, moved, resized   none in A1           --               --                 0, 0, 0, 0       sign-off frozen
DRC, LVS, antennas, router markers     clean                clean            clean              clean            sign-off
Mutants caught, all and control        26 of 30, 14 of 20   25, 18           25, 18             25, 18           sign-off
=====================================  ===================  ===============  =================  ===============  ===================

Hold cells, spares and the scan chains of A1 are those of A0, since A1
changes no cell. Its clock check is ``make a1-clock-report``. The A1
equivalence and RTL checks compare the A1 layout with the resynthesized A1
RTL and with that RTL.

8 ECO revision
==============

The ECO revision moves the ``col_`` pins to the upper third of the east
edge and raises the ``dec_`` and ``col_`` budgets to 50%. Its figures are
given below. The 1.1 figures come from the release build of 1.1. The 1.2
A0 figures come from sign-off run ``partition_engine_eco`` at commit
016d13f and the 1.2 A1 figures from run ``partition_engine_eco_a1`` at
commit 926b50c, with the ECO check, the spare check and the collocated
path report of the same build.

==================================  ==================  ==============  ================  ============
Target                              Requirement         1.1             1.2 A0            1.2 A1
==================================  ==================  ==============  ================  ============
Setup slack, slow, OCV              >= 0                +0.759 ns       +0.699 ns         +0.699 ns
Hold slack, slow, typical and fast  >= 0                +0.041 ns       +0.045 ns         +0.045 ns
Scan shift at 25 MHz, setup         >= 0 at 40 ns       +17.08 ns       +16.95 ns         +16.95 ns
Decision and collocated budgets     50%                 met, ``col_``   met, ``col_``     as A0
                                                        slack >= 2.586  slack >= 2.686
                                                        ns              ns
``col_`` pins                       east, upper third   y 1390.6 to     y 1390.6 to       as A0
                                                        1446.1          1446.1
Instances added, resized or moved   <= 3%               31 moved        31 moved          none against
                                                        (0.059%)        (0.057%)          ECO A0
Clock cells, flops, spares moved    none                none            none (2,912,      none
or changed                                                              11,703 and
                                                                        1,096 unchanged)
Equivalence to the RTL              proved              proved          proved (frozen)   proved (A1)
Hold cells (``make hold-cells``)    --                  1,114           1,117             1,117
Power, sustained workload, typical  --                  49.05 mW        48.96 mW          48.96 mW
DRC, LVS, antennas, router markers  clean               clean           clean             clean
Mutants caught, all and control     26 of 30, 14 of 20  25, 18          25, 18            25, 18
==================================  ==================  ==============  ================  ============
