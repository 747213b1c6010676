#!/usr/bin/env bash
# usage: tb/run.sh [test ...]   from the project root; no test names runs all twelve
set -euo pipefail

out=${TB_OUT:-build/tb/run}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload mono idle collide rewrite backpressure reset readstorm cull config fill "random +seed=1")
fi

mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module tsu_tb \
  rtl/tsu_pkg.sv $(ls rtl/*.sv | grep -v tsu_pkg.sv) tb/models/*.sv tb/tsu_tb.sv \
  --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1 || { grep -m5 '^%Error' "$out/build.log"; exit 1; }

status=0
for test in "${tests[@]}"; do
  name=$(echo "$test" | tr ' +=' '_..' )
  start=$(date +%s.%N)
  "$out/obj/bench" +test=$test +period_ns=0.901 > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -m1 'BENCH FAIL' "$out/$name.log" || grep -m1 'BENCH PASS' "$out/$name.log" || echo "no verdict")
  printf '%-16s %6.2f s  %s\n' "$test" "$seconds" "$verdict"
  grep -q 'BENCH FAIL' "$out/$name.log" && status=1
  grep -q 'BENCH PASS' "$out/$name.log" || status=1
done
exit $status
