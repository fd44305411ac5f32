#!/usr/bin/env bash
# ============================================================================
# test_bad.sh : the scan check must fail on broken chains
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-bconv_xpose}
good=build/own/scan/$level
bad=build/own/scan_bad

# A good run gives the netlist and the order of each chain
bash tests/scan/run.sh "$level" > /dev/null 2>&1 || { echo "test_bad: the good run of $level fails"; exit 1; }
mkdir -p "$bad"

# edit NAME PIN VALUE SOURCE OUTPUT: reconnect one pin of one flop of chain 1
edit() {
  python3 - "$good/chains.json" "$2" "$3" "$4" "$5" <<'PYTHON'
import json, re, sys
trace, pin, value, source, output = sys.argv[1:]
chain = json.load(open(trace))[1]['flops']
flop = chain[len(chain) // 2]
text = open(source).read()
name = re.escape(flop + ' ') if flop.startswith('\\') else re.escape(flop) + r'\s'
start = re.search(r'\n\s*\w+\s+' + name, text).start()
end = text.index(';', start)
statement, count = re.subn(r'\.' + pin + r'\([^()]*\)', f'.{pin}({value})', text[start:end])
if count != 1:
    sys.exit(f'no pin {pin} on {flop}')
open(output, 'w').write(text[:start] + statement + text[end:])
print(f'{flop}: .{pin}({value})')
PYTHON
}

failures=0
expect_fail() {
  local case=$1
  shift
  echo "== $case"
  if SCAN_BUILD=$bad/$case bash tests/scan/run.sh "$level" "$@" > "$bad/$case.log" 2>&1; then
    echo "not caught: the check passed"
    failures=$((failures + 1))
  elif grep -q "chains broken" "$bad/$case.log"; then
    grep -E "^ +[0-9]+ +[0-9]+ " "$bad/$case.log"
    echo "caught"
  else
    tail -n 3 "$bad/$case.log"
    echo "not caught: the check failed for another reason"
    failures=$((failures + 1))
  fi
}

# One chain link cut
edit cut SI "" "$good/$level.v" "$bad/cut.v" || exit 1
expect_fail cut "$bad/cut.v"

# One flop left out of shift mode, which the trace alone can't see
edit shift SE "1'b0" "$good/$level.v" "$bad/shift.v" || exit 1
expect_fail shift "$bad/shift.v"

if [ $failures -ne 0 ]; then
  echo "test_bad: FAIL"
  exit 1
fi
echo "test_bad: PASS, both broken netlists failed"
