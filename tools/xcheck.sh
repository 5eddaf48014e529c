#!/bin/sh
# ---------------------------------------------------------------------------
# xcheck.sh : four-state reset check of the RTL in Poppy
# ---------------------------------------------------------------------------
# argv: design.json, bench file, build folder. The kit's clock-gate model is
# read at run time from the platform, never copied.

set -eu
design_json=$1
bench=$2
out_dir=$3
root=$(pwd)

mkdir -p "$out_dir"
files=$(python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$design_json" "$root")
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$out_dir"
status=0
poppy sim $files "$root/model/fakeregfile_128x64.sv" -v "$cell_models" "$root/$bench" \
  --top louise_aqm_xcheck_tb > xcheck.log 2>&1 || status=$?
grep 'XCHECK' xcheck.log || true
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' xcheck.log; then
  echo "xcheck: failed (exit $status), see $out_dir/xcheck.log"
  exit 1
fi
