..
   ===========================================================================
   28-signoff-2.0.rst  Sign-off of release 2.0's layout
   ===========================================================================

##########################################
Run 28: Sign-off of Release 2.0's Layout
##########################################

1. Run
======

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the working tree of commit d71a549 with the configuration's
workload run named with ``+period_ns=1.0`` (landed in commit 5e33e1f). The RTL had changed, so every stage ran again
at four threads. The routed DEF (sha256 4384999a6b1c18a9...) equals that of run 27's step 2.

The sign-off command gave SIGNOFF PASS: 29 checks passed; frozen, antenna, rebuilt, levels and record were not
applicable (the record was written to runs/signoff.csv, 18 figures). Of the project's checks that follow it, rules,
SLVT share, utilization, clock and the shift test passed, and the view check failed with nine misses (section 3),
which stopped the make before the four-state check and the routed netlist's equivalence. With the views written
again after the fix of commit 6701d89, the view check, the four-state check (XCHECK PASS), the routed netlist's
equivalence (EQUIVALENT) and the clock check at every corner passed on the same layout. The spoiled-layout cases
of the project's checks (``make check-spoiled``, ``make check-views-spoiled``) were started on this layout and
stopped unfinished when the disk filled; they have not been run on release 2.0's layout.

2. Figures
==========

=====================================  ===========================  ==========================
Figure                                 Release 1.2.1 (runs 24, 26)  Release 2.0 (this run)
=====================================  ===========================  ==========================
Clock                                  850 MHz (1,176 ps)           1,000 MHz (1,000 ps)
Setup at SS, FF                        +37.2 ps, +157.1 ps          +22.1 ps, +121.8 ps
Hold at SS, FF (functional)            +22.9 ps, +3.4 ps            +35.9 ps, +12.2 ps
Hold at FF, shift                      +3.4 ps                      +10.0 ps
Synthesized cells                      50,797                       51,055
Placed cells (sign-off count)          55,605                       57,004
LVT, RVT, SLVT share of cells          30.7%, 63.4%, 5.9%           36.4%, 53.1%, 10.5%
Standard-cell area, routed             8,985.4 um2                  9,046.1 um2
Utilization, routed                    59.5%                        59.8%
Hold buffers (tree, routed repair)     367, 0                       440, 371
clk insertion, skew (SS, project)      222.7 ps, 25.3 ps            210.3 ps, 57.1 ps
aclk insertion, skew (SS, project)     215.9 ps, 8.0 ps             203.4 ps, 9.9 ps
Power at TT, workload                  85.1 mW                      100.0 mW
Leakage at TT                          1.14 mW                      1.19 mW
Clock-network power                    4.18 mW                      4.70 mW
Macros' power                          69.7 mW                      81.7 mW
Static IR drop, worst rail             0.92%                        1.08%
Wire length                            521,465 um                   536,035 um
Global-route overflow                  14 edges                     24 edges (routed clean)
Router violations, DRC, LVS            0, PASS, PASS                0, PASS, PASS
=====================================  ===========================  ==========================

Power rises by 14.9 mW, 12.0 of it in the macros, whose planning power scales with the clock (4.0 to 4.7 mW
each). Leakage rises by 4%: there are more SLVT cells (6,009 against 3,306) and fewer RVT cells (30,268 against
35,228).

The worst setup path at SS is ``s_axi_aclken`` into the enable of the ``aclk`` clock gate (+22.1 ps), which the
plan names (specification, section 14.1). The worst functional hold path at FF is between two spare flops of
cluster 39 (+12.2 ps), and in shift mode ``s_axi_aresetn`` into ``wready_q`` (+10.0 ps).

Insertion delay and skew by the project's check (late arrivals with derates, macros' clock pins counted):

======  ======================  ======================
Corner  clk insertion, skew     aclk insertion, skew
======  ======================  ======================
SS      210.3 ps, 57.1 ps       203.4 ps, 9.9 ps
TT      156.3 ps, 41.8 ps       152.1 ps, 9.9 ps
FF      126.4 ps, 33.1 ps       124.0 ps, 9.7 ps
======  ======================  ======================

At every corner the earliest ``clk`` sink is lane B's macro ``u_qs_odd``, whose clock leads by design, and the skew
stays below the 70 ps at which the plan cuts that lead. The sign-off's own clock figures (registers only) are
185.7 ps of latency, 32.5 ps of skew and 29.8 ps of slew at the clock pins.

3. The view check
=================

The first view check failed on the AXI outputs: the models gave ``s_axi_arready`` 96.0 ps, ``s_axi_awready``
37.0 ps and ``s_axi_wready`` 35.2 ps more setup slack than the flat block at SS (9 misses over three corners,
tolerance 10 ps). The flat path runs from ``arready_q``, behind the ``aclk`` gate, clocked at 188.8 ps; the model's
arc left out the 112.5 ps from ``clk`` to the gate's output, because the model writer counts a generated clock from
its own pin. A model written in a scratch session with the generated clock deleted gave the flat figure. The view
script now deletes generated clocks before it writes the models (commit 6701d89), and ``make views`` and
``make check-views`` then passed with 0.3 ps at most between model and flat on the AXI outputs at every corner.
The same cause is the likely source of the hold optimism that earlier releases' models showed at
``s_axi_awready`` and ``s_axi_arready``; the check now gives 0.2 ps at most there at FF.

4. Mutant draws
===============

The default draw ran inside this run; ``--seed 1``, ``--seed 2`` and ``--seed 3`` ran in a tree of their own at
commit d71a549 (``signoff run ... --only mutants --seed N -j 4``). All pass the bars.

==============  ======================  ======================  ==========================================
Draw            All mutants             Control mutants         Survivors
==============  ======================  ======================  ==========================================
default         30 of 30 caught         20 of 20 caught         none
``--seed 1``    26 of 30 caught         18 of 20 caught         17, 21, 25, 29; control 90, 99
``--seed 2``    28 of 30 caught         20 of 20 caught         6, 18
``--seed 3``    29 of 30 caught         20 of 20 caught (one    11
                                        proved equivalent)
==============  ======================  ======================  ==========================================

``--seed 1`` is a draw of its own, not the default. The bench is locked, so no survivor got a better test in it;
each is listed in the README with what it changes. No directed test of the project's own was landed for them.
