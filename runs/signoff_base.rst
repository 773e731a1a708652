Sign-off of the routed base
===========================

1 Run
-----

The sign-off command ran once, whole, on the routed base with the fanout
limit (the netlist of 1772ceb, 40,398 cells after synthesis), from a
configuration in the build folder that includes the locked limits and
otherwise matches the project's base configuration. It read the
synthesized netlist, the final DEF and the merged GDS.

2 Result
--------

The table lists each check by group. The run ended after 81 minutes in the
rtl check, when the system stopped it for lack of memory (38.8 GB) while a
second sign-off run on a fixed layout had been started beside it. The
checks after rtl (levels, goals, faults, record) did not run, and the
verdict line was not written.

==========  =====================================================  ==========================================
Group       Passed                                                 Failed or not run
==========  =====================================================  ==========================================
project     lock                                                   record, faults, goals, levels: not run
function    design, size, bench, coverage, gatesim                 mutants: 25 of 30 caught (83.3 %, at least 85)
logic       equiv                                                  structure, crossings; rtl: not finished
timing      parasitics, corners, slack, clocks, electrical,
            constrained, sdc, exceptions
layout      placement, antenna, grid, routing, macros, power, ir
decks       lvs                                                    drc: NW.b1, 366 markers
==========  =====================================================  ==========================================

The failing items, by owner:

- structure: 43 unread inputs (``cmd_data[52]`` onwards) not listed under
  ``[[allow]]``. These are RTL or configuration items.
- crossings: 1,238 crossings in six groups with no ``[[crossing]]`` entry
  (the Gray pointers, both reset synchronizers, the reset states sent across,
  and the FIFO words into ``grid_wr_data`` and ``word_q``). The configuration
  needs the entries with their reasons.
- mutants: survivors in ``output_stage.v``, ``stream_framer.v``,
  ``sram_2p.v``, ``partition_engine.v`` and ``front_end.v``. These are for the
  testbench.
- drc: NW.b1 between the stacked SRAMs, a layout fault. The stack gap was
  widened (see the record of the p-well gap), and ``--only drc`` on the
  rebuilt layout then passed (3 of 3 items, 1,933 s).

Figures of the run::

    setup_slack_ns=0.396 hold_slack_ns=0.047544 die_area_um2=3.7506e+06 core_area_um2=3.6661e+06
    cell_area_um2=1.2045e+06 wire_length_um=3.6505e+06 timed_endpoints=49773

3 Not checked
-------------

The rtl check was not run again on the rebuilt layout, because two other
sign-off runs were using most of the memory at that time, and the other
checks were not repeated on it. The synthesized netlist is the same file in
both layouts, so equiv, structure and crossings do not change, but slack
and the layout checks were measured only by the flow on the rebuilt
layout.
