..
   ===========================================================================
   12-release.rst  Release 1.0 from a fresh clone
   ===========================================================================

##########################################
Run 12: Release 1.0
##########################################

1. Run
======

Release 1.0 was built from a fresh clone of commit daac254 with an empty build folder, beside the locked limits.
``make signoff`` rebuilt the block from its sources to the routed repair and the views, ran the sign-off command on
every check and the project's checks, and then ``signoff run signoff/louise_aqm.toml --release`` ran on the same
build. Both passed, on four threads a tool.

=====================================  ==========  ==============================================================
Step                                   Time        Result
=====================================  ==========  ==============================================================
``make signoff``                       1,640 s     SIGNOFF PASS, 30 checks, and every project check passed
``signoff run ... --release``          1,425 s     SIGNOFF PASS, 30 checks, release bars
=====================================  ==========  ==============================================================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 61 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release exit 0 after 1425 s

The routed netlist is identical, cell for cell, to that of run 11, and the record check found every figure within
its 2% of runs/signoff.csv. The figures of the README and of run 11 are therefore those of this run.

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

The project's checks after ``make signoff`` gave the lines below, equal to those of run 11.

.. code-block:: text

   rules summary: 86 clock nets held to M6/M7 (86 routed), 32421 padded cells, 659 M7 obstructions
   slvt pass: 9.8 % of 73883 cells are SLVT (limit 32 %)
   utilization pass: 57.9 % (limit 65 %)
   clock pass: clk  insertion  229.2 ps (limit 350)
   clock pass: aclk insertion  214.6 ps (limit 420)
   scan pass: 30202 compares over 8 chains, two loads and an unload of 1259 edges
   views: PASS (0 misses)
   XCHECK PASS
   equiv pass: build/louise_aqm/11_eco.v equals the RTL (13 s)

CI (``.ci/run``) passed in a clean clone of the same commit with an empty HOME, in 373 s: packages, the sign-off
of lock, design, bench, mutants and coverage, the flow through global placement, equivalence of the placed
netlist, early sign-off and the floorplan check.

4. What the Run Left Out
========================

The release bars changed nothing in the block's checks: the DRC deck again ran on 45 of the die's 221 windows,
and 53,251 markers in 13 rules that stock blocks also break were not judged. LVS traced the GDS's metal to the
cells' pins, with the macros as black boxes and no device extracted. Timing through the macros, power and drop
rest on the macros' typical view and planning power, and are estimates. Shift mode was not searched for
crossings, and no mode times scan capture. Antenna rules, a frozen start, rebuilt views and lower levels do not
apply to this block.
