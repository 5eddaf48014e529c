..
   ===========================================================================
   30-drc-windows-2.0.rst  DRC windows and spoiled layouts of release 2.0
   ===========================================================================

######################################################
Run 30: DRC Windows and Spoiled Layouts of Release 2.0
######################################################

1. DRC Draws
============

The sign-off DRC checks a draw of 42 of the die's 208 windows (16 columns by 13 rows). The 17 seeds that run 22
chose were run in full on release 2.0's routed layout (run 28's build, DEF sha256 4384999a..., the layout that run
29 rebuilt), two at a time, each in a folder of its own:
``signoff run signoff/louise_aqm_1ghz.toml --only drc --seed N -j 3 --out build/drc20-seedN``. Seed 1 is the
default draw of runs 28 and 29. Every draw passed with no marker in a judged rule.

=====  ===================  ==================  ==========================
Seed   Distinct so far      Time                Stock-rule markers (rules)
=====  ===================  ==================  ==========================
1      42                   in run 28           51,490 (12)
14     79                   676 s               51,419 (13)
57     108                  686 s               51,772 (12)
63     130                  652 s               51,638 (13)
50     147                  649 s               51,337 (13)
19     158                  640 s               53,799 (14)
41     168                  614 s               51,090 (12)
42     177                  625 s               50,170 (13)
12     181                  600 s               50,663 (13)
53     185                  630 s               52,810 (14)
56     188                  554 s               51,930 (13)
11     191                  551 s               50,125 (13)
15     192                  607 s               49,998 (14)
20     193                  617 s               50,179 (14)
27     194                  639 s               52,204 (13)
37     195                  574 s               48,528 (14)
39     196                  638 s               51,330 (12)
59     197                  610 s               50,968 (12)
9      198                  624 s               51,927 (13)
=====  ===================  ==================  ==========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 624 s          (seed 9)
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
           note: 51927 markers lie in 13 rules that stock blocks break too, and are not judged

2. Windows
==========

The windows of each draw were read from the clipped GDS files that the command keeps, by the box of their via
shapes. On this layout a seed does not always draw the windows that it drew on releases 1.2 and 1.2.1: the 18
draws of runs 22 and 25 reached 197 windows here, and windows (5, 0) and (5, 6) were left. To find draws for them,
every other seed from 2 to 70 (52 seeds) was started on the same layout and stopped once its windows were cut,
only to read which windows it draws; those runs judged nothing. Seeds 9, 13, 21, 23, 28 and 34 draw (5, 0), and
seed 9 was run in full. No seed from 1 to 70 draws (5, 6).

The map gives, for each window (column from the west edge, row from the south edge), the first seed that checked
it; a dot marks a window that no seed checked.

.. code-block:: text

     12  57  12   1  19   1  41  63  14  57  63  19   1  63  56  41  39
     11   .  63  14  42  57  14  42  57   1   1  63  63  50  37  50   .
     10   .   1  41   1  63  57  14   1  14   1  14   1  50  11  14  56
      9  14  42  63  14   1  53   1  57  57  14  14   1   1  53  50  20
      8  63  50  19  14   1   1  50  14  50   1  42   1  19  57  42  14
      7   1  14  14  63  63  14   1  57  41  19  14  14  14   1   1   1
      6  57  41  41  57  42   .  57  56  14  57   1  57  14  57  50  57
      5  14   1  57  41  11   1   1   1  14  14  14  14  57  63  14  42
      4  50  41  50  50  50  53   1  50  63   1   1   1  63   1  14  19
      3  12  57  15  63  42  50  14  19  63   1  57   1  50  63  19  57
      2   .   1  59  14  57  14  63  14  14   1  57  57  11  63  50   .
      1   .  41  50  63  19  14  57  63  63  57  19  12  14  27  57   .
      0   .  12  14  42  19   9   1  41   1   1  57   1  57  53   1   .
          0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15

The 19 draws checked 198 of the 208 windows (95%) with no judged marker. Ten are unchecked: the nine over the
outer macros (columns 0 and 15 at rows 0 to 2, column 0 at rows 10 and 11, column 15 at row 11), which no seed
draws, as on releases 1.2 and 1.2.1, and window (5, 6), which seed 41 drew on those releases and no seed from 1
to 70 draws on this layout. (5, 6) lies almost wholly in the process-monitor keep-out, with supply straps and
upper metal only; an earlier text of this record placed it in logic, which was wrong (run 32, section 5, where
seed 78 checks it).

3. Spoiled Layouts
==================

Each project check was run on a copy of the same routed layout spoiled with one fault of its kind
(``make check-spoiled``), and the view check on views spoiled with one fault each (``make check-views-spoiled``).
Every planted case was caught and printed the line that names it.

.. code-block:: text

   spoiled: check-rules failed on clock_layers, as it must
   spoiled: check-rules failed on padding, as it must
   spoiled: check-rules failed on reserved_track, as it must
   spoiled: check-scan failed on scan_chain, as it must
   spoiled: check-slvt failed on slvt_share, as it must
   slvt FAIL: 36.4 % of 57004 cells are SLVT (limit 32 %)
   spoiled: check-clock failed on clock_drive, as it must
   clock FAIL: clk  insertion  504.5 ps (limit 350)
   spoiled: check-utilization failed on unplaced_cell, as it must
   views spoiled: check-views failed on wrong_corner, as it must
   views spoiled: check-views failed on moved_pin, as it must
   views spoiled: check-views failed on blocked, as it must
   views spoiled: check-views failed on renamed_pin, as it must
   views spoiled: 4 passed, 0 failed

4. Not Checked
==============

Ten windows are unchecked by the sign-off DRC (section 2). The 48,528 to 53,799 markers a draw in 12 to 14 rules
that the kit's stock blocks also break are counted by the command and not judged, and were not traced here.
