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
is not chained uses no neighbour outside itself. This keeps a discarded CTU
from lending stale motion to its neighbours. The picture holding the gap must
be coded again by the encoder's control software.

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

The steady state is ``11 N + 7 * 21 + 10`` cycles per CTU, 333 at ``N`` = 16
and 377 at ``N`` = 20, against the 450 required, while the SAD stream
delivers a beat in every ``ms_clk`` cycle.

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
