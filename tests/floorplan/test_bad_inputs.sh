#!/usr/bin/env bash
# ============================================================================
# test_bad_inputs.sh : each floorplan and gate check fails on a bad copy
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

export PROJECT_DIR=$PWD
export BUILD_DIR=${BUILD_DIR:-$PWD/build}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export QT_QPA_PLATFORM=offscreen
THREADS=${THREADS:-4}

LANE_DB=${LANE_DB:-$BUILD_DIR/bconv_lane/3_6_repair_timing.odb}
XPOSE_DB=${XPOSE_DB:-$BUILD_DIR/bconv_xpose/3_6_repair_timing.odb}
TILE_DB=${TILE_DB:-$BUILD_DIR/bconv_tile/3_6_repair_timing.odb}
GATE_DB=${GATE_DB:-$BUILD_DIR/bconv_xpose/3_1_global_place.odb}

work=$BUILD_DIR/checks/bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------
# edit NAME SOURCE: applies the Tcl on stdin to a copy of SOURCE, saved as
# $work/NAME.odb
edit() {
  local name=$1 source=$2
  {
    echo "read_db {$source}"
    echo 'set block [ord::get_db_block]'
    cat
    echo "write_db {$work/$name.odb}"
  } > "$work/$name.tcl"
  if ! openroad -threads "$THREADS" -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.edit.log" 2>&1; then
    echo "      making $name failed (log: $work/$name.edit.log)"
  fi
}

floorplan() {
  env LEVEL=$1 DATABASE=$2 "${@:3}" \
    openroad -threads "$THREADS" -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl 2>&1
}

gate() {
  env LEVEL=$1 DATABASE=$2 "${@:3}" \
    openroad -threads "$THREADS" -no_init -no_splash -exit tests/floorplan/check_gate.tcl 2>&1
}

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print a
# line that matches PATTERN.
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log"
  local status=$?
  local line
  line=$(grep -E -m 1 "$pattern" "$log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    passed=$((passed + 1))
    printf "PASS  %-22s %s\n" "$name" "$line"
  else
    failed=$((failed + 1))
    printf "FAIL  %-22s exit %d, no line matching '%s' (log: %s)\n" "$name" $status "$pattern" "$log"
  fi
}

# control NAME PATTERN COMMAND...: on the unchanged input the same item must
# pass, so that the failure above is the bad input's own.
control() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log"
  local line
  line=$(grep -E -m 1 "$pattern" "$log")
  if [ -n "$line" ]; then
    passed=$((passed + 1))
    printf "PASS  %-22s %s\n" "$name" "$line"
  else
    failed=$((failed + 1))
    printf "FAIL  %-22s no line matching '%s' (log: %s)\n" "$name" "$pattern" "$log"
  fi
}

for database in "$LANE_DB" "$XPOSE_DB" "$TILE_DB" "$GATE_DB"; do
  if [ ! -f "$database" ]; then
    echo "FAIL  missing database $database"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Floorplan check, lane
# ----------------------------------------------------------------------------
floorplan bconv_lane "$LANE_DB" > "$work/lane.log"
control lane-pins "^PASS  pins west" cat "$work/lane.log"
control lane-chains "^PASS  scan chains" cat "$work/lane.log"
control lane-utilization "^PASS  utilization +[0-9]" cat "$work/lane.log"
control lane-keep-out "^PASS  macro keep-out" cat "$work/lane.log"
control lane-layers "^PASS  routing layers" cat "$work/lane.log"

# res_target[0] moved to the south edge
edit pin_edge "$LANE_DB" <<'EOF'
set pin [lindex [[$block findBTerm "res_target\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 0 [expr {20000 + $height}] $width
EOF
expect pin-edge '^FAIL  pins west .*res_target\[0\] \(south\)' floorplan bconv_lane "$work/pin_edge.odb"

# the scan input of the 100th flop of chain 1 left open
edit chain_cut "$LANE_DB" <<'EOF'
proc next_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB[0-9]|INV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  error "no scan input found"
}
set net [[$block findBTerm "scan_in\[1\]"] getNet]
for {set n 0} {$n < 100} {incr n} {
  set input [next_input $net]
  set net [[[$input getInst] findITerm QN] getNet]
}
$input disconnect
EOF
expect chain-cut '^FAIL  scan chains .*chain 1: .* after 99 flops' floorplan bconv_lane "$work/chain_cut.odb"

# a fifth of the standard cells removed
edit utilization_low "$LANE_DB" <<'EOF'
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
  }
}
EOF
expect utilization-low '^FAIL  utilization .*target 54' floorplan bconv_lane "$work/utilization_low.odb"

# an ECO measured against a base whose routed area is a third below its own
ECO_DB=${ECO_DB:-$BUILD_DIR/bconv_xpose_eco/bconv_xpose/6_final.odb}
expect eco-utilization '^FAIL  utilization .*with the ECO.s \+[0-9]' \
  floorplan bconv_xpose "$ECO_DB" UTILIZATION_BASE="1556.5 1175.0"
expect eco-base-unparsed '^FAIL  utilization .*not two areas' \
  floorplan bconv_xpose "$ECO_DB" UTILIZATION_BASE="1556.5"

# a cell moved into the halo beside table 0
edit keep_out "$LANE_DB" <<'EOF'
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro xMin] - 800}] [expr {[$macro yMin] + 2160}]
    break
  }
}
EOF
expect keep-out '^FAIL  macro keep-out .*[1-9][0-9]* cells inside' floorplan bconv_lane "$work/keep_out.odb"

# a pin on M7, above the lane's M5
edit pin_layer "$LANE_DB" <<'EOF'
set pin [lindex [[$block findBTerm "rd_valid\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M7] {*}$rect
EOF
expect pin-layer '^FAIL  routing layers .*pins M7' floorplan bconv_lane "$work/pin_layer.odb"

# ----------------------------------------------------------------------------
# Floorplan check, transpose partition
# ----------------------------------------------------------------------------
floorplan bconv_xpose "$XPOSE_DB" > "$work/xpose.log"
control xpose-orientation "^PASS  macro orientation" cat "$work/xpose.log"
control xpose-pins "^PASS  pins east" cat "$work/xpose.log"
control xpose-keep-out "^PASS  macro keep-out" cat "$work/xpose.log"
control xpose-write-pins "^PASS  pins west" cat "$work/xpose.log"

# rows cut 1.08 um around the banks, as in the lanes. The standard cells are
# unplaced first, because cut_rows leaves every row that holds a cell.
edit xpose_halo "$XPOSE_DB" <<'EOF'
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
EOF
expect xpose-keep-out-wide '^FAIL  macro keep-out .*off: .* 1\.080 um' floorplan bconv_xpose "$work/xpose_halo.odb"

# the write side mirrored onto the east edge
edit xpose_write_east "$XPOSE_DB" <<'EOF'
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {![string match wr_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [expr {[$die xMin] + [$die xMax] - [$box xMax]}] [$box yMin] \
        [expr {[$die xMin] + [$die xMax] - [$box xMin]}] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$rect
    }
  }
}
EOF
expect xpose-write-east '^FAIL  pins west +0 of [0-9]+ pins \(wr_\*\), elsewhere: wr_[^ ]+ \(east\)' \
  floorplan bconv_xpose "$work/xpose_write_east.odb"

# an east-column bank turned to face its back-to-back neighbour
edit orientation "$XPOSE_DB" <<'EOF'
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    lappend banks [list {*}[$inst getLocation] $inst]
  }
}
set inst [lindex [lsort -integer -index 0 [lsort -integer -index 1 $banks]] 0 2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus LOCKED
EOF
expect orientation '^FAIL  macro orientation .*pins face' floorplan bconv_xpose "$work/orientation.odb"

# a read port moved from the east edge to the west
edit xpose_pin "$XPOSE_DB" <<'EOF'
set pin [lindex [[$block findBTerm "rd_valid\[3\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list 0 [$box yMin] [expr {[$box xMax] - [$box xMin]}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$rect
EOF
expect xpose-pin '^FAIL  pins east .*rd_valid\[3\] \(west\)' floorplan bconv_xpose "$work/xpose_pin.odb"

# ----------------------------------------------------------------------------
# Floorplan check, top
# ----------------------------------------------------------------------------
floorplan bconv_tile "$TILE_DB" > "$work/tile.log"
control tile-bands "^PASS  M7 reserved bands" cat "$work/tile.log"
control tile-partition-chains "^PASS  partition chains" cat "$work/tile.log"

# the transpose partition 4 um further west
edit channel_wide "$TILE_DB" <<'EOF'
set inst [$block findInst u_xpose]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 4000}] $y
$inst setPlacementStatus LOCKED
EOF
expect channel-wide '^FAIL  channel +u_xpose to u_lane0 +1[0-9]\.[0-9]+' floorplan bconv_tile "$work/channel_wide.odb"

# one reserved band missing
edit band_missing "$TILE_DB" <<'EOF'
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
EOF
expect band-missing '^FAIL  M7 reserved bands' floorplan bconv_tile "$work/band_missing.odb"

# lane 1 chain 0 taken from the top's scan_in[7] to scan_in[8]
edit partition_chain "$TILE_DB" <<'EOF'
set lane [$block findInst u_lane1]
set iterm [$lane findITerm "scan_in\[0\]"]
$iterm disconnect
$iterm connect [[$block findBTerm "scan_in\[8\]"] getNet]
EOF
expect partition-chain '^FAIL  partition chains .*scan_in\[7\]' floorplan bconv_tile "$work/partition_chain.odb"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# A copy of the lane's settings with four chains, read through PROJECT_DIR
mkdir -p "$work/project/flow/bconv_lane" "$work/project/signoff"
sed 's/^set scan_chains .*/set scan_chains 4/' flow/bconv_lane/settings.tcl > "$work/project/flow/bconv_lane/settings.tcl"
cp signoff/bconv_lane.limits.toml "$work/project/signoff/"
floorplan bconv_lane "" SETTINGS_ONLY=1 > "$work/settings.log"
control settings-chains "^PASS  scan chain setting" cat "$work/settings.log"
expect settings-chains-bad '^FAIL  scan chain setting +scan_chains 4' \
  floorplan bconv_lane "" SETTINGS_ONLY=1 PROJECT_DIR="$work/project"

# A copy of the lane's settings and grid with the transpose partition's
# keep-out, and a grid halo equal to the rows' cut
mkdir -p "$work/halo/flow/bconv_lane" "$work/halo/signoff"
sed 's/^set macro_halo .*/set macro_halo 0.54/' flow/bconv_lane/settings.tcl > "$work/halo/flow/bconv_lane/settings.tcl"
sed 's/-halo {[^}]*}/-halo {1.08 1.08}/' flow/bconv_lane/pdn.tcl > "$work/halo/flow/bconv_lane/pdn.tcl"
cp signoff/bconv_lane.limits.toml "$work/halo/signoff/"
control settings-keep-out "^PASS  keep-out setting" cat "$work/settings.log"
control settings-grid-halo "^PASS  grid halo setting" cat "$work/settings.log"
expect settings-keep-out-bad '^FAIL  keep-out setting +macro_halo 0\.54 um \(target 1\.08 um\)' \
  floorplan bconv_lane "" SETTINGS_ONLY=1 PROJECT_DIR="$work/halo"
expect settings-grid-halo-bad '^FAIL  grid halo setting +1\.08 by 1\.08 um' \
  floorplan bconv_lane "" SETTINGS_ONLY=1 PROJECT_DIR="$work/halo"

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
# The control is the placed database with its supply pins connected.
edit gate_good "$GATE_DB" <<'EOF'
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
EOF
gate bconv_xpose "$work/gate_good.odb" > "$work/gate.log"
gate_status=$?
if [ $gate_status -eq 0 ]; then
  passed=$((passed + 1))
  printf "PASS  %-22s %s\n" gate-control "$(tail -n 1 "$work/gate.log")"
else
  failed=$((failed + 1))
  printf "FAIL  %-22s the gate fails on the control (log: %s)\n" gate-control "$work/gate.log"
fi

# a port name that matches nothing
sed 's/get_ports {wr_ready /get_ports {wr_ready_missing wr_ready /' constraints/bconv_xpose.func.sdc > "$work/unmatched.sdc"
expect sdc-unmatched "^FAIL  SDC func .*wr_ready_missing' not found" \
  gate bconv_xpose "$work/gate_good.odb" SDC_FUNC="$work/unmatched.sdc"

# output delays dropped, so the outputs are unconstrained
grep -v "set_output_delay" constraints/bconv_xpose.func.sdc > "$work/unconstrained.sdc"
expect unconstrained '^FAIL  unconstrained endpoints +[1-9]' \
  gate bconv_xpose "$work/gate_good.odb" SDC_FUNC="$work/unconstrained.sdc"

# bank 1 placed over bank 0
edit macro_overlap "$work/gate_good.odb" <<'EOF'
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation [expr {$x + 2000}] [expr {$y + 2160}]
[lindex $banks 1] setPlacementStatus FIRM
EOF
expect macro-overlap '^FAIL  macros legal .*overlaps' gate bconv_xpose "$work/macro_overlap.odb"

# one SRAM's VDD pin off its net
edit supply_open "$work/gate_good.odb" <<'EOF'
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
EOF
expect supply-open '^FAIL  supply pins .*/VDD' gate bconv_xpose "$work/supply_open.odb"

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
