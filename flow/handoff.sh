#!/bin/bash
# ============================================================================
# handoff.sh : the hand-off package of both revisions
# ============================================================================
# Usage: flow/handoff.sh BUILD_DIR OUT_DIR
#
# Copies, for each level of each revision, the GDS, the abstract LEF, the
# timing views at SS, TT and FF (each written in a session of its own), the
# netlist, the extracted SPEF per corner and the SDC of each mode into
# OUT_DIR/REVISION/LEVEL, and writes OUT_DIR/MANIFEST with the SHA-256, the
# SHA-256 of the content without write time (flow/content_hash.py) and the
# size of every file. Revision 1 is the tile with the base transpose
# partition; revision 2 the same top layout with the ECO partition (its
# GDS merged by make eco-tile, its views written by make handoff-views-rev2).
# A missing or empty file fails the package.
set -euo pipefail
build=$(realpath "$1")
project=$(cd "$(dirname "$0")/.." && pwd)
out=$2
rm -rf "$out"
mkdir -p "$out"
missing=0

# level_files REVISION LEVEL GDS DIR_OF_VIEWS DIR_OF_NETLIST
level_files() {
  local revision=$1 level=$2 gds=$3 views=$4 netlist=$5
  local target=$out/$revision/$level
  mkdir -p "$target"
  local pairs=(
    "$gds" "$level.gds"
    "$views/$level.lef" "$level.lef"
    "$netlist/6_final.v" "$level.v"
  )
  for corner in SS TT FF; do
    pairs+=("$views/${level}_$corner.lib" "${level}_$corner.lib")
    pairs+=("$views/${level}_$corner.spef" "${level}_$corner.spef")
  done
  for mode in func shift; do
    pairs+=("$views/$level.$mode.sdc" "$level.$mode.sdc")
  done
  local i
  for ((i = 0; i < ${#pairs[@]}; i += 2)); do
    local source=${pairs[i]} name=${pairs[i+1]}
    if [[ ! -s $source ]]; then
      echo "handoff: MISSING $revision/$level/$name ($source)" >&2
      missing=$((missing + 1))
      continue
    fi
    cp -L "$source" "$target/$name"
  done
}

eco=$build/bconv_xpose_eco/bconv_xpose
for revision in rev1 rev2; do
  level_files $revision bconv_lane "$build/bconv_lane/6_final.gds" "$build/bconv_lane" "$build/bconv_lane"
done
level_files rev1 bconv_xpose "$build/bconv_xpose/6_final.gds" "$build/bconv_xpose" "$build/bconv_xpose"
level_files rev2 bconv_xpose "$eco/6_final.gds" "$eco" "$eco"
level_files rev1 bconv_tile "$build/bconv_tile/6_final.gds" "$build/bconv_tile" "$build/bconv_tile"
level_files rev2 bconv_tile "$build/bconv_tile_eco/6_final.gds" "$build/rev2/bconv_tile" "$build/bconv_tile"

# The content hash leaves out the write time that each GDS and SPEF carries,
# so that two builds of one database give equal entries.
files=$(cd "$out" && find . -type f ! -name MANIFEST | sort | sed 's|^\./||')
(cd "$out" && xargs -P 4 -n 1 ${PYTHON:-python3} "$project/flow/content_hash.py" <<< "$files") \
  > "$out/content.sha256" || { echo "handoff: FAIL, content hash" >&2; exit 1; }
{
  printf '# %-62s  %-64s  %12s  %s\n' sha256 content-sha256 bytes file
  while read -r file; do
    content=$(awk -v file="$file" '$2 == file { print $1 }' "$out/content.sha256")
    [[ -n $content ]] || { echo "handoff: FAIL, no content hash of $file" >&2; exit 1; }
    printf '%s  %s  %12d  %s\n' "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$content" \
      "$(stat -c %s "$out/$file")" "$file"
  done <<< "$files"
} > "$out/MANIFEST"
rm "$out/content.sha256"

if ((missing)); then
  echo "handoff: FAIL, $missing files missing" >&2
  exit 1
fi
echo "handoff: $(grep -vc "^#" "$out/MANIFEST") files in $out"
