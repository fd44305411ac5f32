#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation through every chain of one level
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ]; then
  echo "usage: run.sh LEVEL [NETLIST]"
  exit 2
fi
level=$1
netlist=${2:-}
build=${SCAN_BUILD:-build/own/scan/$level}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${THREADS:-4}

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
chains=$(sed -n -E 's/^set scan_chains +([0-9]+).*/\1/p' flow/$level/settings.tcl 2>/dev/null)
[ -n "$chains" ] || fail "flow/$level/settings.tcl gives no scan_chains"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
latest() {
  ls build/$1/[0-9]_*.odb 2>/dev/null | sort | tail -n 1
}

write_netlist() {
  local database=$1
  local output=$2
  [ -f "$database" ] || fail "no database $database"
  SCAN_DB=$database SCAN_NETLIST=$output timeout 300 \
    openroad -threads 1 -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$output.log" 2>&1
  [ $? -eq 0 ] && [ -s "$output" ] || fail "write_verilog of $database failed, see $output.log"
}

if [ -z "$netlist" ]; then
  database=${SCAN_DB:-$(latest $level)}
  [ -n "$database" ] || fail "no database of $level in build/$level"
  echo "$level: $database"
  netlist=$build/$level.v
  write_netlist "$database" "$netlist"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# The top's partitions are empty shells, because only the top's own chains
# are shifted here. Each partition's chains are shifted at its own level.
models=()
for partition in $(grep -o -E "^ *(bconv_lane|bconv_xpose) " "$netlist" | sort -u); do
  database=$(latest $partition)
  [ -n "$database" ] || fail "no database of partition $partition"
  write_netlist "$database" "$build/$partition.netlist.v"
  python3 tests/scan/scan_chains.py stub --netlist "$build/$partition.netlist.v" --out "$build/$partition.stub.v" \
    || fail "no port list of $partition"
  models+=("$build/$partition.stub.v")
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions come from the Liberty views of every flavour. The clock gate has
# none there, so its own model is added.
cells=build/own/scan/cells.v
if [ ! -s "$cells" ]; then
  script=""
  for vt in LVT RVT SLVT; do
    for library in $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*; do
      script+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
    done
  done
  mkdir -p "$(dirname $cells)"
  timeout 300 yosys -q -l "$cells.log" -p "$script write_verilog -noattr $cells.part" > /dev/null 2>&1 \
    && mv "$cells.part" "$cells" || fail "cell models from Liberty failed, see $cells.log"
fi
models+=("$cells" tb/models/asap7_icg.v "$platform/verilog/fakeram7_256x32.v")

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------
python3 tests/scan/scan_chains.py prepare --netlist "$netlist" --chains "$chains" \
  --cells "${models[@]}" --out "$build/scan_tb.sv" --trace "$build/chains.json" --dump "$build/shift.txt" \
  || fail "chain trace failed"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
rm -rf "$build/obj" "$build/shift.txt"
timeout 1200 verilator --binary --timing -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique \
  --top-module scan_tb --Mdir "$build/obj" -o shift \
  "$build/scan_tb.sv" "$netlist" "${models[@]}" > "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build timed out"
[ $status -eq 0 ] || fail "Verilator build failed, see $build/build.log"

timeout 600 "$build/obj/shift" +verilator+rand+reset+2 > "$build/shift.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "shift simulation timed out"
[ $status -eq 0 ] || fail "shift simulation failed, see $build/shift.log"

python3 tests/scan/scan_chains.py judge --trace "$build/chains.json" --dump "$build/shift.txt" \
  || fail "chains broken"
echo "SCAN PASS $level: $chains chains"
