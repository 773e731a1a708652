==============================================================================
framing_repair.rst -- run record, the framing repair in seven layouts
==============================================================================

The command stream's framing counted a header that abandons an incomplete
group as a new CTU. After ``rst_n`` alone, the realignment then paired each
CTU with a later SAD block, one block for each group abandoned since
``ms_rst_n``. The repair changes ``rtl/stream_framer.v``, which A0, A1, the
133 MHz grade and the derivative share, so every layout was made again.
This record gives the cause and fix, the layouts, the faults of the flow
that the new layouts showed, and the sign-off runs, all from the working
tree on 2026-12-25 with ``THREADS=8``.

1 Cause and fix
===============

``cmd_ctu_q`` was stepped on every header taken, while ``sad_ctu_q`` counts
beat-0s. At the core clear, ``sad_ctu_q - cmd_ctu_q`` sets each stream's
skip count, so an abandoned group made the SAD stream skip one block too
many, and the header skip count and pass flag were stepped on such a
header too. A header now counts as a new CTU only where no group is open.
One that abandons a group takes that group's place: it is not counted,
does not step the skip count or the pass flag, and is passed on only where
the group was. A group that is open at the release keeps its number, so
the CTU of a header that abandons it after the release is dropped with it
(interface, section 4). Commit 019cfe4 holds the change, the bench case
and the interface's sentences.

The ``core_reset`` run ends with ten pulses of ``rst_n`` alone, the engine
idle, after abandoned groups of 0 and N-1 entries: with the streams level,
the commands one CTU ahead, the SADs one CTU ahead, and with the group open
at the reset (testbench notes, sections 2 and 3). The table below gives the
run on the framing before and after the change (``scripts/run_bench.sh
core_reset``; before, with the change taken back from a copy).

=============  ==================================================  ==============================
File set       Framing before                                      Framing after
=============  ==================================================  ==============================
A0             FAIL: CTU 7 (2, 1) header 81009404100010c5, the     PASS, 280 of 594 CTUs emitted
               model 8100941050003493, at 779,906 ns (first
               abandon pulse)
A1             FAIL, as A0                                         PASS, as A0
20 candidates  FAIL: CTU 14 (1, 1) header 8080949cc0005540, the    PASS, 419 of 918 CTUs emitted
               model 8080949060003a03, at 1,849,614 ns
=============  ==================================================  ==============================

Every other run of the bench passes on the four file sets, and the twelve
runs take 6.7 s (A0) to 12.0 s (20 candidates).

2 Layouts
=========

The base, both revisions of the grade and the derivative were laid out
again from their RTL. The ECO revision was made on the new base by
``eco/eco.tcl`` and A1 of each revision by ``metal/a1.tcl``. Synthesis
numbers the nets anew, so the A1 change of release 1.4, which found the A0
logic by two net names, stopped on the new netlist. It stays in
``metal/release_1_4/a1.tcl``, outside the build, and is ``metal/a1.tcl`` at
commit 90d752b.

The A1 change was written again in two steps. The first took the
write-enable's next state from ``queue_a_we``, 270 um from the spares;
both A1 layouts then changed Via3 cuts of four nets and a Via4 cut, and
sign-off's frozen check of A1 failed:

.. code-block:: text

   FAIL  frozen       11 of 15 items passed, 288 s
           fail layer/Metal4: 4 changes: net7318 (Via3_XY gone from 1732.8 170.94), net9693 (Via3_XY gone
           from 832.8 156.66), u_cu_tree.u_writer.word_kind[0] (Via3_XY gone from 1995.36 697.62),
           u_merge.entry_amvp_part[0] (Via3_XY gone from 1134.72 433.86)

Two of these nets lie far from the change: the incremental global route
took parts of their wires off, and the detailed router laid them again.
Keeping every net that the change does not touch from both routers left
one Metal4 change, on ``word_kind[0]``, which gained a pin. The change that
stands (commit 1b4058d) takes A0's NOR2 of the two ``word_kind`` outputs
and the register's own hold term instead, with three spares of cluster 16
(specification, section 12.1). Both A1 layouts now differ from their A0 on
Metal1 to Metal3, Via1 and Via2 alone, in 12 nets.

3 Scan chains after the clock tree
==================================

The first sign-off run of the derivative failed its equivalence, RTL,
gate-level, power and IR checks:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 671 s
           fail registers: 4 of 13036 registers' next states differ from the synthesised netlist:
           u_cu_tree.u_output.entry0[53], u_cu_tree.u_output.entry1[53], u_cu_tree.u_output.low_half[21],
           u_decision_queue.b_rdata[21]

In the placed layout, slew repair had hung ``b_rdata[21]``'s functional
loads (its own hold term and two output-stage registers) on one buffer
with the buffer of ``scan_out[1]``. ``flow/scan_restitch.tcl`` rewires the
input of the buffer nearest the flop on the way back from ``scan_out`` to
the chain's new last flop, so those loads took
``u_merge.g_store[16].index0[1]`` instead. A trial with setup repair's pin
swaps and logic rebuild off changed nothing, since the rewiring happens
after them. The tail is now the input of the buffer nearest the flop whose
buffer and those after it feed nothing but the path (commit b689511). The
base and its ECO rebuild byte for byte the same with it, and the
derivative's equivalence passes.

The scan shift of the routed grade failed chains 4 and 5 although they
shifted: the placement had left two ``clk`` flops out of its chains, the
cut after the tree took them in, and the check compared 1,705 shifts with
the placement's 1,704. The routed and ECO shifts now read the clock-tree
stage's report (commits de1c6c1 and 3fd5321).

CI on a clean clone then failed the floorplan check of the grade's
placement (``grade-133-ci``):

.. code-block:: text

   FAIL scan-chains            8 chains, 170 crossing flops kept off the ends {11710 of 11712 scan flops on the chains}

The two flops are spare flops that the placement adds after legalization
to clusters near registers beyond the spare aim (``spare_c70`` and
``spare_c65``); by design they join the chains when the clock-tree stage
cuts them again, and the final check finds them there. The placement's
check now counts such a flop as waiting (commit 417c88f); the derivative's
placement has one.

4 Sign-off runs
===============

The ordinary runs below were made two at a time at 7 cores each, with the
record option. The base and ECO runs come from ``make signoff`` at commit
fd22344. The commits after it rebuilt those two layouts byte for byte the
same (``make layout-hashes-check``, 42 of 42 against the recorded hashes),
so the runs stand. The other five were made at commit 2d9b251 after the
fixes of sections 2 and 3.

============================  =======  ==================  ========  =====================================
Run                           Commit   Time                Duration  Verdict
============================  =======  ==================  ========  =====================================
``partition_engine``          fd22344  22:29:33-22:52:27   1,374 s   SIGNOFF OPEN, 30 passed; open: mutants
``partition_engine_eco``      fd22344  22:52:30-23:12:43   1,213 s   SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_c20``      2d9b251  23:23:16-23:48:48   1,532 s   SIGNOFF PASS, 31 passed
``partition_engine_a1``       2d9b251  23:23:16-23:46:35   1,399 s   SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_eco_a1``   2d9b251  23:46:46-00:10:46   1,440 s   SIGNOFF OPEN, 31 passed; open: mutants
``partition_engine_133``      2d9b251  23:49:00-00:13:54   1,494 s   SIGNOFF OPEN, 30 passed; open: mutants
``partition_engine_133_eco``  2d9b251  00:10:51-00:36:00   1,509 s   SIGNOFF OPEN, 31 passed; open: mutants
============================  =======  ==================  ========  =====================================

The release runs (``signoff run --release``, ``make X-release-run``)
followed in the working tree, the derivative's at commit 2960ff0, which
records the figures above, and the others at 417c88f, whose later commits
change no input of a sign-off run. They ran two at a time beside CI on a
clean clone. Every record check found the figures of
``runs/signoff.csv``.

====================================  =================  ========  ========================================
Run                                   Time               Duration  Verdict
====================================  =================  ========  ========================================
``release-partition_engine_c20``      00:37:52-01:07:17  1,765 s   SIGNOFF PASS, 32 passed
``release-partition_engine``          01:09:25-01:33:59  1,474 s   SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_eco``      01:09:25-01:35:13  1,548 s   SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_a1``       01:34:11-02:01:11  1,620 s   SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_eco_a1``   01:35:17-02:01:37  1,580 s   SIGNOFF FAIL, 32 passed; failed: mutants
``release-partition_engine_133``      02:01:26-02:26:31  1,505 s   SIGNOFF FAIL, 31 passed; failed: mutants
``release-partition_engine_133_eco``  02:01:50-02:27:49  1,559 s   SIGNOFF FAIL, 32 passed; failed: mutants
====================================  =================  ========  ========================================

A release admits no open item, so the mutation check that the ordinary
runs leave open fails the six 12-candidate release runs, as in release
1.4. CI (``.ci/run`` with an empty HOME) on a clean clone of 417c88f passed
all 36 steps from 01:09 to 02:06.

The mutation check left the same five survivors as in release 1.4 (3, 12,
19, 24 and 25) on the 12-candidate file sets, 25 of 30 caught and 19 of 20
in control logic, and the derivative's draw caught 26 of 30. The derivative's first run, on the layout with the
miswired scan tail (section 3), gave SIGNOFF FAIL with 26 passed (failed:
gatesim, equiv, rtl, power, ir), and the first A1 run gave SIGNOFF FAIL on
its frozen check (section 2); both were made again as above.

The figures of the seven runs are in ``runs/signoff.csv``. The grade's
rows are now written by the command, as every other row. The table below
sets the figures that the copied rows of the base held against those
written now. The layout is a new one, so the table shows the new layout's
figures and does not test the copying.

========================  ===============================  ======================
Figure                    Copied (release 1.3, run 11)     Written (this build)
========================  ===============================  ======================
setup_slack_ns            0.234285                         0.16374
hold_slack_ns             0.018087                         0.034365
power_mw                  54.473                           55.247
cell_area_um2             1.15782e+06                      1.16203e+06
synth_cells               40396                            40460
========================  ===============================  ======================

The grade's ECO revision gives the same figures, with a scan shift setup
slack of 16.90 ns and 31 of 55,728 cells moved.

5 Failed or unchecked
=====================

- The derivative's clock check on the tree's estimates (``make
  clock-report`` on the clock-tree database) reads 2.722 ns of ``clk``
  insertion at the slow corner against 2.7 ns, so ``c20-own-checks``
  fails. The routed layout reads 2.595 ns and 0.543 ns of skew (the same
  script on the routed database with extracted parasitics), and sign-off's
  clock checks pass. The tree was not tuned again.
- The 133 MHz grade has 1,589 hold cells (``make hold-cells``) against the
  1,270 that the block keeps to; the base has 751. Hold slack is met in
  sign-off.
- The own proofs ran once on the new RTL (testbench notes, section 10.3);
  the three runs alone and three under load of release 1.5's measurement
  were not repeated.
- The kit's extra DRC rules were left out of every run, as since commit
  b1a0c36, and were not run on the new layouts.
- The doc pictures were drawn again from these layouts (``make
  doc-pictures``, ``doc-a1-pictures``, ``doc-clock-picture``,
  ``doc-spare-picture``, ``doc-grade-133-pictures``, ``doc-c20-pictures``).
  Figures of the specification that name an earlier release's run (the
  tree's budgets and spread of section 6.1, the spare figures of section
  11.3, the derivative's run record figures of section 14) were not made
  again.
