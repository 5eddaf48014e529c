..
   ===========================================================================
   19-mutant-draws-1.1.rst  Other mutant draws on release 1.1's RTL
   ===========================================================================

##########################################
Run 19: Mutant Draws on Release 1.1's RTL
##########################################

1. Run
======

The sign-off's mutant check was run with two other draws on the RTL and bench of release 1.1 (commit fae3059),
which release 1.2 keeps, with ``--only mutants --seed 2`` and ``--seed 3`` on four threads (208 s and 178 s).
Both passed their bars.

=======  ===========================  ===========================
Draw     All modules (bar 26 of 30)   Control logic (bar 14 of 20)
=======  ===========================  ===========================
Seed 2   28 of 30                     20 of 20
Seed 3   29 of 30                     20 of 20 (one proved equivalent)
=======  ===========================  ===========================

2. Survivors
============

Three mutants survived. The rows of mutants/mutants.csv are quoted below.

.. code-block:: text

   19,all,survived,,"rtl/aqm_queue_state.sv:291: u_lane_a.u_dequeue.core_reset stuck at 0 as the condition of
      'if (core_reset) begin', in the logic of u_lane_b.u_queue_state.history1_valid"
   26,all,survived,,"rtl/aqm_ingress.sv:93: u_shared.u_ingress.engine_count[83] inverted in 'high[i] ^ borrow',
      in the logic of u_shared.u_ingress.engine_next"
   11,all,survived,,rtl/aqm_sram_1r1w.sv:20: u_lane_b.stage0_valid stuck at 1 at pin ren_in of
      u_lane_b.u_deq_enq.u_macro

Seed 2's mutant 26 is new with release 1.1's shared update engines. It inverts bit 15 of the headroom engine of
lane A's enqueue slot whenever that engine takes a net fall across a multiple of 128 with the count at 128 or
more. A slot owns a group only when its lane enqueues to it, and the bench's climbs use 36-cell packets, so a
change with an enqueue in it never fell. The bench now has a step ``group_borrows`` at the end of the
``core_reset`` and ``fields`` runs: for k = 0 to 9 it raises one group's count to 128 x 2^k + 16, then charges a
one-cell packet at the edge at which a 36-cell packet of the group leaves (a net change of -35), alternating the
lanes of both, and reads the group's count and the pool's usage. The mutant applied by hand then fails
``core_reset`` (``s_axi_rdata expected 0x6d seen 0x806d``), a second one on lane B's shared engine fails
``fields``, and with the new step the same draw reports mutant 26 caught. The bench's runs take 13.5 s together
and coverage stays at 100% of lines and branches.

Mutants 19 and 11 are release 1.0's survivors of the same draws (seed 2's mutant 22 and seed 3's mutant 11 then),
and they stay listed. Mutant 19 removes the reset of lane B's ``history1_valid``, which only steers the
forwarding select of the check stage, while the check and loop valids are reset and no request is taken until
128 cycles after the last reset edge. Mutant 11 holds a macro's read enable high, and data read with no request
reaches no output. Neither can be seen at a port (the testbench notes, section 4). The sign-off's proof of
mutant 19 did not end within its time limit, so it counts as a survivor and not as proved.

3. Not Run
==========

Release 1.0's seed-2 mutant 101 (a profile table clock gate's ``scan_mode``) is not drawn on release 1.1's RTL.
Capture mode is still not judged for the profile table's content. Gate simulation of the new step runs in the
release sign-off (run 20).
