..
   ===========================================================================
   37-release-bars-p16.rst  The derivative's release bars and its locked outline
   ===========================================================================

##########################################################
Run 37: The Derivative's Release Bars and Its Locked Outline
##########################################################

1. Lock and layout
==================

The derivative's locked limits now hold the outline goal: die area at most 22,569 um2, the 171.288 x 131.76 um
outline of specification section 15.3 at RTL freeze (commit df7ab73). Nothing else in the lock changed.

The layout judged is run 34's, built from commit cece933 and kept in the working build folder: its routed DEF has
sha256 0ef6d7e82b4ce9bab41b1d4b374efce14813a652550ac50700d1be1787faa6fc. To show that the tree still gives that
layout, a fresh clone of commit df7ab73 with an empty build folder ran ``make CONFIG=louise_aqm_p16 eco`` (four
threads, 9 minutes 34 seconds, beside the sign-off below): every stage ran from synthesis, and the routed DEF has
the same sum. Between cece933 and df7ab73 the files that the layout reads changed only in the design description,
which gained its bench package (a bench file, not read by synthesis); the Makefile, the tools' notes, the benches,
documents and the lock changed too.

2. Release run
==============

``signoff run signoff/louise_aqm_p16.toml --release -j 8 --out build/signoff/p16_release`` ran every check with the
release bars on that layout (50 minutes, beside the rebuild above, the early sign-off of section 3 and the DRC
window reading of run 38):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 658 s
   PASS  slack        36 of 36 items passed, 711 s
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  coverage     3 of 3 items passed, 916 s
   PASS  equiv        6 of 6 items passed, 1094 s
   PASS  sdc          20 of 20 items passed, 2036 s
   PASS  power        3 of 3 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 2417 s
   PASS  ir           2 of 2 items passed, 2486 s
   PASS  gatesim      24 of 24 items passed, 2502 s
   PASS  mutants      2 of 2 items passed, 2602 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 399 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=22569 ... power_mw=102.09 period_ns=1 setup_slack_ns=0.01523 hold_slack_ns=0.007082
   SIGNOFF PASS louise_aqm_p16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The outline goal passed at 22,569 um2 (22,568.9 um2, at most 22,569), beside the bench's two goals (two decisions a
cycle, at most 8 cycles from request to decision; 6 measured). All twelve faults were caught: the four planted
layouts by the project's rule and scan checks (a padded cell against its neighbour, a signal on a reserved M7 track,
a clock net on M3, two scan neighbours swapped) and the eight RTL faults by the bench. The record check compared
the run's 20 figures with run 34's row and found them equal. Nothing is pending, so signoff/pending has no row of
the derivative.

The figures are run 34's, as the layout is the same: setup +15.2 ps at SS, hold +7.1 ps at FF, 102.1 mW at TT,
static drop 1.07% on VDD (7.52 mV at lane A's dequeue macro) and 0.98% on VSS, 60,241 cells for the size check.
The DRC drew the same 51 windows as run 34's draw, since the GDS is the same file (run 38).

3. Early sign-off of CI
=======================

The early sign-off that CI runs was timed on the same placed layout in the rebuilt clone, as CI then ran it
(``--early`` on the placed DEF, four jobs, beside the release run), to find where its time goes. It took 753 s:

=====================================  ==========  ===================================================
Part                                   Seconds     Note
=====================================  ==========  ===================================================
Export of the DEF to a database        9           layout/export.log
Tap survey                             5
Timers, first four                     214         func SS, TT, FF and shift SS, one thread each
Timers, last two                       180         shift TT and FF, once a job was free
Audit of the constraints at SS         359         func and shift side by side, after every timer
=====================================  ==========  ===================================================

Two modes at three corners give six timers, and four jobs ran them in two rounds. The audit runs after the last
timer. The project now gives the early sign-off six jobs, one for each timer; the placed database was tried in place of
the DEF and refused by the command's timer, so the DEF stays (run 39).
