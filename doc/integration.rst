==============================================================================
integration.rst -- notes for chip integration
==============================================================================

1 Block
=======

``partition_engine`` is a flat hard block in IHP SG13G2 with nine SRAM
macros. Its outline is 2291.52 x 1636.74 um. It is delivered in two
revisions, base and ECO, which differ only in the ``col_`` pin placement and
in the budgets of the ``dec_`` and ``col_`` ports. Both revisions have the
same outline, keep-out, power pins, clock entry points and clock tree. From
release 1.2 each revision's layout (A0) has a metal-only revision, A1, which
differs in one field of the decision header (section 10).

2 Hand-off views
================

``make handoff`` builds both revisions and their A1 and gathers their views
in ``build/handoff/base``, ``build/handoff/eco``, ``build/handoff/a1`` and
``build/handoff/eco_a1``. From a clean build it runs the whole flow, first
the base revision, then the ECO on the routed base, and then each A1 on its
routed A0.
The variable ``HANDOFF_DIR`` moves the output folder.

The 133 MHz grade, whose ``clk`` runs at 7.5 ns, is built from A1's RTL
and takes the same place at the top level: its outline, keep-out, pins,
abstract obstructions, power pins and macro places are those of the
120 MHz grade, and the LEF pins of each of its revisions equal those of the
same revision at 120 MHz. ``make handoff`` also gathers its views in
``build/handoff/grade_133/base`` and ``build/handoff/grade_133/eco``. Its
Liberty views carry the 7.5 ns grade's arcs and its SDC the 7.5 ns clock;
the top level picks one grade's views for all of the block's files.

The grade's LEF and Liberty are committed in ``views/grade_133``, which
sign-off's ``rebuilt`` check compares. Its GDS is built but not committed,
since the project commits no GDS. The grade's base layout is drawn below
(``make doc-grade-133-pictures``).

.. image:: layout_133.png
   :width: 720

The 20-candidate derivative is a block of its own for another product: A1's
function at ``CANDIDATES`` = 20 and 120 MHz, with the base revision's pin
edges and budgets on its own outline of 2534.88 x 1810.62 um and a
507.36 um keep-out (specification, section 14). ``make handoff`` gathers
its views in ``build/handoff/derivative_c20/base``, and its LEF and Liberty
are committed in ``views/c20``. Its pins lie on the same edges in the same
order as the base revision's, at offsets of its own, and its supply straps
follow the block's pitch on TopMetal1. The layout is drawn below (``make
doc-c20-pictures``).

.. image:: layout_c20.png
   :width: 720

Each revision folder holds the files listed below. The corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The fast
views take the kit's SRAM views at -55 C, which is the only fast SRAM
corner that the kit ships.

=================================  ==========  ==========================================
File                               Corner      Use at the top level
=================================  ==========  ==========================================
``partition_engine.gds``           --          Merged into the chip layout for streaming,
                                               DRC and LVS. It holds the SRAM and cell
                                               layouts.
``partition_engine.lef``           --          Abstract for floorplan, placement, power
                                               grid and routing (pins, obstructions)
``partition_engine_slow.lib``      slow        Setup and clock-to-output of the block as
                                               a macro in the top's timing
``partition_engine_typical.lib``   typical     Nominal timing of the block as a macro
``partition_engine_fast.lib``      fast        Hold and early clock-to-output of the
                                               block as a macro
``partition_engine.v``             --          Routed netlist, scan included, for flat
                                               chip timing, chip LVS and gate-level
                                               simulation
``partition_engine_slow.spef``     slow        Parasitics for flat chip timing with the
                                               netlist, capacitance 1.12 of nominal
``partition_engine_typical.spef``  typical     The same at nominal capacitance
``partition_engine_fast.spef``     fast        The same at 0.88 of nominal capacitance
``partition_engine_func.sdc``      --          The block's functional constraints, for
                                               timing the netlist inside the chip and as
                                               the record of the port budgets
``partition_engine_shift.sdc``     --          The block's scan shift constraints, used
                                               the same way
=================================  ==========  ==========================================

The SDC files are written flat from the extracted block, so the port delays
name their reference register inside the block (section 7). Those of the ECO
revision come from its own constraints, ``eco/func.sdc`` and
``eco/shift.sdc``.

Each Liberty model is written in a session with only its corner loaded,
because with several corners the fast model took the slow clock-to-output
times. ``make handoff`` checks every clock-to-output table of the three
models. The fast value must lie below the typical one, which lies below the
slow one, and at most at 80% of the slow value. In both revisions the
largest fast share is 42.5% (``cmd_ready``). Each clock-to-output arc is
given twice, and the timing group with an ``sdf_cond`` holds the early times.

The LEF and the three Liberty models of each revision are also committed,
in ``views/base`` and ``views/eco``, with a first line that names their
generator. ``make handoff-views`` copies them from the hand-off folder, and
the sign-off check ``rebuilt`` fails if a committed view differs from the
built one.

3 Placement at the top level
============================

The block must be placed with its south-west corner against the fuse bank,
which occupies the block's keep-out, a square of 458.4 um from (0, 0) to
(458.4, 458.4). The layout has placement and routing blockages there on
every layer from Metal1 to TopMetal2, and holds no cell, wire or strap of
the block. The top level may place the fuse bank and route its own wires
on any layer inside the keep-out. The block's own routing stops at Metal5,
and TopMetal1 carries only its supply straps, so TopMetal2 over the block
belongs to the top level.

The abstract shows the same. Its obstructions cover the outline less the
keep-out on every layer from Metal1 to TopMetal1, as two rectangles a layer,
and it has none on TopMetal2. The keep-out's own blockages stay in the
block's DEF but are left out of the abstract, because they only
keep the block's router out of the corner.

4 Pins
======

Every signal pin is a rectangle of 0.20 x 0.72 um at the die edge, on Metal3
on the west and east edges and on Metal4 on the south and north edges. Pins
lie 1.68 um apart on the west and east edges. On the south and north edges
they lie on the 0.48 um track grid, alternately 1.44 and 1.92 um apart.
The pins of the base revision are listed below by signal. The range gives
the pin centres along the edge, as y on the west and east edges and as x on
the south and north edges (``make handoff-pins``).

=================  ===  ====  =====  ======  ===================
Signal             Dir  Pins  Edge   Layer   Range (um)
=================  ===  ====  =====  ======  ===================
``ms_clk``         in   1     west   Metal3  685.02
``ms_rst_n``       in   1     west   Metal3  686.70
``cmd_valid``      in   1     west   Metal3  688.38
``cmd_ready``      out  1     west   Metal3  690.06
``cmd_data``       in   64    west   Metal3  691.74 to 797.58
``sad_valid``      in   1     west   Metal3  1249.92
``sad_ready``      out  1     west   Metal3  1251.60
``sad_data``       in   128   west   Metal3  1253.28 to 1466.64
``dec_valid``      out  1     east   Metal3  600.18
``dec_ready``      in   1     east   Metal3  601.86
``dec_data``       out  64    east   Metal3  603.54 to 709.38
``col_valid``      in   1     north  Metal4  2226.24
``col_ready``      out  1     north  Metal4  2227.68
``col_data``       in   32    north  Metal4  2229.60 to 2281.44
``scan_en``        in   1     south  Metal4  1275.84
``test_mode``      in   1     south  Metal4  1277.28
``scan_in``        in   8     south  Metal4  1279.20 to 1290.72
``clk``            in   1     south  Metal4  1292.64
``rst_n``          in   1     south  Metal4  1294.08
``scan_out``       out  8     south  Metal4  1296.00 to 1307.52
=================  ===  ====  =====  ======  ===================

Bus bits run in index order from the start of each range, eastwards on the
south and north edges and upwards on the west and east edges. The ECO
revision moves the collocated pins to the upper third of the east edge, as
the table below gives. Its other pins are those of the base revision.

=================  ===  ====  =====  ======  ===================
Signal             Dir  Pins  Edge   Layer   Range (um)
=================  ===  ====  =====  ======  ===================
``col_data``       in   32    east   Metal3  1390.62 to 1442.70
``col_ready``      out  1     east   Metal3  1444.38
``col_valid``      in   1     east   Metal3  1446.06
=================  ===  ====  =====  ======  ===================

The ECO revision's layout is drawn below with its pin groups, keep-out and
macros (``make doc-pictures``).

.. image:: layout_eco.png
   :width: 720

5 Power
=======

The supply pins are TopMetal1 straps, 6.00 um wide at a pitch of 100 um,
which run across the whole height except over the keep-out. Both revisions
have the straps listed below. The top level joins them from TopMetal2.

======  ======  ==================  ===================
Pin     Straps  x of strap edges    y (um)
======  ======  ==================  ===================
VDD     4       87.08 to 387.08     460.04 to 1636.74
VDD     18      487.08 to 2187.08   0 to 1636.74
VSS     5       37.08 to 437.08     460.04 to 1636.74
VSS     18      537.08 to 2237.08   0 to 1636.74
======  ======  ==================  ===================

The pins also hold two short pieces that need no connection of their own,
VDD at x 26.00 from y 1088.42 to 1626.03 and VSS at x 1275.44 from y 10.71 to
80.01.

The block's static IR drop is 0.087% of the supply (1.05 mV) in both
sign-off runs of the release 1.1 build (0.089% in 1.0). The drops of the levels add, so the
top level must keep its own drop to the block's pins within the chip's
limit less this share.

6 Clocks and resets
===================

``clk`` enters on the south edge at x 1292.64 and ``ms_clk`` on the west edge
at y 685.02. The two clocks are asynchronous, and no path between them is
timed other than the bounded crossings inside the block. The clock tree is
the same in both revisions.

The insertion delay from each clock port to the block's clock pins is given
below. The range is that of the clock check on the routed base with the
flow's parasitics (``make clock-report``), over every sink, the SRAMs' clock
pins included. The mean is that of sign-off, which extracts the layout on
its own and takes the registers at the ports, in the ordinary sign-off run
``partition_engine`` of the framing repair's build (run record "Framing
repair").

==========  =======  ======================  ==================
Clock       Corner   Sinks, range (ns)       Sign-off mean (ns)
==========  =======  ======================  ==================
``clk``     slow     1.672 to 2.218          2.161
``clk``     typical  --                      1.383
``clk``     fast     0.702 to 0.921          0.946
``ms_clk``  slow     1.566 to 1.697          1.672
``ms_clk``  typical  --                      1.045
``ms_clk``  fast     0.616 to 0.676          0.692
==========  =======  ======================  ==================

The SRAM clock pins of ``clk`` are reached before the registers that write
and read them: from 1.672 to 1.787 ns at the slow corner and from 0.702 to
0.757 ns at the fast corner, 0.37 to 0.49 ns ahead of the registers' mean
at the slow corner (specification, section 6.1).
This changes nothing at the block's ports. The timing models count the
insertion delay into every arc, so the top level treats each clock pin as a
sink whose registers lie behind it by the insertion delay. Its tree must
reach the block's clock pins that much earlier than the registers that
exchange data with the block. Otherwise each input must be held after the
edge at the clock pin for its hold arc in section 8, up to 1.73 ns.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, as the table below gives. A reset must be
held for at least 8 cycles of each clock, both clocks running, which is
80 ns at the functional clocks and 320 ns at the scan shift clock.

============  ====================  ==========  ===================================
Reset         Pin                   Released    Path from the port
============  ====================  ==========  ===================================
``rst_n``     south, x 1294.08      ``clk``     one ``clk`` period at most, no hold
``ms_rst_n``  west, y 686.70        ``ms_clk``  one ``ms_clk`` period at most, no hold
============  ====================  ==========  ===================================

The motion-store fabric shares the core's reset, so that its collocated
stream restarts at a whole group after ``rst_n``. The residual pipeline is
reset with ``rst_n``, as the motion-store fabric is, because ``rst_n`` clears
``dec_valid`` asynchronously and cuts the record set in progress.

7 Ports and budgets
===================

Port budgets are a share of the period of the port's clock. Each input
budget is the latest arrival and each output budget the latest required
time, counted from the mean clock arrival at the block's registers. In the
SDC files that arrival is the register named by ``-reference_pin``. The
minimum delays are 0 on every port, from the same reference. The budgets of
each revision are listed below for the functional mode, at 8.333 ns for
``clk`` and 10.0 ns for ``ms_clk``.

==========================  =========  ==============  ==============
Port group                  Clock      Base            ECO
==========================  =========  ==============  ==============
``sad_``, ``cmd_``          ms_clk     45%, 4.500 ns   45%, 4.500 ns
``dec_``                    clk        40%, 3.333 ns   50%, 4.167 ns
``col_``                    clk        40%, 3.333 ns   50%, 4.167 ns
``scan_in``, ``scan_out``   chain's    40%             40%
==========================  =========  ==============  ==============

The scan shift mode keeps the same shares of its 40 ns period. Every input
is taken as driven by ``sg13g2_buf_4`` and every output as loaded with
20 fF. Every port except ``dec_ready`` is registered at the pin.
``dec_ready`` enables the output register through one gate
(``dec_ready | ~dec_valid``).

8 Timing models against the block
=================================

Each revision's slow model and abstract were read as a macro in a top level
that wires every pin of the block to a port of the same name, and timed in
the functional mode with that revision's constraints. The same arcs were
taken from the routed block with its slow parasitics. Each arc counts from
the clock edge at the block's clock port, and data from the data port.
Setup is the data delay plus the register's setup time less the capture
clock's latency, hold is the latency plus the hold time less the data
delay, and clock-to-output is the arrival at the output port.

The arcs of one input and one output of each interface are listed below, in
ns. They were made by ``make handoff-compare`` in the release 1.1 build
(commit 4a8284b, clean checkout).

===============  ===================  =======  =======  =======  =======
Port             Arc                  Base     Base     ECO      ECO
                                      model    block    model    block
===============  ===================  =======  =======  =======  =======
``sad_data[0]``  setup                -0.7980  -0.7919  -0.7980  -0.7919
``sad_data[0]``  hold                 1.0857   1.0790   1.0857   1.0790
``sad_ready``    clock-to-output max  2.6965   2.6891   2.6965   2.6891
``sad_ready``    clock-to-output min  2.3546   2.3484   2.3546   2.3484
``cmd_data[0]``  setup                -0.8148  -0.8087  -0.8148  -0.8087
``cmd_data[0]``  hold                 1.0813   1.0746   1.0813   1.0746
``cmd_ready``    clock-to-output max  2.8523   2.8446   2.8523   2.8446
``cmd_ready``    clock-to-output min  2.4811   2.4750   2.4811   2.4750
``dec_ready``    setup                0.3798   0.3812   0.3798   0.3812
``dec_ready``    hold                 1.5940   1.5925   1.5940   1.5925
``dec_data[0]``  clock-to-output max  3.0267   3.0250   3.0267   3.0250
``dec_data[0]``  clock-to-output min  2.7141   2.7127   2.7141   2.7127
``col_data[0]``  setup                -1.1809  -1.1795  -1.3428  -1.3414
``col_data[0]``  hold                 1.5764   1.5748   1.7343   1.7327
``col_ready``    clock-to-output max  3.4128   3.4112   3.4412   3.4396
``col_ready``    clock-to-output min  3.0116   3.0102   3.0329   3.0315
===============  ===================  =======  =======  =======  =======

No arc differs by more than 5%. The largest share is 0.8%, 6.1 ps on the
setup arc of ``sad_data[0]``. Every arc on ``ms_clk`` differs by 6 to 8 ps,
and every arc on ``clk`` by 1 to 2 ps, as in 1.0. The model gives each
clock pin its whole net as one capacitance, so the driver at the top level
sees a larger load than through the resistive net inside the block, and
gives a later and slower edge. With the later clock the model's setup arcs
are up to 6.1 ps short, and its clock-to-output up to 7.7 ps long, which is
optimistic for setup into the block and for hold at the top level's
receiving registers. Paths of the ``sad_`` and ``cmd_`` interfaces need
10 ps of margin at the top level for both.

9 Test
======

Scan uses eight chains, ``scan_in[5:0]`` and ``scan_out[5:0]`` on ``clk`` and
``scan_in[7:6]`` and ``scan_out[7:6]`` on ``ms_clk``, shifted at 25 MHz with
``scan_en`` and ``test_mode`` at 1. From release 1.2 the chains hold 1,704
or 1,705 flops on ``clk`` and 738 or 739 on ``ms_clk``, spare flops
included (specification, section 11.2); a metal-only revision keeps them. ``test_mode`` holds every internal reset
inactive. The SRAMs' BIST ports are tied inactive inside the block.

10 Spare cells and metal-only revisions
=======================================

From release 1.2 each revision's layout, A0, holds 74 clusters of spare
cells (specification, section 11), and each has a metal-only revision, A1,
which sets the decision header's ``chained`` flag (interface, section 3.4).
A1 changes only Metal1, Via1, Metal2, Via2 and Metal3: the base layers,
Via3 and above, the pins, the outline and the clock tree are A0's, so an A1
tape-out reuses A0's masks from Metal4 up and below Metal1.

A1's views are committed in ``views/a1`` and ``views/eco_a1`` and gathered
by ``make handoff``. For the top level they equal A0's: A1's abstract (LEF)
is A0's but for its first line, which names the source, in both revisions, and its Liberty tables differ from
A0's by at most 0.49 ps at slow, 0.29 ps at typical and 0.05 ps at fast,
since no port path passes the change (``make a1-views`` and ``make
eco-a1-views`` build them, compared value by value on the working build of
release 1.2). The top level that reads the header must take bit 27 as
described for its revision; the port budgets are those of each revision.

The GDS of each A1 is ``build/partition_engine/a1/final/final.gds`` and
``build/partition_engine/eco/a1/final/final.gds`` (``make a1-gds`` and
``make eco-a1-gds``), signed off by ``signoff/partition_engine_a1.toml`` and
``signoff/partition_engine_eco_a1.toml``.

11 Known limitations
====================

The points below were seen and left as they are.

- ``scan_out`` is unknown after reset in function on six of its eight bits,
  since those chains end on flops without a reset. The interface defines it
  only in shift mode.
- The timing models read a few picoseconds optimistic on ``ms_clk`` arcs
  against the routed block, within 5% (section 8).

12 Project folders
==================

The folders of the project are listed below.

====================  ============================================================
Folder                Contents
====================  ============================================================
``rtl/``              Verilog RTL, one module per file (the frozen RTL, revision A0)
``rtl_a1/``           The four RTL files that revision A1 changes
``tb/``               Top-level testbench and its documentation
``model/``            Reference model and case generator (Python)
``tests/``            Generated cases, fault inputs, unit benches, model tests
``constraints/``      SDC by mode (``func.sdc``, ``shift.sdc``)
``flow/``             Layout stages and their settings
``eco/``              Constraints and stage of the ECO revision
``metal/``            Stage and settings of the metal-only revision A1
``grade_133/``        Constraints, differing settings and make targets of the
                      133 MHz grade
``derivative_c20/``   Differing settings and make targets of the derivative
``scripts/``          The project's own checks
``signoff/``          Sign-off configurations, locked limits and open items
``tools/``            Synthesis script, tool command lines and notes
``doc/``              Specification, interface, integration notes, design review
``views/``            Committed LEF and Liberty of each revision
                      (``views/grade_133/`` for the 133 MHz grade,
                      ``views/c20/`` for the derivative)
``runs/``             Run table and records of the runs that decided something
====================  ============================================================

``design.json`` describes revision A0 for sign-off, ``design_a1.json``
revision A1, whose bench runs carry ``+revision=a1``, and
``design_133.json`` the 133 MHz grade, which is A1's RTL at 7.5 ns, and
``design_c20.json`` the derivative, whose top ``rtl_c20/partition_engine.v``
is written from A1's and whose bench reads ``tests/cases_c20``.
