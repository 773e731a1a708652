Clock tree from the stock builder
=================================

1 Run
-----

The tree builder was run alone on the placed design, with clusters of 8,
a skew bound of 0.3 ns and buffers only, to see what the plan's own trunk
has to beat. The first probe timed both corners in one report, and the
SRAM clock pins appeared 1.3 ns ahead of the registers. That figure set
the fast corner's earliest macro pin against the slow corner's latest
register, so it was wrong. The clock check (``scripts/clock_report.tcl``)
was written to measure each corner on its own, and the probe was repeated
on the netlist now in the tree (40,398 cells).

2 Result
--------

The stock tree meets both limits of the specification, as the table shows.
The builder put the nine SRAMs on a tree of their own, clocked about
0.3 ns ahead of the latest register.

=========  ======  =========  ==============  ==================
Clock      Corner  Skew (ns)  Insertion (ns)  SRAM pins (ns)
=========  ======  =========  ==============  ==================
clk        slow    0.324      2.080           1.756 to 1.856
clk        fast    0.166      0.991           0.824 to 0.936
ms_clk     slow    0.037      1.444
ms_clk     fast    0.024      0.662
=========  ======  =========  ==============  ==================

The log line behind the skew::

    [INFO CTS-0901]  Latency 1756.2 - 2079.7 ps, skew 323.5 ps, largest slew at a register 101.9 ps

3 Decision
----------

The design review expected the stock tree to reach 2.6 to 3.1 ns, and it
reached 2.08 ns here. The plan's own trunk was still built, because it
balances the SRAMs with the flops at their pins and gives the lower skew
(see the record of the trunk). The stock tree stays the fallback should the
trunk's insertion delay, 0.3 ns higher, come close to the limit.

Timing was not repaired on this tree, and it was not routed.
