..
   ===========================================================================
   35-bench-p16.rst  Testbench at 16 profiles, coverage and mutants
   ===========================================================================

##########################################
Run 35: Testbench at 16 Profiles, Coverage and Mutants
##########################################

1. Cause
========

Both benches fixed the profile count at 8, so against the derivative's RTL the model was built for 8 profiles and
the main bench failed six of its twelve runs (``signoff run signoff/louise_aqm_p16.toml --only design,bench``):

.. code-block:: text

   test=config          BENCH FAIL cycle 150: port s_axi_rdata expected 0x8 seen 0x10
   test=random,seed=1   BENCH FAIL cycle 1622: port s_axi_rdata expected 0x0 seen 0x1ffff
   test=random,seed=2   BENCH FAIL cycle 1450: port s_axi_rresp expected 0x2 seen 0x0
   test=random,seed=3   BENCH FAIL cycle 1840: port s_axi_bresp expected 0x2 seen 0x0
   test=resets          BENCH FAIL cycle 4508 (seed 7) and 4500 (seed 8): s_axi_rdata expected 0x8 seen 0x10

The lock of release 2.0's testbench was lifted for this change alone. Every change is listed below with its reason.
Nothing that the bench checked before was removed or weakened, and the runs of the design descriptions are the
same twelve.

2. Changes
==========

The changes to the main testbench (tb/louise_aqm_tb.sv) are listed below.

====  ===================================================  ===============================================================
No.   Change                                               Reason
====  ===================================================  ===============================================================
1     The count comes from the bench package of the        The sign-off cannot override parameters, and the netlists
      design description, and the model is built with it  that gate simulation runs carry no RTL package
2     The three addresses of the last profile in the       At 16 the old addresses lie inside the table. At 8 the list,
      register sweep are derived from the count           its order and the random draws are unchanged
3     The write of ``NUM_PROFILES`` to a queue profile     At 8 the statements, answers and cycles are as before (SLVERR,
      index takes its expected answer from the index rule  index 7 kept). At 16 the interface and the model give OKAY and
                                                           index 0, where the old line expected SLVERR
4     New: on queues 0x00, 0x7E and 0xFF of both lanes,    The index limits on both lanes' registers at either count
      writes of ``NUM_PROFILES`` - 1, ``NUM_PROFILES``,    (7 accepted and 8 refused at 8, 15 accepted at 16)
      15, 0x10 with the top index, and 0xFFFFFFF0, each
      answer checked and each value read back
5     New: one queue a profile on each lane, one-cell      Traffic on profiles 8 to 15 in both lanes, not left to a random
      lossy requests through the colors for 20 rounds,     draw, with decisions that differ between any two profiles and
      limits that differ by profile and color, weight p    each profile's weight in use
      mod 3; the run fails unless every color of every
      profile on both lanes shows an admit, a marked
      admit and a WRED drop
6     New: every table word written with the complement    Each clock gate of the table, the weight gates and the select of
      of its contents, strobes 0101 in descending and      bit 16 are loaded and held against new data at least once at
      1010 in ascending order, read back after each pass;  the configured count, and a write decoded to the wrong word
      between the passes ``PARAMS`` and the 32 words of    shows in one of the two orders; the earlier sweeps left this to
      the page past the table (SLVERR on write and read)   random strobes and order
7     The outcomes of change 5 are recorded in the         Needed by change 5
      response check
====  ===================================================  ===============================================================

Changes 4 to 6 run at the end of the config run, so every other run, and the config run up to them, keeps its
stimulus cycle for cycle at 8 profiles. The directed testbench takes its count from the same package (change 8),
its watchdog grows with the count (20,000 cycles at 8 as before, 28,000 at 16, since ``profile_reset`` takes 15,880
cycles at 16) (change 9), and its strobe run also sweeps every strobe pattern over the last profile's yellow entry
and weight and over lane A's index of queue 55 (change 10), so that the highest profile's gates and lane A's index
register see every pattern at both counts. The testbench notes describe the new checks (change 11).

Each new check was seen to fail on a planted fault in a scratch copy of the RTL at 16 profiles, run with the new
checks alone: a lost bit 3 of the lanes' profile index and a table write that ignores index bit 3 (the profile walk,
cycles 2818 and 2810), byte 1 of a threshold of profile 15 loading on a byte 0 write (the table strobes, read
0x1ffee where 0x100ee was expected), the weights of profiles 8 to 15 loading without their strobe (the table
strobes), and a decode that lets 0x2800 alias profile 0 (the page past the table, BRESP 0 where 2 was expected).
The profile walk's own completeness check failed with four rounds in place of 20.

3. Results
==========

All twelve runs pass at both counts (sign-off, design 14 of 14 and bench 15 of 15 items). The times are those of
the sign-off's Verilator build with the machine loaded by about ten threads.

=====================================  ==========  ==========
Run                                    8 (s)       16 (s)
=====================================  ==========  ==========
``test=workload``                      0.54        0.67
``test=ordering``                      0.38        0.63
``test=config``                        4.35        8.82
``test=core_reset``                    7.72        8.96
``test=axi``                           0.42        0.67
``test=resets``, seeds 7 and 8         1.53        1.97
``test=fields``                        7.11        11.91
``test=random``, three seeds           2.10        2.27
``test=scan_capture``                  0.13        0.27
Total                                  24.26       36.17
=====================================  ==========  ==========

Before the change the runs took 21.85 s at 8. At 16 the total is within the 40 s that the sign-off allows, with
3.8 s to spare on a loaded machine; most of the growth is the larger design, as ``core_reset`` and ``fields`` run the
same cycles at both counts. ``make directed`` passes its five runs at both counts, and ``make directed-mutants``
catches its five mutants at both counts, each by the run that caught it before.

4. Index at the count
=====================

At 16 profiles a queue profile index of 16 is not refused, and this is the specified behaviour. The queue profile
registers hold the index field [3:0] and ignore the bits above it, and the index check reads the field alone after
the strobes are merged (Louise-AQM Interface, section 4.1). At 16 profiles every value of the field is a legal index,
so no queue profile write is refused; a write of 16 is answered OKAY and sets index 0 (Louise-AQM Specification,
section 15.1). The RTL and the reference model do this, and the bench checks it on both lanes with the writes of 15
and 16 listed in section 2. An earlier text of this record called it a requirement not met; that reading of the
request was wrong, since the four-bit field has no illegal value at 16 profiles.

5. Coverage and mutants
=======================

On the derivative, with both testbenches (run 34's whole sign-off for the default draw, and
``signoff run signoff/louise_aqm_p16.toml --only mutants --seed N -j 3`` for the others), the draws gave:

=========  ====================  ====================  ============================================================
Draw       All modules           Control logic         Survivors
=========  ====================  ====================  ============================================================
Default    30 of 30              20 of 20              none
Seed 1     29 of 30              19 of 20              #24 ``init_count[3]`` inverted, control #98 lane A's even
                                                       queue-state read enable stuck at 1
Seed 2     29 of 30              20 of 20              #18 lane B's ``history1_valid`` reset condition stuck at 0
Seed 3     29 of 30              20 of 20 (1 proved    #11 lane B's dequeue-enqueue macro read enable stuck at 1
                                 equivalent)
=========  ====================  ====================  ============================================================

Coverage is 100% of lines (724) and of branches (194) by the main testbench alone. The survivors are release
2.0's four (``--seed 1`` #25 and control #99 there, one number lower here because the draw's list moved by one
entry), whose patches in tests/mutants/proofs apply unchanged. ``make mutant-proof`` with the table's new rows at
``NUM_PROFILES=16`` proves them at 16 profiles as at 8 (section 6). A release counts the main testbench alone,
which catches 27, 28 and 29 of 30 in the three seeded draws and 30 of 30 in the default one.

6. Survivors proved at 16 profiles
==================================

``make mutant-proof MUTANT_NAMES="seed1_25:p16 seed1_control99:p16 seed2_18:p16 seed3_11:p16" THREADS=3`` applied
each survivor's patch to a copy of the RTL and proved its unit at ``NUM_PROFILES=16`` (65 minutes, beside other
runs), with the methods of release 2.0's rows (run 31):

.. code-block:: text

   mutant-proof: seed1_25:p16 PROVED (cone of aqm_shared.sv to init_done, equivalence tool both ways; whole aqm_shared undecided)
   mutant-proof: seed1_control99:p16 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed2_18:p16 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: seed3_11:p16 PROVED (aqm_lane from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided)
   mutant-proof: every mutant as expected

The inductions held over two frames in 398 to 428 s each, on 122 registers of the lane with 10 or 11 relaxed. As at
eight profiles, the proofs are on units and not on the block, the cone proof of ``--seed 1`` #24 starts from a reset,
and the sign-off's mutant check does not use them, so the four stay survivors in its draws. Only the derivative's
rows were run; release 2.0's rows were not run again.
