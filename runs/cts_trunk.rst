Clock trunk and leaf trees of clk
=================================

1 Runs
------

Three versions of the trunk were built on the placed design (41,912 cells,
the RTL then in the tree). Every version takes the SRAM clock pins off clk
before the tree and hangs them on the register tree afterwards.

2 One builder call over the taps
--------------------------------

A binary H-tree of 16 taps was built by script, each sink was moved to its
nearest tap, and one ``clock_tree_synthesis -clk_nets`` call got the tap
nets, the nets behind the 165 clock gates and ms_clk. Each net got a tree
of its own, and no gated tree was balanced against its tap::

    [WARNING CTS-0928] By the timer the registers of clk lie 1927.7 ps apart

The trees behind the gates are therefore built first, in a call of their
own, and the tap trees then see the delay behind each gate.

3 Gated trees first
-------------------

Each tap tree was then balanced within itself (4 to 108 ps), but the taps
lay from 0.38 to 1.33 ns apart, because their loads range from 76 to 1,956
sinks. The binary trunk itself took seven buf_16 stages, 1.31 ns from the
pin to a tap. At the slow corner clk spread from 1.23 to 2.62 ns, derates
included.

The fix had two parts. The trunk now splits in four at each level, which
leaves four stages from the pin to a tap, and each early tap gets buffers
in front of it until its mean arrival is within one buffer of the latest
tap's. The pad buffers are measured after the first round (0.123 ns each)
and the rounds stop when none is added.

4 Four-way trunk with tap pads
------------------------------

The clock check on the result, with placement estimates, is given below
beside the binary trunk. The binary trunk's figures come from the timer's
latency report, early against late with the derates, and the four-way
trunk's from the clock check, at the midpoint of early and late.

=====================================  ===============  ================
Figure at the slow corner              Binary, 16 taps  Four-way, padded
=====================================  ===============  ================
clk skew, every register and SRAM pin  1.39 ns          0.241 ns
clk insertion delay                    2.62 ns          2.422 ns
SRAM clock pins                        hung later       2.277 to 2.366 ns
Pad buffers                            none             61
=====================================  ===============  ================

After the tree, hold at the SRAM inputs stood at -0.87 ns (the kit's SRAMs
ask for about 0.95 ns at the slow corner). Repair with a hold margin of
0.1 ns added 1,860 hold cells, and setup stayed met (0.19 ns before and
0.35 ns after, on estimates).

5 Open
------

The insertion delay is set by the deepest gated branch, the active copy of
the candidate table (853 flops over 1.6 by 1.0 mm behind one gate). Hanging
that gate from a trunk level above its tap would take about one stage off
every tap. This was not tried.
