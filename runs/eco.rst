ECO revision on the routed base
===============================

1 Change
--------

The ECO revision raises the decision output budget and the collocated input
budget from 40 to 50% of the clk period and moves the 34 collocated pins
(``col_valid``, ``col_ready``, ``col_data[31:0]``) from the north edge to
the upper third of the east edge. The RTL and the clock tree are frozen.
``eco/eco.tcl`` applies the change to the routed base database, and the
base's own view and stream scripts then run on the result with the ECO's
constraints.

2 Starting point
----------------

The routed base was first timed against the new budgets with its own
extracted parasitics (``before.rpt`` of the ECO stage). Every port path
still met, because each of these ports is registered and ``dec_ready``
reaches the output register through a buffer tree only::

    u_cu_tree.u_output.entry0[41]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.79    8.71    1.09 (MET)
    col_ready (output)                      6.13    3.40    2.73 (MET)

No timing repair was therefore needed for the budgets, and the ECO reduces
to the pin move and the routes it calls for.

3 Edit
------

The 31 registers behind the collocated pins lie within 125 um of the east
edge, centred at a height of 1,419 um, but up to 605 um below the north
edge.
They are not within 250 um of the north edge, as the floorplan intended,
and the ECO does not depend on that, since it centres the new pin row on
the registers. The row runs on Metal3 at the floorplan's pin pitch of
1.68 um from 1,390.6 to 1,446.1 um, inside the upper third, which starts
at 1,091.2 um. The data bits rise from bit 0, with ``col_ready`` and
``col_valid`` on top.

Each pin's port buffer was moved beside the new pin, so that the pin keeps
the small load that the base gave it. Around the 31 buffers, 98 fillers
were removed, every other cell was locked and the legalizer moved the
buffers by at most 4.0 um. The wires of the 34 pin nets and of the 62 nets
on the buffers were removed and laid again by an incremental global route
and a detailed route, which ended clean::

    placed 31 changed cells, 98 fillers removed around them
    edit: 34 pins and 31 port cells moved, 62 nets unrouted
    [INFO DRT-0199]   Number of violations = 0.

The detailed router started from 5 markers and cleared them in one pass.
On global routes the edit left 0.475 ns of setup slack and 0.092 ns of
hold slack, so the repair step did not run.

4 Repair step
-------------

The repair step was tried once on the development base, with a hold margin
of 0.12 ns so that it had work to do. With only the flops and clock cells
marked dont_touch, it moved 8,885 flops and 2,086 clock-tree cells to make
room for 350 hold cells. The step now locks every cell while the repair
runs, so the repair can only add cells. The same trial then added 145 hold
cells and moved nothing else, and the ECO check passed on its result
(clock tree and flops unchanged, 178 cells disturbed).

5 Result
--------

The table compares the routed base under its own budgets, the same layout
under the ECO budgets, and the ECO, on the base built from 16aabef. The
figures come from the flow's extraction, setup at the slow corner and hold
at the fast corner.

======================================  ==============  ==============  ==============
Figure                                  Base, 40%       Base, 50%       ECO, 50%
======================================  ==============  ==============  ==============
Setup slack, clk                        0.471 ns        0.471 ns        0.471 ns
Setup slack, ms_clk                     3.818 ns        3.818 ns        3.818 ns
Hold slack, clk                         0.044 ns        0.044 ns        0.044 ns
Hold slack, ms_clk                      0.097 ns        0.097 ns        0.097 ns
``dec_ready`` to the output register    1.921 ns        1.088 ns        1.088 ns
Decision outputs                        3.677 ns        2.844 ns        2.844 ns
Collocated inputs, setup                3.380 ns        2.547 ns        2.606 ns
``col_ready``                           3.563 ns        2.730 ns        2.791 ns
Collocated inputs, hold                 0.118 ns        0.118 ns        0.085 ns
Cells added, resized, moved                                             0, 0, 31
Router markers, antenna violations      0, 0                            0, 0
Design area, macros included            2,022,336 um2                   2,022,336 um2
======================================  ==============  ==============  ==============

The 31 moved cells are 0.06% of the base's 53,987 cells. Hold on the
collocated inputs fell by 33 ps, because the moved buffers now sit closer
to the hold cells in front of the registers, and stays positive.

The project's own check of the frozen cells (``make eco-check``) passed::

    PASS clock-tree   2762 cells, 0 changed
    PASS flops        11634 flops, 0 changed
    PASS disturbed    31 of 53987 cells (0.06 %, at most 3 %): 0 added, 0 removed, 0 resized, 31 moved
    PASS col-pins     34 shapes, east edge above 1091.2 um on Metal3, 0 misplaced
    PASS col-order    data bits in order, 0 pins closer than 1 um

It failed on a copy with one flop moved by two sites (``make
eco-check-fault``). The equivalence check of the ECO netlist against the
frozen RTL (``make eco-equiv``) passed, with ``scan_en`` and ``test_mode``
held at 0.

6 Sign-off
----------

The sign-off command ran once, whole, on the ECO of the current base
(``signoff/partition_engine_eco.toml``, 35 minutes at six jobs), after a
short run of the slack, electrical, clock, frozen and constraint checks had
passed. It read the base's synthesized netlist and routed DEF and the
ECO's final DEF and GDS, and the table below lists its checks by group.

==========  =======================================================  ==================================
Group       Passed                                                   Failed
==========  =======================================================  ==================================
project     lock, goals                                              record: no row in runs/signoff.csv
function    design, size, bench, coverage, gatesim                   mutants: 25 of 30 caught (83.3 %)
logic       equiv, rtl, structure, crossings, frozen
timing      parasitics, corners, slack, clocks, electrical,
            constrained, sdc, exceptions
layout      placement, antenna, grid, routing, macros, power, ir
decks       drc, lvs
==========  =======================================================  ==================================

The frozen check found no change to the clock tree, the logic, the outline
or the ports, and counted 31 cells moved and 62 nets rerouted. The goal on
disturbed cells read 0.00057 (at most 0.03). Its figures::

    setup_slack_ns=0.48352 hold_slack_ns=0.053564 clock_skew_ns=0.209 port_skew_ns=0.060
    cells_added=0 cells_resized=0 cells_moved=31 placed_cells=53978 drc_violations=0

Sign-off's own extraction read 0.484 ns of setup at the slow corner and
0.054 ns of hold at the fast corner, within 15 ps of the flow's figures.
The mutants miss comes from the testbench, which both revisions share, and
the pending list holds it for the base. ``record`` fails until a run with
``--record`` is committed.

7 What failed or went unchecked
-------------------------------

The first sign-off run, on the development base, failed ``frozen`` with
12,128 clock-tree changes. The development base had been rebuilt after the
ECO was made, so the start DEF was no longer the ECO's base. The ECO's
stamp holds the hashes of the base database and parasitics, so make redoes
the ECO whenever the base changes.

A whole run on an earlier build of the base, before the merge-neighbour
change (bdbeddc) and the kept port buffers (16aabef), passed ``frozen``,
``drc`` and the timing checks (setup 0.197 ns, hold 0.060 ns), but its
``rtl`` check was stopped by the system for lack of memory while another
sign-off run shared the machine. That base was then rebuilt, and the ECO
and its sign-off above were made again on it.

The repair step has not run on the real base, since nothing failed there.
The clock-tree figures of the project's clock check (``make
clock-report``) were not made for the ECO, since no clock cell changed.
