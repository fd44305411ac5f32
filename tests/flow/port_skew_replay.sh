#!/usr/bin/env bash
# ============================================================================
# port_skew_replay.sh : top's port-skew step replayed on a routed round
# ============================================================================
# usage: port_skew_replay.sh [ROUND [REF]]
# Replays the clock steps of repair round ROUND (default 5_4) on the top's
# database of the round before, with flow/scripts/port_skew.tcl as committed
# at REF (default: the checkout), then times every port register in the
# same session. The check fails when any is farther from the mean than the
# step's own limit, or when the replay cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

round=${1:-5_4}
ref=${2:-}
build=${PORT_SKEW_BUILD:-build/own/port_skew_replay}
source_build=${PORT_SKEW_SOURCE:-build}
fail() { echo "PORT SKEW REPLAY FAIL $*"; exit 1; }

case $round in
  5_4) previous=5_3_route_repair ;;
  5_5) previous=5_4_route_repair ;;
  *) fail "round $round is not a repair round after the first" ;;
esac
source_build=$(cd "$source_build" && pwd) || fail "no build folder $source_build"
[ -s "$source_build/bconv_tile/$previous.odb" ] || fail "no $source_build/bconv_tile/$previous.odb"
for partition in bconv_lane bconv_xpose; do
  [ -d "$source_build/$partition" ] || fail "no $source_build/$partition"
done
command -v openroad > /dev/null || fail "no openroad"

# A build folder of its own: the partitions' views and the top's database
# are linked, and the replay writes only its reports.
rm -rf "$build"
mkdir -p "$build/tree/bconv_tile/reports" || fail "can't make $build"
build=$(cd "$build" && pwd)
ln -s "$source_build/bconv_lane" "$build/tree/bconv_lane"
ln -s "$source_build/bconv_xpose" "$build/tree/bconv_xpose"
ln -s "$source_build/bconv_tile/$previous.odb" "$build/tree/bconv_tile/$previous.odb"

step=$root/flow/scripts/port_skew.tcl
if [ -n "$ref" ]; then
  git show "$ref:flow/scripts/port_skew.tcl" > "$build/port_skew.tcl" || fail "no port_skew.tcl at $ref"
  step=$build/port_skew.tcl
fi

# The round's stage script up to the port-skew step, then the measure
marker='source $project/flow/scripts/port_skew.tcl'
grep -qF "$marker" flow/scripts/route_repair.tcl || fail "route_repair.tcl no longer sources the step"
awk -v marker="$marker" -v step="$step" '
  index($0, marker) { sub(/\$project\/flow\/scripts\/port_skew.tcl/, step); print; print "}"; done = 1; exit }
  { print }
  END { if (!done) exit 1 }' flow/scripts/route_repair.tcl > "$build/replay.tcl" || fail "replay script not made"
cat tests/flow/port_skew_measure.tcl >> "$build/replay.tcl"

timeout 1800 env LEVEL=bconv_tile STAGE=${round}_route_repair PREVIOUS=$previous PROJECT_DIR="$root" \
  BUILD_DIR="$build/tree" FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=4 QT_QPA_PLATFORM=offscreen \
  openroad -threads 4 -no_init -no_splash -exit "$build/replay.tcl" > "$build/replay.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "replay stopped ($status), see $build/replay.log"
[ -s "$build/tree/bconv_tile/reports/${round}_port_skew.txt" ] || fail "the step wrote no report"
grep -E "^REPLAY " "$build/replay.log" || fail "no measure in $build/replay.log"
grep -q "^REPLAY PASS" "$build/replay.log" || { echo "PORT SKEW REPLAY FAIL round $round${ref:+ at $ref}"; exit 1; }
echo "PORT SKEW REPLAY PASS round $round${ref:+ at $ref}"
