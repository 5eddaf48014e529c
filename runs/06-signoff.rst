..
   ===========================================================================
   06-signoff.rst  Whole sign-off of the routed layout
   ===========================================================================

##########################################
Run 06: Sign-off
##########################################

1. First Run
============

The sign-off command ran every check in both modes on the layout of run 05, rebuilt from commit 5d1169b (the
same layout, cell for cell). It failed two checks.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
     fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output":
       s_axi_bresp[0], s_axi_rresp[0]
     fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
       s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   ERROR record       runs/signoff.csv has no row for louise_aqm

Both structure findings are what the interface document specifies: the slave answers only OKAY and SLVERR, whose
low bit is 0, and its registers are 32-bit words, so the two low address bits are ignored. They are listed with
these reasons in the sign-off configuration. The record check had no figures to compare with yet.

2. Second Run
=============

The second run, on commit b10183d with ``--record``, gave SIGNOFF PASS with 28 checks passed. Its main figures
are listed below.

=================================  ===========================================================  ===========
Check                              Figure                                                       Limit
=================================  ===========================================================  ===========
Setup, func, SS                    +32.5 ps (``check_weight[3]`` to ``loop_average[19]``, loop 1)  >= 0
Setup, func, FF                    +155.2 ps                                                    >= 0
Hold, func, SS and FF              +27.7 ps, +9.2 ps                                            >= 0
Setup and hold, shift, SS          +4,844 ps, +27.7 ps                                          >= 0
Port-register skew, clk and aclk   12.3 ps and 5.6 ps at SS                                     58.8, 117.6
Clock-pin slew at TT               32.0 ps                                                      60
Static IR drop, VDD and VSS        0.93% and 0.87%, at the lane macros                          2%
Power, workload run at TT          84.5 mW                                                      none
Coverage, lines and branches       100% (677 of 677), 99.5% (202 of 203)                        90%
Mutants, all and control logic     30 of 30, 20 of 20                                           26, 14
Gate simulation                    24 of 24 runs, synthesized and final netlists, four starts   all
Routing                            0 violations, 0 opens, 0 shorts, 494,759 um of wire          0
DRC and LVS                        PASS, PASS                                                   0
Goals                              2.0 decisions per cycle, 6 cycles of latency                 2.0, 8
=================================  ===========================================================  ===========

The one branch not covered is the ``scan_mode`` arm of the core-reset select, which the functional bench never
takes. Only the scan shift simulation runs the block in that mode, on the netlist.

3. Release Run
==============

``make signoff`` then ran in a fresh clone of commit e74f858, with an empty build folder: synthesis to the routed
ECO stage, the views, the sign-off command on every check and the project's checks, in 24 minutes on four
threads a tool. The layout came out the same, and every step passed.

.. code-block:: text

   SIGNOFF PASS louise_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rules summary: 81 clock nets held to M6/M7 (81 routed), 32432 padded cells, 659 M7 obstructions
   slvt pass: 3.9 % of 75209 cells are SLVT (limit 32 %)
   clock pass: clk  insertion  254.9 ps (limit 350)
   clock pass: aclk insertion  243.4 ps (limit 420)
   scan pass: 30202 compares over 8 chains, two loads and an unload of 1259 edges
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (14 s)

4. What the Run Left Out
========================

The sign-off command's own notes say what it did not judge:

.. code-block:: text

   drc: the deck ran on 45 of the die's 221 windows; --seed draws others
   drc: 53045 markers lie in 13 rules that stock blocks break too, and are not judged
   lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
        and no device was extracted
   slack: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only

Timing through the macros therefore rests on their typical view with a 10% derate, and those figures are
estimates. The macros are black boxes in DRC and LVS, taken as their LEF pins.

The project's own checks ran on the same database (``make checks``, ``make check-xprop``): the three
manufacturability rules with no violation, SLVT at 3.9% of cells, utilization 58.2%, clk insertion delay
254.9 ps with 37.0 ps of skew, aclk 243.4 ps with 12.0 ps, all eight scan chains shifted, and no control output
unknown after reset.
