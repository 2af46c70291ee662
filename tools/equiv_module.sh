#!/bin/bash
# One module against another RTL of it
set -euo pipefail

# equiv_module.sh TOP WORK GOLDEN_DIR CANDIDATE_DIR, each folder holding the Verilog of one form
top=$1
work=$2
golden_dir=$3
candidate_dir=$4
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}

# Work in the real folder, inputs one level below, since eqcheck refuses links and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/golden" "$work/candidate" "$work/candidate_rtl" "$work/golden_rtl"
mkdir -p "$work/golden" "$work/candidate"
golden=("$(realpath "$golden_dir")"/*.v)
candidate=("$(realpath "$candidate_dir")"/*.v)

# Synthesize the candidate with its stages, for the hints
echo "equiv: synthesizing the candidate from ${#candidate[@]} files"
gatesyn --top "$top" --lib "$CELL_LIB" --lef "$CELL_TECH_LEF" --threads "$threads" --same-polarity \
    --stages "$work/candidate/stages" -o "$work/candidate/net.v" "${candidate[@]}" > "$work/candidate/synth.log" 2>&1 || {
    tail -20 "$work/candidate/synth.log"
    echo "equiv: FAIL (the candidate did not synthesize)"
    exit 1
}
grep -E "FLOW-040" "$work/candidate/synth.log" || true

# Write a reference of each form, and stop where one leaves a value open
reference() {
    local side=$1
    shift
    gatesyn ref --top "$top" --lib "$CELL_LIB" --threads "$threads" -o "$work/$side/ref.v" \
        --findings "$work/$side/findings.txt" "$@" > "$work/$side/ref.log" 2>&1 || {
        tail -20 "$work/$side/ref.log"
        echo "equiv: FAIL (no reference of the $side)"
        exit 1
    }
    local open
    open=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case|latch|stop)$/' "$work/$side/findings.txt")
    if [ -n "$open" ]; then
        echo "$open" | head -10
        echo "equiv: FAIL (the $side leaves values open)"
        exit 1
    fi
}
reference golden "${golden[@]}"
reference candidate "${candidate[@]}"

# Prove a reference against the candidate's netlist
prove() {
    local name=$1
    local side=$2
    local job="$work/$name"
    rm -rf "$job"
    mkdir -p "$job/in"
    cp "$work/$side/ref.v" "$work/$side/ref.v.boxes" "$job/in/"
    cp "$work/candidate/net.v" "$job/in/net.v"
    cp -r "$work/candidate/stages" "$job/in/stages"
    cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$CELL_LIB']
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
JOB
    echo "equiv: proving the $side's RTL against the candidate's netlist, budget $budget s"
    local start
    start=$(date +%s)
    local status=0
    (cd "$job" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    grep -E "Verdict" "$job/eqcheck.out" || tail -5 "$job/eqcheck.out"
    echo "equiv: $name took $(( $(date +%s) - start )) s, exit $status"
    if [ $status -eq 1 ]; then
        echo "equiv: DIFFERENT"
    fi
    if [ $status -ne 0 ]; then
        echo "equiv: FAIL (eqcheck exit $status; 1 differs, 2 no answer, 3 to 5 refused or could not run)"
        exit 1
    fi
}

# Tie the candidate's RTL to its netlist first, then the golden's RTL to the same netlist
prove candidate_rtl candidate
prove golden_rtl golden
echo "equiv: PASS"
