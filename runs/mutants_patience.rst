==============================================================================
mutants_patience.rst -- run record, mutation check against the time-out scale
==============================================================================

1 Purpose
=========

The mutation check catches 25 of 30 mutants, where 26 are needed. Its
proofs did not settle the five survivors within their limits. The sign-off
configuration's top-level ``patience`` multiplies every time-out of the
sign-off command, so this attempt measured how long each survivor's proof
needs and whether a larger ``patience`` lets it finish.

2 Runs
======

All runs used the tree of commit 1a606d5 (RTL frozen at bdbeddc) and
``signoff run CONFIG --only mutants -j 4``. The configurations were scratch
copies of the base configuration with ``patience`` added, one including the
base configuration and one with the key written into a copy of it.

===============  ========  =======  ==========================================
Run              patience  Seconds  Proof limit in the proofs' command lines
===============  ========  =======  ==========================================
so-base4         (none)    974      ``prlimit --cpu=20`` (51), ``--cpu=22`` (9)
pat3             3         211      ``prlimit --cpu=20`` (51), ``--cpu=22`` (9)
pat10            10        211      ``prlimit --cpu=20`` (51), ``--cpu=22`` (9)
pat30            30        211      ``prlimit --cpu=20`` (51), ``--cpu=22`` (9)
patdirect        30        130      ``prlimit --cpu=20`` (51), ``--cpu=22`` (9)
===============  ========  =======  ==========================================

The proof limit is the same in every run, so ``patience`` does not reach the
mutation check's proofs in sign-off 1.6d. The frame limit of the first
prover (8 frames) does not change either. The mutants.csv lines of the five
survivors are the same before (so-base4) and after (pat3 to patdirect).

.. code-block:: text

   3,all,survived,,"rtl/collocated_buffer.v:97: u_merge.u_collocated.write0 stuck at 1 ..."
   12,all,survived,,rtl/neighbour_motion.v:105: u_merge.u_neighbour.previous_x is never reset
   19,all,survived,,"rtl/sram_2p.v:124: u_merge_cost.a_rdata[10] stuck at 0 ..."
   24,all,survived,,rtl/partition_engine.v:530: cost_b_en stuck at 1
   25,all,survived,,"rtl/front_end.v:177: '~read_busy' stuck at 1 ..."

3 Time a proof needs
====================

The proof inputs of a further run (pat30) were copied while it ran, and each
survivor's proof command was repeated without the CPU limit, under a wall
limit of 1,800 s, one proof to a core.

========  ==========  =====================================================
Mutant    CPU time    Outcome of the check's own prover
========  ==========  =====================================================
3         22.3 s      Miter output asserted in frame 6 (not equivalent in
                      the check's model, where SRAM instances are cut out
                      and their outputs are free)
12        1,790 s     Undecided (60 s frame limit reached in frame 37)
19        1,784 s     Undecided (60 s frame limit reached in frame 46)
24        25.1 s      Miter output asserted in frame 0 (the mutant changes
                      a pin of the cut-out SRAM, which the model compares)
25        325.6 s     Equivalent (305 s inside the prover)
control   1,800 s     94: stopped at the wall limit; 92: asserted in
                      frame 0 (23.1 s)
========  ==========  =====================================================

Survivor 25 would be replaced at a time-out of 326 s, which is ``patience``
= 17 on the 20 s limit. Survivors 12 and 19 stay undecided at 90 times the
limit, and 3 and 24 end as differences of the check's model, so no value of
``patience`` gives the 26th catch. The value 17 is kept in both
configurations as the smallest that would settle survivor 25, although the
runs above show that it has no effect in this version.

4 CI time
=========

CI runs the mutation check on the base configuration. Its whole run took
448 s before this attempt. Since ``patience`` does not change the proofs'
limit, the mutation step takes the same time after it. CI at commit 3dd7694
took 512 s in a clean clone with an empty HOME (its mutation step 263 s),
while a release build ran beside it. The own mutant proofs added to CI
afterwards take 131 s more; CI at commit 343c8f1 passed 17 of 17 steps in
613 s.

5 Left open
===========

The mutation figure stays at 25 of 30 in both configurations. Own proofs
(next attempt) settle survivors 12 and 25 as unobservable. Survivors 3, 19
and 24 stay open.
