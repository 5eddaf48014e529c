..
   ===========================================================================
   runs.rst  Table of the layout runs
   ===========================================================================

##########################################
Louise-AQM Runs
##########################################

Each run that decided something is listed below with the stage it reached and its figures at the SS corner.
Timing before the clock tree uses ideal clocks and estimated wires. A record of each run stands beside this
table. From run 02 on, hold is the worse of SS and FF, and timing is on estimated wires up to global route and on
extracted wires after it. Run 03's timing is from its global route, since extraction refused the layout.
Overflow counts gcell edges over the adjusted capacity, each with free tracks left, and DRC counts the router's
markers. Runs 08 to 12 share one layout: run 10's figures are the flow's own, and those of runs 08, 09, 11 and 12
the sign-off command's. Runs 15 to 17 share release 1.1's layout, runs 18, 20 and 22 share release 1.2's, and runs 28 to 30 and 32 share release 2.0's (run 32 rebuilt it with an equal DEF). Runs 33 and 34 are the
16-profile derivative: run 33's figures are its global route's, from the flow, and run 34 routed the same
placement, with the sign-off command's figures. Runs 37, 38 and 40 share run 34's layout (run 40, release 3.0,
rebuilt it with an equal DEF), and run 39 changed CI alone. Runs 41 and 42 laid out and released both
configurations with the AXI ready gate; their rows give the derivative's figures, and their records give release
2.0.1's beside them. Run 23's figures are the metal-only stage's own, run 24's release 1.2.1's at sign-off. Runs 07 and 19 changed the testbench alone, and run 31 added a directed testbench beside it. Run 13 counts the synthesized netlist, and its area is that of the standard
cells. The Cells column counts the layout's instances without fill, taps and macros included.

=====  ========  ==================  ===========  ========  ========  ========  ========  =====  ===========  ======================
Run    Commit    Stage reached       Cells        WNS ps    TNS ps    Hold ps   Overflow  DRC    Area um2     Record
=====  ========  ==================  ===========  ========  ========  ========  ========  =====  ===========  ======================
01     03d1e31   detailed placement  74,892       +33.2     0         −9.4      n/a       n/a    21,835 die   01-trial-netlist.rst
02     03d1e31   clock tree          76,822       +29.9     0         +5.5 FF   n/a       n/a    21,835 die   02-clock-tree.rst
03     03d1e31   detailed route      77,910       +24.2     0         +6.8 FF   1 edge    67     21,835 die   03-first-route.rst
04     7bdf791   routed repair       78,468       +23.7     0         +10.1 FF  1 edge    0      21,835 die   04-routed-layout.rst
05     7bdf791   routed repair       78,479       +23.6     0         +10.0 FF  0         0      21,835 die   05-strap-ends.rst
06     b10183d   sign-off            78,479       +32.5     0         +9.2 FF   0         0      21,835 die   06-signoff.rst
07     c8f6558   bench and mutants   n/a          n/a       n/a       n/a       n/a       n/a    n/a          07-mutant-draws.rst
08     534ed1d   views read back     77,153       +61.2     0         +9.0 FF   1 edge    0      21,835 die   08-views.rst
09     8853ee3   timing sign-off     77,153       +61.2     0         +9.0 FF   1 edge    0      21,835 die   09-exceptions.rst
10     4c2d42e   routed repair       77,153       +58.7     0         +7.4 FF   1 edge    0      21,835 die   10-hold-at-tree.rst
11     63687ae   sign-off            77,153       +61.2     0         +9.0 FF   1 edge    0      21,835 die   11-outline-signoff.rst
12     daac254   release             77,153       +61.2     0         +9.0 FF   1 edge    0      21,835 die   12-release.rst
13     daac254   synthesis           69,466       -69 est   n/a       n/a       n/a       n/a    9,062 cells  13-area.rst
14     eebeb3e   detailed placement  55,667       +41.9     0         −9.5      n/a       n/a    19,021 die   14-area-recovery.rst
15     03f39c1   sign-off            57,834       +52.7     0         +5.7 FF   12 edges  0      19,021 die   15-release-signoff.rst
16     03f39c1   DRC, eight draws    57,834       n/a       n/a       n/a       n/a       0      19,021 die   16-drc-windows.rst
17     e793121   release             57,834       +52.7     0         +5.7 FF   12 edges  0      19,021 die   17-release.rst
18     a7d9a49   sign-off            58,669       +37.2     0         +4.6 FF   14 edges  0      19,021 die   18-spares-signoff.rst
19     fae3059   mutant draws        n/a          n/a       n/a       n/a       n/a       n/a    n/a          19-mutant-draws-1.1.rst
20     3803c70   release             58,669       +37.2     0         +4.6 FF   14 edges  0      19,021 die   20-release-1.2.rst
21     4039112   metal-only change   58,669       −397.5    −826.6    +5.2 FF   n/a       0      19,021 die   21-metal-change.rst
22     3803c70   DRC, 17 draws       58,669       n/a       n/a       n/a       n/a       0      19,021 die   22-drc-windows-1.2.rst
23     55214e7   metal-only change   58,669       +21.4     0         +5.1 FF   n/a       0      19,021 die   23-metal-change-by-hand.rst
24     0fae333   sign-off, both      58,669       +37.2     0         +3.4 FF   n/a       0      19,021 die   24-signoff-1.2.1.rst
25     80cbb82   DRC, 17 draws       58,669       n/a       n/a       n/a       n/a       0      19,021 die   25-drc-windows-1.2.1.rst
26     2e5da32   release, both       58,669       +37.2     0         +3.4 FF   n/a       0      19,021 die   26-release-1.2.1.rst
27     d71a549   trial at 1 GHz      60,068       +22.0     0         +12.3 FF  24 edges  0      19,021 die   27-trial-1ghz.rst
28     d71a549   sign-off, 1 GHz     60,068       +22.1     0         +10.0 FF  24 edges  0      19,021 die   28-signoff-2.0.rst
29     f361165   release             60,068       +22.1     0         +10.0 FF  24 edges  0      19,021 die   29-release-2.0.rst
30     f361165   DRC, 19 draws       60,068       n/a       n/a       n/a       n/a       0      19,021 die   30-drc-windows-2.0.rst
31     fc0263d   bench and mutants   n/a          n/a       n/a       n/a       n/a       n/a    n/a          31-directed-bench.rst
32     923843c   rebuild, DRC seed   60,068       n/a       n/a       n/a       n/a       0      19,021 die   32-rebuild-2.0.rst
33     1a03ed4   trial, 16 profiles  72,698       +13.7     0         +6.3 FF   42 edges  n/a    22,569 die   33-trial-p16.rst
34     cece933   sign-off, 16 prof.  72,698       +15.2     0         +7.1 FF   42 edges  0      22,569 die   34-first-pass-p16.rst
35     88b0d6d   bench and mutants   n/a          n/a       n/a       n/a       n/a       n/a    n/a          35-bench-p16.rst
36     3683be3   rebuild 2.0, CI     60,068       n/a       n/a       n/a       n/a       n/a    19,021 die   36-rebuild-ci-p16.rst
37     df7ab73   release bars, p16   72,698       +15.2     0         +7.1 FF   42 edges  0      22,569 die   37-release-bars-p16.rst
38     82bc68b   DRC, 17 draws       72,698       n/a       n/a       n/a       n/a       0      22,569 die   38-drc-windows-p16.rst
39     aac61be   CI side by side     n/a          n/a       n/a       n/a       n/a       n/a    n/a          39-ci-side-by-side.rst
40     82bc68b   release 3.0         72,698       +15.2     0         +7.1 FF   42 edges  0      22,569 die   40-release-3.0.rst
41     0d00de6   sign-off, both      71,295       +6.4      0         +8.4 FF   11 edges  0      22,569 die   41-axi-ready-gate.rst
42     b8a99e2   release, both       71,295       +6.4      0         +8.4 FF   11 edges  0      22,569 die   42-release-3.0.1.rst
=====  ========  ==================  ===========  ========  ========  ========  ========  =====  ===========  ======================
