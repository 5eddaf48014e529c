#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_prove.sh : formal proof of a patched netlist
# ---------------------------------------------------------------------------
# Usage: eco_prove.sh PATCHED_NETLIST WORK
# PATCHED_NETLIST is the generator's --proof-netlist, whose spare flops carry
# the names of the registers that they stand for.
# The proof runs in the tree that holds the changed RTL and its synthesis
# stages (ECO_NEW_TREE, the project root by default).
set -u

if [ $# -ne 2 ]; then
  echo "usage: eco_prove.sh PATCHED_NETLIST WORK" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
tree=$(realpath "${ECO_NEW_TREE:-$(git rev-parse --show-toplevel 2>/dev/null || pwd)}")

if [ ! -s "$netlist" ]; then
  echo "eco_prove: FAIL no netlist $netlist"
  exit 1
fi

# The proof must not synthesize the reference netlist again on the way
synthesized=$tree/build/louise_aqm/01_synth.v
before=$(stat -c %Y "$synthesized" 2>/dev/null || echo none)
make -C "$tree" --no-print-directory equiv EQUIV_NETLIST="$netlist" EQUIV_DIR="$work" 2>&1 | tee "$work.log"
status=${PIPESTATUS[0]}
after=$(stat -c %Y "$synthesized" 2>/dev/null || echo none)

if [ "$before" != "$after" ]; then
  echo "eco_prove: FAIL the synthesized netlist was rebuilt during the proof"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "eco_prove: FAIL $netlist (exit $status)"
  exit 1
fi
if ! grep -q '"verdict":"EQUIVALENT"' "$work/report.json" 2>/dev/null; then
  echo "eco_prove: FAIL no EQUIVALENT verdict in $work/report.json"
  exit 1
fi
echo "eco_prove: PASS $netlist"
