==============================================================================
integration.rst -- notes for chip integration
==============================================================================

1 Block
=======

``partition_engine`` is a flat hard block in IHP SG13G2 with nine SRAM
macros. It is delivered in two revisions, base and ECO, which differ only in
the ``col_`` pin placement and in the budgets of the ``dec_`` and ``col_``
ports. Both revisions have the same outline, power pins and clock entry
points.

2 Views
=======

Each revision is handed over as the views listed below. ``make views`` builds
them from the routed database.

===============  ==============================================================
View             Content
===============  ==============================================================
GDS              Layout merged with the SRAM and standard-cell layouts
LEF              Abstract with pins, obstructions on Metal1 to TopMetal1
Liberty          Timing model at the slow, typical and fast corners, each
                 written in a session with only that corner loaded
Netlist          Verilog of the routed block, scan included
SPEF             Parasitics at the slow, typical and fast corners
SDC              The block's constraints by mode (``func``, ``shift``)
===============  ==============================================================

3 Placement at the top level
============================

The block must be placed with its south-west corner against the fuse bank,
which occupies the block's keep-out (one fifth of the die width on a side).
The keep-out holds no cell, wire or strap of the block. TopMetal2 over the
block belongs to the top level. The block's supply pins (VDD, VSS) are
TopMetal1 straps across the whole height. The top level feeds them from
TopMetal2 and must budget its own IR drop so that the sum stays within the
chip's limit, because the drops of the levels add.

4 Ports and budgets
===================

Port budgets are given as a share of the period of the port's clock,
measured from the mean clock arrival at the block's registers.

==========================  =========  =========  =====================
Port group                  Clock      Base       ECO
==========================  =========  =========  =====================
``sad_``, ``cmd_``          ms_clk     45%        45%
``dec_``                    clk        40%        50%
``col_``                    clk        40%        50%
==========================  =========  =========  =====================

Every port except ``dec_ready`` is registered at the pin. ``dec_ready``
enables the output register through one gate (``dec_ready | ~dec_valid``).

5 Clocks and resets
===================

``clk`` enters at the middle of the south edge and ``ms_clk`` on the west
edge. The two clocks are asynchronous, and no path between them is timed
other than the bounded crossings inside the block. Each reset is asserted
asynchronously and must be held for at least 8 cycles of each clock, both
clocks running. The motion-store fabric shares the core's reset, so that its
collocated stream restarts at a whole group after ``rst_n``.

6 Test
======

Scan uses eight chains, ``scan_in[5:0]`` and ``scan_out[5:0]`` on ``clk`` and
``scan_in[7:6]`` and ``scan_out[7:6]`` on ``ms_clk``, shifted at 25 MHz with
``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds every internal reset
inactive. The SRAMs' BIST ports are tied inactive inside the block.
