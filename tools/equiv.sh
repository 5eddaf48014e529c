#!/bin/bash
# ---------------------------------------------------------------------------
# equiv.sh : eqcheck proof of a netlist against the RTL
# ---------------------------------------------------------------------------
# usage: equiv.sh TOP NETLIST STAGES WORK_DIR RTL_FILES..

set -u -o pipefail

top=$1
netlist=$2
stages=$3
work_arg=$4
shift 4
rtl_files=("$@")

clocks=${EQUIV_CLOCKS:-clk}
hold=${EQUIV_HOLD:-}
remove=${EQUIV_REMOVE:-}
wall=${EQUIV_WALL_S:-900}
threads=${THREADS:-4}

fail() {
  echo "equiv FAIL: $*"
  exit 1
}

for input in "$netlist" "$stages/hints.lec" "${rtl_files[@]}"; do
  [ -s "$input" ] || fail "missing input $input"
done

# ----- folders --------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the resolved folder with every input one level below.
work=$(realpath -m "$work_arg")
rm -rf "$work"
mkdir -p "$work/in"
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
rtl_files=($(realpath "${rtl_files[@]}"))

# ----- libraries ------------------------------------------------------------
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for family in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 \
                AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=("$lib_dir/asap7sc7p5t_$family.lib.gz")
  done
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

# ----- reference ------------------------------------------------------------
ref_args=()
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
for port in $remove; do ref_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${ref_args[@]}" --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "reference not written"; }
if grep -q '^stop' "$work/in/findings.txt"; then
  grep '^stop' "$work/in/findings.txt"
  fail "reference refused"
fi

# ----- netlist copy ---------------------------------------------------------
# Outputs that only the netlist drives (the stitched scan outputs) become
# inner wires, so they are compared in neither design.
python3 - "$netlist" "$work/in/net.v" "$top" $remove <<'EOF' || fail "netlist copy"
import re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("no module %s in %s" % (top, source))
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit("no port %s in %s" % (port, source))
    names.remove(port)
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no output declaration of %s" % port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
open(target, "w").write(text)
EOF

cp -r "$stages" "$work/in/stages" || fail "stages not copied"

# ----- job ------------------------------------------------------------------
quoted() {
  local items=() item
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}
constants=()
for pair in $hold; do constants+=("${pair%%=*}: ${pair#*=}"); done
constants_map=$(IFS=,; echo "{${constants[*]}}")

# The job names top inputs as clocks only, so the AXI clock is proved through
# the gate cell that both designs hold. A second clock input would need
# control_rule off, which leaves glitches on clocks and clears and the
# crossings between them unchecked.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $clocks)
constants: $constants_map
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF
if [ $(wc -w <<< "$clocks") -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# ----- proof ----------------------------------------------------------------
cd "$work"
start=$(date +%s)
timeout $(( wall + 120 )) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' run.log | sed 's/^.*Verdict/Verdict/'
python3 - report.json <<'EOF' 2>/dev/null
import json, sys
report = json.load(open(sys.argv[1]))
counted = report["counted"]
comparison = report["comparison"]
print("compare points %d (outputs %d, macro pins %d), stores %d golden and %d netlist, differences %d"
      % (comparison["compare_points_compared"], counted["outputs_compared"], counted["box_pins_compared"],
         counted["stores"][0], counted["stores"][1], comparison["differences_found"]))
EOF
case $status in
  0) echo "equiv pass: $netlist equals the RTL ($seconds s, $work)" ;;
  1) fail "not equivalent ($seconds s, see $work/run.log)" ;;
  2) fail "no answer within the budget or undecided points ($seconds s, exit 2)" ;;
  *) fail "eqcheck refused the job or could not run (exit $status, $seconds s)" ;;
esac
