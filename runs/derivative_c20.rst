20-candidate derivative
=======================

1 Runs
------

The derivative is revision A1 of the block at ``CANDIDATES`` = 20 (design
file ``design_c20.json``), built from synthesis to the final views in
``build/partition_engine_c20`` by ``make c20`` in the working tree on
2026-12-25 at 8 threads, with the block's flow, constraints and spare plan
and the settings of ``derivative_c20/`` (its SRAM views) over them. Setup
and hold are the flow's final timing on extracted parasitics
(``views/timing_func/summary.rpt``), skew and insertion delay the clock
check on the routed layout at the slow corner.

The table gives each run and what it showed.

===  ==========================================================  =========  ========  =====  =========
Run  Change                                                      Setup, ns  Hold, ns  Skew   Insertion
===  ==========================================================  =========  ========  =====  =========
1    synthesis, floorplan by the rule, first placement (ideal    +0.51      --        --     --
     clocks)
2    the block's flow and SRAM clock plan, to routing and views  +0.691     +0.029    0.555  2.488
3    grid banks on their nearest taps with their capture         +0.489     +0.042    --     --
     registers, capture registers clocked later (not kept)
===  ==========================================================  =========  ========  =====  =========

Run 2 is the derivative's layout, at commit f604218 and later with the
same inputs. Run 3 ran in a folder of its own with the settings of the
133 MHz grade's merge-cost plan applied to the four banks. Banks 0 and 1
then hung 0.17 to 0.18 ns after their capture registers, because their
nearest taps (5 and 13) carry eight pad buffers each, and their reads fell
from +0.69 to +0.49 ns (``make macro-clock`` on run 3's layout).

Each layout run took 3 to 4 minutes at 8 threads: synthesis 8 s, placement
8 s, the tree 2 min, routing 30 s, views and timing 1 min.

2 Synthesis
-----------

The synthesized netlist holds 43,840 standard cells and the nine SRAMs,
against the planned 42,000 (``make c20-checks``, which runs
``scripts/check_cells.py --planned 42000``): 42,045 without buffers and
ties, 100.1% of the plan. Of them 13,036 are flops and 173 clock gates.
The cells of each unit come from a synthesis that keeps the top's units as
modules (``make synth-units``), beside A1's at 12 candidates. That count
is 222 cells higher than the flat netlist's, because the unit borders
stop some merging.

================  ===============  ===============  ======
Unit              12 candidates    20 candidates    Change
================  ===============  ===============  ======
``merge_unit``    13,366           14,994           +1,628
``pu_compare``    13,149           13,571           +422
``front_end``     5,901            7,230            +1,329
``sad_tree``      3,525            3,552            +27
``cu_tree``       3,105            3,105            0
SRAM wrappers     1,354            1,363            +9
top level         211              213              +2
``sequencer``     29               26               -3
``reset_sync``    7                8                +1
Total             40,647           44,062           +3,415
================  ===============  ===============  ======

The candidate table (``front_end``) and the matcher and merge-cost logic
of ``merge_unit`` grow with the candidate count; the comparators of
``pu_compare`` grow with the wider candidate index only.

3 Floorplan and first placement
-------------------------------

The floorplan rule of the specification (section 7.1) gave a die of
2534.9 x 1810.6 um, 4.590 mm2, inside the locked window of 4.40 to
4.62 mm2, at 52.8% utilization from 1,129,894 um2 of cells with scan flops
and 1,115,598 um2 of macros. The macros keep the block's arrangement
(specification, section 14.4).

At the first placement (run 1, ideal clocks, placement estimates, slow
corner, ``make place-classes``), no setup endpoint had less than 0.42 ns
of slack, 5% of the period, so no class was named for a change before the
next run. The nearest classes are the SRAM reads, the grid banks' among
them:

::

    start class                  end class                  count    worst
    u_grid_bank3 B_DOUT          u_grid_bank3.b_rdata          24    0.506
    u_grid_bank1 B_DOUT          u_grid_bank1.b_rdata          24    0.509
    u_merge_cost A_DOUT          u_merge_cost.a_rdata          18    0.514
    u_merge_cost B_DOUT          u_merge_cost.b_rdata          18    0.515
    u_grid_bank2 B_DOUT          u_grid_bank2.b_rdata          24    0.531
    u_grid_bank0 B_DOUT          u_grid_bank0.b_rdata          24    0.533
    u_merge.u_neighbour.block_columns  u_merge.merge_cost_a_addr  6  0.677
    u_motion_line A_DOUT         u_motion_line.rdata           32    0.707

The grid-bank reads had been named the first timing risk, at about
-0.1 ns, from the 12-candidate block's routed read slack less the 1.365 ns
by which the 512-word macro is slower. With ideal clocks they had
+0.51 ns. The routed path of bank 1 shows where the estimate went wrong:
the macro's read takes 6.922 ns with the late derate, the enable mux
0.20 ns, setup 0.33 ns and uncertainty 0.25 ns, which leaves 0.64 ns before
the SRAM clock's offset, and the 12-candidate block's read slack of 1.26
to 1.54 ns had been taken at 7.5 ns rather than 8.333 ns in that estimate.
No RTL change was made for timing.

4 SRAM clock arrivals
---------------------

The arrivals chosen by the block's plan, the registers' mean arrival and
the slack on both sides are given below for run 2 at the slow corner, on
extracted parasitics (``make macro-clock`` on the derivative; times in
ns). Offset is the registers' mean less the SRAM's arrival.

====================  =======  =========  ======  ========  =======  =========  ========
SRAM                  Arrival  Registers  Offset  Setup in  Hold in  Setup out  Hold out
====================  =======  =========  ======  ========  =======  =========  ========
``u_decision_queue``  2.091    2.359      0.268   6.490     0.220    1.380      4.920
``u_grid_bank0``      2.093    2.279      0.186   5.920     0.310    0.710      6.090
``u_grid_bank1``      2.068    2.283      0.215   4.710     0.200    0.690      6.030
``u_grid_bank2``      2.008    2.269      0.260   5.850     0.250    0.840      6.020
``u_grid_bank3``      1.934    2.281      0.347   4.620     0.200    0.830      5.920
``u_merge_cost``      2.061    2.388      0.327   4.970     0.140    0.760      6.000
``u_motion_line``     2.070    2.313      0.243   6.490     0.250    0.860      5.950
``u_strip_columns``   2.049    2.344      0.295   5.840     0.170    1.510      4.740
``u_strip_rows``      2.052    2.391      0.340   5.210     0.270    1.660      4.720
====================  =======  =========  ======  ========  =======  =========  ========

At the fast corner every SRAM keeps at least 1.68 ns of hold slack on its
read data and 0.03 ns on its inputs (``u_strip_columns``). The routed clock
check gives a ``clk`` skew of 0.555 ns and an insertion delay of 2.488 ns
at the slow corner, the SRAM pins with their offsets included, and 0.130
and 1.566 ns on ``ms_clk``.

5 Checks of the layout
----------------------

The project's own checks on run 2, all from ``make c20-checks`` and the
hand-off targets, passed:

- scan shift through all eight chains of the routed netlist (1,938 or
  1,939 flops on ``clk``, 739 on ``ms_clk``), and its fault, two swapped
  chain bits, failed as it must;
- four-state reset of the routed netlist, control outputs known for 200
  cycles, and its fault, ``dec_valid`` unreset, failed as it must;
- floorplan check of the final database (outline 1.400:1, 507.0 um
  keep-out with no intrusion, nine macros, 169.8 um channel, 318 pins on
  their sides, Metal1 to Metal5, scan chains balanced within 0.0%);
- spares: 88 clusters, 15,749 um2, 1.22% of the standard-cell area,
  farthest register 178.2 um from a whole cluster of its domain;
- hold cells: 1,636 (799 at SRAM inputs, 23 scan, 814 data);
- path classes on the routed layout: no setup endpoint under 0.3 ns;
- ``handoff-compare``: no port arc of the slow model differs from the
  routed block by more than 5% (largest 2.9 ps), and the model check finds
  fast below typical below slow in all 304 clock-to-output tables;
- ``handoff-pins``: 318 pins on their edges, outline 2534.88 x 1810.62 um.

The GDS merge had failed silently before this release: streamed without
the 256x64 macro's views, the derivative's DEF gave no GDS and a zero exit,
because the layout viewer drops a script's ``sys.exit``. The merge now
fails with status 1, and was seen to do so on that input.

6 Sign-off
----------

Sign-off run ``partition_engine_c20`` was made on run 2's layout in the
working tree at commit 3eab807's inputs on 2026-12-25, with ``--record``,
which wrote the derivative's 14 figures to ``runs/signoff.csv``. It took
3,598 s at ``-j 4``; its largest process held 7.9 GB. Its verdict and the
lines of its longest checks were:

::

   PASS  rtl          7 of 7 items passed, 1556 s
   PASS  routing      6 of 6 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2126 s
   PASS  macros       19 of 19 items passed, 2163 s
   PASS  gatesim      24 of 24 items passed, 2592 s
   PASS  drc          3 of 3 items passed, 3021 s
   PASS  mutants      2 of 2 items passed, 3036 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS partition_engine_c20: 31 passed; not applicable: frozen, levels, record

Its figures are given below, with the check that gave each.

=============================================  ========================  ==============
Figure                                         Value                     Check
=============================================  ========================  ==============
Setup slack, slow, ``func``                    +0.690 ns                 slack
Hold slack, fast, both modes                   +0.032 ns                 slack
Shift setup at 25 MHz                          +20.60 ns                 slack
Cycles per CTU, workload                       384                       bench, goals
Synthesized standard cells                     43,840                    size
Die area                                       4,589,700 um2             goals
Cell area, spares included                     1,286,564 um2             placement
Power, workload, typical corner                61.61 mW                  power
Static IR drop, VDD and VSS                    0.109%, 0.082%            ir
Mutants caught, all and control                26 of 30, 18 of 20        mutants
=============================================  ========================  ==============

The clock-tree buffers and clock gates draw 14.00 mW of the 61.61 mW (the
sum of the power check's per-instance power over them). There is no power
or area target at 20 candidates. The worst paths of each clock, from the
run's path reports (``scripts/worst_paths.py``), are:

::

   setup, slow   clk     +0.690  u_grid_bank1 B_DOUT[5] -> u_grid_bank1.b_rdata[5]
                 clk     +0.691  u_grid_bank1 B_DOUT[6] -> u_grid_bank1.b_rdata[6]
                 clk     +0.692  u_grid_bank1 B_DOUT[7] -> u_grid_bank1.b_rdata[7]
                 ms_clk  +4.099  u_front_end.u_framer.cmd_ready -> cmd_ready
                 ms_clk  +4.211  u_front_end.u_framer.sad_ready -> sad_ready
                 ms_clk  +4.230  scan_in[6] -> spare_c18_flop_ms_clk
   hold, fast    clk     +0.032  u_sad_tree.strip_columns_q[17] -> u_strip_columns A_DIN
                 clk     +0.035  u_sad_tree.strip_columns_q[2] -> u_strip_columns A_DIN
                 clk     +0.036  u_sad_tree.cost_b_sad[14] -> u_merge_cost B_DIN
                 ms_clk  +0.033  sad_data[59] -> u_front_end.u_framer.sad_data_q[59]
                 ms_clk  +0.044  sad_data[86] -> u_front_end.u_framer.sad_data_q[86]
                 ms_clk  +0.044  sad_data[27] -> u_front_end.u_framer.sad_data_q[27]

The grid-bank reads limit the derivative, as the review expected, but with
0.69 ns to spare. Hold at the fast corner is thin at the SRAM inputs and
the SAD input registers (+0.032 ns), where hold repair aims at 0.02 ns of
margin.

7 Seen and left
---------------

- Hold at the fast corner is +0.032 ns, against +0.045 ns in the
  12-candidate block. The repair margin was not raised.
- The ``clk`` skew is 0.555 ns routed, 0.045 ns under the limit, and the
  insertion delay on placement estimates after the tree (2.638 ns) came
  near the 2.7 ns limit; routed, it is 2.488 ns.
- Hold cells number 1,636, above the 12-candidate block's 1,270 limit,
  which does not apply to the derivative.
- The use proofs of survivors 19 and 24 hold with ``scan_en`` at 0 only,
  as in the block (testbench notes, section 14).
