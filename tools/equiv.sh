#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 5 ]; then
  echo "usage: $0 TOP NETLIST FOLDER STAGES RTL..." >&2
  exit 2
fi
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
# and scan_en is held at 0.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"
python3 "$(dirname "$0")/equiv_candidate.py" "$netlist" "$folder/in/net.v" scan_out

lib_list=$(printf "'%s', " "${libs[@]}")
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
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$folder"
eqcheck --config job.yaml
