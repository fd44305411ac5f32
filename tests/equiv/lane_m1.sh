#!/usr/bin/env bash
# ============================================================================
# lane_m1.sh : lane at one multiplier against a reference commit
# ============================================================================
# Usage: tests/equiv/lane_m1.sh REF [RTL_DIR]
# The lane is elaborated with the package's parameters (LANE_MULTIPLIERS = 1)
# from both sources, flattened and matched by register name. equiv_simple
# looks two cycles back, and every equivalence cell must be proved. Induction
# is not run, because the SRAMs and the kit's clock gate are black boxes
# without a SAT model.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
ref=${1:?usage: lane_m1.sh REF [RTL_DIR]}
rtl=${2:-rtl}
work=build/equiv/lane_m1
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
git archive "$ref" rtl | tar -x -C "$work/gold"
cp "$rtl"/*.sv "$work/gate/"
files() {
  local dir=$1
  local list="$dir/bconv_pkg.sv"
  for f in "$dir"/*.sv; do
    [ "$f" = "$dir/bconv_pkg.sv" ] || list="$list $f"
  done
  echo "$list"
}
cat > "$work/stub.v" <<'V'
(* blackbox *)
module fakeram7_256x32 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [31:0] wd_in;
  output [31:0] rd_out;
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
V
cat > "$work/prove.ys" <<YS
read_verilog -lib $work/stub.v
read_slang $(files "$work/gold/rtl") --top bconv_lane
hierarchy -top bconv_lane
proc; flatten; memory -nomap; memory_map; opt_clean
rename bconv_lane gold
design -stash gold
read_verilog -lib $work/stub.v
read_slang $(files "$work/gate") --top bconv_lane
hierarchy -top bconv_lane
proc; flatten; memory -nomap; memory_map; opt_clean
rename bconv_lane gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_status -assert
YS
if yosys -q -l "$work/prove.log" -s "$work/prove.ys" > /dev/null 2>&1; then
  grep -E 'Found [0-9]+ \$equiv cells|Of those cells' "$work/prove.log" || true
  echo "LANE M=1 EQUIVALENCE PASS (reference $ref)"
else
  grep -E 'Found [0-9]+ \$equiv|Of those|unproven|ERROR' "$work/prove.log" | head -20 || true
  echo "LANE M=1 EQUIVALENCE FAIL (reference $ref)"
  exit 1
fi
