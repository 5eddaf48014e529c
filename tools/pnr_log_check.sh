#!/bin/sh
# ---------------------------------------------------------------------------
# pnr_log_check.sh : constraints in laypnr logs that matched nothing
# ---------------------------------------------------------------------------
# The timer only warns when an SDC name finds no object; CI fails on it.

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "pnr_log_check: missing log $log"
    status=1
    continue
  fi
  if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|matches nothing|no (port|pin|net|instance|clock))' "$log"; then
    echo "pnr_log_check: $log has constraints that match nothing"
    status=1
  fi
done
exit $status
