..
   ===========================================================================
   39-ci-side-by-side.rst  CI in two branches side by side
   ===========================================================================

##########################################
Run 39: CI in Two Branches Side by Side
##########################################

1. Where the time went
======================

CI on commit da2a61a took 2,048 s with nothing beside it, its nine steps one after another (run 36): ci-function
900 s, ci-early 731 s, ci-flow 210 s. The early sign-off's own logs (run 37, section 3) show that it ran its six
timers, two modes at three corners with one thread each, in two rounds on four jobs (214 s and 180 s), and then
its audit of the constraints at SS for both modes side by side (359 s). Its export of the DEF and tap survey took
14 s. Nothing in the project's inputs to it was superfluous: it needs the placed netlist with its taps, both modes'
constraints and the cells' Liberty, and the placed DEF is written anyway with the placed netlist that the
equivalence step proves.

2. Changes
==========

- CI runs in two branches side by side (commit 3545324): the function steps (release 2.0's lock, design and bench;
  the derivative's lock, design, bench, mutants, coverage and faults; the directed bench and its mutants) and the
  flow chain (flow through global placement with its checks, equivalence of the placed netlist, early sign-off,
  floorplan check), each step after the one before it in its branch. The function branch gives the sign-off
  command nine jobs; the flow chain keeps the layout's and the proof's pinned four threads and gives the early
  sign-off six jobs, one for each timer. The two take 15 cores together.
- Each step's output goes to its own log and is printed whole, with its pass or failure and its time, when the step
  ends. A failing step ends its branch, and the other branch starts no further step; every step left is printed
  as not run (commit 52568a2 names the failed step in that line and adds the failing branch's own steps), and
  .ci/run counts them as failed.
- The early sign-off was given the placed database instead of the DEF. On commit 46ff960 CI then failed at that
  step in 3 s: the command's own timer refused the flow's database ("incompatible database schema revision 0.139
  > 0.129"). The flow's database format is newer than the command's, so the DEF stays (commit aac61be).

No check was dropped, and no check of the command was changed.

3. Time
=======

CI on commit aac61be in a fresh clone with an empty environment (``env -i`` with the tool paths), nothing beside
it: nine steps passed in 888 s (14 min 48 s).

=======================  ==========  ==========  ==========
Step                     Branch      Seconds     Run 36
=======================  ==========  ==========  ==========
packages                             6           5
ci-release               function    54          56
ci-function              function    537         900
directed                 function    7           9
directed-mutants         function    44          41
ci-flow                  flow        199         210
equiv                    flow        115         95
ci-early                 flow        567         731
check-floorplan          flow        1           1
Total (wall)                         888         2,048
=======================  ==========  ==========  ==========

The function branch ended after 642 s and the flow chain after 882 s, so the flow chain sets CI's time. In the
early sign-off the six timers now run at once (215 to 238 s) and the audit after them took 313 s; the export and
tap survey took 17 s. The function sign-off's mutants (368 s) and faults (167 s) are most of ci-function.

4. Planted failures
===================

Each branch was given a failure in a fresh clone of commit aac61be, with the same command:

- Function branch: release 1.2's bench fault that clears XOFF with headroom left, applied to rtl/. Release 2.0's
  bench failed 5 of its 15 items in ci-release ("BENCH FAIL cycle 1469 (1469000): port pfc_xoff expected 0x301000
  seen 0x201000" in the workload run), the step failed in 40 s, the flow chain finished ci-flow (150 s) and started
  nothing after it: "2 passed, 7 failed", exit 1, 154 s.
- Flow chain: the derivative's die width set to 160.056 um. The floorplan stopped with "FLOW-FAIL: utilization
  55.7 % is off the target; derive the outline again" and ci-flow failed in 98 s; the function branch finished
  ci-function (377 s) and did not start the directed bench: "3 passed, 6 failed", exit 1, 425 s.

In the first case the failing branch's own steps after the failure were left out of the printed list, though
counted as failed; commit 52568a2 prints them as not run.
