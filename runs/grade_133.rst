133 MHz grade
=============

1 Runs
------

The grade is the A1 RTL at a 7.5 ns core clock, built from synthesis to the
final views in ``build/partition_engine_133`` by ``make grade-133`` in the
working tree on 2026-12-24 at 8 threads. Every run kept the outline, pins,
keep-out and macro places of the 120 MHz grade, the spare plan of release
1.2 and the flow of the 120 MHz grade, with the settings of ``grade_133/``
over it. Setup and hold are the flow's final timing on extracted parasitics
(``views/summary.rpt``) unless a sign-off run is named, skew is the clock
check on the routed layout at the slow corner, and power comes from
``signoff run --only`` with the power check (workload, typical corner).

The table gives each run and what changed in it.

===  ==========================================================  ==========  ========  =======  =========
Run  Change                                                      Setup, ns   Hold, ns  Skew     Power, mW
===  ==========================================================  ==========  ========  =======  =========
1    120 MHz settings                                            -0.03 (1)   --        --       --
2    skew budgets 0.48 ns for merge-cost and motion-line SRAMs,  +0.00       +0.05     0.624    --
     read-capture registers clocked later (3 cells deep)
3    budgets 0.44 ns, capture registers 6 cells deep             +0.24       +0.05     0.666    --
4    one budget of 0.36 ns for every SRAM                        -0.062 (2)  --        --       --
5    capture buffers past the latest register taken out again,   -0.087      +0.04     0.518    --
     detailed routing from -0.10 ns on global routes
6    setup repair after the tree to a margin of 0.20 ns          +0.009      +0.04     0.517    --
     (sign-off: -0.011)
7    budget 0.40 ns for the merge-cost SRAM                      -0.128 (2)  --        --       --
8    merge-cost SRAM and its capture registers on one tap        +0.059      +0.04     0.475    --
9    with a budget of 0.42 ns for that SRAM (sign-off: +0.130)   +0.128      +0.04     0.475    56.01
10   no ``sg13g2_buf_8`` in the trees                            +0.104      +0.02     0.389    --
11   ``sg13g2_buf_2`` and ``_4`` only at the register clusters   +0.241      +0.03     0.519    54.47
     (sign-off: +0.234, +0.018)
===  ==========================================================  ==========  ========  =======  =========

Notes: (1) after the tree, on placement estimates, and run 1 went no
further; (2) on global routes, under the floor of the time, so detailed
routing was not started.

Run 11 is the grade's layout. Its ECO revision (``make grade-133-eco``)
moves the 31 port buffers of the collocated pins and nothing else: 31 of
55,338 cells disturbed (0.06%), with the clock tree, flops and spares
unchanged and the netlist proved equal to the A1 RTL. Its collocated pins
take the row of the 120 MHz grade's ECO (centre 1418.5 um), so that the
LEF pins of both revisions equal the 120 MHz grade's.

2 Path classes at the first placement
-------------------------------------

At the first placement of the grade (run 1, ideal clocks, 7.5 ns), 37
setup endpoints missed, in three classes, all of them SRAM reads
(``scripts/path_classes.tcl``, which groups endpoints by the units of their
start and end points):

::

    start class            end class                count    worst
    u_merge_cost B_DOUT    u_merge_cost.b_rdata        18   -0.238
    u_merge_cost A_DOUT    u_merge_cost.a_rdata        18   -0.165
    u_motion_line A_DOUT   u_motion_line.rdata          1   -0.060

No register-to-register path had less than 0.37 ns of slack at 7.5 ns, so
none has less than 0.833 ns at 8.333 ns. The nearest classes were the CU8
split selection of ``u_pu_compare`` (entry to ``idx0_q``, +0.372 ns), the
reads of grid bank 1 (+0.392 ns), the fan-out of
``u_pu_compare.large_phase`` into the PU comparators' ``u_best`` registers
(+0.403 ns, 226 endpoints under +0.8 ns) and the decision-queue reads
(+0.470 ns).

The merge-cost SRAM gives its read data 6.56 ns after the clock at the slow
corner at a light load (6.93 ns with the late derate on the routed load), and the data then pass the
enable mux of the capture register (0.12 ns) into a scan flop with a setup
of 0.32 ns. At 8.333 ns the merge-cost reads had +0.699 ns (release 1.2);
at 7.5 ns nothing in the path itself can give back the 0.83 ns, so the
clock had to.

3 What closed each class
------------------------

**Merge-cost and motion-line reads.** The registers that capture the reads
are clocked later (``capture_delay_macros``): buffers in front of their
clock pins, one leaf net at a time, up to the latest register less
0.05 ns, so that skew does not grow. In run 2 only 30 of the 36 merge-cost
capture registers were found, because repair had put inverter pairs after
six read-data pins; run 3 searched six cells deep. Run 5 takes out a buffer
that would carry its registers past the latest register.

The SRAMs' own clocks were made earlier by the plan of the 120 MHz grade.
Routed, the SRAM clock pins came out 0.16 to 0.28 ns earlier than the
tree's placement estimates, against 0.08 ns for the latest register, so
the budgets of runs 2 and 3 gave a routed skew of 0.62 and 0.67 ns over
the 0.6 ns limit. One budget of 0.36 ns for every SRAM keeps it at 0.52 ns.

In run 6 sign-off read the merge-cost reads at -0.011 ns. The SRAM hung on
the tree of tap 8 and its capture registers on taps 6 and 12, so their
clock paths parted after the trunk's second buffer and the derates of
on-chip variation took about 0.14 ns of the path. From run 8 the SRAM and
its 36 capture registers share the SRAM's nearest tap (tap 12), and the
SRAM hangs only on that tap's tree (``macro_tap_groups``): +0.059 ns. The
skew then fell to 0.475 ns, which gave room for a budget of 0.42 ns for
that SRAM alone (run 9, +0.128 ns). Run 7 had tried 0.40 ns without the
shared tap: the plan took a net of another tap and the reads fell to
-0.128 ns on global routes.

**Fan-out of u_pu_compare.large_phase.** This control register reaches the
``u_best`` registers of the PU comparators. Repair after the tree met it with a margin
of 0.05 ns, but in run 5 it came out at -0.087 ns once extracted, behind a
chain of small rebuffers and an ``sg13g2_a221oi_1`` with a 0.85 ns slew.
From run 6 the repair after the tree aims at 0.20 ns; the class then stayed
above +0.27 ns.

**Clock power.** At 7.5 ns the tree builder drove the register clusters
with twice as many ``sg13g2_buf_8`` as at 8.333 ns (449 against 218 below
the taps), and the clock network drew 13.82 mW, 1.9 mW above the 120 MHz
grade's 11.04 mW scaled to 7.5 ns, which put the block at 56.01 mW over the
55.5 mW budget (run 9). With no ``sg13g2_buf_8`` in the trees (run 10) the
``ms_clk`` tree reached 2.672 ns of insertion, 0.03 ns under the limit.
With ``sg13g2_buf_2`` and ``_4`` at the register clusters only (run 11) the
clock network drew 12.36 mW and the block 54.47 mW.

4 Final figures
---------------

The whole sign-off runs of run 11's layout (``partition_engine_133`` and
``partition_engine_133_eco``, in the working tree at the release commit
bbc3a9d) passed every check but the open mutation check and the record
check, which had no row for the grade yet; their figures were then
recorded. Their worst paths follow (``scripts/worst_paths.py``), the same
in both revisions to 5 ps.

::

    clk setup, slow   +0.234  u_motion_line (SRAM) -> u_motion_line.rdata[30]
                              read 6.739 ns of a 6.908 ns data path
    clk setup, slow   +0.29   u_merge_cost reads (make macro-clock)
    clk hold, fast    +0.018  u_merge.u_neighbour.motion_line_we -> u_motion_line
    ms_clk setup      +3.561  cmd_data[32] -> u_front_end.u_framer.cmd_data_q[32]
    ms_clk hold       +0.102  sad_data[102] -> u_front_end.u_framer.sad_data_q[102]

With the merge-cost reads closed, the motion-line reads limit the grade,
still through the late clock of their capture registers and the SRAM's
own arrival. The other figures follow, from sign-off and from the grade's
checks (``make grade-133-checks``).

================================  =============================================
Figure                            Run 11
================================  =============================================
Setup, hold (sign-off)            +0.234 ns, +0.018 ns (ECO +0.228, +0.018)
Power, clock network              54.47 mW, 12.36 mW
``clk`` skew, insertion (slow)    0.519 ns, 2.263 ns
``ms_clk`` skew, insertion        0.125 ns, 1.928 ns
Hold cells                        1,170 (847 SRAM inputs, 10 scan, 313 data)
Spares                            78 clusters, 14,688 um2, 1.27%, farthest
                                  register 179.8 um from a whole cluster
Cell area (sign-off)              1,157,818 um2
IR drop                           0.079% (0.95 mV)
================================  =============================================

5 Not done
----------

The grade's SRAM places are those of the 120 MHz grade: no report of this
record calls for a move. Detailed routing starts from -0.10 ns on global
routes in this grade (-0.05 ns in the 120 MHz grade), because global-route
and extracted slack of the limiting reads differed by up to 0.05 ns either
way in runs 2 to 6. Hold at the fast corner keeps only +0.018 ns at
sign-off, against +0.045 ns in the 120 MHz grade.

6 Targets and results
---------------------

The table compares each target of the grade with its figure in both
revisions, beside the 120 MHz grade's figure of release 1.2 (run record of
release 1.2, section 7). The grade's figures come from the sign-off runs
``partition_engine_133`` and ``partition_engine_133_eco`` of run 11's
layout (section 4), made in the working tree at the release commit bbc3a9d
on 2026-12-24 with ``THREADS=8``, unless the last column names the
project's own check of the same build. The grade's rows of
``runs/signoff.csv`` were copied by hand from the reports of these two
runs, since neither was made with ``--record``. Since release 1.5 they are
written by the record option of the grade's ordinary runs in ``make
signoff`` (run record of release 1.5, section 4).

=====================================  =================  =================  =================  ===============  ======================
Target                                 Requirement        133 MHz base       133 MHz ECO        120 MHz, 1.2     Source
=====================================  =================  =================  =================  ===============  ======================
``clk`` period                         7.5 ns             7.5 ns             7.5 ns             8.333 ns         sign-off
Setup slack, slow, OCV                 >= 0               +0.234 ns          +0.228 ns          +0.699 ns        sign-off
Hold slack, slow, typical and fast     >= 0               +0.018 ns (fast)   +0.018 ns (fast)   +0.045 ns        sign-off
Scan shift at 25 MHz, setup            >= 0 at 40 ns      +20.06 ns          +16.93 ns          +20.53 ns        sign-off
``ms_clk`` setup, slow                 >= 0 at 10 ns      +3.58 ns           +3.58 ns           +3.93 ns         flow final timing
Port budgets, ``dec_`` and ``col_``    40% base, 50% ECO  met                met, ``col_``      met              sign-off sdc and
                                                                             slack >= 2.464 ns                   slack, ``eco-col-paths``
Skew and insertion, routed, slow,      0.6 ns, 2.7 ns     0.519, 2.263 ns    0.519, 2.262 ns    0.467, 2.283 ns  clock check
every ``clk`` sink with the SRAMs
``ms_clk`` skew and insertion          0.6 ns, 2.7 ns     0.125, 1.928 ns    as base            0.128, 1.532 ns  clock check
``clk`` skew and latency at the ports  --                 0.114, 2.165 ns    0.114, 2.165 ns    0.225, 2.219 ns  sign-off
Hold cells (``make hold-cells``)       <= 1,270           1,170: 847 SRAM,   1,170              1,117            ``make hold-cells``
                                                          10 scan, 313 data
Power, sustained workload, typical     <= 55.5 mW         54.47 mW           54.47 mW           48.96 mW         sign-off
Clock network power, same run          given              12.36 mW           12.36 mW           11.04 mW         sign-off
Cell area, spares included             < 1,209,655 um2    1,157,818 um2      1,157,818 um2      1,155,922 um2    sign-off
Spare area, share of cell area         <= 2%              1.27% (78          as base            1.19%            ``make spares``
                                                          clusters)
Every register within 200 um of a      200 um             179.8 um           as base            180.1 um         ``make spares``
whole spare cluster of its domain
Static IR drop per rail                <= 2%              0.079%             0.079%             0.079%           sign-off
Cycles per CTU, sustained workload     <= 450             292                292                292              sign-off bench
Outline, keep-out, pins, footprint     as 120 MHz         as 120 MHz         as 120 MHz ECO     --               floorplan check,
                                                                                                                 LEF pins compared
Macro places                           as 120 MHz         as 120 MHz         as 120 MHz         --               floorplan check
Instances disturbed by the ECO         <= 3%              --                 31 moved (0.056%)  31 moved         sign-off frozen
Clock cells, flops, spares of the ECO  as base            --                 unchanged          unchanged        ``eco-check``
Equivalence to the A1 RTL              proved             proved             proved             proved           sign-off, ``eco-equiv``
DRC, LVS, antennas, router markers     clean              clean              clean              clean            sign-off
Mutants caught, all and control        26/30, 14/20       25, 18             25, 18             25, 18           sign-off
=====================================  =================  =================  =================  ===============  ======================

The grade's RTL is A1's file set, unchanged, so no path class needed an RTL
change. Sections 2 and 3 give what limited the grade and what closed each
class.
