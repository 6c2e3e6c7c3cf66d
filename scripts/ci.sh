#!/usr/bin/env bash
# Every step runs even when an earlier one failed, so one CI run shows every fault.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-8}
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# sign-off's own checks of the sources: lock, design, bench, coverage and mutants
step signoff-sources signoff run signoff/acm.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out "$build/signoff/acm.sources"

# release 1.1's patched sources, checked in the background beside the steps below
release_log="$build/release-1.1-sources.log"
mkdir -p "$build"
(make BUILD="$build" release-1.1-tree \
  && signoff run signoff/acm_1_1.toml --only design,bench,coverage,mutants -j "$threads" \
       --out "$build/signoff/acm_1_1.sources") > "$release_log" 2>&1 &
release_job=$!

release_sources() {
  wait "$release_job"
  local status=$?
  tail -n 30 "$release_log"
  return $status
}

# sign-off does not override parameters, so the other lane counts run here
step bench-lanes-7 scripts/run_bench.sh --lanes 7 --build "$build/bench7" \
  +test=workload "+test=strips +seed=3" +test=framing +test=overrun
step bench-lanes-12 scripts/run_bench.sh --lanes 12 --build "$build/bench12" \
  +test=workload "+test=strips +seed=2" +test=overrun

# the flow through global placement, then equivalence of its netlist with the RTL
step place make BUILD="$build" THREADS="$threads" place
step equivalence make BUILD="$build" THREADS="$threads" equivalence
step early make BUILD="$build" THREADS="$threads" check
step floorplan make BUILD="$build" THREADS="$threads" check-floorplan
step floorplan-cases make BUILD="$build" THREADS="$threads" check-floorplan-cases
step signoff-sources-1.1 release_sources

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
