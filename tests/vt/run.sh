#!/usr/bin/env bash
# ============================================================================
# run.sh : SLVT share of one level's database
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ]; then
  echo "usage: run.sh LEVEL [LIMIT_PERCENT] [DATABASE [NAME]]"
  exit 2
fi
level=$1
limit=${2:-35}
database=${3:-$(ls build/$level/[0-9]_*.odb 2>/dev/null | sort | tail -n 1)}
name=${4:-$level}

if ! command -v openroad > /dev/null; then
  echo "VT FAIL openroad is not on PATH"
  exit 1
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "VT FAIL no database of $level"
  exit 1
fi

echo "$name: $database"
mkdir -p build/own/vt
log=build/own/vt/$name.log
VT_DB=$database VT_LIMIT=$limit timeout 300 \
  openroad -threads 1 -no_init -no_splash -exit tests/vt/vt_share.tcl > $log 2>&1
status=$?
grep -v -E "^OpenROAD|^Features|^This program|^license|^\[INFO" $log
if [ $status -ne 0 ] || ! grep -q "^VT PASS" $log; then
  exit 1
fi
