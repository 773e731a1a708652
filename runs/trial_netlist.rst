Trial netlist and candidate count
=================================

1 Synthesis
-----------

The whole RTL was synthesized with the flow's script at two candidate
counts (commit 45efb1f, and its copy with ``CANDIDATES`` = 12). Slacks are
the synthesis tool's own, by ideal clocks and fan-out wires, before repair::

    CANDIDATES = 16   cells 41281   registers 12160   area 1692843   worst slack -1.3451
    CANDIDATES = 12   cells 40398   registers 11634   area 1661345   worst slack -1.0550

The count moves by 2% over the allowed range, because most cells sit in the
145 PU minima, the merge unit's stores and the FIFOs, which do not scale
with the candidates. 12 is the value nearest the planned 31,000 cells and
was set in commit e4a06ff. The count stays 30% over the estimate. By unit,
at 16 candidates, the PU comparators took 12,829 cells (9,000 planned) and
the merge unit 13,537 (6,500 planned), mostly in the 145 running minima
with their input muxes and in the merge unit's table copy, decision store
and collocated buffer. Nothing was padded or cut.

2 Placement
-----------

The 12-candidate netlist of commit e4a06ff was placed with the flow of
commit 0579f2e on the floorplan of the specification
(die 2291.5 x 1636.7 um, keep-out 458.4 um, utilization 52.8% by the
floorplan's rule), with scan flops, clock gates, 5% OCV, the stated
uncertainties and ideal clocks. The worst paths per clock were::

    clk     u_grid_bank3.b_rdata[16] -> u_sad_tree.u_right_lane.right_total_q[12]   0.46 ns (MET)
    ms_clk  scan_in[6] -> u_front_end.u_framer.sad_data_q[0]                        3.32 ns (MET)

Both clocks met at the first placement, so no path was moved in the RTL for
timing. The worst ``clk`` paths start at the SRAMs' read-capture flops, which
sit at the macro pins, and end in the first adder stage of the lanes and the
merge costs. Hold stood at -0.69 ns before the clock tree, at the SRAM
inputs.
