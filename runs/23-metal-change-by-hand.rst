..
   ===========================================================================
   23-metal-change-by-hand.rst  Register-file patch written at its endpoints
   ===========================================================================

##########################################
Run 23: Metal-Only Change, Register File by Hand
##########################################

1. Run
======

Run 21's register-file patch rebuilt part of ``response_data[0]``'s read tree from about 70 spare gates and missed
setup by 398 ps. This run replaces that part by rows written at the endpoints (eco/control_patch.tsv) and keeps the
generator for the rest. The generator now applies the hand-written rows to the base first, compares the result
with the new synthesis, and writes rows only for the points that still differ (eco/netlist_patch.tsv). It maps
its cones with the synthesis tool. The base is release 1.2 built in the same tree from its own sources (routed DEF
sha256 a8ae9ab9…, run 18's), and the change's sources are release 1.2's with eco/rtl.patch, eco/model.patch and
eco/tb.patch applied to a copy (commits 9d7902c, 0b43a66 and 55214e7).

The hand-written part reuses base nets that a signature search of the base netlist found and the proof below
confirms: the zero test of word address bits 13 to 4 (``u_shared._17196_``), the compare of bits 3 to 0 with 0xD
(``u_shared._17152_``), the term for an executed write with the core idle (``u_shared._17129_``, inverted), the
strobe and data of byte 0, the core reset and the count's done flag. It takes 13 gates and the spare flop
``spare_c17_sdfhx1_0``, against about 70 gates in run 21.

.. code-block:: text

   eco_patch: compare points: 11353 base, 11270 new, 112 changed, 83 only in the base
   eco_patch: cone of 2 gates mapped by the synthesis tool
   eco_patch: 112 points changed, 6 rewires, spares used: AND2x2_ASAP7_75t_R 1, BUFx4_ASAP7_75t_R 3, OR2x2_ASAP7_75t_R 1
   eco_patch: patched netlist matches the new netlist on fresh vectors
   Verdict: EQUIVALENT (exit 0) ... compare points 2616 (outputs 125, macro pins 1168) ... differences 0
   eco_prove: PASS .../12_patch.proof.v
   eco: spare cells used 19 (AND2x2 4, AOI21x1 1, BUFx4 3, INVx2 1, INVx4 1, NAND2x1 2, NOR2x1 4, OR2x2 2, SDFHx1 1)
   eco: masks changed M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   eco: masks kept M1 M8 M9 V7 V8
   nets rerouted          41
   router markers          0

The masks line above is that of the first version of ``make check-eco``, which counted a via on its cut layer
only. Run 24's sign-off found the new vias' landing pads on M1, so the check now counts a via on the metal below
and above it too, and M1 changes as well (run 24).

The 112 changed points that the generator still found after the hand-written rows are all in the lanes: in each
lane the occupancy test's net takes the restart term through one spare gate and one moved pin, the response flags
take existing valid-qualified nets through four moved pins, and three spare buffers drive the new bit and one flag
net over more than 40 um. The generator ran in 524 s, the proof in 28 s and the metal-only stage in 47 s.

2. Result
=========

The first version joined the new bit into bit 0 with an AOI22 and an inverter, which also masked the old read
with the error. The sign-off's timing on that layout (``--only slack,electrical,frozen``) passed, with its worst
setup path through those two gates.

.. code-block:: text

   setup/func/SS  0.019183 ns, u_shared.u_axi.issue_write_q$_DFFE_PP_/QN to u_shared.u_regs.response_data[0]$_DFFE_PP_/D
     u_shared._54744_/Y (AO221x1)       0.0549   1.1958
     spare_c24_aoi22x1_0/Y (AOI22x1)    0.0339   1.2298
     spare_c24_invx2_0/Y (INVx2)        0.0294   1.2592
     u_shared._54745_/Y (AO32x1)        0.0413   1.3005

The path is the read of lane B's status through the read tree, which had 84 ps at that endpoint before the patch.
The read tree is 0 at word 0x00D, so the new bit can join it through one OR2, and the error input of the response
register takes the complement of the new error term instead. The flow's own timing, which is without clock
reconvergence credit and so about 20 ps below the sign-off's, moved at that endpoint as below.

=====================================  =================  ==================
Figure (metal-only stage, SS)          AOI22 and INV      OR2
=====================================  =================  ==================
Setup at ``response_data[0]``          −0.0 ps            +21.4 ps
Register-file spares                   13 and the flop    13 and the flop
Nets rerouted                          40                 41
=====================================  =================  ==================

``make eco-paths`` times the worst setup and hold path through each used spare, one corner a session. The least
hold on a new path is +63.4 ps at FF (the flop's own hold term), so no spare delay cell is needed. The least setup
is +21.4 ps at SS (``response_data[0]``), then +70.0 ps (lane A's loop stage).

The refusal cases (``make eco-refuse``, 91 s) were each seen to fail with their message: too few spare flops, one
cluster's spares for the whole change, a non-spare cell, a resize, an added cell and an unknown net. A hand-written
row on a cell that is not a spare was added and is refused before the generator starts.

3. Not Done
===========

The placed distances were read from the generator's report (farthest pin of a used spare 92.5 um, on the buffer
that carries the new bit to lane B) and not judged at global route, since the metal-only stage routes only the
41 touched nets and takes under a minute to detailed routing.
