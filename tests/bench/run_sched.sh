#!/usr/bin/env bash
# ============================================================================
# run_sched.sh : build the scheduler testbench and run its cases
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/bench/sched
cases=(sched_workload_rot sched_workload_oldest sched_directed_rot sched_directed_oldest)
if [ $# -gt 0 ]; then
  cases=("$@")
fi

# Sources
if [ ! -f rtl/bconv_pkg.sv ] || ! grep -qs "^module bconv_sched\b" rtl/*.sv; then
  echo "run_sched: the RTL of bconv_sched is missing"
  exit 1
fi
sources=(rtl/bconv_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/bconv_pkg.sv ] || sources+=("$file")
done

# The kit's fakeram model ORs every write into the old word, so a copy with plain writes is built here
mkdir -p "$build"
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v" > "$build/fakeram7_256x32.v"

# Build
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module bconv_sched_tb --Mdir "$build/obj" -o bench \
    "${sources[@]}" "$build/fakeram7_256x32.v" tb/models/asap7_icg.v tests/sched/bconv_sched_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "run_sched: build failed, see $build/build.log"
  exit 1
fi

# Cases
failures=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  if [ ! -f "tests/cases/$name.vec" ]; then
    printf "%-24s FAIL  %s\n" "$name" "tests/cases/$name.vec is missing"
    failures=$((failures + 1))
    continue
  fi
  "$build/obj/bench" "+case=$name" > "$log" 2>&1
  code=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ -n "$summary" ] && [ "${summary##* passed, }" = "0 failed" ]; then
    printf "%-24s PASS  %s\n" "$name" "$summary"
  else
    printf "%-24s FAIL  %s %s\n" "$name" "${summary:-no summary}" "$(grep -m 1 "^cycle " "$log")"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "run_sched: $failures of ${#cases[@]} cases failed, logs in $build"
  exit 1
fi
echo "run_sched: ${#cases[@]} cases passed"
