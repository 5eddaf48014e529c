..
   ===========================================================================
   21-metal-change.rst  First metal-only change of release 1.2.1
   ===========================================================================

##########################################
Run 21: Metal-Only Change, First Attempt
##########################################

1. Run
======

The RTL of release 1.2.1 (commit 4a114e5) was synthesized, and the patch generator compared it with release 1.2's
routed netlist (commit 3803c70, rebuilt by ``make base`` with run 18's DEF checksum). The patch was applied to
release 1.2's database by the metal-only stage, routed and timed at SS and FF. The generator ran on one thread in
566 s, the stage on four in 17 s.

.. code-block:: text

   base: release 1.2 rebuilt from 3803c70df4377d7e33bf80224e355d5da28fe70e, DEF sha256 a8ae9ab9…
   eco_patch: 115 points changed, 8 rewires, spares used: AND2x2_ASAP7_75t_R 18, AOI21x1_ASAP7_75t_R 9,
     AOI22x1_ASAP7_75t_R 2, BUFx4_ASAP7_75t_R 22, INVx2_ASAP7_75t_R 7, NAND2x1_ASAP7_75t_R 13,
     NOR2x1_ASAP7_75t_R 15, OAI21x1_ASAP7_75t_R 7, OR2x2_ASAP7_75t_R 5, SDFHx1_ASAP7_75t_L 1
   eco_patch: patched netlist matches the new netlist on fresh vectors
   metal eco: 200 nets touched
   router markers          0

The changed points are the same for random seeds 1, 7 and 13 once the vectors include buses at a common word:
in each lane the 32 bits of ``loop_average``, the 17 of ``loop_count``, ``loop_admit``, ``loop_mark``,
``loop_reason``, ``rsp_mark`` and ``rsp_hdrm``, and in the register file ``response_data[0]``,
``response_error`` and the new register ``avg_restart``.

2. Result
=========

The lanes came out as section 7.1 of the Louise-AQM Specification plans. In each lane the occupancy test's net
(``u_lane_a._05250_``, an OR2 of the empty and underflow terms) takes the restart function through one spare gate
on the empty term and one rewire of the OR2's input, which mends 54 changed points. ``rsp_mark`` and ``rsp_hdrm``
take existing nets of the valid qualifier through four rewires. Every lane endpoint meets setup after routing,
with hold at +20.7 ps (SS) and +5.2 ps (FF).

The register file did not. Its three points took about 70 spare gates: the generator rebuilt parts of bit 0's
read tree next to their base drivers in the south of the die, and the new register's decode, instead of adding one
term to the read and error nets next to the response register in the north. The routed timing at SS shows it.

.. code-block:: text

   u_shared.u_regs.response_data[0]$_DFFE_PP_/D   1317.30  1714.80  -397.50 (VIOLATED)
   spare_c00_sdfhx1_0/D                           1301.49  1561.72  -260.23 (VIOLATED)
   u_shared.u_regs.response_error$_DFFE_PP_/D     1314.91  1483.79  -168.88 (VIOLATED)

The proof of the patched netlist against the new RTL (``tests/cases/eco_prove.sh``, the project's equivalence
path) first ended undecided, which counts as a failure. The equivalence tool pairs registers by name, and the spare
flop that holds ``avg_restart`` paired with nothing. With that one instance named after the register it stands for,
the same proof passed, so the patch is the new RTL's function in full. The generator now writes that netlist
(``--proof-netlist``) and ``make patch-proof`` proves it.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...
   eco_prove: FAIL .../patched.v (exit 2)

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs
     held at constants: scan_en=0, scan_mode=0 ...
   compare points 2616 (outputs 125, macro pins 1168), stores 9997 golden and 10076 netlist, differences 0
   eco_prove: PASS .../renamed.v

The refusal cases of the generator and of the apply step were each seen to fail with their message
(``tests/cases/eco_refuse.sh``, 104 s): 101 new registers against 84 spare flops, one cluster's NOR2 spares for the
whole change, a non-spare cell, a resize, an added cell and an unknown net.

3. Not Done
===========

Release 1.2.1's layout was not signed off: the register file's part of the patch misses setup by 398 ps, so no
patch list is committed and ``make metal`` stops at the check of the patch list. The fix is a generator move that
adds one term to the read and error nets next to the response register, instead of rebuilding the read tree; it
was not written. The frozen layers in the sign-off configuration (M8, M9 and V8) are the plan, not yet a
measured result. The generator maps its cones with Yosys and ABC; the synthesis tool was not tried for that step.
The spare delay cells are used by no step.
