..
   ===========================================================================
   25-drc-windows-1.2.1.rst  DRC over the windows of release 1.2.1
   ===========================================================================

##########################################
Run 25: DRC Windows of Release 1.2.1
##########################################

1. Runs
=======

The sign-off DRC of release 1.2.1 checks a draw of 42 of the die's 208 windows, as release 1.2's does. The 17
seeds that run 22 chose to reach every window that a draw reaches were run in full on release 1.2.1's routed layout
(the metal-only stage of run 24's build, DEF sha256 adb5ed9e...), two at a time, each in a folder of its own:
``signoff run signoff/louise_aqm_eco.toml --only drc --seed N -j 3 --out build/drc121-seedN``. Every draw passed
with no marker in a judged rule.

=====  ===================  ==================  ==========================
Seed   Distinct so far      Time                Stock-rule markers (rules)
=====  ===================  ==================  ==========================
1      42 (run 24)          in the sign-off     49,960 (13)
14     80                   605 s               50,455 (13)
57     111                  619 s               49,828 (12)
63     132                  615 s               49,825 (13)
50     148                  598 s               49,799 (13)
19     161                  654 s               51,128 (14)
41     172                  605 s               49,325 (13)
42     181                  637 s               47,721 (14)
12     185                  625 s               49,693 (14)
53     189                  634 s               50,866 (14)
56     192                  615 s               49,976 (14)
11     193                  641 s               50,620 (13)
15     194                  650 s               48,867 (13)
20     195                  621 s               49,446 (13)
27     196                  625 s               51,459 (13)
37     197                  581 s               47,751 (14)
39     198                  610 s               50,332 (12)
59     199                  624 s               49,304 (13)
=====  ===================  ==================  ==========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 605 s          (seed 14)

2. Windows
==========

The windows of each draw were read from the clipped GDS files that the command keeps, by the box of their via
shapes, and for every seed they are the windows that the same seed drew on release 1.2's layout. The map gives,
for each window (column from the west edge, row from the south edge), the first seed that checked it; a dot marks a
window that no seed drew.

.. code-block:: text

     12   57  12   1  19   1  41  63  19  57  63  19   1  63  56  41  39
     11    .  63  14  42  57  14  42  57   1   1  63  63  50  37  50   .
     10    .   1  41   1  63  57  14   1  14   1  14   1  50  11  14  56
      9   14  42  63  14   1  53   1  57  57  14  14   1   1  53  50  20
      8   63  50  19  14   1   1  19  14  50   1  42   1  19  50  42  14
      7    1  14  14  63  63  14   1  57  41  19  14  14  14   1   1   1
      6   57  41  41  57  42  41  57  56  14  57   1  57  14  57  50  57
      5   14   1  57  41  57   1   1   1  14  14  14  14  57  63  14  42
      4   50  41  50  50  50  53   1   1  63  57   1  14  63   1  14  19
      3   12  57  15  63  42  50  14  19  63   1  57   1  50  63  19  57
      2    .   1  59  14  57  14  14  14  14   1  57  57   1  63  50   .
      1    .  41  50  63  19  14  57  63  57  57  19  12  14  27  57   .
      0    .  12  14  42  19  63   1  41   1   1  57   1  57  53   1   .
           0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15

199 of the 208 windows were checked with no judged marker. The nine left are columns 0 and 15 at rows 0 to 2, and
column 0 at rows 10 and 11 and column 15 at row 11. They lie over the outer macros, whose cells have no layout, and
no seed of the 61 read in run 22 draws them, so they are not checked. The patch's spare cells lie in clusters
c13, c14, c17, c24 and c26, in windows (14, 3), (1, 5), (8, 5), (8, 7) and (12, 7), all checked; its new wires were
not mapped window by window.

3. Not Done
===========

The nine windows over the outer macros are unchecked by the sign-off DRC, as in release 1.2. The stock-rule markers
(47,721 to 51,459 a draw) lie in rules that stock blocks break too and are not judged.
