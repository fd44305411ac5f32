#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the four-state check must fail on a missing reset
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bad=${XCHECK_BAD:-build/own/xcheck_bad}
top=${XCHECK_TOP:-build/bconv_tile/6_final.v}
lane=${XCHECK_LANE:-build/bconv_lane/6_final.v}
rm -rf "$bad"
mkdir -p "$bad/rtl"
failures=0

# expect CASE PATTERN MODE...: the check must fail and print PATTERN
expect() {
  local case=$1
  local pattern=$2
  shift 2
  echo "== $case"
  XCHECK_BUILD=$bad/$case bash tests/xcheck/run.sh "$@" > "$bad/$case.log" 2>&1
  local status=$?
  grep -E "^(X  |MODEL|XCHECK)" "$bad/$case.log" | head -n 8
  if [ $status -eq 0 ]; then
    echo "test_bad $case: FAIL, the check passed"
    failures=$((failures + 1))
  elif ! grep -q -E "$pattern" "$bad/$case.log"; then
    echo "test_bad $case: FAIL, the check failed for another reason, see $bad/$case.log"
    failures=$((failures + 1))
  else
    echo "test_bad $case: PASS, caught"
  fi
}

# edit SOURCE OUTPUT PATTERN PIN VALUE: reconnect one pin of the first
# instance whose statement matches PATTERN. A value of @QN takes the
# instance's own QN net.
edit() {
  python3 - "$@" <<'PYTHON'
import re, sys
source, output, pattern, pin, value = sys.argv[1:]
text = open(source).read()
match = re.search(r'\n( *\w+ +' + pattern + r'[^;]*;)', text)
if not match:
    sys.exit(f'edit: no instance matches {pattern} in {source}')
statement = match.group(1)
if value == '@QN':
    value = re.search(r'\.QN\(([^()]*)\)', statement).group(1)
changed, count = re.subn(r'\.' + pin + r'\([^()]*\)', f'.{pin}({value})', statement)
if count != 1:
    sys.exit(f'edit: no pin {pin} on {statement.split("(")[0].strip()}')
open(output, 'w').write(text[:match.start(1)] + changed + text[match.end(1):])
print(f'{changed.split("(")[0].strip()}: .{pin}({value})')
PYTHON
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# The idle flag of the transpose partition loses its reset value
cp rtl/*.sv "$bad/rtl/"
sed -i 's/^\( *\)wr_idle <= 1.b1;/\1wr_idle <= wr_idle;/' "$bad/rtl/bconv_xpose.sv"
if cmp -s rtl/bconv_xpose.sv "$bad/rtl/bconv_xpose.sv"; then
  echo "test_bad: the reset of wr_idle was not found in rtl/bconv_xpose.sv"
  exit 1
fi
diff rtl/bconv_xpose.sv "$bad/rtl/bconv_xpose.sv"
expect rtl_reset_value "^X  .*u_xpose.wr_idle" rtl "$bad/rtl"

# ----------------------------------------------------------------------------
# Routed netlists of the first revision
# ----------------------------------------------------------------------------
# The transpose partition's reset input held inactive in the top
edit "$top" "$bad/tile_reset_open.v" 'u_xpose ' rst_n "1'b1" || exit 1
XCHECK_TOP=$bad/tile_reset_open.v expect netlist_reset_open "^X  .*u_xpose\." netlist 1

# One lane flop cut from its reset: its D takes its own output, which the
# flop list sees at the first cycle after the idle ones
flop='\\arrival_base\[0\]\$_SDFFE_PN0P_ '
edit "$lane" "$bad/lane_reset_cut.v" "$flop" D @QN || exit 1
XCHECK_LANE=$bad/lane_reset_cut.v expect netlist_reset_cut "^X  .*flop u_lane[0-3]\.arrival_base\[0\]" netlist 1

# A reset register whose flop has no synchronous set or clear in its cell
# name ($_DFFE_PP_), cut from its reset the same way
flop='\\g_multiplier\[0\]\.u_sequencer\.cross_base\[0\]\$\w+ '
edit "$lane" "$bad/lane_sequencer_cut.v" "$flop" D @QN || exit 1
XCHECK_LANE=$bad/lane_sequencer_cut.v expect netlist_sequencer_cut \
  "^X  .*flop u_lane[0-3]\.g_multiplier\[0\]\.u_sequencer\.cross_base\[0\]" netlist 1

# The flop of cfg_valid under a name of no register, so that the RTL's
# list of registers that reset loads has a register the netlist lacks
sed -E 's/\\u_config\.cfg_valid\$/\\u_config.cfg_valid_moved$/' "$top" > "$bad/config_valid_renamed.v"
if cmp -s "$top" "$bad/config_valid_renamed.v"; then
  echo "test_bad: no flop of u_config.cfg_valid in $top"
  exit 1
fi
XCHECK_TOP=$bad/config_valid_renamed.v expect netlist_flop_missing "have no flop in the netlists, the first .*cfg_valid" netlist 1

# A scan flop model that takes an unknown clock edge as a rising one
cat > "$bad/flop_posedge.v" <<'VERILOG'
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
VERILOG
XCHECK_MODELS=$bad/flop_posedge.v expect netlist_flop_model "^MODEL FAIL SDFHx1_ASAP7_75t_L unknown clock edge" netlist 1

if [ $failures -ne 0 ]; then
  echo "test_bad: FAIL, $failures cases not caught"
  exit 1
fi
echo "test_bad: PASS, every missing reset, the missing flop and the optimistic model were caught"
