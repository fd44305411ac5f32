#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the port-skew replay must fail on the unmended step
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

ref=${1:?usage: test_bad.sh REF}
mkdir -p build/own
env PORT_SKEW_BUILD=build/own/port_skew_replay_bad bash tests/flow/port_skew_replay.sh 5_4 "$ref" \
  > build/own/port_skew_replay_bad.log 2>&1
status=$?
tail -n 4 build/own/port_skew_replay_bad.log
if [ $status -eq 0 ] || ! grep -q "^REPLAY FAIL .* over" build/own/port_skew_replay_bad.log; then
  echo "test_bad: FAIL, the step at $ref was not caught"
  exit 1
fi
echo "test_bad: PASS, the step at $ref left port registers over its limit"
