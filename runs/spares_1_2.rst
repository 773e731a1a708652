Spare cells of release 1.2
==========================

1 Runs
------

Each attempt was built from the unchanged floorplan through placement (with
the spares), the clock stage, routing and the final views, in the working
tree on 2026-12-24 at 8 threads, on top of commit b6b861c's flow with the
spare script of the time. Power comes from ``signoff run --only`` with the
power check (workload, typical), setup and hold from the slack check, hold
cells from ``make hold-cells`` and the spare figures from ``make spares``.
Release 1.1 had 49.06 mW (11.52 mW in the clock network), +0.759 ns of
setup on ``clk`` and 1,114 hold cells.

======================  ========  =====  =========  =========  =========  =========  ========  ==========
Attempt                 Clusters  Flops  Area, um2  Power, mW  Clock, mW  Setup, ns  Hold, ns  Hold cells
======================  ========  =====  =========  =========  =========  =========  ========  ==========
170 um, flops in reach  84        104    17,425     50.15      12.09      +0.822     +0.022    1,213
185 um, greedy cover    74        69     13,813     48.96      11.04      +0.699     +0.045    1,117
======================  ========  =====  =========  =========  =========  =========  ========  ==========

2 The first plan missed the power target
----------------------------------------

With a flop of each domain in every cluster that had a register of that
domain within 170 um, 104 spare flops hung on ungated clocks. Against 1.1
the sequential power rose by 0.52 mW and the clock network by 0.57 mW,
about 10 uW for each spare flop with its share of the tree, which took the
workload to 50.15 mW, over the 50.0 mW target. The logic spares cost
nothing measurable, since their inputs are tied.

Fix: the lattice pitch went to 185 um, which still leaves 15 um for the
moves of legalization and repair within the 200 um reach, and the flops were
given by a greedy cover of each domain's registers rather than to every
cluster in reach. That left 69 flops (56 on ``clk``, 13 on ``ms_clk``) and
took the power to 48.96 mW, 0.10 mW under 1.1, since the tree of this
placement came out 0.48 mW lighter in the clock network.

3 The check's first reading of the flops
----------------------------------------

The first runs of the spare check failed reach (87 and then 46 registers
beyond 200 um, up to 281 um, all in the motion-search command FIFO in the
channel between grid banks 0 and 1). The check had also failed intact on
four spare flops whose output "drove" a cell: hold repair and the scan
order put inverter pairs and buffers on their scan path, and the check
followed buffers and delay cells only, so those clusters were not whole and
their registers had no flop of their domain near. The check now follows
inverters as well; reach then passed with the farthest register at
180.1 um.

While this was read, a flop aim of 160 um was tried for the cover, on the
guess that the FIFO registers had moved in legalization: it needed 142
clusters (73 for lone registers) and 122 flops, and was dropped. A top-up
after legalization stays in the flow as a guard (a register left beyond
185 um of a flop of its domain gives the nearest cluster one); it added no
flop in release 1.2.

4 Kept
------

The second row: 74 clusters, 1,165 cells, 13,813 um2 (1.19% of the
standard-cell area), farthest register 180.1 um from a whole cluster of its
domain. The sign-off figures of release 1.2 are in the run record of
release 1.2, section 7.
