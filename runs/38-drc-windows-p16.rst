..
   ===========================================================================
   38-drc-windows-p16.rst  DRC windows of release 3.0
   ===========================================================================

##########################################
Run 38: DRC Windows of Release 3.0
##########################################

1. Windows and draws
====================

The sign-off DRC of the derivative checks a draw of 51 of the die's 252 windows (18 columns by 14 rows of about
9.52 x 9.41 um), a fifth of them. Run 34's record said 42 windows a run, release 2.0's count; that was wrong, and
the record now gives 51. Which windows a draw checked is read from the clipped GDS files that the command keeps, by
the box of their via shapes (``scripts/drc_windows.py``, which fails on a folder with no clip and on a clip with no
via shape; it was seen to fail on an empty folder).

All draws ran on the derivative's routed layout built from commit 82bc68b (DEF sha256 0ef6d7e8..., run 34's; GDS
sha256 66db2d0f..., the released file of run 40), in the working tree, beside the release runs of run 40. The
default draw is that of runs 34, 37 and 40 (no ``--seed``); it is not the draw of ``--seed 1``, with which it
shares 12 windows. The others ran as
``signoff run signoff/louise_aqm_p16.toml --only drc --seed N -j 3 --out build/drc16-sN``, two to four at a time.

2. Choosing the seeds
=====================

To choose seeds, seeds 1 to 84 were started on the same GDS and stopped once their windows were cut, only to
read which windows each draws; those runs judged nothing. Together with the default draw they draw 244 of the 252
windows. The seeds run in full were chosen from them to cover the most windows with the fewest draws, and the last
two, 40 and 56, were added to check the two windows that only they draw. ``--seed 1`` drew the same 51
windows on this GDS as on a GDS of the same DEF written with write times in its headers (an earlier build), so on
this layout the write times did not move the draw.

=========  ===================  ==================  ==========================
Seed       Distinct so far      Time                Stock-rule markers (rules)
=========  ===================  ==================  ==========================
Default    51                   1487 s (run 40)     63,730 (12)
8          96                   824 s               62,435 (14)
3          128                  846 s               62,278 (13)
7          151                  846 s               62,359 (12)
18         170                  848 s               63,128 (12)
30         185                  831 s               63,364 (12)
14         195                  805 s               62,901 (13)
4          207                  856 s               62,741 (12)
11         215                  854 s               61,809 (13)
57         221                  895 s               61,292 (13)
1          226                  930 s               62,889 (12)
45         231                  875 s               64,257 (12)
63         236                  859 s               63,036 (13)
28         239                  855 s               61,996 (12)
37         240                  841 s               61,628 (13)
39         241                  812 s               64,353 (12)
5          242                  797 s               61,897 (13)
40         243                  779 s               63,561 (12)
56         244                  792 s               63,136 (12)
=========  ===================  ==================  ==========================

Every draw passed with no marker in a judged rule:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 792 s          (seed 56)
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 63136 markers lie in 12 rules that stock blocks break too, and are not judged

The times are those of three jobs a draw, with two to four draws and the release runs side by side.

3. Map
======

The map gives, for each window (column from the west edge, row from the south edge), the first draw that checked
it (D for the default draw); a dot marks a window that no draw checked. It is ``drc_windows.py --map`` over the
19 draws in the order of the table.

.. code-block:: text

     13  56 30 11  D  8  D  7  D 18  D 11 18  7  7  3  5  7 28
     12  57 18  D  8  D  4 63 18  8  4 30  D  3  D  1 39  D  .
     11   .  3 14  3 18  7  7  8  D  D 63  7 18  4  8  4  D  7
     10   8  D  1  D  8 57 14 18  3  D  7 14 11  3  3  4 14  D
      9  30 30  D  8 30 30  D  4  3  7  3  D  D 18  7  8 30  8
      8   8 30  3  8  D 28  8 30  8  D 18  D  8  3  8  8  D  7
      7   D 14 14 45  7  7 57  4  1 45 18 30  7  D  D  D  D  3
      6   4  8  7  1 30 18  3  8  4 18 30  7  3  8 18 30 57 11
      5  14  D  4  3 18  D  D  D  8  3  3  8  7 30 11  D  8  7
      4   3  8  8  8  4 45  D  D  8  D  D  D  D  D  3  8  3 45
      3   8 57  3  3  8  8  3 30  3  D 11  D 18 63 11 57 18 63
      2   .  D  . 14  7  3  3  8  3 18  8  8  D 18  8  . 63 14
      1   .  8  4  8  3  7  8  8  8  3  D 18  8  8  7 11 14 45
      0   .  7 37 28  1  3  D  8  D  D  3  D  3  8  D  .  8 40
          0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17

The 19 draws checked 244 of the 252 windows (96.8%) with no judged marker, against release 2.0's 199 of 208
(95.7%, runs 30 and 32). The keep-out's windows, (5, 6) to (6, 7), were checked by seeds 18, 3, 7 and 57.

4. Windows left
===============

Eight windows are unchecked. Each lies over one of the macros at the die's corners, whose footprints of 8.36 x
33.6 um cover 80.8% or 87.9% of the window; the rest of each is a strip 1.2 to 1.8 um wide beside the macro. No
draw of seeds 1 to 84 or the default draw cuts them; other windows over the same macros were drawn and checked
(for example (0, 12) by seed 57, (0, 13) by seed 56, (2, 0) by seed 37 and (17, 0) by seed 40).

=========  ======================  =====================  ==========================================
Window     x (um)                  y (um)                 Macro over it, share of the window
=========  ======================  =====================  ==========================================
(0, 0)     0.00 to 9.52            0.00 to 9.41           lane A ``u_qs_even``, 87.9%
(0, 1)     0.00 to 9.52            9.41 to 18.82          lane A ``u_qs_even``, 87.9%
(0, 2)     0.00 to 9.52            18.82 to 28.23         lane A ``u_qs_even``, 87.9%
(2, 2)     19.03 to 28.55          18.82 to 28.23         lane A ``u_qs_odd``, 80.8%
(0, 11)    0.00 to 9.52            103.53 to 112.94       lane A ``u_deq_deq``, 87.9%
(15, 0)    142.74 to 152.26        0.00 to 9.41           lane B ``u_qs_odd``, 80.8%
(15, 2)    142.74 to 152.26        18.82 to 28.23         lane B ``u_qs_odd``, 80.8%
(17, 12)   161.77 to 171.29        112.94 to 122.35       lane B ``u_deq_deq``, 87.9%
=========  ======================  =====================  ==========================================

The shares are computed from the macros' placements in the routed DEF and their LEF size. The macros are black
boxes to the DRC, checked at their LEF pins. The sign-off DRC did not judge these eight windows. The router
reported no violation over the whole die (the sign-off's routing check, run 40); that is not the kit's deck.

5. Not judged
=============

The 61,292 to 64,353 markers a draw in 12 to 14 rules that the kit's stock blocks also break are counted by the
command and not judged, and were not traced here. The screening runs of section 2 judged nothing. No DRC error
was found, so no layout script was changed.
