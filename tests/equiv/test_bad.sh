#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the lane equivalence fails on a changed lane
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
ref=${1:?usage: test_bad.sh REF}
bad=build/equiv/bad_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp rtl/*.sv "$bad/"

# A window at one multiplier too
python3 - "$bad/bconv_lane_sequencer.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "assign scale_ready = has_scaling & (arrived_generation"
if text.count(old) != 1:
    raise SystemExit('test_bad: the one-multiplier scale_ready is not found')
new = "assign scale_ready = has_scaling & (~scale_index[5] | released[5]) & (arrived_generation"
open(path, 'w').write(text.replace(old, new))
PY
if bash tests/equiv/lane_m1.sh "$ref" "$bad" > build/equiv/bad.log 2>&1; then
  echo "FAIL  changed lane passes the equivalence"
  exit 1
fi
if ! grep -q 'unproven \$equiv cells in' build/equiv/bad.log; then
  echo "FAIL  changed lane fails for another reason, see build/equiv/bad.log"
  exit 1
fi
echo "PASS  changed lane fails the equivalence ($(grep -o '[0-9]* unproven' build/equiv/bad.log | tail -1))"
