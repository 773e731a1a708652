==============================================================================
specification.rst -- partition engine specification
==============================================================================

1 Design
========

The partition engine is the inter CU/PU partition decision block of a
four-channel HEVC encoder, built flat in IHP SG13G2. For each 32x32 CTU it
takes the 4x4 SAD grids of ``N`` candidate motion vectors, forms every PU cost
at CU sizes 32, 16 and 8, evaluates merge and skip on 2Nx2N, chooses the CU
tree bottom-up and emits the decision records. ``N`` is the parameter
``CANDIDATES``. Ports and formats are given in the interface document
(Partition engine interface, sections 2 and 3).

2 Geometry and notation
=======================

Positions inside a CTU are given in 4x4 blocks, ``bx`` and ``by`` from 0 to 7.
A CU at block position (``bx0``, ``by0``) has size ``s`` blocks (2 for CU8,
4 for CU16, 8 for CU32). CU8 number ``i`` (0 to 15), CU16 number ``j`` (0 to
3) and the CU32 are numbered in z-order. The z-index of a block is the
interleave of its coordinates, ``z = y2 x2 y1 x1 y0 x0`` in binary.

A picture is ``W = 8 * width8`` pixels wide and ``H = 8 * height8`` high. A
block is inside the picture when its pixel position ``(32 ctu_x + 4 bx,
32 ctu_y + 4 by)`` has ``x < W`` and ``y < H``, and both are not negative. A
CU is inside when all its blocks are, outside when none is, and crossing
otherwise. A crossing CU is split without a split flag. An outside CU is not
coded. A CU8 is never crossing.

A motion is the triple (``mv_x``, ``mv_y``, ``ref``). Two motions are equal
when all three fields are equal. The canonical index of a motion is the lowest
candidate index with that motion. A motion is in the table when some
candidate has it.

3 Costs
=======

3.1 Rates
---------

The rate of candidate ``k`` is ``rate_k = lambda * bits_k`` with

``bits_k = se(mv_x,k - amvp_x) + se(mv_y,k - amvp_y) + rb(ref_k)``

where the differences are taken in 15 bits signed, ``se(v)`` is the length of
the signed Exp-Golomb code of ``v`` (with ``c = 2v - 1`` for ``v > 0`` and
``c = -2v`` otherwise, ``se(v) = 2 floor(log2(c + 1)) + 1``), and ``rb(r)`` is
the truncated-unary length of the reference index: 0 with one reference,
otherwise ``r + 1`` for ``r < refs - 1`` and ``r`` for ``r = refs - 1``.
Using one AMVP predictor per CTU instead of one per PU is a stated
approximation.

3.2 PU SAD and AMVP cost
------------------------

A PU's SAD for candidate ``k`` is the sum of the 4x4 SADs of its blocks. The
PU sets and their blocks (relative to the CU, in blocks) are listed below.

=======  ========  =======================  ============================
Part     Code      CU8 PUs                  CU16 and CU32 PUs (q = s/4)
=======  ========  =======================  ============================
2Nx2N    0         all                      all
2NxN     1         row 0, row 1             rows 0..s/2-1, rows s/2..s-1
Nx2N     2         column 0, column 1       columns 0..s/2-1, s/2..s-1
2NxnU    3         --                       rows 0..q-1, rows q..s-1
2NxnD    4         --                       rows 0..s-q-1, rows s-q..s-1
nLx2N    5         --                       columns 0..q-1, q..s-1
nRx2N    6         --                       columns 0..s-q-1, s-q..s-1
=======  ========  =======================  ============================

Each PU takes the candidate with the least ``SAD + rate_k``, the lowest index
on a tie. A partition's AMVP cost is the sum of its PUs' costs plus
``lambda * pbits``, where ``pbits`` is 3 for 2Nx2N, 5 for 2NxN and Nx2N at
CU8, 6 for 2NxN and Nx2N at CU16 and CU32, and 7 for the asymmetric parts.
The CU's AMVP choice is the partition with the least cost, the lowest code on
a tie.

3.3 Merge and skip
------------------

The merge list of a CU holds five motions, built as in section 4 from the
motion around the CU. Entry ``m`` has the index rate ``ib(m)``, which is 1, 2,
3, 4 and 4 for ``m`` = 0 to 4. An entry whose motion is in the table has the
merge SAD ``SAD2Nx2N(canonical index)``. Other entries cannot be chosen.

The best entry ``m*`` has the least ``SAD + lambda * ib(m)``, the lowest
``m`` on a tie. With no entry in the table, the CU has no merge choice. The
CU is coded skip, at cost ``SAD + lambda * (1 + ib(m*))``, when its SAD is at
most the skip threshold ``lambda * s * s / 4`` (``lambda``, ``4 lambda`` and
``16 lambda`` for CU8, CU16 and CU32), and merge otherwise, at cost
``SAD + lambda * (2 + ib(m*))``.

A CU's decision at its own depth is merge or skip where that cost is at most
the AMVP cost, and the AMVP choice otherwise.

3.4 CU tree
-----------

The tree is chosen bottom-up. An inside CU16 costs its depth decision plus
``lambda`` unsplit, and the sum of its CU8 decisions plus ``lambda`` split. It
stays unsplit where that is not more. A crossing CU16 costs the sum of its
inside CU8s, and an outside one 0. The CU32 is chosen the same way from the
CU16 choices where it is inside, and is split otherwise. The header's cost
is the CU32's chosen cost. All costs are kept in 20 bits, which no sum
exceeds.

4 Merge list
============

4.1 Neighbour motion
--------------------

The list of a CU is built from the motion at five blocks: ``A1`` =
(``bx0 - 1``, ``by0 + s - 1``), ``B1`` = (``bx0 + s - 1``, ``by0 - 1``),
``B0`` = (``bx0 + s``, ``by0 - 1``), ``A0`` = (``bx0 - 1``, ``by0 + s``) and
``B2`` = (``bx0 - 1``, ``by0 - 1``). The motion at a block is available or
not, by the rules below in order.

1. A block outside the picture is not available.
2. A block below the CTU (``by`` = 8) is not available.
3. A block to the right of the CTU (``bx`` = 8) is available only in the row
   above (``by`` = -1).
4. A block in the row above (``by`` = -1) is motion-line entry
   ``8 ctu_x + bx``. It is available when ``ctu_y > 0``, the CTU is chained
   (section 4.4) and the entry's valid bit is 1.
5. A block in the column to the left (``bx`` = -1, ``by`` 0 to 7) is the left
   CTU's motion at its column 7. It is available when ``ctu_x > 0`` and the
   CTU is chained.
6. A block inside the CTU is available when its z-index is less than the
   CU's first block's. Its motion is that of the decision that covers it in
   the hypothesis being built (section 4.3).

4.2 List construction
---------------------

The list is filled in the order below, to at most five entries.

1. ``A1`` where available.
2. ``B1`` where available and not equal to an available ``A1``.
3. ``B0`` where available and not equal to an available ``B1``.
4. ``A0`` where available and not equal to an available ``A1``.
5. ``B2`` where the list has fewer than four entries, ``B2`` is available
   and it is equal neither to an available ``A1`` nor to an available ``B1``.
6. The temporal candidate where available. Its bottom-right position is block
   (``bx0 + s``, ``by0 + s``). It is used where ``by0 + s < 8``, the position
   is inside the picture, and the collocated word of its 16x16 region is
   valid. The region is word 1 + ``(by/4) * 2 + bx/4`` of the group for
   ``bx`` < 8, and word 5 (``by`` < 4) or 6 (``by`` 4 to 7) for ``bx`` = 8.
   Otherwise the centre block (``bx0 + s/2``, ``by0 + s/2``) is used, where
   its word is valid. The candidate's motion is the word's vector with
   reference 0.
7. Zero candidates: the ``z``-th one (``z`` from 0) is vector (0, 0) with
   reference ``z`` where ``z`` is less than the reference count, and 0
   otherwise. They are added without pruning until the list has five
   entries.

4.3 Hypotheses and passes
-------------------------

Phase 3 decides every inside CU at its own depth, in the order CU8 0 to 15,
CU16 0 to 3, CU32. A CU8's neighbours inside the CTU take the depth decisions
of CU8s. A CU16's take those of CU16s, and where a CU16 is crossing, those of
its CU8s. This is the same-depth hypothesis. A decision's motion at a block
is the merged motion for merge and skip, and the motion of the PU holding the
block for AMVP.

Phase 4 walks the coded CUs of the chosen tree in z-order and builds each
list again, now with the neighbours inside the CTU taken from the CUs already
walked. A merge or skip CU keeps its motion and takes the lowest index in this
list that holds it. Where the list does not hold it, the CU is recoded as
AMVP 2Nx2N with the same motion and merge index 0. Costs and the tree are not changed by this
step.

4.4 Chaining
------------

A decided CTU is chained when it is (0, 0), or when the previously decided
CTU was chained, had the same picture number, and is its predecessor in
raster order (``ctu_x - 1`` in the same row, or the last CTU of the row
above when ``ctu_x`` = 0). The row has ``ceil(width8 / 4)`` CTUs. A CTU that
is not chained uses no spatial neighbour outside itself, and its temporal
candidate is used as in section 4.2. This keeps a discarded CTU from lending
stale motion to its neighbours. The picture holding the gap must be coded
again by the encoder's control software.

A picture is identified by its number alone, so pictures whose CTUs
interleave, for example those of two camera streams, carry different picture
numbers.

4.5 Stored motion
-----------------

After phase 4, CTU ``c`` = ``ctu_x`` writes motion-line entries ``8c`` to
``8c + 7`` with the final motion of its block row 7, and keeps its block
column 7 for the next CTU. Blocks outside the picture are stored with valid
= 0. The above-left entry ``8c - 1`` of a CTU is the value read by the
previous CTU, because that CTU's write-back may already have replaced it.

5 Pipeline
==========

Each CTU passes through four phases. Phase 1 and phase 3 share the merge-cost
table, which holds one CTU, so they run one after the other. Phase 2 overlaps
phase 3, and phase 4 overlaps the next CTU's phase 1.

=====  ==========================================================  ============
Phase  Work                                                        Cycles
=====  ==========================================================  ============
Fill   The front end writes CTU n+1 into the idle grid-bank half   8N beats
1      Grid banks to the two lanes, CU8 PU costs, strips and       11 N
       2Nx2N SADs written
2      Strip stores to the CU16 and CU32 PU costs                  4 N + 8
3      Merge and skip for 16 CU8s, 4 CU16s and the CU32            7 per CU
4      Tree, merge indices on the final tree, decision records     about 60
=====  ==========================================================  ============

Phase 1 of CTU n+1 starts when CTU n+1 is complete in the core and phase 3
of CTU n has ended. The candidate table, its rates and the configuration are
swapped from the shadow set at that start. Phase 3 starts when phase 1 has
ended and phase 4 of the previous CTU has ended, and it waits inside for the
CTU's collocated group. Phase 4 starts when phase 3 ends and never waits for
the next CTU, so the last CTU of a picture is emitted without further input.

In the steady state every CU lies inside the picture, the SAD stream
delivers a beat in every ``ms_clk`` cycle, the collocated groups arrive ahead
and ``dec_ready`` stays at 1. One decision header then follows another every
``11 N + 170`` cycles, 302 at ``N`` = 12 and 390 at ``N`` = 20, and phase 1
sets the pace. Where every CU8 is coded as two PUs (33 decision words a
CTU), phase 4 outlasts phase 1 at ``N`` = 12 and the interval is 331 cycles,
while at ``N`` = 20 it stays 390. A CTU partly outside the picture has fewer
CUs to decide and takes fewer cycles. Each case meets the 450 required. The
figures are those of the bench's workload run on the RTL of A0 and of the
derivative (``make steady-state``).

5.1 Merge loop
--------------

A CU's merge list needs the final motion of the CU before it at the same
depth, so the time from one CU's decision to the next CU's decision is at
most 7 cycles. Inside the CTU every final motion is a candidate index, carried
as its canonical index, and two motions are equal exactly when their indices
are. Only the list entry taken from CU i-1 depends on the loop. The other
entries are matched against the table, and their SADs read through the
second port, during CU i-1's slot.

====  ==============================================================
Edge  Step
====  ==============================================================
0     Final motion of CU i-1 registered as a canonical index
1     Merge-cost address of that entry registered, list of CU i
      completed
2     Merge-cost table samples the address, list pruned
3     SAD captured by the flip-flop at the macro's pins
4     Merge and skip costs formed
5     Best of merge and skip
6     Best of that and the CU's AMVP choice
7     Final motion of CU i registered
====  ==============================================================

6 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other. The names below are
the SDC names in every mode.

========  ========  ==========  ==========  =====================
Clock     Port      Function    Shift       Uncertainty (setup,
                                            hold)
========  ========  ==========  ==========  =====================
clk       clk       8.333 ns    40 ns       250 ps, 50 ps
ms_clk    ms_clk    10.0 ns     40 ns       300 ps, 50 ps
========  ========  ==========  ==========  =====================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis, and in ``func`` both are 0. Timing is
closed at the slow corner (1.08 V, 125 C) for setup and at the slow and fast
corners for hold, with 5% OCV derates on cells and nets. Each clock tree has a
skew within 0.6 ns and an insertion delay of at most 2.7 ns, macro clock pins
included. Resets are described in the interface document (Partition engine
interface, section 4).

The only paths between the clocks are the two FIFOs' Gray pointers, their
storage words and the two reset crossings. Each is bounded by
``set_max_delay`` of the shorter period with ``-ignore_clock_latency`` and
has no hold check. A FIFO word is read only after its write pointer has
passed the two-flop synchronizer, so the same bound holds the word.

6.1 Clock trees
---------------

``clk`` enters in the middle of the south edge. A trunk of ``sg13g2_buf_16``
runs to the die's centre and splits in four twice, so that each of 16 taps
lies at the centre of its sixteenth of the die. Every register goes to its
nearest tap. The trees behind the 157 clock gates are built first, then a
tree below each tap; a tap whose registers are reached earlier than the
latest tap's gets ``sg13g2_buf_4`` pad buffers in front of it, one for each
step of about 0.12 ns at the slow corner. The trees use ``sg13g2_buf_2``,
``_4`` and ``_8`` at a fanout of at most 8 and aim at a slew of 0.2 ns at
the register clock pins, and every clock cell is kept as built through the
timing repairs. ``ms_clk`` has one tree from its pin.

The ``clk`` tree of the A0 base of release 1.2 is drawn below, each buffer
coloured by its arrival at the slow corner (``make doc-clock-picture``).

.. image:: clock_tree.png
   :width: 720

The SRAMs' clock pins are reached before the registers that write and read
them. An SRAM asks for up to 1.03 ns of input hold at the slow corner
(0.96 ns at the data slews of this layout), and its read data reach the
capture registers late in the cycle, so both gain from every picosecond of
earlier clock. What that costs is setup into the SRAM (about 4.5 to 7 ns
of slack at the slow corner), hold out of it (1.7 to 2.3 ns at the fast
corner) and skew. Each SRAM's clock is made
earlier than where the tree first hangs it, beside the flops at its pins,
by the least of three allowances at the slow corner, on placement
estimates: setup into the SRAM less 1.0 ns, hold out of it less 0.5 ns, and
the skew budget, which puts it no earlier than the domain's latest register
less 0.40 ns. The budget binds for every SRAM. The SRAM is then hung,
through an ``sg13g2_buf_8``, on the ungated tree net whose arrival comes
nearest that target within 500 um of its pins. The routed spread of all
``clk`` sinks, the SRAMs' pins with their offset included, is then 0.48 ns.

The chosen arrivals, the mean arrival of the registers that launch into
each SRAM's inputs and capture its read data, and the slack on both sides
are given below for the base revision at the slow corner, on its extracted
parasitics (``make macro-clock``; the report gives the fast corner too).
Offset is the registers' mean less the SRAM's arrival.

====================  =======  =========  ======  ========  =======  =========  ========
SRAM                  Arrival  Registers  Offset  Setup in  Hold in  Setup out  Hold out
====================  =======  =========  ======  ========  =======  =========  ========
``u_decision_queue``  2.021    2.228      0.207   6.350     0.240    1.460      5.030
``u_grid_bank0``      1.900    2.137      0.238   5.430     0.380    1.540      5.240
``u_grid_bank1``      2.086    2.152      0.067   5.140     0.450    1.290      5.040
``u_grid_bank2``      1.894    2.131      0.237   5.450     0.400    1.270      5.050
``u_grid_bank3``      2.079    2.155      0.077   5.130     0.340    1.260      5.010
``u_merge_cost``      1.872    2.175      0.303   5.210     0.280    0.750      5.980
``u_motion_line``     1.999    2.273      0.274   6.660     0.190    0.960      5.870
``u_strip_columns``   1.840    2.116      0.276   4.550     0.260    1.850      4.770
``u_strip_rows``      1.898    2.226      0.328   5.280     0.260    1.930      4.800
====================  =======  =========  ======  ========  =======  =========  ========

Hold is repaired once, after detailed routing, on parasitics extracted as
sign-off extracts them, to a margin of 0.02 ns, and the new cells are routed
incrementally; the estimates of the earlier stages put the arrivals of the
gated branches and the SRAMs far enough off that a repair there padded paths
that met. A hold cell is an instance that hold repair inserted (named
``hold<N>``); each is classed by the pins at the end of its chain of hold
cells: SRAM inputs, scan data inputs, or other register and output pins
(``make hold-cells``).

6.2 Clock plan of the 133 MHz grade
-----------------------------------

The 133 MHz grade runs ``clk`` at 7.5 ns with the same uncertainties,
derates, modes and ``ms_clk``, and is built from the A1 RTL. Its trunk,
taps and tap balance are those of section 6.1. The merge-cost reads set
the plan: the SRAM gives its read data 6.93 ns after its clock at the slow
corner (late derate included), and the enable mux in front of the capture
register (0.12 ns), its setup (0.32 ns) and the uncertainty (0.25 ns) take
the path to 7.62 ns, so the SRAM must be clocked at least 0.12 ns before
its capture registers, and further by what on-chip variation takes on the
clock paths below their common point. The motion-line reads are 0.2 ns
shorter.

The plan differs from section 6.1 in four points.

1. The skew budget of every SRAM is 0.36 ns, and 0.42 ns for the
   merge-cost SRAM. Routed, the SRAM clock pins come 0.16 to 0.28 ns
   earlier than the placement estimates on which the plan is made, against
   0.08 ns for the latest register, so the budgets of 0.40 to 0.48 ns
   tried first gave 0.62 to 0.67 ns of routed skew.
2. The merge-cost SRAM and the 36 registers that capture its reads are
   placed on the SRAM's nearest tap (tap 12), and the SRAM hangs only on
   that tap's tree, through its own ``sg13g2_buf_8``. Their clock paths
   part below the tap, so the derates of on-chip variation apply to about
   0.8 ns less of each than when they parted after the trunk's second
   buffer.
3. The registers that capture the merge-cost and motion-line reads are
   clocked later, by ``sg13g2_buf_2`` in front of their clock pins, one
   leaf net at a time, up to the latest register less 0.05 ns at the slow
   corner on placement estimates. A buffer that would take them past the
   latest register is not kept, so skew does not grow.
4. The register clusters are driven by ``sg13g2_buf_2`` and ``_4`` only.
   At 7.5 ns the builder otherwise took twice as many ``sg13g2_buf_8``
   there as at 8.333 ns, and the clock network drew 13.8 mW.

The chosen arrivals and the slack on both sides are given below for the
base revision of the grade, on its extracted parasitics (``make
grade-133-checks``, which runs ``make macro-clock`` on the grade). Offset is
the registers' mean less the SRAM's arrival. The routed spread of all
``clk`` sinks, the SRAMs' pins with their offsets included, is 0.52 ns at
the slow corner, with an insertion delay of 2.26 ns.

====================  ======  =======  =========  ======  ========  =======  =========  ========
SRAM                  Corner  Arrival  Registers  Offset  Setup in  Hold in  Setup out  Hold out
====================  ======  =======  =========  ======  ========  =======  =========  ========
``u_decision_queue``  slow    1.862    2.113      0.251   5.720     0.260    0.650      4.910
``u_decision_queue``  fast    0.767    0.880      0.113   6.610     0.070    4.870      1.740
``u_grid_bank0``      slow    1.815    2.095      0.280   4.640     0.240    1.180      4.880
``u_grid_bank0``      fast    0.753    0.863      0.110   6.210     0.100    5.060      1.740
``u_grid_bank1``      slow    1.874    2.063      0.189   4.780     0.340    0.810      4.970
``u_grid_bank1``      fast    0.779    0.847      0.068   6.320     0.090    4.900      1.780
``u_grid_bank2``      slow    1.823    2.092      0.268   4.670     0.360    0.960      4.890
``u_grid_bank2``      fast    0.757    0.863      0.106   6.230     0.100    4.980      1.750
``u_grid_bank3``      slow    1.881    2.064      0.183   4.790     0.280    0.730      4.950
``u_grid_bank3``      fast    0.781    0.848      0.067   6.320     0.080    4.870      1.770
``u_merge_cost``      slow    1.743    2.160      0.416   4.770     0.300    0.290      5.890
``u_merge_cost``      fast    0.728    0.890      0.162   6.270     0.070    4.710      2.130
``u_motion_line``     slow    1.852    2.150      0.298   5.610     0.250    0.240      5.740
``u_motion_line``     fast    0.774    0.873      0.099   6.590     0.030    4.650      2.100
``u_strip_columns``   slow    1.790    2.103      0.313   4.300     0.230    1.090      4.810
``u_strip_columns``   fast    0.744    0.870      0.126   6.160     0.080    5.020      1.730
``u_strip_rows``      slow    1.798    2.063      0.265   4.980     0.330    0.820      4.800
``u_strip_rows``      fast    0.743    0.863      0.119   6.380     0.130    4.930      1.710
====================  ======  =======  =========  ======  ========  =======  =========  ========

Every SRAM keeps more than 4.3 ns of setup slack on its inputs at the slow
corner and 1.7 ns of hold slack on its read data at the fast corner, so
both sides leave room for a later change of the plan.

The grade's ``clk`` tree, base revision, is drawn below in the same way
(``make doc-grade-133-pictures``).

.. image:: clock_tree_133.png
   :width: 720

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 1.4:1 rectangle, wider than tall, at 53% utilization.
Utilization is the synthesized standard-cell area, with every flop counted at
the area of its scan twin, plus the macro area, over the core area less the
keep-out. The keep-out is a square at the south-west corner, one fifth of the
die width on a side. The floorplan script finds the height by bisection and
snaps it to whole rows (3.78 um) and sites (0.48 um). The core margins are
10.08 um and 11.34 um.

The block was planned at about 31,000 cells. The first synthesis gave
40,398 cells at ``CANDIDATES`` = 12 (41,281 at 16), so the planned size is
about 40,000 cells at ``CANDIDATES`` = 12. The outline is derived from the
synthesis of the frozen RTL, whose figures are given below (floorplan stage
report).

=============================================  ===============
Quantity                                       Value
=============================================  ===============
Standard cells                                 40,248
Standard-cell area with scan flops             1,016,325 um2
Macro area (nine SRAMs)                        812,681 um2
Core area less keep-out                        3,465,685 um2
Utilization by the rule above                  52.8%
Die                                            2291.5 x 1636.7 um
Keep-out side                                  458.4 um
=============================================  ===============

Counts: the synthesized netlist holds 40,248 standard cells and the nine
SRAM macros, 40,257 instances in all; sign-off's cell figures count the
standard cells. Utilization is given by two rules, each named where it is
used: the rule above (52.8%), which sizes the outline, and the layout's
cells, fillers aside, with the macros over the whole core, as sign-off
counts it (53.7% in release 1.2 with the spares of section 11, 53.3% in
1.1, 55.2% in 1.0). Hold cells are counted by
the rule of section 6.1.

7.2 Macros
----------

Macro pins are on one long edge in Metal2, and signals cross a macro only on
Metal5, so each macro's pin edge faces open logic. The placement follows the
data flow from west to east.

=======================  ======  ===============================================
Macro                    Orient  Place
=======================  ======  ===============================================
Grid banks 0, 1          R0      North edge, pins down, left and right of the
                                 bank channel
Grid banks 2, 3          MX      Below banks 0 and 1 with a 260 um lane band
                                 between, pins up
Column strip store       R0      Under bank 2, east edge in line with it
Merge-cost table         R0      Under bank 3
Motion line              R0      North edge, east of bank 1
Row strip store          MX      South edge, east of the keep-out, pins up
Decision queue           MX      South edge, east of the ``clk`` gap, pins up
=======================  ======  ===============================================

The channel between the bank columns is 170 um (at least 160 um), held free
by a soft blockage, because about 380 nets leave the lane band southward and
Metal5 over the macros runs horizontally. A strip 15 um deep along each pin
edge is kept at half density for the read-capture flops and the hold buffers,
because the SRAM inputs need about 1 ns of hold at the slow corner. The upper
third of the east edge holds no macro and no pin, for the ECO revision's
``col_`` pins.

7.3 Pins
--------

Pins use Metal3 on the east and west edges and Metal4 on the north and south
edges, at a pitch of 1.68 um. ``sad_`` lies on the west edge beside the lane
band and ``cmd_`` below the macros, above the keep-out. ``dec_`` lies on the
east edge below the upper third. ``col_`` lies on the north edge within
250 um of the north-east corner. ``clk`` enters in the gap between the two
south macros, and the scan ports lie on the south edge east of the keep-out.

The collocated input registers are not fenced, so the placer puts each one
where its nets pull it. Every ``data_q`` bit drives 14 clock-gated word
registers of the two-group buffer, which lie at y 958 to 1412 um toward the
merge unit's matcher and control logic. The 30 input registers therefore
lie at x 2206 to 2246 um and y 1370 to 1495 um, 142 to 267 um below the
north edge and 46 to 85 um from the east edge, and serve the base's north
pins and the ECO revision's east pins alike. The ``col_ready`` register
takes its input from the room check, which reads the fill counters and the
comparison of the head group's 24-bit tag with the CTU tag held in the
neighbour unit. Its 87 source registers centre on (2057, 1018) um, and the
one port net cannot outweigh them at more than 2.7 ns of slack, so the
register lies at (2175, 1034) um, 603 um below the north edge. The paths are
given in the table below (``make col-paths`` and ``make eco-col-paths`` on
the routed layouts of the release 1.1 build, wires in um and slack in ns).

=====================  ==========  ==========  ===========  =========
Path and revision      Wire        Manhattan   Setup slow   Hold fast
=====================  ==========  ==========  ===========  =========
Inputs, base           <= 285.3    <= 274.8    >= 3.378     >= 0.111
``col_ready``, base    678.8       647.8       3.448        0.230
Inputs, ECO            <= 134.0    <= 121.1    >= 2.644     >= 0.068
``col_ready``, ECO     554.7       519.2       2.586        0.236
=====================  ==========  ==========  ===========  =========

The ECO revision's setup slack is lower because its budget is 50% of the
period against 40%. The registers are the same cells in both revisions.

8 Power grid
============

The grid uses Metal1 rails, Metal5 straps along the rows and TopMetal1
straps across them. Block supply pins are on TopMetal1, and TopMetal2 is
left to the top level. Metal5 straps cross each SRAM's Metal4 supply pins
(VDD!, VDDARRAY!, VSS!) at a 20.16 um pitch in a macro grid. The keep-out
holds no strap. Static IR drop is at most 2% per rail, fed at the TopMetal1
pins. The top level must budget its own drop on top of this one.

9 Scan and clock gating
=======================

Every flop is a scan flop, swapped in after the floorplan. Eight chains are
stitched by location after global placement, six in the ``clk`` domain and
two in the ``ms_clk`` domain, each within one domain and balanced within 10%
of its domain's mean. The spare flops of section 11 are in the chains of
their domain. Once the clock trees stand, each domain's chains are cut again
at equal lengths (1,704 or 1,705 flops on ``clk`` and 738 or 739 on
``ms_clk`` from release 1.2; 1,695 and 732 before): flops are taken leaf by
leaf of the tree, with the leaves under one parent net together, in the
placement's stripes, so that neighbours in a chain share a leaf but where a
leaf ends or a chain is cut. No chain ends on a synchronizer's first stage.
``scan_en`` has its own buffer tree. Register banks with an enable are gated
by the scan-enabled cell sg13g2_slgcp_1 behind the ``clock_gate`` wrapper,
with its test enable on ``scan_en``.

10 Decision header by revision
==============================

The decision header (Partition engine interface, section 3.4) exists in two
revisions, which differ only in bits 27:20. In A0, the frozen RTL, the bits
are 0. In A1, a metal-only revision, bit 27 is ``chained`` and bits 26:20 are
0. The flag is 1 for a CTU decided chained by the rule of section 4.4 and 0
otherwise, so a header with the flag at 0 belongs to a CTU that used no
neighbour outside itself.

The flag is the chaining register of the neighbour unit, which is loaded with
``ctu_x``, ``ctu_y`` and ``picture`` when the CTU's merge pass is prepared and
travels with them through the merge unit and the CU tree to the header.

11 Spare cells
==============

From release 1.2 the layout of revision A0 holds spare cells, so that a
later change of function can be made in the metal layers alone (section 12).
The spares are part of A0 in both the base and the ECO revision; the RTL is
unchanged.

11.1 Kinds and clusters
-----------------------

A cluster holds the logic spares below, every input on a tie cell and every
output open, and the scan flops that section 11.2 gives it.

=================  =====  ==========  ==========================================
Cell               Count  Area, um2   Use
=================  =====  ==========  ==========================================
sg13g2_nand2_1     2      7.26 each   NAND, AND with an inverter
sg13g2_nor2_1      2      7.26 each   NOR, OR with an inverter
sg13g2_inv_1       2      5.44 each   inversion, polarity of a patch
sg13g2_a21oi_1     1      9.07        AND-OR term into a next state
sg13g2_o21ai_1     1      9.07        OR-AND term, gating of a term
sg13g2_mux2_1      1      18.14       select, hold of a register
sg13g2_xor2_1      1      14.52       compare, parity
sg13g2_buf_2       1      9.07        a long new net
sg13g2_sdfrbpq_1   0-2    63.50 each  a new register (section 11.2)
sg13g2_tielo       3      7.26 each   ties of the logic inputs and flop D
sg13g2_tiehi       0-1    7.26        tie of the flops' RESET_B
=================  =====  ==========  ==========================================

The drives are the smallest of the kit, since a spare serves a short local
path; the buffer is a _2 for a net that a patch must carry across a
cluster's reach. A tie cell drives at most eight inputs, Liberty's fanout
limit. The logic spares and the ties are kept (dont_touch) from their
creation on, so that no repair sizes, moves or removes them and no repair
takes one into use; the flops are left free, because the tree builder takes
no kept sink, and repair never removes a register.

Clusters are placed after global placement:

- on a diamond lattice of pitch 185 um, the densest that puts every point
  of the core within 185 um (Manhattan) of a centre; a centre on a macro,
  its halo or the keep-out moves to the nearest free place, and a centre
  with no register within 185 um is dropped;
- one more for each register then left beyond 185 um, at its place;
- one before the middle of each SRAM's pin edge, 25 um outside the macro,
  for changes at the SRAM inputs, where the hold cells lie (section 6.1).

The cells of a cluster are put on its centre and legalized with the rest,
which spreads them over at most 58 um (32 um on average).

11.2 Spare flops
----------------

A cluster's flops are given per domain, by a greedy cover: the cluster that
reaches most registers of the domain within 185 um that no flop reaches yet
takes the next flop of that domain. After legalization, a register left
beyond 185 um of every cell of the clusters with a flop of its domain gives
the nearest cluster without one such a flop; none was needed in release
1.2. Each spare flop has D on a tielo, RESET_B on a tiehi and its clock pin
on its domain's clock (``clk`` or ``ms_clk``) with no clock gate between, so
the tree builder hangs it on the domain's tree in A0 and no metal revision
touches a clock net. Its scan enable is ``scan_en``.

The spare flops are in the scan chains. A spare that a metal revision takes
into use keeps its chain, so the revision's registers stay scannable and no
chain is rewired: the chain order, its length and the shift timing are
fixed in A0. An unused spare flop shifts like any other and holds 0 in
functional mode.

11.3 Targets and figures
------------------------

================================================  ==========  ==============
Target                                            Limit       Release 1.2
================================================  ==========  ==============
Spare area, ties included, share of the           at most 2%  13,813 um2,
standard-cell area (placed cells less fill)                   1.19%
Every register within 200 um (Manhattan,          200 um      farthest
centre to the nearest cell) of a cluster that                 180.1 um
holds every logic kind intact and a flop of
the register's domain
Spares kept through every repair, none taken      all         all 1,165
by the flow's repair                                          intact
================================================  ==========  ==============

Release 1.2 has 74 clusters: 60 on the lattice, 5 for lone registers and 9
at the SRAM pin edges. They hold 148 NAND2, 148 NOR2, 148 INV, 74 of each
other logic kind, 69 scan flops (56 on ``clk``, 13 on ``ms_clk``: 47
clusters with a ``clk`` flop, 4 with an ``ms_clk`` flop, 9 with both and 14
with none), 222 tielo and 60 tiehi, 1,165 cells in all. ``make spares``
reports these figures on the final layout (``make eco-spares`` on the ECO
revision's) and ``make spares-fault`` fails a copy whose clusters lack the
XOR spare and where one NAND spare is untied, and the area against a share
of 0.5%. The ECO check (``make eco-check``) finds every spare cell and tie
of the base unchanged in the ECO revision.

The first plan, on a 170 um lattice with a flop of each domain in every
cluster whose reach held that domain's registers, had 84 clusters and 104
flops, and took the workload's power to 50.15 mW, over the 50.0 mW target;
the greedy cover of section 11.2 gives the figures above
(run record "Spare cells of release 1.2").

The clusters of the A0 base are drawn below with their reach and their
flops. Cluster 28 is enlarged with the four spares that A1 takes
(``make doc-spare-picture``).

.. image:: spares.png
   :width: 720

12 Metal-only revisions
=======================

A metal-only revision changes the wiring of A0 on the fewest layers that
close, and nothing below them: the same cells in the same places, fill and
clock tree included. Its change is made with the spares of section 11 and
the ties already placed.

12.1 Revision A1
----------------

A1 sets the ``chained`` flag of the decision header (section 10). In the A0
netlist, header bit 27 is written through the enabled register
``u_cu_tree.u_writer.queue_a_wdata[27]``, whose next state is 0 while a
header's low half is written. A1 gives the register the neighbour unit's
chaining register in that case, with three spares of the cluster nearest
the register (93.9 um away in both revisions):

==========================  ==================================================
Spare                       Function
==========================  ==================================================
``spare_c16_nor2_1_0``      Low half written: NOR of ``write_state[0]`` and
                            the register's hold term
``spare_c16_nand2_1_0``     NOT (low half written AND ``word_kind`` = header)
``spare_c16_mux2_1_0``      A1 next state, to the register's D: ``chained``
                            where the NAND2 is 0, the A0 next state otherwise
==========================  ==================================================

The hold term is the net that keeps the register: its next state is an
O21AI whose B1 is a NAND2 of the register's output and of the net on A1.
It is 0 while either half of a word is written, and ``write_state[0]`` is 0
only for the low half. ``word_kind`` = header is A0's NOR2 of the two
``word_kind`` outputs, and ``chained`` the neighbour unit's chaining
register. The change is made by ``metal/a1.tcl`` on each revision's routed
A0. It finds every net from register pins and from that structure, because
repair renames the nets between registers and can invert them. The spares'
inputs leave their ties, the nets that lose a pin lose their wires, the
nets that only gain one keep theirs, and the global router routes the
changed nets on Metal1 to Metal3 alone. Every other signal net is kept from
both routers while the change is routed.

Masks of A1: Metal1, Via1, Metal2, Via2 and Metal3. Every shape on Via3 and
above is that of A0, as are the cells, their places, the fill, the grid and
the pins (``make a1-layers``, ``make eco-a1-layers``; sign-off's frozen
check against the A0 layout).

The worst path through each pin of the three spares is given below, in ns
(``make a1-paths`` and ``make eco-a1-paths`` on the extracted A1 layouts).
The two revisions agree to 0.01 ns, and the table gives the lower figure.

================================  ===================================  =====  =====  =====  =====
Pin                               Worst setup path from                Setup  Hold   Setup  Hold
                                                                       slow   slow   fast   fast
================================  ===================================  =====  =====  =====  =====
nor2 A                            ``write_state[0]``                   6.410  1.140  7.450  0.400
nor2 B, Y, nand2 A, Y, mux2 S     ``read_pointer[6]`` (queue full,     4.010  1.140  6.560  0.400
                                  through the hold term)
nand2 B                           ``word_kind[1]``                     5.710  1.340  7.200  0.470
mux2 A0                           ``chained``                          6.540  0.940  7.500  0.310
mux2 A1, X                        ``read_pointer[6]`` (A0 next state)  2.860  0.940  6.200  0.310
================================  ===================================  =====  =====  =====  =====

Every path ends at ``u_cu_tree.u_writer.queue_a_wdata[27]``. Twelve nets
are routed differently from A0 in each revision: the three new nets, the
A0 next state that lost the register's D pin, the four A0 nets that gained
a pin (the hold term, the header term, ``write_state[0]`` and the chaining
register's output), the cluster's two tie nets that lost loads, and two
neighbours that the router moved on Metal1 to Metal3.

The pictures of A1 of each revision below mark the spares in use and the
nets routed again. The shapes that differ from A0 (Metal1 to Metal3, Via1
and Via2) are drawn in full colour and the shapes kept as in A0 faint
(``make doc-a1-pictures``).

.. image:: a1_base.png
   :width: 720

.. image:: a1_eco.png
   :width: 720

13 Known limitations
====================

The points below were seen and left as they are.

- The SRAM clock plan of section 6.1 aims on placement estimates, and the
  routed spread of the ``clk`` sinks comes out 0.08 to 0.22 ns above its
  budget. With a budget of 0.40 ns the base read 0.479 ns in release 1.1
  (0.467 ns in 1.2) against the 0.6 ns limit. A larger budget saved hold
  cells but broke the limit in trial runs.
- The tree's slew aim is set through the clock-path transition limit, which
  the builder caps at 154 ps. The builder's own option, not used, reached
  200 ps and 1.3 mW less in a trial (run record "SRAM clock arrival, hold
  cells and clock power for 1.1").
- The ``col_ready`` register lies far below the north edge, among the
  registers that feed it. Both revisions meet the collocated budgets
  (section 7.3).
- A1 takes the only MUX2 of cluster 16, so that cluster is no longer whole
  in A1. 188 registers near it are then more than 200 um from a whole
  cluster, the farthest 328.2 um (``make a1-spares`` gives it as INFO), and
  a further change there would take spares of a neighbouring cluster.
- ``metal/a1.tcl`` finds the hold term by the structure of the register's
  next state and stops on a netlist where that structure differs.
  Equivalence of each A1 with the A1 RTL is proved by sign-off.

14 The 20-candidate derivative
==============================

The derivative is revision A1 of the block with ``CANDIDATES`` = 20, for a
product that searches more motion vectors per CTU. It runs ``clk`` at
8.333 ns and ``ms_clk`` at 10 ns with the block's modes, corners, scan and
clock gating, keeps the edges and port budgets of the base revision, and
has an outline of its own. It has one revision and no ECO revision. Its top
is the A1 top with the parameter's default set to 20, written by
``scripts/derive_rtl.py`` (``make rtl-c20``); every other file is A1's.

14.1 Memories
-------------

Above 16 candidates the grid banks are 512 words deep and the strip stores
256. The nine SRAMs of the derivative are listed below.

====================  ===================================  ======  ==================================
Instance              Macro                                Words   Word
====================  ===================================  ======  ==================================
``u_grid_bank0..3``   ``RM_IHPSG13_2P_512x32_c2_bm_bist``  512     SADs of columns 2b and 2b+1 of one
                                                                   row of one candidate
``u_strip_rows``,     ``RM_IHPSG13_1P_256x64_c2_bm_bist``  256     strip SADs of one candidate, PU
``u_strip_columns``                                                pair and lane
``u_merge_cost``      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  512     as in the block
``u_motion_line``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512     as in the block
``u_decision_queue``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  256     as in the block
====================  ===================================  ======  ==================================

A grid-bank address is {half, candidate, row}, with five candidate bits
above 16 candidates. Each half holds 32 candidate slots of 8 rows, so the
current CTU (read half) and the next (fill half) take 2 x 20 x 8 = 320 of the
512 words. A strip-store address is {candidate, PU pair, lane}, with six
candidate bits above 16, so 80 of the 256 words hold one CTU. The strip
stores hold only the current CTU, because phase 2 ends before the next
CTU's phase 1 writes them.

14.2 Cycle budget
-----------------

By section 5 the steady state is ``11 N + 170`` cycles per CTU, 390 at
``N`` = 20, against the 450 required. The workload run of the sign-off bench
measures 384 cycles per CTU on the derivative's RTL and 292 on the block's,
because one CTU in eight of its workload is only 16 pixels wide. The merge
loop keeps its 7 cycles per CU (section 5.1).

14.3 Outline
------------

The outline follows the rule of section 7.1 from the derivative's own
synthesis, whose figures are given below (floorplan stage report, run 1 of
the derivative's run record).

=============================================  ===================
Quantity                                       Value
=============================================  ===================
Standard cells (planned 42,000)                43,840
Standard-cell area with scan flops             1,129,894 um2
Macro area (nine SRAMs)                        1,115,598 um2
Core area less keep-out                        4,249,508 um2
Utilization by the rule of section 7.1         52.8%
Die                                            2534.9 x 1810.6 um
Die area (locked window 4.40 to 4.62 mm2)      4.590 mm2
Keep-out side                                  507.4 um
=============================================  ===================

14.4 Macros
-----------

The macros keep the block's arrangement of section 7.2, so that the data
flow runs from the west edge's ``sad_`` pins through the grid banks and the
lane band to the compare and merge logic, and on to the east edge. The
floorplan script derives every place from the macro sizes. The 512-word
banks are 219.8 um tall (137.0 um at 256 words), so the lane band of 260 um
now lies 490 um below the north edge, and the taller strip stores
(118.8 um against 64.4 um) move the column strip store and the merge-cost
table down with it. The keep-out of 507.4 um still leaves the west column
above it, and the south row starts at its east edge.

====================  ======  ===================  ====================================
Macro                 Orient  Lower left, um       Place
====================  ======  ===================  ====================================
``u_grid_bank0``      R0      108.96, 1579.20      north edge, west of the bank channel
``u_grid_bank1``      R0      964.32, 1579.20      north edge, east of the bank channel
``u_grid_bank2``      MX      108.96, 1099.56      below bank 0, lane band between
``u_grid_bank3``      MX      964.32, 1099.56      below bank 1, lane band between
``u_strip_columns``   R0      10.08, 978.18        under bank 2, east edges in line
``u_merge_cost``      R0      964.32, 877.38       under bank 3
``u_motion_line``     R0      1669.92, 1607.76     north edge, east of bank 1
``u_strip_rows``      MX      516.96, 11.34        south edge, east of the keep-out
``u_decision_queue``  MX      1381.44, 11.34       south edge, east of the ``clk`` gap
====================  ======  ===================  ====================================

The bank channel is 169.8 um. The north row ends at 2086.6 um, 448 um short
of the east edge, which leaves the collocated pin corner free, and the south
row ends at 2084.3 um.

14.5 SRAM clock plan
--------------------

The 512-word banks give their read data 6.922 ns after the clock at the slow
corner with the late derate (6.592 ns in Liberty), 1.3 ns later than the
256-word macro. With the enable mux in front of the capture register
(0.198 ns), its setup (0.325 ns) and the uncertainty (0.25 ns), a bank
read needs 7.695 ns of the 8.333 ns period with ideal clocks (bank 1's
routed path at the slow corner), and every
picosecond by which the bank is clocked before its capture registers adds
to that slack.

The derivative takes the block's plan of section 6.1 unchanged: each SRAM
is clocked earlier than where the tree first hangs it, by at most the skew
budget of 0.40 ns below the latest register, through an ``sg13g2_buf_8`` on
the ungated tree net nearest that target within 500 um of its pins. Routed,
the grid banks are clocked 0.19 to 0.35 ns before their registers at the
slow corner, and their reads keep 0.69 to 0.84 ns of setup slack.

The plan of the 133 MHz grade's merge-cost table (section 6.2) was tried on
the four banks and not kept: hung on their nearest taps with their capture
registers, banks 0 and 1 came 0.17 to 0.18 ns after those registers,
because taps 5 and 13 carry eight pad buffers each, and the reads fell to
0.49 ns (run 3 of the derivative's run record). A read-capture stage in the
derivative's own file set was not needed. The arrivals and the slack on both
sides are given in the derivative's run record (``make macro-clock`` on the
derivative).

14.6 Scan and spares
--------------------

Scan follows section 9: eight chains, six on ``clk`` and two on ``ms_clk``,
balanced within their domain, with the spare flops in the chains of their
domain. Spares follow section 11 on the derivative's own lattice: clusters
on a 185 um diamond lattice, one for each register left beyond it and one
at each SRAM's pin edge, with the spare area at most 2% of the
standard-cell area and every register within 200 um of a whole cluster of
its domain.
