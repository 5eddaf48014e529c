..
   ===========================================================================
   36-rebuild-ci-p16.rst  Release 2.0 rebuilt and CI with the derivative
   ===========================================================================

##########################################
Run 36: Release 2.0 Rebuilt and CI with the Derivative
##########################################

1. Release 2.0 from this tree
=============================

Release 2.0's configuration was built by ``make eco`` in a fresh clone of commit cf3e56a with an empty build folder
(four threads, 10 minutes, beside other runs). That commit holds the configuration packages, the design
descriptions with the bench packages and the changed testbenches. The routed DEF's sha256 is
4384999a6b1c18a9ab71a1e3fe42158f9a949171c8f09696f3c547d803fdbfa2, run 28's, as it was from commit 1a03ed4 in run 33.
The derivative's commits therefore left release 2.0's build unchanged. Its sign-off was not run again.

2. CI
=====

CI now runs the derivative's checks and release 2.0's lock, design and bench. Its first run, on commit 88b0d6d,
failed at the flow step:

.. code-block:: text

   die            157.248 x 120.960 um (1.300:1)
   utilization    61.8 %  (target 52 %)
   FLOW-FAIL: utilization 61.8 % is off the target; derive the outline again
   ci step ci-flow failed in 110 s

The make that runs CI's steps is started for release 2.0 and passes ``CONFIG=louise_aqm_p16`` to each step, but it
also exports the folder of the layout settings, which the step's make then took as given: the derivative's netlist
was floorplanned on release 2.0's outline. The folder is now set from the configuration (commit 3683be3), and CI on
that commit passed in a fresh clone with an empty environment:

==========================  ==========
Step                        Seconds
==========================  ==========
packages                    5
ci-release                  56
ci-function                 986
directed                    7
directed-mutants            35
ci-flow                     211
equiv                       83
ci-early                    885
check-floorplan             1
Total (wall)                2,269
==========================  ==========

That run shared the machine with the derivative's whole sign-off (eight jobs) and the mutant proofs (three
threads). CI then ran on commit da2a61a with nothing beside it and passed all nine steps in 2,048 s (ci-release 56 s,
ci-function 900 s, directed 9 s, directed-mutants 41 s, ci-flow 210 s, equiv 95 s, ci-early 731 s). CI takes far
longer than the 20 minutes aimed at, mostly in the derivative's mutant draw and bench faults and its early
sign-off.
