#!/bin/bash
# RTL against an earlier RTL
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: equiv_rtl.sh TOP WORK_DIR GOLDEN_DIR CANDIDATE_DIR FILE..." >&2
    exit 2
fi
top=$1
work=$2
golden_dir=$3
candidate_dir=$4
shift 4
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
clocks=${CLOCKS:-clk}
resets=${RESETS:-rst_n}
tools=$(cd "$(dirname "$0")" && pwd)

# Work in the real folder, inputs one level below, since eqcheck refuses links and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/synth" "$work/job.yaml" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
golden=()
candidate=()
for file in "$@"; do
    golden+=("$(realpath "$golden_dir/$file")")
    candidate+=("$(realpath "$candidate_dir/$file")")
done

# Synthesize the candidate as the flow does, with every register kept
echo "equiv_rtl: synthesizing $top from ${#candidate[@]} files"
parameters=()
if [ -n "${LANES:-}" ]; then
    parameters=(lanes="$LANES")
fi
gatesyn "$tools/synth.tcl" threads="$threads" top="$top" out="$work/synth" "${parameters[@]}" "${candidate[@]}" > "$work/synth.log" 2>&1 || {
    tail -20 "$work/synth.log"
    echo "equiv_rtl: synthesis failed"
    exit 1
}
grep "^synthesis: registers" "$work/synth.log" | sed 's/^synthesis:/equiv_rtl: candidate/'
cp "$work/synth/wae.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Write the reference from the golden RTL
echo "equiv_rtl: reference from the RTL in $golden_dir"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib")
lib_options=()
for lib in "${libraries[@]}"; do
    lib_options+=(--lib "$lib")
done
if [ -n "${LANES:-}" ]; then
    lib_options+=(-G "LANES=$LANES")
fi
gatesyn ref --top "$top" "${lib_options[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${golden[@]}" > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    echo "equiv_rtl: reference failed"
    exit 1
}
golden_x=free
open=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case)$/' "$work/in/findings.txt")
if [ -n "$open" ]; then
    echo "equiv_rtl: the golden RTL leaves values open, so the job takes golden_x dont_care:"
    echo "$open" | head -20
    golden_x=dont_care
fi

# Registers are free, so that a register taken out or derived is matched
# through the state it stands for. Both designs start from a reset with
# scan_en held low.
liberty=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
reset_map=$(printf "%s: 0, " $resets)
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule=off
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: reset
reset: {${reset_map%, }}
reset_cycles: ${RESET_CYCLES:-2}
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
EOF

echo "equiv_rtl: proving $top against the golden RTL, log in $work/equiv.log"
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out
if [ $status -ne 0 ]; then
    echo "equiv_rtl: FAIL (eqcheck exit $status; 1 differs, 2 no answer, 3 to 5 refused or could not run)"
    if [ $status -eq 1 ]; then
        echo "equiv_rtl: DIFFERENT"
    fi
    exit 1
fi
echo "equiv_rtl: PASS"
