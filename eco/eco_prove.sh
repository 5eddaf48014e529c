#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_prove.sh : formal proof of a patched netlist
# ---------------------------------------------------------------------------
# Usage: eco_prove.sh PATCHED_NETLIST WORK SYNTHESIZED [MAKE_VARIABLE=VALUE..]
# PATCHED_NETLIST is the generator's --proof-netlist, whose spare flops carry
# the names of the registers that they stand for. SYNTHESIZED is the new
# RTL's netlist, and the variables point make at the change's tree.
set -u

if [ $# -lt 3 ]; then
  echo "usage: eco_prove.sh PATCHED_NETLIST WORK SYNTHESIZED [MAKE_VARIABLE=VALUE..]" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
synthesized=$3
shift 3

if [ ! -s "$netlist" ]; then
  echo "eco_prove: FAIL no netlist $netlist"
  exit 1
fi

# The proof must not synthesize the reference netlist again on the way
before=$(stat -c %Y "$synthesized" 2>/dev/null || echo none)
make --no-print-directory equiv "$@" EQUIV_NETLIST="$netlist" EQUIV_DIR="$work" 2>&1 | tee "$work.log"
status=${PIPESTATUS[0]}
after=$(stat -c %Y "$synthesized" 2>/dev/null || echo none)

if [ "$before" = none ] || [ "$before" != "$after" ]; then
  echo "eco_prove: FAIL the synthesized netlist $synthesized was missing or rebuilt during the proof"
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
