Metal-only revision A1
======================

1 Runs
------

Each attempt ran the A1 stage (``metal/a1.tcl`` of the time) on the routed
A0 base of release 1.2 in the working tree on 2026-12-24, at 8 threads, and
compared its DEF with A0's by ``scripts/metal_layers.py``. The patch itself
(the four spares of cluster 28 and their connections) was the same in every
attempt; only the routing changed.

===  ===========================================  ============  ==========  ==============================  ====
Run  Routing                                      Markers left  Nets moved  Layers that differ              Kept
===  ===========================================  ============  ==========  ==============================  ====
1    detailed_route limited to Metal1 to Metal3   1,104,941     all         all                             no
2    no limit; no Liberty or SDC in the session   10 opens      6           Metal1 to Metal4, Via1 to Via3  no
3    as 2 with Liberty and the SDC read, edits    0             12          Metal1 to Metal5, Via1 to Via4  no
     after -start_incremental, Metal4 and Metal5
     adjusted to 1.0
4    as 3, nets that only gain a pin keep their   0             13          Metal1 to Metal3, Via1, Via2    yes
     wires, global route on Metal1 to Metal3
5    as 4 on Metal1 and Metal2                    0             474         Metal1 to Metal5, Via1 to Via4  no
===  ===========================================  ============  ==========  ==============================  ====

2 What each run showed
----------------------

1. The router's bottom and top layer options hold for every net of the
   design, not for the changed ones: all of A0's routing went down to
   Metal1 to Metal3 and over a million markers were left. The limit belongs
   to the global route of the changed nets.
2. The changed nets came out of the router with no wire (10 opens), and the
   nets that lost pins lost their old wires: six nets differed, by removed
   shapes only. The runs in between (edits moved after
   ``global_route -start_incremental``, layer adjustments) wrote the same
   DEF byte for byte.
3. With the session set up as the ECO stage sets it up (both corners'
   Liberty, the revision's SDC with the built tree), the changed nets were
   routed and the router closed. The new routes took Metal4 and Metal5
   (the adjustments did not hold them off), and whole-net routing of
   ``_02041_`` removed its Metal4 shapes: nine masks changed.
4. Nets that only gain a pin (``_02012_``, ``_02041_``, the chaining
   register's output) keep their wires and get a branch; nets that lose one
   (``_02206_`` at the register's D, the cluster's two tie nets) are routed
   again whole; the global route of the changed nets is held to Metal1 to
   Metal3. The router closed with no marker, 13 nets differ, three of them
   neighbours moved on the same layers, and only Metal1, Via1, Metal2, Via2
   and Metal3 differ from A0.
5. Metal1 and Metal2 alone left too little room: the router took 474 nets
   apart, reached Metal5 and its antenna repair added diodes and replaced
   fillers, which a metal-only revision can't have.

3 Kept
------

Run 4, for both revisions. The ECO revision's A1 gives the same spares,
nets, layers and slacks as the base's (``make eco-a1-layers``,
``make eco-a1-paths``). Sign-off's frozen check against A0 passed its 15
items (base layers, placement, clock tree, ports, pins, pin order, outline,
and Metal4 to TopMetal2 with their vias unchanged) with 0 cells added,
removed, resized or moved and 13 nets rerouted, on the A1 base in a frozen
and goals run (build/signoff/a1-frozen, 2026-12-24) and in the whole
sign-off runs of release 1.2 (run record of release 1.2, section 2).
