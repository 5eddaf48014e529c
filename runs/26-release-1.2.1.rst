..
   ===========================================================================
   26-release-1.2.1.rst  Release run of release 1.2.1
   ===========================================================================

##########################################
Run 26: Release 1.2.1
##########################################

1. Run
======

A fresh clone of commit 80cbb82 with an empty build folder ran ``make signoff SIGNOFF_JOBS=8`` (layout stages at
their pinned four threads, the sign-off command with eight jobs), then, on the same build,
``signoff run signoff/louise_aqm.toml --release`` and ``signoff run signoff/louise_aqm_eco.toml --release``, eight
jobs each. ``make signoff`` took 4,634 s, the two release runs 1,625 s and 1,416 s. The second release run
failed one fault, which commit 2e5da32 mends; the same clone, brought to that commit, then ran the release 1.2.1
configuration's release run again on the same build.

.. code-block:: text

   base: build/louise_aqm/11_eco.def is release 1.2's routed layout (sha256 a8ae9ab98e4c5690...)
   SIGNOFF PASS louise_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       10 of 10 items passed, 225 s
   PASS  faults       7 of 7 items passed, 172 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS louise_aqm_eco: 31 passed; not applicable: antenna, rebuilt, levels
   eco_prove: PASS .../rel121build/louise_aqm_eco/12_metal.proof.v
   eco: masks changed M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   eco: PASS 60 listed connections in the layout, no other connection changed
   SIGNOFF PASS louise_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (--release, 5 faults)
   ERROR faults       7 of 8 items passed, 162 s
           error patch_row_missing_in_layout: the command fails without the fault: make: *** [eco/eco.mk:149: check-eco] Error 1
   SIGNOFF FAIL louise_aqm_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
   PASS  faults       8 of 8 items passed, 160 s                                           (2e5da32, same build)
   SIGNOFF PASS louise_aqm_eco: 31 passed; not applicable: antenna, rebuilt, levels

2. Result
=========

Both configurations gave SIGNOFF PASS in ``make signoff``, with every project check passing on both layouts: rules,
SLVT share, utilization, insertion delay and skew, the shift test through the eight chains, the views read back,
the four-state check, equivalence of both routed netlists and ``check-eco``. The release run of release 1.2 passed, its five layout and RTL faults caught. That of release 1.2.1 passed every
check but one fault of its own: the patch-list fault's command read a spoiled list that only its spoiling step
writes, so the command failed on the clean copy as well, which the sign-off rightly counts as no catch. The
spoiling step now edits the copy's own generated list, and the command is plain ``make check-eco``, which passes on
the clean copy and prints ``eco: FAIL`` on the spoiled one (seen on a scratch copy). The release run of release 1.2.1 on commit 2e5da32 then gave SIGNOFF PASS in 1,267 s, all eight faults caught. Commit 2e5da32
changes only that fault's definition and its spoiling script, which no build step reads. The routed DEFs have the
SHA-256 sums of run 24 (release 1.2 a8ae9ab9…, that of runs 18 and 20; release 1.2.1 adb5ed9e…), and release
1.2.1's figures lie within the record of run 24: setup +37.2 ps at SS, hold +22.9 ps at SS and +3.4 ps at FF,
85.1 mW, 0.92% drop, 44 nets rerouted, no cell added, removed, resized or moved.

The same commit in a folder from ``git archive`` (no .git, a new HOME) built release 1.2's layout with ``make`` in
244 s, with the same DEF checksum. CI (.ci/run on a fresh clone with an empty HOME) passed its seven steps in
747 s on commit 80cbb82 and in 770 s on commit 2e5da32.

3. Not Done
===========

Releases 1.0, 1.1 and 1.2 were not rebuilt from their own commits in this run; their commits are unchanged.
