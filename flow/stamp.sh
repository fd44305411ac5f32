#!/usr/bin/env bash
# ============================================================================
# stamp.sh : skip a step whose inputs are unchanged since it last passed
# ============================================================================
# A later make in a new checkout finds the build folder of an earlier one
# with every source file dated anew, so steps are judged by content, not by
# date. Each step that passes leaves a stamp, build/.../stamps/NAME, holding
# a key made of its inputs:
#
#   src:PATH    content of a project file, or of every file under a folder
#   built:GLOB  size and modification time of built files (a file that a
#               step wrote again counts as changed, whatever it holds)
#   text:WORDS  the step's name, settings and thread count
#
#   flow/stamp.sh fresh DIR NAME INPUT...   exit 0 (and say so) if DIR/stamps/NAME
#                                           holds the key of these inputs
#   flow/stamp.sh write DIR NAME INPUT...   write that key
#   flow/stamp.sh key INPUT...              print the key
#
# Run from the project's root. A missing input counts as 'missing', so a
# step whose input has not been built yet never matches an old stamp.
set -euo pipefail

# Paths are written relative to the project's root, so that a checkout in
# another folder finds its stamps valid.
digest() {
  local input kind path
  for input in "$@"; do
    kind=${input%%:*}
    path=${input#*:}
    path=${path#"$PWD"/}
    case $kind in
      src)
        if [[ -d $path ]]; then
          printf 'src %s ' "$path"
          find "$path" -type f ! -name '*.pyc' ! -path '*/__pycache__/*' -print0 |
            LC_ALL=C sort -z | xargs -0 -r sha256sum | sha256sum | cut -c1-64
        elif [[ -f $path ]]; then
          printf 'src %s %s\n' "$path" "$(sha256sum < "$path" | cut -c1-64)"
        else
          printf 'src %s missing\n' "$path"
        fi
        ;;
      built)
        local found=0 file
        shopt -s nullglob
        # shellcheck disable=SC2206
        local files=($path)
        shopt -u nullglob
        for file in "${files[@]}"; do
          if [[ -f $file ]]; then
            printf 'built %s %s\n' "${file#"$PWD"/}" "$(stat -L -c '%s %Y' "$file")"
            found=1
          fi
        done
        if [[ $found -eq 0 ]]; then
          printf 'built %s missing\n' "$path"
        fi
        ;;
      text)
        printf 'text %s\n' "$path"
        ;;
      *)
        echo "stamp.sh: input '$input' is not src:, built: or text:" >&2
        exit 2
        ;;
    esac
  done | sha256sum | cut -c1-64
}

command=${1:-}
case $command in
  key)
    shift
    digest "$@"
    ;;
  fresh)
    dir=$2 name=$3
    shift 3
    stamp=$dir/stamps/$name
    if [[ -f $stamp ]] && [[ "$(cat "$stamp")" == "$(digest "$@")" ]]; then
      echo "stamp: $dir $name unchanged since it passed ($(date -r "$stamp" '+%F %T')), skipped"
      exit 0
    fi
    exit 1
    ;;
  write)
    dir=$2 name=$3
    shift 3
    mkdir -p "$dir/stamps"
    digest "$@" > "$dir/stamps/$name"
    ;;
  *)
    echo "usage: flow/stamp.sh fresh|write DIR NAME INPUT... | key INPUT..." >&2
    exit 2
    ;;
esac
