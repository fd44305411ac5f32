#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of the tile at SS and FF
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${FLAT_BUILD:-build/sta/flat}
threads=${THREADS:-4}
limit=${FLAT_TIMEOUT:-900}
levels="bconv_tile bconv_xpose bconv_lane"
mkdir -p "$build"

fail() {
  echo "FLAT FAIL $*"
  exit 1
}

for tool in sta openroad; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# ----------------------------------------------------------------------------
# Netlist of each level
# ----------------------------------------------------------------------------
# The routed netlist is taken when it exists, else one is written from the
# latest placed database. FLAT_NETLIST_<level> names another file, and
# FLAT_SPEF_<level> another SPEF (%C for the corner). With FLAT_ESTIMATE=1 a placed level also
# gets a placement estimate of its parasitics.
estimate=${FLAT_ESTIMATE:-0}
netlists=()
routed=0
built_trees=0
for level in $levels; do
  override=FLAT_NETLIST_$level
  database=""
  if [ -n "${!override:-}" ]; then
    netlist=${!override}
    stage=given
  elif [ -f build/$level/6_final.v ]; then
    netlist=build/$level/6_final.v
    stage=6_final
  else
    database=$(ls build/$level/[3-6]_*.odb 2>/dev/null | sort | tail -n 1)
    [ -n "$database" ] || fail "no placed database or final netlist of $level"
    stage=$(basename "$database" .odb)
    netlist=$build/$level.v
  fi

  estimated=$build/${level}_estimate.spef
  rm -f "$estimated"
  if [ -n "$database" ]; then
    spef_option=()
    [ "$estimate" = 1 ] && spef_option=(STA_SPEF=$estimated)
    env STA_DB=$database STA_NETLIST=$netlist "${spef_option[@]}" timeout 300 \
      openroad -threads 1 -no_init -no_splash -exit tests/sta/write_netlist.tcl > "$netlist.log" 2>&1
    [ $? -eq 0 ] && [ -s "$netlist" ] || fail "no netlist written from $database, see $netlist.log"
  fi
  [ -s "$netlist" ] || fail "netlist of $level is missing ($netlist)"

  # A given netlist counts as routed when its SPEF is given too.
  spef_given=FLAT_SPEF_$level
  [ "$stage" = given ] && [ -n "${!spef_given:-}" ] && stage=6_final
  case $stage in
    6_final) routed=$((routed + 1)); built_trees=$((built_trees + 1)) ;;
    [45]_*)  built_trees=$((built_trees + 1)) ;;
  esac
  printf "%-12s %-20s %s\n" "$level" "$stage" "$netlist"
  netlists+=("$netlist")
done

# Clocks are propagated only when every level has its tree, because an ideal
# top over built partitions would count their insertion delay as skew.
propagated=0
[ $built_trees -eq 3 ] && propagated=1
spef_expected=0
[ $routed -eq 3 ] && spef_expected=1

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
status=0
for corner in SS FF; do
  # No figure of an earlier run may stand in for this one's
  rm -f $build/$corner/boundary.txt $build/${corner}_views/boundary.txt
  # Parasitics of each level, the partitions' under every instance
  spefs=()
  for pair in -:bconv_tile u_xpose:bconv_xpose u_lane0:bconv_lane u_lane1:bconv_lane u_lane2:bconv_lane u_lane3:bconv_lane; do
    instance=${pair%%:*}
    level=${pair#*:}
    spef=build/$level/${level}_$corner.spef
    [ -f "$spef" ] || spef=$build/${level}_estimate.spef
    override=FLAT_SPEF_$level
    [ -n "${!override:-}" ] && spef=${!override//%C/$corner}
    if [ -f "$spef" ]; then
      spefs+=("$instance" "$spef")
    elif [ $spef_expected -eq 1 ]; then
      echo "FLAT $corner FAIL no SPEF $spef of routed $level"
      status=1
      continue 2
    fi
  done

  log=$build/$corner.log
  FLAT_CORNER=$corner FLAT_REPORTS=$build/$corner FLAT_NETLISTS="${netlists[*]}" \
    FLAT_SPEFS="${spefs[*]:-}" FLAT_SPEF_EXPECTED=$spef_expected FLAT_PROPAGATED=$propagated \
    FLAT_SDC=${FLAT_SDC:-constraints/bconv_tile.func.sdc} \
    timeout $limit sta -no_init -no_splash -threads $threads -exit tests/sta/flat_timing.tcl > "$log" 2>&1
  result=$?
  grep "^FLAT " "$log"
  if [ $result -eq 124 ]; then
    echo "FLAT $corner FAIL time-out after $limit s"
    status=1
  elif [ $result -ne 0 ] || ! grep -q "^FLAT $corner PASS" "$log"; then
    grep -q "^FLAT $corner FAIL" "$log" || echo "FLAT $corner FAIL sta stopped, see $log"
    status=1
  fi

  # The same boundaries through the partitions' timing views, as the top's
  # own timing and sign-off read them. FLAT_VIEW_<level> names another
  # view, with %C for the corner.
  [ $propagated -eq 1 ] || continue
  views=()
  for level in bconv_xpose bconv_lane; do
    view=build/$level/${level}_$corner.lib
    override=FLAT_VIEW_$level
    [ -n "${!override:-}" ] && view=${!override//%C/$corner}
    views+=("$view")
  done
  top_spef=()
  [ -n "${spefs[0]:-}" ] && top_spef=("${spefs[@]:0:2}")
  log=$build/${corner}_views.log
  FLAT_MODE=views FLAT_VIEWS="${views[*]}" FLAT_CORNER=$corner FLAT_REPORTS=$build/${corner}_views \
    FLAT_NETLISTS=${netlists[0]} FLAT_SPEFS="${top_spef[*]:-}" FLAT_SPEF_EXPECTED=$spef_expected \
    FLAT_PROPAGATED=$propagated FLAT_SDC=${FLAT_SDC:-constraints/bconv_tile.func.sdc} \
    timeout $limit sta -no_init -no_splash -threads $threads -exit tests/sta/flat_timing.tcl > "$log" 2>&1
  result=$?
  if [ $result -eq 124 ]; then
    echo "FLAT $corner FAIL view-based session: time-out after $limit s"
    status=1
  elif [ ! -s $build/${corner}_views/boundary.txt ] || [ ! -s $build/$corner/boundary.txt ]; then
    echo "FLAT $corner FAIL view-based session or boundary figures missing: $(grep -m 1 "^FLAT $corner FAIL" $log || echo "see $log")"
    status=1
  else
    # The view-based session's own verdict fails the check too, and the
    # comparison still runs on the figures that it wrote.
    if [ $result -ne 0 ]; then
      echo "FLAT $corner FAIL view-based session: $(grep -m 1 "^FLAT $corner FAIL" $log || echo "stopped, see $log")"
      status=1
    fi
    if ! python3 tests/sta/compare_boundary.py --corner $corner --limit ${FLAT_VIEW_LIMIT:-10} \
         --flat $build/$corner/boundary.txt --views $build/${corner}_views/boundary.txt; then
      status=1
    fi
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
clocks=ideal
[ $propagated -eq 1 ] && clocks=propagated
parasitics="no SPEF"
[ "$estimate" = 1 ] && parasitics="placement estimate"
[ $spef_expected -eq 1 ] && parasitics=SPEF
view=pre-route
[ $routed -eq 3 ] && view=routed
echo "flat timing: $view netlists, $parasitics, $clocks clocks"
if [ $status -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
