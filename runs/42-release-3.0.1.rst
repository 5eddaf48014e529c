..
   ===========================================================================
   42-release-3.0.1.rst  Releases 3.0.1 and 2.0.1 from fresh clones
   ===========================================================================

##########################################
Run 42: Releases 3.0.1 and 2.0.1 from Fresh Clones
##########################################

1. Release commit
=================

Releases 3.0.1 and 2.0.1 are commit b8a99e2. Against commit 0d00de6, on which run 41 built and signed off both
layouts, it changes no input of a layout: it holds the spoiled-view case of commit 7bb59ba, the figures that run 41
recorded in runs/signoff.csv and the placement pictures. Each configuration was released from a fresh clone of
b8a99e2 with an empty build folder, one after the other with nothing else beside them but the view check's
spoiled cases, by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``: synthesis to the final layout and views
with four threads, the sign-off command with its release bars on every check, then the project's checks.

2. Release 3.0.1
================

The run took 27 minutes 42 seconds and ended with exit 0.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 96 s
   PASS  slack        36 of 36 items passed, 318 s
   PASS  drc          3 of 3 items passed, 972 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 103 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm_p16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   rules summary: 841 clock nets held to M6/M7 (841 routed), 42105 padded cells, 670 M7 obstructions, ...
   slvt pass: 12.0 % of 67985 cells are SLVT (limit 32 %), on build/louise_aqm_p16/11_eco.odb
   utilization pass: 60.9 % (limit 65 %), on build/louise_aqm_p16/11_eco.odb
   scan pass: 38758 compares over 8 chains, two loads and an unload of 1615 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: .../louise_aqm_p16/11_eco.v equals the RTL (16 s, .../louise_aqm_p16/equiv_final)

Nothing is pending. The goals passed: two decisions a cycle, 6 cycles from request to decision (at most 8), and the
locked outline at 22,569 um2 (at most 22,569). All twelve faults were caught: the four planted layouts by the
project's checks and the eight RTL faults by the bench. The record check found the 20 recorded figures equal to
run 41's. The figures are run 41's: setup +6.4 ps at SS and +114.3 ps at FF, hold +21.7 ps at SS and +8.4 ps at
FF, 102.6 mW at TT, static drop 1.07%, 60,255 synthesized and 67,985 placed cells. The DRC's default draw checked
the same 51 windows as run 41's, with 62,682 stock-rule markers (not judged). ``make check-views-spoiled`` on the
clone's views caught all four spoiled views (1 minute 32 seconds).

3. Release 2.0.1
================

The run took 24 minutes 40 seconds and ended with exit 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 241 s
   PASS  bench        15 of 15 items passed, 351 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 91 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   rules summary: 389 clock nets held to M6/M7 (389 routed), 34364 padded cells, 615 M7 obstructions, ...
   slvt pass: 9.4 % of 57620 cells are SLVT (limit 32 %), on build/louise_aqm/11_eco.odb
   utilization pass: 59.9 % (limit 65 %), on build/louise_aqm/11_eco.odb
   scan pass: 28914 compares over 8 chains, two loads and an unload of 1205 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: .../louise_aqm/11_eco.v equals the RTL (15 s, .../louise_aqm/equiv_final)

Nothing is pending, the goals passed with the locked slot (19,021 um2 against at most 21,836), and all twelve
faults were caught. The record check found the 20 recorded figures equal to run 41's: setup +16.2 ps at SS and
+116.3 ps at FF, hold +31.4 ps at SS and +11.7 ps at FF, 99.9 mW at TT, static drop 1.08%, 51,143 synthesized and
57,620 placed cells. The DRC's default draw checked the same 42 windows as run 41's, with 51,422 stock-rule markers
(not judged).

4. Layout sums
==============

=====================  ================================================================
File                   sha256
=====================  ================================================================
Routed DEF, 16         159b6e9940088ed8b6f0efd147253e006b1a6f014318cd1182ad1cb71a0a9d60
GDS, 16                2271cf610d8c08399e61954abc692c222d3395801adbdeb3705199171a7fb833
Routed DEF, 8          544cdbc577fb803533b8799d8bc9ba9b6b442529df8dc74215323bb0542b2961
GDS, 8                 8eeb698c885feee9fefb9e151c8b36e3222771a2668c241a69f232d97a84e24b
=====================  ================================================================

Each equals the file that run 41 built in its working tree.

5. Testbench time and CI
========================

``signoff run ... --only design,bench -j 4 --out build/signoff/bench_alone`` ran the twelve testbench runs in each
clone with nothing beside it, as in run 40: design 14 of 14 and bench 15 of 15 items passed in both, and the runs
took 18.5 s at 16 profiles and 10.9 s at eight, against the 40 s that the sign-off allows (50 s and 47 s of wall
time with the build). In the release runs, with the other checks beside them and eight jobs, they took 13.8 s and
7.7 s.

CI ran on commit b8a99e2 in a fresh clone with an empty environment (``env -i`` with the tool paths) and nothing
beside it: nine steps passed in 511 s (8 min 31 s).

=======================  ==========  ==========  ==========
Step                     Branch      Seconds     Run 40
=======================  ==========  ==========  ==========
packages                             5           6
ci-release               function    40          32
ci-function              function    346         339
directed                 function    4           4
directed-mutants         function    17          16
ci-flow                  flow        109         104
equiv                    flow        60          56
ci-early                 flow        336         358
check-floorplan          flow        1           0
Total (wall)                         511         524
=======================  ==========  ==========  ==========

The flow chain (506 s) sets CI's time; the function branch ended after 412 s.
