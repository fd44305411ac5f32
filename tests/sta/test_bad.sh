#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : flat timing and clock report against broken inputs
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bad=build/sta/bad
mkdir -p $bad
status=0

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
  local name=$1
  local pattern=$2
  shift 2
  "$@" > $bad/$name.log 2>&1
  local result=$?
  if [ $result -ne 0 ] && grep -q -E "$pattern" $bad/$name.log; then
    echo "test_bad $name: PASS, caught: $(grep -m 1 -E "$pattern" $bad/$name.log)"
  else
    echo "test_bad $name: FAIL, not caught (exit $result), see $bad/$name.log"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The lane's netlist stands in for the transpose partition's, so that the
# top's u_xpose has no module to link.
lane=$(ls build/bconv_lane/6_final.v 2>/dev/null || true)
if [ -z "$lane" ]; then
  database=$(ls build/bconv_lane/[3-6]_*.odb 2>/dev/null | sort | tail -n 1)
  lane=$bad/bconv_lane.v
  STA_DB=$database STA_NETLIST=$lane openroad -threads 1 -no_init -no_splash -exit \
    tests/sta/write_netlist.tcl > $bad/bconv_lane.log 2>&1
fi
expect partition_missing "^FLAT SS FAIL .*instance u_xpose" \
  env FLAT_BUILD=$bad/partition_missing FLAT_NETLIST_bconv_xpose=$lane bash tests/sta/flat_timing.sh

expect netlist_missing "^FLAT FAIL netlist of bconv_lane is missing" \
  env FLAT_BUILD=$bad/netlist_missing FLAT_NETLIST_bconv_lane=$bad/none.v bash tests/sta/flat_timing.sh

expect spef_wrong "^FLAT SS FAIL .*loaded drivers without parasitics" \
  env FLAT_BUILD=$bad/spef_wrong FLAT_SPEF_bconv_lane=build/bconv_xpose/bconv_xpose_SS.spef bash tests/sta/flat_timing.sh

# A view whose clock-to-output arcs are a third short, as route-7's were
# when written without its wires, stands in for the routed one.
stale=$bad/bconv_xpose_stale.lib
python3 - build/bconv_xpose/bconv_xpose_SS.lib $stale <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
def shorten(match):
    values = ",".join(f"{float(v) * 0.65:.5f}" for v in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'
text = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', shorten, text)
open(sys.argv[2], "w").write(text)
SCRIPT
expect stale_view "^FLAT SS FAIL views against flat: .*u_xpose late differs by -1[0-9][0-9]" \
  env FLAT_BUILD=$bad/stale_view FLAT_VIEW_bconv_xpose=$stale bash tests/sta/flat_timing.sh

# Constraints that give the transpose partition's views no early derate
underated=$bad/bconv_tile_underated.sdc
sed 's/ bconv_xpose 0\.92\]/]/' constraints/bconv_tile.func.sdc > $underated
expect view_derate_missing "^FLAT SS FAIL .*no early derate for the view of bconv_xpose" \
  env FLAT_BUILD=$bad/view_derate_missing FLAT_SDC=$underated bash tests/sta/flat_timing.sh

# Constraints without input delays: no hold path starts at an input port
undelayed=$bad/bconv_tile_undelayed.sdc
sed '/set_input_delay/d' constraints/bconv_tile.func.sdc > $undelayed
expect input_delay_missing "^FLAT SS FAIL .*no hold path from an input port" \
  env FLAT_BUILD=$bad/input_delay_missing FLAT_SDC=$undelayed bash tests/sta/flat_timing.sh

# One of the top's registers with its clock pin tied low
unclocked=$bad/bconv_tile_unclocked.v
python3 - build/bconv_tile/6_final.v $unclocked <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"(\n *(?:SDFH|DFFH)\w* +\S+ +\((?:[^;]*?))\.CLK\(([^)]*)\)", text)
text = text[:match.start()] + match.group(1) + ".CLK(1'b0)" + text[match.end():]
open(sys.argv[2], "w").write(text)
SCRIPT
expect unclocked_register "^FLAT SS FAIL .*unclocked register pins that are not spares" \
  env FLAT_BUILD=$bad/unclocked_register FLAT_NETLIST_bconv_tile=$unclocked bash tests/sta/flat_timing.sh

expect time_out "^FLAT SS FAIL time-out" \
  env FLAT_BUILD=$bad/time_out FLAT_TIMEOUT=3 bash tests/sta/flat_timing.sh

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
expect port_skew "^CLOCK SS FAIL port register" \
  env CLOCK_BUILD=$bad/port_skew CLOCK_PORT_LIMIT=1 bash tests/sta/clock_report.sh bconv_xpose

expect clock_slew "^CLOCK TT FAIL clock pin slew" \
  env CLOCK_BUILD=$bad/clock_slew CLOCK_SLEW_LIMIT=5 bash tests/sta/clock_report.sh bconv_xpose

exit $status
