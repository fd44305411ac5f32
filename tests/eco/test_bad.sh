#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the ECO port-load check must fail on raised loads
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

base=${1:-build/bconv_xpose/bconv_xpose_SS.lib}
work=build/own/eco_port_loads_bad
mkdir -p "$work"
[ -s "$base" ] || { echo "test_bad: FAIL, no base view $base"; exit 1; }
failed=0

# scan_en with 30% more load than the base view gives it
python3 - "$base" "$work/raised.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'(pin\s*\(\s*"scan_en"\s*\)\s*\{\s*direction\s*:\s*input\s*;[^}]*?capacitance\s*:\s*)([0-9.]+)', text)
if match is None:
    sys.exit('test_bad: scan_en not found in the base view')
raised = float(match.group(2)) * 1.3
open(sys.argv[2], 'w').write(text[:match.start(2)] + f'{raised:.4f}' + text[match.end(2):])
PY
[ $? -eq 0 ] || { echo "test_bad: FAIL, the raised view was not made"; exit 1; }

expect_fail() {
  local label=$1 pattern=$2
  shift 2
  python3 tests/eco/port_loads.py "$@" > "$work/$label.log" 2>&1
  local status=$?
  cat "$work/$label.log"
  if [ $status -eq 0 ] || ! grep -q "$pattern" "$work/$label.log"; then
    echo "test_bad: FAIL, $label was not caught"
    failed=1
  else
    echo "test_bad: PASS, $label caught"
  fi
}

expect_fail raised "PORT LOADS FAIL raised.lib scan_en" --base "$base" --eco "$work/raised.lib"
expect_fail missing "no view" --base "$base" --eco "$work/missing.lib"
printf 'library (empty) {\n}\n' > "$work/empty.lib"
expect_fail empty "no input pin" --base "$base" --eco "$work/empty.lib"
exit $failed
