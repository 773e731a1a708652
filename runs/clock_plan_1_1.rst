SRAM clock arrival, hold cells and clock power for 1.1
======================================================

1 Runs
------

Each attempt below was built from the 1.0 placement (the placement stage
and everything before it are unchanged) through the clock stage, routing
and the final views, in scratch copies of the tree at commit 64ffe18 with
the flow's edits of the time, on 2026-12-23, at 4 or 8 threads (the same
settings gave the same figures at both). Hold cells are counted by
``scripts/hold_cells.tcl`` on the final database, skew by
``scripts/clock_report.tcl`` on the routed design with its extracted
parasitics (all ``clk`` sinks, SRAM pins included, slow corner), setup by
the final timing at the slow corner, and power by ``signoff run --only
power`` (workload, typical). The 1.0 layout, rebuilt that day, gave 2,557
hold cells (835 SRAM, 911 scan, 811 data), +0.47 ns of setup on ``clk``
and 52.7 mW, of which 15.0 mW in the clock network; its clock check in the
1.0 release build read 0.226 ns of skew.

2 SRAM clock plan and scan order
--------------------------------

The SRAMs were first hung, as in 1.0, beside the flops at their pins, then
moved to the tree net whose arrival comes nearest the domain's latest
register less a skew budget. The scan chains were cut again after the
tree, by leaf. Hold repair kept the 1.0 margins (0.10 ns after the tree and
on global routes).

===========================  ======  ======  =====  =====  ========  ======
Attempt                      Hold    SRAM    Scan   Data   Skew      Setup
===========================  ======  ======  =====  =====  ========  ======
Budget 0.45                  1,647   500     222    925    0.541 ns  +0.78
Budget 0.40                  1,644   518     223    903    --        +0.77
===========================  ======  ======  =====  =====  ========  ======

The SRAM arrivals moved 0.35 to 0.45 ns earlier and setup on ``clk`` rose
by 0.3 ns, since the merge-cost reads were the worst paths. Power stayed at
52.6 mW.

3 Tree cells
------------

Tree cell lists and slew aims (without ``sg13g2_buf_16``; slew aims 0.15 and
0.20 ns; leaf cells ``sg13g2_buf_2`` or ``_4``) changed the clock network by
at most 1.7 mW, and some runs not at all. Counting the tree's cells after
each step showed why: the builder of the tap trees sized every buffer of
the gated trees to ``sg13g2_buf_16`` to balance them, whatever list it was
given (1,932 of them), and setup repair sized tree cells too. With the
gated trees and then every clock cell kept as built (hold margins 0.10 ns
after the tree and on global routes, but 0.08 ns on global routes alone in
the first row):

===========================================  =========  =========  ======  ======
Tree                                         Clock mW   Total mW   Hold    Skew
===========================================  =========  =========  ======  ======
Every size, libraries' slew aim              15.0       52.7       1,961   0.538
``_2``, ``_4``, ``_8``, libraries' aim       13.2       50.9       1,740   0.481
``_2``, ``_4``, ``_8``, aim 0.20 ns          10.2       47.7       1,761   0.519
``_2``, ``_4``, aim 0.20 ns                  --         --         2,814   0.460
===========================================  =========  =========  ======  ======

The last missed the insertion limit (2.996 ns). One builder call for the
gated and tap trees together left hold 1.4 ns short and setup at -0.07 ns on
global routes, so the gated trees stay in a call of their own. A pass of
the builder's tree repair after the tap balance changed nothing.

4 Hold repair
-------------

The hold cells that remained went mostly to registers of the front end's
candidate table and SRAM inputs, and many were not needed on the routed
layout: a path of ``act_cand_rate`` met hold by 0.23 ns at the fast corner
with its cell, 0.11 ns without it. The clock arrivals of the gated branches
and the SRAMs on placement estimates and global routes were that far off
the extracted ones. Lower margins on the estimates did not help (0.03 ns
on global routes gave 2,100 cells, 0.05 ns 2,197). Hold was then repaired
only after detailed routing, on extracted parasitics, and the new cells
routed incrementally:

============================================  ======  ======  =====  =====  ========
Attempt                                       Hold    SRAM    Scan   Data   Skew
============================================  ======  ======  =====  =====  ========
Libraries' aim, budget 0.40                   1,579   722     188    669    0.481
Aim 0.20 ns, budget 0.40                      1,247   830     45     372    0.508
Aim 0.20 ns, budget 0.48                      1,096   648     48     400    0.623
============================================  ======  ======  =====  =====  ========

Ordering the chains by parent net as well as by leaf took the scan class
from about 45 to 8 to 20. With that, budget 0.40 gave 1,100 hold cells and
0.538 ns of skew; 0.43 gave 927 cells but 0.615 ns, and 0.45 894 cells and
0.626 ns, over the 0.6 ns limit. The budget stays at 0.40.

5 Kept
------

The slew aim is given to the builder by ``set_max_transition -clock_path``
in the clock stage's session, since the builder's own option is not
OpenROAD's. The builder then aims at 154 ps (twice the libraries' pace)
where its own option had given 200 ps, and the clock network drew 11.5 mW
against 10.2 mW. The layout kept for 1.1, at commit 4a8284b, gave 1,114
hold cells (717 SRAM, 20 scan, 377 data), 0.479 ns of routed skew, +0.759 ns
of setup and 49.06 mW (sign-off runs with ``--record``). Its figures in
the release build are in the run record of release 1.1.
