#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the four-state check must fail on a missing reset
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bad=build/own/xcheck_bad
rm -rf "$bad"
mkdir -p "$bad/rtl"
cp rtl/*.sv "$bad/rtl/"

# The idle flag of the transpose partition loses its reset value
sed -i 's/^\( *\)wr_idle <= 1.b1;/\1wr_idle <= wr_idle;/' "$bad/rtl/bconv_xpose.sv"
if cmp -s rtl/bconv_xpose.sv "$bad/rtl/bconv_xpose.sv"; then
  echo "test_bad: the reset of wr_idle was not found in rtl/bconv_xpose.sv"
  exit 1
fi
diff rtl/bconv_xpose.sv "$bad/rtl/bconv_xpose.sv"

XCHECK_BUILD=$bad bash tests/xcheck/run.sh "$bad/rtl" > "$bad/run.log" 2>&1
status=$?
cat "$bad/run.log"
if [ $status -eq 0 ]; then
  echo "test_bad: FAIL, the missing reset was not caught"
  exit 1
fi
if ! grep -q "^X  .*u_xpose.wr_idle" "$bad/run.log"; then
  echo "test_bad: FAIL, the check failed for another reason"
  exit 1
fi
echo "test_bad: PASS, the missing reset was caught"
