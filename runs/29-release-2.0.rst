..
   ===========================================================================
   29-release-2.0.rst  Release run of release 2.0
   ===========================================================================

##########################################
Run 29: Release 2.0
##########################################

1. Run
======

A fresh clone of commit f361165 with an empty build folder ran ``make signoff SIGNOFF_JOBS=8`` (layout stages at
their pinned four threads, the sign-off command with eight jobs), then, on the same build,
``signoff run signoff/louise_aqm_1ghz.toml --release -j 8``. No RTL, constraint or flow setting changed from run 28:
commit f361165 differs from run 28's tree by the view script of commit 6701d89 and by documents. Every stage ran
from synthesis, and the routed DEF has run 28's SHA-256 sum (4384999a6b1c18a9...).

======================================================  ==========  ==========================================
Command                                                 Time        Verdict
======================================================  ==========  ==========================================
``make signoff SIGNOFF_JOBS=8``                         1,986 s     SIGNOFF PASS, 30 checks; project checks
                                                                    pass; exit 0
``signoff run signoff/louise_aqm_1ghz.toml --release``  1,628 s     SIGNOFF PASS, 30 checks, 12 faults caught
======================================================  ==========  ==========================================

The release run's report, shortened:

.. code-block:: text

   signoff 1.6d: louise_aqm_1ghz (block, asap7)
   PASS  slack        36 of 36 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  gatesim      24 of 24 items passed, 1225 s
   PASS  mutants      2 of 2 items passed, 1291 s
   PASS  power        3 of 3 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  faults       12 of 12 items passed, 152 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_decisions_per_cycle=2 bench_max_latency_cycles=6 synth_cells=51055 die_area_um2=19021
            cell_area_um2=9046.1 wire_length_um=5.3603e+05 power_mw=99.952 period_ns=1 setup_slack_ns=0.022104
            hold_slack_ns=0.009961 timed_endpoints=40175 exceptions=8 excepted_endpoints=4 max_delays_ns=11
   SIGNOFF PASS louise_aqm_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's checks that ``make signoff`` runs after the command all passed on the clone's layout:

.. code-block:: text

   rules summary: 391 clock nets held to M6/M7 (391 routed), 34022 padded cells, 615 M7 obstructions
   slvt pass: 10.5 % of 57004 cells are SLVT (limit 32 %)
   utilization pass: 59.8 % (limit 65 %)
   clock pass: clk  insertion  210.3 ps (limit 350)
   clock pass: clk  skew        57.1 ps (limit  80)
   clock pass: aclk insertion  203.4 ps (limit 420)
   clock pass: aclk skew         9.9 ps (limit  80)
   scan pass: 28912 compares over 8 chains, two loads and an unload of 1205 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (24 s)

2. Result
=========

Both runs passed with nothing pending. The release run planted the configuration's twelve faults and caught each:
the four layout faults (a padded cell against its neighbour, a signal on a reserved M7 track, a clock net on M3,
two scan neighbours swapped) by the project's rule and scan checks, and the eight RTL faults of releases 1.2 and
1.2.1 by the bench. The record check passed on all 20 recorded figures, against the row that run 28 recorded.

The figures equal run 28's, since the layout is the same: setup +22.1 ps at SS and +121.8 ps at FF, hold +35.9 ps
at SS, +12.2 ps (functional) and +10.0 ps (shift) at FF, 100.0 mW at TT in the workload run with 1.19 mW of
leakage, 1.08% of static drop, 57,004 placed cells, 9,046.1 um2 of standard cells at 59.8% utilization, and
536,035 um of wire. The default mutant draw caught 30 of 30 and 20 of 20, and coverage reached 100% of lines and
branches.

3. Not Done
===========

The DRC of this run checked the default draw of 42 windows; the other draws on the same layout are run 30's.
