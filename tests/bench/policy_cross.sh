#!/usr/bin/env bash
# ============================================================================
# policy_cross.sh : each policy's partition vectors against both revisions
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/bench/policy
rm -rf "$work"
mkdir -p "$work/eco/rtl"
cp rtl/*.sv "$work/eco/rtl/"
if ! patch -s -d "$work/eco" -p1 < flow/eco/oldest_first.patch; then
  echo "POLICY CROSS FAIL the ECO patch does not apply"
  exit 1
fi

rotation=(xpose_drift xpose_credit xpose_reset)
oldest=(xpose_drift_oldest xpose_credit_oldest xpose_reset_oldest)
status=0

# run LABEL RTL: every case of the partition's bench on one RTL copy
run() {
  env RTL_DIR=$2 BENCH=xpose bash tests/bench/run_tile.sh "${rotation[@]}" "${oldest[@]}" > "$work/$1.log" 2>&1
  grep -q "^RTL " "$work/$1.log" || { echo "POLICY CROSS FAIL $1: the bench did not run, see $work/$1.log"; exit 1; }
}

# expect LABEL CASE RESULT
expect() {
  local line
  line=$(grep -E "^$2 +(PASS|FAIL) " "$work/$1.log" | head -n 1)
  if [[ $line =~ ^$2\ +$3\  ]]; then
    printf "%-10s %-20s %s as expected  %s\n" "$1" "$2" "$3" "$(sed -E 's/^\S+ +(PASS|FAIL) +[0-9.]+ *//' <<< "$line")"
  else
    printf "%-10s %-20s expected %s, got '%s'\n" "$1" "$2" "$3" "$line"
    status=1
  fi
}

run revision1 rtl
run revision2 "$work/eco/rtl"
for name in "${rotation[@]}"; do
  expect revision1 "$name" PASS
  expect revision2 "$name" FAIL
done
for name in "${oldest[@]}"; do
  expect revision2 "$name" PASS
  expect revision1 "$name" FAIL
done

if [ $status -ne 0 ]; then
  echo "POLICY CROSS FAIL"
  exit 1
fi
echo "POLICY CROSS PASS: each policy's vectors pass on their revision and fail on the other"
