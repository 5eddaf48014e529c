..
   ===========================================================================
   14-area-recovery.rst  Area recovery at the same function
   ===========================================================================

##########################################
Run 14: Area Recovery
##########################################

1. Changes
==========

The plan of run 13 was reviewed (design review, section 1.4) and then built change by change. Each change was
synthesized with the whole design and judged by its cell area, its placed slack at SS and a proof or the bench.
The changes that stand are listed below, in the commits that carry them.

====  ===============================================  ========  ===========================================
Item  Change                                           Commit    Decided by
====  ===============================================  ========  ===========================================
1     Synthesis at high effort                         b6fbac6   Netlist proved equal to the RTL (sign-off)
2     Ingress group counters and egress-port counters  fdb075e   Equivalence to release 1.0, both ways,
      as shared update engines                                   registers paired
3     Profile table: a clock gate for each entry and   e539f62   Equivalence to release 1.0, both ways, scan
      byte group and for each weight; one-hot read               held off
      ports
4     Queue profile indexes of                         eebeb3e   Bench (twelve runs), equivalence to release
      ``$clog2(NUM_PROFILES)`` bits; one-hot counter             1.0 at 12 and 16 profiles
      reads in the read-back
====  ===============================================  ========  ===========================================

The group counters follow the pattern that the function allows: at most four of 64 change in a cycle, so each
kind has four engines that read the owned counter, add the net change of all updates to its group and write it
back, and no counter keeps an adder of its own. The egress-port counters of each lane take the same form with two
engines. This replaced item R1 of the plan (a net change added by each counter's own adder), which saved about as much
of the ingress unit (9%) but placed loop 2 at +55 ps, against +99 ps for the engines. Item R2 (one XOFF clear level for all groups) was dropped: synthesis
already builds the 64 sums and compares compactly, and the block grew by 15 um2.

2. Area
=======

The units of release 1.0 (run 13) and release 1.1 (commit eebeb3e, ``scripts/area_table.py`` on the synthesized
netlist) are listed below. The lanes' areas leave out their macros.

==============  ==========  ==========  ==========  ==========
Unit            1.0 cells   1.1 cells   1.0 um2     1.1 um2
==============  ==========  ==========  ==========  ==========
Ingress         28,077      20,536      3,483.7     2,986.7
Profile table   8,397       3,789       1,194.7     973.1
Lane A          11,222      9,673       1,621.3     1,425.1
Lane B          11,407      9,708       1,635.3     1,424.8
Register file   10,308      6,512       1,119.6     772.5
Top level       55          56          6.9         7.1
Total           69,466      50,274      9,061.5     7,589.3
==============  ==========  ==========  ==========  ==========

Standard-cell area fell by 16.2% (goal 15%, 7,702.3 um2) and the cell count by 27.6%. The registers fell from
10,065 to 9,551 (512 queue profile index bits and one bit of each lane's registered index), and 415 clock gates were
added. Synthesis reports the build as follows.

.. code-block:: text

   Note: [FLOW-040] 50274 cells, 9551 of them registers, area 9790.8; the clock of 1176 ps is missed by
   69 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The miss by the estimate lies on the AXI ready outputs, as in run 13. Builds of one text vary by about 50 um2 with
any change of text, so each change was judged on its unit's figure and on a placement.

3. Placed Slack
===============

The worst setup slack of each stage at placement (SS, ideal clocks, ``make stages``) is listed below for release
1.0 and for release 1.1 on its own outline (run 15).

=============================  ==========  ==========
Stage                          1.0 ps      1.1 ps
=============================  ==========  ==========
Loop 1 (queue state)           +34.0       +41.9
WRED and threshold stage       +38.4       +52.2
Dequeue loop                   +171.1      +143.7
Loop 2 (shared counters)       +82.0       +91.5
XOFF                           +35.1       +65.7
Profile read                   +266.2      +236.4
Profile index                  +163.3      +243.4
Profile table writes           +389.4      +532.0
Egress-port counters           +54.1       +171.4
Register file and AXI          +540.5      +551.0
=============================  ==========  ==========

The engines shortened both counter loops. Loop 2's worst path now runs from a lane's dequeue register through the
group decode, the engine's read select, its adder and saturation, and the write select.

4. Proofs and Bench
===================

Each unit was proved against release 1.0's unit with ``tools/equiv_unit.sh``, in both directions: the candidate
unit is synthesized alone and compared with the other release's RTL in strict mode (registers paired, a pair
allowed to differ in polarity, coarse cells). The results are listed below.

=====================  =========================  ============  ============  ======================================
Unit                   Mode                       1.0 to 1.1    1.1 to 1.0    Bad input
=====================  =========================  ============  ============  ======================================
``aqm_ingress``        strict, three proof steps  pass, 258 s   pass, 223 s   exit 1 (lower saturation constant)
``aqm_port_count``     strict                     pass, 2 s     pass, 2 s     exit 1 (lower saturation constant)
``aqm_profiles``       replace, scan held at 0    pass, 10 s    pass, 11 s    exit 1 (one group enable)
=====================  =========================  ============  ============  ======================================

The ingress proof needs the proof steps of ``tests/cases/ingress_steps`` as hints (each counter adding its own net
change, the change taken from the owning update, one sum for each owner); without them it ended undecided after
900 s. A copy with the upper saturation constant of the ingress counters changed ended undecided rather than
failed (exit 2, 118 differing points found but no trace from reset within the budget), which is still no pass.
The profile table holds only with ``scan_mode`` and ``scan_en`` at 0: in capture mode the old table held unwritten
bytes and the new one loads every group, which the specification leaves open (section 6). The reverse ingress
proof above was run with the helper folder's scripts of the same content before ``tools/equiv_unit.sh`` was
written, and again with it (run 15).

The narrower profile index removes registers, so no unit proof covers it at eight profiles. The bench decided it:
all twelve runs pass, in the sign-off of run 15. At ``NUM_PROFILES`` of 12 and 16, release 1.0's RTL with the new
lane and top was synthesized and its netlist proved equal to release 1.0's RTL at the same count (``tools/equiv.sh``,
replace mode, scan held at 0: pass in 14 s and 21 s). A width of floor(log2) bits failed that proof at 12
(design review, A3). A proof of the whole release 1.1 netlist against release 1.0's RTL ended undecided after 544 s
(exit 2, no relation found between the registers), so the release rests on the unit proofs, the bench and the
sign-off's own equivalence of the netlist to release 1.1's RTL.

5. Tried and Dropped
====================

The attempts that did not stand are listed below.

=============================================  =================================================================
Attempt                                        Result
=============================================  =================================================================
One XOFF clear level (R2)                      Block 15 um2 larger, XOFF fault patch no longer applied
Net change added by each counter (R1 alone)    Ingress 9% smaller, as with the engines, loop 2 +55 ps placed
One clock gate for each queue's index          246 um2 less a lane, but ``+test=resets +random_start`` (seed 7)
                                               fails: the register file's write enable is unknown while the AXI
                                               side is still in reset, and a gated clock spreads it to the table
One-hot reads of the queue profile indexes     No gain (20 um2 larger)
Four tries of synthesis                        20 um2 less, within the spread of one text
=============================================  =================================================================

6. RTL Freeze
=============

The RTL of release 1.1 is frozen at commit eebeb3e. Later commits change the layout settings, documents and
records only.

7. Not Run
==========

The register file's one-hot reads have no unit proof of their own. The design review's build of that change
alone was proved equal to release 1.0's RTL as a whole netlist, and the sign-off's equivalence and the bench
cover the committed text. Each change was judged on one placement, not on several seeds.
