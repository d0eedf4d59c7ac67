#!/usr/bin/env bash
set -euo pipefail
usage="usage: $0 [--clock NAME]... [--blackbox MODULE]... [--expect-difference] [--gates-as-enables] [--reset NAME=0|1 --reset-cycles N] TOP NETLIST FOLDER STAGES RTL..."
clocks=()
boxes=()
expect_difference=0
gates_as_enables=0
reset=""
reset_cycles=""
while [ $# -gt 0 ]; do
  case $1 in
    --clock) clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --expect-difference) expect_difference=1; shift ;;
    --gates-as-enables) gates_as_enables=1; shift ;;
    --reset) reset=$2; shift 2 ;;
    --reset-cycles) reset_cycles=$2; shift 2 ;;
    --*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 5 ]; then
  echo "$usage" >&2
  exit 2
fi
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)
top=$1
netlist=$2
folder=$3
stages=$4
shift 4

# eqcheck refuses paths through a link and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=("$lib_dir/asap7sc7p5t_${group}.lib.gz")
  done
done

# REFERENCE AND CANDIDATE

# The chains are stitched in the layout alone, so scan_out leaves both sides
# and scan_en is held at 0. A black box is compared at its pins.
ref_flags=()
for lib in "${libs[@]}"; do ref_flags+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_flags+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${ref_flags[@]}" --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"
python3 "$(dirname "$0")/equiv_candidate.py" "$netlist" "$folder/in/net.v" scan_out

# JOB

# With more than one clock the control rule is turned off, as eqcheck
# requires. Pulses and crossings between the clocks are then left to the
# sign-off crossing check.
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
[ ${#clocks[@]} -eq 1 ] || echo "control_rule: off" >> "$folder/job.yaml"

# Against the RTL of a release with fewer clock gates, a gate of the netlist
# stands for the enable of its registers, and both sides start from a reset
# of the given length.
[ "$gates_as_enables" -eq 0 ] || echo "clock_gates: as_enables" >> "$folder/job.yaml"
if [ -n "$reset" ]; then
  [ -n "$reset_cycles" ] || { echo "$usage" >&2; exit 2; }
  echo "reset: {${reset/=/: }}" >> "$folder/job.yaml"
  echo "reset_cycles: $reset_cycles" >> "$folder/job.yaml"
fi

cd "$folder"
if [ $expect_difference -eq 0 ]; then
  exec eqcheck --config job.yaml
fi

# FAULT RUN

# A changed netlist passes only when a difference is found. No answer
# (exit 2) or a refused job says nothing about the check.
status=0
eqcheck --config job.yaml || status=$?
if [ $status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' eqcheck.log; then
  echo "$netlist: not equivalent, as expected"
  exit 0
fi
echo "$netlist: expected not equivalent (exit 1), eqcheck ended with exit $status" >&2
exit 1
