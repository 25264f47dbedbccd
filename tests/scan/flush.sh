#!/usr/bin/env bash
# ============================================================================
# flush.sh: scan shift flush of one level's netlist
# ============================================================================
# Usage: tests/scan/flush.sh LEVEL OUT_DIR CELL_DIR NETLISTS REPORTS
# NETLISTS lists the level's netlist and those of its partitions, REPORTS the
# stitch reports in chain order, each space-separated in one argument.
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"

if [ $# -ne 5 ]; then
  echo "usage: flush.sh LEVEL OUT_DIR CELL_DIR NETLISTS REPORTS" >&2
  exit 2
fi
level="$1"
out="$2"
cells="$3"
read -r -a netlists <<< "$4"
read -r -a reports <<< "$5"
seed="${SCAN_SEED:-1}"
threads="${SCAN_THREADS:-4}"

mkdir -p "$out"
rm -f "$out/report.txt" "$out/flush.log"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for file in "${netlists[@]}" "$cells/asap7_L.v" "$cells/asap7_SL.v"; do
  if [ ! -s "$file" ]; then
    echo "scan $level: FAIL, missing input $file"
    exit 1
  fi
done
if ! python3 "$here/chain_lengths.py" "$out/lengths.f" "${reports[@]}"; then
  echo "scan $level: FAIL, no chain lengths from the stitch reports"
  exit 1
fi

{
  echo "+define+HXU_SCAN_LEVEL=$level"
  cat "$out/lengths.f"
  echo "+scan_seed=$seed"
  readlink -f "$cells/asap7_L.v"
  readlink -f "$cells/asap7_SL.v"
  for model in fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 ICGx1_ASAP7_75t_L; do
    echo "$root/tb/models/$model.sv"
  done
  for netlist in "${netlists[@]}"; do
    readlink -f "$netlist"
  done
  echo "$here/hxu_scan_tb.sv"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
start=$(date +%s)
status=0
timeout "${SCAN_TIMEOUT:-1200}" "$root/tools/simulate.sh" "$out/files.f" hxu_scan_tb "$seed" "$threads" \
  > "$out/flush.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
{
  echo "scan $level: netlist ${netlists[0]}"
  for report in "${reports[@]}"; do
    echo "scan $level: report $report"
  done
  grep -E '^scan: ' "$out/flush.log" || true
  grep -E 'scan: chain [0-9]+ broken' "$out/flush.log" | grep -v '^scan: ' || true
  echo "scan $level: simulation exit $status after $seconds s"
} > "$out/report.txt"
cat "$out/report.txt"

if [ "$status" -ne 0 ] || ! grep -qx 'scan: 8 passed, 0 failed' "$out/flush.log"; then
  if ! grep -qE '^scan: [0-9]+ passed, [0-9]+ failed$' "$out/flush.log"; then
    echo "scan $level: the flush did not finish; end of the log:"
    tail -n 30 "$out/flush.log"
  fi
  echo "scan $level: FAIL"
  exit 1
fi
echo "scan $level: PASS"
