#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the tile RTL or netlists
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-rtl}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lengths=(1 8)

fail() {
  echo "XCHECK FAIL $label: $*"
  exit 1
}

case $mode in
  rtl)
    rtl=${2:-rtl}
    vectors=${3:-tests/cases/parity.vec}
    build=${XCHECK_BUILD:-build/own/xcheck}
    label=rtl
    [ "$rtl" = rtl ] || label="rtl $rtl"
    tools=(iverilog vvp)
    build_limit=300
    run_limit=${XCHECK_SECONDS:-900}
    ;;
  netlist)
    revision=${2:-}
    vectors=${3:-tests/cases/parity.vec}
    build=${XCHECK_BUILD:-build/own/xcheck_gate$revision}
    label="netlist revision $revision"
    tools=(iverilog vvp python3 yosys patch)
    build_limit=600
    run_limit=${XCHECK_SECONDS:-1800}
    case $revision in
      1) xpose=${XCHECK_XPOSE:-build/bconv_xpose/6_final.v} ;;
      2) xpose=${XCHECK_XPOSE:-build/bconv_xpose_eco/bconv_xpose/6_final.v} ;;
      *) label=netlist; fail "the revision must be 1 or 2" ;;
    esac
    top=${XCHECK_TOP:-build/bconv_tile/6_final.v}
    lane=${XCHECK_LANE:-build/bconv_lane/6_final.v}
    ;;
  *)
    echo "usage: run.sh [rtl [RTL_DIR [VECTORS]] | netlist 1|2 [VECTORS]]"
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in "${tools[@]}"; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$vectors" ] || fail "no vectors $vectors"
info=${vectors%.vec}.info
[ -f "$info" ] || fail "no case description $info"
expected_beats=$(sed -n -E 's/^output_beats +([0-9]+)$/\1/p' "$info")
[ -n "$expected_beats" ] || fail "$info gives no output_beats"
[ -f "$platform/verilog/fakeram7_256x32.v" ] || fail "no SRAM model in $platform/verilog"
if [ "$mode" = rtl ]; then
  [ -f "$rtl/bconv_pkg.sv" ] && [ -f "$rtl/bconv_tile.sv" ] || fail "no tile RTL in $rtl"
else
  for netlist in "$top" "$lane" "$xpose"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
  done
  [ -d "$platform/verilog/stdcell" ] || fail "no cell models in $platform/verilog/stdcell"
fi
mkdir -p "$build" || fail "can't make $build"
rm -f "$build"/sim "$build"/cell_sim "$build"/*.log "$build"/*.svh

# The kit's model ORs a write into the old word, which would leave every
# written word unknown from an unknown start. The copy writes plainly and
# keeps the corruption on an unknown address or write enable.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^\s*specify/,/^\s*endspecify/d' \
  "$platform/verilog/fakeram7_256x32.v" > "$build/fakeram7_256x32.v"
grep -q "mem\[addr_in\] <= (wd_in);" "$build/fakeram7_256x32.v" || fail "the SRAM model has changed"

# ----------------------------------------------------------------------------
# Cell models and flop list
# ----------------------------------------------------------------------------
# The kit's models of the RVT cells are copied for every flavour. A cell
# that the project models itself (the clock gate) is left out of the copy.
# Models written from the Liberty functions are not used, because they take
# an unknown clock edge as a rising one and hide the unknown state.
if [ "$mode" = netlist ]; then
  echo "$label: $top, $lane, $xpose"
  own_models=(tb/models/asap7_icg.v ${XCHECK_MODELS:-})
  own_cells=$(sed -n -E 's/^module +(\w+).*/\1/p' "${own_models[@]}")
  python3 tests/xcheck/netlist_cells.py models --kit "$platform/verilog/stdcell" \
    --skip $own_cells --out "$build/cells.v" > "$build/cells.log" 2>&1 \
    || fail "cell models failed, see $build/cells.log"
  models=("$build/cells.v" "${own_models[@]}" "$build/fakeram7_256x32.v")

  # Registers that reset loads, from the revision's RTL. The RTL goes
  # through the coarse steps of synthesis first, because the netlist's
  # register names and merged registers come from them.
  rm -rf "$build/revision"
  mkdir -p "$build/revision/rtl"
  cp rtl/*.sv "$build/revision/rtl/" || fail "can't copy rtl"
  if [ "$revision" = 2 ]; then
    patch -s -d "$build/revision" -p1 < flow/eco/oldest_first.patch || fail "flow/eco/oldest_first.patch does not apply"
  fi
  sources=("$build/revision/rtl/bconv_pkg.sv")
  for file in "$build"/revision/rtl/*.sv; do
    [ "$file" = "$build/revision/rtl/bconv_pkg.sv" ] || sources+=("$file")
  done
  cat > "$build/registers.ys" <<YOSYS
read_verilog -lib tests/xcheck/blackboxes.v
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top bconv_tile ${sources[*]}
hierarchy -check -top bconv_tile
synth -flatten -run :fine -noabc
opt -fast -full
memory_map
opt -full
dffunmap
write_json $build/registers.json
YOSYS
  timeout 600 yosys -q -l "$build/registers.log" -s "$build/registers.ys" > /dev/null 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Yosys timed out on the RTL after 600 s"
  [ $status -eq 0 ] || fail "Yosys failed on the RTL, see $build/registers.log"
  python3 tests/xcheck/netlist_cells.py reset --design "$build/registers.json" --out "$build/registers.txt" \
    > "$build/reset.log" 2>&1 || fail "reset register list failed: $(tail -n 1 "$build/reset.log")"
  cat "$build/reset.log"

  python3 tests/xcheck/netlist_cells.py flops --cells "${models[@]}" --netlists "$top" "$lane" "$xpose" \
    --registers "$build/registers.txt" --out "$build/netlist_flops.svh" --types "$build/flop_types.txt" \
    > "$build/flops.log" 2>&1 || fail "flop list failed: $(tail -n 1 "$build/flops.log")"
  cat "$build/flops.log"

  # The flop models must keep unknown data, clock edges and scan enables
  python3 tests/xcheck/netlist_cells.py selftest --cells "${models[@]}" --types "$build/flop_types.txt" \
    --out "$build/cell_xcheck_tb.sv" > "$build/selftest.log" 2>&1 \
    || fail "model self-test failed to generate, see $build/selftest.log"
  timeout 120 iverilog -g2012 -o "$build/cell_sim" -s cell_xcheck_tb "$build/cell_xcheck_tb.sv" "${models[@]}" \
    >> "$build/selftest.log" 2>&1 || fail "model self-test build failed, see $build/selftest.log"
  timeout 120 vvp -n "$build/cell_sim" >> "$build/selftest.log" 2>&1
  grep "^MODEL " "$build/selftest.log"
  grep -q "^MODEL PASS" "$build/selftest.log" && ! grep -q "^MODEL FAIL" "$build/selftest.log" \
    || fail "the cell models hide unknown values, see $build/selftest.log"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ "$mode" = rtl ]; then
  sources=("$rtl/bconv_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/bconv_pkg.sv" ] || sources+=("$file")
  done
  sources+=("$build/fakeram7_256x32.v" tb/models/asap7_icg.v)
  defines=()
else
  sources=("$top" "$lane" "$xpose" "${models[@]}")
  defines=(-DNETLIST -I "$build")
fi
timeout $build_limit iverilog -g2012 "${defines[@]}" -o "$build/sim" -s bconv_tile_xcheck_tb \
  tests/xcheck/bconv_tile_xcheck_tb.sv "${sources[@]}" > "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Icarus build timed out after $build_limit s"
[ $status -eq 0 ] || fail "Icarus build failed, see $build/build.log"

# The kit's models report their timing checks and one path that Icarus
# skips. Any other message points at the netlist, for example a port width.
if [ "$mode" = netlist ]; then
  messages=$(grep -v -E "Timing checks are not supported|ifnone with an edge-sensitive path" "$build/build.log" | grep -c .)
  [ "$messages" -eq 0 ] || fail "$messages messages from the Icarus build, see $build/build.log"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The minimum reset, and a longer one that is checked while rst_n is low
start=$SECONDS
pids=()
for length in "${lengths[@]}"; do
  timeout $run_limit vvp -n "$build/sim" +reset_cycles=$length +vectors=$vectors > "$build/reset_$length.log" 2>&1 &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait $pid
  statuses+=($?)
done
echo "$label: simulated in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failures=0
for index in "${!lengths[@]}"; do
  length=${lengths[$index]}
  status=${statuses[$index]}
  log=$build/reset_$length.log
  grep -E "^X  " "$log" | head -n 10
  grep -E "^(traffic|flops):" "$log"
  beats=$(sed -n -E 's/^traffic: [0-9]+ input beats, ([0-9]+) output beats.*/\1/p' "$log")
  if [ $status -eq 124 ]; then
    reason="timed out after $run_limit s"
  elif [ $status -ne 0 ]; then
    reason="Icarus stopped with status $status, see $log"
  elif grep -q "^XCHECK FAIL" "$log"; then
    reason=$(sed -n -E 's/^XCHECK FAIL //p' "$log" | head -n 1)
  elif ! grep -q "^XCHECK PASS" "$log"; then
    reason="no verdict, see $log"
  elif [ "$beats" != "$expected_beats" ]; then
    reason="${beats:-no} output beats, where $info gives $expected_beats"
  else
    echo "XCHECK PASS $label: $(sed -n -E 's/^XCHECK PASS //p' "$log")"
    continue
  fi
  failures=$((failures + 1))
  echo "XCHECK FAIL $label, reset of $length cycles: $reason"
done
[ $failures -eq 0 ]
