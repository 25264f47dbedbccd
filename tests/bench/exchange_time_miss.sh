#!/usr/bin/env bash
# ============================================================================
# exchange_time_miss.sh: listed miss of the exchange time at slow PHYs
# ============================================================================
# Usage: tests/bench/exchange_time_miss.sh FILELIST
# FILELIST names the RTL and macro models, one path a line, relative to the
# repository root. The testbench's exchange_time run must still fail with an
# exchange over 300 cycles at a PHY latency and turnaround of 6 or 8, and pass
# at 2 and 4. Any other outcome fails this check, a closed miss included, so
# that the run then moves to the sign-off bench.
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"
list="${1:-}"
if [ -z "$list" ] || [ ! -f "$list" ]; then
  echo "exchange-time-miss: no file list given or found: '$list'" >&2
  exit 2
fi

work="$(mktemp -d "${TMPDIR:-/tmp}/hxu-exchange.XXXXXX")"
trap 'rm -rf "$work"' EXIT
while read -r file; do
  [ -n "$file" ] && echo "$root/$file"
done < "$list" > "$work/files.f"
python3 -c "import json; print('\n'.join(json.load(open('$root/designs/hxu_top.json'))['bench']['files']))" |
  sed "s#^#$root/#" >> "$work/files.f"

log="$work/exchange_time.log"
status=0
"$root/tools/simulate.sh" "$work/files.f" hxu_tb 1 2 +test=exchange_time > "$log" 2>&1 || status=$?
grep -E '^FIGURE exchange_cycles_phy' "$log" || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict="$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1 || true)"
figures="$(grep -cE '^FIGURE exchange_cycles_phy[2468] [0-9]+$' "$log" || true)"
if [ "$figures" != "4" ]; then
  echo "exchange-time-miss: FAIL, the run gave $figures of 4 figures (status $status)"
  tail -n 20 "$log"
  exit 1
fi
low_ok=$(awk '/^FIGURE exchange_cycles_phy[24] / && $3 <= 300 {n++} END {print n+0}' "$log")
high_over=$(awk '/^FIGURE exchange_cycles_phy[68] / && $3 > 300 {n++} END {print n+0}' "$log")
case "$verdict" in
  "BENCH FAIL exchange over 300 cycles"*)
    if [ "$low_ok" = "2" ] && [ "$high_over" != "0" ]; then
      echo "exchange-time-miss: pass, the miss stands (latency 2 and 4 within 300 cycles, $high_over of 6 and 8 over)"
      exit 0
    fi
    ;;
esac
echo "exchange-time-miss: FAIL, unexpected outcome: ${verdict:-no verdict}"
exit 1
