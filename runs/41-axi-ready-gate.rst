..
   ===========================================================================
   41-axi-ready-gate.rst  AXI ready gate, both configurations laid out again
   ===========================================================================

##########################################
Run 41: AXI Ready Gate, Both Configurations Laid Out Again
##########################################

1. Cause and fix
================

Releases 2.0 and 3.0 drove ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` as the slave's ready
registers ANDed with the core's busy state, a ``clk``-domain signal. The three outputs therefore fell after the
``clk`` edge that began a core reset and rose after edge *L* + 129, also where those edges were not ``aclk``
edges, against the Louise-AQM Interface, section 2. A chip that gives the AXI outputs two ``clk`` cycles, as the
integration notes (section 9) tell it to, can then read a ready that has not settled. The functional constraints
timed these outputs from a ``clk`` launch over one ``clk`` cycle, so the block's sign-off had passed.

Commit eb9cbf2 ANDs the ready registers with ``ready_gate_q``, an ``aclk`` register that each ``aclk`` edge loads
with the core's busy state as held before that edge, and gives the reference model the same gate. Every AXI output
is now driven from ``aclk`` registers alone. The readies fall after the first ``aclk`` edge of a core reset and
rise after the first ``aclk`` edge after *L* + 129 (Louise-AQM Interface, section 4.1).

A gate loaded from the synchronizer's first stage, which would let the readies fall one ``aclk`` edge earlier, was
laid out on a copy of the RTL (``make``, four threads, 4 minutes 41 seconds) and failed the sign-off command's
crossing check, because the first stage must feed the second stage alone:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 86 s
         fail reset/rst_n: rst_n to u_shared.u_rst_sync.stage_q[0]: stage 1 of 2 (u_shared.u_rst_sync.stage_q[0])
         must feed one flip-flop of its own clock and nothing else, and feeds u_shared.u_axi.ready_gate_q,
         u_shared.u_rst_sync.stage_q[1]

Commit fa614bb corrects the index in global placement's scan-order guard, which keeps a synchronizer stage off a
chain's end and had stopped placement whenever it ran. Neither new layout takes that branch, since no strip's last
flop is a synchronizer stage.

2. Testbench
============

The bench now checks in every run and cycle that no ``s_axi_*`` output changes at a ``clk`` edge that is not an
``aclk`` edge, and a new run, ``+test=axi_phase``, makes 20 core resets in 3,458 cycles that begin and end at both
phases of ``aclk``, with transfers in flight and a write held through initialization. Seeds 1 and 2 of the random
run now share one run, since the design check allows twelve. On release 3.0's RTL (commit fa614bb) every run but
``scan_capture`` fails in both configurations, because the bring-up reset's *L* + 129 (edge 137) is not an
``aclk`` edge; ``axi_phase`` in the simulator at eight profiles, and the sign-off's bench check:

.. code-block:: text

   BENCH FAIL cycle 137 (137000): AXI output changed at a clk edge that is not an aclk edge: awready 0x0 to 0x1
   wready 0x0 to 0x1 arready 0x0 to 0x1
   BENCH FAIL cycle 305 (305000): ... awready 0x1 to 0x0 wready 0x1 to 0x0 arready 0x1 to 0x0
   FAIL  bench        4 of 15 items passed

Two older checks of the bench and one read in the ``config`` run held the old gating and failed on the new RTL
(``AXI ready output high in a cycle in which a lane's ready is low``, and a read of ``CONTROL`` issued right after
a one-cycle reset pulse, answered SLVERR as rule 6 of interface section 4.1 requires). They now state the new
rule. On the new RTL every run passes at both profile counts, and four transfers of ``axi_phase`` are taken at the
first ``aclk`` edge of a reset and answered SLVERR. ``make directed`` passes at both counts, unchanged.

3. Layouts
==========

Both configurations ran from synthesis to the routed ECO stage with four threads and no changed setting
(``make``, 4 minutes 40 seconds; ``make CONFIG=louise_aqm``, 4 minutes 7 seconds, side by side). A second build of
each from the same RTL gave the same routed DEF (sha256 159b6e99... and 544cdbc5...). The router left no violation
in either. The timing below is the sign-off
command's (section 4), beside releases 2.0 and 3.0 (runs 28 and 34).

=====================================  ======================  ======================  ======================  ======================
Figure                                 Release 2.0             This run, 8             Release 3.0             This run, 16
=====================================  ======================  ======================  ======================  ======================
Synthesized cells, placed cells        51,055, 57,004          51,143, 57,620          60,584, 69,388          60,255, 67,985
Cell area (routed), utilization        9,046.1 um2, 59.8%      9,053.4 um2, 59.9%      11,371.7 um2, 60.8%     11,397.7 um2, 60.9%
Setup at SS, FF (func)                 +22.1, +121.8 ps        +16.2, +116.3 ps        +15.2, +117.4 ps        +6.4, +114.3 ps
Hold at SS, FF                         +35.9, +10.0 ps         +31.4, +11.7 ps         +23.4, +7.1 ps          +21.7, +8.4 ps
Wire length                            536,035 um              548,479 um              693,585 um              673,533 um
Power at TT (workload), leakage        100.0, 1.19 mW          99.9, 1.17 mW           102.1, 1.23 mW          102.6, 1.25 mW
IR drop, worst rail                    1.08%                   1.08%                   1.07%                   1.07%
SLVT share                             10.5%                   9.4%                    11.2%                   12.0%
clk insertion, skew (SS)               210.3, 57.1 ps          213.5, 62.5 ps          265.1, 64.6 ps          230.7, 27.5 ps
aclk insertion, skew (SS)              203.4, 9.9 ps           206.9, 7.7 ps           245.0, 4.8 ps           219.4, 3.8 ps
Scan flops                             9,636                   9,637                   12,918                  12,919
Hold buffers of the routed repair      371                     265                     not run                 not run
=====================================  ======================  ======================  ======================  ======================

The worst setup path of the derivative is still ``s_axi_aclken`` into the enable of the ``aclk`` gate, now
+6.4 ps: the gate is clocked at 96.4 ps at SS against a mean register arrival of 203.4 ps, from which the enable's
budget counts. The next path ends in lane B's queue state (+28.7 ps). At eight profiles the same path is the worst, at
+16.2 ps, and the next ends in the XOFF flags (+29.1 ps from ``xoff_threshold[0]`` into ``xoff[1]``). Hold is
worst at FF in both configurations. At 16 profiles the flow's routed slack (setup +6.5 ps, hold +8.4 ps) stayed
above the routed repair's 5 ps trigger, so that repair did not run; at eight its FF hold of +3.8 ps set it off,
and it added 265 hold buffers.

A timing run on the derivative's routed layout at SS lists every path to the AXI ready outputs and to ``BVALID``
and ``RVALID``; each starts at an ``aclk`` register:

.. code-block:: text

   axi_out s_axi_awready max paths 2 starts: {u_shared.u_axi.awready_q (aclk)} {u_shared.u_axi.ready_gate_q (aclk)}
   axi_out s_axi_wready max paths 2 starts: {u_shared.u_axi.ready_gate_q (aclk)} {u_shared.u_axi.wready_q (aclk)}
   axi_out s_axi_arready max paths 2 starts: {u_shared.u_axi.arready_q (aclk)} {u_shared.u_axi.ready_gate_q (aclk)}

4. Sign-off
===========

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran the sign-off command on every check and then the
project's checks, for the derivative in this tree (28 minutes 51 seconds, with the layout rebuilt from a changed
design description at its start) and for release 2.0's configuration in a clone of the same commit
(20 minutes 52 seconds). Both ended with exit 0.

.. code-block:: text

   SIGNOFF PASS louise_aqm_p16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   rules summary: 841 clock nets held to M6/M7 (841 routed), 42105 padded cells, 670 M7 obstructions, ...
   slvt pass: 12.0 % of 67985 cells are SLVT (limit 32 %), on build/louise_aqm_p16/11_eco.odb
   utilization pass: 60.9 % (limit 65 %), on build/louise_aqm_p16/11_eco.odb
   scan pass: 38758 compares over 8 chains, two loads and an unload of 1615 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: .../louise_aqm_p16/11_eco.v equals the RTL (17 s, .../louise_aqm_p16/equiv_final)
   SIGNOFF PASS louise_aqm_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   rules summary: 389 clock nets held to M6/M7 (389 routed), 34364 padded cells, 615 M7 obstructions, ...
   slvt pass: 9.4 % of 57620 cells are SLVT (limit 32 %), on build/louise_aqm/11_eco.odb
   utilization pass: 59.9 % (limit 65 %), on build/louise_aqm/11_eco.odb
   scan pass: 28914 compares over 8 chains, two loads and an unload of 1205 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: .../louise_aqm/11_eco.v equals the RTL (13 s, .../louise_aqm/equiv_final)

The record check wrote the new figures of both configurations to runs/signoff.csv. Coverage is 100% of lines
and branches, and the default mutant draw caught every mutant (100% and 100% of control mutants) in both
configurations. The non-release faults were caught (eight of eight).

5. Corners, sinks and spoiled cases
===================================

``make clock-corners``, ``make clock-sinks``, ``make check-spoiled`` and ``make check-views-spoiled`` ran on both
layouts. The clock check passes at every corner (clk, then aclk, insertion and skew in ps):

==========  ===========================  ===========================
Corner      8 profiles                   16 profiles
==========  ===========================  ===========================
SS          213.5, 62.5; 206.9, 7.7      230.7, 27.5; 219.4, 3.8
TT          159.0, 46.3; 154.3, 7.4      172.6, 21.0; 160.8, 3.6
FF          129.2, 37.5; 125.3, 7.3      141.3, 19.2; 128.9, 3.6
==========  ===========================  ===========================

In the derivative every register now sits at the fifth tree level and the macros at the fourth (203.2 to 216.0
ps at SS against 205.2 to 230.7 ps), so its skew fell from 64.6 to 27.5 ps. Every spoiled layout was caught by
its check (seven of seven). The spoiled-view case that moves ``a_req_valid`` 1.92 um north kept the pin inside
the lane band on the derivative's new layout, where the pin lies on M4 at y = 71.8 um. The view check failed on it
with ``views: cover MISS M4 1 pieces (0.0020 um2) of the layout outside the abstract``, but the case expected a
line naming the pin or M6, and so reported a failure of its own. The case now moves the pin 26 um north, out of
the band wherever it lies, and all four spoiled views are caught (commit 7bb59ba). At eight profiles the seven spoiled layouts
and the four spoiled views (with the moved pin of commit 7bb59ba) were caught too, and
``make CONFIG=louise_aqm eco-refuse`` refused all seven of its patches on the new layout.

6. Not run and not judged
=========================

The sign-off's DRC judged its default draw of windows on each new GDS; the seeded draws of runs 30, 32 and 38 read
the earlier layouts and were not repeated. The seeded mutant draws and the unit proofs of their survivors (runs 31
and 35) ran on the earlier RTL and bench and were not repeated. The release runs, with their faults and goals, are
run 42.
