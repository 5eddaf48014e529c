#!/bin/bash
# ---------------------------------------------------------------------------
# equiv_unit.sh : eqcheck proof of one unit against another RTL
# ---------------------------------------------------------------------------
# usage: equiv_unit.sh MODULE GOLDEN_DIR CANDIDATE_DIR WORK_DIR [STEP_FILE..]
# The candidate unit is synthesized alone and proved against the golden RTL.
# STEP_FILEs are versions of the module between the two, used as hints.
# EQUIV_UNIT_MODE=replace with EQUIV_UNIT_HOLD="name=value .." suits units
# whose scan behaviour differs; the default pairs every register.
# A held input that only the candidate has is added to a wrapped golden.
# A unit of several files lists the others in EQUIV_UNIT_FILES, read from
# each side's folder. EQUIV_UNIT_MODELS are read by both sides as they are,
# EQUIV_UNIT_LIBS are further Liberty files (macros kept as boxes),
# EQUIV_UNIT_PARAMS="name=value .." sets the unit's parameters, and
# EQUIV_UNIT_RESET="name=value" with EQUIV_UNIT_RESET_CYCLES gives the reset.
# A model's memory of more than 4096 bits needs EQUIV_UNIT_MEMORY_BITS.
# Exit 1 means not equivalent, 2 no answer, 3 any other failure.

set -u -o pipefail

module=$1
golden=$(realpath "$2")
candidate=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
steps=()
for step in "$@"; do steps+=("$(realpath "$step")"); done
mode=${EQUIV_UNIT_MODE:-strict}
hold=${EQUIV_UNIT_HOLD:-}
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-900}
unit_files=${EQUIV_UNIT_FILES:-}
models=()
for model in ${EQUIV_UNIT_MODELS:-}; do models+=("$(realpath "$model")"); done
extra_libs=()
for lib in ${EQUIV_UNIT_LIBS:-}; do extra_libs+=("$(realpath "$lib")"); done
params=${EQUIV_UNIT_PARAMS:-}
reset=${EQUIV_UNIT_RESET:-}
reset_cycles=${EQUIV_UNIT_RESET_CYCLES:-}
memory_bits=${EQUIV_UNIT_MEMORY_BITS:-4096}

fail() {
  echo "equiv_unit FAIL: $*"
  exit 3
}

sources() {
  local side=$1 name list=()
  for name in $unit_files; do list+=("$side/$name"); done
  list+=("${models[@]}" "$side/$module.sv")
  echo "${list[*]}"
}

for input in "$golden/aqm_pkg.sv" $(sources "$golden") $(sources "$candidate") "${steps[@]}"; do
  [ -s "$input" ] || fail "missing input $input"
done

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
libs+=("${extra_libs[@]}")
param_args=()
for pair in $params; do param_args+=(-G "$pair"); done

# ----- candidate netlist ----------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cat > synth.tcl <<TCL
set_thread_count $threads
foreach lib {${libs[*]}} { read_liberty \$lib }
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
foreach tag {R SL} {
  set_dont_use [list DFF*_ASAP7_75t_\$tag DHL*_ASAP7_75t_\$tag DLL*_ASAP7_75t_\$tag]
}
set_memory_limit $memory_bits
read_slang -top $module ${param_args[*]} $candidate/aqm_pkg.sv $(ls "$candidate"/aqm_clock_gate.sv 2>/dev/null) $(sources "$candidate")
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -effort high -period 1.176 -stages in/stages
write_netlist -flat -paths in/net.v
TCL
gatesyn synth.tcl > synth.log 2>&1 || { tail -5 synth.log; fail "candidate not synthesized"; }

# ----- golden reference -----------------------------------------------------
ref_args=()
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
golden_files=("$golden/aqm_pkg.sv")
[ -s "$golden/aqm_clock_gate.sv" ] && golden_files+=("$golden/aqm_clock_gate.sv")
for name in $unit_files; do golden_files+=("$golden/$name"); done
golden_files+=("${models[@]}")
reference() {
  gatesyn ref --top "$module" "${param_args[@]}" "${ref_args[@]}" --threads "$threads" --findings in/findings.txt \
    -o in/ref.v "${golden_files[@]}" "$1" > ref.log 2>&1 || { tail -5 ref.log; fail "reference not written"; }
  if grep -q '^stop' in/findings.txt; then
    grep '^stop' in/findings.txt
    fail "reference refused"
  fi
}
reference "$golden/$module.sv"

# ----- ports ----------------------------------------------------------------
ports() {
  awk '/^endmodule/ { exit }
       $1 == "input" || $1 == "output" || $1 == "inout" {
         line = $0
         sub(/;.*/, "", line)
         sub(/^[ \t]*(input|output|inout)[ \t]*/, "", line)
         range = ""
         if (match(line, /^\[[^]]*\]/)) {
           range = substr(line, 1, RLENGTH)
           line = substr(line, RLENGTH + 1)
         }
         count = split(line, names, /[ \t,]+/)
         for (item = 1; item <= count; item++)
           if (names[item] != "") print names[item], $1, range
       }' "$1"
}
ports in/ref.v > golden.ports
ports in/net.v > candidate.ports
[ -s golden.ports ] && [ -s candidate.ports ] || fail "no ports read from in/ref.v or in/net.v"

held_value() {
  local pair
  for pair in $hold; do
    [ "${pair%%=*}" = "$1" ] && { echo "${pair#*=}"; return 0; }
  done
  return 1
}
declaration() {
  printf '  %-6s wire %-8s %s' "$2" "$3" "$1"
}
added=()
added_ports=()
while read -r name direction range; do
  grep -q "^$name " golden.ports && continue
  [ "$direction" = input ] || fail "$direction $name of the candidate is missing from the golden"
  value=$(held_value "$name") \
    || fail "input $name of the candidate is missing from the golden and not held (EQUIV_UNIT_HOLD=\"$name=VALUE\")"
  added+=("$name=$value")
  added_ports+=("$(declaration "$name" "$direction" "$range")")
done < candidate.ports

# ----- wrapped golden -------------------------------------------------------
# The golden is renamed and wrapped so that it takes the candidate's held
# inputs, which it leaves unused.
joined() {
  printf '%s' "$1"
  shift
  printf ',\n%s' "$@"
  echo
}
if [ ${#added[@]} -gt 0 ]; then
  mkdir -p golden
  wrapped=golden/$module.sv
  sed "s/^\([[:space:]]*module[[:space:]]\+\)$module\b/\1${module}_golden/" "$golden/$module.sv" > "$wrapped"
  grep -q "module[[:space:]]\+${module}_golden\b" "$wrapped" || fail "module $module not found in $golden/$module.sv"
  declarations=()
  connections=()
  while read -r name direction range; do
    declarations+=("$(declaration "$name" "$direction" "$range")")
    connections+=("    .$name ($name)")
  done < golden.ports
  declarations+=("${added_ports[@]}")
  {
    echo
    echo "module $module ("
    joined "${declarations[@]}"
    echo ");"
    echo "  ${module}_golden golden ("
    joined "${connections[@]}"
    echo "  );"
    echo "endmodule"
  } >> "$wrapped"
  reference "$work/$wrapped"
  echo "equiv_unit: inputs added to the golden, unused and held: ${added[*]}"
fi

# ----- hints ----------------------------------------------------------------
hints=in/stages
if [ ${#steps[@]} -gt 0 ]; then
  hints=in/hints
  mkdir -p "$hints"
  names=""
  index=0
  for step in "${steps[@]}"; do
    index=$((index + 1))
    gatesyn ref --top "$module" "${param_args[@]}" "${ref_args[@]}" --threads "$threads" -o "$hints/step$index.v" \
      "${golden_files[@]}" "$step" >> ref.log 2>&1 || fail "step $step not read"
    echo "middle step$index step$index.v $module" >> "$hints/hints.lec"
    names="$names step$index"
  done
  for stage in cells adders mapped; do
    [ -s "in/stages/$stage.v" ] || continue
    cp "in/stages/$stage.v" "$hints/"
    echo "middle $stage $stage.v $module" >> "$hints/hints.lec"
    names="$names $stage"
  done
  echo "guide$names" >> "$hints/hints.lec"
fi

# ----- job ------------------------------------------------------------------
quoted() {
  local items=() item
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}
constants=()
for pair in $hold; do constants+=("${pair%%=*}: ${pair#*=}"); done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$module'"
  echo "verilog_design2_top: '$module'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  if [ "$mode" = strict ]; then
    # QN-only flops store the complement of D, so a pair may differ in polarity
    echo "registers: paired"
    echo "polarity: either"
    echo "controls: plain"
  else
    echo "mode: $mode"
  fi
  [ ${#constants[@]} -gt 0 ] && echo "constants: {$(IFS=,; echo "${constants[*]}")}"
  [ -n "$reset" ] && echo "reset: {${reset%%=*}: ${reset#*=}}"
  [ -n "$reset_cycles" ] && echo "reset_cycles: $reset_cycles"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['$hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# ----- proof ----------------------------------------------------------------
start=$(date +%s)
timeout $((wall + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' run.log | tail -1 | sed 's/^.*Verdict/Verdict/'
case $status in
  0) echo "equiv_unit pass: $module of $candidate equals $golden ($seconds s)" ;;
  1) echo "equiv_unit FAIL: not equivalent ($seconds s, see $work/run.log)"; exit 1 ;;
  2|124) echo "equiv_unit FAIL: no answer within the budget or undecided points ($seconds s, exit $status)"; exit 2 ;;
  *) fail "eqcheck refused the job or could not run (exit $status, $seconds s)" ;;
esac
