..
   ===========================================================================
   22-drc-windows-1.2.rst  DRC over the windows of release 1.2
   ===========================================================================

##########################################
Run 22: DRC Windows of Release 1.2
##########################################

1. Runs
=======

The sign-off command runs the kit's DRC deck on a draw of 42 of the die's 208 windows (16 columns by 13 rows),
and a draw depends on the seed alone: release 1.2's default draw checked the same windows as release 1.1's. To
choose the draws, 61 further seeds (10 to 70) were started on release 1.2's layout and stopped once their windows
were cut, only to read which windows each one draws; those runs judged nothing. From them, 17 seeds that cover
every window any of them reaches were run in full on release 1.2's routed layout (run 18's database, commit
3803c70), four at a time, each in a folder of its own:
``signoff run signoff/louise_aqm.toml --only drc --seed N -j 3 --out build/drc-seedN``. Every draw passed with
no marker in a judged rule.

=====  ===================  ==================  ==========================
Seed   Distinct so far      Time                Stock-rule markers (rules)
=====  ===================  ==================  ==========================
1      42 (runs 18, 20)     in the sign-off     49,945 (13)
14     80                   575 s               50,435 (13)
57     111                  589 s               49,825 (12)
63     132                  587 s               49,817 (13)
50     148                  575 s               49,797 (13)
19     161                  549 s               51,119 (14)
41     172                  528 s               49,311 (13)
42     181                  548 s               47,710 (14)
12     185                  535 s               49,688 (14)
53     189                  586 s               50,861 (14)
56     192                  562 s               49,971 (14)
11     193                  564 s               50,606 (13)
15     194                  567 s               48,849 (13)
20     195                  575 s               49,434 (13)
27     196                  587 s               51,455 (13)
37     197                  554 s               47,734 (14)
39     198                  580 s               50,319 (12)
59     199                  538 s               49,283 (13)
=====  ===================  ==================  ==========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 575 s          (seed 14)

2. Windows
==========

The windows of each draw were read from the clipped GDS files that the command keeps, by the box of their via
shapes. The map gives, for each window (column from the west edge, row from the south edge), the first seed that
checked it; a dot marks a window that no seed drew.

.. code-block:: text

          0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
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

The 18 draws checked 199 of the 208 windows (96%). The nine left, columns 0 and 15 in rows 0 to 2 and 10 to 11,
were drawn by none of the 62 seeds tried. Each lies over one of the four outer macros, whose views have no
layout, and the command's draw did not reach them; they were not checked.

3. Not Checked
==============

These draws judge release 1.2's layout. No draw has run on a release 1.2.1 layout, which does not exist yet (run
21). The 47,710 to 51,455 markers a draw in 12 to 14 rules that the kit's stock blocks also break are counted by
the command and not judged, and were not traced here.
