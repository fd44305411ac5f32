#!/usr/bin/env bash
# ============================================================================
# run.sh : build the read latency bench and run its cases
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
rtl=${rtl%/}
build=build/bench/latency
if [ "$rtl" != rtl ]; then
  build=build/bench/latency_${rtl//\//_}
fi
build=${LATENCY_BUILD:-$build}
limit=${LIMIT:-6}
cases=(workload backpressure reconfig reset small_s2t1 small_s2t3 port_s1t24 parity config_inside)
if [ $# -gt 0 ]; then
  cases=("$@")
fi

fail() {
  echo "run_latency: $*"
  exit 1
}

# Sources
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, the SRAM model cannot be found"
if [ ! -f "$rtl/bconv_pkg.sv" ] || ! grep -qs "^module bconv_tile\b" "$rtl"/*.sv; then
  fail "the RTL of bconv_tile is missing in $rtl"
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
grep -q "mem\[addr_in\] <= (wd_in);" "$build/fakeram7_256x32.v" || fail "the SRAM model has changed"

# Build
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module bconv_latency_tb --Mdir "$build/obj" -o bench \
    "${sources[@]}" "$build/fakeram7_256x32.v" tb/models/asap7_icg.v tests/latency/bconv_latency_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  fail "build failed, see $build/build.log"
fi

# Cases
echo "RTL $rtl (SCHED_OLDEST_FIRST ${policy:-unknown}), limit $limit cycles"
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
  timeout 120 "$build/obj/bench" "+case=$name" "+limit=$limit" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E "^- |^FIGURE |^$" "$log" | tail -n 1)
  figures=$(grep "^FIGURE " "$log" | cut -d" " -f2- | tr "\n" " ")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-16s %-6s %10.2f  %s\n" "$name" PASS "$seconds" "$figures"
  else
    message=$(grep -m 1 -B 1 "BENCH FAIL" "$log" | head -n 1)
    printf "%-16s %-6s %10.2f  %s\n" "$name" FAIL "$seconds" "${message:-no verdict (exit $code), see $log}"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "run_latency: $failures of ${#cases[@]} cases failed, logs in $build"
  exit 1
fi
echo "run_latency: ${#cases[@]} cases passed"
