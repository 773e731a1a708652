==============================================================================
design_review.rst -- faults found in the plan and their cover
==============================================================================

1 Review
========

The plan was reviewed against the requirements before design work, by
readers who had no part in it. Each fault below was shown with a failing
case. A second set of cases (R2-1 to R2-5) came from a later reading of the
plan, and a third (R3-1 to R3-5) from a reading of the landed design. The table gives the case, its severity, the fix or the reason for none,
and the test or run that covers it. Runs are the testbench runs of
``design.json`` (``test=...``) and the flow's own checks.

2 Findings
==========

The findings of the first review are listed below.

=====  ========================================  ========  ==========================================  ==========================================
Item   Failing case                              Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
DR-1   Merge index taken on the same-depth       high      Phase 4 walks the coded CUs and builds      Directed CTU in case ``directed``; list
       hypothesis decodes to other motion when             each list again from the final motion;      rebuild checker on every run
       the tree mixes depths                               recode to AMVP 2Nx2N where absent
DR-2   Bottom-right temporal position in the     high      Six collocated words per CTU, scaled to     Directed CTU (CU16 1 takes word 6);
       CTU to the right never delivered; no                reference 0 by the fabric                   right picture edge in case ``edges``
       scaling field
DR-3   All five list entries matched inside      high      Canonical indices inside the CTU; only the  Assertion in the merge unit (7 cycles
       the slot; decision at edge 9                        entry from CU i-1 on the loop               per CU); ``FIGURE cycles_per_ctu``
DR-4   Configuration for the next picture        high      Configuration latched with each header,     Run ``test=configs``
       applied to CTUs still in the pipeline               travels with the CTU to phase 4
DR-5   A two-PU CU needs 67 bits                 medium    One word per PU, header marks words         Directed CTU with every CU8 at 2NxN
                                                           and CUs
DR-6   Registered ``dec_ready`` sends a word     high      ``dec_ready`` drives the load enable        Run ``test=backpressure``, exactly-once
       twice                                               through logic                               scoreboard on every run
DR-7   Motion line above-left overwritten        high      Entry 8c-1 passed in a register; phase 4    Run ``test=long`` (490 cycles per CTU,
       when input is slow                                  never waits for the next CTU                three rows, input ends)
DR-8   Core reset alone shifts the SAD stream    high      Framing in the ``ms_clk`` domain; realign   Run ``test=core_reset`` (swept beat
                                                           to the first CTU after the release          offsets)
DR-9   Reset race passes a stale FIFO word       high      Both FIFO sides cleared, each released by   Run ``test=ms_reset`` (last ten beats,
                                                           its own synchronizer                        random phase); crossings check
DR-10  Motion-search reset keeps a CTU           high      A CTU is complete only with beats, header   Run ``test=ms_reset`` (SADs ahead of
       without its commands                                and entries; incomplete ones discarded      commands and the reverse)
DR-11  Channel between bank columns closed       medium    Channel of at least 160 um held by a soft   Floorplan check; global route overflow
                                                           blockage                                    in the channel
DR-12  Hold into the SRAM inputs                 medium    Delay cells budgeted in a 15 um strip       Hold at both corners after the tree
                                                           along each pin edge
DR-13  Clock insertion delay over the die        medium    ``clk`` near the middle of the south edge,  Clock script: latency per domain
                                                           trunk built by script
DR-14  Locked limits looser than the             medium    None: the cells figure is a ceiling; the    Cell count in every synthesis record;
       requirements                                        budgets are in each revision's              clock script in CI
                                                           configuration
=====  ========================================  ========  ==========================================  ==========================================

3 Second reading
================

The cases of the second reading are listed below.

=====  ========================================  ========  ==========================================  ==========================================
Item   Failing case                              Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R2-1   Receiver that waits for ``dec_valid``     high      Load enable ``dec_ready | ~dec_valid``      Run ``test=stalls`` with a receiver that
       before raising ``dec_ready`` hangs                                                              raises ready after valid
R2-2   A reset of one domain clears flops that   high      The other domain's reset is synchronized    Runs ``test=core_reset``,
       the other domain samples                            and applied as a synchronous clear          ``test=ms_reset``; crossings check
R2-3   Collocated stream cannot realign after    high      Seven-word group with a tag (position and   Runs ``test=ms_reset``,
       a reset discards CTUs                               picture); groups with another tag dropped   ``test=core_reset``
R2-4   Partial bottom CTU row of a 1080-line     high      Picture height in the configuration;        Case ``edges`` (height8 mod 4 = 1, 2, 3)
       picture coded as full CTUs                          forced splits, outside CUs not coded
R2-5   Configuration sent after a core reset is  medium    Configuration packets are never dropped     Run ``test=core_reset`` (packet right
       dropped by the realignment                          by the realignment                          before the first accepted CTU)
=====  ========================================  ========  ==========================================  ==========================================

4 Third reading
===============

The findings of the reading of the landed design are listed below. They
concern the documents and the layout's evidence, not the function.

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R3-1   DR-7 named a run ``test=paced`` that the  low       DR-7 names ``test=long``; every cover in    Runs of ``design.json`` (11), read against
       bench does not have                                 this table and in the testbench notes       both tables
                                                           names a run of ``design.json``
R3-2   The README's figures came from several    low       Every figure comes from the release run     README section 2, run record of release
       runs and stages                                     of ``make signoff`` or from an own script   1.2, sections 7 and 8
                                                           in that run
R3-3   The layout picture labelled two macros    low       ``make doc-pictures`` labels every macro    ``doc/layout.png``,
       and none by instance                                by instance and marks the keep-out, pin     ``doc/layout_eco.png``
                                                           groups, lane band and bank channel
R3-4   The collocated input registers lie far    medium    Placement and reason stated in the          ``make col-paths``, ``make
       from both revisions' ``col_`` pins                  specification (section 7.3), wire length    eco-col-paths``; sign-off port budgets
                                                           and slack given for both revisions
R3-5   The ECO revision's open item repeated     low       Both open items give the same figure from   ``signoff/pending``, testbench notes
       the base's reasoning                                the same run                                sections 10 and 13
=====  ========================================  ========  ==========================================  ==========================================

5 Fourth reading
================

The findings of the reading of release 1.0 are listed below.

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R4-1   The 1.0 release runs read an earlier      low       The 1.1 release runs read the committed     Run record of release 1.1, section 3,
       wording of the mutation row, which said             rows, and the run record quotes each row    against ``signoff/pending``
       all five survivors were covered                     as the report printed it
R4-2   The mutation row named only the proofs'   medium    The row says from the mutation log which    ``signoff/pending``; testbench notes,
       time limit as the check's part; no                  survivors stay for the check's reasons      sections 10 and 11; ``make
       simulation of survivors 19 and 24 under             (12, 24, 25) and which for the project's    mutant-probes`` (with its fault target)
       stalls had been run                                 own (3, 19); survivors 19 and 24 were
                                                           simulated in a miter with stalls and not
                                                           found (listed, not settled)
R4-3   Counts disagreed: cells 40,248 and        low       One figure each, saying what it counts:     Specification, sections 6.1 and 7.1;
       40,257, utilization 55.2% and 58.4%,                40,248 standard cells and 9 macros; the     floorplan check; ``make hold-cells``
       hold cells 2,542, 1,070 + 846 + 807                 layout's utilization over the core, as
       and 1,843                                           sign-off counts it; hold cells by the
                                                           rule of ``scripts/hold_cells.tcl``
=====  ========================================  ========  ==========================================  ==========================================

6 Fifth reading
===============

The findings of the reading of release 1.1 are listed below.

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R5-1   Survivors 3 (collocated word 4 enable)    medium    Unit proofs of each survivor against the    ``make mutant-proofs`` and
       and 19 (merge-cost port A hold bit 10)              RTL, with the use each relies on proved     ``mutant-proofs-fault``; testbench
       rested on a reading of the RTL                      as an assertion on the reading unit or      notes, section 10.1; ``signoff/pending``
                                                           the top: 3 is unobservable for every
                                                           input sequence, 19 with ``scan_en`` at 0.
                                                           With ``scan_en`` toggling, 19 is listed
                                                           as open; no sequence showed either
                                                           survivor at a port, so no test was added
R5-2   No worst paths were given for 1.1         low       The three worst setup paths per clock at    Run record of release 1.2, section 4;
                                                           slow and hold paths at fast, with what      ``scripts/worst_paths.py``
                                                           limits each and what would move them,
                                                           from the release build's sign-off reports
                                                           of all four configurations
R5-3   The release runs' DRC ran 590 rules and   low       The 272 rules that differ are the kit's     Run record of release 1.2, section 5
       the ordinary runs 862                               extra set, which the sign-off command
                                                           leaves out of a release of over 10,000
                                                           cells; many apply here, and the ordinary
                                                           runs of the same GDS ran them clean
=====  ========================================  ========  ==========================================  ==========================================

7 Sixth reading
===============

The findings of the reading of release 1.2 are listed below.

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R6-1   A1's chained flag was tested only at its  medium    A case made by the model in which the       ``tests/cases/chain_break``; run 12 of
       two easy values: every CTU of the cases             chain breaks four times without a reset     every design file's bench;
       was chained, so a flag wrong only when              (a CTU missing inside a row and at a row    ``make chain-break`` on A0, A1 and the
       the chain breaks mid-stream passed                  end, a new picture inside a row and at a    133 MHz grade, and ``make
                                                           row start); the CTUs after each break are   chain-break-fault``, which four faulty
                                                           expected unchained, with bit 27 at 0        flags must fail on bit 27; testbench
                                                                                                       notes, section 12.3
R6-2   The release commit of 1.2 was older than  low       The release commit of 1.3 is the last       Run record of release 1.3, which quotes
       the proofs and the pending rows'                    commit that changes an input of the         each pending row as the report printed it
       wording, so the release runs printed an             release runs; only documents follow it
       earlier wording
R6-3   The A1 pictures' key showed Metal4 and    low       Shapes that differ from A0 are drawn in     ``make doc-a1-pictures``, which passes the
       Via3 on changed nets, which A1 does not             full colour, kept shapes faint, and the     A1 masks; ``make a1-picture-fault``
       change                                              key lists the changed layers apart; the
                                                           picture script fails on a changed shape
                                                           outside the revision's masks
=====  ========================================  ========  ==========================================  ==========================================

8 Review of the 20-candidate derivative
=======================================

The derivative's plan (specification, section 14) was given, with the
requirements and the derivative's limits only, to a reader who had no part
in it, who worked the outline, pins, memory map, timing budgets and clock
plan through it. Three findings (DR-15 to DR-17) had been made on the plan
before it was written into the specification. The findings are listed
below; runs are those of the derivative's run record.

=======  ========================================  ========  ==========================================  ==========================================
Item     Finding                                   Severity  Fix                                         Cover
=======  ========================================  ========  ==========================================  ==========================================
DR-15    The 512x32 two-port macro gives its read  high      A clock plan of the derivative's own for    Run record of the derivative, sections 3
         data 1.30 ns later than the 256x32 one              the banks (own tap, earlier macro clock,    and 4: bank reads +0.51 ns at the first
         (6.555 against 5.255 ns at slow), so                later capture registers), or a read-        placement, +0.69 to +0.84 ns routed with
         the block's bank reads of 1.26 to                   capture stage; measured, the block's plan   the block's plan (run 2), +0.49 ns with
         1.54 ns would fall to about -0.1 ns                 already closes, the own plan was tried and  the own plan (run 3); sign-off setup at
                                                             lost 0.2 ns, and no stage was added         slow; workload 384 cycles per CTU
DR-16    The size check allows 1.5 times the       medium    None: the limit is twice the plan, as the   Run record of the derivative, section 2:
         locked ``cells``, so 126,000 cells                  block's; the plan of 42,000 is held by the  43,840 cells (42,045 without buffers and
         would pass against a plan of 42,000                 project's own count at each synthesis       ties) against 42,000, by unit; ``make
                                                                                                         c20-checks``
DR-17    The new locked limits file changes what   low       ``--release`` on all seven configurations   Run record of release 1.4, fourteen
         every lock check compares, so the 1.3               at 1.4, with time and memory planned        verdicts
         release runs do not stand for 1.4
C20-R1   The plan as first written hung each       high      The own bank plan was not kept (run 3),     Routed clock check of run 2: ``clk`` skew
         bank and its capture registers on its               and the block's plan of section 6.1 with    0.555 ns, insertion 2.488 ns at slow;
         tap and clocked those registers later,              its 0.40 ns budget stands, under which the  sign-off's clocks check
         at a 0.40 ns budget; the grade's drift              capture registers keep their tree places
         of 0.20 ns under that plan would take
         skew to the 0.6 ns limit
C20-R2   The bank-read sum of the plan leaves out  medium    The plan gives the routed path's own        Specification, section 14.5; ``make
         wire, load, clock slew and variation;               figures (6.922 + 0.198 + 0.325 + 0.25 =     macro-clock`` on run 2; sign-off setup
         moved onto the block's layout, banks 1              7.695 ns) and the measured offsets          at slow
         to 3 would read -0.08 to -0.11 ns
C20-R3   A read-capture stage of the derivative's  medium    None needed: no stage was added, and the    ``make rtl-c20-check`` (and its fault) in
         own would leave A1's file set and add               derivative's RTL is A1's with the           CI
         about 10,450 um2, near the die window's             parameter alone changed
         top
C20-R4   Each bank's nearest tap centre falls      low       None: tap buffers are legalized to free     Sign-off placement check; clock check of
         inside that bank (bank 2's 188 um from              sites and the SRAM's clock buffer hangs     run 2
         a legal site)                                       on the ungated net nearest its target
                                                             within 500 um
C20-R5   Stacked macros stand 2.41 and 2.60 um     low       None: the gap is the block's stack gap of   Sign-off DRC and placement checks on the
         apart, less than a row, with no halo                2.52 um (less row snapping) for the         derivative
         stated between them                                 n-well rule, and the rows are cut there
C20-R6   The plan names hold at slow and fast      low       Hold is timed and repaired at all three     Sign-off slack check at slow, typical and
         only; the requirements ask for typical              corners as in the block                     fast; run 2 hold +0.14, +0.08 and +0.03 ns
         too
C20-R7   Capture registers clocked later are not   low       Moot: the later capture registers were not  Run record of the derivative, run 3
         budgeted for setup into the lanes or                kept
         hold at their inputs
=======  ========================================  ========  ==========================================  ==========================================

The reader found sound: the outline by the rule (2534.9 x 1810.6 um,
4.590 mm2 at 52.8%), macro fit and pin edges, every port group at the
1.68 um pitch, the memory map (320 of 512 grid-bank words, 80 of 256
strip-store words, five-bit candidate fields) and the cycle budget. Left
unchecked by the reading: insertion delay of the larger tree, IR drop, the
matcher's timing and the channel's routing, which the layout runs measure.

9 Seventh reading
=================

The findings of the reading of release 1.3 are listed below.

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R7-1   The README had grown to about 500 lines,  low       The README holds the design, one picture,   README; run records of releases 1.0 to
       with eight pictures and every release's             the status, one targets table with a        1.3 and of the 133 MHz grade
       tables and build accounts                           column per layout of the latest release,
                                                           the commands and the tools; the history
                                                           moved to the run records
R7-2   ``make signoff`` from a clean checkout    medium    Each proof has 2,400 s by default, and the  Run record of release 1.4, section 1:
       of 1.3 stopped twice on survivor 19's               README gives two sign-off targets at a      not fixed. The 1.4 build stopped again on
       900 s proof bound, and one run was                  time by the measured memory of a run. The   survivor 19's use proof, past 2,400 s at
       killed for memory with three at once                proof's time depends on the prover's time   20 candidates and on A0, while CI proved
                                                           slices, so a bound cannot make it           the same model in 421 s; open in 1.4,
                                                           reproducible; one proof per assertion is    fixed in 1.5 by R8-1 and R8-2 (section
                                                           the next fix                                10)
R7-3   The 133 MHz grade's rows of the record    low       The derivative's rows are written by the    ``runs/signoff.csv``; README, section 1;
       were copied by hand from working runs               record option; the README names the rows    fixed in 1.5 by R8-5 (section 10)
                                                           that were copied and their runs
=====  ========================================  ========  ==========================================  ==========================================

10 Eighth reading
=================

The findings of the reading of release 1.4 are listed below, R8-1 to R8-5;
R8-6 to R8-8 were found by the first build of release 1.5 (commit
bffe301).

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R8-1   A proof's verdict depended on the         high      Every own proof runs ``scorr`` and then     Testbench notes, section 10.2: three runs
       prover's time slices, and the release               ``pdr`` without the anytime schedule, so    of each proof alone and three under two
       build stopped on it                                 that nothing in the prover is timed; each   sign-off runs, with one course digest per
                                                           proof's bound is at least twice its         proof and file set; the proofs of the
                                                           longest time under the build's load, in     release 1.5 build (run record of release
                                                           its ``.sby``                                1.5, section 2)
R8-2   The first failed own check stopped every  high      ``make signoff`` runs the layouts, then     ``scripts/build_driver.py``; run record
       sign-off run of the build                           the sign-off runs, the own checks and the   of release 1.5, sections 1 and 2
                                                           proofs as three ``make -k`` streams; a
                                                           sign-off run waits only on the files that
                                                           it reads, and the build's last lines name
                                                           every failed target, proof and verdict
R8-3   Only two of the seven ordinary runs of    medium    One build from a clean clone makes all      Open: the release build of 1.5 is not yet
       1.4 were made, both by hand, and the                seven ordinary and seven release runs;      made. The README's columns now name the
       README's columns name runs of older                 the README's columns name its runs          seven ordinary runs of the framing
       builds                                                                                          repair's working build (run record
                                                                                                       "Framing repair", section 4)
R8-4   The A1 and grade rows cite proofs run on  medium    ``make a1-mutant-proofs`` and ``make        ``signoff/pending``; testbench notes,
       another file set or outside ``make``                grade-133-mutant-proofs`` run the cited     section 10.2; run record of release 1.5,
                                                           proofs on each file set, and ``make         section 2
                                                           signoff`` runs them
R8-5   The 133 MHz grade's rows of the record    low       The grade's ordinary runs in ``make         Fixed: the grade's ordinary runs of the
       were copied by hand                                 signoff`` write their rows with the record  framing repair's build wrote its rows
                                                           option, as every run of that target does    with the record option (run record
                                                                                                       "Framing repair", section 4)
R8-6   The fault targets of the layout checks    medium    ``layout_script`` runs them through         The derivative's and the grade's faults,
       ran the block's settings on the grade               ``flow/grade.tcl`` as ``run_layout`` does;  each failing as it must (run record of
       and the derivative; the derivative's                found by the first keep-going build         release 1.5, section 2)
       SRAM clock fault stopped on a Tcl error
R8-7   Seven ordinary runs with the kit's extra  high      The configurations leave the extra rules    Run record of release 1.5, section 3
       DRC rules (about 25 minutes each) and               out, as at a release, whose bar never held
       seven release runs, two at a time, do               them; they passed on these layouts in
       not fit five and a half hours                       earlier ordinary runs
R8-8   ``--output-sync=line`` held each          low       The streams run without output sync         Run record of release 1.5, section 1
       sign-off run's and proof set's output
       to its end, so the build's timeline
       was wrong
=====  ========================================  ========  ==========================================  ==========================================

11 Framing repair
=================

The findings below were made in the working build of the framing repair
(run record "Framing repair"). R9-1 was found on the RTL, the others by the
build's own checks, its sign-off runs and CI on a clean clone.

=====  ========================================  ========  ==========================================  ==========================================
Item   Finding                                   Severity  Fix                                         Cover
=====  ========================================  ========  ==========================================  ==========================================
R9-1   The command stream's CTU number counted   high      A header counts as a new CTU only where no  ``core_reset`` run: ten pulses of ``rst_n``
       every header, also one that abandons an             group is open; one that abandons a group    after abandoned groups of 0 and N-1
       incomplete group, so after ``rst_n``                takes its place in the count, the skip and  entries, streams level and skewed and a
       alone each CTU was decided on a later               the pass decision; the interface, section   group open at the reset, failing before
       CTU's SAD grids, one block per group                4, numbers the command stream by its        the fix on A0, A1 and the derivative
       abandoned since ``ms_rst_n``                        groups                                      (testbench notes, sections 2 and 3)
R9-2   The scan chains' cut after the clock      high      The tail is the input of the buffer         The derivative's equivalence in sign-off;
       tree rewired the input of a buffer on               nearest the flop whose path to              its own scan shift of the routed netlist
       the path to ``scan_out`` that also fed              ``scan_out`` feeds nothing else, with an    (run record "Framing repair", section 3)
       functional loads, so three registers of             even number of inversions left out
       the derivative took another register's
       output
R9-3   The scan shift of the routed netlist      medium    The routed and ECO shifts read the          The grade's ``scan-sim-final`` and
       took the chains' lengths from the                   clock-tree stage's report                   ``eco-scan-sim``, with their faults
       placement, although the clock-tree
       stage cuts them again; it failed two
       working chains of the 133 MHz grade
R9-4   The A1 change found the A0 logic by       medium    Every net comes from register pins and      ``make a1-layers``, ``eco-a1-layers``,
       synthesized net names, which a new                  from the structure of the register's next   ``a1-paths``; sign-off's frozen and
       synthesis renumbers and repair inverts;             state; the nets that the change does not    equivalence checks of both A1
       once moved to register pins, its routes             touch are kept from both routers while it
       changed Via3 and Via4 cuts of nets far              routes
       from the change
R9-5   The placement's floorplan check counted   low       On the placement, a top-up spare flop with  ``make check-floorplan`` on the grade's
       the spare flops that the top-up adds                an open scan input counts as waiting; the   and the derivative's placements (two and
       after legalization, which join the                  final check holds every flop on the chains  one waiting), and every final floorplan
       chains after the tree, as missing, and                                                          check
       failed the grade's placement in CI
=====  ========================================  ========  ==========================================  ==========================================
