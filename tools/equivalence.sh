#!/bin/bash
# ============================================================================
# equivalence.sh: eqcheck of a stitched netlist against the RTL
# ============================================================================
# equivalence.sh LEVEL WORK_DIR NETLIST STAGES_DIR THREADS RTL_FILE...
set -euo pipefail

level=$1
work_dir=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
threads=$5
shift 5
rtl_files=$(realpath "$@")

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeregfile_64x64 fakeram_256x128 fakeram7_128x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, so the port comes off both sides.
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  --findings in/findings.txt --threads "$threads" -o in/ref.v $rtl_files > ref.log 2>&1 \
  || { tail -n 30 ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
# Taps and end caps carry no logic and have no Liberty view.
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*TAPCELL_\w+ \S+ \(\);\n', '', text, flags=re.M)
text = re.sub(r'^(\s*)scan_out,\n', '', text, count=1, flags=re.M)
text = re.sub(r'\bscan_out\)', ')', text, count=1)
text = re.sub(r'^(\s*)output (\[7:0\] )?scan_out;', r'\1wire \2scan_out;', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" in/stages

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
reset: {core_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

# The reset is held for 4 cycles, past the reset registers of every level, so
# that registers which repair has rebuilt or copied are compared from a state
# that the RTL can reach. Only exit 0 is a proof; 2 is no answer and fails
# like a difference.
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -n 20 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level failed (exit $status)"
  exit 1
fi
echo "equivalence: $level proved"
