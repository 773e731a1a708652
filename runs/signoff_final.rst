Sign-off of the frozen RTL, base and ECO
========================================

1 RTL check out of memory
-------------------------

The first whole run on a clean machine stopped in the rtl check::

    ERROR rtl  0 of 1 items passed, 353 s
          error run: read_verilog: yosys exited with -9

The check reads the RTL with Yosys. Read module by module, the merge unit
alone passed 10 GB and the merge neighbours module took 97 s and 4.8 GB.
Its spatial entries were formed in one combinational block whose loop put
each neighbour's position into integer variables, so Yosys built a shifter
over the whole motion map for each of the 105 entries. Commit bdbeddc forms
every CU's entries with constant positions in a generate loop and selects
them by the CU in hand. The old and new module, synthesized, were proved
equal by the equivalence checker, and the bench passed unchanged.

==============================  =================  ==================
Yosys read of the RTL           Before (45efb1f)   After (bdbeddc)
==============================  =================  ==================
merge_neighbours alone          97 s, 4.8 GB       4.7 s, 0.1 GB
whole design                    killed at 27 GB    24 s, 1.1 GB
sign-off rtl check              not finished       7 of 7, 529 s
==============================  =================  ==================

2 Port buffer removed by the tree stage
---------------------------------------

The next whole run failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ms_rst_n

Placement had buffered ``ms_rst_n`` (``rebuffer9975``), and the tree
stage's timing repair removed that buffer, so the port met the reset
synchronizer's flops directly. Commit 16aabef sets the buffers that the
ports meet dont_touch right after the placement repair. The rebuilt base
kept the buffer, and setup slack moved from 0.46 to 0.47 ns.

3 Results
---------

The runs ``so-base3`` (base) and ``eco-signoff`` (ECO) read the layout of
commit 16aabef and its ECO. Each passed every check but two::

    SIGNOFF FAIL partition_engine (not signed off): 28 passed; failed: record; open: mutants
    setup_slack_ns=0.48352 hold_slack_ns=0.053564 power_mw=52.746 ir_drop_pct=0.089 drc_violations=0

The record check had no row in ``runs/signoff.csv``. The recording runs
``so-base4`` and ``eco-record`` wrote it from the same layouts. The
mutation check caught 24 of 30 in ``so-base3``, since the new module moved
the draw, and 25 of 30 in ``so-base4`` after directed picture 115 answered
the new survivor. The check needs 26, and the item stays open in
``signoff/pending``.

The recording run of the base ended::

    SIGNOFF OPEN partition_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

Its fault check planted a 30% decision budget and saw the sdc check fail.

The recording run of the ECO revision ended::

    SIGNOFF OPEN partition_engine_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
    disturbed_share=0.00057431

Its frozen check held the clock tree, logic, outline and ports to the base,
and its fault check saw the sdc check fail on the base's 40% decision budget.
