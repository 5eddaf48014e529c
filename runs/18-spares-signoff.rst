..
   ===========================================================================
   18-spares-signoff.rst  Whole sign-off of release 1.2, spares in
   ===========================================================================

##########################################
Run 18: Sign-off of Release 1.2
##########################################

1. Run
======

The RTL of release 1.1 (frozen at commit eebeb3e, unchanged) was laid out again on release 1.1's outline, pins,
keep-out, grid and reserved tracks, with the spare clusters of the Louise-AQM Specification, section 7.1, added
after the first global placement (commit a7d9a49). ``make signoff`` with ``--record`` took synthesis to the routed
repair, the views, the sign-off command on every check and the project's checks, in about 41 minutes on four
threads a tool, on the working build of that commit with the placement picture's new colour and the plan's text beside it.

.. code-block:: text

   spares: 798 cells in 42 clusters
   spares: farthest flop 21.1 um from a cluster (u_shared.u_ingress.ingress_shared[388]$_DFF_P_)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 80 s
   SIGNOFF PASS louise_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (20 s)

The sign-off's ``equiv`` and ``rtl`` checks proved the layout's netlist equal to the synthesized netlist and to the
RTL with the spares in (9,609 registers' next states, 125 outputs, 1,168 macro inputs), since no spare output
reaches a register or port in functional mode. ``structure`` found no unlisted constant output, undriven net or
unread input. ``make checks``, ``check-views``, ``check-xprop`` and ``equiv-final`` passed on the same database.

2. Figures
==========

The main figures are listed below, slack in ps.

=================================  ===========================================================  ===========
Check                              Figure                                                       Limit
=================================  ===========================================================  ===========
Outline (goal)                     19,021 um2 (157.248 x 120.96 um)                             21,836
Setup, func, SS / TT / FF          +37.2 / +119.9 / +158.3                                      >= 0
Hold, func, SS / TT / FF           +22.9 / +12.1 / +4.6                                         >= 0
Setup, shift, SS / TT / FF         +1,412.7 / +1,598.1 / +1,700.7                               >= 0
Hold, shift, SS / TT / FF          +19.7 / +12.1 / +4.7                                         >= 0
Exceptions                         8, covering 4 of 40,267 timed endpoints                      reasons
Port-register skew, clk and aclk   4.7 ps and 4.6 ps at SS                                      58.8, 117.6
Clock-pin slew at TT               29.4 ps                                                      60
Static IR drop, VDD and VSS        0.92% and 0.84%, at the lane macros                          2%
Power, workload run at TT          85.1 mW (macros 69.7 mW at their planning figure)            none
Coverage, lines and branches       100% (715 of 715), 100% (189 of 189)                         90%
Mutants, all and control logic     30 of 30, 20 of 20                                           26, 14
Gate simulation                    24 of 24 runs, synthesized and final netlists, four starts   all
Routing                            0 violations, 0 opens, 0 shorts, 521,015 um of wire          0
Global-route overflow              14 gcell edges by one track, routed clean                    none
DRC and LVS                        PASS (42 of 208 windows), PASS                               0
Goals                              2.0 decisions per cycle, 6 cycles of latency                 2.0, 8
Cells                              50,266 synthesized, 55,605 placed (798 spares, 42 ties)      62,800
=================================  ===========================================================  ===========

The worst setup path at SS is release 1.0's XOFF logic, from ``xoff_threshold`` to ``xoff[36]``, 15.5 ps worse
than in release 1.1 as the spares and their clusters moved the placement. The worst hold at FF (+4.6 ps) ends at
``u_lane_a.stage0_queue[5]`` from ``a_req_queue[5]``, an input port. The project's checks gave the lines below.

.. code-block:: text

   rules summary: 401 clock nets held to M6/M7 (401 routed), 34171 padded cells, 615 M7 obstructions
   slvt pass: 5.9 % of 55605 cells are SLVT (limit 32 %)
   utilization pass: 59.5 % (limit 65 %)
   clock pass: clk  insertion  222.7 ps (limit 350)
   clock pass: clk  skew        25.3 ps (limit  80)
   clock pass: aclk insertion  215.9 ps (limit 420)
   clock pass: aclk skew         8.0 ps (limit  80)
   scan pass: 28910 compares over 8 chains, two loads and an unload of 1205 edges
   views: PASS (0 misses)

3. Spares
=========

The 42 clusters sit on the 7 x 6 grid, and none fell on a macro or the keep-out. Each holds 19 spares and its tie
cell (840 instances, 1.5% of the placed count with the ties, 1.4% without). The 84 spare flops joined the chains,
which now hold 9,635 flops within 0.08% of each other, and the clock leaves beside them. The placement picture
shows the clusters in their own colour. The placed count of 55,605 holds 54,765 cells of the logic, against
54,770 in release 1.1.

4. Before and After
===================

The figures of release 1.1 (run 15) and release 1.2 are listed below.

=================================  ===================  ===================
Figure                             Release 1.1          Release 1.2
=================================  ===================  ===================
Cells, placed (sign-off count)     54,770               55,605 (798 spares, 42 ties)
Standard-cell area, routed         8,867.3 um2          8,985.4 um2
Utilization, routed                58.9%                59.5%
Setup at SS, hold at SS            +52.7, +22.7 ps      +37.2, +22.9 ps
Hold at FF                         +5.7 ps              +4.6 ps
Power at TT                        84.8 mW              85.1 mW
IR drop, VDD and VSS               0.92%, 0.84%         0.92%, 0.84%
SLVT share                         5.8%                 5.9%
clk insertion and skew at SS       235.0 ps, 49.0 ps    222.7 ps, 25.3 ps
aclk insertion and skew at SS      223.5 ps, 6.5 ps     215.9 ps, 8.0 ps
Hold buffers after the tree        491                  367
Global-route overflow              12 edges             14 edges
=================================  ===================  ===================

The spares cost 118 um2 of cell area and 0.3 mW. The setup margin at SS fell by 15.5 ps on an unchanged path, and
the FF hold margin by 1.1 ps at an input port. The tree came out with half the skew and 124 fewer hold buffers.

5. Not Run
==========

The release run from a fresh clone is run 20. The DRC checked 42 windows; further draws are taken on release
1.2.1's layout.
