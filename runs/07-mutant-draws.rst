..
   ===========================================================================
   07-mutant-draws.rst  Capture-mode run and three draws of mutants
   ===========================================================================

##########################################
Run 07: Mutant Draws
##########################################

1. Capture-Mode Run
===================

The bench had no run with ``scan_mode`` high, so the ``scan_mode`` arm of the core-reset select in the shared
unit was the one branch that coverage missed, and two mutants of the second draw acted only in that mode. The
run ``+test=scan_capture`` now holds ``scan_mode`` high and ``scan_en`` low throughout. It drives traffic, AXI
transfers, AXI resets and three core resets through the mode, against a model that bypasses the reset
synchronizer and clocks the AXI slave at every ``clk`` edge. What the run judges, and what it leaves to the
specification, is given in the testbench notes.

The design check allows twelve runs, and a thirteenth failed it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 17 s
           fail bench/runs: 13 runs (at most 12)

The ``+test=resets`` run without a random start was therefore taken out. It drove the same reset sequence as the
variant with seed 7, which starts from a random state. The specification's list of runs (section 12) now gives
two variants of ``resets`` and the capture-mode run.

2. Draws
========

The mutants check ran with the default draw and with ``--seed 2`` and ``--seed 3``, each into its own folder,
first with the capture-mode run alone (first pass) and again after the two tests of section 3 (final pass). The
catches are listed below, with the mutants proved equivalent by the command in parentheses.

==============  ================  ================  ================  ================
Draw            All, first        Control, first    All, final        Control, final
==============  ================  ================  ================  ================
Default         30 of 30          20 of 20          30 of 30          20 of 20
Seed 2          29 of 30 (2)      19 of 20          29 of 30 (2)      19 of 20
Seed 3          27 of 30 (1)      20 of 20 (1)      29 of 30 (1)      20 of 20 (1)
==============  ================  ================  ================  ================

The bars are 26 of 30 and 14 of 20, and every pass met them. The final pass printed:

.. code-block:: text

   default  all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   seed 2   all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 22 (all): rtl/aqm_queue_state.sv:291: u_lane_a.u_dequeue.core_reset stuck at 0
            as the condition of 'if (core_reset) begin', in the logic of u_lane_b.u_queue_state.history1_valid
            note: survivor 101 (control): rtl/aqm_clock_gate.sv:15: u_shared.u_profiles.gen_profile[0]
            .gen_color[0].u_gate.scan_mode stuck at 0 in 'enable | scan_mode', ...
   seed 3   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
            note: survivor 11 (all): rtl/aqm_sram_1r1w.sv:20: u_lane_b.stage0_valid stuck at 1 at pin
            ren_in of u_lane_b.u_deq_enq.u_macro

Mutant 4 of the second draw (``rst_n`` stuck at 0 in the ``scan_mode`` arm of the core-reset select), which
survived the earlier bench, is now caught by ``scan_capture``.

3. Survivors
============

Each survivor of the first pass and what was done for it are listed below.

=============  ===========================================  ==================================================
Mutant         Change                                       Outcome
=============  ===========================================  ==================================================
Seed 3, 1      ``check_low_mask[14]`` stuck at 1 in lane B  Caught by a new step in ``fields``
Seed 3, 29     Borrow at bit 13 lost in ``POOL_USAGE[3]``   Caught after ``fields`` climbs every pool
Seed 2, 22     Lost reset of ``history1_valid``             Equivalent, reason in the testbench notes
Seed 3, 11     Read enable of ``u_deq_enq`` stuck at 1      Equivalent, reason in the testbench notes
Seed 2, 101    Profile 0 green gate not forced open         Left open, see below
=============  ===========================================  ==================================================

Mutant 1 drops the rounding term of the average update when bit 14 of the average is set. With weight 0 the
update must give the occupancy exactly, so ``fields`` now leaves half a count in an average at weight 1, sets
the weight to 0 and checks that the next request sees the full count (two marks at ``MARK_MAX`` = 6). Mutant
29 corrupts the pool counter only when it falls across a multiple of 16,384 cells. The group climb in
``fields`` charged pools 0 to 2 only, because pool 3 held the XOFF threshold. It now charges pool *g* mod 4 and
moves the XOFF pool to one that no group charges at the time, so every pool climbs past 2^16 and back.

Mutant 101 is not equivalent, since it changes the content of the profile table in capture mode. The
specification's section 6 leaves that content open in capture mode, so no test of it was written, and the
mutant is listed as an open item in the README.

4. Coverage and Bench
=====================

Coverage with the new run is listed below, from ``--only design,bench,coverage`` on the working tree after this
change.

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 40 s
   coverage lines pass 100 % (at least 90), 677 of 677 covered
   coverage branches pass 100 % (at least 90), 203 of 203 covered

Branch coverage rose from 202 of 203 to 203 of 203. The shortest run is now ``scan_capture`` at 1,775 cycles,
and the workload figures are unchanged (2.0 decisions per cycle, 6 cycles of latency, 6,474 cycles).

The gate simulation check ran every run on the synthesized and the final netlist of the current layout, from
three random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 319 s

The twelve runs also passed in the simulator, one by one with the options of the Makefile's simulation command,
as no make target runs this bench there. ``scan_capture`` took 1,777 cycles there.

5. What the Run Left Out
========================

In capture mode the bench does not judge the response's ``pool`` and ``mark``, AXI response timing, ``BRESP``,
``RRESP`` or ``RDATA``, or any decision that rests on the profile table. The specification's section 6 now states
that these are left open in capture mode.

A first version of the run pulsed ``rst_n`` for one cycle, below the specification's minimum of three. With the
synchronizer bypassed that gives a single reset edge, after which ``a_rsp_hdrm`` was 1 in a cycle with
``a_rsp_valid`` low:

.. code-block:: text

   BENCH FAIL cycle 806 (947856): port a_rsp_hdrm expected 0x0 seen 0x1

The loop register's payload (``loop_hdrm``, ``loop_mark``) has no reset, so one reset edge does not clear the
response outputs. The specification's section 5.1 said that one reset edge clears every pipeline register. It
now gives two reset edges for a reset of the minimum length, in either mode, and states that one edge alone is
not enough. The run keeps to three cycles, and a shorter reset stays outside what the block supports.
