#!/usr/bin/env bash
# ============================================================================
# run.sh : SLVT share of one level's database
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ]; then
  echo "usage: run.sh LEVEL [LIMIT_PERCENT] [DATABASE]"
  exit 2
fi
level=$1
limit=${2:-35}
database=${3:-$(ls build/$level/[0-9]_*.odb 2>/dev/null | sort | tail -n 1)}

if ! command -v openroad > /dev/null; then
  echo "VT FAIL openroad is not on PATH"
  exit 1
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "VT FAIL no database of $level"
  exit 1
fi

echo "$level: $database"
mkdir -p build/own/vt
VT_DB=$database VT_LIMIT=$limit timeout 300 \
  openroad -threads 1 -no_init -no_splash -exit tests/vt/vt_share.tcl > build/own/vt/$level.log 2>&1
status=$?
grep -v -E "^OpenROAD|^Features|^This program|^license|^\[INFO" build/own/vt/$level.log
if [ $status -ne 0 ] || ! grep -q "^VT PASS" build/own/vt/$level.log; then
  exit 1
fi
