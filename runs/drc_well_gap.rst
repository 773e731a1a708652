P-well between the stacked SRAMs
================================

1 Failure
---------

The first whole sign-off run on the routed base failed one rule of the
kit's deck, 366 times::

    fail rule/NW.b1: 366 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
         at (1588.24, 1090.59) in partition_engine, (1398.18, 1090.59) in partition_engine ...

Every marker lies in the strip from y = 1090.01 to 1091.16 um, between the
column strip store and bank 2 and between the merge-cost table and bank 3.
The n-well of each of these SRAMs fills its whole outline (0.225 um beyond
it at the bottom edge), so the gap of the stacked pairs, set at 1.26 um and
snapped to 1.15 um, was also the p-well between the two n-wells.

2 Fix
-----

The stack gap of the floorplan settings is now 2.52 um, which leaves at
least 2.1 um after snapping to the rows. The table gives the figures before
and after, from the same RTL.

==================================  ==============  ==============
Figure                              Gap 1.26 um     Gap 2.52 um
==================================  ==============  ==============
Gap of each stacked pair            1.15, 1.16 um   2.41, 2.42 um
Setup slack, clk, slow, extracted   0.35 ns         0.25 ns
Hold slack, fast, extracted         0.05 ns         0.06 ns
clk skew and insertion, slow        0.239, 2.226    0.285, 2.176
Router markers, antenna violations  0, 0            0, 0
Design area, macros included        2,017,173 um2   2,017,650 um2
==================================  ==============  ==============

The change moves both lower macros down by 1.26 um, and the placement and
tree differ from there on. In both layouts the worst setup path is a read of
the merge-cost table into a capture flop at its pins, with 6.9 ns from the
SRAM's clock to its data at the slow corner. The SRAM is clocked at 2.27 ns
in both, and the capture flop 0.11 ns earlier in the new tree, which is the
slack lost.
