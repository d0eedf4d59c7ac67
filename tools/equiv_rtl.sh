#!/usr/bin/env bash
set -euo pipefail
usage="usage: $0 [--clock NAME]... [--blackbox MODULE]... [--constant NAME=0|1]... [--gates-as-enables] TOP FOLDER SIDE SIDE"
clocks=()
boxes=()
constants=()
gates_as_enables=0
while [ $# -gt 0 ]; do
  case $1 in
    --clock) clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    --gates-as-enables) gates_as_enables=1; shift ;;
    --*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 4 ]; then
  echo "$usage" >&2
  exit 2
fi
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)
top=$1
folder=$2
sides=("$3" "$4")

# Each side folder holds files.f with its RTL, and its synthesized netlist
# TOP.v with the stages. eqcheck takes a netlist alone as the candidate, so
# each side's netlist is proved against its own RTL and the other side's.
for side in "${sides[@]}"; do
  for input in files.f "$top.v" stages; do
    [ -e "$side/$input" ] || { echo "$side: no $input" >&2; exit 1; }
  done
done
if [ "$(basename "${sides[0]}")" = "$(basename "${sides[1]}")" ]; then
  echo "the two side folders need names of their own" >&2
  exit 2
fi

mkdir -p "$folder"
folder=$(realpath "$folder")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=("$lib_dir/asap7sc7p5t_${group}.lib.gz")
  done
done

# REFERENCES

# The boxes are compared at their pins, so both sides must give them the
# same ports.
ref_flags=()
for lib in "${libs[@]}"; do ref_flags+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_flags+=(--blackbox "$box"); done
for side in "${sides[@]}"; do
  name=$(basename "$side")
  mapfile -t files < <(grep -v '^\s*\(#\|$\)' "$side/files.f")
  gatesyn ref --top "$top" "${ref_flags[@]}" --findings "$folder/$name.findings.txt" \
    -o "$folder/$name.ref.v" "${files[@]}" > "$folder/$name.ref.log" 2>&1 \
    || { cat "$folder/$name.ref.log" >&2; exit 1; }
done
if ! cmp -s "$folder/$(basename "${sides[0]}").ref.v.boxes" "$folder/$(basename "${sides[1]}").ref.v.boxes"; then
  echo "the black boxes of the two sides differ" >&2
  exit 1
fi

# JOBS

# With two clocks the control rule is off, as on the top's netlist proof.
# Only exit 0 counts as a proof; a difference, no answer (exit 2) or a
# refused job fails the run.
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
status=0
for net_side in "${sides[@]}"; do
  for rtl_side in "${sides[@]}"; do
    net_name=$(basename "$net_side")
    rtl_name=$(basename "$rtl_side")
    job=$folder/${net_name}_netlist_${rtl_name}_rtl
    rm -rf "$job"
    mkdir -p "$job/in"
    cp "$folder/$rtl_name.ref.v" "$folder/$rtl_name.ref.v.boxes" "$job/in/"
    mv "$job/in/$rtl_name.ref.v" "$job/in/ref.v"
    mv "$job/in/$rtl_name.ref.v.boxes" "$job/in/ref.v.boxes"
    cp "$net_side/$top.v" "$job/in/net.v"
    cp -r "$net_side/stages" "$job/in/stages"
    cat > "$job/job.yaml" <<JOB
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
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
    [ ${#clocks[@]} -eq 1 ] || echo "control_rule: off" >> "$job/job.yaml"
    [ $gates_as_enables -eq 0 ] || echo "clock_gates: as_enables" >> "$job/job.yaml"
    if [ ${#constants[@]} -gt 0 ]; then
      constant_map=$(printf "%s, " "${constants[@]}" | sed 's/=/: /g')
      echo "constants: {${constant_map%, }}" >> "$job/job.yaml"
    fi

    exit_code=0
    (cd "$job" && eqcheck --config job.yaml > eqcheck.out 2>&1) || exit_code=$?
    result="$net_name netlist against $rtl_name RTL:"
    if [ $exit_code -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' "$job/eqcheck.log"; then
      echo "$result equivalent"
      continue
    fi
    status=1
    if [ $exit_code -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' "$job/eqcheck.log"; then
      point=$(grep -o -m 1 'Found difference for PO: [^ ]*' "$job/eqcheck.log" | sed 's/.*: //')
      echo "$result not equivalent at ${point:-an unnamed point}"
    else
      echo "$result no proof (exit $exit_code)"
      tail -3 "$job/eqcheck.out"
    fi
  done
done
exit $status
