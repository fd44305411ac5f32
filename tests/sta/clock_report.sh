#!/usr/bin/env bash
# ============================================================================
# clock_report.sh : clock tree figures of one level at every corner
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ]; then
  echo "usage: clock_report.sh LEVEL"
  exit 2
fi
level=$1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PROJECT_DIR=$root
export BUILD_DIR=$root/build
build=${CLOCK_BUILD:-build/sta/clock/$level}
limit=${CLOCK_TIMEOUT:-600}
mkdir -p "$build"

fail() {
  echo "CLOCK FAIL $level: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not on PATH"
[ -f flow/$level/settings.tcl ] || fail "no level $level"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The level's own database after the tree comes first, then an experimental
# back-end one, and last a placed one, which has ideal clocks. CLOCK_DB
# names another.
latest() {
  ls $1/$2 2>/dev/null | sort | tail -n 1
}
database=${CLOCK_DB:-}
[ -n "$database" ] || database=$(latest build/$level "[456]_*.odb")
[ -n "$database" ] || database=$(latest build/backend/$level "[456]_*.odb")
[ -n "$database" ] || database=$(latest build/$level "3_*.odb")
[ -n "$database" ] && [ -f "$database" ] || fail "no placed database"

stage=$(basename "$database" .odb)
built=0
case $stage in
  [456]_*) built=1 ;;
esac
echo "$level: $database"

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
status=0
for corner in SS TT FF; do
  spef=""
  if [ "$stage" = 6_final ] && [ -f "$(dirname "$database")/${level}_$corner.spef" ]; then
    spef=$(dirname "$database")/${level}_$corner.spef
  fi
  log=$build/$corner.log
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_BUILT=$built CLOCK_SPEF=$spef \
    timeout $limit openroad -threads ${THREADS:-4} -no_init -no_splash -exit tests/sta/clock_report.tcl > "$log" 2>&1
  result=$?
  grep "^CLOCK " "$log"
  if [ $result -eq 124 ]; then
    echo "CLOCK $corner FAIL time-out after $limit s"
    status=1
  elif [ $result -ne 0 ] || ! grep -q "^CLOCK $corner PASS" "$log"; then
    grep -q "^CLOCK $corner FAIL" "$log" || echo "CLOCK $corner FAIL openroad stopped, see $log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "CLOCK REPORT FAIL $level ($stage)"
  exit 1
fi
echo "CLOCK REPORT PASS $level ($stage)"
