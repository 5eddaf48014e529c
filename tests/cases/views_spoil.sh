#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# views_spoil.sh : hand-off views each spoiled with one fault
# ---------------------------------------------------------------------------
set -u

views=$1
out=$2
shift 2
make_args=("$@")
top=louise_aqm

# ----- spoiled copies -------------------------------------------------------
# Each case links every view but the one file that it changes
spoil() {
  local name=$1
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  for file in "$views"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$out/$name/$(basename "$file")"
  done
}

# The fast model under the slow model's name, its library renamed to match,
# so that only the numbers can give it away
spoil wrong_corner
rm "$out/wrong_corner/${top}_slow.lib"
sed "s/^library (${top}_fast)/library (${top}_slow)/" "$views/${top}_fast.lib" > "$out/wrong_corner/${top}_slow.lib"

# a_req_valid moved 26 um north along the west edge, more than the lane
# band's height of 24 um, so that it leaves the band wherever it lay
spoil moved_pin
rm "$out/moved_pin/$top.lef"
awk '/^  PIN a_req_valid$/ { inside = 1 }
     inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 26); $5 = sprintf("%.3f", $5 + 26); $0 = "        " $0 }
     /^  END a_req_valid$/ { inside = 0 }
     { print }' "$views/$top.lef" > "$out/moved_pin/$top.lef"

# One M7 obstruction across the reserved track at x = 84.496 um, and one M2
# obstruction inside the keep-out
spoil blocked
rm "$out/blocked/$top.lef"
awk '/^  OBS$/ { print; print "    LAYER M7 ;"; print "      RECT  84.48 40 84.512 41 ;";
                 print "    LAYER M2 ;"; print "      RECT  55 60 56 60.018 ;"; next }
     { print }' "$views/$top.lef" > "$out/blocked/$top.lef"

# The shift constraints with their first reference pin on a register that
# the netlist lacks
spoil renamed_pin
rm "$out/renamed_pin/${top}_shift.sdc"
sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_shared.renamed_q_reg\/CLK}]/' \
  "$views/${top}_shift.sdc" > "$out/renamed_pin/${top}_shift.sdc"

# ----- runs -----------------------------------------------------------------
failures=0
expect() {
  local name=$1 parts=$2 pattern=$3
  local log="$out/$name.log"
  if make --no-print-directory check-views VIEWS="$out/$name" CHECK_VIEWS_DIR="$out/$name.check" \
       CHECK_PARTS="$parts" "${make_args[@]}" > "$log" 2>&1; then
    echo "views spoiled: check-views passed $name"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "views spoiled: check-views failed on $name without a line matching '$pattern'"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "views spoiled: check-views failed on $name, as it must"
    grep -E -m 3 "$pattern" "$log"
    # Caught: the log stays, the spoiled views and the check's folder go
    rm -rf "$out/$name" "$out/$name.check"
  fi
}

expect wrong_corner timing '^views: timing +MISS slow '
expect moved_pin geometry '^views: (ports|cover) +MISS .*(a_req_valid|M6 )'
expect blocked "geometry tracks" '^views: (tracks|keepout) +MISS '
expect renamed_pin constraints '^views: sdc +MISS shift: .*renamed_q_reg'

echo "views spoiled: $((4 - failures)) passed, $failures failed"
exit $((failures > 0))
