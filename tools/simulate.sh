#!/bin/bash
# ============================================================================
# simulate.sh: one four-state simulation from a file list
# ============================================================================
# Arguments: file list, top module, seed, threads, then plusargs of the run.
set -euo pipefail
exec poppy sim -f "$1" --top "$2" --seed "$3" --threads "$4" "${@:5}"
