#!/usr/bin/env bash
# ============================================================================
# stage_times.sh : wall time of each stage from its log
# ============================================================================
# A stage's log is created when the stage starts and last written when it
# ends, so its birth and modification times give the stage's wall time.
set -euo pipefail
build=${1:?usage: flow/stage_times.sh BUILD_DIR [LEVEL...]}
shift
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(bconv_lane bconv_xpose bconv_tile bconv_xpose_eco/bconv_xpose rev2/bconv_tile)
fi

for level in "${levels[@]}"; do
  logs=$build/$level/logs
  [ -d "$logs" ] || { printf '%-28s %s\n' "$level" "no logs"; continue; }
  first=
  last=0
  while read -r born modified name; do
    if [ "$born" = 0 ] || [ "$born" = "-" ]; then
      echo "stage_times: $name has no birth time" >&2
      exit 1
    fi
    [ -z "$first" ] && first=$born
    [ "$modified" -gt "$last" ] && last=$modified
    printf '%-28s %-26s %s  %6.1f min\n' "$level" "$(basename "$name" .log)" \
      "$(date -u -d "@$born" '+%F %H:%M')" "$(echo "($modified - $born) / 60" | bc -l)"
  done < <(stat -c '%W %Y %n' "$logs"/*.log $build/$level/orfs/logs/asap7/*/base/*.log 2>/dev/null | sort -n)
  printf '%-28s %-26s %s  %6.1f min\n' "$level" "wall (first start to last end)" \
    "$(date -u -d "@$first" '+%F %H:%M')" "$(echo "($last - $first) / 60" | bc -l)"
done
