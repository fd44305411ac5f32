#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the tile RTL
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=${1:-rtl}
vectors=${2:-tests/cases/parity.vec}
build=${XCHECK_BUILD:-build/own/xcheck}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not on PATH"
[ -f "$rtl/bconv_pkg.sv" ] && [ -f "$rtl/bconv_tile.sv" ] || fail "no tile RTL in $rtl"
[ -f "$vectors" ] || fail "no vectors $vectors"
mkdir -p "$build"

# The kit's model ORs a write into the old word, which would leave every
# written word unknown from an unknown start. The copy writes plainly and
# keeps the corruption on an unknown address or write enable.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^\s*specify/,/^\s*endspecify/d' \
  "$platform/verilog/fakeram7_256x32.v" > "$build/fakeram7_256x32.v"
grep -q "mem\[addr_in\] <= (wd_in);" "$build/fakeram7_256x32.v" || fail "the SRAM model has changed"

sources=("$rtl/bconv_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/bconv_pkg.sv" ] || sources+=("$file")
done
timeout 300 iverilog -g2012 -o "$build/sim" -s bconv_tile_xcheck_tb \
  "${sources[@]}" "$build/fakeram7_256x32.v" tb/models/asap7_icg.v tests/xcheck/bconv_tile_xcheck_tb.sv \
  > "$build/build.log" 2>&1 || fail "Icarus build failed, see $build/build.log"

# The minimum reset, and a longer one that is checked while rst_n is low
lengths=(1 8)
for length in "${lengths[@]}"; do
  timeout 900 vvp -n "$build/sim" +reset_cycles=$length +vectors=$vectors > "$build/reset_$length.log" 2>&1 &
done
wait

failures=0
for length in "${lengths[@]}"; do
  log=$build/reset_$length.log
  grep -E "^X  " "$log" | head -n 10
  grep -E "^traffic:" "$log"
  if grep -q "^XCHECK PASS" "$log" && ! grep -q "^XCHECK FAIL" "$log"; then
    grep "^XCHECK PASS" "$log"
  else
    failures=$((failures + 1))
    grep "^XCHECK FAIL" "$log" || echo "XCHECK FAIL reset of $length cycles: no verdict (time-out or crash), see $log"
  fi
done
[ $failures -eq 0 ]
