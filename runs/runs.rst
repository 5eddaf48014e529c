..
   ===========================================================================
   runs.rst  Table of the layout runs
   ===========================================================================

##########################################
Louise-AQM Runs
##########################################

Each run that decided something is listed below with the stage it reached and its figures at the SS corner.
Timing before the clock tree uses ideal clocks and estimated wires. A record of each run stands beside this
table.

=====  ========  ==================  ===========  ========  ========  ========  ========  =====  ===========  ======================
Run    Commit    Stage reached       Cells        WNS ps    TNS ps    Hold ps   Overflow  DRC    Area um2     Record
=====  ========  ==================  ===========  ========  ========  ========  ========  =====  ===========  ======================
01     03d1e31   detailed placement  74,892       +33.2     0         −9.4      n/a       n/a    21,835 die   01-trial-netlist.rst
=====  ========  ==================  ===========  ========  ========  ========  ========  =====  ===========  ======================
