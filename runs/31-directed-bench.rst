..
   ===========================================================================
   31-directed-bench.rst  Directed testbench and mutant draws of release 2.0
   ===========================================================================

####################################################
Run 31: Directed Testbench and Mutant Draws of 2.0
####################################################

1. Cause
========

Run 28's mutant draws left nine survivors of the locked bench, which cannot take a new test: ``--seed 1`` #17,
#21, #25, #29 and control #90 and #99, ``--seed 2`` #6 and #18, ``--seed 3`` #11. Four of them change an output
under stimulus that the locked bench never gives, and #29 changes the profile table in capture mode only.

2. Directed Testbench
=====================

A directed testbench (five runs, Louise-AQM Specification, section 12) compares every output with the reference
model in every cycle, as the locked bench does, and is listed as an extra bench of the sign-off configuration, so
that the mutant and coverage checks count it outside a release. Each targeted mutant stands in tests/mutants as a
patch of the RTL that reproduces the sign-off's mutant, traced in the draw's mutated netlist. With each patch and
with the sign-off's own mutated netlist, the bench fails the same run at the same cycle with the same message.
``make directed-mutants`` passes the clean RTL through all five runs and fails each patched copy:

.. code-block:: text

   directed: PASS, 5 runs
   directed-mutants: seed1_17 caught by test=group_borrow
   directed-mutants: seed1_21 caught by test=group_limit
   directed-mutants: seed1_29 caught by test=capture_gates
   directed-mutants: seed1_control90 caught by test=strobes
   directed-mutants: seed2_6 caught by test=profile_reset
   directed-mutants: PASS, 5 mutants caught

========================  ======  =============================================================================
Run                       Cycles  Mutant caught, and how
========================  ======  =============================================================================
``+test=group_borrow``    5,692   ``--seed 1`` #17, the borrow through bit 6 of the headroom engine fed by lane
                                  B's enqueue: every engine borrows through every bit of its count, and moving the
                                  stuck borrow to any of the 72 (kind, slot, bit) places that can change a result
                                  fails this run
``+test=group_limit``     2,656   ``--seed 1`` #21, bit 9 of ``HDRM_GROUP_LIMIT`` held at 0 in group 62's compare:
                                  136 copies with a limit bit of groups 0, 1, 62 or 63 stuck at 0 or 1 fail it
``+test=strobes``         5,656   ``--seed 1`` control #90, a partial write to ``XOFF_HYSTERESIS`` that clears the
                                  bytes it keeps: caught by read-back and by the XOFF that the kept bytes hold
``+test=profile_reset``   8,448   ``--seed 2`` #6, bit 16 of profile 5 red's drop maximum inverted: caught by
                                  read-back and by decisions in rounds of nine edges, so that requests meet both
                                  phases of the toggling bit
``+test=capture_gates``   2,900   ``--seed 1`` #29, a gate's ``scan_mode`` held at 0: the table's gated groups
                                  load the write bus in capture mode only with the gate forced open
========================  ======  =============================================================================

The capture-mode run holds the RTL to the table content that section 6 of the specification describes but
leaves open to a test program, so a change that section 6 allows may need that run changed with it.

3. Mutant Draws
===============

The draws ran on commit fc0263d, with the directed bench in the configuration:
``signoff run signoff/louise_aqm_1ghz.toml --only mutants --seed N -j 4 --out build/signoff/mut31-seedN``, and the
default draw with design and coverage.

==============  ======================  ======================  ======================  =========
Draw            Locked bench (run 28)   Both benches            Survivors               Time
==============  ======================  ======================  ======================  =========
default         30 of 30, 20 of 20      30 of 30, 20 of 20      none                    194 s
``--seed 1``    26 of 30, 18 of 20      29 of 30, 19 of 20      25; control 99          241 s
``--seed 2``    28 of 30, 20 of 20      29 of 30, 20 of 20      18                      228 s
``--seed 3``    29 of 30, 20 of 20      29 of 30, 20 of 20      11                      230 s
==============  ======================  ======================  ======================  =========

.. code-block:: text

   note: survivor 25 (all): rtl/aqm_shared.sv:121: u_shared.init_count[3] inverted (Yosys's $dff, pin Q, bit 3 of 8)
   note: survivor 99 (control): rtl/aqm_lane.sv:214: u_lane_a.u_qs_even.read_enable stuck at 1
   note: survivor 18 (all): rtl/aqm_queue_state.sv:298: u_lane_a.u_dequeue.core_reset stuck at 0 as the condition
         of 'if (core_reset) begin', in the logic of u_lane_b.u_queue_state.history1_valid
   note: survivor 11 (all): rtl/aqm_sram_1r1w.sv:20: u_lane_b.stage0_valid stuck at 1 at pin ren_in of
         u_lane_b.u_deq_enq.u_macro

Coverage with both benches is 100% of 724 lines and 194 branches, and the locked bench alone, which binds at a
release, also reaches 100%.

4. The Four Left
================

The four survivors of both benches were argued from the RTL to change no output in functional mode: ``--seed 1``
#25 (the initialization counter, with bit 3 inverted, still sets bit 7 at step 128), control #99 and ``--seed 3``
#11 (a macro read enable held at 1, whose extra reads reach only registers used for valid requests), and
``--seed 2`` #18 (lane B's ``history1_valid`` loses its reset). The sign-off's own proof replaced none of them.
``make mutant-proof`` now proves each, scan held at 0. It applies the mutant's patch to a copy of the RTL and first
compares the unit that holds it with the equivalence tool, registers free; where that stays undecided, it uses a
cone proof or k-induction, as the table of the proofs gives.

==============  ==============================  ================================================================
Mutant          Unit                            Verdict
==============  ==============================  ================================================================
``--seed 1``    ``aqm_shared``, cone of         PROVED by the equivalence tool in both directions on the cone from
#25             ``init_done``                   ``core_reset`` to ``init_done``; the whole unit stayed undecided
                                                (503 s)
control #99     ``aqm_lane``, lane A            PROVED by k-induction (2 frames, base from any common state, 173 s)
                                                with Yosys and ABC; the equivalence tool stayed undecided (557 s)
``--seed 2``    ``aqm_lane``, lane B, macros    PROVED by k-induction (2 frames, 169 s); the equivalence tool
#18             as boxes                        stayed undecided (544 s)
``--seed 3``    ``aqm_lane``, lane B            PROVED by k-induction (2 frames, 182 s); the equivalence tool
#11                                             stayed undecided (544 s)
spoiled #17     ``aqm_ingress``                 NOT EQUIVALENT, as it must (86 s)
==============  ==============================  ================================================================

A proof on a unit with all its inputs free implies the claim for its instance in the block, since the instance can
then be replaced. The cone proof of #25 holds because the script checks that the patch stays between the cone's two
comments and that no signal declared inside is read outside it but its output. The induction compares the unit's
25 outputs and lets the registers listed for each mutant (10 or 11 of 122) differ while a stated condition holds,
such as the first cycles of the initialization with no request in the pipeline. That relation is part of the
property, so it is proved with the outputs. The only assumptions are a common start state and a free read word of
each macro shared by the two sides, whose write ports, and read addresses where both read, are checked equal. Yosys and ABC stand in for that step only because the
equivalence tool was seen undecided on the lane unit. The sign-off's mutant check does not read these proofs, so
the four still count as survivors in its draws.

.. code-block:: text

   mutant-proof: seed1_25 PROVED (cone of aqm_shared.sv to init_done, equivalence tool both ways; whole aqm_shared undecided)
   mutant-proof: seed1_control99 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed2_18 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed3_11 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: spoiled_17 NOT EQUIVALENT (aqm_ingress, equivalence tool (FAIL: not equivalent (86 s)))

5. Not Done
===========

The four PROVED verdicts come from one ``make mutant-proof`` run in a tree of its own, in which the patches and
the table stood in tests/mutants. Moving them to tests/mutants/proofs changed only the paths in the table and the
script; in this layout only the spoiled case was run again (NOT EQUIVALENT, 86 s), not the four proofs (about 45
minutes). ``make mutant-proof`` is not a CI step, because of that run time.

The release counts the locked bench alone, which still gives 26 of 30 on ``--seed 1``. The strobe run covers one
profile and colour, one weight and one queue profile index of the tables, not every word.
