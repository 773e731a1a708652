==============================================================================
interface.rst -- ports, stream formats, resets and ordering
==============================================================================

1 Overview
==========

The partition engine (``partition_engine``) receives SAD grids and candidate
motion vectors for each 32x32 CTU from the motion search, collocated motion
from the motion-store fabric, and emits one decision record set per CTU to
the residual pipeline. ``N`` below is the parameter ``CANDIDATES`` (12 to 20).
All numbers are unsigned unless marked signed. Motion vectors are 14-bit
two's complement quarter-pel values.

2 Ports
=======

The ports are listed below with their clock and edge.

=================  ===  =====  ========  =====  ===========================================
Port               Dir  Width  Clock     Edge   Function
=================  ===  =====  ========  =====  ===========================================
``clk``            in   1      --        south  Core clock, 120 MHz
``rst_n``          in   1      async     south  Core reset, active low
``ms_clk``         in   1      --        west   Motion-search clock, 100 MHz
``ms_rst_n``       in   1      async     west   Motion-search reset, active low
``sad_valid``      in   1      ms_clk    west   SAD beat valid
``sad_ready``      out  1      ms_clk    west   SAD beat accepted
``sad_data``       in   128    ms_clk    west   SAD beat (section 3.1)
``cmd_valid``      in   1      ms_clk    west   Command word valid
``cmd_ready``      out  1      ms_clk    west   Command word accepted
``cmd_data``       in   64     ms_clk    west   Command word (section 3.2)
``col_valid``      in   1      clk       north  Collocated word valid (ECO: east)
``col_ready``      out  1      clk       north  Collocated word accepted
``col_data``       in   32     clk       north  Collocated word (section 3.3)
``dec_valid``      out  1      clk       east   Decision word valid
``dec_ready``      in   1      clk       east   Decision word accepted
``dec_data``       out  64     clk       east   Decision word (section 3.4)
``scan_en``        in   1      --        south  Scan shift enable, 0 in function
``test_mode``      in   1      --        south  Holds internal resets off, 0 in function
``scan_in``        in   8      --        south  Scan chain inputs
``scan_out``       out  8      --        south  Scan chain outputs
=================  ===  =====  ========  =====  ===========================================

Every stream uses a valid/ready handshake. A word is transferred on a rising
edge of its clock where both ``valid`` and ``ready`` are 1. A sender never
waits for ``ready`` before raising ``valid``, and keeps word and ``valid``
until the transfer. The engine's ``dec_valid`` never depends on
``dec_ready``: an empty output register loads the next word whatever the
state of ``dec_ready``, so a receiver may wait for ``dec_valid`` before
raising ``dec_ready``.

Every port except ``dec_ready`` is driven or sampled by a flip-flop with no
logic between flip-flop and pin. ``dec_ready`` enables the output register
through ``dec_ready | ~dec_valid``.

``scan_out`` carries chain data and is defined only while ``scan_en`` is 1.
In function each bit shows the last flip-flop of its chain. Six chains end on
flip-flops without a reset, so six bits of ``scan_out`` are unknown after a
reset until the first shift. The top level must not use ``scan_out`` outside
test.

3 Stream formats
================

3.1 SAD beat
------------

One beat carries the eight 4x4-block SADs of one block row of the CTU for one
candidate. A CTU is ``8N`` beats: candidate 0 rows 0 to 7, then candidate 1,
and so on in index order.

============  ====================================================
Bits          Field
============  ====================================================
16j+15:16j    SAD of the 4x4 block in column ``j`` (x = 4j), j = 0..7
============  ====================================================

A SAD is at most 4095. Bits 15:12 of each field are ignored.

3.2 Command words
-----------------

The command stream carries configuration packets and, per CTU, one header
followed by exactly ``N`` candidate entries in index order. The word type is
in bits 63:60. Words of any other type are accepted and dropped.

The configuration packet is one word of type 1.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
63:60       type        1
7:0         lambda      Rate weight, 0 to 255
16:8        width8      Picture width in 8-pixel units, 1 to 256
25:17       height8     Picture height in 8-pixel units, 1 to 511
28:26       refs_m1     Number of reference pictures minus 1 (0 to 7)
59:29       --          Ignored
==========  ==========  ===================================================

The CTU header is one word of type 2.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
63:60       type        2
7:0         ctu_x       CTU column, 0 to 63
15:8        ctu_y       CTU row
23:16       picture     Picture number, modulo 256
37:24       amvp_x      AMVP predictor, x (signed)
51:38       amvp_y      AMVP predictor, y (signed)
59:52       --          Ignored
==========  ==========  ===================================================

A CTU lies at least partly inside the picture (32 ``ctu_x`` < 8 ``width8``
and 32 ``ctu_y`` < 8 ``height8``).

A candidate entry is one word of type 3.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
63:60       type        3
13:0        mv_x        Candidate vector, x (signed)
27:14       mv_y        Candidate vector, y (signed)
30:28       ref         Reference index, less than refs_m1 + 1
59:31       --          Ignored
==========  ==========  ===================================================

The configuration in force when a header is accepted in the core belongs to
that CTU and travels with it to its last decision word. A packet may arrive at
any time, also between a header and its entries, and applies to the headers
that follow it. An entry outside a CTU group (after the ``N``-th, or with no
header) is dropped. A header that arrives while a group is incomplete starts a
new group, and the incomplete one is dropped.

3.3 Collocated group
--------------------

The motion-store fabric sends one group of seven words per CTU, in CTU
order: a tag, then six motion words. The words of the motion format are laid
out as below.

==========  ==========  ===================================================
Bits        Field       Meaning
==========  ==========  ===================================================
31          valid       1 for inter motion, 0 for intra or unavailable
30:28       ref         Ignored (the fabric scales vectors to reference 0)
27:14       mv_y        Vector, y (signed)
13:0        mv_x        Vector, x (signed)
==========  ==========  ===================================================

The group is ordered as follows.

====  ==============================================================
Word  Content
====  ==============================================================
0     Tag: bits 7:0 ``ctu_x``, 15:8 ``ctu_y``, 23:16 ``picture``, 31:24 0
1-4   The CTU's 16x16 regions in z-order (top-left, top-right,
      bottom-left, bottom-right)
5     Region 0 (top-left) of the CTU to the right
6     Region 2 (bottom-left) of the CTU to the right
====  ==============================================================

Words 5 and 6 have ``valid`` = 0 where the CTU to the right lies outside the
picture. When a CTU starts its merge pass, the engine takes groups from the
collocated buffer until one whose tag bits 23:0 equal the CTU's (``ctu_x``,
``ctu_y``, ``picture``). Groups with another tag are dropped. The CTU waits until its
group arrives. The buffer holds two groups.

The fabric sends, in order, the group of every CTU that the motion search
sends. Groups of CTUs that the engine discards are dropped by their tag.

3.4 Decision words
------------------

Each decided CTU emits a header, then its coded CUs in z-order. A CU with one
PU (2Nx2N, merge or skip) takes one word, and a CU with two PUs takes two.

The header is laid out as follows.

==========  ==============  ===============================================
Bits        Field           Meaning
==========  ==============  ===============================================
63          header          1
62:55       ctu_x           From the CTU header
54:47       ctu_y           From the CTU header
46:39       picture         From the CTU header
38:34       cu_count        Coded CUs that follow, 1 to 16
33:28       word_count      Words that follow, 1 to 32
27:20       --              By revision, in the next table
19:0        cost            Cost of the chosen CU tree (section 4 of the
                            specification)
==========  ==============  ===============================================

Bits 27:20 of the header depend on the revision. A0 is the frozen RTL and A1
its metal-only revision. The bits of each revision are given below.

========  ======  ==========  =============================================
Revision  Bits    Field       Meaning
========  ======  ==========  =============================================
A0        27:20   --          0
A1        27      chained     1 for a CTU decided chained (Partition engine
                              specification, section 4.4), 0 otherwise
A1        26:20   --          0
========  ======  ==========  =============================================

The first word of a CU record is laid out as follows.

==========  ==============  ===============================================
Bits        Field           Meaning
==========  ==============  ===============================================
63          header          0
62:61       kind            0
60:59       size            0 CU8, 1 CU16, 2 CU32
58:57       x8              CU position in the CTU, x in 8-pixel units
56:55       y8              CU position in the CTU, y in 8-pixel units
54:53       mode            0 AMVP, 1 merge, 2 skip
52:50       part            0 2Nx2N, 1 2NxN, 2 Nx2N, 3 2NxnU, 4 2NxnD,
                            5 nLx2N, 6 nRx2N
49:47       merge_index     0 to 4, 0 for AMVP
46:31       --              0
30:28       ref             Motion of PU 0, reference index
27:14       mv_y            Motion of PU 0, y
13:0        mv_x            Motion of PU 0, x
==========  ==============  ===============================================

The second word of a two-PU CU has bit 63 = 0, ``kind`` = 1, bits 60:31 = 0
and the motion of PU 1 in bits 30:0.

4 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in its own domain. Each
domain also takes the other domain's reset through a two-flop synchronizer
and applies it as a synchronous clear, so that no flip-flop is cleared
asynchronously by a reset of a domain that does not clock it. ``test_mode``
holds every internal reset inactive.

Framing of the input streams is kept in the ``ms_clk`` domain and is reset by
``ms_rst_n`` only. It counts SAD beats modulo ``8N`` and the entries of the
current group, and numbers the CTUs of each stream: the SAD stream by its
beat-0s and the command stream by its groups. A command group begins with
the first header after a complete group, or after ``ms_rst_n``. A header
that abandons an incomplete group (section 3.2) takes that group's number,
so the command stream's number counts the complete groups and the one still
open.

The k-th block of ``8N`` SAD beats and the k-th complete command group since
the last reset form one CTU. A CTU is complete in the core when its ``8N`` SAD
beats, its header and its ``N`` entries have all been taken from the two
FIFOs. A CTU whose header arrives with no configuration in force since the
core's reset is discarded. It takes no collocated group and is not counted
by the chaining rule. The effect of each reset
is stated in the table below.

==================  =========================================================
Reset               Effect
==================  =========================================================
``ms_rst_n`` alone  Both FIFOs are emptied. Every CTU that is not complete in
                    the core is discarded. Complete CTUs are decided and
                    emitted. Which CTUs were decided is seen only in the
                    decision headers. A CTU sent again is decided again.
                    The configuration is kept. A packet still in the FIFO
                    is lost, so the motion search sends a configuration
                    packet before its first CTU after ``ms_rst_n``.
``rst_n`` alone     All core state is cleared, configuration included. The
                    ``ms_clk`` side drops SAD beats, headers and entries up to
                    the first CTU whose command group and first SAD beat
                    both begin after the release. A group that is open at
                    the release began before it, so the CTU of a header
                    that abandons it after the release is dropped too.
                    Configuration packets taken after the release are never
                    dropped. CTUs are discarded until a configuration packet
                    has arrived.
Both                Both sides start empty. The first CTU must be preceded by a
                    configuration packet.
==================  =========================================================

While a domain's reset, or the synchronized reset of the other domain, is
active, its ports accept nothing. ``sad_ready`` and ``cmd_ready`` are 0 during
``ms_rst_n``, and ``col_ready`` and ``dec_valid`` are 0 during ``rst_n``.
After ``rst_n`` asserts, ``sad_ready`` and ``cmd_ready`` are 0 from the third
``ms_clk`` edge. Words taken before then count as taken before the release,
so the configuration packet sent for the next CTU must be taken after the
release.

Each reset must be held for at least 8 cycles of ``clk`` and 8 cycles of
``ms_clk``, both clocks running. The far side's synchronizer needs 3 cycles
to apply the clear, and the FIFO pointers of both sides must be clear before
either side is released.

After ``ms_rst_n`` the motion search starts both of its streams at a CTU
boundary. After ``rst_n`` alone it carries on, and must send a configuration
packet before the first CTU that it wants decided. The motion-store fabric is
in the core's reset domain, so after ``rst_n`` it starts with a whole group.
The residual pipeline is reset with ``rst_n``, as the motion-store fabric is,
because ``rst_n`` clears ``dec_valid`` asynchronously and cuts the record set
in progress.

5 Collisions on shared resources
================================

The table below gives the outcome wherever two requests can meet on one
address or resource.

===========================  ================================================
Resource                     Outcome
===========================  ================================================
Grid-bank halves             Port A writes the half of the CTU being filled,
                             port B reads the other half. A half is released
                             for writing only after phase 1 has read it, so
                             the ports never meet on one address.
Merge-cost table ports       Phase 1 writes through both ports, phase 3 reads
                             through both. The phases never overlap, and the
                             two write ports of phase 1 write different
                             addresses in each cycle.
Decision-queue ports         Port A writes, port B reads. The queue is read
                             only at addresses written in an earlier cycle,
                             so a word is never read in the cycle it is
                             written.
Motion-line port             The read at the start of a CTU and the
                             write-back after phase 4 share one port. The
                             write-back has priority and the read waits. The
                             addresses never overlap (CTU c reads entries
                             8c+1 to 8c+8 and CTU c-1 writes 8c-8 to 8c-1),
                             so the order is free. No list uses entry 8c.
Candidate table and shadow   The shadow is loaded while the active table
                             serves phases 1 to 3. The swap happens when
                             phase 1 of the next CTU starts.
===========================  ================================================
