#!/usr/bin/env bash
# ============================================================================
# run.sh: four-state reset check of hxu_top
# ============================================================================
# Usage: tests/xcheck/run.sh [--bad CASE] FILELIST
# FILELIST names the RTL and macro models, one path a line, relative to the
# repository root. --bad CASE swaps in the broken copies of tests/xcheck/bad/CASE.
# XCHECK_LOG, if set, names a file that receives the simulation log.
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"

bad_case=""
list=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad)
      bad_case="${2:?--bad needs a case name}"
      shift 2
      ;;
    -*)
      echo "xcheck: unknown option $1" >&2
      exit 2
      ;;
    *)
      list="$1"
      shift
      ;;
  esac
done
if [ -z "$list" ] || [ ! -f "$list" ]; then
  echo "xcheck: no file list given or found: '$list'" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
work="$(mktemp -d "${TMPDIR:-/tmp}/hxu-xcheck.XXXXXX")"
trap 'rm -rf "$work"' EXIT

files=()
while IFS= read -r line || [ -n "$line" ]; do
  line="${line%%#*}"
  line="${line%%//*}"
  line="$(echo "$line" | tr -d '[:space:]')"
  [ -z "$line" ] && continue
  case "$line" in
    /*) path="$line" ;;
    *) path="$root/$line" ;;
  esac
  if [ ! -f "$path" ]; then
    echo "xcheck: listed file not found: $line" >&2
    exit 2
  fi
  files+=("$path")
done < "$list"

if [ -n "$bad_case" ]; then
  bad_dir="$here/bad/$bad_case"
  if [ ! -d "$bad_dir" ]; then
    echo "xcheck: no broken copies for case '$bad_case'" >&2
    exit 2
  fi
  for bad in "$bad_dir"/*.sv; do
    name="$(basename "$bad")"
    swapped=0
    for i in "${!files[@]}"; do
      if [ "$(basename "${files[$i]}")" = "$name" ]; then
        files[$i]="$bad"
        swapped=1
      fi
    done
    if [ "$swapped" -eq 0 ]; then
      echo "xcheck: $name of case '$bad_case' replaces no listed file" >&2
      exit 2
    fi
    echo "xcheck: broken copy in use: ${bad#"$root"/}"
  done
fi

printf '%s\n' "${files[@]}" "$here/hxu_xcheck_tb.sv" > "$work/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
simulator="$root/tools/simulate.sh"
log="$work/xcheck.log"
status=0
timeout "${XCHECK_TIMEOUT:-900}" "$simulator" "$work/files.f" hxu_xcheck_tb \
  "${XCHECK_SEED:-1}" "${XCHECK_THREADS:-4}" > "$log" 2>&1 || status=$?

if [ -n "${XCHECK_LOG:-}" ]; then
  cp "$log" "$XCHECK_LOG"
fi
grep '^XCHECK' "$log" || true
result="$(grep -E '^XCHECK RESULT cycles=[0-9]+ unknown=[0-9]+$' "$log" | tail -n 1 || true)"
if [ "$status" -ne 0 ] || [ -z "$result" ] || [ "$result" != "XCHECK RESULT cycles=200 unknown=0" ]; then
  echo "xcheck: FAIL (simulator exit $status)"
  if [ -z "$result" ]; then
    echo "xcheck: no result line; end of the log:"
    tail -n 30 "$log"
  fi
  exit 1
fi
echo "xcheck: PASS"
