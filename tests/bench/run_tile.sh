#!/usr/bin/env bash
# ============================================================================
# run_tile.sh : build the tile testbench and run its cases
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
rtl=${rtl%/}

# BENCH=xpose runs the transpose partition's bench in place of the tile's
bench=${BENCH:-tile}
case $bench in
  tile)
    top=bconv_tile_tb
    cases=(workload backpressure reconfig reset small_s2t1 small_s2t3 port_s1t24 parity config_inside config_past_end)
    ;;
  xpose)
    top=bconv_xpose_tb
    cases=(xpose_drift xpose_credit xpose_reset)
    ;;
  *)
    echo "run_tile: unknown bench $bench"
    exit 1
    ;;
esac
build=build/bench/$bench
if [ "$rtl" != rtl ]; then
  build=build/bench/${bench}_${rtl//\//_}
fi
if [ $# -gt 0 ]; then
  cases=("$@")
fi

# Sources
if [ ! -f "$rtl/bconv_pkg.sv" ] || ! grep -qs "^module bconv_$bench\b" "$rtl"/*.sv; then
  echo "run_tile: the RTL of bconv_$bench is missing in $rtl"
  exit 1
fi
sources=("$rtl/bconv_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/bconv_pkg.sv" ] || sources+=("$file")
done
policy=$(sed -n 's/^ *localparam int SCHED_OLDEST_FIRST *= *\([0-9]\);.*/\1/p' "$rtl/bconv_pkg.sv")

# The kit's fakeram model ORs every write into the old word, so a copy with plain writes is built here
mkdir -p "$build"
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v" > "$build/fakeram7_256x32.v"

# Build
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module $top --Mdir "$build/obj" -o bench \
    "${sources[@]}" "$build/fakeram7_256x32.v" tb/models/asap7_icg.v tb/$top.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "run_tile: build failed, see $build/build.log"
  exit 1
fi

# Cases
echo "RTL $rtl (SCHED_OLDEST_FIRST ${policy:-unknown})"
failures=0
printf "%-16s %-6s %10s  %s\n" case result seconds figures
for name in "${cases[@]}"; do
  log="$build/$name.log"
  if [ ! -f "tests/cases/$name.vec" ]; then
    printf "%-16s %-6s %10s  %s\n" "$name" FAIL - "tests/cases/$name.vec is missing"
    failures=$((failures + 1))
    continue
  fi
  start=$(date +%s.%N)
  "$build/obj/bench" "+case=$name" +period_ns=1.0 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E "^- |^FIGURE |^$" "$log" | tail -n 1)
  figures=$(grep "^FIGURE " "$log" | cut -d" " -f2- | tr "\n" " ")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-16s %-6s %10.2f  %s\n" "$name" PASS "$seconds" "$figures"
  else
    printf "%-16s %-6s %10.2f  %s\n" "$name" FAIL "$seconds" "$(grep -m 1 -B 1 "BENCH FAIL" "$log" | head -n 1)"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "run_tile: $failures of ${#cases[@]} cases failed, logs in $build"
  exit 1
fi
echo "run_tile: ${#cases[@]} cases passed"
