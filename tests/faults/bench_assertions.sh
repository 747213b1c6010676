#!/bin/sh
# bench runs that print the failed assertions of a run that fails
out=${TB_OUT:-build/tb/run}
if ! tb/run.sh "$@"; then
  grep -h 'Assertion failed' "$out"/*.log "$out"/fault/*.log 2>/dev/null | head -5
  exit 1
fi
