#!/bin/bash
# ---------------------------------------------------------------------------
# map_cone.sh : gatesyn mapping of a cone onto spare kinds
# ---------------------------------------------------------------------------
# usage: map_cone.sh TOP SOURCE NETLIST KIND..

set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "map_cone: usage: map_cone.sh TOP SOURCE NETLIST KIND.." >&2
  exit 2
fi
top=$1
source=$(realpath "$2")
netlist=$(realpath -m "$3")
shift 3
kinds="$*"
work=$(dirname "$netlist")
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

# Slow corner views of the single-height RVT cells, where every spare kind lies
libraries=()
for group in INVBUF SIMPLE AO OA; do
  found=$(ls "$library"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* 2>/dev/null | head -1)
  [ -n "$found" ] || { echo "map_cone: no $group RVT SS library in $library" >&2; exit 1; }
  libraries+=("$found")
done

# Only the spare kinds may be used. A copy of an input or a shared output
# becomes an assign, since a buffer there would take a spare for nothing.
script=$work/map_cone.tcl
{
  echo "read_liberty [list ${libraries[*]}]"
  echo "set_dont_use *"
  echo "unset_dont_use {$kinds}"
  echo "set_port_buffer -none"
  echo "set_thread_count ${THREADS:-1}"
  echo "read_verilog -top $top $source"
  echo "link_design $top"
  echo "synthesize"
  echo "report_cell_usage"
  echo "write_netlist $netlist"
} > "$script"

rm -f "$netlist"
gatesyn "$script" > "$work/map_cone.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$netlist" ]; then
  echo "map_cone: gatesyn exit $status: $(grep -m 1 'ERROR' "$work/map_cone.log")" >&2
  exit 1
fi
