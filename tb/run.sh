#!/usr/bin/env bash
# usage: tb/run.sh [--lanes N] [--patch FILE] [test ...]   from the project root
# with no test names, all twelve runs at the design's lane count, or the short set with --lanes;
# --patch runs on a copy of the RTL with the patch applied, for planted faults
set -euo pipefail

lanes=""
if [ "${1:-}" = "--lanes" ]; then
  lanes=${2:?--lanes needs a count}
  shift 2
fi
fault=""
if [ "${1:-}" = "--patch" ]; then
  fault=${2:?--patch needs a file}
  shift 2
fi

out=${TB_OUT:-build/tb/run}
rtl=rtl
cases=tests/cases
generics=()
tests=("$@")

# another lane count builds from a copy of the RTL whose top has that default, because the bench
# never overrides the design's parameters, and runs on cases generated for that count
if [ -n "$lanes" ]; then
  case "$lanes" in
    1|2|3) ;;
    *) echo "lane count $lanes outside 1 to 3" >&2; exit 1 ;;
  esac
  out=$out/lanes$lanes
  rtl=$out/rtl
  cases=$out/cases
  generics=(-GLANES="$lanes")
  if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload collide rewrite reset config fill "random +seed=1")
  fi

  rm -rf "$rtl" "$cases"
  mkdir -p "$rtl" "$cases"
  cp rtl/*.sv "$rtl/"
  sed -E -i "s/^(\s*parameter int LANES = )[0-9]+/\1$lanes/" "$rtl/tsu.sv"
  if ! grep -Eq "^\s*parameter int LANES = $lanes\$" "$rtl/tsu.sv"; then
    echo "no default LANES in rtl/tsu.sv to set to $lanes" >&2
    exit 1
  fi
  python3 -m model.gen_cases --lanes "$lanes" --out "$cases" > "$out/cases.log"
fi

if [ -n "$fault" ]; then
  out=$out/fault
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "$rtl"/*.sv "$out/rtl/"
  patch -d "$out" -p1 --batch --fuzz=0 --no-backup-if-mismatch < "$fault" > "$out/patch.log" \
    || { cat "$out/patch.log"; exit 1; }
  rtl=$out/rtl
fi

if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload mono idle collide rewrite backpressure reset readstorm cull config fill "random +seed=1")
fi

mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module tsu_tb "${generics[@]}" \
  "$rtl/tsu_pkg.sv" $(ls "$rtl"/*.sv | grep -v tsu_pkg.sv) tb/models/*.sv tb/tsu_tb.sv \
  --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1 || { grep -m5 '^%Error' "$out/build.log"; exit 1; }

status=0
for test in "${tests[@]}"; do
  name=$(echo "$test" | tr ' +=' '_..' )
  start=$(date +%s.%N)
  "$out/obj/bench" +test=$test +period_ns=0.901 +cases=$cases > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -m1 'BENCH FAIL' "$out/$name.log" || grep -m1 'BENCH PASS' "$out/$name.log" || echo "no verdict")
  printf '%-16s %6.2f s  %s\n' "$test" "$seconds" "$verdict"
  grep -q 'BENCH FAIL' "$out/$name.log" && status=1
  grep -q 'BENCH PASS' "$out/$name.log" || status=1
done
exit $status
