#!/usr/bin/env bash
# ============================================================================
# two_writes.sh : one database streamed and extracted twice
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-bconv_lane}
source_dir=${BUILD_DIR:-build}/$level
work=${TWO_WRITES_BUILD:-build/own/two_writes}/$level
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "TWO WRITES FAIL $*"
  exit 1
}

for file in 6_final.def 6_final.lyt 6_final.odb; do
  [ -s "$source_dir/$file" ] || fail "no $source_dir/$file"
done
command -v klayout > /dev/null && command -v openroad > /dev/null || fail "klayout or openroad is not on PATH"
rm -rf "$work"
mkdir -p "$work"

# Writes a second apart, so that their time fields differ
cell_gds=$(ls "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds | tr '\n' ' ')
for write in 1 2; do
  (cd "$source_dir" && env GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen timeout 900 klayout -zz \
    -rd design_name=$level -rd in_def="$PWD/6_final.def" -rd in_files="$cell_gds" -rd seal_file= \
    -rd out_file="$root/$work/$write.gds" -rd tech_file="$PWD/6_final.lyt" -rd layer_map= \
    -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py") > "$work/gds_$write.log" 2>&1 \
    || fail "stream $write, see $work/gds_$write.log"
  cat > "$work/spef_$write.tcl" <<TCL
read_db $source_dir/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$write.spef
TCL
  timeout 900 openroad -threads 4 -no_init -no_splash -exit "$work/spef_$write.tcl" > "$work/spef_$write.log" 2>&1 \
    || fail "extraction $write, see $work/spef_$write.log"
  sleep 2
done

# Raw files differ by their time, content hashes must agree
status=0
for kind in gds spef; do
  raw=$(sha256sum "$work/1.$kind" "$work/2.$kind" | cut -d' ' -f1 | sort -u | wc -l)
  content=$(${PYTHON:-python3} flow/content_hash.py "$work/1.$kind" "$work/2.$kind") || fail "content hash of $kind"
  unique=$(cut -d' ' -f1 <<< "$content" | sort -u | wc -l)
  printf "%-5s raw sha256 %s, content sha256 %s\n" "$kind" \
    "$([ "$raw" -eq 1 ] && echo equal || echo differ)" "$([ "$unique" -eq 1 ] && echo equal || echo differ)"
  [ "$unique" -eq 1 ] || status=1
done
[ $status -eq 0 ] && echo "TWO WRITES PASS $level" || echo "TWO WRITES FAIL $level: content hashes differ"
exit $status
