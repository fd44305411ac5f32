#!/usr/bin/env bash
# ============================================================================
# run.sh : stamps skip only unchanged steps
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local want=$1 what=$2
  shift 2
  if "$@" > /dev/null; then got=fresh; else got=stale; fi
  if [ "$got" = "$want" ]; then
    echo "pass  $what: $got"
  else
    echo "FAIL  $what: $got, expected $want"
    failures=$((failures + 1))
  fi
}

# A project with one source folder and one built file
mkdir -p "$work/one/flow" "$work/one/build/level"
cp "$root/flow/stamp.sh" "$work/one/flow/"
echo "set a 1" > "$work/one/flow/stage.tcl"
echo "database" > "$work/one/build/level/previous.odb"
cd "$work/one"
inputs=(src:flow "built:$work/one/build/level/previous.odb" "text:stage THREADS=4")

expect stale "no stamp yet" flow/stamp.sh fresh build/level stage "${inputs[@]}"
flow/stamp.sh write build/level stage "${inputs[@]}"
expect fresh "unchanged inputs" flow/stamp.sh fresh build/level stage "${inputs[@]}"
expect stale "other thread count" flow/stamp.sh fresh build/level stage src:flow \
  "built:$work/one/build/level/previous.odb" "text:stage THREADS=8"

# The same project in another folder, its built files untouched
cp -a "$work/one" "$work/two"
cd "$work/two"
touch -r "$work/one/build/level/previous.odb" build/level/previous.odb
expect fresh "another checkout" flow/stamp.sh fresh build/level stage src:flow \
  "built:$work/two/build/level/previous.odb" "text:stage THREADS=4"

# A source edited, then a built input written again
echo "set a 2" > flow/stage.tcl
expect stale "source edited" flow/stamp.sh fresh build/level stage src:flow \
  "built:$work/two/build/level/previous.odb" "text:stage THREADS=4"
cd "$work/one"
sleep 1
cp build/level/previous.odb build/level/copy.odb
mv build/level/copy.odb build/level/previous.odb
expect stale "built input written again" flow/stamp.sh fresh build/level stage "${inputs[@]}"
rm build/level/previous.odb
expect stale "built input missing" flow/stamp.sh fresh build/level stage "${inputs[@]}"

# A bad input kind is an error, never a match
expect stale "unknown input kind" flow/stamp.sh fresh build/level stage "other:x"

if [ $failures -gt 0 ]; then
  echo "stamp: $failures failures"
  exit 1
fi
echo "stamp: all cases pass"
