#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the latency bench must fail below the measured latency
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bad=build/bench/latency_bad
rm -rf "$bad"
mkdir -p "$bad"

# A limit of 4 cycles is one below the pipeline's 5
LIMIT=4 LATENCY_BUILD=$bad bash tests/latency/run.sh small_s2t1 > "$bad/limit.log" 2>&1
status=$?
cat "$bad/limit.log"
if [ $status -eq 0 ]; then
  echo "test_bad: FAIL, a limit of 4 cycles passed"
  exit 1
fi
if ! grep -q "took 5 cycles to the lane's input register, limit 4" "$bad/limit.log"; then
  echo "test_bad: FAIL, the bench failed for another reason"
  exit 1
fi

# A case without vectors gives no verdict, which must fail
LATENCY_BUILD=$bad bash tests/latency/run.sh no_such_case > "$bad/missing.log" 2>&1
status=$?
cat "$bad/missing.log"
if [ $status -eq 0 ]; then
  echo "test_bad: FAIL, a missing case passed"
  exit 1
fi
echo "test_bad: PASS, the latency bench failed on both bad inputs"
