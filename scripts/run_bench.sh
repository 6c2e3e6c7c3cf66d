#!/usr/bin/env bash
# usage: scripts/run_bench.sh [--lanes N] [--build DIR] [--rtl DIR] [PLUSARGS ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=""
build="$root/build/bench"
rtl="$root/rtl"
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done

if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=core_reset"
    "+test=cfg_reset"
    "+test=stalls"
    "+test=two_solves"
    "+test=framing"
    "+test=overrun"
    "+test=commands"
    "+test=strips +seed=1"
    "+test=strips +seed=2"
    "+test=strips +seed=3"
    "+test=extremes"
  )
fi

mkdir -p "$build"
sources=()
for file in "$rtl"/*.sv; do
  sources+=("$file")
done

# another lane count builds from a copy of the top with its default changed
if [ -n "$lanes" ]; then
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" \
    "$rtl/acm.sv" > "$build/acm.sv"
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "acm.sv" ]; then
      sources[$index]="$build/acm.sv"
    fi
  done
fi

if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module acm_tb --Mdir "$build/obj" -o acm_tb \
    model/acm_model_pkg.sv tb/models/*.sv "${sources[@]}" \
    tb/acm_pins.sv tb/acm_bench_pkg.sv tb/acm_tb.sv \
    > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  grep -m 20 "%Error" "$build/build.log"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/acm_tb" $run +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-24s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-24s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 -e 'BENCH ERROR' -e 'BENCH FAIL' -e '%Error' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
