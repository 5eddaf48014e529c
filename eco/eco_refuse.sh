#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_refuse.sh : ECO patches that need more than the spares
# ---------------------------------------------------------------------------
# Usage: eco_refuse.sh BASE_DIR NEW_NETLIST OUT_DIR
#   BASE_DIR holds 11_eco.v, 11_eco.def and 11_eco.odb with spare cells;
#   NEW_NETLIST is a synthesized netlist of a small change.
set -u

base=$1
new=$2
out=$3
mkdir -p "$out"
router=$(make -s --no-print-directory --eval 'eco-router: ; @echo $(PNR_RUN)' -f tools/tools.mk eco-router)
status=0

# Each case must fail and print its message
expect_refusal() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "eco_refuse: FAIL $name was accepted"
    status=1
  elif ! grep -q "$pattern" "$out/$name.log"; then
    echo "eco_refuse: FAIL $name failed without '$pattern'"
    tail -3 "$out/$name.log"
    status=1
  else
    echo "eco_refuse: $name refused, as it must"
    grep -m 1 "$pattern" "$out/$name.log"
  fi
}

generate() {
  local name=$1 netlist=$2 def=$3
  shift 3
  python3 scripts/eco_patch.py --base "$base/11_eco.v" --base-def "$def" --new "$netlist" \
    --patch "$out/$name.tsv" --netlist "$out/$name.v" --work "$out/$name.work" "$@"
}

# ----- generator ------------------------------------------------------------
# 100 registers renamed, so that each counts as a new register
awk '/^ *DFFHQN/ && renamed < 100 { sub(/\\/, "\\eco_extra_"); renamed++ } { print }' "$new" \
  > "$out/many_registers.v"
expect_refusal many_registers "new registers need spare flops, but only" \
  generate many_registers "$out/many_registers.v" "$base/11_eco.def"

# Only the first cluster's spares, and only NOR2, inverters and flops among them
awk '/^ *- spare_/ && !/^ *- spare_c00_/ { skip = 1 } !skip { print } /;/ { skip = 0 }' \
  "$base/11_eco.def" > "$out/one_cluster.def"
expect_refusal few_spares "no free spare .* is left" \
  generate few_spares "$new" "$out/one_cluster.def" --kinds "NOR2x1 INVx2 SDFHx1" --no-rewire

# A hand-written row on a cell that is not a spare
printf 'connect\tu_lane_a.rsp_mark$_SDFF_PP0_\tSDFHx1_ASAP7_75t_L\tD\tspare_c00_tie\n' > "$out/hand_not_spare.rows"
expect_refusal hand_not_spare "which is not a spare cell" \
  generate hand_not_spare "$new" "$base/11_eco.def" --hand "$out/hand_not_spare.rows"

# ----- apply ----------------------------------------------------------------
cat > "$out/apply.tcl" <<'EOF'
read_db $::env(ECO_DB)
source flow/lib/eco_apply.tcl
EOF

apply_case() {
  local name=$1 row=$2
  printf '# patch case %s\n%b\n' "$name" "$row" > "$out/$name.tsv"
  ECO_DB=$base/11_eco.odb ECO_PATCH=$out/$name.tsv $router "$out/apply.tcl"
}

expect_refusal not_spare "is not a spare cell" \
  apply_case not_spare 'connect\tu_lane_a.rsp_mark$_SDFF_PP0_\tSDFHx1_ASAP7_75t_L\tD\tspare_c00_tie'
expect_refusal resized "no cell is resized" \
  apply_case resized 'connect\tspare_c00_nand2x1_0\tNAND2x2_ASAP7_75t_R\tY\tspare_c00_tie'
expect_refusal new_cell "would change a cell" \
  apply_case new_cell 'add\tspare_c00_extra\tNAND2x1_ASAP7_75t_R'
expect_refusal unknown_net "unknown net" \
  apply_case unknown_net 'connect\tspare_c00_nand2x1_0\tNAND2x1_ASAP7_75t_R\tY\tno_such_net'

exit $status
