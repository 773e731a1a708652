Routing of the base revision
============================

1 First route
-------------

The tree of the four-way trunk was routed with global-route adjustments of
0.65 on Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5, signals on
Metal1 to Metal5 and clock nets above the registers on Metal3 to Metal5.

Global routing ended with no edge over its real capacity::

    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1353.6, 460.8) (1382.4, 489.6) um: 95% of what detailed routing can fill

Setup met on the global routes (0.31 ns), but hold at the SRAM inputs fell
to -0.33 ns, since the routes moved the chains of hold cells. The stage
repaired hold there (563 cells) and went on. Detailed routing cleared its
20,074 first-pass markers in one pass and ended with none. The router
bridged the 71 antenna violations it found with jumpers, and the fill
cells went in afterwards.

2 Fanout on the tap nets
------------------------

A short sign-off run (slack, electrical, clocks) failed on fanout::

    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clk_tap10/X 11 (at most 8), clk_tap4/X 11 (at most 8)

The builder held the leaves to the Liberty fanout limit of 8, but not the
top level of a tree that hangs from a net it was given. The limit is now
also set on the design before the tree is built, and no clock net drives
more than 8 pins.

3 Result
--------

The table compares the two routes, with extracted parasitics from the final
stage. Slacks are the worst of the functional mode.

===================================  ===============  ===============
Figure                               First route      Fanout limited
===================================  ===============  ===============
Setup slack, clk, slow               0.29 ns          0.35 ns
Setup slack, ms_clk, slow            3.88 ns          3.86 ns
Hold slack, fast                     0.05 ns          0.05 ns
Hold cells added at global route     563              506
Router markers, antenna violations   0, 0             0, 0
Sign-off electrical                  13 of 19         19 of 19
Design area, macros included         2,017,989 um2    2,017,173 um2
===================================  ===============  ===============

Sign-off's own extraction read 0.396 ns of setup and 0.048 ns of hold, within
50 ps of the flow's figures.

Of the 2,542 hold cells, about 1,070 are in the chains before the SRAM
inputs and the rest on flop inputs (846 data, 807 scan), which the 0.1 ns
margin and the tap-to-tap skew of about 0.2 ns call for.
