#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the SLVT check must fail above its limit
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-bconv_xpose}
mkdir -p build/own/vt

# A limit of 1% is below the share of any level that uses SLVT at all
bash tests/vt/run.sh "$level" 1 > build/own/vt/bad.log 2>&1
status=$?
cat build/own/vt/bad.log
if [ $status -eq 0 ] || ! grep -q "^VT FAIL SLVT share" build/own/vt/bad.log; then
  echo "test_bad: FAIL, a share above 1% was not caught"
  exit 1
fi
echo "test_bad: PASS, the share above the limit was caught"
