..
   ===========================================================================
   17-release.rst  Release 1.1 from a fresh clone
   ===========================================================================

##########################################
Run 17: Release 1.1
##########################################

1. Run
======

Release 1.1 was built from a fresh clone of commit e793121 with an empty build folder, beside the locked limits.
``make signoff`` rebuilt the block from its sources to the routed repair and the views, ran the sign-off command on
every check and the project's checks, and then ``signoff run signoff/louise_aqm.toml --release`` ran on the same
build. Both passed, on four threads a tool.

=====================================  ==========  ==============================================================
Step                                   Time        Result
=====================================  ==========  ==============================================================
``make signoff``                       1,858 s     SIGNOFF PASS, 30 checks, and every project check passed
``signoff run ... --release``          1,464 s     SIGNOFF PASS, 30 checks, release bars
=====================================  ==========  ==============================================================

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 64 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release exit 0 after 1464 s

The routed netlist is identical, cell for cell, to that of run 15, and the record check found every figure within
its 2% of runs/signoff.csv. The figures of the README and of run 15 are therefore those of this run.

2. Faults
=========

At the release the command planted all five of the design's faults, each in a copy of the project, and each failed
the check that must catch it:

.. code-block:: text

   clock_net_on_m3                the command exited with 2 and printed 'rules clock_layers at clknet_0_clk M3'
   padded_cell_against_neighbour  the command exited with 2 and printed 'rules padding at'
   signal_on_reserved_track       the command exited with 2 and printed 'rules reserved_track at rst_n wire'
   scan_neighbours_swapped        the command exited with 2 and printed 'scan FAIL: the shift test did not pass'
   xoff_clear_with_headroom       caught by bench:run/test=workload: BENCH FAIL cycle 1469:
                                  port pfc_xoff expected 0x301000 seen 0x201000

3. Project Checks
=================

The project's checks after ``make signoff`` gave the lines below, equal to those of run 15.

.. code-block:: text

   rules summary: 424 clock nets held to M6/M7 (424 routed), 34015 padded cells, 615 M7 obstructions
   slvt pass: 5.8 % of 54770 cells are SLVT (limit 32 %)
   utilization pass: 58.9 % (limit 65 %)
   clock pass: clk  insertion  235.0 ps (limit 350)
   scan pass: 28654 compares over 8 chains, two loads and an unload of 1194 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (12 s)

CI (``.ci/run``) passed in a clean clone of the same commit with an empty HOME, in 429 s: packages, the sign-off
of lock, design, bench, mutants and coverage, the flow through global placement, equivalence of the placed
netlist, early sign-off and the floorplan check.

Release 1.0 was rebuilt from a fresh clone of commit daac254 with an empty build folder through the routed repair
(``make eco``, 129 s). Its layout came out as recorded in run 10 (77,153 instances, setup +58.7 ps at SS and hold
+7.4 ps at FF by the flow's own report), so the older release stays buildable from its commit.

4. What the Run Left Out
========================

The release bars changed nothing in the block's checks: the DRC deck again ran on 42 of the die's 208 windows (run
16 covers 165), and the markers in rules that stock blocks also break were not judged. LVS traced the GDS's metal
to the cells' pins, with the macros as black boxes and no device extracted. Timing through the macros, power and
drop rest on the macros' typical view and planning power, and are estimates. Shift mode was not searched for
crossings, and no mode times scan capture. Antenna rules, a frozen start, rebuilt views and lower levels do not
apply to this block.
