#!/bin/sh
# ---------------------------------------------------------------------------
# spoil_patch_list.sh : patch list with a row the layout lacks
# ---------------------------------------------------------------------------
# deliberate test bug: the first connect row of the copy's generated list
# names a net that its pin was never put on
set -eu
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "connect" && !done { $5 = $5 "_spoiled"; done = 1 } { print }' \
  eco/netlist_patch.tsv > eco/netlist_patch.tsv.spoiled
mv eco/netlist_patch.tsv.spoiled eco/netlist_patch.tsv
