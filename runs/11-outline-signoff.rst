..
   ===========================================================================
   11-outline-signoff.rst  Whole sign-off with the outline goal
   ===========================================================================

##########################################
Run 11: Sign-off at the Fixed Outline
##########################################

1. Run
======

The locked limits now hold the outline as a goal: a die of at most 21,836 um2, the 168.48 x 129.6 um set at RTL
freeze. ``make signoff`` ran in a fresh clone of commit 63687ae with an empty build folder, with the sign-off
command given ``--record``: synthesis to the routed repair, the views, the sign-off command on every check, and
the project's checks on the same database. It took 1,666 s on four threads a tool and ended with exit 0.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 42 s
           note: 4 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS louise_aqm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The layout is that of run 10 (chains ordered by clock leaf, macros clocked one level ahead) with the narrowed reset
exceptions of run 09, and it came out cell for cell as in the working build of those runs.

2. Figures
==========

The main figures of the run are listed below. Slack is given for both modes at every corner, in ps.

=================================  ===========================================================  ===========
Check                              Figure                                                       Limit
=================================  ===========================================================  ===========
Outline (goal)                     21,835 um2 (168.48 x 129.6 um)                               21,836
Setup, func, SS / TT / FF          +61.2 / +123.2 / +163.1                                      >= 0
Hold, func, SS / TT / FF           +26.4 / +16.0 / +9.0                                         >= 0
Setup, shift, SS / TT / FF         +1,595.2 / +1,702.0 / +1,764.1                               >= 0
Hold, shift, SS / TT / FF          +25.9 / +15.5 / +9.0                                         >= 0
Exceptions                         8, covering 4 of 41,740 timed endpoints                      reasons
Port-register skew, clk and aclk   13.7 ps and 4.9 ps at SS                                     58.8, 117.6
Clock-pin slew at TT               32.5 ps                                                      60
Static IR drop, VDD and VSS        0.93% and 0.86%, at the lane macros                          2%
Power, workload run at TT          84.6 mW (macros 69.7 mW at their planning figure)            none
Coverage, lines and branches       100% (677 of 677), 100% (203 of 203)                         90%
Mutants, all and control logic     30 of 30, 20 of 20                                           26, 14
Gate simulation                    24 of 24 runs, synthesized and final netlists, four starts   all
Routing                            0 violations, 0 opens, 0 shorts, 515,191 um of wire          0
DRC and LVS                        PASS, PASS                                                   0
Goals                              2.0 decisions per cycle, 6 cycles of latency                 2.0, 8
Cells                              69,458 synthesized, 73,883 placed                            100,000
=================================  ===========================================================  ===========

The shift mode's worst setup is now an output path from ``rst_n``, which the narrowed exceptions leave with the
ordinary 4 ns budget (run 09). Shift and functional hold have the same worst figure at FF.

3. Faults
=========

The configuration enters five faults of the design's own. At this run only the RTL fault was planted, and the
bench caught it:

.. code-block:: text

   faults xoff_clear_with_headroom pass caught by bench:run/test=workload: BENCH FAIL cycle 1469:
          port pfc_xoff expected 0x301000 seen 0x201000

The four layout faults (a clock net above the last buffer on M3, a padded cell against its neighbour, a wire on a
reserved M7 track, two scan flops swapped) are planted only at a release, in a copy of the routed layout, and are
judged by the project's rule and scan checks. The command refuses ``--release`` together with ``--only``, so
before this run they were tried from a copy of the configuration with ``release`` set to false: all five were
caught (101 s), and both checks passed on the clean copy. ``make check-spoiled`` plants the same four and three
more (an SLVT share over the limit, weak clock buffers, an unplaced tap) that the command has no entry for, and
each check failed as it must. The release run (run 12) plants the four layout faults through the command.

4. Project Checks
=================

The project's checks ran on the same database and passed.

.. code-block:: text

   rules summary: 86 clock nets held to M6/M7 (86 routed), 32421 padded cells, 659 M7 obstructions
   slvt pass: 9.8 % of 73883 cells are SLVT (limit 32 %)
   utilization pass: 57.9 % (limit 65 %)
   clock pass: clk  insertion  229.2 ps (limit 350)
   clock pass: clk  skew        40.8 ps (limit  80)
   clock pass: aclk insertion  214.6 ps (limit 420)
   clock pass: aclk skew        10.0 ps (limit  80)
   scan pass: 30202 compares over 8 chains, two loads and an unload of 1259 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (13 s)

SLVT rose from 3.9% to 9.8% of cells against run 06, as the repair after the tree took more SLVT cells on this
layout. The clock skew rose from 37.0 to 40.8 ps because the macros, now
clocked one level ahead, are the earliest sinks.

5. What the Run Left Out
========================

The lock check was not applicable: the clone had no locked copy of the limits beside it to compare with. The
release run compares them. The command's notes say what else it did not judge:

.. code-block:: text

   drc: the deck ran on 45 of the die's 221 windows; --seed draws others
   drc: 53251 markers lie in 13 rules that stock blocks break too, and are not judged
   lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
        and no device was extracted
   slack: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   crossings: mode shift only shifts scan chains, and was not searched
   power: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state,
          if anything, so power and IR drop are estimates

Timing through the macros rests on their typical view with a 10% derate, and power and drop on their planning
figure of 4 mW, so those figures are estimates. No mode times capture (``scan_mode`` high, ``scan_en`` low).
