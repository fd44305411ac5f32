#!/usr/bin/env bash
# ============================================================================
# ci.sh : the checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
export THREADS
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf "PASS  %-28s %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf "FAIL  %-28s %5d s  (log: %s)\n" "$name" $((SECONDS - start)) "$log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# Syntheses run side by side; the placement of the transpose partition follows.
synth_all() {
  make synth-bconv_lane > build/ci/synth-bconv_lane.out 2>&1 &
  local lane=$!
  make synth-bconv_tile > build/ci/synth-bconv_tile.out 2>&1 &
  local tile=$!
  make synth-bconv_xpose > build/ci/synth-bconv_xpose.out 2>&1
  local xpose=$?
  wait $lane
  local lane_status=$?
  wait $tile
  local tile_status=$?
  [ $xpose -eq 0 ] && [ $lane_status -eq 0 ] && [ $tile_status -eq 0 ]
}

# Model and unit tests
step model-test        python3 model/test_model.py
step sched-unit        bash tests/bench/run_sched.sh
step stamps            bash tests/stamp/run.sh
step handoff-hash      bash tests/handoff/test_bad.sh
step read-latency      bash tests/latency/run.sh
step policy-cross      bash tests/bench/policy_cross.sh
step bench-m2          make bench-m2

# Sign-off of sources, bench and mutants, every level
for level in bconv_tile bconv_xpose bconv_lane; do
  step "signoff-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "build/ci/signoff-$level"
done

# The same of the second revision, on the patched RTL copy
step eco-rtl           make eco-rtl
for config in bconv_tile_eco bconv_xpose_eco; do
  step "signoff-$config" signoff run "signoff/$config.toml" --only lock,design,bench,coverage,mutants --out "build/ci/signoff-$config"
done

# Flow through global placement of the transpose partition
step synthesis         synth_all
step xpose-placement   make ci-place-bconv_xpose

# Constraints and taps before routing
step early-bconv_xpose signoff run signoff/bconv_xpose.toml --early build/bconv_xpose/3_1_global_place.odb
step early-bconv_lane  signoff run signoff/bconv_lane.toml --early build/bconv_lane/1_synth.v
step early-bconv_tile  signoff run signoff/bconv_tile.toml --early build/bconv_tile/1_synth.v

# Floorplan and scan targets
step floorplan-check   make check-floorplan-ci

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
