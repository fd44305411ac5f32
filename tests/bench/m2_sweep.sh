#!/usr/bin/env bash
# ============================================================================
# m2_sweep.sh : two blocks at every S and T, two multipliers a lane
# ============================================================================
# Usage: tests/bench/m2_sweep.sh [RTL_DIR]   (default: make bench-m2's copy)
# The RTL folder must hold LANE_MULTIPLIERS = 2. Each cell sends two blocks in
# limb-major order and checks every output beat against the model.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${1:-build/own/m2_rtl/rtl}
rtl=${rtl%/}
if ! grep -qs 'LANE_MULTIPLIERS *= *2;' "$rtl/bconv_pkg.sv"; then
  echo "m2_sweep: $rtl does not hold LANE_MULTIPLIERS = 2"
  exit 1
fi
work=build/bench/m2_sweep_${rtl//\//_}
rm -rf "$work"
mkdir -p "$work/tests/cases"

# Vectors
if ! python3 - "$work/tests/cases" <<'PY'
import argparse, os, sys
sys.path.insert(0, 'model')
import gen_cases
out = sys.argv[1]
options = argparse.Namespace(multipliers=2, oldest_first=gen_cases.package_value('SCHED_OLDEST_FIRST', 0),
                             hold_per_lane=False, trace_tile='')
for s in range(1, 17):
    for t in range(1, 25):
        case = gen_cases.TileCase(options, 'sweep_s%dt%d' % (s, t), s, t)
        case.driver.reset(5)
        case.start()
        case.blocks_of(2)
        case.finish()
        if 'deadlock_after_cycle' in case.info:
            raise SystemExit('model stalls at S=%d T=%d' % (s, t))
        with open(os.path.join(out, case.name + '.vec'), 'w') as handle:
            handle.write(case.driver.vector_text())
PY
then
  echo "m2_sweep: vectors could not be made"
  exit 1
fi

# Bench
RTL_DIR=$rtl bash tests/bench/run_tile.sh parity > "$work/build.log" 2>&1
bench=build/bench/tile_${rtl//\//_}/obj/bench
if [ ! -x "$bench" ]; then
  echo "m2_sweep: the bench did not build, see $work/build.log"
  exit 1
fi
bench=$(cd "$(dirname "$bench")" && pwd)/bench
failed=()
cells=0
for s in $(seq 1 16); do
  for t in $(seq 1 24); do
    name=sweep_s${s}t${t}
    cells=$((cells + 1))
    (cd "$work" && "$bench" "+case=$name" +period_ns=1.0 > "$name.log" 2>&1)
    if [ "$(grep -v -E '^- |^FIGURE |^$' "$work/$name.log" | tail -n 1)" != "BENCH PASS" ]; then
      failed+=("S=$s T=$t")
    fi
  done
done
if [ ${#failed[@]} -ne 0 ]; then
  echo "m2_sweep: ${#failed[@]} of $cells cells FAIL: ${failed[*]}"
  echo "M2 SWEEP FAIL"
  exit 1
fi
echo "m2_sweep: $cells cells, every beat as the model"
echo "M2 SWEEP PASS"
