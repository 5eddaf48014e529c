..
   ===========================================================================
   16-drc-windows.rst  DRC over further windows of release 1.1
   ===========================================================================

##########################################
Run 16: DRC Windows
##########################################

1. Runs
=======

The sign-off command runs the kit's DRC deck on a draw of 42 of the die's 208 windows, each 9.83 x 9.30 um
(16 columns of the width, 13 rows of the height) with a halo of about 0.5 um. On release 1.1's routed layout (run
15), the DRC check was run again with eight other draws, each in a folder of its own:
``signoff run signoff/louise_aqm.toml --only drc --seed N -j 3 --out build/drc-seedN``, N = 2 to 9. Every draw
passed, with no marker in a judged rule.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 427 s          (seed 2)
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
           note: 51131 markers lie in 14 rules that stock blocks break too, and are not judged

2. Windows
==========

The windows of each draw were read from the clipped GDS files that the command keeps, by the box of their via
shapes. The table below gives the distinct windows after each draw.

=====  =================  ========================
Draw   Windows checked    Distinct windows so far
=====  =================  ========================
1      42 (run 15)        42
2      42                 73
3      42                 101
4      42                 117
5      42                 125
6      42                 138
7      42                 150
8      42                 162
9      42                 165
=====  =================  ========================

The nine draws checked 165 of the 208 windows (79% of the die). The map below gives, for each window (column from
the west edge, row from the south edge), the first draw that checked it. A dot marks a window that no draw
checked. More than half of these lie over the eight macros (columns 0 to 2 and 13 to 15 in rows 0 to 3 and 9 to
12), where the kit's macros have no layout. The rest are spread without a pattern.

.. code-block:: text

           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
     12    .  6  1  4  1  3  .  2  8  2  .  1  3  2  .  .
     11    .  3  .  3  2  3  7  3  1  1  3  7  4  .  8  .
     10    .  1  .  1  2  4  6  1  3  1  2  1  2  .  3  .
      9    9  2  6  8  1  .  1  4  3  4  3  1  1  .  7  .
      8    8  2  2  8  1  1  3  .  6  1  .  1  8  5  4  3
      7    1  2  9  .  4  4  1  3  5  .  6  5  7  1  1  1
      6    .  8  4  7  9  .  3  6  2  4  1  7  3  8  6  .
      5    .  1  2  3  5  1  1  1  4  3  4  7  5  6  2  4
      4    3  7  4  6  4  6  1  1  2  2  1  2  5  1  3  7
      3    8  5  3  3  3  2  2  2  6  1  2  1  .  2  .  6
      2    .  1  .  .  7  .  3  2  3  1  2  2  1  .  3  .
      1    .  8  4  2  3  2  8  2  8  3  .  2  2  .  7  .
      0    .  .  .  .  .  2  1  5  1  1  7  1  6  .  1  .

3. Markers
==========

No draw reported a marker in a rule that the command judges. Each reported 50,144 to 51,393 markers in 12 to 14
rules that the stock blocks of the kit also break, which the command counts and does not judge, as in release
1.0 (run 11). Their causes were not traced further here.

4. Not Checked
==============

Forty-three windows, about a fifth of the die, were checked by no draw.
