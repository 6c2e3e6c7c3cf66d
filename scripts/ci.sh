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

# the patched sources of releases 1.1, 1.3 and 2.0.1, checked in the background beside the steps below; each copy is
# made from the one before, so all are made first
mkdir -p "$build"
make BUILD="$build" release-1.1-tree release-1.3-tree release-2.0.1-tree > "$build/release-trees.log" 2>&1
trees=$?
release_sources_job() {
  local release=$1
  local log="$build/release-$release-sources.log"
  if [ "$trees" -ne 0 ]; then
    cat "$build/release-trees.log" > "$log"
    return 1
  fi
  signoff run "signoff/acm_${release//./_}.toml" --only design,bench,coverage,mutants -j "$((threads / 2))" \
    --out "$build/signoff/acm_${release//./_}.sources" > "$log" 2>&1
}
release_sources_job 1.1 &
release_1_1_job=$!
release_sources_job 1.3 &
release_1_3_job=$!
release_sources_job 2.0.1 &
release_2_0_1_job=$!

release_sources() {
  wait "$1"
  local status=$?
  tail -n 30 "$build/release-$2-sources.log"
  return $status
}

# sign-off does not override parameters, so the other lane counts run here
step bench-lanes-7 scripts/run_bench.sh --lanes 7 --build "$build/bench7" \
  +test=workload "+test=strips +seed=3" +test=framing +test=overrun
step bench-lanes-12 scripts/run_bench.sh --lanes 12 --build "$build/bench12" \
  +test=workload "+test=strips +seed=2" +test=overrun

# the patched copies' own runs, with the probes into the core that sign-off's bench may not hold
step bench-1.1 make BUILD="$build" release-1.1-bench
step bench-1.3 make BUILD="$build" release-1.3-bench
step bench-2.0.1 make BUILD="$build" THREADS="$threads" release-2.0.1-bench

# release 2.0's flow through global placement, the placement stage failing on each broken case, then equivalence of
# its netlist with the RTL, sign-off's early checks with the release 2.0.1 sources and the floorplan check with its
# failing cases
step place-2.0 make BUILD="$build" THREADS="$threads" release-2.0-place
step place-cases-2.0 make BUILD="$build" THREADS="$threads" release-2.0-place-cases
step equivalence-2.0 make BUILD="$build" THREADS="$threads" release-2.0-equivalence
step early-2.0.1 make BUILD="$build" THREADS="$threads" release-2.0.1-check
step floorplan-2.0 make BUILD="$build" THREADS="$threads" release-2.0-floorplan
step signoff-sources-1.1 release_sources "$release_1_1_job" 1.1
step signoff-sources-1.3 release_sources "$release_1_3_job" 1.3
step signoff-sources-2.0.1 release_sources "$release_2_0_1_job" 2.0.1

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
