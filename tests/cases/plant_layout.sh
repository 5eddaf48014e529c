#!/bin/sh
# ---------------------------------------------------------------------------
# plant_layout.sh : a spoiled layout in place of the routed one
# ---------------------------------------------------------------------------
# Run from the root of a copy of the project. Every path is relative, so that
# the copy's own build folder is spoiled and never the one it was taken from.
# The second argument names the configuration (louise_aqm by default).
set -eu
case_name=$1
config=${2:-louise_aqm}
routed=build/$config/11_eco
spoiled=build/$config/spoiled/$case_name

# The copy holds only the built files that the faults need, so make takes the
# routed layout and the rule tables as they are
make --no-print-directory CONFIG=$config THREADS=1 -o $routed.odb -o build/$config/rules.tcl $spoiled.odb

# Renamed, not rewritten, so that no file shared with the original is touched
mv $spoiled.odb $routed.odb
mv $spoiled.v $routed.v
