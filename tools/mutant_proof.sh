#!/bin/bash
# ---------------------------------------------------------------------------
# mutant_proof.sh : proofs that surviving mutants change no output
# ---------------------------------------------------------------------------
# usage: mutant_proof.sh TABLE WORK_DIR [MUTANT..]
# Each mutant of TABLE is applied to a copy of rtl/ and its unit is proved
# against the RTL by equiv_unit.sh, scan held at 0 and registers free. A
# cone line proves a change that stays inside one cone on that cone alone.
# Where eqcheck leaves the whole unit undecided and a relax line is given,
# mutant_miter.py tries k-induction with Yosys and ABC in its place.
# A name NAME:TAG applies NAME.patch again, in another unit or with other
# parameters, such as a module's copy in the other lane.
# One verdict line per mutant; exit 1 when a verdict is not the expected one.
# A mutant whose verdict is the expected one keeps only its logs.

set -u -o pipefail

table=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
only=" $* "
wall=${MUTANT_WALL_S:-600}
depth=${MUTANT_DEPTH:-2}
export THREADS=${THREADS:-3}

[ -s "$table" ] || { echo "mutant-proof FAIL: missing table $table"; exit 1; }
[ -d rtl ] || { echo "mutant-proof FAIL: run from the repository root"; exit 1; }
mkdir -p "$work"

row() {
  awk -v kind="$1" -v name="$2" '$1 == kind && $2 == name { $1 = ""; $2 = ""; sub(/^ +/, ""); print; exit }' "$table"
}

# ----- cone -----------------------------------------------------------------
# The text between the two comments must hold the whole change, and what it
# declares must not be read outside it, but for the cone's output.
region() {
  awk -v start="// $2" -v stop="// $3" -v keep="$4" '
    index($0, start) { inside = 1 }
    index($0, stop)  { inside = 0 }
    (inside && keep == "in") || (!inside && keep == "out")' "$1"
}

cone_proof() {
  local name=$1 file start stop inputs output reset side dir port declared
  read -r file start stop inputs output reset <<< "$(row cone "$name")"
  local folder=$work/${name//:/_}/cone
  rm -rf "$folder"
  for side in golden candidate; do
    dir=rtl
    [ $side = candidate ] && dir=$work/${name//:/_}/rtl
    mkdir -p "$folder/$side"
    cp rtl/aqm_pkg.sv "$folder/$side/"
    region "$dir/$file" "$start" "$stop" in > "$folder/$side.region"
    region "$dir/$file" "$start" "$stop" out > "$folder/$side.rest"
    [ -s "$folder/$side.region" ] || { echo "cone: no text between '// $start' and '// $stop' in $dir/$file"; return 3; }
    declared=$(grep -oE '^\s*logic(\s*\[[^]]*\])?\s+\w+' "$folder/$side.region" | awk '{ print $NF }')
    for port in $declared; do
      [ "$port" = "$output" ] && continue
      if grep -qw "$port" "$folder/$side.rest"; then
        echo "cone: $port of the cone is read outside it in $dir/$file"
        return 3
      fi
    done
    {
      echo "module mutant_cone ("
      for port in ${inputs//,/ }; do echo "  input  logic $port,"; done
      echo "  output logic cone_out"
      echo ");"
      cat "$folder/$side.region"
      echo "  assign cone_out = $output;"
      echo "endmodule"
    } > "$folder/$side/mutant_cone.sv"
  done
  if ! cmp -s "$folder/golden.rest" "$folder/candidate.rest"; then
    echo "cone: $file also changes outside the cone"
    return 3
  fi

  # Both ways, as the golden may pick its power-up to suit
  local status=0 way
  for way in forward back; do
    local reference=$folder/golden candidate=$folder/candidate
    [ $way = back ] && { reference=$folder/candidate; candidate=$folder/golden; }
    EQUIV_UNIT_MODE=replace EQUIV_UNIT_RESET="${reset%\**}" EQUIV_UNIT_RESET_CYCLES="${reset#*\*}" \
      EQUIV_WALL_S=$wall tools/equiv_unit.sh mutant_cone "$reference" "$candidate" "$folder/$way" \
      > "$folder/$way.log" 2>&1
    status=$?
    echo "cone $way: $(grep -h 'Verdict' "$folder/$way.log" | tail -1 | cut -c1-160)"
    [ $status -eq 0 ] || return $status
  done
  return 0
}

# ----- mutants --------------------------------------------------------------
failures=0
while read -r -u 3 kind name expect unit params reset macros; do
  [ "$kind" = mutant ] || continue
  [ "$only" = "  " ] || [[ "$only" == *" $name "* ]] || continue
  folder=$work/${name//:/_}
  patch_file=$(dirname "$table")/${name%%:*}.patch
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  patch -s -p1 -d "$folder" < "$patch_file" > "$folder/patch.log" 2>&1 \
    || { echo "mutant-proof FAIL: $(basename "$patch_file") does not apply"; failures=$((failures + 1)); continue; }
  if diff -rq rtl "$folder/rtl" > /dev/null; then
    echo "mutant-proof FAIL: $(basename "$patch_file") changes nothing"
    failures=$((failures + 1))
    continue
  fi

  # Whole unit, with the scan inputs held where the unit has them
  files=$(row unit "$unit")
  hold=""
  for port in scan_mode scan_en; do
    grep -qE "^\s*input\s+logic\s+$port\b" "rtl/$unit.sv" && hold="$hold $port=0"
  done
  case $macros in
    model) models=model/fakeregfile_128x64.sv; libs="" ;;
    box)   models=""; libs=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib ;;
    *)     models=""; libs="" ;;
  esac
  [ "$params" = - ] && params=""
  EQUIV_UNIT_MODE=replace EQUIV_UNIT_HOLD="${hold# }" EQUIV_UNIT_FILES="$files" \
    EQUIV_UNIT_PARAMS="${params//,/ }" EQUIV_UNIT_RESET="${reset%\**}" EQUIV_UNIT_RESET_CYCLES="${reset#*\*}" \
    EQUIV_UNIT_MODELS="$models" EQUIV_UNIT_MEMORY_BITS=8192 EQUIV_UNIT_LIBS="$libs" EQUIV_WALL_S=$wall \
    tools/equiv_unit.sh "$unit" rtl "$folder/rtl" "$folder/unit" > "$folder/unit.log" 2>&1
  unit_status=$?
  unit_line=$(grep -h 'equiv_unit' "$folder/unit.log" | tail -1)
  echo "$name unit $unit: $(grep -h 'Verdict' "$folder/unit.log" | tail -1 | cut -c1-160)"

  verdict=UNDECIDED
  how="$unit, equivalence tool (${unit_line#equiv_unit })"
  case $unit_status in
    0) verdict=PROVED ;;
    1) verdict="NOT EQUIVALENT" ;;
  esac

  if [ "$verdict" = UNDECIDED ] && [ -n "$(row cone "$name")" ]; then
    cone_proof "$name" > "$folder/cone.log" 2>&1
    cone_status=$?
    sed "s/^/$name /" "$folder/cone.log"
    case $cone_status in
      0) verdict=PROVED; how="cone of $(row cone "$name" | awk '{ print $1, "to", $5 }'), equivalence tool both ways; whole $unit undecided" ;;
      1) verdict="NOT EQUIVALENT"; how="cone of $(row cone "$name" | awk '{ print $1 }'), equivalence tool" ;;
    esac
  fi

  relax=$(row relax "$name")
  if [ "$verdict" = UNDECIDED ] && [ $unit_status -eq 2 ] && [ -n "$relax" ]; then
    python3 tools/mutant_miter.py --golden rtl --candidate "$folder/rtl" --top "$unit" \
      --files "aqm_pkg.sv $files $unit.sv" $(for pair in ${params//,/ }; do echo --param "$pair"; done) \
      --relax "$relax" --depth "$depth" --base "$depth" --start any --wall "$wall" --work "$folder/induction" \
      > "$folder/induction.log" 2>&1
    induction_status=$?
    echo "$name induction: $(tail -1 "$folder/induction.log")"
    if [ $induction_status -eq 0 ]; then
      verdict=PROVED
      how="$unit from any common start, k-induction with Yosys and ABC standing in; equivalence tool undecided"
    else
      how="$how; k-induction with Yosys and ABC not proved either"
    fi
  fi

  echo "mutant-proof: $name $verdict ($how)"
  case $expect:$verdict in
    proved:PROVED | "different:NOT EQUIVALENT")
      # As expected: the logs stay, the RTL copy and the tools' work trees go
      find "$folder" ! -type d ! -name '*.log' -delete
      find "$folder" -depth -type d -empty -delete ;;
    *) echo "mutant-proof FAIL: $name was expected $expect"; failures=$((failures + 1)) ;;
  esac
done 3< "$table"

[ $failures -eq 0 ] || { echo "mutant-proof: $failures mutants not as expected"; exit 1; }
echo "mutant-proof: every mutant as expected"
