..
   ===========================================================================
   40-release-3.0.rst  Release 3.0 from a fresh clone
   ===========================================================================

##########################################
Run 40: Release 3.0 from a Fresh Clone
##########################################

1. Release commit
=================

Release 3.0 is commit 82bc68b. Against commit aac61be, on which runs 37 and 39 ran, it changes one input of the
layout: the GDS merge writes no write times into the GDS's headers, so that the same routed DEF gives the same GDS
bytes. Two builds of the same DEF had differed in 532 bytes, all in the headers' time fields. The DEF, the netlist
and every check's input other than the GDS's headers are as before. CI's report of the steps left after a failure
(commit 52568a2) lies between the two and changes no build.

The runs below ran on a new host with the same tool versions (tools/README.rst), in a fresh clone of commit 82bc68b
with an empty build folder, beside the DRC draws of run 38.

2. Make signoff
===============

``make signoff SIGNOFF_JOBS=8`` built the derivative, the default configuration, from its sources to the final
layout and views (four threads), ran the sign-off command on every check, and then the project's checks. It took
41 minutes 31 seconds and ended with exit 0.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 151 s
   PASS  slack        36 of 36 items passed, 797 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  ir           2 of 2 items passed, 1785 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 148 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm_p16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   rules summary: 771 clock nets held to M6/M7 (771 routed), 41995 padded cells, 670 M7 obstructions, ...
   slvt pass: 11.2 % of 69388 cells are SLVT (limit 32 %), on build/louise_aqm_p16/11_eco.odb
   utilization pass: 60.8 % (limit 65 %), on build/louise_aqm_p16/11_eco.odb
   clock summary: 4 checks, 0 failed, slow corner, late arrivals with derates, on build/louise_aqm_p16/11_eco.odb
   scan pass: 38756 compares over 8 chains, two loads and an unload of 1615 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: .../louise_aqm_p16/11_eco.v equals the RTL (26 s, .../louise_aqm_p16/equiv_final)

The other 23 checks passed too (lock, size, design, placement, structure, grid, coverage, crossings, macros,
equiv, lvs, rtl, electrical, parasitics, corners, routing, gatesim, exceptions, constrained, clocks, sdc, mutants,
power). The figures equal run 34's: setup +15.2 ps at SS and +117.4 ps at FF, hold +23.4 ps at SS and +7.1 ps at
FF in both modes, 102.1 mW at TT (81.7 mW of it the macros', 1.23 mW leakage), static drop 1.07% (7.52 mV), 60,584
synthesized and 69,388 placed cells, 693,585 um of wire and 0 router violations. The record check compared the 20
recorded figures with run 34's row and found them equal. The DRC's default draw checked 51 windows with 63,730
stock-rule markers (not judged), run 34's count, and the same windows as the release run below (run 38).

The views were written into ``build/louise_aqm_p16/views``, one corner a session, and ``make check-views`` read
them back with no miss: pins, supply, keep-out, the 669 reserved tracks inside the outline and the routed wire on
each, the abstract's coverage of the GDS, the timing models against the flat block at every corner (1.0 ps at
most, at ``rst_n``, as in run 34) and both modes' SDC.

3. Layout sums
==============

=====================  ================================================================
File                   sha256
=====================  ================================================================
Routed DEF             0ef6d7e82b4ce9bab41b1d4b374efce14813a652550ac50700d1be1787faa6fc
GDS                    66db2d0f3646c8265b0f52bf48061b5b48586198e28086ec144760829d14310b
=====================  ================================================================

The routed DEF is run 34's (commit cece933). Between cece933 and 82bc68b the layout's inputs changed in the design
description's bench files, which synthesis does not read, and in the GDS merge, which writes no DEF; neither moved
the DEF. The working tree's build of commit 82bc68b wrote the same GDS three times, and the fresh clone's is the
same file. Of the DEF's 69,388 placed cells, 840 are the spare clusters' cells: 798 spares and 42 tie cells, as in
release 2.0 (counted by instance name and cell in the DEF).

4. Spoiled views
================

``make check-views-spoiled`` on the clone's views caught every spoiled case:

.. code-block:: text

   views spoiled: check-views failed on wrong_corner, as it must
   views spoiled: check-views failed on moved_pin, as it must
   views spoiled: check-views failed on blocked, as it must
   views spoiled: check-views failed on renamed_pin, as it must
   views spoiled: 4 passed, 0 failed

It took 2 minutes. The blocked case was caught three times: a reserved track within 0.032 um of an obstruction
(x = 84.496 um), M2 of the abstract in the keep-out, and one violation left by the router on the feedthrough
routes.

5. Release run
==============

``signoff run signoff/louise_aqm_p16.toml --release -j 8 --out build/signoff/p16_release`` ran every check with the
release bars on the clone's layout (36 minutes 29 seconds, beside the DRC draws of run 38):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 201 s
   PASS  slack        36 of 36 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  gatesim      24 of 24 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  ir           2 of 2 items passed, 1937 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 239 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=22569 ... power_mw=102.09 period_ns=1 setup_slack_ns=0.01523 hold_slack_ns=0.007082
   SIGNOFF PASS louise_aqm_p16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is pending. The goals passed: two decisions a cycle, 6 cycles from request to decision (at most 8), and the
locked outline at 22,569 um2 (at most 22,569). All twelve faults were caught: the four planted layouts by the
project's checks (a signal on a reserved M7 track at ``rst_n``, a padded cell against its neighbour, a clock net on
M3, two scan neighbours swapped), each printing its rule, and the eight RTL faults by the bench's workload,
ordering, fields and core-reset runs. The record check found the 20 recorded figures equal to run 34's row.

6. Release 2.0
==============

``make CONFIG=louise_aqm eco`` in a second fresh clone of commit 82bc68b with an empty build folder (four threads,
3 minutes 35 seconds, beside the runs above) gave the routed DEF sha256
4384999a6b1c18a9ab71a1e3fe42158f9a949171c8f09696f3c547d803fdbfa2, run 28's. Its GDS now has no write times
(sha256 ddddf69a...). Release 2.0's sign-off was not run again.

7. Testbench time
=================

``signoff run signoff/louise_aqm_p16.toml --only design,bench -j 4 --out build/signoff/bench_alone`` ran the twelve
testbench runs in the clone with nothing beside it (64 s of wall time with the build): design 14 of 14 and bench
15 of 15 items passed, and the runs took 18.3 s against the 40 s that the sign-off allows.

=====================================  ==========
Run                                    16 (s)
=====================================  ==========
``test=workload``                      0.32
``test=ordering``                      0.31
``test=config``                        4.41
``test=core_reset``                    4.82
``test=axi``                           0.19
``test=resets``, seeds 7 and 8         1.48
``test=fields``                        5.06
``test=random``, three seeds           1.57
``test=scan_capture``                  0.17
Total                                  18.34
=====================================  ==========

On the host of runs 37 and 39 the same command on commit aac61be, whose bench and RTL are these, took 33.2 s with
nothing beside it: ``fields`` 10.9 s, ``core_reset`` 8.5 s and ``config`` 8.0 s were most of it. Both are under
34 s, so the stimulus was not changed. The sign-off's own bench check reported 20.0 s in ``make signoff`` and
26.8 s in the release run, both beside the DRC draws.

8. CI
=====

CI ran on commit 59c03a2 (this record's first text, with the README of release 3.0) in a fresh clone with an empty
environment (``env -i`` with the tool paths), nothing beside it, on the host of this run: nine steps passed in
524 s (8 min 44 s).

=======================  ==========  ==========  ==========
Step                     Branch      Seconds     Run 39
=======================  ==========  ==========  ==========
packages                             6           6
ci-release               function    32          54
ci-function              function    339         537
directed                 function    4           7
directed-mutants         function    16          44
ci-flow                  flow        104         199
equiv                    flow        56          115
ci-early                 flow        358         567
check-floorplan          flow        0           1
Total (wall)                         524         888
=======================  ==========  ==========  ==========

The flow chain (518 s) again sets CI's time; the function branch ended after 391 s. Run 39's times are those of
the host of runs 37 and 39, on commit aac61be.
