..
   ===========================================================================
   34-first-pass-p16.rst  First full pass of the 16-profile derivative
   ===========================================================================

##########################################
Run 34: First Full Pass of the 16-Profile Derivative
##########################################

1. Runs
=======

The derivative's layout continued from run 33's global route (``make CONFIG=louise_aqm_p16 eco``, four threads,
4 minutes): detailed routing, the finishing stage with the GDS merge and the routed ECO stage. Its RTL is the RTL
frozen in section 15.8 of the specification. No setting was changed between run 33's trial and this pass. The
layout was then read by:

- ``signoff run signoff/louise_aqm_p16.toml --only logic,timing,layout,decks -j 8`` (44 minutes), while the
  benches were being changed for 16 profiles (run 35);
- the project's checks with two threads (``make checks``, ``make views``, ``make check-views``,
  ``make check-xprop``, ``make equiv-final``) and ``make picture`` (doc/pictures/placement_p16.png);
- ``signoff run signoff/louise_aqm_p16.toml -j 8 --record`` on every check, once the benches of run 35 had landed
  (section 4).

The views and equivalence steps ran from a make whose content key of synthesis had changed with the design
description's bench files, so synthesis ran again during them and wrote the same netlist over the first (the
routed netlist was then proved equal to the RTL).

2. Layout and sign-off figures
==============================

Every check of the first subset passed. The figures are listed below beside release 2.0's (runs 28 and 29).

=====================================  ======================  ======================
Figure                                 Release 2.0             Derivative
=====================================  ======================  ======================
Die                                    157.248 x 120.96 um     171.288 x 131.76 um
Synthesized cells, placed cells        51,055, 57,004          60,584, 69,388
Cell area (routed), utilization        9,046.1 um2, 59.8%      11,371.7 um2, 60.8%
Setup at SS, FF (func)                 +22.1 ps, +121.8 ps     +15.2 ps, +117.4 ps
Hold at SS, FF                         +35.9 ps, +10.0 ps      +23.4 ps, +7.1 ps
Worst setup path                       ``s_axi_aclken``        ``s_axi_aclken``
Router violations, DRC, LVS            0, PASS, PASS           0, PASS (0 judged), PASS
DRC stock markers (not judged)         48,528 to 53,799        63,730
Wire length                            536,035 um              693,585 um
Power at TT (workload), leakage        100.0 mW, 1.19 mW       102.1 mW, 1.23 mW
IR drop, worst rail (4.7 mW a macro)   1.08%                   1.07%
SLVT share                             10.5%                   11.2%
clk insertion, skew (SS, late)         210.3 ps, 57.1 ps       265.1 ps, 64.6 ps
aclk insertion, skew (SS, late)        203.4 ps, 9.9 ps        245.0 ps, 4.8 ps
Scan                                   8 chains                8 chains, 12,918 flops, 38,756 compares
Rules 1, 2, 3                          0, 0, 0                 0, 0, 0 (771 clock nets, 41,995 padded cells, 670 tracks)
Views against the flat block           0 misses                0 misses
=====================================  ======================  ======================

The worst setup path is again ``s_axi_aclken`` into the enable of the ``aclk`` gate, 6.9 ps worse than in
release 2.0, as the trial's later tree foretold (section 15.6 of the specification): its budget counts from the
mean arrival at the registers, which moved later, while the gate stays near the root. The next paths end in the
XOFF flags (+28.9 ps from ``XOFF_HYSTERESIS`` into ``xoff[48]``). FF hold is +7.1 ps on a path inside lane A's queue state,
in both modes, against 10.0 ps in release 2.0, because the routed repair did not run: the flow's FF hold after
routing was +6.0 ps, above the repair's 5 ps trigger.

The project's clock check gives the earliest ``clk`` sink as lane A's macro ``u_qs_odd`` at 200.4 ps and the
latest as a profile-table flop at 265.1 ps. The routed detail route had no violation, so the overflow of the
trial's global route at the table's south edge (run 33) did not carry into the routed layout.

3. Every check
==============

``signoff run signoff/louise_aqm_p16.toml -j 8 --record`` ran every check in both modes on the same layout with the
testbenches of run 35 (63 minutes, beside the mutant draws of run 35 and CI):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 813 s
   PASS  coverage     3 of 3 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 2737 s
   PASS  mutants      2 of 2 items passed
   PASS  faults       8 of 8 items passed, 396 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS louise_aqm_p16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layout, timing and rule checks gave the figures of section 2 again. Nothing failed, so the derivative has no
row in signoff/pending. The record check had no row of the derivative to compare with and wrote its first one. The
release faults (the four planted layouts) run only with ``--release`` and were not run, and no outline goal of the
derivative is locked yet, so this pass signs off the checks that its limits hold today.

4. Corners, clock levels and spoiled layouts
============================================

After the sign-off, ``make clock-corners``, ``make clock-sinks``, ``make check-spoiled`` and
``make check-views-spoiled`` ran on the same layout with two threads (``CONFIG=louise_aqm_p16``). The clock check
passes at every corner:

==========  ==========================  ==========================
Corner      clk insertion, skew (ps)    aclk insertion, skew (ps)
==========  ==========================  ==========================
SS          265.1, 64.6                 245.0, 4.8
TT          199.2, 47.2                 184.7, 4.1
FF          163.0, 37.9                 151.1, 3.7
==========  ==========================  ==========================

As in release 2.0 the eight macros hang one level ahead of their registers (200.4 to 209.5 ps at SS against 225.0 to
265.1 ps for the registers), and the latest sinks are the table's gated flops at the seventh level. A parent sees
the registers behind the ports at 232.1 to 245.7 ps at SS and the ``aclk`` gate at 136.9 ps (release 2.0: 175.9 to
203.4 ps and 89.1 ps). Every spoiled layout was caught by its check (seven of seven, each with the line that names
its fault), and every spoiled view by the view check (four of four).

5. Not run and not judged
=========================

The DRC check judges 51 of the die's 252 windows a run; an earlier text of this record said 42, release 2.0's
count, which was wrong. Which windows this GDS drew was not read here; run 38 reads them. The typical-only
Liberty of the macros makes every figure through them an estimate, as in release 2.0. The release runs, the DRC
draws of other seeds and the metal-only change's checks were not run on this layout.
