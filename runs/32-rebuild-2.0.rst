..
   ===========================================================================
   32-rebuild-2.0.rst  Release 2.0 rebuilt on a new machine, and its last checks
   ===========================================================================

##############################################################
Run 32: Release 2.0 Rebuilt on a New Machine, and Its Checks
##############################################################

1. Cause
========

The machine that ran runs 28 to 31 was replaced, and its build folders went with it. This run rebuilds release
2.0's layout from the committed files on the new machine, runs CI there, and closes three items that runs 29 to 31
left open: ``make eco-refuse`` on release 2.0's layout, the mutant proofs run from their committed files (with
``--seed 2`` #18 now also on lane A's unit), and window (5, 6) of the sign-off DRC. No RTL, constraint or flow
setting changed.

2. Layout and CI
================

In the repository at commit 923843c, with an empty build folder, ``make eco views`` rebuilt every stage from
synthesis to the routed layout (about nine minutes to the routed GDS, and six more for the views, with CI running
beside it). The routed DEF's SHA-256 sum is run 28's (4384999a6b1c18a9...), so the layout is release 2.0's.

The GDS is not equal byte for byte: the merge writes the time of writing into the library and cell headers
(KLayout's default). A second merge of the same DEF gave a GDS with the same 13,598,604 records, equal but for
those times, so the GDS of run 28 and this one differ in the write times alone, as far as one more merge on this
machine shows; run 28's GDS itself could not be compared, since it went with the old machine.

CI ran on commit 923843c in a fresh clone with an empty environment (``env -i`` with the tool paths):

.. code-block:: text

   ci step packages passed in 7 s
   ci step ci-function passed in 692 s
   ci step directed passed in 5 s
   ci step directed-mutants passed in 22 s
   ci step ci-flow passed in 140 s
   ci step equiv passed in 89 s
   ci step ci-early passed in 665 s
   ci step check-floorplan passed in 1 s
   8 passed, 0 failed

That took 1,621 s, with the layout build, the mutant proofs and the DRC probes of this run beside it, against 532 s
for the same commit on the old machine. CI on commit e118ffa, which adds this run's documents and the mutant-proof
row, passed the same eight steps with nothing beside it in 1,769 s (ci-function 758 s, ci-early 734 s), so the
longer times come with the new machine and not with the load; their cause was not looked into.

3. ECO Refusals
===============

``make eco-refuse`` (281 s) synthesized a small change of its own (tests/cases/xoff_clear_headroom.patch) and
gave the metal-only flow seven patches that need more than wires and spares, on release 2.0's routed layout. Each
was refused with its message:

.. code-block:: text

   eco_refuse: many_registers refused, as it must
   eco_patch: REFUSED 100 new registers need spare flops, but only 84 are free
   eco_refuse: few_spares refused, as it must
   eco_patch: REFUSED no free spare INVx2_ASAP7_75t_R is left (the patch needs 432 of them)
   eco_refuse: hand_not_spare refused, as it must
   eco_refuse: not_spare refused, as it must
   eco_refuse: resized refused, as it must
   eco_refuse: new_cell refused, as it must
   eco_refuse: unknown_net refused, as it must

4. Mutant Proofs
================

``--seed 2`` #18 takes the reset off ``history1_valid`` in the queue-state module. The sign-off's mutant sits in
lane B's instance, but the patch changes the module, so both lanes; run 31 proved it on the lane unit with lane B's
parameters only. The table now holds a second row, ``seed2_18:lane_a``, which applies the same patch and relation
to the lane unit with ``LANE=0`` (the parameter selects only the LFSR's seed). ``make mutant-proof THREADS=3`` ran
the whole table from its committed files, in a clone of commit 2ef5437 (4,976 s):

=====================  ===============================================================================================
Row                    Verdict
=====================  ===============================================================================================
``seed1_25``           PROVED on the cone of ``init_done``, both directions (6 s and 5 s); whole ``aqm_shared``
                       undecided (585 s)
``seed1_control99``    PROVED by k-induction on ``aqm_lane``, lane A (2 frames, 323 s); equivalence tool undecided
                       (590 s)
``seed2_18``           PROVED by k-induction on ``aqm_lane``, lane B (2 frames, 350 s); equivalence tool undecided
                       (548 s)
``seed2_18:lane_a``    PROVED by k-induction on ``aqm_lane``, lane A (2 frames, 364 s); equivalence tool undecided
                       (552 s)
``seed3_11``           PROVED by k-induction on ``aqm_lane``, lane B (2 frames, 362 s); equivalence tool undecided
                       (590 s)
``spoiled_17``         NOT EQUIVALENT, as it must (200 s)
=====================  ===============================================================================================

.. code-block:: text

   mutant-proof: seed1_25 PROVED (cone of aqm_shared.sv to init_done, equivalence tool both ways; whole aqm_shared undecided)
   mutant-proof: seed1_control99 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed2_18 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed2_18:lane_a PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed3_11 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: spoiled_17 NOT EQUIVALENT (aqm_ingress, equivalence tool (FAIL: not equivalent (200 s, ...)))
   mutant-proof: every mutant as expected

The verdicts of run 31 stand, now from the files as committed; the times are longer than run 31's, as other runs
shared the machine.

5. DRC Window (5, 6)
====================

Window (5, 6) (x 49.1 to 59.0 um, y 55.8 to 65.1 um) lies almost wholly in the process-monitor keep-out (x 46.4
to 58.4 um, y 54.5 to 66.5 um), where no cell is placed and M1 to M3 are blocked: it holds supply straps and upper
metal only. Run 30 described it as logic between lane A and the shared part; that was wrong, and the record of run
30 now says where it lies.

The same seed draws other windows on this build than in run 30 (seed 1 shares 9 of its 42 windows with run 30's
seed 1), and a seed drew the same windows twice on this build, so the draw follows the GDS, which differs from run
28's in its write times alone (section 2). To find a draw of (5, 6), seeds were started on this build and stopped
once their windows were cut, only to read which windows each draws (the centre of each clipped window's via
shapes, at least 58% of them inside the window that they name); those runs judged nothing. Of 58 seeds (1 to 27,
37 to 57, 59, 71, 73 to 79 and 81), only seed 78 draws (5, 6); together they draw 199 windows, and the nine that
none draws are over macros again, with (13, 2), over lane B's inner queue-state macro, in place of (0, 10).

Seed 78 was then run in full on this build:
``signoff run signoff/louise_aqm_1ghz.toml --only drc --seed 78 -j 4 --out build/drc32-seed78`` (977 s). Its clipped
windows are the 42 that the probe of seed 78 read, (5, 6) among them, and no marker lies in a judged rule.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 973 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
           note: 51117 markers lie in 12 rules that stock blocks break too, and are not judged

With run 30's 19 draws (198 windows on run 28's GDS), the sign-off DRC has now judged 199 of the 208 windows of
release 2.0's layout without a judged marker; (5, 6) was judged on this build's GDS, which equals run 28's but for
its write times. The nine unchecked windows are those over the outer macros (columns 0 and 15 at rows 0 to 2,
column 0 at rows 10 and 11, column 15 at row 11), as in runs 22, 25 and 30.

6. Scratch Trees
================

``make check-spoiled``, ``make check-views-spoiled``, ``make directed-mutants`` and ``make mutant-proof`` now
remove each caught case's copy (spoiled layout and netlist, spoiled views, patched RTL, the tools' work trees) once
its verdict is printed, and keep its logs; a case that is not caught keeps its copy (commits 39776cb and 85f4ee4).
Run again on this build after the change, every case was caught as before and only logs were left:

.. code-block:: text

   spoiled: check-rules failed on clock_layers, as it must
   spoiled: check-rules failed on padding, as it must
   spoiled: check-rules failed on reserved_track, as it must
   spoiled: check-scan failed on scan_chain, as it must
   spoiled: check-slvt failed on slvt_share, as it must
   spoiled: check-clock failed on clock_drive, as it must
   spoiled: check-utilization failed on unplaced_cell, as it must
   views spoiled: 4 passed, 0 failed
   directed-mutants: PASS, 5 mutants caught
   mutant-proof: spoiled_17 NOT EQUIVALENT (aqm_ingress, equivalence tool (FAIL: not equivalent (197 s, ...)))

The spoiled cases took 38 s and the view cases 213 s; the mutant-proof script ran its spoiled row alone, not the
four proofs again. These are the first runs of the spoiled-layout and spoiled-view cases on the new machine.

7. Not Done
===========

No whole sign-off run was made on this build: its routed DEF is run 28's, which runs 28 and 29 signed off. The
probes of section 5 judged nothing; only the 19 draws of run 30 and seed 78 here count as checked. The GDS stays
with its write times, so its sum changes with each build; the DEF's sum is the one that the records compare.
