#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : content hash against broken and retimed files
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${HANDOFF_BAD_BUILD:-build/own/handoff_bad}
rm -rf "$work"
mkdir -p "$work"
status=0

# Small streams and SPEFs, written with two times
python3 - "$work" <<'SCRIPT'
import struct, sys
work = sys.argv[1]

def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload

def stream(year, x):
    dates = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    return (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, dates)
            + record(0x02, 0x06, b"LIB\0") + record(0x05, 0x02, dates) + record(0x06, 0x06, b"TOP\0")
            + record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 1))
            + record(0x10, 0x03, struct.pack(">10i", x, 0, 10, 0, 10, 10, 0, 10, x, 0))
            + record(0x11, 0x00) + record(0x07, 0x00) + record(0x04, 0x00))

open(f"{work}/first.gds", "wb").write(stream(2026, 0))
open(f"{work}/retimed.gds", "wb").write(stream(2027, 0))
open(f"{work}/moved.gds", "wb").write(stream(2026, 1))
open(f"{work}/cut.gds", "wb").write(stream(2026, 0)[:-6])
spef = '*SPEF "ieee 1481-1999"\n*DESIGN "top"\n*DATE "%s"\n*D_NET a 1.0\n*END\n'
open(f"{work}/first.spef", "w").write(spef % "10:00:00 Monday")
open(f"{work}/retimed.spef", "w").write(spef % "11:00:00 Tuesday")
open(f"{work}/undated.spef", "w").write(spef.replace('*DATE "%s"\n', ""))
SCRIPT

hash_of() {
  python3 flow/content_hash.py "$1" 2> "$work/$(basename "$1").err" | cut -d' ' -f1
}

# same NAME A B: equal content hashes expected
same() {
  local a b
  a=$(hash_of "$2") b=$(hash_of "$3")
  if [ -n "$a" ] && [ "$a" = "$b" ]; then
    echo "test_bad $1: PASS, equal content"
  else
    echo "test_bad $1: FAIL, content hashes '$a' and '$b'"
    status=1
  fi
}

# differ NAME A B: the hashes must differ
differ() {
  local a b
  a=$(hash_of "$2") b=$(hash_of "$3")
  if [ -n "$a" ] && [ -n "$b" ] && [ "$a" != "$b" ]; then
    echo "test_bad $1: PASS, content differs"
  else
    echo "test_bad $1: FAIL, not told apart ('$a', '$b')"
    status=1
  fi
}

# rejected NAME FILE PATTERN: the hash must fail with PATTERN
rejected() {
  if ! python3 flow/content_hash.py "$2" > /dev/null 2> "$work/$1.err" && grep -q -E "$3" "$work/$1.err"; then
    echo "test_bad $1: PASS, caught: $(head -n 1 "$work/$1.err")"
  else
    echo "test_bad $1: FAIL, not caught"
    status=1
  fi
}

same     gds-retimed   "$work/first.gds"  "$work/retimed.gds"
differ   gds-moved     "$work/first.gds"  "$work/moved.gds"
rejected gds-cut       "$work/cut.gds"    "ENDLIB missing|runs past the end|header cut"
same     spef-retimed  "$work/first.spef" "$work/retimed.spef"
rejected spef-undated  "$work/undated.spef" "0 \*DATE lines"
exit $status
